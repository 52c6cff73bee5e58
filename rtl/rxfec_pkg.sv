// GF(2^10) tables and constants of the component decoder
package rxfec_pkg;

  import rxfec_code_pkg::*;

  localparam int DECODER_LATENCY = 4;

  // Unused flip slot, and no location
  localparam logic [9:0] NO_INDEX = 10'h3ff;

  typedef logic [1023:0][9:0] field_table_t;
  typedef logic [2047:0][19:0] root_table_t;
  typedef logic [9:0][9:0] field_matrix_t;
  typedef logic [31:0][4:0] subfield_table_t;
  typedef logic [63:0][5:0] residue_table_t;
  typedef logic [63:0][9:0] addend_table_t;

  // Field tables
  function automatic field_table_t power_table();
    field_table_t entries;
    logic [9:0] element;
    for (int k = 0; k < 1024; k++) begin
      entries[k] = '0;
    end
    element = 10'h001;
    for (int k = 0; k < FIELD_ORDER; k++) begin
      entries[k] = element;
      element = gf_times_alpha(element);
    end
    return entries;
  endfunction

  function automatic field_table_t log_table();
    field_table_t entries;
    logic [9:0] element;
    for (int k = 0; k < 1024; k++) begin
      entries[k] = '0;
    end
    element = 10'h001;
    for (int k = 0; k < FIELD_ORDER; k++) begin
      entries[element] = 10'(k);
      element = gf_times_alpha(element);
    end
    return entries;
  endfunction

  // Squaring is linear, so it is written as the sum of the squared basis
  // elements. Multiplying a value by itself would leave abc to cancel the
  // cross terms.
  function automatic field_matrix_t field_square_columns();
    field_matrix_t columns;
    for (int k = 0; k < 10; k++) begin
      columns[k] = gf_multiply(10'(1 << k), 10'(1 << k));
    end
    return columns;
  endfunction

  localparam field_matrix_t FIELD_SQUARE_COLUMNS = field_square_columns();

  function automatic logic [9:0] gf_square(logic [9:0] value);
    logic [9:0] square;
    square = '0;
    for (int k = 0; k < 10; k++) begin
      if (value[k]) begin
        square = square ^ FIELD_SQUARE_COLUMNS[k];
      end
    end
    return square;
  endfunction

  // Subfield GF(2^5) and the element beta
  //
  // Every element x of GF(2^10) is written x = a + b beta with a and b in the
  // subfield, whose elements are the powers of gamma = alpha^33. We pick the
  // smallest beta with beta^32 = beta + 1, so beta^2 = beta + lambda for a
  // subfield element lambda. Subfield elements are held as five coordinates
  // over the basis 1, gamma, ..., gamma^4.
  function automatic logic [9:0] apply_rows(field_matrix_t rows, logic [9:0] element);
    logic [9:0] result;
    for (int k = 0; k < 10; k++) begin
      result[k] = ^(rows[k] & element);
    end
    return result;
  endfunction

  function automatic logic [9:0] from_coordinates(field_matrix_t columns, logic [9:0] coordinates);
    logic [9:0] element;
    element = '0;
    for (int k = 0; k < 10; k++) begin
      if (coordinates[k]) begin
        element = element ^ columns[k];
      end
    end
    return element;
  endfunction

  // Inverse of a basis matrix by Gauss-Jordan elimination. Row k of the
  // result selects the element bits whose sum is coordinate k.
  function automatic field_matrix_t invert_columns(field_matrix_t columns);
    logic [9:0][19:0] augmented;
    logic [19:0] swap;
    field_matrix_t rows;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      for (int column = 0; column < 10; column++) begin
        augmented[bit_index][column] = columns[column][bit_index];
      end
      augmented[bit_index][19:10] = 10'(1 << bit_index);
    end
    for (int pivot = 0; pivot < 10; pivot++) begin
      for (int row = pivot + 1; row < 10; row++) begin
        if (!augmented[pivot][pivot] && augmented[row][pivot]) begin
          swap = augmented[pivot];
          augmented[pivot] = augmented[row];
          augmented[row] = swap;
        end
      end
      for (int row = 0; row < 10; row++) begin
        if (row != pivot && augmented[row][pivot]) begin
          augmented[row] = augmented[row] ^ augmented[pivot];
        end
      end
    end
    for (int row = 0; row < 10; row++) begin
      rows[row] = augmented[row][19:10];
    end
    return rows;
  endfunction

  // Basis 1, gamma, ..., gamma^4, then beta times each, so column 5 is beta
  function automatic field_matrix_t subfield_basis();
    field_matrix_t columns;
    field_table_t powers;
    field_table_t logs;
    int beta_log;
    powers = power_table();
    logs = log_table();
    beta_log = 0;
    for (int element = 1023; element > 0; element--) begin
      if ((powers[(32 * int'(logs[element])) % FIELD_ORDER] ^ 10'(element)) == 10'h001) begin
        beta_log = int'(logs[element]);
      end
    end
    for (int k = 0; k < 5; k++) begin
      columns[k] = powers[33 * k];
      columns[k + 5] = powers[(33 * k + beta_log) % FIELD_ORDER];
    end
    return columns;
  endfunction

  // gamma^5 and lambda = beta^2 + beta in subfield coordinates
  function automatic logic [4:0] subfield_reduction();
    field_matrix_t rows;
    rows = invert_columns(subfield_basis());
    return 5'(apply_rows(rows, gf_alpha_power(165)));
  endfunction

  function automatic logic [4:0] subfield_lambda();
    field_matrix_t columns;
    field_matrix_t rows;
    columns = subfield_basis();
    rows = invert_columns(columns);
    return 5'(apply_rows(rows, gf_multiply(columns[5], columns[5]) ^ columns[5]));
  endfunction

  // The table functions call subfield_basis() themselves rather than read
  // these constants, because Verilator evaluates a package constant again at
  // every reference inside a constant function, which took minutes.
  localparam field_matrix_t SUBFIELD_ROWS = invert_columns(subfield_basis());
  localparam logic [4:0] SUBFIELD_REDUCTION = subfield_reduction();
  localparam logic [4:0] SUBFIELD_LAMBDA = subfield_lambda();

  // Coordinates {b, a} of x = a + b beta
  function automatic logic [9:0] to_coordinates(logic [9:0] element);
    return apply_rows(SUBFIELD_ROWS, element);
  endfunction

  function automatic logic [4:0] subfield_product(logic [4:0] left, logic [4:0] right, logic [4:0] reduction);
    logic [4:0] product;
    logic [4:0] shifted;
    product = '0;
    shifted = left;
    for (int position = 0; position < 5; position++) begin
      if (right[position]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[3:0], 1'b0} ^ (shifted[4] ? reduction : 5'h00);
    end
    return product;
  endfunction

  function automatic logic [4:0] subfield_multiply(logic [4:0] left, logic [4:0] right);
    return subfield_product(left, right, SUBFIELD_REDUCTION);
  endfunction

  function automatic logic [4:0][4:0] subfield_square_columns(logic [4:0] reduction);
    logic [4:0][4:0] columns;
    for (int k = 0; k < 5; k++) begin
      columns[k] = subfield_product(5'(1 << k), 5'(1 << k), reduction);
    end
    return columns;
  endfunction

  localparam logic [4:0][4:0] SUBFIELD_SQUARE_COLUMNS = subfield_square_columns(SUBFIELD_REDUCTION);

  function automatic logic [4:0] subfield_square(logic [4:0] value);
    logic [4:0] square;
    square = '0;
    for (int k = 0; k < 5; k++) begin
      if (value[k]) begin
        square = square ^ SUBFIELD_SQUARE_COLUMNS[k];
      end
    end
    return square;
  endfunction

  // Subfield tables, indexed by coordinates
  function automatic subfield_table_t subfield_log_table();
    subfield_table_t entries;
    field_matrix_t columns;
    field_table_t logs;
    columns = subfield_basis();
    logs = log_table();
    entries = '0;
    for (int value = 1; value < 32; value++) begin
      entries[value] = 5'(int'(logs[from_coordinates(columns, 10'(value))]) / 33);
    end
    return entries;
  endfunction

  function automatic subfield_table_t subfield_inverse_table();
    subfield_table_t entries;
    field_matrix_t columns;
    field_matrix_t rows;
    field_table_t powers;
    field_table_t logs;
    logic [9:0] inverse;
    columns = subfield_basis();
    rows = invert_columns(columns);
    powers = power_table();
    logs = log_table();
    entries = '0;
    for (int value = 1; value < 32; value++) begin
      inverse = powers[(FIELD_ORDER - int'(logs[from_coordinates(columns, 10'(value))])) % FIELD_ORDER];
      entries[value] = 5'(apply_rows(rows, inverse));
    end
    return entries;
  endfunction

  // log(u + beta) mod 33 for u in the subfield
  function automatic residue_table_t ratio_log_table();
    residue_table_t entries;
    field_matrix_t columns;
    field_table_t logs;
    columns = subfield_basis();
    logs = log_table();
    entries = '0;
    for (int value = 0; value < 32; value++) begin
      entries[value] = 6'(int'(logs[from_coordinates(columns, 10'(value)) ^ columns[5]]) % 33);
    end
    return entries;
  endfunction

  // Residue arithmetic on exponents
  //
  // An exponent L (mod 1023) is held as L mod 31 and L mod 33. It is rebuilt
  // as L = 528 (L mod 31) + 496 (L mod 33), because 528 is 1 mod 31 and
  // 0 mod 33, and 496 is 0 mod 31 and 1 mod 33.
  function automatic residue_table_t residue_scale_table(int modulus, int factor);
    residue_table_t entries;
    entries = '0;
    for (int value = 0; value < modulus; value++) begin
      entries[value] = 6'((value * factor) % modulus);
    end
    return entries;
  endfunction

  function automatic logic [5:0] residue_add(logic [5:0] left, logic [5:0] right, logic [5:0] modulus);
    logic [6:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    if (sum >= {1'b0, modulus}) begin
      sum = sum - {1'b0, modulus};
    end
    return sum[5:0];
  endfunction

  function automatic logic [9:0] exponent_add(logic [9:0] left, logic [9:0] right);
    logic [10:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    if (sum >= 11'(FIELD_ORDER)) begin
      sum = sum - 11'(FIELD_ORDER);
    end
    return sum[9:0];
  endfunction

  // A cube root of alpha^L for L a multiple of 3 has the exponent m = L / 3.
  // Its residue m mod 33 follows from L mod 33 only up to a multiple of 11,
  // which picks one of the three cube roots. We take m mod 3 = 0.
  function automatic residue_table_t cube_root_residue_table();
    residue_table_t entries;
    entries = '0;
    for (int value = 0; value < 33; value++) begin
      for (int root = 0; root < 33; root = root + 3) begin
        if ((3 * root) % 33 == value) begin
          entries[value] = 6'(root);
        end
      end
    end
    return entries;
  endfunction

  function automatic logic [63:0] multiple_of_three_mask();
    logic [63:0] mask;
    mask = '0;
    for (int value = 0; value < 64; value = value + 3) begin
      mask[value] = 1'b1;
    end
    return mask;
  endfunction

  // alpha^(528 r) and alpha^(496 r)
  function automatic addend_table_t residue_power_table(int modulus, int weight);
    addend_table_t entries;
    field_table_t powers;
    powers = power_table();
    entries = '0;
    for (int value = 0; value < modulus; value++) begin
      entries[value] = powers[(value * weight) % FIELD_ORDER];
    end
    return entries;
  endfunction

  // Codeword index j = 1018 - L is the sum mod 1023 of one entry of each
  // table, indexed by L mod 31 and L mod 33.
  function automatic addend_table_t position_addend_table(int modulus, int weight, int offset);
    addend_table_t entries;
    entries = '0;
    for (int value = 0; value < modulus; value++) begin
      entries[value] = 10'((offset + FIELD_ORDER * modulus - value * weight) % FIELD_ORDER);
    end
    return entries;
  endfunction

  // Roots of w^3 + w + c for c = alpha^k, indexed by {k mod 33, k mod 31}.
  // When the cubic has three distinct roots, the entry holds two of them
  // {w1, w0}, and the third is w0 + w1. Otherwise the entry is zero, which no
  // root can be because c is nonzero.
  function automatic root_table_t cubic_root_table();
    root_table_t entries;
    field_table_t powers;
    field_table_t logs;
    logic [1023:0][1:0] found;
    logic [1023:0][19:0] roots;
    logic [9:0] constant;
    int k;
    powers = power_table();
    logs = log_table();
    for (int index = 0; index < 2048; index++) begin
      entries[index] = '0;
    end
    for (int index = 0; index < 1024; index++) begin
      roots[index] = '0;
    end
    found = '0;
    for (int m = 0; m < FIELD_ORDER; m++) begin
      constant = powers[(3 * m) % FIELD_ORDER] ^ powers[m];
      if (constant != 10'h000) begin
        k = int'(logs[constant]);
        if (found[k] == 2'd0) begin
          roots[k][9:0] = powers[m];
        end
        if (found[k] == 2'd1) begin
          roots[k][19:10] = powers[m];
        end
        found[k] = found[k] + 2'd1;
      end
    end
    for (k = 0; k < FIELD_ORDER; k++) begin
      if (found[k] == 2'd3) begin
        entries[32 * (k % 33) + (k % 31)] = roots[k];
      end
    end
    return entries;
  endfunction

endpackage
