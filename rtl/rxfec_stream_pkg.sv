// Frame format, tile shapes and the scrambler of the stream units
package rxfec_stream_pkg;

  import rxfec_code_pkg::*;

  localparam int WORD_BITS = 128;
  localparam int ROW_WORDS = 255;
  localparam int FRAME_WORDS = 1020;
  localparam int PERIOD_WORDS = 2040;
  localparam int FEC_FIRST = 239;
  localparam logic [47:0] FAS = 48'hF6F6F6282828;
  localparam int FAS_BITS = 48;

  // The check sequence ends 66 bits into FEC word 123 of the period
  localparam int SPLIT_FEC_WORD = 123;
  localparam int SPLIT_CHECK_BITS = 66;
  localparam int SPLIT_INFORMATION_BITS = 62;

  localparam int INFORMATION_HALVES = 1920;
  localparam int CHECK_HALVES = 128;

  // Period timing. The roles rotate ROTATION cycles after word 0 of a block, once
  // the last half tiles of the previous block are written, and the first word
  // leaves READ_LEAD cycles after that. A period start delay of the window longer
  // than ROTATION is covered by sending block_start some words before word 0.
  localparam int ROTATION = 7;
  localparam int READ_LEAD = 7;

  // Core cycles that n words take, at least and at most: 2040 words come in
  // 2438 cycles, one or two cycles apart.
  function automatic int word_cycles_least(int words);
    return words * 2438 / 2040;
  endfunction

  function automatic int word_cycles_most(int words);
    return (words * 2438 + 2039) / 2040;
  endfunction

  function automatic int start_words_early(int period_delay);
    int words;
    words = 0;
    while (period_delay - word_cycles_most(words) > ROTATION - 1) begin
      words++;
    end
    return words;
  endfunction

  function automatic int start_delay(int period_delay);
    return ROTATION - period_delay + word_cycles_most(start_words_early(period_delay));
  endfunction

  // word event to emission, for the latest rotation
  function automatic int emit_delay(int period_delay);
    return start_delay(period_delay) + period_delay - word_cycles_least(start_words_early(period_delay))
           + READ_LEAD;
  endfunction

  // Carried part of a half tile
  typedef enum logic [2:0] {
    SHAPE_FULL,         // 8 rows of 16
    SHAPE_FIRST,        // 8 rows, column 0 is padding (strip 0)
    SHAPE_LAST,         // 8 rows, column 15 is padding (strip 31)
    SHAPE_SHORT,        // 6 rows of 16 (row strip 31, half 1)
    SHAPE_SHORT_FIRST,
    SHAPE_SHORT_LAST,
    SHAPE_FILL          // 92 bits, the last four of row 5 are the fill bits
  } shape_t;

  function automatic logic [7:0] shape_bits(shape_t shape);
    case (shape)
      SHAPE_FULL: return 8'd128;
      SHAPE_FIRST, SHAPE_LAST: return 8'd120;
      SHAPE_SHORT: return 8'd96;
      SHAPE_SHORT_FIRST, SHAPE_SHORT_LAST: return 8'd90;
      default: return 8'd92;
    endcase
  endfunction

  // Sequence position of tile bit (row, column) in a half tile, or -1 if not carried
  function automatic int carried_position(shape_t shape, int row, int column);
    int rows;
    int first;
    int width;
    int position;
    rows = shape inside {SHAPE_SHORT, SHAPE_SHORT_FIRST, SHAPE_SHORT_LAST, SHAPE_FILL} ? 6 : 8;
    first = shape inside {SHAPE_FIRST, SHAPE_SHORT_FIRST} ? 1 : 0;
    width = shape inside {SHAPE_FULL, SHAPE_SHORT, SHAPE_FILL} ? 16 : 15;
    if (row >= rows || column < first || column >= first + width) begin
      return -1;
    end
    position = row * width + column - first;
    if (shape == SHAPE_FILL && position >= 92) begin
      return -1;
    end
    return position;
  endfunction

  // Half tile (bit 16 row + column) from sequence bits, the first in bit 127
  function automatic logic [127:0] half_expand(logic [127:0] sequence_bits, shape_t shape);
    logic [127:0] half;
    int position;
    half = '0;
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 16; column++) begin
        position = carried_position(shape, row, column);
        if (position >= 0) begin
          half[16 * row + column] = sequence_bits[127 - position];
        end
      end
    end
    return half;
  endfunction

  // Sequence bits of a half tile, the first in bit 127
  function automatic logic [127:0] half_contract(logic [127:0] half, shape_t shape);
    logic [127:0] sequence_bits;
    int position;
    sequence_bits = '0;
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 16; column++) begin
        position = carried_position(shape, row, column);
        if (position >= 0) begin
          sequence_bits[127 - position] = half[16 * row + column];
        end
      end
    end
    return sequence_bits;
  endfunction

  // Shape of half h of tile (t, s), s counted over the whole grid
  function automatic shape_t tile_shape(logic [4:0] t, logic [4:0] s, logic h);
    logic short_half;
    short_half = t == 5'd31 && h;
    if (short_half && s == 5'd29) begin
      return SHAPE_FILL;
    end
    if (s == 5'd0) begin
      return short_half ? SHAPE_SHORT_FIRST : SHAPE_FIRST;
    end
    if (s == 5'd31) begin
      return short_half ? SHAPE_SHORT_LAST : SHAPE_LAST;
    end
    return short_half ? SHAPE_SHORT : SHAPE_FULL;
  endfunction

  // alpha^k, alpha^3k and alpha^5k, packed like the syndrome fields. Callers keep
  // the result in a localparam, because the power loops are too long to unroll.
  function automatic logic [29:0] syndrome_powers(int shift);
    return {gf_alpha_power(5 * shift), gf_alpha_power(3 * shift), gf_alpha_power(shift)};
  endfunction

  // Syndrome field by field times the powers, parity kept
  function automatic logic [30:0] syndrome_scale(logic [30:0] syndrome, logic [29:0] powers);
    return {syndrome[30],
            gf_multiply(syndrome[29:20], powers[29:20]),
            gf_multiply(syndrome[19:10], powers[19:10]),
            gf_multiply(syndrome[9:0], powers[9:0])};
  endfunction

  // Field syndromes of a row segment, column c at degree 15 - c
  function automatic logic [16*30-1:0] segment_powers();
    logic [16*30-1:0] powers;
    for (int column = 0; column < 16; column++) begin
      powers[30 * column +: 30] = syndrome_powers(15 - column);
    end
    return powers;
  endfunction

  typedef struct packed {
    logic [127:0] mask;
    logic [15:0]  state;
  } scrambler_step_t;

  // Frame-synchronous scrambler 1 + x + x^3 + x^12 + x^16 over `count` bits.
  // Bit 15 of the state is the output, the first bit goes to mask bit 127.
  function automatic scrambler_step_t scrambler_run(logic [15:0] state, int count);
    scrambler_step_t step;
    logic feedback;
    step.mask = '0;
    for (int position = 0; position < count; position++) begin
      step.mask[127 - position] = state[15];
      feedback = state[0] ^ state[2] ^ state[11] ^ state[15];
      state = {state[14:0], feedback};
    end
    step.state = state;
    return step;
  endfunction

  // The scrambler is linear in its state, so a run of `count` bits is the XOR of
  // the runs from the single state bits. Entry j holds the run from state bit j.
  // Callers keep the matrix in a localparam, because the runs are too long to
  // unroll in logic.
  typedef scrambler_step_t [15:0] scrambler_matrix_t;

  function automatic scrambler_matrix_t scrambler_matrix(int count);
    scrambler_matrix_t matrix;
    for (int index = 0; index < 16; index++) begin
      matrix[index] = scrambler_run(16'(1) << index, count);
    end
    return matrix;
  endfunction

  // State bits that output bit `position` of a run depends on
  function automatic logic [15:0] scrambler_taps(scrambler_matrix_t matrix, logic [7:0] position);
    logic [15:0] taps;
    for (int index = 0; index < 16; index++) begin
      taps[index] = matrix[index][position];
    end
    return taps;
  endfunction

endpackage
