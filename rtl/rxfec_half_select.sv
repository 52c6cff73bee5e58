// Half tile read from a gearbox ring, shared by the two gearboxes
module rxfec_half_select
  import rxfec_stream_pkg::*;
(
  input  logic [255:0] ring,
  input  logic [7:0]   read_position,
  input  shape_t       shape,
  output logic [127:0] half
);

  // The read position is a multiple of 8, or 2 past one after the short first
  // half of row strip 31 in the information sequence. Bits 2 and 0 are never
  // set, so the shifter leaves them out.
  logic [255:0] turned [6];
  logic [127:0] head;

  // largest step first, so that later steps only carry the bits still needed
  assign turned[0] = read_position[7] ? {ring[127:0], ring[255:128]} : ring;
  assign turned[1] = read_position[6] ? {turned[0][191:0], turned[0][255:192]} : turned[0];
  assign turned[2] = read_position[5] ? {turned[1][223:0], turned[1][255:224]} : turned[1];
  assign turned[3] = read_position[4] ? {turned[2][239:0], turned[2][255:240]} : turned[2];
  assign turned[4] = read_position[3] ? {turned[3][247:0], turned[3][255:248]} : turned[3];
  assign turned[5] = read_position[1] ? {turned[4][253:0], turned[4][255:254]} : turned[4];

  assign head = turned[5][255:128];
  assign half = half_expand(head, shape);

endmodule
