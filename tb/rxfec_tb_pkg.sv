// Code, frame and random-number helpers of the rxfec testbench
`timescale 1ns/1ps
package rxfec_tb_pkg;

  // frame and block sizes
  localparam int WordBits = 128;
  localparam int RowWords = 255;
  localparam int FrameWords = 1020;
  localparam int PeriodWords = 2040;
  localparam int FecFirst = 239;
  localparam int FrameBits = FrameWords * WordBits;
  localparam int Size = 510;
  localparam int InformationColumns = 479;
  localparam int FillRow = 509;
  localparam int FillFirst = 475;
  localparam int FillLast = 478;
  localparam int CodeLength = 1020;
  localparam int ParityIndex = 1019;
  localparam int InformationLength = 244290;
  localparam int CheckLength = 15810;
  localparam int PayloadBits = 243712;
  localparam int CarriedInformation = 244286;
  localparam int FecBits = 16384;

  // random streams
  localparam int StreamData = 0;
  localparam int StreamErrors = 1;
  localparam int StreamTest = 2;

  longint unsigned random_state[3];

  function automatic longint unsigned random64(int stream);
    longint unsigned x = random_state[stream];
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    random_state[stream] = x;
    return x * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic void random_seed(int unsigned seed);
    for (int stream = 0; stream < 3; stream++) begin
      random_state[stream] = 64'h9E3779B97F4A7C15 ^
                             ((64'(seed) + 64'(stream) * 64'h1000193) * 64'hBF58476D1CE4E5B9);
      if (random_state[stream] == 0)
        random_state[stream] = 1;
      repeat (8) void'(random64(stream));
    end
  endfunction

  function automatic int unsigned random_below(int stream, int unsigned limit);
    return int'((random64(stream) >> 32) % 64'(limit));
  endfunction

  // uniform in (0, 1]
  function automatic real random_unit(int stream);
    return (real'(random64(stream) >> 11) + 1.0) / 9007199254740992.0;
  endfunction

  // GF(2^10), x^10 + x^3 + 1
  int field_exp[2046];
  int field_log[1024];

  function automatic int field_multiply(int a, int b);
    if (a == 0 || b == 0)
      return 0;
    return field_exp[field_log[a] + field_log[b]];
  endfunction

  function automatic int field_divide(int a, int b);
    if (a == 0)
      return 0;
    return field_exp[(field_log[a] - field_log[b] + 1023) % 1023];
  endfunction

  function automatic int field_alpha(int power);
    return field_exp[((power % 1023) + 1023) % 1023];
  endfunction

  function automatic int field_power(int a, int exponent);
    if (a == 0)
      return 0;
    return field_exp[(field_log[a] * exponent) % 1023];
  endfunction

  // binary polynomial product, bit k is the coefficient of x^k
  function automatic longint unsigned binary_multiply(longint unsigned a, longint unsigned b);
    longint unsigned product = 0;
    for (int k = 0; k < 64; k++)
      if (b[k])
        product ^= a << k;
    return product;
  endfunction

  // minimal polynomial of alpha^power over GF(2)
  function automatic longint unsigned minimal_polynomial(int power);
    int conjugates[$];
    int coefficients[12];
    int shifted[12];
    int value = field_alpha(power);
    longint unsigned result = 0;

    while (!(value inside {conjugates})) begin
      conjugates.push_back(value);
      value = field_multiply(value, value);
    end

    coefficients = '{default: 0};
    coefficients[0] = 1;
    foreach (conjugates[n]) begin
      shifted = '{default: 0};
      for (int k = 0; k < 11; k++) begin
        shifted[k + 1] ^= coefficients[k];
        shifted[k] ^= field_multiply(coefficients[k], conjugates[n]);
      end
      coefficients = shifted;
    end

    for (int k = 0; k < 12; k++) begin
      if (coefficients[k] > 1)
        $display("BENCH FAIL: minimal polynomial of alpha^%0d is not binary", power);
      result[k] = coefficients[k][0];
    end
    return result;
  endfunction

  longint unsigned generator;
  bit [30:0] contribution[CodeLength];

  // syndrome of a set of codeword indices
  function automatic bit [30:0] syndrome_of(int indices[$]);
    bit [30:0] syndrome = '0;
    foreach (indices[n])
      syndrome ^= contribution[indices[n]];
    return syndrome;
  endfunction

  // Decoder as the specification gives it, used to build directed patterns.
  // Returns 0 for a failure, else 1 with the flipped indices in flips.
  function automatic bit decode(bit [30:0] syndrome, output int flips[$]);
    int s1 = int'(syndrome[9:0]);
    int s3 = int'(syndrome[19:10]);
    int s5 = int'(syndrome[29:20]);
    bit parity = syndrome[30];
    int cube;
    int difference;
    int sigma2;
    int sigma3;
    int order;
    flips = {};

    cube = field_power(s1, 3);
    difference = cube ^ s3;
    if (s1 == 0 && s3 == 0 && s5 == 0) begin
      order = 0;
    end else if (difference == 0) begin
      if (s1 == 0 || s5 != field_power(s1, 5))
        return 0;
      if (field_log[s1] > 1018)
        return 0;
      flips.push_back(1018 - field_log[s1]);
      order = 1;
    end else begin
      sigma2 = field_divide(field_multiply(field_multiply(s1, s1), s3) ^ s5, difference);
      sigma3 = difference ^ field_multiply(s1, sigma2);
      order = (sigma3 != 0) ? 3 : 2;
      for (int index = 0; index <= 1018; index++) begin
        int inverse = (1023 - (1018 - index)) % 1023;
        int total = 1;
        if (s1 != 0)
          total ^= field_exp[(field_log[s1] + inverse) % 1023];
        if (sigma2 != 0)
          total ^= field_exp[(field_log[sigma2] + 2 * inverse) % 1023];
        if (sigma3 != 0)
          total ^= field_exp[(field_log[sigma3] + 3 * inverse) % 1023];
        if (total == 0)
          flips.push_back(index);
      end
      if (flips.size() != order)
        return 0;
    end

    if ((order % 2) != int'(parity)) begin
      if (order == 3)
        return 0;
      flips.push_back(ParityIndex);
    end
    return 1;
  endfunction

  // tile order of the two carried sequences
  shortint information_row[InformationLength];
  shortint information_column[InformationLength];
  shortint check_row[CheckLength];
  shortint check_column[CheckLength];

  // period bit of every block bit (word * 128 + position from the word's first bit), -1 for fill
  int bit_place[Size][Size];

  // scrambler mask of one frame, the FAS bytes clear
  bit [127:0] scrambler_mask[FrameWords];

  function automatic int payload_word(int index);
    return (index / 238) * RowWords + 1 + index % 238;
  endfunction

  function automatic int fec_word(int index);
    return (index / 16) * RowWords + FecFirst + index % 16;
  endfunction

  function automatic bit is_fill(int row, int column);
    return row == FillRow && column >= FillFirst && column <= FillLast;
  endfunction

  function automatic void build_sequences();
    int information = 0;
    int check = 0;
    // one flat loop over the grid in tile order: row strip, column strip, half, row, column
    for (int position = 0; position < 512 * 512; position++) begin
      int t = position / 8192;
      int s = (position / 256) % 32;
      int tile_row = (position / 16) % 16;
      int grid_row = 16 * t + tile_row;
      int grid_column = 16 * s + position % 16;
      if (grid_row >= Size || grid_column == 0 || grid_column > Size)
        continue;
      if (s < 30) begin
        information_row[information] = shortint'(grid_row);
        information_column[information] = shortint'(grid_column - 1);
        information++;
      end else begin
        check_row[check] = shortint'(grid_row);
        check_column[check] = shortint'(grid_column - 1);
        check++;
      end
    end
    if (information != InformationLength || check != CheckLength)
      $display("BENCH FAIL: sequence lengths %0d and %0d", information, check);

    for (int position = 0; position < Size * Size; position++)
      bit_place[position / Size][position % Size] = -1;
    for (int n = 0; n < PayloadBits; n++)
      bit_place[information_row[n]][information_column[n]] = payload_word(n / 128) * 128 + n % 128;
    for (int m = 0; m < FecBits; m++) begin
      int row;
      int column;
      if (m < CheckLength) begin
        row = check_row[m];
        column = check_column[m];
      end else begin
        row = information_row[PayloadBits + m - CheckLength];
        column = information_column[PayloadBits + m - CheckLength];
      end
      bit_place[row][column] = fec_word(m / 128) * 128 + m % 128;
    end
  endfunction

  function automatic void build_scrambler();
    bit [15:0] state = 16'hFFFF;
    foreach (scrambler_mask[w])
      scrambler_mask[w] = '0;
    for (int position = 48; position < FrameBits; position++) begin
      bit feedback = state[0] ^ state[2] ^ state[11] ^ state[15];
      scrambler_mask[position / 128][127 - position % 128] = state[15];
      state = {state[14:0], feedback};
    end
  endfunction

  function automatic void build_tables();
    int value = 1;
    for (int power = 0; power < 1023; power++) begin
      field_exp[power] = value;
      field_exp[power + 1023] = value;
      field_log[value] = power;
      value <<= 1;
      if (value >= 1024)
        value ^= 'h409;
    end
    field_log[0] = -1;

    generator = binary_multiply(binary_multiply(minimal_polynomial(1), minimal_polynomial(3)),
                                minimal_polynomial(5));
    for (int index = 0; index < ParityIndex; index++) begin
      int degree = 1018 - index;
      contribution[index] = {1'b1, 10'(field_alpha(5 * degree)), 10'(field_alpha(3 * degree)),
                             10'(field_alpha(degree))};
    end
    contribution[ParityIndex] = 31'h40000000;

    build_sequences();
    build_scrambler();
  endfunction

endpackage
