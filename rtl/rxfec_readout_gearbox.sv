// Gearbox from half tiles back to words for one sequence of the read-out block.
// The carried bits of each half tile are shifted in behind the partial word in
// the residue register, and every completed word moves to a small word queue,
// from which the emitter takes whole words. The last half tile of the sequence
// leaves a partial word (66 check or 62 information bits), which moves to the
// queue one cycle later. The information words after the split FEC word are
// offset by its 62 bits, so from the split word on they are taken from two
// queued words.
module rxfec_readout_gearbox
  import rxfec_stream_pkg::*;
#(
  parameter bit CHECK = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         push,
  input  logic [127:0] push_half,
  input  shape_t       push_shape,
  output logic         push_ready,
  input  logic         pop,
  input  logic         pop_partial,
  output logic [127:0] pop_data     // first bit in bit 127
);

  localparam int TAIL_WORDS = 127 - SPLIT_FEC_WORD;
  localparam int TAIL_SHIFT = WORD_BITS - SPLIT_INFORMATION_BITS;

  logic [127:0] residue;
  logic [5:0]   residue_pairs;
  logic         ending;
  logic [127:0] first_word;
  logic [127:0] second_word;
  logic [1:0]   stored;
  logic         shifted;
  logic [2:0]   tail_pops;

  logic         last_half;
  logic [6:0]   push_pairs;
  logic [6:0]   total_pairs;
  logic         complete;
  logic         push_taken;
  logic         word_done;
  logic [127:0] carried;
  logic [255:0] spread;
  logic [255:0] combined;
  logic         residue_clock;
  logic [1:0]   taken_words;
  logic [1:0]   stored_after_pop;
  logic         advance;
  logic         available;
  logic         first_clock;
  logic         second_clock;

  // the shape of the last half tile occurs nowhere else in its sequence
  assign last_half = CHECK ? push_shape == SHAPE_SHORT_LAST : push_shape == SHAPE_FILL;
  assign push_pairs = 7'(shape_bits(push_shape) >> 1);
  assign total_pairs = {1'b0, residue_pairs} + push_pairs;
  assign complete = total_pairs[6];

  // word queue
  always_comb begin
    taken_words = 2'd0;
    if (pop && !(!CHECK && pop_partial)) begin
      taken_words = shifted && tail_pops == 3'(TAIL_WORDS - 1) ? 2'd2 : 2'd1;
    end
  end

  assign stored_after_pop = stored - taken_words;
  assign push_ready = !ending && (!complete || stored_after_pop != 2'd2);
  assign push_taken = push && push_ready;
  // the partial last word moves on as soon as the queue has room
  assign word_done = (push_taken && complete) || (ending && stored_after_pop != 2'd2);

  // one fixed wiring per shape, and nothing while the last word leaves
  always_comb begin
    carried = '0;
    if (!ending) begin
      if (CHECK) begin
        case (push_shape)
          SHAPE_LAST: carried = half_contract(push_half, SHAPE_LAST);
          SHAPE_SHORT: carried = half_contract(push_half, SHAPE_SHORT);
          SHAPE_SHORT_LAST: carried = half_contract(push_half, SHAPE_SHORT_LAST);
          default: carried = half_contract(push_half, SHAPE_FULL);
        endcase
      end else begin
        case (push_shape)
          SHAPE_FIRST: carried = half_contract(push_half, SHAPE_FIRST);
          SHAPE_SHORT: carried = half_contract(push_half, SHAPE_SHORT);
          SHAPE_SHORT_FIRST: carried = half_contract(push_half, SHAPE_SHORT_FIRST);
          SHAPE_FILL: carried = half_contract(push_half, SHAPE_FILL);
          default: carried = half_contract(push_half, SHAPE_FULL);
        endcase
      end
    end
  end

  // Every half tile before the last of its sequence carries a multiple of 8
  // bits, except the one of tile (31, 0) in the information sequence, which
  // carries 90. The residue is therefore a multiple of 8 bits long when a half
  // tile comes in, or 2 bits more in the information sequence, and the spread
  // has no 4-bit stage.
  if (CHECK) begin : g_check_spread
    assign spread = {carried, 128'd0} >> {residue_pairs[5:2], 3'd0};
  end else begin : g_information_spread
    assign spread = {carried, 128'd0} >> {residue_pairs[5:2], 1'b0, residue_pairs[0], 1'b0};
  end

  // The residue holds fewer than 128 bits and zeros behind them, so the new
  // bits are ORed in.
  assign combined = {residue, 128'd0} | spread;

  rxfec_clock_gate u_residue_gate (
    .clk         (clk),
    .enable      (push_taken || word_done),
    .test_enable (test_enable),
    .gated_clk   (residue_clock)
  );

  // Unlike the other data registers the residue is reset, because the new bits
  // are ORed into it.
  always_ff @(posedge residue_clock or negedge rst_n) begin
    if (!rst_n) begin
      residue <= '0;
    end else begin
      residue <= word_done ? combined[127:0] : combined[255:128];
    end
  end

  // The first word is always the one to go, so the read side needs no select.
  assign advance = taken_words == 2'd1 && stored == 2'd2;

  rxfec_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (advance || (word_done && stored_after_pop == 2'd0)),
    .test_enable (test_enable),
    .gated_clk   (first_clock)
  );

  rxfec_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (word_done && stored_after_pop == 2'd1),
    .test_enable (test_enable),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge first_clock) begin
    first_word <= advance ? second_word : combined[255:128];
  end

  always_ff @(posedge second_clock) begin
    second_word <= combined[255:128];
  end

  assign available = stored > 2'(shifted);
  assign pop_data = shifted ? {first_word[TAIL_SHIFT-1:0], second_word[127:TAIL_SHIFT]} : first_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residue_pairs <= '0;
      ending <= 1'b0;
      stored <= '0;
      shifted <= 1'b0;
      tail_pops <= '0;
    end else begin
      stored <= stored_after_pop + 2'(word_done);

      if (ending) begin
        if (word_done) begin
          residue_pairs <= '0;
          ending <= 1'b0;
        end
      end else if (push_taken) begin
        residue_pairs <= 6'(total_pairs);
        ending <= last_half;
      end

      // the split word leaves its last 66 bits in the queue for the next word
      if (!CHECK && pop && pop_partial) begin
        shifted <= 1'b1;
        tail_pops <= '0;
      end else if (pop && shifted) begin
        shifted <= tail_pops != 3'(TAIL_WORDS - 1);
        tail_pops <= tail_pops + 3'd1;
      end
    end
  end

endmodule
