// Build-set update unit
//
// Row syndromes from the stream and column and crossing syndromes from the banks
// are exclusive-ORed into the syndrome memories, one update a cycle: read on port
// A, capture, then write on port B two cycles after the read. Each update carries
// its memory (the row set for row updates, the build set for the banks), so an
// update that crosses a rotation still writes the word it read. The two sources
// take turns when both wait, except that late rows go first, and an update whose
// word was written by one of the two updates just ahead takes that value instead
// of the stale read.
module rxfec_update (
  input  logic        clk,
  input  logic        update_clk,
  input  logic        rst_n,
  input  logic        accept_enable,
  input  logic        row_first,
  input  logic [1:0]  row_memory,
  input  logic [1:0]  build_memory,
  input  logic        row_update_valid,
  output logic        row_update_ready,
  input  logic [8:0]  row_update_index,
  input  logic [30:0] row_update_value,
  input  logic        row_update_last,
  output logic        row_last_taken,
  output logic        row_last_written,
  input  logic        build_update_valid,
  output logic        build_update_ready,
  input  logic [8:0]  build_update_index,
  input  logic [30:0] build_update_value,
  output logic        build_a_enable,
  output logic [1:0]  build_a_memory,
  output logic [8:0]  build_a_address,
  input  logic [30:0] build_a_read_data,
  output logic        build_b_enable,
  output logic [1:0]  build_b_memory,
  output logic [8:0]  build_b_address,
  output logic [31:0] build_b_write_data,
  output logic [2:0]  count_delta,
  output logic        busy
);

  // Row update queue
  localparam int QUEUE_DEPTH = 4;

  logic [QUEUE_DEPTH-1:0][8:0]  queue_index;
  logic [QUEUE_DEPTH-1:0][30:0] queue_value;
  logic [QUEUE_DEPTH-1:0]       queue_last;
  logic [1:0]                   queue_read;
  logic [1:0]                   queue_write;
  logic [2:0]                   queue_count;
  logic                         queue_push;
  logic                         queue_pop;

  assign row_update_ready = queue_count != 3'(QUEUE_DEPTH);
  assign queue_push = row_update_valid && row_update_ready;

  // A push needs row_update_valid, which keeps the update clock running
  always_ff @(posedge update_clk) begin
    if (queue_push) begin
      queue_index[queue_write] <= row_update_index;
      queue_value[queue_write] <= row_update_value;
      queue_last[queue_write] <= row_update_last;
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

  // Turns between the stream and the banks. Rows still owed to the in set go
  // first, because the passes wait for them and the column pass has slack then.
  logic row_waiting;
  logic banks_last;
  logic take_row;
  logic take_banks;

  assign row_waiting = queue_count != 3'd0;
  assign take_row = accept_enable && row_waiting && (!build_update_valid || banks_last || row_first);
  assign take_banks = accept_enable && build_update_valid && !take_row;
  assign queue_pop = take_row;
  assign build_update_ready = take_banks;
  assign row_last_taken = take_row && queue_last[queue_read];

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
  assign build_a_memory = take_row ? row_memory : build_memory;
  assign build_a_address = read_index;

  // Pipeline to the write
  logic        access_valid;
  logic        capture_valid;
  logic        access_last;
  logic        capture_last;
  logic [1:0]  access_memory;
  logic [1:0]  capture_memory;
  logic [8:0]  access_index;
  logic [30:0] access_value;
  logic [8:0]  capture_index;
  logic [30:0] capture_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      capture_valid <= 1'b0;
      access_last <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      access_valid <= build_a_enable;
      capture_valid <= access_valid;
      access_last <= row_last_taken;
      capture_last <= access_last;
    end
  end

  always_ff @(posedge update_clk) begin
    access_memory <= build_a_memory;
    access_index <= read_index;
    access_value <= read_value;
    capture_memory <= access_memory;
    capture_index <= access_index;
    capture_value <= access_value;
  end

  // Merge with the two writes just ahead
  logic [1:0]       written_valid;
  logic [1:0][1:0]  written_memory;
  logic [1:0][8:0]  written_index;
  logic [1:0][30:0] written_syndrome;
  logic [1:0]       written_hit;
  logic [30:0]      base;
  logic [30:0]      updated;

  for (genvar slot = 0; slot < 2; slot++) begin : g_hit
    assign written_hit[slot] = written_valid[slot] && written_memory[slot] == capture_memory
                            && written_index[slot] == capture_index;
  end

  always_comb begin
    base = build_a_read_data;
    if (written_hit[1]) begin
      base = written_syndrome[1];
    end
    if (written_hit[0]) begin
      base = written_syndrome[0];
    end
  end

  assign updated = base ^ capture_value;
  assign build_b_enable = capture_valid;
  assign build_b_memory = capture_memory;
  assign build_b_address = capture_index;
  assign build_b_write_data = {1'b0, updated};
  assign row_last_written = capture_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= '0;
    end else begin
      written_valid <= {written_valid[0], capture_valid};
    end
  end

  always_ff @(posedge update_clk) begin
    written_memory <= {written_memory[0], capture_memory};
    written_index <= {written_index[0], capture_index};
    written_syndrome <= {written_syndrome[0], updated};
  end

  // Nonzero count change of the memory written
  always_comb begin
    count_delta = 3'd0;
    if (capture_valid) begin
      count_delta = 3'(updated != '0) - 3'(base != '0);
    end
  end

  assign busy = row_update_valid || row_waiting || build_update_valid || access_valid || capture_valid
             || (|written_valid);

endmodule
