// Component decoder: one syndrome a cycle in, up to three flips out
//
// We solve the error locator algebraically instead of searching it. With
// D = S1^3 + S3 and E = S1^5 + S5, the locations are z = S1 + s w, where
// s^2 = E / D and w is a root of w^3 + w + c with c^2 = D^5 / E^3, found in a
// root table. When E is zero, s^3 = D and w is a cube root of unity. Exponents
// travel as residues mod 31 and mod 33, so every logarithm is a small subfield
// computation (rxfec_gf_log) rather than a 1024-entry table.
module rxfec_decoder
  import rxfec_code_pkg::*;
  import rxfec_pkg::*;
#(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [30:0]          in_syndrome,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 out_fail,
  output logic [1:0]           out_count,
  output logic [9:0]           out_index [3]
);

  // Residue tables, indexed by the norm or the ratio of a log unit
  //
  // The tables that scale log E and the position tables are folded into the
  // residue's own table, so that they cost no depth beyond the log unit.
  function automatic residue_table_t norm_log_table();
    residue_table_t entries;
    subfield_table_t logs;
    logs = subfield_log_table();
    entries = '0;
    for (int value = 0; value < 32; value++) begin
      entries[value] = 6'(logs[value]);
    end
    return entries;
  endfunction

  function automatic residue_table_t ratio_residue_table();
    residue_table_t entries;
    entries = ratio_log_table();
    entries[32] = 6'd0;
    return entries;
  endfunction

  function automatic residue_table_t compose(residue_table_t outer, residue_table_t inner);
    residue_table_t entries;
    for (int value = 0; value < 64; value++) begin
      entries[value] = outer[inner[value]];
    end
    return entries;
  endfunction

  function automatic addend_table_t compose_addend(addend_table_t outer, residue_table_t inner);
    addend_table_t entries;
    for (int value = 0; value < 64; value++) begin
      entries[value] = outer[inner[value]];
    end
    return entries;
  endfunction

  localparam residue_table_t LOG_31 = norm_log_table();
  localparam residue_table_t LOG_33 = ratio_residue_table();

  // Exponent residues scaled by a factor, straight from the norm or ratio
  //
  // The root table is indexed by log c / 18 mod 31 and log c / 19 mod 33, and
  // the power tables by log s / 15 mod 31 and log s / 16 mod 33, which are the
  // factors of log D. Both adders then take log D itself from one register.
  function automatic int residue_inverse(int modulus, int factor);
    int inverse;
    inverse = 0;
    for (int value = 1; value < modulus; value++) begin
      if ((value * factor) % modulus == 1) begin
        inverse = value;
      end
    end
    return inverse;
  endfunction

  localparam int ROOT_STEP_31 = 18;
  localparam int ROOT_STEP_33 = 19;
  localparam int SCALE_STEP_31 = 15;
  localparam int SCALE_STEP_33 = 16;
  localparam int ROOT_FACTOR_31 = 14 * residue_inverse(31, ROOT_STEP_31) % 31;
  localparam int ROOT_FACTOR_33 = 15 * residue_inverse(33, ROOT_STEP_33) % 33;
  localparam int SCALE_FACTOR_31 = 16 * residue_inverse(31, SCALE_STEP_31) % 31;
  localparam int SCALE_FACTOR_33 = 17 * residue_inverse(33, SCALE_STEP_33) % 33;
  localparam int CUBE_FACTOR_31 = 21 * residue_inverse(31, SCALE_STEP_31) % 31;

  localparam residue_table_t FIFTH_ROOT_MOD_31 = compose(residue_scale_table(31, ROOT_FACTOR_31), LOG_31);
  localparam residue_table_t FIFTH_ROOT_MOD_33 = compose(residue_scale_table(33, ROOT_FACTOR_33), LOG_33);
  localparam residue_table_t FIFTH_SCALE_MOD_31 = compose(residue_scale_table(31, SCALE_FACTOR_31), LOG_31);
  localparam residue_table_t FIFTH_SCALE_MOD_33 = compose(residue_scale_table(33, SCALE_FACTOR_33), LOG_33);
  localparam residue_table_t CUBE_SCALE_MOD_31 = residue_scale_table(31, CUBE_FACTOR_31);
  localparam residue_table_t CUBE_SCALE_MOD_33 = compose(residue_scale_table(33, residue_inverse(33, SCALE_STEP_33)),
                                                         cube_root_residue_table());
  localparam logic [63:0] MULTIPLE_OF_THREE = multiple_of_three_mask();

  // Field tables, in subfield coordinates from stage 2 on
  function automatic addend_table_t coordinate_table(addend_table_t elements);
    addend_table_t entries;
    field_matrix_t rows;
    rows = invert_columns(subfield_basis());
    for (int value = 0; value < 64; value++) begin
      entries[value] = apply_rows(rows, elements[value]);
    end
    return entries;
  endfunction

  function automatic root_table_t coordinate_root_table();
    root_table_t entries;
    field_matrix_t rows;
    rows = invert_columns(subfield_basis());
    entries = cubic_root_table();
    for (int index = 0; index < 2048; index++) begin
      entries[index] = {apply_rows(rows, entries[index][19:10]), apply_rows(rows, entries[index][9:0])};
    end
    return entries;
  endfunction

  // Tables indexed by a residue times a step
  function automatic addend_table_t stepped_table(addend_table_t elements, int modulus, int step);
    addend_table_t entries;
    entries = '0;
    for (int value = 0; value < modulus; value++) begin
      entries[value] = elements[(value * step) % modulus];
    end
    return entries;
  endfunction

  function automatic root_table_t stepped_root_table(root_table_t roots, int step_31, int step_33);
    root_table_t entries;
    for (int index = 0; index < 2048; index++) begin
      entries[index] = '0;
    end
    for (int value_33 = 0; value_33 < 33; value_33++) begin
      for (int value_31 = 0; value_31 < 31; value_31++) begin
        entries[32 * value_33 + value_31] = roots[32 * ((value_33 * step_33) % 33) + (value_31 * step_31) % 31];
      end
    end
    return entries;
  endfunction

  localparam addend_table_t POWER_MOD_31 = stepped_table(coordinate_table(residue_power_table(31, 528)), 31, SCALE_STEP_31);
  localparam addend_table_t POWER_MOD_33 = stepped_table(coordinate_table(residue_power_table(33, 496)), 33, SCALE_STEP_33);
  localparam root_table_t CUBIC_ROOTS = stepped_root_table(coordinate_root_table(), ROOT_STEP_31, ROOT_STEP_33);
  localparam logic [9:0] COORDINATES_OF_ONE = to_coordinates(10'h001);
  localparam logic [9:0] CUBE_ROOT_OF_UNITY = to_coordinates(gf_alpha_power(341));
  localparam addend_table_t POSITION_MOD_31 = compose_addend(position_addend_table(31, 528, 0), LOG_31);
  localparam addend_table_t POSITION_MOD_33 = compose_addend(position_addend_table(33, 496, PARITY_INDEX - 1), LOG_33);

  // Product of x = a + b beta and y in coordinates {b, a}, with
  // beta^2 = beta + lambda and the cross term by Karatsuba. It is shallower
  // than a product in the polynomial basis followed by the change of basis.
  function automatic logic [9:0] coordinate_multiply(logic [9:0] left, logic [9:0] right);
    logic [4:0] low;
    logic [4:0] high;
    logic [4:0] mixed;
    low = subfield_multiply(left[4:0], right[4:0]);
    high = subfield_multiply(left[9:5], right[9:5]);
    mixed = subfield_multiply(left[4:0] ^ left[9:5], right[4:0] ^ right[9:5]);
    return {mixed ^ low, low ^ subfield_multiply(SUBFIELD_LAMBDA, high)};
  endfunction

  // Stage 1: D, E and their logs
  //
  // D and E go straight to subfield coordinates. S1^3 and S1^5 are quadratic
  // in the bits of S1, so every coordinate is one balanced XOR over the pair
  // products of S1 and the bits of S3 or S5. Field products followed by the
  // change of basis would map to XOR chains about twenty gates deep.
  localparam int PAIR_TERMS = 45;
  localparam int S1_TERMS = PAIR_TERMS + 10;

  typedef logic [9:0][S1_TERMS-1:0] quadratic_form_t;

  function automatic logic [9:0] power_coordinates(field_matrix_t rows, logic [9:0] value, int power);
    logic [9:0] result;
    result = 10'h001;
    for (int step = 0; step < power; step++) begin
      result = gf_multiply(result, value);
    end
    return apply_rows(rows, result);
  endfunction

  // Terms are the pair products S1[i] S1[j] for i < j, then the bits S1[i].
  // The basis rows are built here rather than read from the package, for the
  // same reason as in the package's table functions.
  function automatic quadratic_form_t quadratic_form(int power);
    quadratic_form_t form;
    field_matrix_t rows;
    logic [9:0] single [10];
    logic [9:0] pair;
    int term;
    rows = invert_columns(subfield_basis());
    for (int i = 0; i < 10; i++) begin
      single[i] = power_coordinates(rows, 10'(1 << i), power);
    end
    term = 0;
    for (int i = 0; i < 10; i++) begin
      for (int j = i + 1; j < 10; j++) begin
        pair = power_coordinates(rows, 10'((1 << i) | (1 << j)), power) ^ single[i] ^ single[j];
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
          form[bit_index][term] = pair[bit_index];
        end
        term++;
      end
    end
    for (int i = 0; i < 10; i++) begin
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        form[bit_index][PAIR_TERMS + i] = single[i][bit_index];
      end
    end
    return form;
  endfunction

  localparam quadratic_form_t CUBE_FORM = quadratic_form(3);
  localparam quadratic_form_t FIFTH_POWER_FORM = quadratic_form(5);

  logic [9:0]          syndrome_1;
  logic [9:0]          syndrome_3;
  logic [9:0]          syndrome_5;
  logic [S1_TERMS-1:0] syndrome_1_terms;
  logic [9:0]          cubic_coordinates;
  logic [9:0]          fifth_coordinates;
  logic [4:0]          cubic_norm;
  logic [5:0]          cubic_ratio;
  logic [4:0]          fifth_norm;
  logic [5:0]          fifth_ratio;
  logic                cubic_zero;
  logic                fifth_zero;

  assign syndrome_1 = in_syndrome[9:0];
  assign syndrome_3 = in_syndrome[19:10];
  assign syndrome_5 = in_syndrome[29:20];

  always_comb begin
    int term;
    term = 0;
    for (int i = 0; i < 10; i++) begin
      for (int j = i + 1; j < 10; j++) begin
        syndrome_1_terms[term] = syndrome_1[i] & syndrome_1[j];
        term++;
      end
    end
    syndrome_1_terms[S1_TERMS-1:PAIR_TERMS] = syndrome_1;
  end

  for (genvar k = 0; k < 10; k++) begin : g_stage1_coordinates
    assign cubic_coordinates[k] = ^({syndrome_1_terms, syndrome_3} & {CUBE_FORM[k], SUBFIELD_ROWS[k]});
    assign fifth_coordinates[k] = ^({syndrome_1_terms, syndrome_5} & {FIFTH_POWER_FORM[k], SUBFIELD_ROWS[k]});
  end

  rxfec_gf_log #(
    .COORDINATE_INPUT (1'b1)
  ) u_cubic_log (
    .element (cubic_coordinates),
    .norm    (cubic_norm),
    .ratio   (cubic_ratio)
  );

  rxfec_gf_log #(
    .COORDINATE_INPUT (1'b1)
  ) u_fifth_log (
    .element (fifth_coordinates),
    .norm    (fifth_norm),
    .ratio   (fifth_ratio)
  );

  assign cubic_zero = cubic_coordinates == 10'h000;
  assign fifth_zero = fifth_coordinates == 10'h000;

  // The subfield flag of a ratio selects after the table, because it is known
  // long before the ratio itself.
  function automatic logic [5:0] by_ratio(residue_table_t entries, logic [5:0] ratio);
    return ratio[5] ? entries[32] : entries[{1'b0, ratio[4:0]}];
  endfunction

  // The operands of stage 2's adders are registered here: log D, and log E
  // scaled for each adder. With log E registered alone, a table and a wide
  // fanout came ahead of the adders that index the root table.
  logic       stage1_parity;
  logic [9:0] stage1_syndrome_1;
  logic       stage1_cubic_zero;
  logic       stage1_fifth_zero;
  logic [4:0] stage1_cubic_31;
  logic [5:0] stage1_cubic_33;
  logic [4:0] stage1_scale_cubic_31;
  logic [5:0] stage1_scale_cubic_33;
  logic [4:0] stage1_fifth_root_31;
  logic [5:0] stage1_fifth_root_33;
  logic [4:0] stage1_fifth_scale_31;
  logic [5:0] stage1_fifth_scale_33;

  always_ff @(posedge clk) begin
    stage1_parity <= in_syndrome[30];
    stage1_syndrome_1 <= syndrome_1;
    stage1_cubic_zero <= cubic_zero;
    stage1_fifth_zero <= fifth_zero;
    stage1_fifth_root_31 <= 5'(FIFTH_ROOT_MOD_31[fifth_norm]);
    stage1_fifth_root_33 <= by_ratio(FIFTH_ROOT_MOD_33, fifth_ratio);
    stage1_fifth_scale_31 <= 5'(FIFTH_SCALE_MOD_31[fifth_norm]);
    stage1_fifth_scale_33 <= by_ratio(FIFTH_SCALE_MOD_33, fifth_ratio);
  end

  // Log D is held twice: stage1_cubic feeds only the root table's adders, and
  // stage1_scale_cubic the scale adders and the tables of the E = 0 case. Both
  // blocks are kept, because synthesis would otherwise merge the two.
  (* keep *)
  always_ff @(posedge clk) begin
    stage1_cubic_31 <= 5'(LOG_31[cubic_norm]);
    stage1_cubic_33 <= by_ratio(LOG_33, cubic_ratio);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stage1_scale_cubic_31 <= 5'(LOG_31[cubic_norm]);
    stage1_scale_cubic_33 <= by_ratio(LOG_33, cubic_ratio);
  end

  // Stage 2: scale s and the cubic's roots w
  //
  // log s = (log E - log D) / 2 and log c = (5 log D - 3 log E) / 2, where
  // halving is a multiplication by 16 mod 31 and by 17 mod 33. When E is zero,
  // log s = log D / 3, which exists only for log D a multiple of 3.
  logic [5:0]  general_scale_31;
  logic [5:0]  general_scale_33;
  logic [5:0]  scale_31;
  logic [5:0]  scale_33;
  logic [4:0]  normal_31;
  logic [5:0]  normal_33;
  logic [19:0] table_roots;
  logic [9:0]  scale;
  logic [9:0]  root_0;
  logic [9:0]  root_1;
  logic        single_error;
  logic        general_case;
  logic        early_fail;

  assign normal_31 = 5'(residue_add(6'(stage1_cubic_31), 6'(stage1_fifth_root_31), 6'd31));
  assign normal_33 = residue_add(stage1_cubic_33, stage1_fifth_root_33, 6'd33);
  assign general_scale_31 = residue_add(6'(stage1_scale_cubic_31), 6'(stage1_fifth_scale_31), 6'd31);
  assign general_scale_33 = residue_add(stage1_scale_cubic_33, stage1_fifth_scale_33, 6'd33);
  assign scale_31 = stage1_fifth_zero ? CUBE_SCALE_MOD_31[{1'b0, stage1_scale_cubic_31}] : general_scale_31;
  assign scale_33 = stage1_fifth_zero ? CUBE_SCALE_MOD_33[stage1_scale_cubic_33] : general_scale_33;
  assign scale = coordinate_multiply(POWER_MOD_31[scale_31], POWER_MOD_33[scale_33]);
  assign table_roots = CUBIC_ROOTS[{normal_33, normal_31}];

  assign root_0 = stage1_fifth_zero ? COORDINATES_OF_ONE : table_roots[9:0];
  assign root_1 = stage1_fifth_zero ? CUBE_ROOT_OF_UNITY : table_roots[19:10];

  // D = 0 leaves one error at S1 (or none when S1 = 0), valid only with E = 0
  assign single_error = stage1_cubic_zero;
  assign general_case = !stage1_cubic_zero && !stage1_fifth_zero;
  assign early_fail = stage1_cubic_zero ? !stage1_fifth_zero : (stage1_fifth_zero && !MULTIPLE_OF_THREE[stage1_scale_cubic_33]);

  logic                 stage2_parity;
  logic [9:0]           stage2_syndrome_1;
  logic [9:0]           stage2_other_syndrome_1;
  logic [9:0]           stage2_scale;
  logic [9:0]           stage2_root_0;
  logic [9:0]           stage2_root_1;
  logic                 stage2_general;
  logic                 stage2_fail;

  always_ff @(posedge clk) begin
    stage2_parity <= stage1_parity;
    stage2_syndrome_1 <= to_coordinates(stage1_syndrome_1);
    // A single error has s = 0, and a zero S1 for the other two roots leaves
    // their locations zero without a select in stage 3.
    stage2_other_syndrome_1 <= single_error ? 10'h000 : to_coordinates(stage1_syndrome_1);
    stage2_scale <= single_error ? 10'h000 : scale;
    stage2_root_0 <= root_0;
    stage2_root_1 <= root_1;
    stage2_general <= general_case;
    stage2_fail <= early_fail;
  end

  // Stage 3: locations z = S1 + s w and their log units
  logic [9:0] scaled_root_0;
  logic [9:0] scaled_root_1;
  logic [9:0] location [3];
  logic [4:0] location_norm [3];
  logic [5:0] location_ratio [3];
  logic       no_roots;

  assign scaled_root_0 = coordinate_multiply(stage2_scale, stage2_root_0);
  assign scaled_root_1 = coordinate_multiply(stage2_scale, stage2_root_1);
  assign location[0] = stage2_syndrome_1 ^ scaled_root_0;
  assign location[1] = stage2_other_syndrome_1 ^ scaled_root_1;
  assign location[2] = stage2_other_syndrome_1 ^ scaled_root_0 ^ scaled_root_1;
  assign no_roots = stage2_general && stage2_root_0 == 10'h000;

  for (genvar k = 0; k < 3; k++) begin : g_location_log
    rxfec_gf_log #(
      .COORDINATE_INPUT (1'b1)
    ) u_location_log (
      .element (location[k]),
      .norm    (location_norm[k]),
      .ratio   (location_ratio[k])
    );
  end

  logic                 stage3_parity;
  logic                 stage3_fail;
  logic [2:0]           stage3_present;
  logic [4:0]           stage3_norm [3];
  logic [5:0]           stage3_ratio [3];

  always_ff @(posedge clk) begin
    stage3_parity <= stage2_parity;
    stage3_fail <= stage2_fail || no_roots;
    for (int k = 0; k < 3; k++) begin
      stage3_present[k] <= location[k] != 10'h000;
      stage3_norm[k] <= location_norm[k];
      stage3_ratio[k] <= location_ratio[k];
    end
  end

  // Stage 4: indices, order and the parity bit
  logic [9:0] position [3];
  logic [9:0] sort_key [3];
  logic [2:0] shortened;
  logic       before_01;
  logic       before_02;
  logic       before_12;
  logic [1:0] rank [3];
  logic [9:0] sorted [3];
  logic [1:0] located;
  logic       parity_flip;
  logic       decode_fail;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      position[k] = exponent_add(POSITION_MOD_31[stage3_norm[k]], POSITION_MOD_33[stage3_ratio[k]]);
      shortened[k] = stage3_present[k] && position[k] >= 10'(PARITY_INDEX);
      sort_key[k] = stage3_present[k] ? position[k] : NO_INDEX;
    end
  end

  // Absent locations sort last as NO_INDEX. Ties go to the lower slot.
  assign before_01 = sort_key[0] <= sort_key[1];
  assign before_02 = sort_key[0] <= sort_key[2];
  assign before_12 = sort_key[1] <= sort_key[2];
  assign rank[0] = 2'(!before_01) + 2'(!before_02);
  assign rank[1] = 2'(before_01) + 2'(!before_12);
  assign rank[2] = 2'(before_02) + 2'(before_12);

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      sorted[slot] = '0;
      for (int k = 0; k < 3; k++) begin
        if (rank[k] == 2'(slot)) begin
          sorted[slot] = sorted[slot] | sort_key[k];
        end
      end
    end
  end

  // n located flips, plus bit 1019 when their parity disagrees with P
  assign located = 2'(stage3_present[0]) + 2'(stage3_present[1]) + 2'(stage3_present[2]);
  assign parity_flip = located[0] ^ stage3_parity;
  assign decode_fail = stage3_fail || (|shortened) || (parity_flip && located == 2'd3);

  always_ff @(posedge clk) begin
    out_fail <= decode_fail;
    out_count <= decode_fail ? 2'd0 : located + 2'(parity_flip);
    for (int slot = 0; slot < 3; slot++) begin
      if (decode_fail) begin
        out_index[slot] <= NO_INDEX;
      end else if (parity_flip && located == 2'(slot)) begin
        out_index[slot] <= 10'(PARITY_INDEX);
      end else begin
        out_index[slot] <= sorted[slot];
      end
    end
  end

  // Valid and tag
  logic [DECODER_LATENCY-1:0] valid_stages;
  logic [TAG_WIDTH-1:0]       tag_stages [DECODER_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stages <= '0;
    end else begin
      valid_stages <= {valid_stages[DECODER_LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_stages[0] <= in_tag;
    for (int stage = 1; stage < DECODER_LATENCY; stage++) begin
      tag_stages[stage] <= tag_stages[stage - 1];
    end
  end

  assign out_valid = valid_stages[DECODER_LATENCY-1];
  assign out_tag = tag_stages[DECODER_LATENCY-1];

endmodule
