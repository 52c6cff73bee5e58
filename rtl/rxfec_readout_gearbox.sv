// Gearbox from half tiles back to words for one sequence of the read-out block.
// The carried bits of each half tile are shifted in at the bottom of a register,
// and the emitter takes a word, or the 66 or 62 bits of the split FEC word, from
// the top of the valid bits. A half tile goes in every cycle at most, so the
// information register holds three words for a run of words in consecutive
// cycles while the short half tiles of row strip 31 come in.
module rxfec_readout_gearbox
  import rxfec_stream_pkg::*;
#(
  parameter bit CHECK = 1'b0,
  parameter int BUFFER_BITS = 384
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         push,
  input  logic [127:0] push_half,
  input  shape_t       push_shape,
  output logic         push_ready,
  input  logic         pop,
  input  logic         pop_partial,
  output logic [127:0] pop_data     // first bit in bit 127
);

  localparam int PARTIAL_BITS = CHECK ? SPLIT_CHECK_BITS : SPLIT_INFORMATION_BITS;

  logic [BUFFER_BITS-1:0] buffer;
  logic [8:0]   count;
  logic [8:0]   pop_bits;
  logic [8:0]   count_after_pop;
  logic [7:0]   push_bits;
  logic [127:0] carried;
  logic [BUFFER_BITS-1:0] shifted;
  logic [BUFFER_BITS+127:0] extended;

  assign pop_bits = pop_partial ? 9'(PARTIAL_BITS) : 9'd128;
  assign count_after_pop = pop ? count - pop_bits : count;

  assign push_bits = shape_bits(push_shape);
  assign push_ready = {1'b0, count_after_pop} + {2'b00, push_bits} <= 10'(BUFFER_BITS);

  assign extended = {buffer, 128'd0};
  assign pop_data = extended[count + 9'd127 -: 128];

  // carried bits right-aligned under the older ones
  assign carried = half_contract(push_half, push_shape);

  always_comb begin
    case (push_shape)
      SHAPE_FULL: shifted = {buffer[BUFFER_BITS-129:0], carried};
      SHAPE_FIRST, SHAPE_LAST: shifted = {buffer[BUFFER_BITS-121:0], carried[127:8]};
      SHAPE_SHORT: shifted = {buffer[BUFFER_BITS-97:0], carried[127:32]};
      SHAPE_SHORT_FIRST, SHAPE_SHORT_LAST: shifted = {buffer[BUFFER_BITS-91:0], carried[127:38]};
      default: shifted = {buffer[BUFFER_BITS-93:0], carried[127:36]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (push && push_ready) begin
      buffer <= shifted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (flush) begin
      count <= '0;
    end else begin
      count <= count_after_pop + (push && push_ready ? {1'b0, push_bits} : 9'd0);
    end
  end

endmodule
