// Build-set update unit
//
// Row syndromes from the stream and column and crossing syndromes from the banks
// are exclusive-ORed into the build set, one update a cycle: read on port A,
// capture, then write on port B two cycles after the read. The two sources take
// turns when both are waiting. An update whose word was written by one of the
// two updates just ahead of it takes that written value instead of the stale read.
module rxfec_update (
  input  logic        clk,
  input  logic        update_clk,
  input  logic        rst_n,
  input  logic        accept_enable,
  input  logic        row_update_valid,
  output logic        row_update_ready,
  input  logic [8:0]  row_update_index,
  input  logic [30:0] row_update_value,
  input  logic        build_update_valid,
  output logic        build_update_ready,
  input  logic [8:0]  build_update_index,
  input  logic [30:0] build_update_value,
  output logic        build_a_enable,
  output logic [8:0]  build_a_address,
  input  logic [30:0] build_a_read_data,
  output logic        build_b_enable,
  output logic [8:0]  build_b_address,
  output logic [31:0] build_b_write_data,
  output logic [2:0]  count_delta,
  output logic        busy
);

  // Row update queue
  localparam int QUEUE_DEPTH = 4;

  logic [QUEUE_DEPTH-1:0][8:0]  queue_index;
  logic [QUEUE_DEPTH-1:0][30:0] queue_value;
  logic [1:0]                   queue_read;
  logic [1:0]                   queue_write;
  logic [2:0]                   queue_count;
  logic                         queue_push;
  logic                         queue_pop;

  assign row_update_ready = queue_count != 3'(QUEUE_DEPTH);
  assign queue_push = row_update_valid && row_update_ready;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_index[queue_write] <= row_update_index;
      queue_value[queue_write] <= row_update_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // Turns between the stream and the banks
  logic row_waiting;
  logic banks_last;
  logic take_row;
  logic take_banks;

  assign row_waiting = queue_count != 3'd0;
  assign take_row = accept_enable && row_waiting && (!build_update_valid || banks_last);
  assign take_banks = accept_enable && build_update_valid && !take_row;
  assign queue_pop = take_row;
  assign build_update_ready = take_banks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      banks_last <= 1'b0;
    end else if (take_row || take_banks) begin
      banks_last <= take_banks;
    end
  end

  // Read
  logic [8:0]  read_index;
  logic [30:0] read_value;

  assign read_index = take_row ? queue_index[queue_read] : build_update_index;
  assign read_value = take_row ? queue_value[queue_read] : build_update_value;
  assign build_a_enable = take_row || take_banks;
  assign build_a_address = read_index;

  // Pipeline to the write
  logic        access_valid;
  logic        capture_valid;
  logic [8:0]  access_index;
  logic [30:0] access_value;
  logic [8:0]  capture_index;
  logic [30:0] capture_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      access_valid <= build_a_enable;
      capture_valid <= access_valid;
    end
  end

  always_ff @(posedge update_clk) begin
    access_index <= read_index;
    access_value <= read_value;
    capture_index <= access_index;
    capture_value <= access_value;
  end

  // Merge with the two writes just ahead
  logic [1:0]       written_valid;
  logic [1:0][8:0]  written_index;
  logic [1:0][30:0] written_syndrome;
  logic [30:0]      base;
  logic [30:0]      updated;

  always_comb begin
    base = build_a_read_data;
    if (written_valid[1] && written_index[1] == capture_index) begin
      base = written_syndrome[1];
    end
    if (written_valid[0] && written_index[0] == capture_index) begin
      base = written_syndrome[0];
    end
  end

  assign updated = base ^ capture_value;
  assign build_b_enable = capture_valid;
  assign build_b_address = capture_index;
  assign build_b_write_data = {1'b0, updated};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= '0;
    end else begin
      written_valid <= {written_valid[0], capture_valid};
    end
  end

  always_ff @(posedge update_clk) begin
    written_index <= {written_index[0], capture_index};
    written_syndrome <= {written_syndrome[0], updated};
  end

  // Nonzero count change of the build set
  always_comb begin
    count_delta = 3'd0;
    if (capture_valid) begin
      count_delta = 3'(updated != '0) - 3'(base != '0);
    end
  end

  assign busy = row_update_valid || row_waiting || build_update_valid || access_valid || capture_valid
             || (|written_valid);

endmodule
