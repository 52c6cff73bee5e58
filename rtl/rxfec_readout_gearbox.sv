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
  input  logic         test_enable,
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
  localparam int PAIRS = BUFFER_BITS / 2;

  // Every push and pop moves an even number of bits, so the fill level is
  // counted in bit pairs and the read window needs one shift stage less.
  logic [BUFFER_BITS-1:0] buffer;
  logic         buffer_clock;
  logic         push_taken;
  logic [7:0]   count;
  logic [7:0]   pop_pairs;
  logic [7:0]   count_after_pop;
  logic [6:0]   push_pairs;
  logic [127:0] carried;
  logic [BUFFER_BITS-1:0] shifted;
  logic [BUFFER_BITS+127:0] window;

  assign pop_pairs = pop_partial ? 8'(PARTIAL_BITS / 2) : 8'd64;
  assign count_after_pop = pop ? count - pop_pairs : count;

  assign push_pairs = 7'(shape_bits(push_shape) >> 1);
  assign push_ready = {1'b0, count_after_pop} + {2'b00, push_pairs} <= 9'(PAIRS);
  assign push_taken = push && push_ready;

  // read window, largest step first to keep the stages narrow
  always_comb begin
    window = {buffer, 128'd0};
    for (int level = 7; level >= 0; level--) begin
      if (count[level]) begin
        window = window >> (2 << level);
      end
    end
    pop_data = window[127:0];
  end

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

  rxfec_clock_gate u_gate (
    .clk         (clk),
    .enable      (push_taken),
    .test_enable (test_enable),
    .gated_clk   (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer <= shifted;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (flush) begin
      count <= '0;
    end else begin
      count <= count_after_pop + (push_taken ? {1'b0, push_pairs} : 8'd0);
    end
  end

endmodule
