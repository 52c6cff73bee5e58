// Constants and field helpers of the window unit
package rxfec_window_pkg;

  import rxfec_code_pkg::*;

  localparam int CODEWORDS = BLOCK_SIZE;
  localparam int PASSES = 4;

  // Period schedule, in core cycles from period_start
  localparam int PERIOD_START_DELAY = 8;
  localparam int DRAIN_MARGIN = 128;
  localparam int ISSUE_STOP = PERIOD_CYCLES - DRAIN_MARGIN;
  localparam int PASS_START_LIMIT = ISSUE_STOP - CODEWORDS;
  localparam int FLYWHEEL_CYCLES = PERIOD_CYCLES + 16;
  localparam int ZERO_WORDS = 512;

  // Syndrome memory roles, role = (memory - rotation) mod 4
  localparam logic [1:0] ROLE_OUT = 2'd0;
  localparam logic [1:0] ROLE_IN = 2'd1;
  localparam logic [1:0] ROLE_BUILD = 2'd2;
  localparam logic [1:0] ROLE_CLEAR = 2'd3;

  // Flip kinds
  localparam logic [1:0] KIND_OLDER = 2'd0;
  localparam logic [1:0] KIND_NEWEST = 2'd1;
  localparam logic [1:0] KIND_KEPT = 2'd2;
  localparam logic [1:0] KIND_DROP = 2'd3;

  // Fill bits at row 509, columns 475 to 478
  function automatic logic is_fill(logic [8:0] row, logic [8:0] column);
    return row == 9'd509 && column >= 9'd475 && column <= 9'd478;
  endfunction

  // Bank word of block bit (row, column): grid column is column + 1
  function automatic logic [9:0] tile_address(logic [8:0] row, logic [8:0] column);
    logic [8:0] grid_column;
    grid_column = column + 9'd1;
    return {row[8:4], grid_column[8:4]};
  endfunction

  function automatic logic [7:0] tile_position(logic [8:0] row, logic [8:0] column);
    logic [8:0] grid_column;
    grid_column = column + 9'd1;
    return {row[3:0], grid_column[3:0]};
  endfunction

  // Codeword index distance back from last to index, modulo 510
  function automatic logic [8:0] index_distance(logic [8:0] last, logic [8:0] index);
    return (last >= index) ? last - index : last + 9'(CODEWORDS) - index;
  endfunction

  // Syndrome contribution stepping: index j to j + 1 multiplies S1, S3, S5 by
  // alpha^-1, alpha^-3, alpha^-5
  localparam logic [9:0] STEP_1 = gf_alpha_power(-1);
  localparam logic [9:0] STEP_3 = gf_alpha_power(-3);
  localparam logic [9:0] STEP_5 = gf_alpha_power(-5);

  function automatic logic [30:0] next_contribution(logic [30:0] contribution);
    return {contribution[30],
            gf_multiply(contribution[29:20], STEP_5),
            gf_multiply(contribution[19:10], STEP_3),
            gf_multiply(contribution[9:0], STEP_1)};
  endfunction

  localparam logic [30:0] ROW_CONTRIBUTION_FIRST = bit_syndrome(0);
  localparam logic [30:0] COLUMN_CONTRIBUTION_FIRST = bit_syndrome(CODEWORDS);

  // Contribution of index j below 510 from two small tables per field, j = 32 h + l
  typedef logic [15:0][9:0] high_table_t;
  typedef logic [31:0][9:0] low_table_t;

  function automatic high_table_t contribution_high_table(int weight);
    high_table_t entries;
    for (int high = 0; high < 16; high++) begin
      entries[high] = gf_alpha_power(weight * (1018 - 32 * high));
    end
    return entries;
  endfunction

  function automatic low_table_t contribution_low_table(int weight);
    low_table_t entries;
    for (int low = 0; low < 32; low++) begin
      entries[low] = gf_alpha_power(-weight * low);
    end
    return entries;
  endfunction

endpackage
