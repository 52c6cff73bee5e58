// Frame search, lock and descrambler.
// Out of frame, every window of two words is searched at all 128 bit offsets for
// the first 16 bits of the FAS, and the lowest match is confirmed against the
// other 32 bits a cycle later. A confirmed candidate must show the exact FAS at
// the same position one frame later, with the other value of MFAS bit 0, to lock.
// The frame A flag is then taken from that MFAS and alternates from frame to
// frame. In frame, a frame is errored when its FAS has more than 3 wrong bits or
// its MFAS bit 0 contradicts the flag, and 5 errored frames in a row lose the
// lock. The aligned words are descrambled and leave with their word number in the
// frame and the flag.
module rxfec_framer
  import rxfec_stream_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         word_valid,
  input  logic         word_missing,
  input  logic [127:0] word_data,
  input  logic         signal_lost,
  output logic         locked,
  output logic         stream_valid,
  output logic         stream_missing,
  output logic [127:0] stream_data,
  output logic [9:0]   stream_word,
  output logic         stream_frame_a
);

  typedef enum logic [1:0] {
    SEARCH,
    CANDIDATE,
    IN_FRAME
  } frame_state_t;

  localparam int ERRORED_LIMIT = 5;
  localparam int ERROR_BITS_LIMIT = 3;
  localparam scrambler_step_t FIRST_STEP = scrambler_run(16'hFFFF, WORD_BITS - FAS_BITS);
  localparam scrambler_matrix_t WORD_MATRIX = scrambler_matrix(WORD_BITS);
  localparam logic MFAS_MASK = FIRST_STEP.mask[120];

  frame_state_t state;
  logic         primed;
  logic         window_valid;
  logic [255:0] window;
  logic [6:0]   offset;
  logic [9:0]   position;

  // search
  logic [127:0] head_match;
  logic         head_found;
  logic [6:0]   head_offset;
  logic         search_valid;
  logic         search_found;
  logic [6:0]   search_offset;
  logic [166:0] search_window;
  logic         search_later;
  logic [39:0]  search_tail;
  logic         confirm_valid;
  logic         confirm_taken;
  logic         confirmed;
  logic [6:0]   confirm_offset;
  logic [1:0]   confirm_later;
  logic         confirm_odd;

  // aligned word
  logic         aligned_valid;
  logic [127:0] aligned;
  logic [9:0]   aligned_position;
  logic [5:0]   fas_errors;
  logic         fas_exact;
  logic         mfas_odd;
  logic         alternates;
  logic         frame_errored;
  logic         lock_now;
  logic [2:0]   errored_frames;
  logic [15:0]  scrambler_state;
  scrambler_step_t word_step;
  logic [127:0] descrambled;
  logic         frame_a;
  logic [1:0]   missing_pipe;

  // clocks
  logic         busy;
  logic         control_clock;
  logic         word_clock;
  logic         window_clock;
  logic         head_clock;
  logic         search_clock;
  logic         aligned_clock;

  // The control flip-flops only change on a word, a valid stage, or a loss of
  // signal that still has to clear them. The gate is also open in reset, so
  // that they take their reset value in a simulation that starts with the
  // reset already low.
  assign busy = !rst_n || word_valid || window_valid || search_valid || confirm_valid || aligned_valid
                || stream_valid || (signal_lost && (primed || state != SEARCH || errored_frames != '0));

  rxfec_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gated_clk   (control_clock)
  );

  rxfec_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (test_enable),
    .gated_clk   (word_clock)
  );

  rxfec_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (test_enable),
    .gated_clk   (window_clock)
  );

  // The kept window bits would follow the line in frame, so the search stage
  // loads only in search.
  rxfec_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (window_valid && state == SEARCH),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  rxfec_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_valid && state == SEARCH && !confirm_taken),
    .test_enable (test_enable),
    .gated_clk   (search_clock)
  );

  rxfec_clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (aligned_valid),
    .test_enable (test_enable),
    .gated_clk   (aligned_clock)
  );

  // word window
  always_ff @(posedge word_clock) begin
    window <= {window[127:0], word_data};
  end

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      primed <= '0;
    end else begin
      window_valid <= word_valid && primed && !signal_lost;
      if (signal_lost) begin
        primed <= 1'b0;
      end else if (word_valid) begin
        primed <= 1'b1;
      end
    end
  end

  // head of the FAS at every offset
  for (genvar index = 0; index < 128; index++) begin : g_match
    assign head_match[index] = window[255 - index -: 16] == FAS[47:32];
  end

  // Lowest match by a tree of pairs, in place. After level k, entry n covers
  // offsets n 2^k to (n + 1) 2^k - 1 and holds the low k bits of its lowest match.
  always_comb begin
    logic [127:0] found;
    logic [6:0]   lowest [128];
    found = head_match;
    lowest = '{default: '0};
    for (int level = 1; level < 8; level++) begin
      for (int node = 0; node < (128 >> level); node++) begin
        lowest[node] = found[2 * node] ? lowest[2 * node] : lowest[2 * node + 1] | 7'(1 << (level - 1));
        found[node] = found[2 * node] || found[2 * node + 1];
      end
    end
    head_found = found[0];
    head_offset = lowest[0];
  end

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
      confirm_valid <= 1'b0;
    end else begin
      search_valid <= window_valid && state == SEARCH;
      confirm_valid <= search_valid && state == SEARCH;
    end
  end

  // A search result is only read in the cycle after a valid window, and a
  // confirmation in the cycle after a valid search, so each stage is clocked
  // by the valid flag ahead of it. The search keeps the part of the window
  // that holds the FAS tail and the MFAS at any offset (bits 239 to 73).
  always_ff @(posedge head_clock) begin
    search_found <= head_found;
    search_offset <= head_offset;
    search_window <= window[239:73];
    search_later <= word_valid;
  end

  // FAS tail and MFAS at the head offset, window bits 239 - offset down to
  // 200 - offset. The largest step comes first, so that each step is narrower.
  always_comb begin
    logic [166:0] shifted;
    shifted = search_window;
    for (int level = 6; level >= 0; level--) begin
      if (!search_offset[level]) begin
        shifted = shifted >> (1 << level);
      end
    end
    search_tail = shifted[39:0];
  end

  // The confirm stage holds from the cycle that takes a candidate, so that its
  // MFAS bit is still there for the lock one frame later. Searches of the
  // windows that were already in flight are not confirmed.
  assign confirm_taken = confirm_valid && confirmed;

  always_ff @(posedge search_clock) begin
    confirmed <= search_found && search_tail[39:8] == FAS[31:0];
    confirm_offset <= search_offset;
    confirm_later <= {1'b0, search_later} + {1'b0, word_valid};
    confirm_odd <= search_tail[0] ^ MFAS_MASK;
  end

  // frame position and lock
  assign lock_now = aligned_valid && aligned_position == '0;
  assign alternates = mfas_odd != confirm_odd;

  // At word 0 the flag still holds the previous frame's, which is the MFAS bit 0
  // that this frame should carry.
  assign frame_errored = fas_errors > 6'(ERROR_BITS_LIMIT) || mfas_odd != stream_frame_a;

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      offset <= '0;
      position <= '0;
      errored_frames <= '0;
    end else if (signal_lost) begin
      state <= SEARCH;
      errored_frames <= '0;
    end else begin
      // position follows the window, which moves on every word
      if (word_valid) begin
        position <= position == 10'(FRAME_WORDS - 1) ? '0 : position + 10'd1;
      end

      case (state)
        SEARCH: begin
          if (confirm_taken) begin
            state <= CANDIDATE;
            offset <= confirm_offset;
            // the candidate window is word 0, and the windows since count on
            position <= 10'(confirm_later) + 10'(word_valid);
          end
        end
        CANDIDATE: begin
          if (lock_now) begin
            state <= fas_exact && alternates ? IN_FRAME : SEARCH;
          end
        end
        default: begin
          if (lock_now) begin
            if (!frame_errored) begin
              errored_frames <= '0;
            end else if (errored_frames == 3'(ERRORED_LIMIT - 1)) begin
              state <= SEARCH;
              errored_frames <= '0;
            end else begin
              errored_frames <= errored_frames + 3'd1;
            end
          end
        end
      endcase
    end
  end

  assign locked = state == IN_FRAME;

  // alignment
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= window_valid && state != SEARCH && !signal_lost;
    end
  end

  always_ff @(posedge window_clock) begin
    aligned <= window[255 - offset -: 128];
    aligned_position <= position;
  end

  always_comb begin
    fas_errors = '0;
    for (int index = 0; index < FAS_BITS; index++) begin
      fas_errors = fas_errors + 6'(aligned[80 + index] ^ FAS[index]);
    end
  end

  assign fas_exact = fas_errors == '0;
  assign mfas_odd = descrambled[72];

  // descrambler, restarted after the FAS of every frame
  for (genvar index = 0; index < $bits(scrambler_step_t); index++) begin : g_word_step
    localparam logic [15:0] TAPS = scrambler_taps(WORD_MATRIX, 8'(index));
    assign word_step[index] = ^(scrambler_state & TAPS);
  end

  always_ff @(posedge aligned_clock) begin
    scrambler_state <= aligned_position == '0 ? FIRST_STEP.state : word_step.state;
  end

  assign descrambled = aligned ^ (aligned_position == '0 ? FIRST_STEP.mask >> FAS_BITS : word_step.mask);

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= aligned_valid && !signal_lost
                      && (state == IN_FRAME || (state == CANDIDATE && lock_now && fas_exact && alternates))
                      && !(state == IN_FRAME && lock_now && frame_errored
                           && errored_frames == 3'(ERRORED_LIMIT - 1));
    end
  end

  // line cycles without a word, in step with the stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missing_pipe <= '0;
      stream_missing <= 1'b0;
    end else begin
      missing_pipe <= {missing_pipe[0], word_missing && !signal_lost};
      stream_missing <= missing_pipe[1] && state == IN_FRAME && !signal_lost;
    end
  end

  // In frame the flag only alternates, so that an MFAS with a line error
  // never moves a block boundary.
  assign frame_a = aligned_position != '0 ? stream_frame_a : state == IN_FRAME ? !stream_frame_a : !mfas_odd;

  always_ff @(posedge aligned_clock) begin
    stream_data <= descrambled;
    stream_word <= aligned_position;
    stream_frame_a <= frame_a;
  end

endmodule
