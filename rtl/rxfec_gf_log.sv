// Discrete logarithm of a nonzero GF(2^10) element, as two subfield values
//
// We split x = a + b beta over the subfield GF(2^5). The norm
// x^33 = a^2 + ab + lambda b^2 lies in the subfield, and its subfield log is
// log x mod 31. The ratio a / b fixes x up to a subfield factor, whose log is
// a multiple of 33, so log(a / b + beta) gives log x mod 33. Both residues are
// left to 32-entry tables in the caller, which can fold its own use of the
// residue into the same table. The ratio reads 32 for a subfield element,
// whose log is 0 mod 33. A zero input gives meaningless values. With
// COORDINATE_INPUT set, the input is already in coordinates {b, a}.
module rxfec_gf_log
  import rxfec_pkg::*;
#(
  parameter bit COORDINATE_INPUT = 1'b0
) (
  input  logic [9:0] element,
  output logic [4:0] norm,
  output logic [5:0] ratio
);

  localparam subfield_table_t SUBFIELD_INVERSE = subfield_inverse_table();

  logic [9:0] coordinates;
  logic [4:0] part_a;
  logic [4:0] part_b;

  assign coordinates = COORDINATE_INPUT ? element : to_coordinates(element);
  assign part_a = coordinates[4:0];
  assign part_b = coordinates[9:5];

  // mod 31
  assign norm = subfield_square(part_a)
              ^ subfield_multiply(part_a, part_b)
              ^ subfield_multiply(SUBFIELD_LAMBDA, subfield_square(part_b));

  // mod 33
  assign ratio[5] = part_b == 5'h00;
  assign ratio[4:0] = subfield_multiply(part_a, SUBFIELD_INVERSE[part_b]);

endmodule
