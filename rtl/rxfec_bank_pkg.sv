// Sizes and column-pass constants of the data banks
package rxfec_bank_pkg;

  import rxfec_code_pkg::*;

  // Bank roles, as (bank - inout_bank) mod 3
  localparam logic [1:0] ROLE_INOUT = 2'd0;
  localparam logic [1:0] ROLE_OLDER = 2'd1;
  localparam logic [1:0] ROLE_NEWEST = 2'd2;

  localparam int LANES = 4;
  localparam int TILES = 1024;

  // Macro and slot {macro, slot} of a tile row. Neighbouring rows of a half go
  // to the two macros of its pair, so the flips of consecutive codewords spread
  // over two macros, and grid rows 510 and 511 stay in slots 2 and 3 of macro 3.
  function automatic logic [3:0] macro_slot(logic [3:0] tile_row);
    return tile_row >= 4'd12 ? {1'b1, tile_row[1], 1'b1, tile_row[0]} : {tile_row[3], tile_row[0], tile_row[2:1]};
  endfunction

  // Results per decoder that can still retire once flip_space falls
  localparam int RETIRE_DEPTH = 12;
  localparam int QUEUE_DEPTH = 16;

  // Tile rows in each flip buffer, and the count at which write-back goes ahead of the pass
  localparam int NEWEST_ENTRIES = 11;
  localparam int OLDER_ENTRIES = 6;
  localparam int WRITEBACK_THRESHOLD = 4;

  // Newest results whose crossings wait for the build-set port
  localparam int LATE_ENTRIES = 2;

  // Column pass schedule, in cycles from period_start. The pass waits until
  // the first decoding pass of any period that still runs four passes has
  // committed (last issue by cycle 659, commit 11 cycles later), so the newest
  // flips of that pass are in the bank before their strips are read and need no
  // late crossing. Once urgent, the pass takes no new newest flips, so only the
  // buffered tile rows still drain.
  localparam int PASS_START = 672;
  localparam int PASS_DEADLINE = 2048;
  localparam int URGENT_DRAIN_CYCLES = 3 * NEWEST_ENTRIES + 4;
  localparam int PASS_PIPELINE_CYCLES = 8;
  localparam int PASS_SLACK = PASS_DEADLINE - TILES - URGENT_DRAIN_CYCLES - PASS_PIPELINE_CYCLES;

  // Syndrome weight of tile row r within its row strip, alpha^(k (15 - r))
  function automatic logic [15:0][30:0] tile_row_syndromes();
    logic [15:0][30:0] rows;
    for (int row = 0; row < 16; row++) begin
      rows[row] = {1'b1, gf_alpha_power(5 * (15 - row)), gf_alpha_power(3 * (15 - row)), gf_alpha_power(15 - row)};
    end
    return rows;
  endfunction

  localparam logic [15:0][30:0] TILE_ROW_SYNDROME = tile_row_syndromes();

  // Horner step over one row strip, and the shift from grid row 511 to codeword index 0
  localparam logic [9:0] STRIP_SHIFT_1 = gf_alpha_power(16);
  localparam logic [9:0] STRIP_SHIFT_3 = gf_alpha_power(3 * 16);
  localparam logic [9:0] STRIP_SHIFT_5 = gf_alpha_power(5 * 16);
  localparam logic [9:0] FINAL_SHIFT_1 = gf_alpha_power(1018 - 511);
  localparam logic [9:0] FINAL_SHIFT_3 = gf_alpha_power(3 * (1018 - 511));
  localparam logic [9:0] FINAL_SHIFT_5 = gf_alpha_power(5 * (1018 - 511));

  function automatic logic [30:0] column_contribution(logic [15:0] column_bits);
    logic [30:0] sum;
    sum = '0;
    for (int row = 0; row < 16; row++) begin
      if (column_bits[row]) begin
        sum = sum ^ TILE_ROW_SYNDROME[row];
      end
    end
    return sum;
  endfunction

  function automatic logic [30:0] strip_shift(logic [30:0] syndrome);
    return {syndrome[30],
            gf_multiply(syndrome[29:20], STRIP_SHIFT_5),
            gf_multiply(syndrome[19:10], STRIP_SHIFT_3),
            gf_multiply(syndrome[9:0], STRIP_SHIFT_1)};
  endfunction

  function automatic logic [30:0] final_shift(logic [30:0] syndrome);
    return {syndrome[30],
            gf_multiply(syndrome[29:20], FINAL_SHIFT_5),
            gf_multiply(syndrome[19:10], FINAL_SHIFT_3),
            gf_multiply(syndrome[9:0], FINAL_SHIFT_1)};
  endfunction

endpackage
