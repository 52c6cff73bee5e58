// Row syndromes of the incoming block.
// Each half tile adds its eight row segments into the accumulators of its rows by
// Horner's rule over the column strips (acc times alpha^16, plus the segment).
// Halves 0 and 1 alternate within a sequence, so each sequence keeps its results
// in a two-stage shift, and the stage that is leaving holds the same half of the
// previous strip. The last strip of a row strip moves the eight results into a
// queue of groups, which is drained one row a cycle through a final constant
// multiply that aligns the degrees, as exclusive-OR updates of word 16 t + row of
// the block's set.
module rxfec_row_syndrome
  import rxfec_code_pkg::*;
  import rxfec_stream_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         block_parity, // toggles with every block
  input  logic         block_abort,  // drop what is left of the block of block_parity
  input  logic         half_valid,
  input  logic         half_block,   // parity of the block of the half tile
  input  logic         half_check,
  input  logic [4:0]   half_row_strip,
  input  logic [4:0]   half_column_strip,
  input  logic         half_number,
  input  logic [127:0] half_data,
  output logic         update_valid,
  input  logic         update_ready,
  output logic [8:0]   update_index,
  output logic [30:0]  update_value,
  output logic         update_last
);

  localparam int GROUPS = 10;
  // queue entries that the drain reads, and the one that new groups enter when
  // the entries behind it are empty
  localparam int WINDOW = 3;

  // Final alignment: the last information column has degree 30, and strip 31
  // is two columns past degree 0.
  localparam logic [29:0] INFORMATION_ALIGN = syndrome_powers(30);
  localparam logic [29:0] CHECK_ALIGN = syndrome_powers(FIELD_ORDER - 2);
  localparam logic [29:0] STRIP_STEP = syndrome_powers(16);
  localparam logic [16*30-1:0] COLUMN_POWERS = segment_powers();

  typedef struct packed {
    logic       block;
    logic       last;
    logic       check;
    logic [4:0] row_strip;
    logic       number;
  } group_tag_t;

  typedef struct packed {
    group_tag_t        tag;
    logic [7:0][30:0]  values;
  } group_t;

  logic         first_strip;
  logic         last_strip;
  logic         information_clock;
  logic         check_clock;
  logic [1:0][7:0][30:0] information_stage;
  logic [1:0][7:0][30:0] check_stage;
  logic [7:0][30:0] result;

  group_t       incoming;
  group_t [GROUPS-1:0] entry;
  logic [GROUPS-1:0] occupied;
  logic [GROUPS-1:0] leaving;
  logic [GROUPS-1:0] room;
  logic [GROUPS-1:0] load;
  logic [GROUPS-1:0] entry_clock;
  logic         to_window;
  logic         to_tail;
  logic [2:0]   read_row;
  logic         queue_write;
  logic         queue_read;
  group_t       head;
  logic [30:0]  head_value;
  logic [2:0]   head_rows;
  logic [30:0]  aligned;
  logic         queue_valid;
  logic         take;
  logic         skip;
  logic         dropping;
  logic         dropped_block;
  logic         update_block;
  logic         update_clock;
  logic         final_group;
  logic         final_seen;

  // Syndrome of a 16-bit row segment, column c at degree 15 - c
  function automatic logic [30:0] segment_syndrome(logic [15:0] field_bits, logic parity);
    logic [30:0] syndrome;
    syndrome = {parity, 30'd0};
    for (int column = 0; column < 16; column++) begin
      if (field_bits[column]) begin
        syndrome[29:0] = syndrome[29:0] ^ COLUMN_POWERS[30 * column +: 30];
      end
    end
    return syndrome;
  endfunction

  assign first_strip = half_column_strip == (half_check ? 5'd30 : 5'd0);
  assign last_strip = half_column_strip == (half_check ? 5'd31 : 5'd29);

  // eight rows of the half tile
  for (genvar row = 0; row < 8; row++) begin : g_row
    logic [15:0] segment;
    logic [15:0] field_bits;
    logic [30:0] leaving_stage;
    logic [30:0] previous;

    assign segment = half_data[16 * row +: 16];
    // The parity column (strip 31, column 14) only counts in the parity bit
    assign field_bits = half_check && half_column_strip == 5'd31 ? segment & 16'hBFFF : segment;
    assign leaving_stage = half_check ? check_stage[1][row] : information_stage[1][row];
    assign previous = first_strip ? '0 : syndrome_scale(leaving_stage, STRIP_STEP);
    assign result[row] = previous ^ segment_syndrome(field_bits, ^segment);
  end

  // accumulator stages
  rxfec_clock_gate u_information_gate (
    .clk         (clk),
    .enable      (half_valid && !half_check),
    .test_enable (test_enable),
    .gated_clk   (information_clock)
  );

  rxfec_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (half_valid && half_check),
    .test_enable (test_enable),
    .gated_clk   (check_clock)
  );

  always_ff @(posedge information_clock) begin
    information_stage[0] <= result;
    information_stage[1] <= information_stage[0];
  end

  always_ff @(posedge check_clock) begin
    check_stage[0] <= result;
    check_stage[1] <= check_stage[0];
  end

  // queue of finished groups
  assign queue_write = half_valid && last_strip;

  // The last update of a block is marked, because it can leave well after the
  // next block starts. A block ends with its two groups of row strip 31, half 1
  // (information and check), and the gearboxes may finish them in either order.
  assign final_group = queue_write && half_row_strip == 5'd31 && half_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_seen <= 1'b0;
    end else if (block_abort) begin
      final_seen <= 1'b0;
    end else if (final_group) begin
      final_seen <= !final_seen;
    end
  end

  // The tag takes the half tile's own block, because the last half tiles of a
  // block leave the gearbox after the next block has started
  assign incoming.tag = '{block: half_block, last: final_group && final_seen, check: half_check,
                          row_strip: half_row_strip, number: half_number};
  assign incoming.values = result;

  // The queue is a chain of entries that move one place a cycle towards entry
  // 0 whenever the place ahead is free or being freed, so only the entries of
  // the window need a read path. A new group enters the last window entry when
  // nothing waits behind it, and otherwise the tail of the chain. It then has
  // GROUPS - WINDOW places to travel, while at least WINDOW groups of six or
  // more rows leave ahead of it, so it always reaches the window in time.
  always_comb begin
    logic free_ahead;
    free_ahead = queue_read;
    for (int index = 0; index < GROUPS; index++) begin
      leaving[index] = occupied[index] && free_ahead;
      room[index] = !occupied[index] || leaving[index];
      free_ahead = room[index];
    end
  end

  assign to_window = queue_write && occupied[GROUPS-1:WINDOW] == '0 && room[WINDOW-1];
  assign to_tail = queue_write && !to_window;

  for (genvar index = 0; index < GROUPS; index++) begin : g_entry
    if (index == WINDOW - 1) begin : g_window
      assign load[index] = leaving[index + 1] || to_window;
    end else if (index == GROUPS - 1) begin : g_tail
      assign load[index] = to_tail;
    end else begin : g_chain
      assign load[index] = leaving[index + 1];
    end

    rxfec_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[index]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[index])
    );

    group_t stored;

    if (index == WINDOW - 1) begin : g_window_data
      always_ff @(posedge entry_clock[index]) begin
        stored <= to_window ? incoming : entry[index + 1];
      end
    end else if (index == GROUPS - 1) begin : g_tail_data
      always_ff @(posedge entry_clock[index]) begin
        stored <= incoming;
      end
    end else begin : g_chain_data
      always_ff @(posedge entry_clock[index]) begin
        stored <= entry[index + 1];
      end
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
      read_row <= '0;
    end else begin
      occupied <= (occupied & ~leaving) | load;
      if (skip || take) begin
        read_row <= queue_read ? '0 : read_row + 3'd1;
      end
    end
  end

  // the oldest group is the first occupied entry
  always_comb begin
    head = entry[WINDOW - 1];
    for (int index = WINDOW - 2; index >= 0; index--) begin
      if (occupied[index]) begin
        head = entry[index];
      end
    end
  end

  assign queue_valid = occupied[WINDOW-1:0] != '0;
  // Groups of an aborted block leave the queue without an update
  assign skip = queue_valid && dropping && head.tag.block == dropped_block;
  assign take = queue_valid && !skip && (!update_valid || update_ready);
  assign queue_read = skip || (take && read_row == head_rows);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      dropped_block <= 1'b0;
    end else if (block_abort) begin
      dropping <= 1'b1;
      dropped_block <= block_parity;
    end else if (half_valid && half_block != dropped_block) begin
      dropping <= 1'b0;
    end
  end

  // drain, one row a cycle
  assign head_rows = head.tag.row_strip == 5'd31 && head.tag.number ? 3'd5 : 3'd7;
  assign head_value = head.values[read_row];
  assign aligned = head.tag.check ? syndrome_scale(head_value, CHECK_ALIGN)
                                  : syndrome_scale(head_value, INFORMATION_ALIGN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (block_abort && update_block == block_parity) begin
      update_valid <= 1'b0;
    end else if (take) begin
      update_valid <= 1'b1;
    end else if (update_ready) begin
      update_valid <= 1'b0;
    end
  end

  rxfec_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (update_clock)
  );

  always_ff @(posedge update_clock) begin
    update_index <= {head.tag.row_strip, head.tag.number, read_row};
    update_block <= head.tag.block;
    update_value <= aligned;
    update_last <= head.tag.last && read_row == head_rows;
  end

endmodule
