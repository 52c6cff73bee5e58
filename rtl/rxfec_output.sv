// Read-out of the in/out bank and the corrected frame stream.
// The read engine starts READOUT_WORDS words before the end of the incoming block
// (readout_early), while the banks send its reads to the bank that becomes in/out
// at the next period_start. It reads the outgoing block half tile by half tile and
// the overhead piece by piece into small queues that feed the reverse gearbox,
// and writes the incoming block's half tiles and overhead pieces, each only after
// the read of the same place. The emitter sends one word for every incoming word,
// EMIT_DELAY cycles after it arrived, so the latency is constant, and a word
// for every word that a gap in rx_valid lost. Without any line cycles (after a
// loss of signal) a pacer sends 2040 words per 2438 cycles instead, and the
// window's timer marks where the read-outs start.
module rxfec_output
  import rxfec_stream_pkg::*;
#(
  parameter int EMIT_DELAY = 8,
  parameter int READOUT_WORDS = 16,
  parameter int INFORMATION_SLOTS = 6,
  parameter int CHECK_SLOTS = 6,
  parameter int WRITE_SLOTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         block_start,
  input  logic         block_abort,
  input  logic         word_event,
  input  logic         missing_event,
  input  logic [9:0]   word_position,
  input  logic         word_frame_a,
  input  logic         tile_valid,
  input  logic         tile_block,
  input  logic         tile_check,
  input  logic [10:0]  tile_index,
  input  logic [9:0]   tile_address,
  input  logic         tile_half,
  input  logic         tile_protect,
  input  logic [127:0] tile_data,
  input  logic         overhead_valid,
  input  logic         overhead_block,
  input  logic [2:0]   overhead_index,
  input  logic [127:0] overhead_data,
  input  logic         period_start,
  output logic         readout_early,
  input  logic         flush,
  input  logic         readout_enable,
  input  logic [3:0]   readout_status,
  input  logic         readout_timer,
  output logic [3:0]   inout_enable,
  output logic [3:0]   inout_write,
  output logic [39:0]  inout_address,
  output logic [255:0] inout_write_data,
  output logic [255:0] inout_write_mask,
  input  logic [255:0] inout_read_data,
  output logic [3:0]   ahead_enable,
  output logic [39:0]  ahead_address,
  output logic [127:0] out_data,
  output logic         out_valid,
  output logic         out_frame_start,
  output logic [3:0]   out_status,
  output logic         block_event,
  output logic         uncorrectable_event
);

  localparam int INFORMATION_POINTER = $clog2(INFORMATION_SLOTS);
  localparam int CHECK_POINTER = $clog2(CHECK_SLOTS);
  localparam int WRITE_POINTER = $clog2(WRITE_SLOTS);
  localparam int SLOT_BITS = INFORMATION_POINTER > CHECK_POINTER ? INFORMATION_POINTER : CHECK_POINTER;
  localparam logic [WRITE_POINTER-1:0] WRITE_LAST = WRITE_POINTER'(WRITE_SLOTS - 1);
  localparam int PIECES = 32;
  localparam logic [9:0] OVERHEAD_ADDRESS = 10'd992;
  localparam logic [12:0] PACER_WORDS = 13'd2040;
  localparam logic [12:0] PACER_CYCLES = 13'd2438;
  // A pacer that takes over from the input starts with half a word of credit,
  // so that its words leave on average with the delay of the input's
  localparam logic [12:0] PACER_START = PACER_CYCLES - PACER_WORDS / 2;
  localparam int READ_EMIT_WORD = 2033;
  // The window's timer mark comes 45 cycles before the flywheel point. A block
  // that is then 38 words or more from its read-out word takes at least 45
  // cycles to reach it, and one that is 35 words or more from its last word
  // may miss the flywheel point.
  localparam int LATE_WORD = PERIOD_WORDS - READOUT_WORDS - 37;
  localparam int DROP_WORD = PERIOD_WORDS - 35;

  // slot rings of any length
  function automatic logic [INFORMATION_POINTER-1:0] information_step(
      logic [INFORMATION_POINTER-1:0] slot, logic [1:0] count);
    logic [INFORMATION_POINTER:0] sum;
    sum = {1'b0, slot} + (INFORMATION_POINTER + 1)'(count);
    return sum >= (INFORMATION_POINTER + 1)'(INFORMATION_SLOTS)
           ? INFORMATION_POINTER'(sum - (INFORMATION_POINTER + 1)'(INFORMATION_SLOTS))
           : INFORMATION_POINTER'(sum);
  endfunction

  function automatic logic [CHECK_POINTER-1:0] check_step(logic [CHECK_POINTER-1:0] slot, logic [1:0] count);
    logic [CHECK_POINTER:0] sum;
    sum = {1'b0, slot} + (CHECK_POINTER + 1)'(count);
    return sum >= (CHECK_POINTER + 1)'(CHECK_SLOTS) ? CHECK_POINTER'(sum - (CHECK_POINTER + 1)'(CHECK_SLOTS))
                                                    : CHECK_POINTER'(sum);
  endfunction

  typedef enum logic [1:0] {
    READ_INFORMATION,
    READ_CHECK,
    READ_PIECE
  } read_kind_t;

  typedef struct packed {
    logic                         valid;
    read_kind_t                   kind;
    logic [SLOT_BITS-1:0]         slot;
  } read_tag_t;

  typedef struct packed {
    logic         block;
    logic         check;
    logic [10:0]  index;
    logic [9:0]   address;
    logic         half;
    logic         protect;
    logic [127:0] data;
  } write_entry_t;

  // --------------------------------------------------------------------------
  // periods

  logic         reading;
  logic         read_ahead;
  logic         read_start;
  logic         readout_mark;
  logic         writing;
  logic         write_parity;
  logic         started_parity;
  logic         start_pending;
  logic         timer_armed;
  logic         timer_flush;
  logic         line_quiet;
  logic         late_reached;
  logic         drop_reached;
  logic         late_held;
  logic         drop_held;
  logic         late;
  logic         drop;
  logic         emit_ready;
  logic         timer_start;
  logic         mark_counts;
  logic         mark_start;
  logic         emitting;
  logic [10:0]  emit_word;
  logic         trigger;
  logic         ahead;

  // word 2040 - READOUT_WORDS of the incoming block
  assign readout_mark = word_event && !word_frame_a && word_position == 10'(FRAME_WORDS - READOUT_WORDS);

  // Reads start early when the block came in to its read-out word or the
  // window's timer marks that point, and at period_start otherwise.
  assign read_start = readout_early || (period_start && !read_ahead);

  // The window marks the earliest read-out cycle of every period, and the mark
  // holds until period_start. Outside flush the timer starts the read-out when
  // the stream's mark would not keep the cadence: the line has stopped (no word
  // for two cycles, where the line leaves at most one between words), or the
  // incoming block has not reached DROP_WORD at the mark, so the flywheel may
  // drop it. The block leaves with the flush bit when its own mark can no
  // longer come before the flywheel point, or when the line has stopped and
  // the mark has not come by the time its word 0 leaves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_reached <= 1'b0;
      drop_reached <= 1'b0;
      late_held <= 1'b0;
      drop_held <= 1'b0;
    end else begin
      if (word_event) begin
        late_reached <= !word_frame_a && (late_reached || word_position >= 10'(LATE_WORD - FRAME_WORDS));
        drop_reached <= !word_frame_a && (drop_reached || word_position >= 10'(DROP_WORD - FRAME_WORDS));
      end
      if (readout_timer) begin
        late_held <= !late_reached;
        drop_held <= !drop_reached;
      end
    end
  end

  assign late = readout_timer ? !late_reached : late_held;
  assign drop = readout_timer ? !drop_reached : drop_held;

  // After a read-out that a late stream mark started, the emitter is still
  // sending that block at the timer's mark. The timer then waits until the
  // emitter reaches READ_EMIT_WORD of that block in the read start cycle, as on
  // the cadence, because reads that start earlier take the slots of the words
  // still to be sent. A timer still waiting at period_start gives way to the
  // start there.
  assign emit_ready = !emitting || emit_word >= 11'(READ_EMIT_WORD)
                      || (emit_word == 11'(READ_EMIT_WORD - 1) && trigger);
  assign timer_start = (readout_timer || timer_armed) && (flush || line_quiet || drop || ahead) && emit_ready
                       && !period_start && !read_ahead && !readout_early;

  // The last words of a block that a flywheel start drops can still carry the
  // stream's mark in the period_start cycle or the one after, and the read-out
  // then starts at period_start alone. A mark in the cycle before reads ahead
  // only in the period_start cycle itself, on the new in/out bank, and goes on
  // as a start at period_start. A mark after the timer's start is late and
  // starts nothing.
  assign mark_counts = readout_mark && !flush && !period_start;
  assign mark_start = mark_counts && !read_ahead && !readout_early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_early <= 1'b0;
      read_ahead <= 1'b0;
      timer_armed <= 1'b0;
      timer_flush <= 1'b0;
      reading <= 1'b0;
      writing <= 1'b0;
      write_parity <= 1'b0;
      started_parity <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      readout_early <= mark_start || timer_start;
      timer_flush <= timer_start && !mark_start && (line_quiet || late);
      if (period_start) begin
        timer_armed <= 1'b0;
      end else if (readout_timer) begin
        timer_armed <= 1'b1;
      end
      if (readout_early && !period_start) begin
        read_ahead <= 1'b1;
      end else if (period_start) begin
        read_ahead <= 1'b0;
      end
      if (read_start) begin
        reading <= readout_enable;
      end
      if (block_start) begin
        started_parity <= !started_parity;
        start_pending <= 1'b1;
      end
      if (period_start) begin
        // the block that started since the last period is written in this one
        writing <= start_pending && !flush;
        write_parity <= started_parity;
        start_pending <= 1'b0;
      end else if (block_abort) begin
        writing <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // incoming half tiles and overhead

  write_entry_t write_queue [WRITE_SLOTS];
  logic [WRITE_SLOTS-1:0] write_clock;
  logic [1:0][WRITE_POINTER-1:0] write_head;
  logic [WRITE_POINTER-1:0] write_tail;
  logic [WRITE_POINTER:0] write_count;
  write_entry_t write_next;
  logic [127:0] write_next_data;
  logic         write_allowed;
  logic         write_taken;
  logic         write_wanted;
  logic         write_push;

  logic         incoming_valid;
  logic         incoming_block;
  logic [2:0]   incoming_word;
  logic [127:0] incoming_data;
  logic [1:0]   incoming_piece;
  logic         incoming_allowed;
  logic         incoming_taken;

  logic [10:0]  information_issued;
  logic [7:0]   check_issued;
  logic [5:0]   pieces_issued;

  for (genvar slot = 0; slot < WRITE_SLOTS; slot++) begin : g_write_slot
    write_entry_t entry;

    rxfec_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_push && write_tail == WRITE_POINTER'(slot)),
      .test_enable (test_enable),
      .gated_clk   (write_clock[slot])
    );

    always_ff @(posedge write_clock[slot]) begin
      entry <= '{block: tile_block, check: tile_check, index: tile_index, address: tile_address,
                 half: tile_half, protect: tile_protect, data: tile_data};
    end

    assign write_queue[slot] = entry;
  end

  // The half tiles of a block whose writing has ended stay out of the queue, so
  // the tail of a dropped block never fills it. A full queue takes nothing.
  assign write_wanted = tile_valid && (writing || tile_block != write_parity);
  assign write_push = write_wanted && write_count != (WRITE_POINTER + 1)'(WRITE_SLOTS);

  // The depth of 8 is measured, so a refused half tile means the read priorities
  // starve the writes; the reset only disables the check
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(write_wanted && write_count == (WRITE_POINTER + 1)'(WRITE_SLOTS)))
    else $error("half tile refused by a full write queue");
  /* verilator lint_on SYNCASYNCNET */

  assign write_next = write_queue[write_head[0]];
  assign write_next_data = write_queue[write_head[1]].data;
  // A half tile is written after the read of the same half tile. While reads run
  // ahead, the last writes of the period go to a bank that is fully read.
  assign write_allowed = write_count != '0 && writing && write_next.block == write_parity
                         && (read_ahead || !reading
                             || (write_next.check ? {3'd0, check_issued} > write_next.index
                                                  : information_issued > write_next.index));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_tail <= '0;
      write_count <= '0;
    end else if (block_abort) begin
      write_tail <= '0;
      write_count <= '0;
    end else begin
      if (write_push) begin
        write_tail <= write_tail == WRITE_LAST ? '0 : write_tail + WRITE_POINTER'(1);
      end
      write_count <= write_count + (WRITE_POINTER + 1)'(write_push) - (WRITE_POINTER + 1)'(write_taken);
    end
  end

  // The head pointer is held twice. Copy 0 selects the control fields and the
  // address of the head entry, copy 1 its 128 data bits. One register driving
  // both had about 1,200 loads, and its buffer tree put 3 ns ahead of
  // write_allowed. The keep on each block stops synthesis from merging them.
  for (genvar copy = 0; copy < 2; copy++) begin : g_write_head
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_head[copy] <= '0;
      end else if (block_abort) begin
        write_head[copy] <= '0;
      end else if (write_taken) begin
        write_head[copy] <= write_head[copy] == WRITE_LAST ? '0 : write_head[copy] + WRITE_POINTER'(1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
      incoming_piece <= '0;
    end else if (block_abort) begin
      incoming_valid <= 1'b0;
    end else if (overhead_valid) begin
      incoming_valid <= 1'b1;
      incoming_piece <= '0;
    end else if (incoming_taken) begin
      incoming_valid <= incoming_piece != 2'd3;
      incoming_piece <= incoming_piece + 2'd1;
    end
  end

  logic         incoming_clock;

  rxfec_clock_gate u_incoming_gate (
    .clk         (clk),
    .enable      (overhead_valid),
    .test_enable (test_enable),
    .gated_clk   (incoming_clock)
  );

  always_ff @(posedge incoming_clock) begin
    incoming_block <= overhead_block;
    incoming_word <= overhead_index;
    incoming_data <= overhead_data;
  end

  // an overhead piece is written after the read of the outgoing piece
  assign incoming_allowed = incoming_valid && writing && incoming_block == write_parity
                            && (read_ahead || !reading || pieces_issued > {1'b0, incoming_word, incoming_piece});

  // --------------------------------------------------------------------------
  // read engine

  logic [INFORMATION_POINTER:0] information_used;
  logic [CHECK_POINTER:0] check_used;
  logic [INFORMATION_POINTER-1:0] information_issue_slot;
  logic [CHECK_POINTER-1:0] check_issue_slot;
  logic [4:0]   information_row_strip;
  logic [4:0]   information_column_strip;
  logic [4:0]   check_row_strip;
  logic         information_even;
  logic         information_odd;
  logic         information_pair;
  logic         check_even;
  logic         check_odd;
  logic         check_pair;
  logic         pieces_more;
  logic         piece_needed;
  logic         piece_first;
  logic         piece_start;
  logic         write_waiting;
  logic         information_urgent;
  logic         check_urgent;
  logic         check_low;
  logic         information_low;
  logic         information_empty;  // the first two halves of the period
  logic         outgoing_busy;
  logic         outgoing_consumed;

  logic         read_information_a;
  logic         read_information_b;
  logic         read_check_a;
  logic         read_check_b;
  logic         read_piece;
  logic         write_a;
  logic         write_b;
  logic         piece_write;
  logic [9:0]   information_address;
  logic [9:0]   check_address;
  logic         separate;

  // While the reads run ahead they go to another bank on a port of their own,
  // so the last writes of the period never wait for them.
  assign separate = read_ahead || readout_early;

  // The next half of a sequence can be read on its own pair, and an even half
  // together with the odd half after it.
  always_comb begin
    information_even = reading && information_issued != 11'(INFORMATION_HALVES) && !information_issued[0]
                       && information_used != (INFORMATION_POINTER + 1)'(INFORMATION_SLOTS);
    information_odd = reading && information_issued[0]
                      && information_used != (INFORMATION_POINTER + 1)'(INFORMATION_SLOTS);
    information_pair = information_even
                       && information_used < (INFORMATION_POINTER + 1)'(INFORMATION_SLOTS - 1);
    check_even = reading && check_issued != 8'(CHECK_HALVES) && !check_issued[0]
                 && check_used != (CHECK_POINTER + 1)'(CHECK_SLOTS);
    check_odd = reading && check_issued[0] && check_used != (CHECK_POINTER + 1)'(CHECK_SLOTS);
    check_pair = check_even && check_used < (CHECK_POINTER + 1)'(CHECK_SLOTS - 1);
    pieces_more = reading && pieces_issued != 6'(PIECES);
    information_low = information_used < (INFORMATION_POINTER + 1)'(4);
    information_empty = information_issued < 11'd2;
    check_low = check_used < (CHECK_POINTER + 1)'(2);
  end

  // Priorities on each pair: the first overhead word of the period, reads that
  // the emitter needs soon or that the oldest waiting write needs, then writes,
  // then reads ahead into free slots, then the later overhead words.
  assign piece_needed = pieces_more && (pieces_issued[1:0] != 2'd0 || !outgoing_busy);
  assign piece_first = pieces_issued < 6'd4;
  // The first piece of overhead word 0 is read in the read_start cycle itself,
  // because word 0 leaves first and its four pieces share one macro.
  assign piece_start = read_start && readout_enable;
  assign write_waiting = write_count != '0 && writing && write_next.block == write_parity && reading && !read_ahead;
  assign information_urgent = information_low
                              || (write_waiting && !write_next.check && information_issued <= write_next.index);
  assign check_urgent = check_low
                        || (write_waiting && write_next.check && {3'd0, check_issued} <= write_next.index);

  always_comb begin
    read_information_a = 1'b0;
    read_information_b = 1'b0;
    read_check_a = 1'b0;
    read_check_b = 1'b0;
    read_piece = 1'b0;
    write_a = 1'b0;
    write_b = 1'b0;
    piece_write = 1'b0;

    // macros 0 and 1
    if (information_even && information_urgent) begin
      read_information_a = 1'b1;
    end else if (check_even && check_urgent) begin
      read_check_a = 1'b1;
    end else if (write_allowed && !write_next.half && !separate) begin
      write_a = 1'b1;
    end else if (information_even) begin
      read_information_a = 1'b1;
    end else if (check_even) begin
      read_check_a = 1'b1;
    end

    // macros 2 and 3, which also hold the overhead
    if (piece_start) begin
      read_piece = 1'b1;
    end else if (information_empty && (read_information_a ? information_pair : information_odd)) begin
      read_information_b = 1'b1;
    end else if (piece_needed && piece_first) begin
      read_piece = 1'b1;
    end else if (information_urgent && (read_information_a ? information_pair : information_odd)) begin
      read_information_b = 1'b1;
    end else if (check_urgent && (read_check_a ? check_pair : check_odd)) begin
      read_check_b = 1'b1;
    end else if (write_allowed && write_next.half && !separate) begin
      write_b = 1'b1;
    end else if (read_information_a ? information_pair : information_odd) begin
      read_information_b = 1'b1;
    end else if (read_check_a ? check_pair : check_odd) begin
      read_check_b = 1'b1;
    end else if (piece_needed) begin
      read_piece = 1'b1;
    end else if (incoming_allowed && !separate) begin
      piece_write = 1'b1;
    end

    if (separate) begin
      write_a = write_allowed && !write_next.half;
      write_b = write_allowed && write_next.half;
      piece_write = incoming_allowed && !(write_allowed && write_next.half);
    end
  end

  assign write_taken = write_a || write_b;
  assign incoming_taken = piece_write;
  assign information_address = {information_row_strip, information_column_strip};
  assign check_address = {check_row_strip, 4'b1111, check_issued[1]};

  // --------------------------------------------------------------------------
  // bank port, registered

  logic         port_a;
  logic         port_b;
  logic         port_write_a;
  logic         port_write_b;
  logic         port_piece;
  logic         port_protect;
  logic         write_cancel_a;
  logic         write_cancel_b;
  logic         port_stale;
  logic [9:0]   port_address_a;
  logic [9:0]   port_address_b;
  logic         ahead_a;
  logic         ahead_b;
  logic         ahead_piece;
  logic [9:0]   ahead_address_a;
  logic [9:0]   ahead_address_b;
  read_tag_t    tag_a [3];
  read_tag_t    tag_b [3];
  logic [9:0]   address_a;
  logic [9:0]   address_b;
  logic [9:0]   read_address_a;
  logic [9:0]   read_address_b;

  // an odd half read with the even half before it shares its tile address
  always_comb begin
    read_address_a = read_check_a ? check_address : information_address;
    if (read_piece) begin
      read_address_b = OVERHEAD_ADDRESS + (piece_start ? 10'd0 : {4'd0, pieces_issued});
    end else if (read_check_b) begin
      read_address_b = check_address;
    end else begin
      read_address_b = information_address;
    end
    address_a = write_a ? write_next.address : read_address_a;
    if (write_b) begin
      address_b = write_next.address;
    end else if (piece_write) begin
      address_b = OVERHEAD_ADDRESS + {5'd0, incoming_word, incoming_piece};
    end else begin
      address_b = read_address_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_a <= 1'b0;
      port_b <= 1'b0;
      port_write_a <= 1'b0;
      port_write_b <= 1'b0;
      port_piece <= 1'b0;
      port_stale <= 1'b0;
      ahead_a <= 1'b0;
      ahead_b <= 1'b0;
      ahead_piece <= 1'b0;
    end else begin
      port_a <= write_a || (!separate && (read_information_a || read_check_a));
      port_b <= write_b || piece_write || (!separate && (read_piece || read_information_b || read_check_b));
      port_write_a <= write_a;
      port_write_b <= write_b || piece_write;
      port_piece <= piece_write || (!separate && read_piece);
      port_stale <= period_start;
      ahead_a <= separate && (read_information_a || read_check_a);
      ahead_b <= separate && (read_piece || read_information_b || read_check_b);
      ahead_piece <= separate && read_piece;
    end
  end

  logic         write_clock_a;
  logic         write_clock_b;
  logic         write_clock_piece;
  logic         address_clock;

  // The macros read an address only with their enable, which these same
  // accesses set in the next cycle.
  rxfec_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (write_a || write_b || piece_write || read_information_a || read_check_a
                  || read_piece || read_information_b || read_check_b),
    .test_enable (test_enable),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    port_address_a <= address_a;
    port_address_b <= address_b;
    ahead_address_a <= read_address_a;
    ahead_address_b <= read_address_b;
    port_protect <= write_b && write_next.protect;
  end

  rxfec_clock_gate u_write_gate_a (
    .clk         (clk),
    .enable      (write_a),
    .test_enable (test_enable),
    .gated_clk   (write_clock_a)
  );

  rxfec_clock_gate u_write_gate_b (
    .clk         (clk),
    .enable      (write_b),
    .test_enable (test_enable),
    .gated_clk   (write_clock_b)
  );

  rxfec_clock_gate u_write_gate_piece (
    .clk         (clk),
    .enable      (write_b || piece_write),
    .test_enable (test_enable),
    .gated_clk   (write_clock_piece)
  );

  always_ff @(posedge write_clock_a) begin
    inout_write_data[127:0] <= write_next_data;
  end

  always_ff @(posedge write_clock_b) begin
    inout_write_data[223:128] <= write_next_data[95:0];
  end

  always_ff @(posedge write_clock_piece) begin
    inout_write_data[255:224] <= write_b ? write_next_data[127:96] : incoming_data[127 - 32 * incoming_piece -: 32];
  end

  // A write presented in a period_start cycle, or chosen in it and presented in
  // the next, would already reach the new in/out bank, so it is cancelled. The
  // rotation margin keeps the writes of a complete block out of both cycles,
  // and only a flywheel start meets one, of the block it drops. The cancel
  // acts on the port rather than on write_allowed, which is timing critical.
  assign write_cancel_a = (period_start || port_stale) && port_write_a;
  assign write_cancel_b = (period_start || port_stale) && port_write_b;
  assign inout_enable = {port_b && !write_cancel_b, port_b && !port_piece && !write_cancel_b,
                         port_a && !write_cancel_a, port_a && !write_cancel_a};
  assign inout_write = {port_write_b && !write_cancel_b, port_write_b && !port_piece && !write_cancel_b,
                        port_write_a && !write_cancel_a, port_write_a && !write_cancel_a};
  assign inout_address = {port_address_b, port_address_b, port_address_a, port_address_a};
  assign ahead_enable = {ahead_b, ahead_b && !ahead_piece, ahead_a, ahead_a};
  assign ahead_address = {ahead_address_b, ahead_address_b, ahead_address_a, ahead_address_a};
  // rows 510 and 511 of row strip 31 hold the overhead, so a tile write leaves them
  assign inout_write_mask = {port_piece || !port_protect ? 32'hFFFF_FFFF : 32'h0,
                             {96{!port_piece}}, {128{1'b1}}};

  // --------------------------------------------------------------------------
  // read data

  // Even halves are read on macros 0 and 1 and odd halves on macros 2 and 3.
  // Both sequences are a multiple of the (even) slot count long, so an even slot
  // only ever takes the low half of the read data and needs no select.
  logic [INFORMATION_SLOTS-1:0] information_filled;
  logic [CHECK_SLOTS-1:0] check_filled;
  logic [127:0] information_slot [INFORMATION_SLOTS];
  logic [127:0] check_slot [CHECK_SLOTS];
  logic [INFORMATION_SLOTS-1:0] information_clock;
  logic [CHECK_SLOTS-1:0] check_clock;
  logic [INFORMATION_POINTER-1:0] information_head;
  logic [CHECK_POINTER-1:0] check_head;
  logic [3:0]   outgoing_filled;
  logic [127:0] outgoing;
  logic [1:0]   piece_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        tag_a[stage] <= '0;
        tag_b[stage] <= '0;
      end
    end else begin
      tag_a[0] <= '{valid: read_information_a || read_check_a,
                    kind: read_check_a ? READ_CHECK : READ_INFORMATION,
                    slot: read_check_a ? SLOT_BITS'(check_issue_slot) : SLOT_BITS'(information_issue_slot)};
      tag_b[0] <= '{valid: read_information_b || read_check_b || read_piece,
                    kind: read_piece ? READ_PIECE : read_check_b ? READ_CHECK : READ_INFORMATION,
                    slot: read_piece ? SLOT_BITS'(piece_start ? 2'd0 : pieces_issued[1:0])
                          : read_check_b ? SLOT_BITS'(check_step(check_issue_slot, 2'(read_check_a)))
                          : SLOT_BITS'(information_step(information_issue_slot, 2'(read_information_a)))};
      tag_a[1] <= tag_a[0];
      tag_b[1] <= tag_b[0];
      tag_a[2] <= tag_a[1];
      tag_b[2] <= tag_b[1];
    end
  end

  for (genvar slot = 0; slot < INFORMATION_SLOTS; slot++) begin : g_information_slot
    logic         from_a;
    logic         from_b;
    logic [127:0] value;

    assign from_a = tag_a[2].valid && tag_a[2].kind == READ_INFORMATION
                    && tag_a[2].slot == SLOT_BITS'(slot);
    assign from_b = tag_b[2].valid && tag_b[2].kind == READ_INFORMATION
                    && tag_b[2].slot == SLOT_BITS'(slot);

    rxfec_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot % 2 == 0 ? from_a : from_b),
      .test_enable (test_enable),
      .gated_clk   (information_clock[slot])
    );

    always_ff @(posedge information_clock[slot]) begin
      value <= inout_read_data[128 * (slot % 2) +: 128];
    end

    assign information_slot[slot] = value;
  end

  for (genvar slot = 0; slot < CHECK_SLOTS; slot++) begin : g_check_slot
    logic         from_a;
    logic         from_b;
    logic [127:0] value;

    assign from_a = tag_a[2].valid && tag_a[2].kind == READ_CHECK
                    && tag_a[2].slot == SLOT_BITS'(slot);
    assign from_b = tag_b[2].valid && tag_b[2].kind == READ_CHECK
                    && tag_b[2].slot == SLOT_BITS'(slot);

    rxfec_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot % 2 == 0 ? from_a : from_b),
      .test_enable (test_enable),
      .gated_clk   (check_clock[slot])
    );

    always_ff @(posedge check_clock[slot]) begin
      value <= inout_read_data[128 * (slot % 2) +: 128];
    end

    assign check_slot[slot] = value;
  end

  assign piece_number = tag_b[2].slot[1:0];

  for (genvar piece = 0; piece < 4; piece++) begin : g_outgoing_piece
    logic        piece_clock;
    logic [31:0] value;

    rxfec_clock_gate u_gate (
      .clk         (clk),
      .enable      (tag_b[2].valid && tag_b[2].kind == READ_PIECE && piece_number == 2'(piece)),
      .test_enable (test_enable),
      .gated_clk   (piece_clock)
    );

    // One register a piece, since several processes writing parts of one
    // vector are read differently by synthesis and simulation.
    always_ff @(posedge piece_clock) begin
      value <= inout_read_data[255:224];
    end
  end

  assign outgoing = {g_outgoing_piece[0].value, g_outgoing_piece[1].value,
                     g_outgoing_piece[2].value, g_outgoing_piece[3].value};

  // --------------------------------------------------------------------------
  // read bookkeeping

  logic         information_push;
  logic         check_push;
  logic         information_push_ready;
  logic         check_push_ready;
  logic [4:0]   information_push_row;
  logic [4:0]   information_push_column;
  logic         information_push_half;
  logic [7:0]   check_pushed;
  logic [1:0]   information_reads;
  logic [1:0]   check_reads;

  assign information_reads = 2'(read_information_a) + 2'(read_information_b);
  assign check_reads = 2'(read_check_a) + 2'(read_check_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      information_issued <= '0;
      check_issued <= '0;
      pieces_issued <= '0;
      information_row_strip <= '0;
      information_column_strip <= '0;
      check_row_strip <= '0;
      information_issue_slot <= '0;
      check_issue_slot <= '0;
      information_used <= '0;
      check_used <= '0;
      information_head <= '0;
      check_head <= '0;
      information_filled <= '0;
      check_filled <= '0;
      outgoing_busy <= 1'b0;
      outgoing_filled <= '0;
    end else begin
      if (read_start) begin
        information_issued <= '0;
        check_issued <= '0;
        pieces_issued <= 6'(piece_start);
        information_row_strip <= '0;
        information_column_strip <= '0;
        check_row_strip <= '0;
      end else begin
        information_issued <= information_issued + 11'(information_reads);
        check_issued <= check_issued + 8'(check_reads);
        pieces_issued <= pieces_issued + 6'(read_piece);
        // the odd half ends a tile
        if (read_information_b) begin
          information_column_strip <= information_column_strip == 5'd29 ? '0 : information_column_strip + 5'd1;
          if (information_column_strip == 5'd29) begin
            information_row_strip <= information_row_strip + 5'd1;
          end
        end
        if (read_check_b && check_issued[1]) begin
          check_row_strip <= check_row_strip + 5'd1;
        end
      end
      information_issue_slot <= information_step(information_issue_slot, information_reads);
      check_issue_slot <= check_step(check_issue_slot, check_reads);
      information_used <= information_used + (INFORMATION_POINTER + 1)'(information_reads)
                          - (INFORMATION_POINTER + 1)'(information_push);
      check_used <= check_used + (CHECK_POINTER + 1)'(check_reads) - (CHECK_POINTER + 1)'(check_push);
      if (information_push) begin
        information_head <= information_step(information_head, 2'd1);
      end
      if (check_push) begin
        check_head <= check_step(check_head, 2'd1);
      end

      for (int slot = 0; slot < INFORMATION_SLOTS; slot++) begin
        if ((tag_a[2].valid && tag_a[2].kind == READ_INFORMATION && tag_a[2].slot == SLOT_BITS'(slot))
            || (tag_b[2].valid && tag_b[2].kind == READ_INFORMATION && tag_b[2].slot == SLOT_BITS'(slot))) begin
          information_filled[slot] <= 1'b1;
        end else if (information_push && information_head == INFORMATION_POINTER'(slot)) begin
          information_filled[slot] <= 1'b0;
        end
      end
      for (int slot = 0; slot < CHECK_SLOTS; slot++) begin
        if ((tag_a[2].valid && tag_a[2].kind == READ_CHECK && tag_a[2].slot == SLOT_BITS'(slot))
            || (tag_b[2].valid && tag_b[2].kind == READ_CHECK && tag_b[2].slot == SLOT_BITS'(slot))) begin
          check_filled[slot] <= 1'b1;
        end else if (check_push && check_head == CHECK_POINTER'(slot)) begin
          check_filled[slot] <= 1'b0;
        end
      end

      if (read_piece && (piece_start || pieces_issued[1:0] == 2'd0)) begin
        outgoing_busy <= 1'b1;
      end else if (outgoing_consumed) begin
        outgoing_busy <= 1'b0;
      end
      if (tag_b[2].valid && tag_b[2].kind == READ_PIECE) begin
        outgoing_filled <= piece_number == 2'd0 ? 4'b0001 : outgoing_filled | (4'b0001 << piece_number);
      end else if (outgoing_consumed) begin
        outgoing_filled <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // reverse gearboxes

  logic         information_coming;
  logic         check_coming;
  logic         information_pop;
  logic         check_pop;
  logic         split_word;
  logic [127:0] information_word;
  logic [127:0] check_word;
  shape_t       information_shape;
  shape_t       check_shape;

  // shapes follow the sequence position of the half tile being pushed
  assign information_shape = tile_shape(information_push_row, information_push_column, information_push_half);
  assign check_shape = tile_shape(check_pushed[6:2], {4'b1111, check_pushed[1]}, check_pushed[0]);

  assign information_push = information_filled[information_head] && information_push_ready;
  assign check_push = check_filled[check_head] && check_push_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      information_push_row <= '0;
      information_push_column <= '0;
      information_push_half <= 1'b0;
      check_pushed <= '0;
    end else begin
      // the row strip wraps to 0 after the last tile of the block
      if (information_push) begin
        information_push_half <= !information_push_half;
        if (information_push_half) begin
          information_push_column <= information_push_column == 5'd29 ? '0 : information_push_column + 5'd1;
          if (information_push_column == 5'd29) begin
            information_push_row <= information_push_row + 5'd1;
          end
        end
      end
      if (check_push) begin
        check_pushed <= check_pushed == 8'(CHECK_HALVES - 1) ? '0 : check_pushed + 8'd1;
      end
    end
  end

  rxfec_readout_gearbox u_gearbox (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .information_push   (information_filled[information_head]),
    .information_half   (information_slot[information_head]),
    .information_shape  (information_shape),
    .information_ready  (information_push_ready),
    .check_push         (check_filled[check_head]),
    .check_half         (check_slot[check_head]),
    .check_shape        (check_shape),
    .check_ready        (check_push_ready),
    .information_coming (information_coming),
    .check_coming       (check_coming),
    .information_pop    (information_pop),
    .check_pop          (check_pop),
    .pop_partial        (split_word),
    .information_data   (information_word),
    .check_data         (check_word)
  );

  // --------------------------------------------------------------------------
  // emitter

  logic [EMIT_DELAY-1:0] word_delay;
  logic [EMIT_DELAY-1:0] missing_delay;
  logic [EMIT_DELAY-1:0] mark_delay;
  logic         input_trigger;
  logic         missing_trigger;
  logic         slot_trigger;
  logic         filled;
  logic         word_last;
  logic         input_start;
  logic [12:0]  pacer;
  logic [12:0]  pacer_next;
  logic         pacer_due;
  logic         paced;
  logic         pacing;
  logic [3:0]   lead_wait;
  logic         pacer_trigger;
  logic         input_skip;
  logic         emitted;
  logic [4:0]   gap_words;
  logic [12:0]  payback_count;
  logic         payback;
  logic         payback_later;
  logic         gap_coming;
  logic [3:0]   words_left;
  logic         emit_enabled;
  logic         next_valid;
  logic         next_enabled;
  logic [3:0]   next_status;
  logic         next_timer;
  logic         starting;
  logic         word_enabled;
  logic [7:0]   emit_row_word;
  logic [6:0]   emit_fec_word;
  logic         emit_overhead;
  logic         emit_payload;
  logic [127:0] emit_data;
  logic [127:0] outgoing_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_delay <= '0;
      missing_delay <= '0;
      mark_delay <= '0;
    end else begin
      word_delay <= {word_delay[EMIT_DELAY-2:0], word_event};
      missing_delay <= {missing_delay[EMIT_DELAY-2:0], missing_event};
      mark_delay <= {mark_delay[EMIT_DELAY-2:0], readout_mark};
    end
  end

  assign input_trigger = word_delay[EMIT_DELAY-1];
  assign missing_trigger = missing_delay[EMIT_DELAY-1];
  assign slot_trigger = input_trigger || missing_trigger;
  assign line_quiet = !word_event && !word_delay[0];
  assign input_start = mark_delay[EMIT_DELAY-1];

  // The pacer takes over where the end of the delay line has neither a word
  // nor a missing word for two cycles, since the line leaves at most one cycle
  // between them. When the line comes back the pacer keeps sending until the
  // first incoming word reaches the end of the delay line. The pacer's half
  // word of credit has then sent one word more than the line's count whenever
  // its credit is below PACER_START, and the first incoming word is not a
  // trigger.
  assign pacing = ((word_delay[EMIT_DELAY-1 -: 2] | missing_delay[EMIT_DELAY-1 -: 2]) == '0 || paced)
                  && !slot_trigger;

  always_comb begin
    pacer_next = pacer;
    if (!pacing || !(emitting || next_valid)) begin
      pacer_next = PACER_START;
    end else if (pacer_trigger) begin
      pacer_next = pacer + PACER_WORDS - PACER_CYCLES;
    end else if (emitting || lead_wait == '0) begin
      pacer_next = pacer + PACER_WORDS;
    end
  end

  // The pacer's compare is registered, because every pop of the gearbox
  // waits for the trigger.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pacer <= '0;
      pacer_due <= 1'b0;
      paced <= 1'b0;
      lead_wait <= '0;
    end else begin
      paced <= pacing && (emitting || next_valid);
      if (read_start) begin
        lead_wait <= 4'(READ_LEAD);
      end else if (lead_wait != '0) begin
        lead_wait <= lead_wait - 4'd1;
      end
      pacer <= pacer_next;
      pacer_due <= pacer_next + PACER_WORDS >= PACER_CYCLES;
    end
  end

  assign pacer_trigger = pacing && (emitting || (next_valid && lead_wait == '0)) && pacer_due;
  assign input_skip = slot_trigger && (payback || (paced && pacer < PACER_START));
  assign trigger = (slot_trigger && !input_skip) || pacer_trigger;
  assign emitted = trigger && (emitting || starting);
  assign filled = (missing_trigger || pacer_trigger) && !flush;

  // Words sent for missing words of a line pause. The emitter sent them ahead
  // of the line, so it skips as many line cycles once it has sent the first
  // word that the pause held back, 6104 words on (three blocks less
  // READOUT_WORDS). That word's first bit came before the pause, since the
  // framer builds each word from two line words. Words received before the
  // pause then keep the lock's delay, and so do those after it.
  // Until then the stream's mark comes late against the emitter, and the
  // timer's mark starts the read-outs on the emitter's cadence instead, unless
  // the skip falls in what is left of the block being sent. Words sent in
  // flush are not counted, and an idle emitter forgets the rest.
  // The timer only starts from READ_EMIT_WORD - 1 on, so the words left in the
  // block come from the low bits of emit_word.
  // A missing word holds the stream's mark back from the cycle it enters the
  // delay line, so it counts here from then on, while gap_words and the skip
  // take it only when it is sent.
  assign payback = gap_words != '0 && payback_count == '0;
  assign words_left = emitting ? 4'(PERIOD_WORDS % 16) - emit_word[3:0] : '0;
  assign payback_later = payback_count[12:4] != '0 || payback_count[3:0] > words_left;
  assign gap_coming = emitting && (missing_event || missing_delay != '0);
  assign ahead = gap_words != '0 ? payback_later : gap_coming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_words <= '0;
      payback_count <= '0;
      word_last <= 1'b0;
    end else if (!emitting && !next_valid) begin
      gap_words <= '0;
    end else begin
      if (input_trigger) begin
        word_last <= 1'b1;
      end else if (filled) begin
        word_last <= 1'b0;
      end
      if (filled && !input_skip && gap_words != '1) begin
        gap_words <= gap_words + 5'd1;
      end else if (input_skip && !filled && gap_words != '0) begin
        gap_words <= gap_words - 5'd1;
      end
      if (filled && (word_last || gap_words == '0)) begin
        payback_count <= 13'(3 * PERIOD_WORDS - READOUT_WORDS);
      end else if (emitted && payback_count != '0) begin
        payback_count <= payback_count - 13'd1;
      end
    end
  end

  // Word 0 leaves with the trigger of the read-out word, so the emission keeps
  // its place against the input even when it has not run before. Otherwise it
  // takes the first trigger from READ_LEAD cycles after the read start on
  // (lead_wait at 1), the same lead as after the stream's mark. After a
  // flywheel start that trigger may still be a word of the dropped block.
  assign starting = next_valid && (input_start || (trigger && !emitting && lead_wait <= 4'd1));
  assign word_enabled = starting ? next_enabled : emit_enabled;

  always_comb begin
    emit_overhead = starting || emit_row_word == '0;
    emit_payload = !emit_overhead && emit_row_word < 8'(FEC_FIRST);
    split_word = !emit_overhead && !emit_payload && emit_fec_word == 7'(SPLIT_FEC_WORD);
  end

  assign outgoing_consumed = trigger && (emitting || starting) && word_enabled && emit_overhead;
  assign information_pop = trigger && (emitting || starting) && word_enabled && !emit_overhead
                           && (emit_payload || emit_fec_word >= 7'(SPLIT_FEC_WORD));
  assign check_pop = trigger && (emitting || starting) && word_enabled && !emit_overhead && !emit_payload
                     && emit_fec_word <= 7'(SPLIT_FEC_WORD);

  // the same from the word counters alone, for the gearbox's early turn
  assign information_coming = trigger && emit_row_word != '0
                              && (emit_row_word < 8'(FEC_FIRST) || emit_fec_word >= 7'(SPLIT_FEC_WORD));
  assign check_coming = trigger && emit_row_word >= 8'(FEC_FIRST) && emit_fec_word <= 7'(SPLIT_FEC_WORD);

  // The last piece of overhead word 0 arrives from the bank in the cycle the
  // word leaves, so it goes straight out. Earlier pieces are always in place.
  always_comb begin
    outgoing_now = outgoing;
    if (tag_b[2].valid && tag_b[2].kind == READ_PIECE && piece_number == 2'd3) begin
      outgoing_now[31:0] = inout_read_data[255:224];
    end
  end

  always_comb begin
    if (emit_overhead) begin
      emit_data = outgoing_now;
    end else if (split_word) begin
      emit_data = {check_word[127:62], information_word[127:66]};
    end else if (emit_payload || emit_fec_word > 7'(SPLIT_FEC_WORD)) begin
      emit_data = information_word;
    end else begin
      emit_data = check_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emitting <= 1'b0;
      emit_enabled <= 1'b0;
      next_valid <= 1'b0;
      next_enabled <= 1'b0;
      next_status <= '0;
      next_timer <= 1'b0;
      emit_word <= '0;
      emit_row_word <= '0;
      emit_fec_word <= '0;
      out_valid <= 1'b0;
      out_frame_start <= 1'b0;
      block_event <= 1'b0;
      uncorrectable_event <= 1'b0;
    end else begin
      if (read_start) begin
        next_valid <= 1'b1;
        next_enabled <= readout_enable;
        next_status <= readout_status;
      end else if (starting) begin
        next_valid <= 1'b0;
      end
      if (read_start) begin
        next_timer <= timer_flush;
      end else if (mark_counts) begin
        next_timer <= 1'b0;
      end

      if (starting) begin
        emitting <= 1'b1;
        emit_enabled <= next_enabled;
        emit_word <= 11'd1;
        emit_row_word <= 8'd1;
        emit_fec_word <= '0;
      end else if (trigger && emitting) begin
        emitting <= emit_word != 11'(PERIOD_WORDS - 1);
        emit_word <= emit_word + 11'd1;
        emit_row_word <= emit_row_word == 8'(ROW_WORDS - 1) ? '0 : emit_row_word + 8'd1;
        if (!emit_overhead && !emit_payload) begin
          emit_fec_word <= emit_fec_word + 7'd1;
        end
      end

      out_valid <= trigger && (emitting || starting) && word_enabled;
      out_frame_start <= trigger && word_enabled
                         && (starting || (emitting && emit_word == 11'(FRAME_WORDS)));
      block_event <= starting && next_enabled;
      uncorrectable_event <= starting && next_enabled && next_status[1];
    end
  end

  logic         out_clock;

  rxfec_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (trigger && (emitting || starting) && word_enabled),
    .test_enable (test_enable),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= emit_data;
  end

  // Reset, so the status is known before the first block is read out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_status <= '0;
    end else if (starting) begin
      out_status <= next_status | {1'b0, next_timer && !mark_counts, 2'b00};
    end
  end

endmodule
