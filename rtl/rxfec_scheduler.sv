// Window scheduler
//
// It zeroes the syndrome memories after reset and at each new lock, starts a
// period PERIOD_START_DELAY cycles after each block start, and rotates the bank
// and memory roles there. After a loss of signal, or when an expected block does
// not start in time, which drops the block still arriving as a loss would, a
// timer takes over the period boundaries until every complete block has been
// read out. Within a period it runs up to four passes over the out and
// in sets, starting once the in set has its last row updates, and stops the issue
// early enough for the older bank to be final when the stream reads it ahead.
module rxfec_scheduler
  import rxfec_code_pkg::*;
  import rxfec_window_pkg::*;
#(
  parameter int READOUT_WORDS = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  // control and status
  input  logic             decode_enable,
  input  logic             locked,
  input  logic             signal_lost,
  output logic             window_enable,
  output logic             zeroing,
  output logic             window_full,
  input  logic             block_start,
  input  logic             block_abort,
  input  logic [4:0]       line_lag,
  output logic             period_start,
  output logic             flush,
  output logic             readout_enable,
  output logic [3:0]       readout_status,
  output logic             readout_timer,
  input  logic             readout_early,
  output logic             iterations_valid,
  output logic [3:0]       iterations_last,

  // roles and memories
  output logic [1:0]       rotation,
  output logic [1:0]       inout_bank,
  output logic             pass_enable,
  output logic             zero_all,
  output logic             zero_enable,
  output logic [8:0]       zero_address,
  output logic             update_enable,
  output logic             row_spill,
  input  logic             row_last_taken,
  input  logic             row_last_written,
  input  logic [3:0][9:0]  nonzero_count,

  // decoding
  input  logic             flip_space,
  output logic             issue_request,
  output logic [8:0]       issue_index,
  input  logic             issue_fire,
  output logic [1:0]       lane_enable,
  output logic [1:0]       readout_kind,
  output logic [1:0]       older_kind,
  output logic [1:0]       newest_kind,
  input  logic             pass_done,
  input  logic             corrected_older,
  input  logic             corrected_newest
);

  typedef enum logic [2:0] {
    MODE_ZERO,
    MODE_WAIT,
    MODE_RUN,
    MODE_FLUSH,
    MODE_IDLE
  } mode_t;

  mode_t       mode;
  logic [9:0]  zero_counter;
  logic [11:0] period_cycle;
  logic [3:0]  start_countdown;
  logic        timer_start;
  logic        flywheel_start;
  logic        delayed_start;
  logic [11:0] grid_cycle;
  logic        read_on_grid;
  logic        past_due;
  logic [6:0]  due_offset;
  logic [7:0]  own_offset;
  logic [4:0]  own_lag;
  logic [4:0]  start_lag;
  logic [5:0]  grid_lag;
  logic        lost;
  logic        dropped;

  assign lost = signal_lost || !locked || block_abort;

  // Issue stop. The stream reads the older bank from READOUT_WORDS words before
  // the block end, which is period cycle READOUT_CYCLE at the earliest, because
  // the rotation follows word 0 by at most ROTATION + 1 cycles. By then the last
  // codeword must have retired (11 cycles) and its flips drained (210 cycles in
  // the worst case).
  localparam int READOUT_CYCLE = rxfec_stream_pkg::word_cycles_least(rxfec_stream_pkg::PERIOD_WORDS - READOUT_WORDS)
                                 + 1 - (rxfec_stream_pkg::ROTATION + 1);
  localparam int DRAIN_CYCLES = 11 + 210;
  localparam int READOUT_ISSUE_STOP = READOUT_CYCLE - DRAIN_CYCLES;
  localparam int READOUT_PASS_LIMIT = READOUT_ISSUE_STOP - CODEWORDS;

  // Period boundaries. A flush can begin after the timer's cycle, so the timer
  // compares with at least rather than equal. The flywheel point counts from
  // the period's own start, whatever its grid. Every start comes within 127
  // cycles of the lock's due point, so the offsets from it are kept to 7 bits.
  assign past_due = period_cycle >= 12'(PERIOD_CYCLES - 1);
  assign due_offset = period_cycle[6:0] - 7'(PERIOD_CYCLES - 1);
  assign own_offset = {1'b0, due_offset} - {2'b00, grid_lag};
  assign delayed_start = start_countdown == 4'd1;
  assign timer_start = mode == MODE_FLUSH && past_due && start_countdown == 4'd0;
  assign flywheel_start = mode == MODE_RUN && past_due && !own_offset[7]
                          && own_offset[6:0] >= 7'(FLYWHEEL_CYCLES - PERIOD_CYCLES)
                          && start_countdown == 4'd0 && !block_start;
  assign period_start = delayed_start || timer_start || flywheel_start;

  // Period grid. A period counts its cycles from two block periods after the
  // start of the older block, the one it reads out, so the issue stop and the
  // timer's read-out mark keep that block's cadence when a short gap in the
  // line delays the starts after it. The grid lag is the sum of the last two
  // starts' own delays, so it is back to zero in the period that reads out the
  // first block received whole after the gap. A start's own delay comes from
  // the block input (line_lag), which counts it from the line cycle at which
  // the block would have been announced with no word lost, so the clock phase
  // between the two domains never counts as delay.
  //
  // A period that the flywheel or a late flush starts counts on from the cycle
  // at which the lock's next period was due. Any count that does not start at
  // 0 needs a read-out that started by that cycle, because the bank it reads
  // stays in/out only up to the next period start. After a later read-out, or before the first period of a
  // window, the count starts over. Such a period starts at most 64 cycles late.
  assign own_lag = read_on_grid ? line_lag : '0;
  assign grid_cycle = delayed_start ? 12'({1'b0, own_lag} + {1'b0, start_lag})
                    : read_on_grid ? 12'(due_offset) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_lag <= '0;
      grid_lag <= '0;
    end else if (period_start) begin
      start_lag <= delayed_start ? own_lag : '0;
      grid_lag <= delayed_start ? 6'(grid_cycle) : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_on_grid <= 1'b0;
    end else if (period_start) begin
      read_on_grid <= 1'b0;
    end else if (readout_early && period_cycle <= 12'(PERIOD_CYCLES - 1)) begin
      read_on_grid <= 1'b1;
    end
  end

  // The flywheel start ends the block still arriving as a loss would
  assign dropped = mode == MODE_RUN && (lost || flywheel_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_countdown <= '0;
    end else if (block_start && window_enable) begin
      start_countdown <= 4'(PERIOD_START_DELAY);
    end else if (start_countdown != 4'd0) begin
      start_countdown <= start_countdown - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_cycle <= '0;
    end else if (period_start) begin
      period_cycle <= grid_cycle;
    end else if (period_cycle != 12'hfff) begin
      period_cycle <= period_cycle + 12'd1;
    end
  end

  // Blocks by position from this period's start: the block being received,
  // the newest (i), the older (i-1) and the one read out (i-2)
  logic       start_pending;
  logic       start_pending_first;
  logic [1:0] inout_bank_current;
  logic       receiving;
  logic       receiving_first;
  logic       first_pending;
  logic [2:0] block_exists;
  logic [2:0] block_first;
  logic [1:0] block_corrected;
  logic       readout_clean;
  localparam int NEWEST = 0;
  localparam int OLDER = 1;

  logic       ends_flush;
  logic       completed;
  logic [2:0] next_exists;
  logic [9:0] out_count;

  assign completed = receiving && !flywheel_start;
  assign next_exists = {block_exists[OLDER], block_exists[NEWEST], completed};
  assign ends_flush = mode == MODE_FLUSH && next_exists == 3'b000;
  assign out_count = nonzero_count[rotation];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_ZERO;
      zero_counter <= '0;
      start_pending <= 1'b0;
      start_pending_first <= 1'b0;
      receiving <= 1'b0;
      receiving_first <= 1'b0;
      first_pending <= 1'b0;
      block_exists <= '0;
      block_first <= '0;
      block_corrected <= '0;
      readout_clean <= 1'b1;
      rotation <= '0;
      inout_bank_current <= '0;
    end else begin
      case (mode)
        MODE_ZERO: begin
          zero_counter <= zero_counter + 10'd1;
          if (zero_counter == 10'(ZERO_WORDS - 1)) begin
            mode <= MODE_WAIT;
            first_pending <= 1'b1;
          end
        end
        MODE_WAIT: begin
          if (block_start) begin
            mode <= MODE_RUN;
          end
        end
        MODE_RUN: begin
          if (lost || flywheel_start) begin
            mode <= MODE_FLUSH;
          end
        end
        MODE_FLUSH: begin
          if (period_start && ends_flush) begin
            mode <= MODE_IDLE;
          end
        end
        default: begin
          if (locked && !signal_lost) begin
            mode <= MODE_ZERO;
            zero_counter <= '0;
          end
        end
      endcase

      // A block starts at a period start that follows its block_start, and is
      // complete at the next period start unless it is dropped first
      if (block_start && window_enable) begin
        start_pending <= 1'b1;
        start_pending_first <= first_pending;
        first_pending <= 1'b0;
      end else if (period_start) begin
        start_pending <= 1'b0;
      end
      if (dropped) begin
        start_pending <= 1'b0;
      end

      if (period_start) begin
        block_exists <= next_exists;
        block_first <= {block_first[OLDER], block_first[NEWEST], completed && receiving_first};
        block_corrected <= {block_corrected[NEWEST] || corrected_newest, 1'b0};
        readout_clean <= !block_exists[OLDER] || out_count == '0;
        rotation <= rotation + 2'd1;
        inout_bank_current <= inout_bank;
        receiving <= start_pending && !dropped;
        receiving_first <= start_pending_first;
      end else if (dropped) begin
        receiving <= 1'b0;
      end
      if (!period_start) begin
        block_corrected <= block_corrected | {corrected_older, corrected_newest};
      end
    end
  end

  // Block entering read-out, valid from READOUT_CYCLE on and with period_start.
  // The timer marks the earliest read-out in every period, so that the output's
  // readout_early can come from cycle READOUT_CYCLE - 1 on (period_cycle is one
  // less than the cycle number, and the output registers the mark). The output
  // uses the mark in flush, and before the flush when the line has stopped or
  // the flywheel may drop the incoming block. One cycle ahead of the stream's
  // earliest keeps the paced blocks within two cycles of the lock's delay, and
  // their first read-ahead access still comes after the drain.
  assign readout_enable = block_exists[OLDER];
  assign readout_status = {block_first[OLDER],
                           mode == MODE_FLUSH || flywheel_start,
                           block_exists[OLDER] && !block_first[OLDER] && out_count != '0,
                           block_corrected[OLDER] || corrected_older};
  assign readout_timer = (mode == MODE_RUN || mode == MODE_FLUSH) && period_cycle == 12'(READOUT_CYCLE - 3);

  assign zeroing = mode == MODE_ZERO;
  assign zero_all = zeroing;
  assign window_enable = mode == MODE_WAIT || mode == MODE_RUN;
  assign flush = mode == MODE_FLUSH;
  assign window_full = mode == MODE_RUN && (&block_exists);
  // The banks take the new in/out bank and the pass enable in the period_start cycle itself

  assign inout_bank = period_start ? ((inout_bank_current == 2'd2) ? 2'd0 : inout_bank_current + 2'd1)
                                   : inout_bank_current;
  assign pass_enable = period_start ? completed : block_exists[NEWEST];

  // Zero address, all four memories while zeroing, else the clear set after each period start
  logic [9:0] clear_counter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_counter <= 10'(ZERO_WORDS);
    end else if (period_start) begin
      clear_counter <= '0;
    end else if (clear_counter != 10'(ZERO_WORDS)) begin
      clear_counter <= clear_counter + 10'd1;
    end
  end

  assign zero_enable = zeroing || clear_counter != 10'(ZERO_WORDS);
  assign zero_address = zeroing ? zero_counter[8:0] : clear_counter[8:0];

  assign update_enable = mode == MODE_RUN || mode == MODE_FLUSH;

  // Row set. The rows of the block being received go to the build set, and rows
  // still owed at the period start follow that set into the in role (row_spill)
  // until the block's last row update. A drop of the block ends what it owes,
  // because the stream then drops its rows too. A loss in the period start
  // cycle cuts the next block, not the one that completes there.
  logic rows_owed;
  logic rows_kept;
  logic rows_owed_next;
  logic spill_writing;

  assign rows_kept = rows_owed && !(row_last_taken && !row_spill);
  assign rows_owed_next = rows_kept && !dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_owed <= 1'b0;
      row_spill <= 1'b0;
      spill_writing <= 1'b0;
    end else if (zeroing) begin
      rows_owed <= 1'b0;
      row_spill <= 1'b0;
      spill_writing <= 1'b0;
    end else begin
      if (period_start) begin
        rows_owed <= start_pending && !dropped;
        row_spill <= rows_kept && !flywheel_start;
      end else begin
        rows_owed <= rows_owed_next;
        row_spill <= row_spill && !row_last_taken;
      end
      if (row_spill && row_last_taken) begin
        spill_writing <= 1'b1;
      end else if (row_last_written) begin
        spill_writing <= 1'b0;
      end
    end
  end

  // Flip kinds by block position. Blocks before the first after lock were never
  // received and count as clean, so a flip into them drops its result. The first
  // block's own set counts as not ended until its out-set period is over.
  always_comb begin
    readout_kind = readout_clean ? KIND_DROP : KIND_KEPT;
    if (block_first[OLDER]) begin
      older_kind = KIND_KEPT;
    end else begin
      older_kind = block_exists[OLDER] ? KIND_OLDER : KIND_DROP;
    end
    if (block_first[NEWEST]) begin
      newest_kind = KIND_KEPT;
    end else begin
      newest_kind = block_exists[NEWEST] ? KIND_NEWEST : KIND_DROP;
    end
  end

  assign lane_enable = {block_exists[NEWEST], block_exists[OLDER]};

  // Passes
  logic [2:0] passes_started;
  logic [2:0] passes_done;
  logic       pass_running;
  logic       pass_may_start;

  // Decoder 1 must not read the in set before its last row update is written
  assign pass_may_start = (mode == MODE_RUN || mode == MODE_FLUSH) && (|lane_enable)
                       && !row_spill && !spill_writing
                       && passes_started != 3'(PASSES) && period_cycle <= 12'(READOUT_PASS_LIMIT);
  assign issue_request = pass_running && decode_enable && flip_space && period_cycle < 12'(READOUT_ISSUE_STOP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passes_started <= '0;
      passes_done <= '0;
      pass_running <= 1'b0;
      issue_index <= '0;
      iterations_valid <= 1'b0;
      iterations_last <= '0;
    end else begin
      iterations_valid <= period_start && window_full;
      if (period_start) begin
        iterations_last <= {1'b0, passes_done};
        passes_started <= '0;
        passes_done <= '0;
        pass_running <= 1'b0;
        issue_index <= '0;
      end else begin
        if (pass_done) begin
          passes_done <= passes_done + 3'd1;
        end
        if (issue_fire && issue_index == 9'(CODEWORDS - 1)) begin
          issue_index <= '0;
          pass_running <= pass_may_start;
          passes_started <= passes_started + 3'(pass_may_start);
        end else if (issue_fire) begin
          issue_index <= issue_index + 9'd1;
        end else if (!pass_running && pass_may_start) begin
          pass_running <= 1'b1;
          passes_started <= passes_started + 3'd1;
        end
      end
    end
  end

endmodule
