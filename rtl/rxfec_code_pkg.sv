// Field and code constants shared by the syndrome, window and output units
package rxfec_code_pkg;

  localparam int FIELD_BITS = 10;
  localparam int FIELD_ORDER = 1023;
  localparam int CODE_LENGTH = 1020;
  localparam int PARITY_INDEX = 1019;
  localparam int SYNDROME_BITS = 31;
  localparam int BLOCK_SIZE = 510;
  localparam int PERIOD_CYCLES = 2438;

  // x^10 + x^3 + 1, without the leading term
  localparam logic [9:0] FIELD_REDUCTION = 10'h009;

  function automatic logic [9:0] gf_times_alpha(logic [9:0] value);
    return {value[8:0], 1'b0} ^ (value[9] ? FIELD_REDUCTION : 10'h000);
  endfunction

  function automatic logic [9:0] gf_multiply(logic [9:0] left, logic [9:0] right);
    logic [9:0] product;
    logic [9:0] shifted;
    product = '0;
    shifted = left;
    for (int position = 0; position < FIELD_BITS; position++) begin
      if (right[position]) begin
        product = product ^ shifted;
      end
      shifted = gf_times_alpha(shifted);
    end
    return product;
  endfunction

  function automatic logic [9:0] gf_alpha_power(int exponent);
    logic [9:0] value;
    int reduced;
    reduced = exponent % FIELD_ORDER;
    if (reduced < 0) begin
      reduced = reduced + FIELD_ORDER;
    end
    value = 10'h001;
    for (int step = 0; step < reduced; step++) begin
      value = gf_times_alpha(value);
    end
    return value;
  endfunction

  // Syndrome of a word with a single one at codeword index j
  function automatic logic [30:0] bit_syndrome(int index);
    int degree;
    if (index == PARITY_INDEX) begin
      return {1'b1, 30'd0};
    end
    degree = 1018 - index;
    return {1'b1, gf_alpha_power(5 * degree), gf_alpha_power(3 * degree), gf_alpha_power(degree)};
  endfunction

  // Syndrome field multiplied by alpha^(k * shift) for k = 1, 3, 5, parity kept
  function automatic logic [30:0] syndrome_shift(logic [30:0] syndrome, int shift);
    return {syndrome[30],
            gf_multiply(syndrome[29:20], gf_alpha_power(5 * shift)),
            gf_multiply(syndrome[19:10], gf_alpha_power(3 * shift)),
            gf_multiply(syndrome[9:0], gf_alpha_power(shift))};
  endfunction

endpackage
