// Gearbox from half tiles back to words for both sequences of the read-out block.
// Each cycle one half tile is shifted in behind the partial word in the residue
// register of its sequence, and every completed word moves to that sequence's
// queue of two words, from which the emitter takes whole words. The sequences
// share the shifter, and the one the emitter took a word from last goes first.
// The last half tile of a sequence leaves a partial word (66 check or 62
// information bits), which moves to the queue in a later turn. The information
// words after the split FEC word are offset by its 62 bits, so from the split
// word on they are taken from two queued words.
module rxfec_readout_gearbox
  import rxfec_stream_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         information_push,
  input  logic [127:0] information_half,
  input  shape_t       information_shape,
  output logic         information_ready,
  input  logic         check_push,
  input  logic [127:0] check_half,
  input  shape_t       check_shape,
  output logic         check_ready,
  input  logic         information_coming,  // a pop is possible this cycle
  input  logic         check_coming,
  input  logic         information_pop,
  input  logic         check_pop,
  input  logic         pop_partial,
  output logic [127:0] information_data,  // first bit in bit 127
  output logic [127:0] check_data
);

  localparam int TAIL_WORDS = 127 - SPLIT_FEC_WORD;
  localparam int TAIL_SHIFT = WORD_BITS - SPLIT_INFORMATION_BITS;

  logic [127:0] information_residue;
  logic [127:0] check_residue;
  logic [5:0]   information_pairs;
  logic [5:0]   check_pairs;
  logic         information_ending;
  logic         check_ending;
  logic [127:0] information_first;
  logic [127:0] information_second;
  logic [127:0] check_first;
  logic [127:0] check_second;
  logic [1:0]   information_stored;
  logic [1:0]   check_stored;
  logic         shifted;
  logic [2:0]   tail_pops;
  logic         check_turn;

  // --------------------------------------------------------------------------
  // turns

  logic [6:0]   information_total;
  logic [6:0]   check_total;
  logic         information_complete;
  logic         check_complete;
  logic [1:0]   information_taken;
  logic [1:0]   check_taken;
  logic [1:0]   information_after_pop;
  logic [1:0]   check_after_pop;
  logic         information_room;
  logic         check_room;
  logic         information_request;
  logic         check_request;
  logic         information_wants;
  logic         check_wants;
  logic         check_turn_now;
  logic         information_grant;
  logic         check_grant;

  assign information_total = {1'b0, information_pairs} + 7'(shape_bits(information_shape) >> 1);
  assign check_total = {1'b0, check_pairs} + 7'(shape_bits(check_shape) >> 1);
  assign information_complete = information_total[6];
  assign check_complete = check_total[6];

  // the split word leaves the information queue as it is
  always_comb begin
    information_taken = 2'd0;
    if (information_pop && !pop_partial) begin
      information_taken = shifted && tail_pops == 3'(TAIL_WORDS - 1) ? 2'd2 : 2'd1;
    end
  end

  assign check_taken = 2'(check_pop);
  assign information_after_pop = information_stored - information_taken;
  assign check_after_pop = check_stored - check_taken;

  // A half tile needs room for the word it completes. A partial last word
  // needs a turn and room for itself.
  assign information_room = !information_complete || information_after_pop != 2'd2;
  assign check_room = !check_complete || check_after_pop != 2'd2;
  assign information_request = information_ending ? information_after_pop != 2'd2
                                                  : information_push && information_room;
  assign check_request = check_ending ? check_after_pop != 2'd2 : check_push && check_room;

  // The turn selects the shifter's inputs, so it is settled early. It counts
  // a possible pop as a pop, because the pop itself comes late.
  assign information_wants = information_ending ? information_stored != 2'd2 || information_coming
                             : information_push && (!information_complete || information_stored != 2'd2
                                                    || information_coming);
  assign check_wants = check_ending ? check_stored != 2'd2 || check_coming
                       : check_push && (!check_complete || check_stored != 2'd2 || check_coming);
  assign check_turn_now = check_wants && (check_turn || !information_wants);

  assign check_grant = check_turn_now && check_request;
  assign information_grant = !check_turn_now && information_request;
  assign information_ready = !information_ending && information_room && !check_turn_now;
  assign check_ready = !check_ending && check_room && check_turn_now;

  // --------------------------------------------------------------------------
  // shared shifter

  logic [127:0] information_carried;
  logic [127:0] check_carried;
  logic         ending;
  logic [127:0] residue;
  logic [5:0]   pairs;
  logic         word_done;
  logic [127:0] carried;
  logic [255:0] spread;
  logic [255:0] combined;
  logic [127:0] residue_next;

  // one fixed wiring per shape, and nothing while a partial last word leaves
  always_comb begin
    information_carried = '0;
    if (!information_ending) begin
      case (information_shape)
        SHAPE_FIRST: information_carried = half_contract(information_half, SHAPE_FIRST);
        SHAPE_SHORT: information_carried = half_contract(information_half, SHAPE_SHORT);
        SHAPE_SHORT_FIRST: information_carried = half_contract(information_half, SHAPE_SHORT_FIRST);
        SHAPE_FILL: information_carried = half_contract(information_half, SHAPE_FILL);
        default: information_carried = half_contract(information_half, SHAPE_FULL);
      endcase
    end
  end

  always_comb begin
    check_carried = '0;
    if (!check_ending) begin
      case (check_shape)
        SHAPE_LAST: check_carried = half_contract(check_half, SHAPE_LAST);
        SHAPE_SHORT: check_carried = half_contract(check_half, SHAPE_SHORT);
        SHAPE_SHORT_LAST: check_carried = half_contract(check_half, SHAPE_SHORT_LAST);
        default: check_carried = half_contract(check_half, SHAPE_FULL);
      endcase
    end
  end

  assign carried = check_turn_now ? check_carried : information_carried;
  assign ending = check_turn_now ? check_ending : information_ending;
  assign residue = check_turn_now ? check_residue : information_residue;
  assign pairs = check_turn_now ? check_pairs : information_pairs;
  assign word_done = ending || (check_turn_now ? check_complete : information_complete);

  // Every half tile before the last of its sequence carries a multiple of 8
  // bits, except the 90 bits of tile (31, 0) in the information sequence. A
  // residue is therefore 8k or 8k + 2 bits long when a half tile comes in,
  // and the shifter has no 4-bit stage.
  assign spread = {carried, 128'd0} >> {pairs[5:2], 1'b0, pairs[0], 1'b0};

  // A residue holds fewer than 128 bits and zeros behind them, so the new
  // bits are ORed in.
  assign combined = {residue, 128'd0} | spread;
  assign residue_next = word_done ? combined[127:0] : combined[255:128];

  // --------------------------------------------------------------------------
  // residues and word queues

  logic         information_residue_clock;
  logic         check_residue_clock;
  logic         information_advance;
  logic         check_advance;
  logic         information_first_clock;
  logic         information_second_clock;
  logic         check_first_clock;
  logic         check_second_clock;
  logic         information_available;
  logic         check_available;

  rxfec_clock_gate u_information_residue_gate (
    .clk         (clk),
    .enable      (information_grant),
    .test_enable (test_enable),
    .gated_clk   (information_residue_clock)
  );

  rxfec_clock_gate u_check_residue_gate (
    .clk         (clk),
    .enable      (check_grant),
    .test_enable (test_enable),
    .gated_clk   (check_residue_clock)
  );

  // Unlike the other data registers the residues are reset, because the new
  // bits are ORed into them.
  always_ff @(posedge information_residue_clock or negedge rst_n) begin
    if (!rst_n) begin
      information_residue <= '0;
    end else begin
      information_residue <= residue_next;
    end
  end

  always_ff @(posedge check_residue_clock or negedge rst_n) begin
    if (!rst_n) begin
      check_residue <= '0;
    end else begin
      check_residue <= residue_next;
    end
  end

  // The first word of a queue is always the one to go, so the read side needs
  // no select.
  assign information_advance = information_taken == 2'd1 && information_stored == 2'd2;
  assign check_advance = check_taken == 2'd1 && check_stored == 2'd2;

  rxfec_clock_gate u_information_first_gate (
    .clk         (clk),
    .enable      (information_advance || (information_grant && word_done && information_after_pop == 2'd0)),
    .test_enable (test_enable),
    .gated_clk   (information_first_clock)
  );

  rxfec_clock_gate u_information_second_gate (
    .clk         (clk),
    .enable      (information_grant && word_done && information_after_pop == 2'd1),
    .test_enable (test_enable),
    .gated_clk   (information_second_clock)
  );

  rxfec_clock_gate u_check_first_gate (
    .clk         (clk),
    .enable      (check_advance || (check_grant && word_done && check_after_pop == 2'd0)),
    .test_enable (test_enable),
    .gated_clk   (check_first_clock)
  );

  rxfec_clock_gate u_check_second_gate (
    .clk         (clk),
    .enable      (check_grant && word_done && check_after_pop == 2'd1),
    .test_enable (test_enable),
    .gated_clk   (check_second_clock)
  );

  always_ff @(posedge information_first_clock) begin
    information_first <= information_advance ? information_second : combined[255:128];
  end

  always_ff @(posedge information_second_clock) begin
    information_second <= combined[255:128];
  end

  always_ff @(posedge check_first_clock) begin
    check_first <= check_advance ? check_second : combined[255:128];
  end

  always_ff @(posedge check_second_clock) begin
    check_second <= combined[255:128];
  end

  assign information_available = information_stored > 2'(shifted);
  assign check_available = check_stored != 2'd0;
  assign information_data = shifted ? {information_first[TAIL_SHIFT-1:0], information_second[127:TAIL_SHIFT]}
                                    : information_first;
  assign check_data = check_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      information_pairs <= '0;
      check_pairs <= '0;
      information_ending <= 1'b0;
      check_ending <= 1'b0;
      information_stored <= '0;
      check_stored <= '0;
      shifted <= 1'b0;
      tail_pops <= '0;
      check_turn <= 1'b0;
    end else begin
      information_stored <= information_after_pop + 2'(information_grant && word_done);
      check_stored <= check_after_pop + 2'(check_grant && word_done);

      if (information_grant) begin
        information_pairs <= information_ending ? '0 : 6'(information_total);
        information_ending <= !information_ending && information_shape == SHAPE_FILL;
      end
      if (check_grant) begin
        check_pairs <= check_ending ? '0 : 6'(check_total);
        check_ending <= !check_ending && check_shape == SHAPE_SHORT_LAST;
      end

      // the split word leaves its last 66 bits in the queue for the next word
      if (information_pop && pop_partial) begin
        shifted <= 1'b1;
        tail_pops <= '0;
      end else if (information_pop && shifted) begin
        shifted <= tail_pops != 3'(TAIL_WORDS - 1);
        tail_pops <= tail_pops + 3'd1;
      end

      // the sequence the emitter works on goes first
      if (information_pop) begin
        check_turn <= 1'b0;
      end else if (check_pop) begin
        check_turn <= 1'b1;
      end
    end
  end

endmodule
