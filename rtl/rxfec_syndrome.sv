// Block input: word kinds, the two gearboxes and the row syndromes.
// A block starts with overhead word 0 of a frame A while the window is enabled
// and runs for the 2040 words of its period. Payload words feed the information
// gearbox and FEC-area words the check gearbox, except that the information
// sequence continues in the last 62 bits of FEC word 123 and in the four FEC
// words after it. Each half tile goes to the output unit, which writes it to
// the in/out bank, and to the row syndrome unit. block_start is sent START_DELAY
// cycles after the word START_WORDS_EARLY words before word 0 (a long period
// start delay in the window is hidden this way), so that the roles rotate a
// fixed time after word 0, once the last half tiles of the previous block are
// written.
module rxfec_syndrome
  import rxfec_stream_pkg::*;
#(
  parameter int START_WORDS_EARLY = 0,
  parameter int START_DELAY = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         stream_valid,
  input  logic         stream_missing,
  input  logic [127:0] stream_data,
  input  logic [9:0]   stream_word,
  input  logic         stream_frame_a,
  input  logic         locked,
  input  logic         signal_lost,
  input  logic         window_enable,
  output logic         block_start,
  output logic         block_abort,
  output logic [4:0]   line_lag,
  output logic         row_update_valid,
  input  logic         row_update_ready,
  output logic [8:0]   row_update_index,
  output logic [30:0]  row_update_value,
  output logic         row_update_last,
  output logic         word_event,
  output logic         missing_event,
  output logic         tile_valid,
  output logic         tile_block,
  output logic         tile_check,
  output logic [10:0]  tile_index,
  output logic [9:0]   tile_address,
  output logic         tile_half,
  output logic         tile_protect,
  output logic [127:0] tile_data,
  output logic         overhead_valid,
  output logic         overhead_block,
  output logic [2:0]   overhead_index,
  output logic [127:0] overhead_data
);

  typedef struct packed {
    logic         valid;
    logic         first;
    logic         partial;
    logic         block;
    logic [127:0] data;
  } held_word_t;

  // block position
  logic         receiving;
  logic         block_word;
  logic         new_block;
  logic         announce;
  logic         expecting;
  logic         ending;
  logic         lost;
  logic         complete;
  logic [10:0]  period_word;
  logic [7:0]   row_word;
  logic [2:0]   row_number;
  logic [6:0]   fec_word;
  logic         payload;
  logic         fec;
  logic         block_parity;
  logic [START_DELAY-1:0] start_pipe;
  logic         announced_lost;
  logic         abort_pending;
  logic         first_payload;
  logic         first_fec;
  logic         overhead_word;
  logic         overhead_clock;
  logic         tile_clock;
  logic [4:0]   missing_words;
  logic         line_due;
  logic         lag_counting;

  // gearboxes
  held_word_t   information_word;
  held_word_t   check_word;
  held_word_t   information_wait;
  held_word_t   check_wait;
  logic         information_held;
  logic         check_held;
  logic         information_wait_clock;
  logic         check_wait_clock;
  held_word_t   information_in;
  held_word_t   check_in;
  logic         information_ready;
  logic         check_ready;
  logic         information_pop;
  logic [8:0]   information_select;
  logic         check_pop;
  // the check flag selects no read, so its copies stay unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]   check_select;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0] information_ring;
  logic [255:0] check_ring;
  logic [7:0]   information_position;
  logic [7:0]   check_position;
  shape_t       information_shape;
  shape_t       check_shape;
  logic [255:0] selected_ring;
  logic [7:0]   selected_position;
  shape_t       selected_shape;
  logic [127:0] half;
  logic [4:0]   information_row_strip;
  logic [4:0]   check_row_strip;
  logic [4:0]   information_column_strip;
  logic [4:0]   check_column_strip;
  logic         information_number;
  logic         check_number;
  logic [10:0]  information_index;
  logic [10:0]  check_index;
  logic         information_block;
  logic         check_block;
  logic         information_grant;
  logic         check_grant;
  logic         flush;

  // block control
  // period_word is the position of the word on the stream, 2040 once the period is complete
  assign complete = period_word == 11'(PERIOD_WORDS);
  // The window leaves the run state when its flywheel starts a period, and the
  // block still arriving is then lost here as well
  assign lost = signal_lost || !locked || !window_enable;

  // a block is announced on the frame before its frame A
  if (START_WORDS_EARLY == 0) begin : g_at_start
    assign ending = !receiving || complete;
    assign announce = stream_valid && stream_word == '0 && stream_frame_a && window_enable && !lost && ending;
    assign new_block = announce;
  end else begin : g_early
    assign ending = !receiving || period_word > 11'(FRAME_WORDS);
    assign announce = stream_valid && stream_word == 10'(FRAME_WORDS - START_WORDS_EARLY) && !stream_frame_a
                      && window_enable && !lost && ending && !expecting;
    assign new_block = stream_valid && stream_word == '0 && stream_frame_a && expecting && !lost
                       && (!receiving || complete);
  end

  assign block_word = stream_valid && (new_block || (receiving && !complete));
  assign flush = block_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      period_word <= '0;
      row_word <= '0;
      row_number <= '0;
      fec_word <= '0;
      block_parity <= 1'b0;
      start_pipe <= '0;
      abort_pending <= 1'b0;
      expecting <= 1'b0;
    end else begin
      for (int stage = 0; stage < START_DELAY; stage++) begin
        start_pipe[stage] <= stage == 0 ? announce : start_pipe[stage == 0 ? 0 : stage - 1];
      end

      if (block_abort) begin
        abort_pending <= 1'b0;
      end

      if (announce && START_WORDS_EARLY != 0) begin
        expecting <= 1'b1;
      end else if (new_block || announced_lost) begin
        expecting <= 1'b0;
      end

      // The output turned its block parity with block_start, so a lost announced
      // block turns it too and is aborted, even though the block before is complete.
      if (announced_lost) begin
        abort_pending <= 1'b1;
        block_parity <= !block_parity;
      end

      if (receiving && lost) begin
        receiving <= 1'b0;
        abort_pending <= !complete || announced_lost;
      end else if (new_block) begin
        receiving <= 1'b1;
        period_word <= 11'd1;
        row_word <= 8'd1;
        row_number <= '0;
        fec_word <= '0;
        block_parity <= !block_parity;
      end else if (block_word) begin
        period_word <= period_word + 11'd1;
        row_word <= row_word == 8'(ROW_WORDS - 1) ? '0 : row_word + 8'd1;
        if (row_word == 8'(ROW_WORDS - 1)) begin
          row_number <= row_number + 3'd1;
        end
        if (fec) begin
          fec_word <= fec_word + 7'd1;
        end
      end else if (stream_valid && receiving) begin
        // the period ended and no frame A followed
        receiving <= 1'b0;
      end
    end
  end

  assign payload = !new_block && row_word >= 8'd1 && row_word < 8'(FEC_FIRST);
  assign fec = !new_block && row_word >= 8'(FEC_FIRST);
  assign first_payload = payload && period_word == 11'd1;
  assign first_fec = fec && fec_word == '0;

  // An announced block that does not come is aborted like a lost one
  assign announced_lost = expecting && (lost || (stream_valid && stream_word == '0 && !new_block));

  // the start waits for the previous block's last writes, an abort for the start
  assign block_start = start_pipe[START_DELAY-1];
  assign block_abort = abort_pending && start_pipe == '0;
  assign word_event = block_word;
  // a word that the line lost in a block, up to the next block's word 0
  assign missing_event = stream_missing && receiving;

  // Start lag against the line. The next block would have been announced at
  // this line cycle had the line lost no word of the block, and line_lag counts
  // the core cycles from there to the announce, so a lost word and the clock
  // phase are told apart exactly.
  assign line_due = (block_word || missing_event)
                    && period_word + 11'(missing_words) == 11'(PERIOD_WORDS - START_WORDS_EARLY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missing_words <= '0;
      lag_counting <= 1'b0;
      line_lag <= '0;
    end else begin
      // Count from the last word of the block before.
      // A gap from line word 1 holds back word 0 itself, so its missing words
      // come ahead of word 0 and still delay the next announce.
      if ((new_block && !receiving) || (block_word && period_word == 11'(PERIOD_WORDS - 1))) begin
        missing_words <= '0;
      end else if (missing_event && missing_words != '1) begin
        missing_words <= missing_words + 5'd1;
      end

      if (line_due) begin
        line_lag <= '0;
        lag_counting <= !announce;
      end else if (lag_counting) begin
        line_lag <= line_lag + 5'(line_lag != '1);
        lag_counting <= receiving && !announce;
      end else if (announce) begin
        line_lag <= '0;
      end
    end
  end

  // overhead words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overhead_valid <= 1'b0;
    end else begin
      overhead_valid <= overhead_word;
    end
  end

  assign overhead_word = block_word && (new_block || row_word == '0);

  rxfec_clock_gate u_overhead_gate (
    .clk         (clk),
    .enable      (overhead_word),
    .test_enable (test_enable),
    .gated_clk   (overhead_clock)
  );

  always_ff @(posedge overhead_clock) begin
    overhead_index <= new_block ? '0 : row_number;
    overhead_block <= new_block ? !block_parity : block_parity;
    overhead_data <= stream_data;
  end

  // words for the gearboxes, each held until its gearbox takes it
  always_comb begin
    information_in = '0;
    check_in = '0;
    if (block_word && payload) begin
      information_in = '{valid: 1'b1, first: first_payload, block: block_parity, partial: 1'b0, data: stream_data};
    end
    if (block_word && fec) begin
      if (fec_word < 7'(SPLIT_FEC_WORD)) begin
        check_in = '{valid: 1'b1, first: first_fec, block: block_parity, partial: 1'b0, data: stream_data};
      end else if (fec_word == 7'(SPLIT_FEC_WORD)) begin
        check_in = '{valid: 1'b1, first: 1'b0, partial: 1'b1, block: block_parity, data: stream_data};
        information_in = '{valid: 1'b1, first: 1'b0, partial: 1'b1, block: block_parity, data: stream_data};
      end else begin
        information_in = '{valid: 1'b1, first: 1'b0, block: block_parity, partial: 1'b0, data: stream_data};
      end
    end
  end

  // A word goes straight into its gearbox when it can, else it waits here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      information_held <= 1'b0;
      check_held <= 1'b0;
    end else if (flush) begin
      information_held <= 1'b0;
      check_held <= 1'b0;
    end else begin
      information_held <= information_in.valid ? information_held || !information_ready
                                               : information_held && !information_ready;
      check_held <= check_in.valid ? check_held || !check_ready : check_held && !check_ready;
    end
  end

  rxfec_clock_gate u_information_wait_gate (
    .clk         (clk),
    .enable      (information_in.valid && (information_held || !information_ready)),
    .test_enable (test_enable),
    .gated_clk   (information_wait_clock)
  );

  rxfec_clock_gate u_check_wait_gate (
    .clk         (clk),
    .enable      (check_in.valid && (check_held || !check_ready)),
    .test_enable (test_enable),
    .gated_clk   (check_wait_clock)
  );

  always_ff @(posedge information_wait_clock) begin
    information_wait <= information_in;
  end

  always_ff @(posedge check_wait_clock) begin
    check_wait <= check_in;
  end

  assign information_word = information_held ? information_wait : information_in;
  assign check_word = check_held ? check_wait : check_in;

  rxfec_gearbox #(.CHECK(1'b0)) u_information (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .flush             (flush),
    .push              (information_word.valid),
    .push_first        (information_word.first),
    .push_data         (information_word.data),
    .push_partial      (information_word.partial),
    .push_block        (information_word.block),
    .push_ready        (information_ready),
    .pop_valid         (information_pop),
    .pop_select        (information_select),
    .pop_grant         (information_grant),
    .ring              (information_ring),
    .read_position     (information_position),
    .half_shape        (information_shape),
    .half_row_strip    (information_row_strip),
    .half_column_strip (information_column_strip),
    .half_number       (information_number),
    .half_index        (information_index),
    .half_block        (information_block)
  );

  rxfec_gearbox #(.CHECK(1'b1)) u_check (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .flush             (flush),
    .push              (check_word.valid),
    .push_first        (check_word.first),
    .push_data         (check_word.data),
    .push_partial      (check_word.partial),
    .push_block        (check_word.block),
    .push_ready        (check_ready),
    .pop_valid         (check_pop),
    .pop_select        (check_select),
    .pop_grant         (check_grant),
    .ring              (check_ring),
    .read_position     (check_position),
    .half_shape        (check_shape),
    .half_row_strip    (check_row_strip),
    .half_column_strip (check_column_strip),
    .half_number       (check_number),
    .half_index        (check_index),
    .half_block        (check_block)
  );

  // One half tile a cycle, the information sequence first because it runs fuller
  assign information_grant = information_pop;
  assign check_grant = check_pop && !information_pop;

  // both gearboxes share the read of the half tile
  for (genvar slice = 0; slice < 8; slice++) begin : g_ring_select
    assign selected_ring[32*slice +: 32] = information_select[slice] ? information_ring[32*slice +: 32]
                                                                     : check_ring[32*slice +: 32];
  end

  assign selected_position = information_select[8] ? information_position : check_position;
  assign selected_shape = information_select[8] ? information_shape : check_shape;

  rxfec_half_select u_select (
    .ring          (selected_ring),
    .read_position (selected_position),
    .shape         (selected_shape),
    .half          (half)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= (information_grant || check_grant) && !flush;
    end
  end

  rxfec_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (information_grant || check_grant),
    .test_enable (test_enable),
    .gated_clk   (tile_clock)
  );

  always_ff @(posedge tile_clock) begin
    tile_check <= check_grant;
    tile_block <= check_grant ? check_block : information_block;
    tile_index <= check_grant ? check_index : information_index;
    tile_address <= check_grant ? {check_row_strip, check_column_strip}
                                : {information_row_strip, information_column_strip};
    tile_half <= check_grant ? check_number : information_number;
    tile_protect <= check_grant ? check_row_strip == 5'd31 && check_number
                                : information_row_strip == 5'd31 && information_number;
    tile_data <= half;
  end

  // row syndromes
  rxfec_row_syndrome u_rows (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .block_parity      (block_parity),
    .block_abort       (block_abort),
    .half_valid        (tile_valid),
    .half_block        (tile_block),
    .half_check        (tile_check),
    .half_row_strip    (tile_address[9:5]),
    .half_column_strip (tile_address[4:0]),
    .half_number       (tile_half),
    .half_data         (tile_data),
    .update_valid      (row_update_valid),
    .update_ready      (row_update_ready),
    .update_index      (row_update_index),
    .update_value      (row_update_value),
    .update_last       (row_update_last)
  );

endmodule
