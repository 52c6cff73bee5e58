// Self-checking top-level testbench of rxfec
`timescale 1ns/1ps

module rxfec_tb;
  import rxfec_tb_pkg::*;

  // register map
  localparam bit [7:0] RegId = 8'h00;
  localparam bit [7:0] RegControl = 8'h04;
  localparam bit [7:0] RegStatus = 8'h08;
  localparam bit [7:0] RegIrqStatus = 8'h0C;
  localparam bit [7:0] RegIrqEnable = 8'h10;
  localparam bit [7:0] RegCorrectedBits = 8'h14;
  localparam bit [7:0] RegUncorrectableBlocks = 8'h18;
  localparam bit [7:0] RegDecidedFlips = 8'h1C;
  localparam bit [7:0] RegIterations = 8'h20;
  localparam bit [7:0] RegBlocks = 8'h24;
  localparam bit [7:0] RegDroppedResults = 8'h28;
  localparam bit [31:0] IdValue = 32'h52584643;
  localparam bit [1:0] RespOkay = 2'b00;
  localparam bit [1:0] RespSlverr = 2'b10;

  // block modes at the output
  localparam int ModeNormal = 0;
  localparam int ModePass = 1;
  localparam int ModeLoose = 2;

  localparam real RxPeriod = 11.95;
  localparam real LatencyLimit = 73150.0;
  localparam real DesignBer = 1.0e-3;
  localparam int RingBlocks = 32;
  localparam int RingFrames = 2 * RingBlocks;
  localparam int RingWords = RingFrames * FrameWords;
  localparam int AxiTimeout = 20000;

  // run options
  string test_name = "workload";
  int unsigned seed = 1;
  int slip = -1;
  real ber = DesignBer;
  real core_period = 10.0;
  bit short_run = 0;
  bit dump_frames = 0;

  // clocks
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_rx = 1'b0;
  realtime core_rise_time = 0.0;
  real rx_phase = 0.0;
  bit clocks_running = 0;

  // clk_axi toggles in the same step as each clk_core rising edge, so both see the same state
  initial begin
    wait (clocks_running);
    forever begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      clk_axi = !clk_axi;
      core_rise_time = $realtime;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    wait (clocks_running);
    #(rx_phase);
    forever begin
      #(RxPeriod / 2.0);
      clk_rx = !clk_rx;
    end
  end

  // ports
  logic rst_rx_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic [127:0] rx_data = '0;
  logic rx_valid = 1'b0;
  wire [127:0] out_data;
  wire out_valid;
  wire out_frame_start;
  wire [3:0] out_status;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [7:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [7:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire irq;
  wire [15:0] scan_out;

  rxfec dut (
    .clk_rx(clk_rx),
    .rst_rx_n(rst_rx_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_frame_start(out_frame_start),
    .out_status(out_status),
    .clk_axi(clk_axi),
    .rst_axi_n(rst_axi_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // failures
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("[%0t] BENCH FAIL: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // ------------------------------------------------------------------
  // Transmitter
  // ------------------------------------------------------------------

  typedef struct {
    int block;
    int row;
    int column;
  } directed_error_t;

  typedef struct {
    int block;
    int first;
    int length;
  } burst_t;

  bit [127:0] clean_word[RingWords];
  bit [127:0] error_word[RingWords];
  realtime word_first_time[RingWords];
  bit word_taken[RingWords];
  longint slot_frame[RingFrames];
  int slot_block[RingBlocks];
  int block_error_count[RingBlocks];
  int block_taken_count[RingBlocks];
  int block_mode[RingBlocks];
  bit block_flag_allowed[RingBlocks];

  int planned_mode[int];
  bit planned_flag_allowed[int];
  directed_error_t directed_errors[$];
  burst_t bursts[$];
  int fas_wrong[longint];
  bit mfas_wrong[longint];
  real line_ber = 0.0;
  real planned_ber[int];
  int loose_from = 1 << 30;

  bit [0:Size-1] previous_block[Size];
  bit [0:Size-1] current_block[Size];
  int generated_blocks = 0;
  int mfas_start = 0;

  int pre_words = 100;
  bit line_on = 1'b1;
  int pause_cycles = 0;
  bit bus_holds_word = 1'b1;
  longint line_index = -1;
  bit bus_valid = 1'b0;
  bit previous_bus_valid = 1'b0;
  bit [127:0] previous_frame_word = '0;
  int last_complete_block = -1;
  realtime rx_release_time = 0.0;

  function automatic int ring_index(longint frame, int word);
    return int'(frame % RingFrames) * FrameWords + word;
  endfunction

  function automatic void generate_block(int k);
    int slot = k % RingBlocks;
    int errors = 0;
    longint first_frame = 2 * longint'(k);

    // information bits, then the check columns row by row
    for (int r = 0; r < Size; r++) begin
      bit [0:511] bits;
      for (int chunk = 0; chunk < 8; chunk++)
        bits[64 * chunk +: 64] = random64(StreamData);
      current_block[r] = bits[0:Size - 1];
    end
    current_block[FillRow][FillFirst:FillLast] = '0;

    for (int r = 0; r < Size; r++) begin
      bit [29:0] remainder = '0;
      bit parity = 1'b0;
      for (int j = 0; j < Size; j++) begin
        bit value = previous_block[j][r];
        parity ^= value;
        remainder = (value ^ remainder[29]) ? ({remainder[28:0], 1'b0} ^ generator[29:0])
                                            : {remainder[28:0], 1'b0};
      end
      for (int c = 0; c < InformationColumns; c++) begin
        bit value = current_block[r][c];
        parity ^= value;
        remainder = (value ^ remainder[29]) ? ({remainder[28:0], 1'b0} ^ generator[29:0])
                                            : {remainder[28:0], 1'b0};
      end
      for (int i = 0; i < 30; i++) begin
        current_block[r][InformationColumns + i] = remainder[29 - i];
        parity ^= remainder[29 - i];
      end
      current_block[r][Size - 1] = parity;
    end

    // period words
    for (int f = 0; f < 2; f++)
      slot_frame[(first_frame + f) % RingFrames] = first_frame + f;
    slot_block[slot] = k;

    for (int p = 0; p < 1904; p++) begin
      bit [127:0] word = '0;
      int w = payload_word(p);
      for (int o = 0; o < 128; o++) begin
        int n = 128 * p + o;
        word[127 - o] = current_block[information_row[n]][information_column[n]];
      end
      clean_word[ring_index(first_frame + w / FrameWords, w % FrameWords)] = word;
    end

    for (int p = 0; p < 128; p++) begin
      bit [127:0] word = '0;
      int w = fec_word(p);
      for (int o = 0; o < 128; o++) begin
        int m = 128 * p + o;
        if (m < CheckLength)
          word[127 - o] = current_block[check_row[m]][check_column[m]];
        else
          word[127 - o] = current_block[information_row[PayloadBits + m - CheckLength]]
                                       [information_column[PayloadBits + m - CheckLength]];
      end
      clean_word[ring_index(first_frame + w / FrameWords, w % FrameWords)] = word;
    end

    for (int row = 0; row < 8; row++) begin
      bit [127:0] word = {random64(StreamData), random64(StreamData)};
      longint frame = first_frame + row / 4;
      if (row % 4 == 0) begin
        word[127:80] = 48'hF6F6F6282828;
        word[79:72] = 8'((mfas_start + frame) % 256);
      end
      clean_word[ring_index(frame, (row % 4) * RowWords)] = word;
    end

    previous_block = current_block;

    // line errors
    for (int f = 0; f < 2; f++)
      for (int w = 0; w < FrameWords; w++)
        error_word[ring_index(first_frame + f, w)] = '0;

    if (planned_ber.exists(k) ? planned_ber[k] > 0.0 : line_ber > 0.0) begin
      real step = $ln(1.0 - (planned_ber.exists(k) ? planned_ber[k] : line_ber));
      longint position = longint'($floor($ln(random_unit(StreamErrors)) / step));
      while (position < 2 * FrameBits) begin
        int f = int'(position / FrameBits);
        int offset = int'(position % FrameBits);
        int index = ring_index(first_frame + f, offset / 128);
        // the MFAS byte carries the block boundary, so it stays error free
        if (!(offset >= 48 && offset < 56))
          error_word[index][127 - offset % 128] ^= 1'b1;
        position += 1 + longint'($floor($ln(random_unit(StreamErrors)) / step));
      end
    end

    foreach (directed_errors[n])
      if (directed_errors[n].block == k) begin
        int place = bit_place[directed_errors[n].row][directed_errors[n].column];
        int index = ring_index(first_frame + place / 128 / FrameWords, (place / 128) % FrameWords);
        error_word[index][127 - place % 128] ^= 1'b1;
      end

    // an exact number of wrong FAS bits, spread over the 48
    for (int f = 0; f < 2; f++)
      if (fas_wrong.exists(first_frame + f)) begin
        bit [47:0] wrong = '0;
        for (int n = 0; n < fas_wrong[first_frame + f]; n++)
          wrong[47 - n * 48 / fas_wrong[first_frame + f]] = 1'b1;
        error_word[ring_index(first_frame + f, 0)][127:80] = wrong;
      end

    // the least significant bit of the MFAS byte, which tells frame A from frame B
    for (int f = 0; f < 2; f++)
      if (mfas_wrong.exists(first_frame + f)) begin
        int index = ring_index(first_frame + f, 0);
        error_word[index][72] ^= 1'b1;
      end

    foreach (bursts[n])
      if (bursts[n].block == k)
        for (int b = bursts[n].first; b < bursts[n].first + bursts[n].length; b++) begin
          int index = ring_index(first_frame + b / 128 / FrameWords, (b / 128) % FrameWords);
          if (random64(StreamErrors) & 1)
            error_word[index][127 - b % 128] ^= 1'b1;
        end

    for (int w = 0; w < PeriodWords; w++)
      if (w % RowWords != 0)
        errors += $countones(error_word[ring_index(first_frame + w / FrameWords, w % FrameWords)]);
    block_error_count[slot] = errors;
    block_taken_count[slot] = 0;
    block_mode[slot] = planned_mode.exists(k) ? planned_mode[k] : (k >= loose_from ? ModeLoose : ModeNormal);
    block_flag_allowed[slot] = planned_flag_allowed.exists(k) ? planned_flag_allowed[k] : 1'b0;
  endfunction

  function automatic bit [127:0] line_frame_word(longint m);
    int k = int'(m / PeriodWords);
    int w = int'(m % FrameWords);
    int index;
    while (generated_blocks <= k) begin
      generate_block(generated_blocks);
      generated_blocks++;
    end
    index = ring_index(m / FrameWords, w);
    return clean_word[index] ^ scrambler_mask[w] ^ error_word[index];
  endfunction

  function automatic bit [127:0] random_word();
    return {random64(StreamData), random64(StreamData)};
  endfunction

  // Record the word that the DUT samples at this edge, then present the next one.
  always @(posedge clk_rx) begin
    longint g;
    longint m;
    int index;
    int slot;
    bit taken;
    bit [127:0] word;
    bit [127:0] current;

    g = line_index - pre_words;
    m = (slip == 0) ? g : g - 1;
    if (bus_holds_word && line_index >= 0 && g >= 0)
      word_first_time[ring_index(g / FrameWords, int'(g % FrameWords))] = $realtime;
    if (bus_holds_word && line_index >= 0 && m >= 0) begin
      index = ring_index(m / FrameWords, int'(m % FrameWords));
      slot = int'((m / PeriodWords) % RingBlocks);
      taken = bus_valid && (slip == 0 || previous_bus_valid) && rst_rx_n && rst_core_n &&
              ($realtime - rx_release_time > 5.0 * RxPeriod);
      word_taken[index] = taken;
      if (taken)
        block_taken_count[slot]++;
      if (m % PeriodWords == PeriodWords - 1 && block_taken_count[slot] == PeriodWords)
        last_complete_block = int'(m / PeriodWords);
    end

    // A pause holds the line: rx_valid is low and the next word waits.
    if (pause_cycles > 0) begin
      pause_cycles--;
      bus_holds_word = 1'b0;
      rx_valid <= 1'b0;
      rx_data <= random_word();
    end else begin
      bus_holds_word = 1'b1;
      previous_bus_valid = bus_valid;
      line_index++;
      g = line_index - pre_words;
      if (g < 0) begin
        word = random_word();
      end else begin
        current = line_frame_word(g);
        if (slip == 0)
          word = current;
        else if (g == 0)
          word = (random_word() << (128 - slip)) | (current >> slip);
        else
          word = (previous_frame_word << (128 - slip)) | (current >> slip);
        previous_frame_word = current;
      end

      bus_valid = line_on;
      rx_valid <= line_on;
      rx_data <= line_on ? word : random_word();
    end
  end

  // ------------------------------------------------------------------
  // Output monitor
  // ------------------------------------------------------------------

  bit monitor_on = 1'b0;
  bit expect_quiet = 1'b0;
  bit expect_new_lock = 1'b1;
  bit frame_open = 1'b0;
  int frame_word_index = 0;
  longint frame_number = -1;
  bit [3:0] frame_status = '0;
  realtime frame_start_time = 0.0;
  int frame_mismatches = 0;
  string frame_first_mismatch = "";
  bit linked = 1'b0;
  longint last_frame = -1;
  bit [3:0] block_status = '0;
  realtime block_start_time = 0.0;

  int lock_count = 0;
  longint lock_first_block = -1;
  realtime latency_min = 0.0;
  realtime latency_max = 0.0;
  realtime steady_min = 0.0;
  realtime steady_max = 0.0;
  realtime latency_worst = 0.0;
  bit latency_seen = 1'b0;
  bit latency_reported = 1'b0;
  bit spread_reported = 1'b0;
  longint frames_seen = 0;

  // phase options
  bit flush_latency = 1'b0;
  bit strict_flush = 1'b0;
  bit latency_hold = 1'b0;
  bit [3:0] frame_log[longint];
  realtime frame_time[longint];
  bit frame_exact[longint];
  realtime block_latency_min[longint];
  realtime block_latency_max[longint];

  // A gap of rx_valid whose words are missing from the line. The framer counts on
  // through it, so every later word of its frame position comes from gap_length
  // words further down the line, until the frame is found again.
  longint gap_word = -1;
  int gap_length = 0;
  realtime gap_time = 0.0;
  bit gap_aligned = 1'b0;
  realtime before_gap_low[2];
  realtime before_gap_high[2];
  longint before_gap_words[2];
  realtime after_gap_high = 0.0;

  // loss of signal bookkeeping
  bit los_pending = 1'b0;
  bit los_earlier = 1'b0;
  int los_block = -1;
  realtime flush_clear_before = 1.0e18;
  realtime flush_set_after = 1.0e18;

  // counts for the counter registers
  int blocks_started = 0;
  int blocks_done = 0;
  int flagged_started = 0;
  int flagged_done = 0;
  int flagged_unexpected = 0;
  longint corrected_floor = 0;

  // Ring index of the line word behind word `word` of an output frame. At a nonzero
  // bit offset the word just before the gap takes its last bits from after it, so
  // it has no source (-1).
  function automatic int source_index(longint frame, int word, bit aligned);
    longint n = frame * FrameWords + word;
    if (!aligned || gap_word < 0 || n < gap_word - (slip != 0 ? 1 : 0))
      return ring_index(frame, word);
    if (n < gap_word)
      return -1;
    n += gap_length;
    return ring_index(n / FrameWords, int'(n % FrameWords));
  endfunction

  // a received word descrambled at word `word` of its output frame
  function automatic bit [127:0] received_word(int index, int word);
    return clean_word[index] ^ error_word[index] ^ scrambler_mask[index % FrameWords] ^ scrambler_mask[word];
  endfunction

  function automatic longint find_frame_after_gap(bit [127:0] word);
    longint first = (gap_word + FrameWords - 1) / FrameWords;
    if (gap_word < 0)
      return -1;
    for (longint frame = first; frame < first + 16; frame++) begin
      if (frame / 2 >= generated_blocks || slot_frame[frame % RingFrames] != frame)
        break;
      if (received_word(source_index(frame, 0, 1'b1), 0) == word)
        return frame;
    end
    return -1;
  endfunction

  function automatic longint find_frame(bit [127:0] word);
    for (int slot = 0; slot < RingFrames; slot++) begin
      longint frame = slot_frame[slot];
      int index;
      if (frame < 0 || frame / 2 >= generated_blocks)
        continue;
      index = ring_index(frame, 0);
      if ((clean_word[index] ^ error_word[index]) == word)
        return frame;
    end
    return -1;
  endfunction

  function automatic bit flag_allowed(longint block, bit flush);
    int slot = int'(block % RingBlocks);
    longint relative = block - lock_first_block;
    // a flushed block has lost the block after it, which its columns need
    if (block_mode[slot] != ModeNormal || block_flag_allowed[slot] || (flush && !strict_flush))
      return 1'b1;
    // rows of the two blocks after the frozen one share codewords with its errors
    if (relative >= 1 && relative <= 2 &&
        block_error_count[int'(lock_first_block % RingBlocks)] > 0)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic void close_frame();
    longint block = frame_number / 2;
    int slot = int'(block % RingBlocks);
    bit flagged = frame_status[1];
    bit frozen = frame_status[3];

    if (frame_mismatches > 0) begin
      if (!(flagged && flag_allowed(block, frame_status[2])) && !(block_mode[slot] == ModeLoose && !frozen))
        fail($sformatf("frame %0d (block %0d, status %b): %0d words differ, first %s",
                       frame_number, block, frame_status, frame_mismatches, frame_first_mismatch));
    end
    frame_exact[frame_number] = frame_mismatches == 0;
    if (frame_number % 2 == 1) begin
      blocks_done++;
      if (block_status[1])
        flagged_done++;
      if (block_mode[slot] == ModeNormal && !flagged && !frozen)
        corrected_floor += block_error_count[slot];
    end
    frame_open = 1'b0;
  endfunction

  function automatic void open_frame(bit [127:0] word, bit [3:0] status);
    longint frame;
    longint block;
    int slot;
    bit new_lock;

    if (frame_open)
      fail($sformatf("frame %0d ended after %0d words", frame_number, frame_word_index));
    frame_open = 1'b0;

    new_lock = status[3] && !(linked && last_frame % 2 == 0 && block_status[3]);
    if (new_lock) begin
      frame = find_frame(word);
      gap_aligned = 1'b0;
      if (frame < 0) begin
        frame = find_frame_after_gap(word);
        gap_aligned = frame >= 0;
      end
      if (!expect_new_lock)
        fail($sformatf("frozen frame %0d without a loss of lock before it", frame));
      if (los_pending && linked && last_frame != 2 * longint'(los_block) + 1 &&
          !(los_earlier && last_frame == 2 * longint'(los_block) - 1))
        fail($sformatf("flush ended at frame %0d, expected frame B of block %0d",
                       last_frame, los_block));
      if (frame < 0) begin
        fail("first frame after lock matches no transmitted frame");
        linked = 1'b0;
        return;
      end
      if (frame % 2 != 0)
        fail($sformatf("window starts at frame %0d, which is a frame B", frame));
      lock_count++;
      lock_first_block = frame / 2;
      latency_seen = 1'b0;
      latency_reported = 1'b0;
      // a window on the frame position of a gap ends at a loss of frame
      expect_new_lock = gap_aligned;
      los_pending = 1'b0;
      flush_clear_before = 1.0e18;
      flush_set_after = 1.0e18;
      $display("[%0t] lock %0d: first block %0d (frame %0d)", $realtime, lock_count, frame / 2, frame);
    end else begin
      if (!linked) begin
        frame = find_frame(word);
        fail($sformatf("frame %0d starts the output without the frozen bit (status %b)", frame, status));
        if (frame < 0) begin
          linked = 1'b0;
          return;
        end
      end else begin
        int index = source_index(last_frame + 1, 0, gap_aligned);
        frame = last_frame + 1;
        if (slot_frame[(last_frame + 1) % RingFrames] != frame ||
            (index >= 0 && received_word(index, 0) != word)) begin
          longint found = find_frame(word);
          fail($sformatf("frame after %0d is %0d, expected %0d", last_frame, found, frame));
          if (found < 0) begin
            linked = 1'b0;
            return;
          end
          frame = found;
        end
      end
      if (los_pending && frame > 2 * longint'(los_block) + 1)
        fail($sformatf("frame %0d of an incomplete block read out after loss of signal", frame));
    end

    block = frame / 2;
    slot = int'(block % RingBlocks);
    frame_number = frame;
    frame_status = status;
    frame_open = 1'b1;
    frame_word_index = 0;
    frame_start_time = core_rise_time;
    frame_mismatches = 0;
    frame_first_mismatch = "";
    linked = 1'b1;
    last_frame = frame;
    frames_seen++;
    frame_log[frame] = status;
    frame_time[frame] = core_rise_time;

    // status
    if (frame % 2 == 1) begin
      if (status[3] != block_status[3] || status[1] != block_status[1] || status[0] != block_status[0])
        fail($sformatf("frame %0d status %b differs from frame A status %b", frame, status, block_status));
    end else begin
      block_status = status;
      block_start_time = frame_start_time;
      blocks_started++;
      if (status[1])
        flagged_started++;
    end
    if (status[3] && block != lock_first_block)
      fail($sformatf("block %0d frozen, but the first block after lock is %0d", block, lock_first_block));
    if (!status[3] && block == lock_first_block)
      fail($sformatf("first block %0d after lock not marked frozen", block));
    if (status[3] && status[0])
      fail($sformatf("frozen block %0d marked corrected", block));
    if (!status[3]) begin
      if (block_mode[slot] == ModePass && status[0])
        fail($sformatf("block %0d marked corrected with decoding disabled", block));
      if (block_mode[slot] == ModeNormal && !status[1] && status[0] != (block_error_count[slot] > 0))
        fail($sformatf("block %0d with %0d line errors has corrected bit %b",
                       block, block_error_count[slot], status[0]));
      if (status[1] && !flag_allowed(block, status[2])) begin
        flagged_unexpected++;
        fail($sformatf("block %0d (%0d errors) marked uncorrectable", block, block_error_count[slot]));
      end
    end
    if (frame_start_time < flush_clear_before && status[2])
      fail($sformatf("frame %0d marked flush before any loss of signal", frame));
    // the status is per block, so frame B may keep the flush bit of its frame A
    if (frame_start_time > flush_set_after && !status[2] &&
        !(frame % 2 == 1 && block_start_time < flush_set_after))
      fail($sformatf("frame %0d read out after loss of signal without the flush bit", frame));
    if (dump_frames)
      $display("[%0t] frame %0d status %b", $realtime, frame, status);
  endfunction

  function automatic void check_word(bit [127:0] word);
    longint block = frame_number / 2;
    int slot = int'(block % RingBlocks);
    int index = source_index(frame_number, frame_word_index, gap_aligned);
    bit [127:0] received;
    bit overhead = (frame_word_index % RowWords) == 0;
    bit after_gap = gap_aligned && gap_word >= 0 && frame_number * FrameWords + frame_word_index >= gap_word;
    bit [127:0] expected;
    realtime latency;

    if (index < 0) begin
      frame_word_index++;
      if (frame_word_index == FrameWords)
        close_frame();
      return;
    end

    received = received_word(index, frame_word_index);
    expected = (overhead || frame_status[3] || block_mode[slot] == ModePass) ? received : clean_word[index];
    if (word != expected) begin
      if (frame_mismatches == 0)
        frame_first_mismatch = $sformatf("word %0d: expected %h, seen %h (%0d bits)", frame_word_index,
                                         expected, word, $countones(expected ^ word));
      frame_mismatches++;
      if (overhead)
        fail($sformatf("frame %0d overhead word %0d: expected %h, seen %h", frame_number,
                       frame_word_index, expected, word));
    end

    latency = core_rise_time - word_first_time[index];

    // words received after a gap come from the wrong frame position, so only their delay is noted
    if (after_gap) begin
      if (latency > after_gap_high)
        after_gap_high = latency;
      frame_word_index++;
      if (frame_word_index == FrameWords)
        close_frame();
      return;
    end
    if (gap_aligned && gap_word >= 0 && core_rise_time > gap_time) begin
      if (before_gap_words[frame_status[2]] == 0 || latency < before_gap_low[frame_status[2]])
        before_gap_low[frame_status[2]] = latency;
      if (before_gap_words[frame_status[2]] == 0 || latency > before_gap_high[frame_status[2]])
        before_gap_high[frame_status[2]] = latency;
      before_gap_words[frame_status[2]]++;
    end

    if (!block_latency_min.exists(block) || latency < block_latency_min[block])
      block_latency_min[block] = latency;
    if (!block_latency_max.exists(block) || latency > block_latency_max[block])
      block_latency_max[block] = latency;

    if ((!frame_status[2] || flush_latency) && !latency_hold) begin
      if (!word_taken[index])
        fail($sformatf("frame %0d word %0d was never taken from the line", frame_number, frame_word_index));
      if (!latency_seen) begin
        latency_min = latency;
        latency_max = latency;
        steady_min = 1.0e18;
        steady_max = 0.0;
        spread_reported = 1'b0;
        latency_seen = 1'b1;
      end
      // two core cycles across the lock, three where a frame with the flush bit takes part
      if (latency > latency_max || latency < latency_min) begin
        if ((latency > latency_min ? latency - latency_min : latency_max - latency) > 3.0 * core_period + 0.01 &&
            !spread_reported) begin
          fail($sformatf("latency %.2f ns of frame %0d word %0d, earlier words of the lock %.2f to %.2f ns",
                         latency, frame_number, frame_word_index, latency_min, latency_max));
          spread_reported = 1'b1;
        end
        latency_max = (latency > latency_max) ? latency : latency_max;
        latency_min = (latency < latency_min) ? latency : latency_min;
      end
      if (!frame_status[2] && (latency > steady_max || latency < steady_min)) begin
        if (steady_max > 0.0 && !spread_reported &&
            (latency > steady_min ? latency - steady_min : steady_max - latency) > 2.0 * core_period + 0.01) begin
          fail($sformatf("latency %.2f ns of frame %0d word %0d, earlier words %.2f to %.2f ns",
                         latency, frame_number, frame_word_index, steady_min, steady_max));
          spread_reported = 1'b1;
        end
        steady_max = (latency > steady_max) ? latency : steady_max;
        steady_min = (latency < steady_min) ? latency : steady_min;
      end
      if (latency > latency_worst)
        latency_worst = latency;
      if ((latency > LatencyLimit && !latency_reported) || latency <= 0.0) begin
        fail($sformatf("latency %.2f ns of frame %0d word %0d is over %.0f ns", latency, frame_number,
                       frame_word_index, LatencyLimit));
        latency_reported = 1'b1;
      end
    end

    frame_word_index++;
    if (frame_word_index == FrameWords)
      close_frame();
  endfunction

  // core reset as the ports see it
  localparam int CoreResetCycles = 16;
  localparam real SetupMargin = 0.5;
  realtime core_fall_time = 0.0;
  int core_fall_edges = 0;
  int core_entry_edge = 11;
  bit core_entered = 1'b0;
  int axi_fall_edges = 0;
  int ready_last_edge = 3;
  int port_release_edges = 0;

  // The fall time is recorded in the same step as the pin, so an edge in that step
  // finds both or neither.
  function automatic void set_core_reset(bit asserted);
    rst_core_n = !asserted;
    if (asserted) begin
      core_fall_time = $realtime;
      core_fall_edges = 0;
      axi_fall_edges = 0;
      core_entered = 1'b0;
    end
  endfunction

  // The core runs up to its 11th edge after the fall, so words up to there belong
  // to their frame, and a frame cut there ends without an error.
  always @(negedge clk_core) begin
    if (!rst_core_n && core_rise_time >= core_fall_time) begin
      core_fall_edges++;
      if (core_fall_edges == 1)
        core_entry_edge = (core_rise_time - core_fall_time <= SetupMargin) ? 12 : 11;
      if (core_fall_edges == core_entry_edge) begin
        core_entered = 1'b1;
        expect_core_restart();
      end
    end

    if (monitor_on) begin
      if (out_valid && core_entered && !rst_core_n) begin
        fail($sformatf("out_valid high in core reset, at core edge %0d after the assertion",
                       core_fall_edges + 1));
      end else if (out_valid) begin
        if (expect_quiet)
          fail("out_valid high after the window was flushed");
        if (out_frame_start) begin
          open_frame(out_data, out_status);
          if (frame_open)
            check_word(out_data);
        end else if (frame_open) begin
          check_word(out_data);
        end else if (linked || lock_count > 0) begin
          fail("output word outside a frame");
        end else begin
          fail("output word before the first frame");
        end
      end
    end
  end

  // A core reset or a loss of signal starts the output over at a new lock.
  function automatic void expect_core_restart();
    frame_open = 1'b0;
    linked = 1'b0;
    expect_new_lock = 1'b1;
    los_pending = 1'b0;
    blocks_started = 0;
    blocks_done = 0;
    flagged_started = 0;
    flagged_done = 0;
    corrected_floor = 0;
  endfunction

  function automatic void note_loss_of_signal(realtime start, realtime detect);
    los_pending = 1'b1;
    los_earlier = 1'b0;
    los_block = last_complete_block;
    expect_new_lock = 1'b1;
    flush_clear_before = start + detect - 200.0;
    flush_set_after = start + detect + 600.0;
    $display("[%0t] loss of signal, last complete block %0d", $realtime, los_block);
  endfunction

  // ------------------------------------------------------------------
  // AXI4-Lite master and protocol checks
  // ------------------------------------------------------------------

  // The master changes its drives and samples the slave only at falling edges of
  // clk_axi. A task resumed on a rising edge can see the slave's new outputs in the
  // simulator we use, so every rising edge must find both sides settled.
  bit axi_busy = 1'b0;
  bit axi_abort = 1'b0;
  int axi_edge_count = 0;
  int address_edge = 0;
  int data_edge = 0;
  int read_edge = 0;
  int response_edge = 0;
  realtime write_handshake_time = 0.0;
  int read_data_edge = 0;

  always @(posedge clk_axi) begin
    axi_edge_count++;
    last_axi_rise_time = $realtime;
  end

  task automatic axi_acquire();
    while (axi_busy)
      @(negedge clk_axi);
    axi_busy = 1'b1;
  endtask

  // One write, one read, or both together (valid in the same cycle). Delays are in
  // clk_axi cycles. With now set the first drives start at once instead of at the
  // next falling edge. An abort (a register reset) drops the request.
  task automatic axi_transfer(input bit write, input bit [7:0] write_address, input bit [31:0] data,
                              input bit [3:0] strobe, input int address_delay, input int data_delay,
                              input bit read, input bit [7:0] read_address, input int read_delay,
                              input int ready_delay, input bit now, output bit [1:0] write_response,
                              output bit [31:0] read_data, output bit [1:0] read_response);
    int cycle = 0;
    int read_accepted = 0;
    bit started = !now;
    bit address_done = !write;
    bit data_done = !write;
    bit response_done = !write;
    bit read_done = !read;
    bit data_returned = !read;
    bit address_take;
    bit data_take;
    bit read_take;
    bit response_take;
    bit return_take;
    write_response = '0;
    read_data = '0;
    read_response = '0;
    axi_acquire();
    if (!now)
      @(negedge clk_axi);

    while (!(response_done && data_returned) && cycle < AxiTimeout && !axi_abort) begin
      if (!address_done && cycle >= address_delay) begin
        axi_awaddr = write_address;
        axi_awvalid = 1'b1;
      end
      if (!data_done && cycle >= data_delay) begin
        axi_wdata = data;
        axi_wstrb = strobe;
        axi_wvalid = 1'b1;
      end
      if (!read_done && cycle >= read_delay) begin
        axi_araddr = read_address;
        axi_arvalid = 1'b1;
      end
      axi_bready = address_done && data_done && !response_done;
      axi_rready = read_done && !data_returned && cycle >= read_accepted + ready_delay;

      if (!started) begin
        started = 1'b1;
        @(negedge clk_axi);
        continue;
      end
      #0.1;
      address_take = axi_awvalid && axi_awready;
      data_take = axi_wvalid && axi_wready;
      read_take = axi_arvalid && axi_arready;
      response_take = axi_bvalid && axi_bready;
      return_take = axi_rvalid && axi_rready;
      if (response_take)
        write_response = axi_bresp;
      if (return_take) begin
        read_data = axi_rdata;
        read_response = axi_rresp;
      end
      @(negedge clk_axi);
      cycle++;

      if (address_take) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
        address_edge = axi_edge_count;
        write_handshake_time = last_axi_rise_time;
      end
      if (data_take) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
        data_edge = axi_edge_count;
        write_handshake_time = last_axi_rise_time;
      end
      if (read_take) begin
        read_done = 1'b1;
        axi_arvalid = 1'b0;
        read_accepted = cycle;
        read_edge = axi_edge_count;
      end
      if (response_take) begin
        response_done = 1'b1;
        response_edge = axi_edge_count;
      end
      if (return_take) begin
        data_returned = 1'b1;
        read_data_edge = axi_edge_count;
      end
    end

    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (!axi_abort && !(response_done && data_returned))
      fail($sformatf("request (write %h, read %h) not completed", write_address, read_address));
    axi_busy = 1'b0;
  endtask

  task automatic axi_write(input bit [7:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] response, input int address_delay = 0,
                           input int data_delay = 0);
    bit [31:0] unused_data;
    bit [1:0] unused_response;
    axi_transfer(1'b1, address, data, strobe, address_delay, data_delay, 1'b0, '0, 0, 0, 1'b0, response,
                 unused_data, unused_response);
  endtask

  task automatic axi_read(input bit [7:0] address, output bit [31:0] data, output bit [1:0] response,
                          input int ready_delay = 0);
    bit [1:0] unused_response;
    axi_transfer(1'b0, '0, '0, '0, 0, 0, 1'b1, address, 0, ready_delay, 1'b0, unused_response, data,
                 response);
  endtask

  // irq transitions, by the clk_axi edge that made them
  bit irq_level = 1'b0;
  realtime irq_rise_time = 0.0;
  realtime irq_fall_time = 0.0;
  realtime last_axi_rise_time = 0.0;
  int irq_rises = 0;
  int irq_falls = 0;

  always @(negedge clk_axi) begin
    if (axi_monitor_on && rst_axi_n && bit'(irq) != irq_level) begin
      irq_level = irq;
      if (irq_level) begin
        irq_rise_time = last_axi_rise_time;
        irq_rises++;
      end else begin
        irq_fall_time = last_axi_rise_time;
        irq_falls++;
      end
    end
  end

  // A request that runs while the test process resets the design
  bit background_go = 1'b0;
  bit background_write = 1'b0;
  bit [7:0] background_address = '0;
  bit [31:0] background_data = '0;
  bit [1:0] background_response = '0;

  initial begin
    forever begin
      bit [1:0] write_response;
      bit [1:0] read_response;
      wait (background_go);
      axi_transfer(background_write, background_address, background_data, 4'hF, 0, 0, !background_write,
                   background_address, 0, 0, 1'b0, write_response, background_data, read_response);
      background_response = background_write ? write_response : read_response;
      background_go = 1'b0;
    end
  end

  task automatic start_background(bit write, bit [7:0] address, bit [31:0] data);
    background_write = write;
    background_address = address;
    background_data = data;
    background_go = 1'b1;
    while (!axi_busy)
      @(negedge clk_axi);
  endtask

  // register reset asserted now, held for its minimum; an open request is dropped
  task automatic assert_axi_reset();
    axi_abort = 1'b1;
    rst_axi_n = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    #(16.0 * core_period);
    while (axi_busy || background_go)
      @(negedge clk_axi);
    axi_abort = 1'b0;
  endtask

  task automatic write_register(input bit [7:0] address, input bit [31:0] data);
    bit [1:0] response;
    axi_write(address, data, 4'hF, response);
    check(response == RespOkay, $sformatf("write of %h answered %b", address, response));
  endtask

  task automatic read_register(input bit [7:0] address, output bit [31:0] data);
    bit [1:0] response;
    axi_read(address, data, response);
    check(response == RespOkay, $sformatf("read of %h answered %b", address, response));
  endtask

  task automatic expect_register(input bit [7:0] address, input bit [31:0] mask, input bit [31:0] value,
                                 input string what);
    bit [31:0] data;
    read_register(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, value, mask));
  endtask

  // protocol of the slave
  bit write_address_held = 1'b0;
  bit write_data_held = 1'b0;
  bit read_held = 1'b0;
  bit previous_bvalid = 1'b0;
  bit previous_bready = 1'b0;
  bit [1:0] previous_bresp = '0;
  bit previous_rvalid = 1'b0;
  bit previous_rready = 1'b0;
  bit [31:0] previous_rdata = '0;
  bit [1:0] previous_rresp = '0;
  bit axi_monitor_on = 1'b0;
  int write_responses = 0;

  // The readies may stay up to the third edge after rst_core_n falls, or the fourth
  // when the fall is within SetupMargin of the first, and stay low up to the fifth
  // edge after the later release of rst_core_n and rst_axi_n.
  always @(posedge clk_axi) begin
    if (!rst_core_n && $realtime >= core_fall_time) begin
      axi_fall_edges++;
      if (axi_fall_edges == 1)
        ready_last_edge = ($realtime - core_fall_time <= SetupMargin) ? 4 : 3;
    end
    if (!(rst_core_n && rst_axi_n))
      port_release_edges = 0;
    else if (port_release_edges < 1000)
      port_release_edges++;

    if (axi_monitor_on) begin
      if (!rst_axi_n) begin
        if (axi_bvalid || axi_rvalid || irq)
          fail("register port not idle in its reset");
        write_address_held = 1'b0;
        write_data_held = 1'b0;
        read_held = 1'b0;
      end else begin
        if (!rst_core_n && irq)
          fail("irq high in core reset");
        if (axi_awready || axi_wready || axi_arready) begin
          if (!rst_core_n && axi_fall_edges > ready_last_edge)
            fail($sformatf("register port ready in core reset, at clk_axi edge %0d after the assertion",
                           axi_fall_edges));
          else if (rst_core_n && port_release_edges < 6)
            fail($sformatf("register port ready at clk_axi edge %0d after the release", port_release_edges));
        end
        if (axi_awvalid && axi_awready) begin
          if (write_address_held || read_held)
            fail("write address accepted before the previous response was taken");
          write_address_held = 1'b1;
        end
        if (axi_wvalid && axi_wready) begin
          if (write_data_held || read_held)
            fail("write data accepted before the previous response was taken");
          write_data_held = 1'b1;
        end
        if (axi_arvalid && axi_arready) begin
          if (read_held || write_address_held || write_data_held)
            fail("read accepted while another request is open");
          read_held = 1'b1;
        end
        if (axi_bvalid && !(write_address_held && write_data_held))
          fail("write response without a write");
        if (axi_bvalid && !(previous_bvalid && !previous_bready))
          write_responses++;
        if (axi_rvalid && !read_held)
          fail("read response without a read");
        if (axi_bvalid && !(axi_bresp inside {RespOkay, RespSlverr}))
          fail($sformatf("write response %b", axi_bresp));
        if (axi_rvalid && !(axi_rresp inside {RespOkay, RespSlverr}))
          fail($sformatf("read response %b", axi_rresp));
        if (previous_bvalid && !previous_bready && (!axi_bvalid || axi_bresp != previous_bresp))
          fail("write response changed before it was taken");
        if (previous_rvalid && !previous_rready &&
            (!axi_rvalid || axi_rdata != previous_rdata || axi_rresp != previous_rresp))
          fail("read response changed before it was taken");
        if (axi_bvalid && axi_bready) begin
          write_address_held = 1'b0;
          write_data_held = 1'b0;
        end
        if (axi_rvalid && axi_rready)
          read_held = 1'b0;
      end
    end
    previous_bvalid = axi_bvalid;
    previous_bready = axi_bready;
    previous_bresp = axi_bresp;
    previous_rvalid = axi_rvalid;
    previous_rready = axi_rready;
    previous_rdata = axi_rdata;
    previous_rresp = axi_rresp;
  end

  // ------------------------------------------------------------------
  // Common steps
  // ------------------------------------------------------------------

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Resets are asserted together and each released after its own length.
  task automatic pulse_resets(bit core, bit rx, bit axi, int core_cycles, int rx_cycles, int axi_cycles);
    realtime start = $realtime;
    realtime core_end = start + core_cycles * core_period;
    realtime rx_end = start + rx_cycles * RxPeriod;
    realtime axi_end = start + axi_cycles * 2.0 * core_period;
    if (core)
      set_core_reset(1'b1);
    if (rx)
      rst_rx_n = 1'b0;
    if (axi)
      rst_axi_n = 1'b0;
    while (!((rst_core_n || !core) && (rst_rx_n || !rx) && (rst_axi_n || !axi))) begin
      realtime next = 1.0e18;
      if (core && !rst_core_n && core_end < next)
        next = core_end;
      if (rx && !rst_rx_n && rx_end < next)
        next = rx_end;
      if (axi && !rst_axi_n && axi_end < next)
        next = axi_end;
      #(next - $realtime);
      if (core && $realtime >= core_end)
        set_core_reset(1'b0);
      if (rx && $realtime >= rx_end)
        rst_rx_n = 1'b1;
      if (axi && $realtime >= axi_end)
        rst_axi_n = 1'b1;
    end
    // the later of the rx and core releases starts the FIFO's count of edges
    if (core && rx)
      rx_release_time = (core_end > rx_end) ? core_end : rx_end;
    else if (core || rx)
      rx_release_time = core ? core_end : rx_end;
  endtask

  // A core reset pulse at a set time, for requests that run meanwhile
  realtime core_pulse_time = -1.0;

  initial begin
    forever begin
      wait (core_pulse_time >= 0.0);
      #(core_pulse_time - $realtime);
      set_core_reset(1'b1);
      #(CoreResetCycles * core_period);
      set_core_reset(1'b0);
      rx_release_time = $realtime;
      core_pulse_time = -1.0;
    end
  end

  task automatic check_reset_values(string when, bit [31:0] irq_enable = 32'h0);
    expect_register(RegId, '1, IdValue, when);
    expect_register(RegControl, 32'h3, 32'h1, when);
    expect_register(RegIrqEnable, 32'hF, irq_enable, when);
    expect_register(RegCorrectedBits, '1, 0, when);
    expect_register(RegUncorrectableBlocks, '1, 0, when);
    expect_register(RegDecidedFlips, '1, 0, when);
    expect_register(RegIterations, 32'hF0F, 32'hF00, when);
    expect_register(RegBlocks, '1, 0, when);
    expect_register(RegDroppedResults, '1, 0, when);
  endtask

  // frame A of a block of lock number lock (at least), counted from its first block
  task automatic wait_block_start(int relative, output realtime start, input int lock = 1);
    longint target;
    while (!(lock_count >= lock && frame_open && frame_word_index == 1 && frame_number % 2 == 0 &&
             frame_number / 2 >= lock_first_block + relative))
      @(posedge clk_core);
    target = lock_first_block + relative;
    if (frame_number / 2 != target)
      fail($sformatf("waited for block %0d, block %0d came", target, frame_number / 2));
    start = frame_start_time;
  endtask

  task automatic wait_block_done(longint block);
    while (!(blocks_done > 0 && last_frame >= 2 * block + 1 && !frame_open))
      @(posedge clk_core);
  endtask

  // the bench's own count of blocks read out, for the counters
  task automatic check_block_counters(string when);
    bit [31:0] blocks;
    bit [31:0] flagged;
    int started = blocks_started;
    int done = blocks_done;
    int flagged_before = flagged_done;
    read_register(RegBlocks, blocks);
    read_register(RegUncorrectableBlocks, flagged);
    if (blocks < done || blocks > blocks_started)
      fail($sformatf("%s: BLOCKS reads %0d, %0d to %0d blocks read out", when, blocks, done, blocks_started));
    if (flagged < flagged_before || flagged > flagged_started)
      fail($sformatf("%s: UNCORRECTABLE_BLOCKS reads %0d, %0d to %0d flagged blocks read out", when,
                     flagged, flagged_before, flagged_started));
  endtask

  // With first_edge set, the line word that carries the first FAS is sampled at that
  // clk_rx edge after the rx release, which comes after the core release.
  task automatic start_line_and_reset(int first_edge = 0);
    clocks_running = 1'b1;
    #(2.0 * core_period + 0.3);
    set_core_reset(1'b1);
    rst_rx_n = 1'b0;
    rst_axi_n = 1'b0;
    #(20.0 * core_period);
    if (first_edge > 0) begin
      realtime rx_release = $realtime + 16.0 * RxPeriod;
      // rising edge k of clk_rx comes at rx_phase + (k + 1/2) periods and samples line word k - 1
      int edge_after = int'($floor((rx_release - rx_phase - RxPeriod / 2.0) / RxPeriod)) + 1;
      pre_words = edge_after + first_edge - 2;
    end
    pulse_resets(1, 1, 1, CoreResetCycles, 16, 16);
    monitor_on = 1'b1;
    axi_monitor_on = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  realtime load_start = 0.0;
  realtime load_end = 0.0;

  // DR-08: the workload at the design BER, four iterations in every period, and the power windows
  task automatic test_workload();
    realtime start;
    bit [31:0] iterations;
    bit [31:0] corrected;
    real rate;
    int k;

    line_ber = ber;
    start_line_and_reset();
    check_reset_values("after reset");

    // every error of a block read out clean was flipped at least once
    for (int relative = 1; relative <= 5; relative++) begin
      bit [31:0] earlier = corrected;
      longint floor = corrected_floor;
      wait_block_start(relative, start);
      if (relative == 3)
        load_start = start;
      if (relative == 5)
        load_end = start;
      read_register(RegCorrectedBits, corrected);
      check(corrected >= earlier, $sformatf("CORRECTED_BITS fell from %0d to %0d", earlier, corrected));
      check(corrected >= floor, $sformatf("CORRECTED_BITS reads %0d, the clean blocks read out held %0d errors",
                                          corrected, floor));
    end
    rate = 4.0 * FrameWords * WordBits / (load_end - load_start) * 1000.0;
    read_register(RegIterations, iterations);
    check(corrected > 0, "no bit corrected at the design BER");
    check_block_counters("steady state");
    expect_register(RegStatus, 32'hF, 32'h5, "steady state");
    $display("iterations %0d, fewest %0d, line rate %.1f Mb/s", iterations[3:0], iterations[11:8], rate);

    // the short run checks another seed and offset and gives no figures
    if (short_run) begin
      wait_block_done(lock_first_block + 5);
      if ($test$plusargs("timer"))
        timer_phases();
    end else begin
      // loss of signal in the middle of a block
      k = generated_blocks;
      while (!(line_index - pre_words > longint'(k) * PeriodWords + 1000))
        @(posedge clk_rx);
      @(negedge clk_rx);
      line_on = 1'b0;
      note_loss_of_signal($realtime, 256 * RxPeriod);
      wait_block_done(los_block);
      check(lock_count == 1, "more than one lock in the workload");
      expect_register(RegStatus, 32'h3, 32'h2, "loss of signal");
      wait_core(200);
      expect_quiet = 1'b1;
      start = $realtime;
      wait_core(1000);
      $display("FIGURE iterations_per_block %0d", iterations[11:8]);
      $display("FIGURE line_rate_mbps %.1f", rate);
      $display("FIGURE latency_ns %.1f", latency_worst);
      $display("FIGURE load_start_ns %.1f", load_start);
      $display("FIGURE load_end_ns %.1f", load_end);
      $display("FIGURE idle_start_ns %.1f", start);
      $display("FIGURE idle_end_ns %.1f", $realtime);
    end
  endtask

  // error-free frames pass exactly, and nothing is counted
  task automatic test_clean();
    bit [31:0] status;
    bit [31:0] iterations;
    bit [31:0] early_value[$];
    realtime early_time[$];
    int late_reads = 0;
    start_line_and_reset(6);
    read_register(RegStatus, status);
    check(status[3], "STATUS.zeroing not set after reset");
    check_reset_values("after reset");

    // No period runs with a full window before the first block is read out, so
    // ITERATIONS keeps its reset value although the first sets are decoded.
    while (lock_count == 0) begin
      read_register(RegIterations, iterations);
      early_value.push_back(iterations);
      early_time.push_back($realtime);
      wait_core(40);
    end
    foreach (early_value[n])
      if (early_time[n] < frame_start_time - 1000.0) begin
        if (early_time[n] > frame_start_time - PeriodWords * RxPeriod)
          late_reads++;
        if ((early_value[n] & 32'hF0F) != 32'hF00)
          fail($sformatf("ITERATIONS reads %h at %.0f ns, before the first block is read out at %.0f ns",
                         early_value[n], early_time[n], frame_start_time));
      end
    check(late_reads > 0, "no ITERATIONS read in the block period before the first read-out");
    check(lock_first_block == 1,
          $sformatf("lock at block %0d with the first FAS in the first word taken, expected 1", lock_first_block));
    wait_block_done(lock_first_block + 3);
    expect_register(RegCorrectedBits, '1, 0, "clean line");
    expect_register(RegDecidedFlips, '1, 0, "clean line");
    expect_register(RegStatus, 32'hF, 32'h5, "clean line");
    read_register(RegIterations, iterations);
    check(iterations[11:8] == 4 && iterations[3:0] == 4,
          $sformatf("ITERATIONS reads %h on a clean line", iterations));
    expect_register(RegIrqStatus, 32'hB, 32'h2, "clean line");
    check_block_counters("clean line");
    check(flagged_started == 0 || (flagged_started == 1 && flagged_done == 1),
          "clean blocks marked uncorrectable");
    if ($test$plusargs("mfas"))
      mfas_phases();
  endtask

  // directed patterns; block indices are transmitted blocks, the lock starts at block 1
  localparam int PatternSimpleBlock = 3;
  localparam int PatternDiagonalBlock = 5;
  localparam int PatternDecidedBlock = 7;
  localparam int PatternLateBlock = 9;
  localparam int PatternFillBlock = 11;
  int expected_corrected = 0;
  int expected_decided = 0;

  function automatic void add_error(int block, int row, int column);
    directed_error_t item;
    item.block = block;
    item.row = row;
    item.column = column;
    directed_errors.push_back(item);
  endfunction

  function automatic void plan_simple_patterns(int block);
    // one, two and three errors in a row codeword, parity and check columns
    add_error(block, 10, 20);
    add_error(block, 30, 40);
    add_error(block, 30, 300);
    add_error(block, 50, 60);
    add_error(block, 50, 200);
    add_error(block, 50, 400);
    add_error(block, 70, 509);
    add_error(block, 90, 479);
    add_error(block, 110, 495);
    add_error(block, 110, 508);
    add_error(block, 509, 100);
    add_error(block, 200, 0);
    // four errors: the row only detects them, the columns correct them
    add_error(block, 130, 150);
    add_error(block, 130, 250);
    add_error(block, 130, 350);
    add_error(block, 130, 450);
    expected_corrected += 16;
  endfunction

  // Row k of the block holds four errors, so it waits for the older period. The
  // columns fix three of them first, and both decoders then flip (k, k) in one cycle.
  function automatic void plan_diagonal(int block);
    int k = 300;
    add_error(block, k, k);
    add_error(block, k, 200);
    add_error(block, k, 220);
    add_error(block, k, 240);
    expected_corrected += 4;
  endfunction

  // Decoder 0 decides row w at cycle w, and decoder 1 miscorrects column w+1 at
  // cycle w+1 into bit (w, w+1), a flip into a codeword whose own write-back is
  // still in flight. The rows then restore column w+1, the first of them into a
  // decided codeword. Two decided flips and 30 committed flips in all.
  function automatic void plan_decided(int block);
    int w = 100;
    int codeword[$];
    int flips[$];
    int rows[$];
    int pool[8] = '{10, 14, 18, 22, 26, 30, 34, 38};
    bit found = 1'b0;

    for (int attempt = 0; attempt < 20000 && !found; attempt++) begin
      codeword = {w};
      while (codeword.size() < 5) begin
        int index = w + 32 + int'(random_below(StreamTest, 500 - w - 32));
        if (!(index inside {codeword}))
          codeword.push_back(index);
      end
      if (!decode(syndrome_of(codeword), flips) || flips.size() != 3)
        continue;
      found = 1'b1;
      foreach (flips[n])
        if (flips[n] < w + 32 || flips[n] > 500 || flips[n] inside {codeword})
          found = 1'b0;
    end
    if (!found) begin
      fail("no weight-8 codeword found for the decided-flip pattern");
      return;
    end
    // errors at the rows of codeword[1..4] and flips[0]; y and z are flips[1..2]
    rows = {codeword[1], codeword[2], codeword[3], codeword[4], flips[0]};
    foreach (rows[i]) begin
      add_error(block, rows[i], w + 1);
      for (int n = 0; n < 3; n++)
        add_error(block, rows[i], pool[(3 * i + n) % 8]);
    end
    add_error(block, w, 50);
    add_error(block, w, 60);
    add_error(block, w, 150);
    add_error(block, w, 170);
    expected_corrected += 30;
    expected_decided += 2;
    $display("decided-flip pattern: column %0d errors at rows %p, miscorrection at rows %0d %0d %0d",
             w + 1, rows, w, flips[1], flips[2]);
  endfunction

  // Rows 300 and 302 of the block hold four errors each in the in-set walk's first
  // pass, one of them in the block before at row 360, which decoder 0 corrects at
  // cycle 360 once decoder 1 has removed that row's errors in columns 20 and 30.
  // The second pass then flips both rows after the column pass has read strip 0,
  // so their flips in column 5 send two late crossings into build-set word 5, two
  // cycles apart. The second one must take the first one's value from the update
  // unit's merge, whose bit 19 (S3 bit 9) is 0 there. The other flips lie in strips
  // 25 and 28, which the column pass reads after their write-back.
  function automatic void plan_late_pair(int block);
    add_error(block - 1, 360, 20);
    add_error(block - 1, 360, 30);
    add_error(block - 1, 360, 300);
    add_error(block - 1, 360, 302);
    add_error(block, 300, 5);
    add_error(block, 300, 400);
    add_error(block, 300, 450);
    add_error(block, 302, 5);
    add_error(block, 302, 410);
    add_error(block, 302, 460);
    expected_corrected += 10;
  endfunction

  // Five errors in row 509 whose syndrome is that of the fill bit (509, 475) and two
  // other bits of the row. The row result flips the fill bit, so it is dropped whole
  // in each of the four iterations of its first period. In the next period the
  // columns correct the five errors before the out-set walk comes to row 509.
  function automatic void plan_fill(int block);
    int fill = Size + FillFirst;
    int chosen[$];
    int flips[$];
    int errors[$];
    int repair[$];
    bit found = 1'b0;

    for (int attempt = 0; attempt < 20000 && !found; attempt++) begin
      chosen = {fill};
      while (chosen.size() < 5) begin
        int index = Size + int'(random_below(StreamTest, FillFirst));
        if (!(index inside {chosen}))
          chosen.push_back(index);
      end
      if (!decode(syndrome_of(chosen), flips) || flips.size() != 3)
        continue;
      found = 1'b1;
      foreach (flips[n])
        if (flips[n] < Size || flips[n] >= Size + FillFirst || flips[n] inside {chosen})
          found = 1'b0;
      if (!found)
        continue;
      errors = {chosen[1], chosen[2], chosen[3], chosen[4], flips[0]};
      found = decode(syndrome_of(errors), repair) && repair.size() == 3 && (fill inside {repair});
    end
    if (!found) begin
      fail("no weight-8 codeword through the fill bit found");
      return;
    end
    foreach (errors[n]) begin
      errors[n] -= Size;
      add_error(block, FillRow, errors[n]);
    end
    // single errors that the rows correct, which take CORRECTED_BITS past 64
    for (int n = 0; n < 12; n++)
      add_error(block, 20 * (n + 1), 3 + 37 * n);
    $display("fill pattern: row %0d, errors at columns %p", FillRow, errors);
  endfunction

  // Rows 120 to 239 hold four errors each, so they fail while the block's set is the
  // in set. In the next period decoder 1 walks the newer set, whose codewords hold
  // the block's columns, and removes the early errors (columns below 90) long before
  // decoder 0 reaches the row in the older set. Decoder 0 then finds the row's late
  // errors (columns 270 to 508) alone, in decodes of one, two and three errors,
  // before decoder 1 reaches their columns. Index 510 + c has the location
  // alpha^(508 - c), so the late errors of the single-error rows take every residue
  // modulo 31 and 33, and the others take them in random company.
  localparam int PatternResidueBlock = 14;
  localparam int ResidueFirstRow = 120;
  localparam int ResidueRows = 120;
  localparam int EarlyColumns = 90;
  localparam int LateFirst = 270;
  localparam int LateLast = 508;
  int residue_errors = 0;

  function automatic void plan_residues(int block);
    int early = 0;
    for (int n = 0; n < ResidueRows; n++) begin
      int row = ResidueFirstRow + n;
      int late[$];
      // single errors on consecutive locations, then 20 rows of two and 67 of three
      if (n < 33) begin
        late = {420 + n};
      end else begin
        int count = (n < 53) ? 2 : 3;
        while (late.size() < count) begin
          int column = LateFirst + int'(random_below(StreamTest, LateLast - LateFirst + 1));
          if (!(column inside {late}))
            late.push_back(column);
        end
      end
      foreach (late[m])
        add_error(block, row, late[m]);
      // at most three early errors in a column, so that decoder 1 corrects it whole
      for (int m = late.size(); m < 4; m++) begin
        add_error(block, row, early % EarlyColumns);
        early++;
      end
      residue_errors += 4;
    end
  endfunction

  task automatic test_patterns();
    bit [31:0] value;
    bit [31:0] corrected;
    bit [31:0] dropped;
    bit [31:0] decided;
    plan_simple_patterns(PatternSimpleBlock);
    plan_diagonal(PatternDiagonalBlock);
    plan_decided(PatternDecidedBlock);
    plan_late_pair(PatternLateBlock);
    plan_fill(PatternFillBlock);
    plan_residues(PatternResidueBlock);
    start_line_and_reset();
    check_reset_values("after reset");
    wait_block_start(0, load_start);
    if (lock_first_block >= PatternSimpleBlock)
      fail($sformatf("lock at block %0d, after the first pattern block", lock_first_block));
    wait_block_done(PatternDecidedBlock);
    read_register(RegCorrectedBits, value);
    check(value == expected_corrected,
          $sformatf("CORRECTED_BITS reads %0d, expected %0d", value, expected_corrected));
    read_register(RegDecidedFlips, value);
    check(value == expected_decided,
          $sformatf("DECIDED_FLIPS reads %0d, expected %0d", value, expected_decided));
    read_register(RegDroppedResults, value);
    check(value >= 2, $sformatf("DROPPED_RESULTS reads %0d, expected the diagonal and the in-flight drop",
                                value));
    check_block_counters("patterns");

    // the fill block is decoded from period 12 on, after these reads
    dropped = value;
    read_register(RegCorrectedBits, corrected);
    wait_block_done(PatternFillBlock);
    read_register(RegCorrectedBits, value);
    check(value == corrected + 17, $sformatf("CORRECTED_BITS grew by %0d over the fill block, expected 17",
                                             value - corrected));
    read_register(RegDroppedResults, value);
    $display("DROPPED_RESULTS %0d after the directed blocks, %0d after the fill block", dropped, value);
    check(value == dropped + 4, $sformatf("DROPPED_RESULTS grew by %0d over the fill block, expected 4",
                                          value - dropped));
    expect_register(RegDecidedFlips, '1, expected_decided, "after the fill block");

    // every error of the residue block is flipped once, and no result is dropped
    dropped = value;
    read_register(RegCorrectedBits, corrected);
    read_register(RegDecidedFlips, decided);
    wait_block_done(PatternResidueBlock);
    read_register(RegCorrectedBits, value);
    check(value == corrected + residue_errors,
          $sformatf("CORRECTED_BITS grew by %0d over the residue block, expected %0d", value - corrected,
                    residue_errors));
    expect_register(RegDroppedResults, '1, dropped, "after the residue block");
    expect_register(RegDecidedFlips, '1, decided, "after the residue block");
  endtask

  // Correction load. Block 4 makes decoder 0 and decoder 1 retire older flips
  // into one macro of the older bank in consecutive cycles, so that the second
  // flip of one tile row meets the first still waiting in the write-back. Block 7
  // holds three errors in each of its first 400 rows, so the in-set walk sends
  // three newest flips a row into one macro at a time and keeps the newest bank
  // busy until the column pass is urgent.
  localparam int LoadMergeBlock = 4;
  localparam int LoadHeavyBlock = 7;
  localparam int MergeRow = 200;
  localparam int MergeCrossRow = 218;
  localparam int HeavyRows = 400;

  // Row 200 keeps four errors in its in-set period. In the next period decoder 1
  // removes its early error with column 70, and decoder 0 then flips the three
  // late ones at cycle 200, which take three write-back entries. Columns 200 and
  // 201 hold the two errors of row 218 that share a tile row, and decoder 1 flips
  // them at cycles 200 and 201. Row 218 lies in the macro of row 200, so its first
  // flip waits behind decoder 0's and the second joins it.
  function automatic void plan_merge(int block);
    add_error(block, MergeRow, 70);
    add_error(block, MergeRow, 300);
    add_error(block, MergeRow, 350);
    add_error(block, MergeRow, 400);
    add_error(block, MergeCrossRow, 50);
    add_error(block, MergeCrossRow, 60);
    add_error(block, MergeCrossRow, 200);
    add_error(block, MergeCrossRow, 201);
  endfunction

  // three errors a row, 170 columns apart, so that no column holds more than three
  function automatic void plan_heavy(int block);
    for (int row = 0; row < HeavyRows; row++)
      for (int k = 0; k < 3; k++)
        add_error(block, row, (row + 170 * k) % Size);
  endfunction

  task automatic test_load();
    bit [31:0] value;
    bit [31:0] corrected;
    bit [31:0] dropped;
    realtime start;
    plan_merge(LoadMergeBlock);
    plan_heavy(LoadHeavyBlock);
    start_line_and_reset();
    wait_block_start(0, start);
    if (lock_first_block >= LoadMergeBlock - 1)
      fail($sformatf("lock at block %0d, too late for the merge block", lock_first_block));

    // the sets of the first block after lock are decoded by now
    read_register(RegCorrectedBits, corrected);
    read_register(RegDroppedResults, dropped);

    // every error of the merge block is flipped once, and no result is dropped
    wait_block_done(LoadMergeBlock);
    read_register(RegCorrectedBits, value);
    check(value == corrected + 8,
          $sformatf("CORRECTED_BITS grew by %0d over the merge block, expected 8", value - corrected));
    expect_register(RegDroppedResults, '1, dropped, "after the merge block");
    corrected = value;

    // the heavy block and the clean block after it read out clean
    wait_block_done(LoadHeavyBlock);
    read_register(RegCorrectedBits, value);
    check(value == corrected + 3 * HeavyRows,
          $sformatf("CORRECTED_BITS grew by %0d over the heavy block, expected %0d", value - corrected,
                    3 * HeavyRows));
    read_register(RegDroppedResults, value);
    $display("DROPPED_RESULTS grew by %0d over the heavy block", value - dropped);
    expect_register(RegDecidedFlips, '1, 0, "after the heavy block");
    wait_block_done(LoadHeavyBlock + 1);
    check_block_counters("after the heavy block");
    if ($test$plusargs("iterations"))
      iteration_phases("all");
  endtask

  // second review case 1: a burst beyond the code, then recovery at the design BER
  task automatic test_burst();
    burst_t item;
    realtime start;
    bit [31:0] value;
    int burst_block = 5;

    item.block = burst_block;
    item.first = payload_word(600) * 128;
    item.length = 16 * 128 * 8;
    bursts.push_back(item);
    // the block before the burst too, because its columns are decoded with the burst rows
    for (int k = burst_block - 1; k <= burst_block + 2; k++)
      planned_flag_allowed[k] = 1'b1;
    line_ber = ber;
    start_line_and_reset();
    write_register(RegIrqEnable, 32'h4);
    wait_block_start(0, start);
    wait_block_done(burst_block + 3);
    check(flagged_started > 0, "no block marked uncorrectable after the burst");
    read_register(RegUncorrectableBlocks, value);
    check(value >= 1, "UNCORRECTABLE_BLOCKS did not count the burst");
    check_block_counters("after the burst");
    expect_register(RegIrqStatus, 32'h4, 32'h4, "after the burst");
    check(irq == 1'b1, "irq low with IRQ_STATUS.uncorrectable enabled");
    write_register(RegIrqStatus, 32'h4);
    wait_core(4);
    check(irq == 1'b0, "irq high after IRQ_STATUS.uncorrectable was cleared");
  endtask

  // DR-01 and the reset rules: each reset alone, all three together, and a sweep of the assertion cycle
  // The request is valid from the release on, and must be taken at exactly the sixth clk_axi edge.
  task automatic read_after_release(input bit [7:0] address, input bit [31:0] expected, input string what);
    int first = axi_edge_count;
    bit [31:0] data;
    bit [1:0] response;
    bit [1:0] unused_response;
    int accepted;
    axi_transfer(1'b0, '0, '0, '0, 0, 0, 1'b1, address, 0, 0, 1'b1, unused_response, data, response);
    accepted = read_edge - first;
    if (accepted != 6)
      fail($sformatf("%s: request accepted at clk_axi edge %0d after release", what, accepted));
    if (data != expected || response != RespOkay)
      fail($sformatf("%s: read of %h gave %h (%b), expected %h", what, address, data, response, expected));
  endtask

  // Falls of rst_core_n after a clk_axi edge, in ns. Those 0.25 ns before a clk_core
  // or clk_axi edge take the allowance of a fall within a setup time.
  real core_reset_phases[10] = '{0.25, 2.5, 5.0, 7.5, 9.75, 10.25, 12.5, 15.0, 17.5, 19.75};

  // A request to IRQ_ENABLE, which holds 5, driven from the falling clk_axi edge
  // before edge offer, where edge 0 is the last one before rst_core_n falls. It
  // must be taken by the last edge that the readies may stay up, with its normal
  // response, or else at exactly the sixth edge after the release. When both write
  // readies are up at edge 0 they stay up to the third edge, so a write driven up
  // to then is taken at once.
  int offers_in_window = 0;
  int offers_after_release = 0;

  task automatic offer_around_core_reset(real phase, bit write, int offer);
    int fall_edge = 0;
    int release_edge = 0;
    int taken;
    bit in_window;
    bit ready_offered = 1'b0;
    bit [1:0] write_response;
    bit [1:0] read_response;
    bit [31:0] data;
    string what = $sformatf("%s driven before clk_axi edge %0d, rst_core_n %.2f ns after edge 0",
                            write ? string'("write") : string'("read"), offer, phase);

    write_register(RegIrqEnable, 32'h5);
    @(negedge clk_axi);
    fork
      begin
        #(3.0 * core_period + phase);
        fall_edge = axi_edge_count;
        set_core_reset(1'b1);
        #(CoreResetCycles * core_period);
        @(negedge clk_axi);
        #(0.25 * core_period);
        set_core_reset(1'b0);
        rx_release_time = $realtime;
        release_edge = axi_edge_count;
      end
      begin
        @(negedge clk_axi);
        #0.05;
        ready_offered = axi_awready && axi_wready;
      end
      begin
        repeat (offer) @(negedge clk_axi);
        axi_transfer(write, RegIrqEnable, 32'hA, 4'hF, 0, 0, !write, RegIrqEnable, 0, 0, 1'b0,
                     write_response, data, read_response);
      end
    join

    taken = write ? ((address_edge > data_edge) ? address_edge : data_edge) : read_edge;
    in_window = taken <= fall_edge + ready_last_edge;
    if (in_window) begin
      offers_in_window++;
      if (write && write_response != RespOkay)
        fail($sformatf("%s: taken at edge %0d, answered %b", what, taken - fall_edge, write_response));
      if (!write && (read_response != RespOkay || data != 32'h5))
        fail($sformatf("%s: taken at edge %0d, returned %h (%b), the value before the reset is 5", what,
                       taken - fall_edge, data, read_response));
    end else begin
      offers_after_release++;
      if (taken != release_edge + 6)
        fail($sformatf("%s: taken at edge %0d after the fall and %0d after the release", what,
                       taken - fall_edge, taken - release_edge));
      if (write && write_response != RespOkay)
        fail($sformatf("%s: taken after the release, answered %b", what, write_response));
      if (!write && (read_response != RespOkay || data != 32'h0))
        fail($sformatf("%s: taken after the release, returned %h (%b), expected the reset value 0", what,
                       data, read_response));
    end
    if (write && ready_offered && offer <= 3 && taken != fall_edge + offer)
      fail($sformatf("%s: readies up before the fall, taken at edge %0d", what, taken - fall_edge));
    expect_register(RegIrqEnable, 32'hF, (write && !in_window) ? 32'hA : 32'h0, what);
  endtask

  // DR-23: a write to IRQ_ENABLE whose address is taken at edge address_offer after
  // rst_core_n falls, counted as in offer_around_core_reset, and whose data is driven
  // from the falling edge before edge data_offer. The data must be taken at the later
  // of that edge and the sixth edge after the release, with one OKAY response, and the
  // core out of reset must hold the value.
  // The fall comes midway between clk_core edges and the release 16 core cycles
  // later, between edges 8 and 9, so the port takes requests again at edge 14.
  int address_offers[2] = '{2, 3};
  int data_offers[3] = '{4, 9, 16};

  task automatic write_across_core_reset(int address_offer, int data_offer);
    int fall_edge = 0;
    int release_edge = 0;
    int responses;
    int expected_edge;
    bit [1:0] response;
    bit [31:0] unused_data;
    bit [1:0] unused_response;
    string what = $sformatf("write address driven before clk_axi edge %0d after the fall, data before edge %0d",
                            address_offer, data_offer);

    write_register(RegIrqEnable, 32'h5);
    responses = write_responses;
    @(negedge clk_axi);
    fork
      begin
        #(3.5 * core_period);
        fall_edge = axi_edge_count;
        set_core_reset(1'b1);
        #(CoreResetCycles * core_period);
        set_core_reset(1'b0);
        rx_release_time = $realtime;
        release_edge = axi_edge_count;
      end
      begin
        repeat (address_offer) @(negedge clk_axi);
        axi_transfer(1'b1, RegIrqEnable, 32'h6, 4'hF, 0, data_offer - address_offer, 1'b0, '0, 0, 0, 1'b0,
                     response, unused_data, unused_response);
      end
    join

    if (address_edge != fall_edge + address_offer)
      fail($sformatf("%s: address taken at edge %0d", what, address_edge - fall_edge));
    expected_edge = (fall_edge + data_offer > release_edge + 6) ? fall_edge + data_offer : release_edge + 6;
    if (data_edge != expected_edge)
      fail($sformatf("%s: data taken at clk_axi edge %0d after the release, expected at edge %0d", what,
                     data_edge - release_edge, expected_edge - release_edge));
    if (response != RespOkay)
      fail($sformatf("%s: answered %b", what, response));
    check_reset_values(what, 32'h6);
    if (write_responses - responses != 1)
      fail($sformatf("%s: %0d write responses", what, write_responses - responses));
  endtask

  task automatic test_resets();
    int edge_mark;
    bit [31:0] value;
    bit [31:0] earlier;
    realtime start;
    int k;
    int lock;

    // all three at their minimum length from a random start
    clocks_running = 1'b1;
    rx_data = random_word();
    rx_valid = 1'b1;
    axi_awaddr = 8'(random64(StreamTest));
    axi_araddr = 8'(random64(StreamTest));
    axi_wdata = 32'(random64(StreamTest));
    #(3.0 * core_period + 0.4);
    pulse_resets(1, 1, 1, CoreResetCycles, 8, 8);
    monitor_on = 1'b1;
    axi_monitor_on = 1'b1;
    line_ber = 1.0e-4;
    check_reset_values("after the minimum resets");
    write_register(RegIrqEnable, 32'h5);
    wait_block_start(1, start);

    // axi reset alone in mid-traffic, with a read in progress that is lost
    start_background(1'b0, RegBlocks, '0);
    @(negedge clk_axi);
    #(0.25 * core_period);
    assert_axi_reset();
    rst_axi_n = 1'b1;
    read_after_release(RegIrqEnable, 32'h5, "axi reset alone");

    // axi reset in each cycle of a write to IRQ_ENABLE
    for (int offset = 0; offset < 8; offset++) begin
      bit [31:0] written = (offset % 2 == 1) ? 32'h3 : 32'h5;
      start_background(1'b1, RegIrqEnable, written);
      repeat (offset) @(negedge clk_axi);
      #(0.25 * core_period);
      assert_axi_reset();
      rst_axi_n = 1'b1;
      read_register(RegIrqEnable, value);
      check(value[3:0] == 4'h5 || value[3:0] == 4'h3,
            $sformatf("IRQ_ENABLE reads %h after a reset in cycle %0d of a write", value, offset));
      write_register(RegIrqEnable, 32'h5);
    end
    check_block_counters("after the axi resets");

    // rx reset alone in mid-traffic: a loss of signal, the registers kept
    read_register(RegCorrectedBits, earlier);
    k = generated_blocks;
    while (!(line_index - pre_words > longint'(k) * PeriodWords + 900))
      @(posedge clk_rx);
    @(negedge clk_rx);
    rst_rx_n = 1'b0;
    note_loss_of_signal($realtime, 0.0);
    #(8.0 * RxPeriod);
    rst_rx_n = 1'b1;
    rx_release_time = $realtime;
    expect_register(RegIrqEnable, 32'hF, 32'h5, "rx reset alone");
    read_register(RegCorrectedBits, value);
    check(value >= earlier, "CORRECTED_BITS lost by an rx reset");
    expect_register(RegIrqStatus, 32'h1, 32'h1, "rx reset alone");
    wait_block_done(los_block);
    lock = lock_count + 1;
    wait_block_start(1, start, lock);

    // core reset alone in mid-traffic, with a request already accepted
    edge_mark = read_edge;
    start_background(1'b0, RegIrqEnable, '0);
    while (read_edge == edge_mark)
      @(negedge clk_axi);
    #(0.25 * core_period);
    set_core_reset(1'b1);
    while (background_go)
      @(negedge clk_axi);
    check(background_data == 32'h5 && background_response == RespOkay,
          $sformatf("read of IRQ_ENABLE accepted before the core reset returned %h (%b)", background_data,
                    background_response));
    #(0.25 * core_period);
    #(CoreResetCycles * core_period);
    set_core_reset(1'b0);
    rx_release_time = $realtime;
    read_after_release(RegIrqEnable, 32'h0, "core reset alone");
    check_reset_values("after the core reset");

    // a request offered at each clk_axi phase around the assertion
    for (int phase = 0; phase < 10; phase++)
      for (int offer = 0; offer < 5; offer++) begin
        offer_around_core_reset(core_reset_phases[phase], 1'b0, offer);
        offer_around_core_reset(core_reset_phases[phase], 1'b1, offer);
      end
    $display("[%0t] around the core reset %0d requests taken before the readies fell, %0d after the release",
             $realtime, offers_in_window, offers_after_release);

    // write address at the second and third edge, data in the reset, from the release and after it
    foreach (address_offers[a])
      foreach (data_offers[d])
        write_across_core_reset(address_offers[a], data_offers[d]);

    // core reset in each core cycle of a register write, which is taken before the fall
    for (int offset = 0; offset < 8; offset++) begin
      bit [1:0] response;
      @(posedge clk_axi);
      core_pulse_time = $realtime + (offset + 2) * core_period + 0.25 * core_period;
      axi_write(RegIrqEnable, 32'hF, 4'hF, response);
      check(response == RespOkay,
            $sformatf("write answered %b with a core reset in cycle %0d of it", response, offset));
      while (core_pulse_time >= 0.0)
        @(posedge clk_core);
      read_register(RegIrqEnable, value);
      check(value[3:0] == 4'h0,
            $sformatf("IRQ_ENABLE reads %h after a core reset in cycle %0d of its write", value, offset));
      expect_register(RegControl, 32'h3, 32'h1, "after a core reset during a write");
    end

    // rx reset in each cycle of the first words after the line returns
    for (int offset = 0; offset < 8; offset++) begin
      line_on = 1'b0;
      repeat (20) @(posedge clk_rx);
      line_on = 1'b1;
      repeat (offset) @(posedge clk_rx);
      #(0.13 * offset + 1.0);
      rst_rx_n = 1'b0;
      #(8.0 * RxPeriod);
      rst_rx_n = 1'b1;
      rx_release_time = $realtime;
    end

    // all three together in each core cycle of a register write, which is lost
    for (int offset = 0; offset < 8; offset++) begin
      write_register(RegIrqEnable, 32'h5);
      start_background(1'b1, RegIrqEnable, 32'hA);
      #(offset * core_period + 2.5);
      axi_abort = 1'b1;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b0;
      pulse_resets(1, 1, 1, CoreResetCycles, 8, 8);
      check(!background_go, $sformatf("request still open after all resets in cycle %0d of a write", offset));
      axi_abort = 1'b0;
      read_after_release(RegIrqEnable, 32'h0, $sformatf("all resets in cycle %0d of a write", offset));
      check_reset_values($sformatf("after all resets in cycle %0d of a write", offset));
    end

    // all three together at their minimum, in a running window
    lock = lock_count + 1;
    wait_block_start(1, start, lock);
    k = generated_blocks;
    while (!(line_index - pre_words > longint'(k) * PeriodWords + 700 + random_below(StreamTest, 200)))
      @(posedge clk_rx);
    #(real'(random_below(StreamTest, 10000)) / 1000.0);
    pulse_resets(1, 1, 1, CoreResetCycles, 8, 8);
    check_reset_values("after all resets together");
    lock = lock_count + 1;
    wait_block_start(1, start, lock);
    check_block_counters("after all resets together");
    if ($test$plusargs("reset_edge"))
      reset_edge_phases();
  endtask

  // DR-02, DR-03 and second review case 2
  task automatic test_los();
    realtime start;
    realtime loss_start;
    int k;
    int lock;
    longint expected;

    // first lock on a frame B, with errors
    pre_words = 0;
    line_on = 1'b0;
    line_ber = ber;
    start_line_and_reset();
    write_register(RegIrqEnable, 32'h3);
    while (!(line_index - pre_words > FrameWords - 12))
      @(posedge clk_rx);
    line_on = 1'b1;
    wait_block_start(0, start);
    expected = lock_block(1);
    check(lock_first_block == expected,
          $sformatf("lock starting on frame B opened at block %0d, expected %0d", lock_first_block, expected));
    expect_register(RegIrqStatus, 32'h3, 32'h2, "first lock");
    write_register(RegIrqStatus, 32'h2);
    wait_block_done(lock_first_block + 3);

    // loss of signal in the middle of a block, longer than three periods
    k = generated_blocks;
    while (!(line_index - pre_words > longint'(k) * PeriodWords + 1300))
      @(posedge clk_rx);
    @(negedge clk_rx);
    line_on = 1'b0;
    loss_start = $realtime;
    note_loss_of_signal(loss_start, 256 * RxPeriod);
    wait_core(400);
    expect_register(RegStatus, 32'h3, 32'h2, "loss of signal");
    expect_register(RegIrqStatus, 32'h3, 32'h1, "loss of signal");
    check(irq == 1'b1, "irq low with lock_lost enabled");
    wait_block_done(los_block);
    wait_core(100);
    expect_quiet = 1'b1;
    while ($realtime < loss_start + 3.2 * PeriodWords * RxPeriod)
      @(posedge clk_core);

    // re-lock on a frame A, with a clean line
    line_ber = 0.0;
    k = generated_blocks + 1;
    while (!(line_index - pre_words > longint'(k) * PeriodWords - 12))
      @(posedge clk_rx);
    expect_quiet = 1'b0;
    line_on = 1'b1;
    lock = lock_count + 1;
    wait_block_start(0, start, lock);
    expected = lock_block(2 * longint'(k));
    check(lock_first_block == expected,
          $sformatf("re-lock starting on frame A opened at block %0d, expected %0d", lock_first_block,
                    expected));
    wait_block_done(lock_first_block + 1);
    expect_register(RegIrqStatus, 32'h3, 32'h3, "re-lock");
    check_block_counters("re-lock");
    late_losses();
    if ($test$plusargs("lost_words"))
      lost_words_phases(lock_count + (expect_new_lock ? 1 : 0));
  endtask

  // ------------------------------------------------------------------
  // Timer periods, late losses, MFAS errors and passes at load
  // ------------------------------------------------------------------

  localparam real BlockPeriod = PeriodWords * RxPeriod;

  // Returns at the falling clk_rx edge before the rising edge that presents line
  // word g of the frame stream, so a change made now acts on that word.
  task automatic wait_line_word(longint g);
    while (line_index - pre_words < g - 1)
      @(negedge clk_rx);
  endtask

  task automatic wait_done_by(longint block, realtime deadline, string what);
    while (!(blocks_done > 0 && last_frame >= 2 * block + 1 && !frame_open) && $realtime < deadline)
      @(posedge clk_core);
    if ($realtime >= deadline)
      fail($sformatf("%s: block %0d not read out by %.0f ns (last frame %0d)", what, block, deadline,
                     last_frame));
  endtask

  // block relative of lock number lock read out
  task automatic wait_lock_done_by(int lock, int relative, realtime deadline, string what);
    while (!(lock_count >= lock && last_frame >= 2 * (lock_first_block + relative) + 1 && !frame_open) &&
           $realtime < deadline)
      @(posedge clk_core);
    if ($realtime >= deadline)
      fail($sformatf("%s: block %0d of lock %0d not read out by %.0f ns (%0d locks, last frame %0d)", what,
                     relative, lock, deadline, lock_count, last_frame));
  endtask

  // both frames of a block read out with exactly this status
  function automatic void check_block_status(longint block, bit [3:0] status, string what);
    for (int f = 0; f < 2; f++) begin
      longint frame = 2 * block + f;
      if (!frame_log.exists(frame))
        fail($sformatf("%s: frame %0d of block %0d not read out", what, frame, block));
      else if (frame_log[frame] != status)
        fail($sformatf("%s: frame %0d of block %0d has status %b, expected %b", what, frame, block,
                       frame_log[frame], status));
    end
  endfunction

  // Who starts a block's read-out, and so whether its frames carry the flush bit
  localparam int ReadByStream = 0;
  localparam int ReadByTimer = 1;
  localparam int ReadByEither = 2;
  localparam real FlywheelCycle = 2454.0;

  // Both frames of a block exactly as sent, with status 4 if the period timer
  // started its read-out and 0 if the stream did. Near the flywheel point either
  // is taken, as long as the two frames agree.
  function automatic void check_block_reader(longint block, int reader, string what);
    for (int f = 0; f < 2; f++) begin
      longint frame = 2 * block + f;
      if (!frame_log.exists(frame) || !frame_exact.exists(frame)) begin
        fail($sformatf("%s: frame %0d of block %0d not read out whole", what, frame, block));
        return;
      end
      if (!frame_exact[frame])
        fail($sformatf("%s: frame %0d of block %0d differs from the line", what, frame, block));
    end
    if (reader == ReadByEither) begin
      if (frame_log[2 * block] != 4'b0000 && frame_log[2 * block] != 4'b0100)
        fail($sformatf("%s: frame %0d of block %0d has status %b, expected 0000 or 0100", what,
                       2 * block, block, frame_log[2 * block]));
      if (frame_log[2 * block + 1] != frame_log[2 * block])
        fail($sformatf("%s: frames of block %0d have status %b and %b", what, block,
                       frame_log[2 * block], frame_log[2 * block + 1]));
      $display("%s: block %0d read out near the flywheel point with status %b", what, block,
               frame_log[2 * block]);
    end else begin
      check_block_status(block, reader == ReadByTimer ? 4'b0100 : 4'b0000, what);
    end
  endfunction

  // The stream's mark for block k-2 comes one cycle after word 2,024 of block k
  // reaches the window. The period starts 0 to 8 cycles after word 0, and we
  // allow 2 cycles more either way for the clock crossing, so a mark within
  // that range of the flywheel point may go either way.
  function automatic int pause_reader(longint k);
    realtime span = word_first_time[ring_index(2 * k + 1, 2024 - FrameWords)] -
                    word_first_time[ring_index(2 * k, 0)];
    real latest = span / core_period + 1.0 + 2.0;
    real earliest = span / core_period + 1.0 - 8.0 - 2.0;
    if (latest < FlywheelCycle)
      return ReadByStream;
    if (earliest >= FlywheelCycle)
      return ReadByTimer;
    return ReadByEither;
  endfunction

  function automatic void check_block_absent(longint block, string what);
    if (frame_log.exists(2 * block) || frame_log.exists(2 * block + 1))
      fail($sformatf("%s: block %0d read out", what, block));
  endfunction

  // Waits until the window holds only blocks generated after this call, on an
  // error-free line.
  task automatic clean_window();
    int first = generated_blocks;
    line_ber = 0.0;
    while (generated_blocks < first + 4)
      @(posedge clk_core);
  endtask

  // A pause of rx_valid shorter than a loss of signal holds the line, so no word
  // is lost. It delays the next frame A by its length. A short delay lets the
  // block go on, and every block after the pause leaves later by up to the pause
  // length. A long one lets the period timer start the next period: the block
  // still arriving is dropped, the two complete blocks before it leave, the later
  // one with the flush bit, and the window starts again at a later frame A while
  // the lock holds. The limit is given only as about 20 words, so pauses of 10 to
  // 40 cycles may take either way, and the bench checks that the outcome is one of
  // the two, whole.
  localparam int PauseGoesOn = 0;
  localparam int PauseFlywheel = 1;
  localparam int PauseEither = 2;

  int pause_word = 1000;
  int pause_length = 0;
  int pause_outcome[int];

  function automatic int pause_expected(int cycles);
    if (cycles < 10)
      return PauseGoesOn;
    if (cycles > 40)
      return PauseFlywheel;
    return PauseEither;
  endfunction

  // words of a block that leave between low and high ns after their clk_rx edge
  function automatic void check_block_latency(longint block, realtime low, realtime high, string what);
    if (!block_latency_min.exists(block)) begin
      fail($sformatf("%s: no latency of block %0d", what, block));
      return;
    end
    $display("%s: block %0d words leave %.2f to %.2f ns after their clk_rx edge", what, block,
             block_latency_min[block], block_latency_max[block]);
    if (block_latency_min[block] < low - 0.01 || block_latency_max[block] > high + 0.01)
      fail($sformatf("%s: block %0d words leave %.2f to %.2f ns after their clk_rx edge, expected %.2f to %.2f",
                     what, block, block_latency_min[block], block_latency_max[block], low, high));
  endfunction

  task automatic pause_once(int word, int cycles, output bit flywheel);
    int expected = pause_expected(cycles);
    string what = $sformatf("%0d-cycle pause at word %0d", cycles, word);
    realtime delay = cycles * RxPeriod;
    realtime band_low;
    realtime band_high;
    realtime low;
    realtime normal_high;
    realtime timer_high;
    realtime pause_time;
    realtime deadline;
    realtime window_low;
    realtime window_high;
    longint k;
    int lock = lock_count;

    // the block on the line if it has not reached the word yet, else the next
    k = generated_blocks - 1;
    if (line_index - pre_words + 10 > longint'(k) * PeriodWords + word)
      k++;
    wait_line_word(longint'(k) * PeriodWords + word);
    if (!block_latency_min.exists(k - 4)) begin
      fail($sformatf("%s: block %0d not read out before it", what, k - 4));
      return;
    end
    band_low = block_latency_min[k - 4];
    band_high = block_latency_max[k - 4];
    pause_cycles = cycles;
    pause_time = $realtime;
    latency_hold = 1'b1;
    $display("[%0t] pause of %0d cycles at word %0d of block %0d", $realtime, cycles, word, k);

    // any flush bit from here on, since the statuses are checked block by block below
    if (expected != PauseGoesOn) begin
      expect_new_lock = 1'b1;
      flush_clear_before = pause_time;
    end
    if (expected == PauseFlywheel) begin
      los_pending = 1'b1;
      los_earlier = 1'b0;
      los_block = int'(k) - 1;
    end

    wait_core(300);
    expect_register(RegStatus, 32'h3, 32'h1, what);
    expect_register(RegIrqStatus, 32'h1, 32'h0, what);

    // block k+1 of the same window, or three blocks of a new one
    deadline = pause_time + 12.0 * BlockPeriod;
    while (!(!frame_open && lock_count == lock && last_frame >= 2 * k + 3) &&
           !(!frame_open && lock_count > lock && last_frame >= 2 * (lock_first_block + 3) + 1) &&
           $realtime < deadline)
      @(posedge clk_core);
    flywheel = lock_count > lock;
    if ($realtime >= deadline)
      fail($sformatf("%s: neither block %0d nor a new window read out by %.0f ns (%0d locks, last frame %0d)",
                     what, k + 1, deadline, lock_count, last_frame));
    else if (expected == PauseGoesOn && flywheel)
      fail($sformatf("%s: the window starts again at block %0d", what, lock_first_block));
    else if (expected == PauseFlywheel && !flywheel)
      fail($sformatf("%s: the window goes on through block %0d", what, k));
    if (flywheel)
      $display("[%0t] %s: new window at block %0d", $realtime, what, lock_first_block);
    else
      $display("[%0t] %s: the window goes on", $realtime, what);

    // words that leave after the pause are late by up to its length
    low = band_high - 2.0 * core_period;
    normal_high = (band_low + 2.0 * core_period < LatencyLimit ? band_low + 2.0 * core_period : LatencyLimit) + delay;
    timer_high = band_low + 3.0 * core_period < LatencyLimit ? band_low + 3.0 * core_period : LatencyLimit;
    check_block_status(k - 3, 4'b0000, what);
    check_block_latency(k - 3, low, normal_high, what);
    if (!flywheel) begin
      for (longint b = k - 2; b <= k + 1; b++) begin
        check_block_status(b, 4'b0000, what);
        check_block_latency(b, low, normal_high, what);
      end
    end else begin
      longint first = lock_first_block;
      if (generated_blocks - k >= RingBlocks - 1)
        fail($sformatf("%s: send times of block %0d overwritten", what, k));
      else
        check_block_reader(k - 2, pause_reader(k), what);
      check_block_reader(k - 1, ReadByTimer, what);
      for (longint b = k - 2; b <= k - 1; b++)
        check_block_latency(b, low, timer_high, what);
      check_block_absent(k, what);
      check(lock_count == lock + 1, $sformatf("%s: %0d new windows", what, lock_count - lock));
      check(first > k, $sformatf("%s: new window starts at block %0d", what, first));
      for (int f = 0; f < 2; f++)
        if (frame_log.exists(2 * first + f) && (frame_log[2 * first + f] & 4'b1101) != 4'b1000)
          fail($sformatf("%s: frame %0d of the frozen block has status %b", what, 2 * first + f,
                         frame_log[2 * first + f]));
      for (longint b = first + 1; b <= first + 3; b++)
        check_block_status(b, 4'b0000, what);

      // the new window keeps one latency within two core cycles
      window_low = 1.0e18;
      window_high = 0.0;
      for (longint b = first; b <= first + 3; b++)
        if (block_latency_min.exists(b)) begin
          if (block_latency_min[b] < window_low)
            window_low = block_latency_min[b];
          if (block_latency_max[b] > window_high)
            window_high = block_latency_max[b];
        end
      if (window_high > LatencyLimit || window_high - window_low > 2.0 * core_period + 0.01)
        fail($sformatf("%s: new window words leave %.2f to %.2f ns after their clk_rx edge", what,
                       window_low, window_high));
    end

    expect_register(RegStatus, 32'h3, 32'h1, $sformatf("after the %s", what));
    expect_register(RegIrqStatus, 32'h1, 32'h0, $sformatf("after the %s", what));
    expect_new_lock = 1'b0;
    los_pending = 1'b0;
    flush_clear_before = 1.0e18;
    flush_set_after = 1.0e18;
    latency_seen = 1'b0;
    latency_hold = 1'b0;
  endtask

  // Pauses at word 1,000 from 8 to 100 cycles, then 30 cycles near the end of a
  // block, before and after word 2,024. A pause that fails ends the list, since
  // the window may not recover from it.
  task automatic gap_phases();
    int lengths[$] = '{8, 20, 25, 30, 35, 45, 100};
    int words[$];
    int failures_before;
    bit flywheel;

    strict_flush = 1'b1;
    clean_window();
    write_register(RegIrqStatus, 32'hF);

    if (pause_length > 0) begin
      lengths = '{pause_length};
      words = '{pause_word};
    end else if ($test$plusargs("pause_sweep")) begin
      lengths.delete();
      for (int n = 9; n <= 45; n++)
        lengths.push_back(n);
      foreach (lengths[n])
        words.push_back(pause_word);
    end else begin
      foreach (lengths[n])
        words.push_back(1000);
      lengths.push_back(30);
      words.push_back(2000);
      lengths.push_back(30);
      words.push_back(2030);
    end

    foreach (lengths[n]) begin
      failures_before = failures;
      pause_once(words[n], lengths[n], flywheel);
      if (failures > failures_before)
        break;
      pause_outcome[lengths[n]] = flywheel;
    end

    // a longer pause never lets the block go on where a shorter one did not
    if ($test$plusargs("pause_sweep")) begin
      int first_flywheel = 0;
      foreach (pause_outcome[cycles])
        if (pause_outcome[cycles] && first_flywheel == 0)
          first_flywheel = cycles;
        else if (!pause_outcome[cycles] && first_flywheel > 0)
          fail($sformatf("the window goes on after a pause of %0d cycles, but not after %0d", cycles,
                         first_flywheel));
      if (first_flywheel > 0)
        $display("pause sweep: the window first starts again after a pause of %0d cycles", first_flywheel);
    end
  endtask

  // rx_valid falls at a word of a block of a locked, error-free line for a number
  // of cycles. The block is cut and never read out, the two blocks before it leave,
  // the later one with the flush bit and the earlier one with it unless the fall
  // comes after word 2,024, the east edge then stays idle, and the next lock reads
  // out blocks again.
  int fall_word = 1800;
  int fall_cycles = 4000;

  task automatic fall_once(int word, int cycles);
    realtime fall_time;
    realtime return_time;
    realtime quiet_end;
    int k;
    int lock;

    k = generated_blocks;
    wait_line_word(longint'(k) * PeriodWords + word);
    line_on = 1'b0;
    fall_time = $realtime;
    note_loss_of_signal(fall_time, 256 * RxPeriod);
    // the period timer may read out a block before the loss is declared
    flush_clear_before = fall_time;
    latency_hold = 1'b1;
    check(los_block == k - 1, $sformatf("last complete block %0d at a fall in block %0d", los_block, k));
    $display("[%0t] rx_valid low from word %0d of block %0d for %0d cycles", $realtime, word, k, cycles);
    lock = lock_count + 1;

    repeat (cycles) @(negedge clk_rx);
    line_on = 1'b1;
    return_time = $realtime;

    wait_done_by(k - 1, fall_time + 4.0 * BlockPeriod, $sformatf("flush after a fall at word %0d", word));
    // the mark of block k-2 comes with word 2,024 of block k, or never
    check_block_reader(k - 2, word > 2026 ? ReadByStream : word < 2024 ? ReadByTimer : ReadByEither,
                       $sformatf("fall at word %0d", word));
    check_block_reader(k - 1, ReadByTimer, $sformatf("fall at word %0d", word));
    latency_hold = 1'b0;

    // no lock can read out a block before three periods after the line returns
    quiet_end = return_time + 2.5 * BlockPeriod;
    if (lock_count < lock && $realtime + 1000.0 < quiet_end) begin
      wait_core(100);
      expect_quiet = 1'b1;
      while ($realtime < quiet_end)
        @(posedge clk_core);
      expect_quiet = 1'b0;
    end
    wait_lock_done_by(lock, 2, return_time + 10.0 * BlockPeriod, $sformatf("lock after a fall at word %0d", word));
    check_block_absent(k, $sformatf("fall at word %0d", word));
    expect_register(RegStatus, 32'h3, 32'h1, $sformatf("lock after a fall at word %0d", word));
  endtask

  // The pauses, then a fall that the period timer meets before the loss of signal
  // (word 1,857) and one whose loss comes just after the period end (word 1,800).
  // A fall that fails ends the list, since the window may not recover from it.
  task automatic timer_phases();
    int words[$] = '{1857, 1800};
    int failures_before;
    gap_phases();
    foreach (words[n]) begin
      failures_before = failures;
      fall_once(words[n], words[n] == 1857 ? 1250 : 4000);
      if (failures > failures_before)
        break;
    end
  endtask

  // rx_valid low for good late in a block, where the flywheel point or the flush
  // timer meets the read-out cadence, and a pause that delays the next frame A
  // past the flywheel point. Each comes after three blocks of a lock, on a line
  // with 0 to 100 errors a block and at most three in any codeword. Every word of
  // the blocks that leave after it is checked by the monitor.
  task automatic late_losses();
    int first = generated_blocks;
    int words[$];
    words.push_back(1788);
    words.push_back(1818 + int'(random_below(StreamTest, 204)));
    words.push_back(random_below(StreamTest, 2) ? 2035 : 2028);
    plan_light(first + 39);

    wait_lock_done_by(lock_count, 2, $realtime + 3.0 * BlockPeriod, "before the late falls");
    foreach (words[n])
      late_fall(words[n]);
    flywheel_pause(1000, 45);
  endtask

  // the latest delay within a number of core cycles of a lock's earliest word
  function automatic realtime latency_ceiling(realtime earliest, real cycles);
    return earliest + cycles * core_period < LatencyLimit ? earliest + cycles * core_period : LatencyLimit;
  endfunction

  function automatic void check_flush_bit(longint block, bit flush, string what);
    for (int f = 0; f < 2; f++)
      if (!frame_log.exists(2 * block + f))
        fail($sformatf("%s: frame %0d of block %0d not read out", what, 2 * block + f, block));
      else if (frame_log[2 * block + f][2] != flush)
        fail($sformatf("%s: frame %0d of block %0d has status %b, expected the flush bit %b", what,
                       2 * block + f, block, frame_log[2 * block + f], flush));
  endfunction

  task automatic late_fall(int word);
    string what = $sformatf("fall for good at word %0d", word);
    int lock = lock_count;
    int k = generated_blocks;
    realtime band_low = steady_min;
    realtime band_high = steady_max;
    realtime fall_time;

    wait_line_word(longint'(k) * PeriodWords + word);
    line_on = 1'b0;
    fall_time = $realtime;
    note_loss_of_signal(fall_time, 256 * RxPeriod);
    // the period timer may read out a block before the loss is declared
    flush_clear_before = fall_time;
    check(los_block == k - 1, $sformatf("%s: last complete block %0d in block %0d", what, los_block, k));
    $display("[%0t] rx_valid low for good from word %0d of block %0d", $realtime, word, k);

    // the line returns at the first frame A after the loss is declared
    repeat (300) @(negedge clk_rx);
    wait_line_word(longint'(generated_blocks) * PeriodWords - 12);
    line_on = 1'b1;

    wait_done_by(k - 1, fall_time + 4.0 * BlockPeriod, what);
    if (word < 2024 || word > 2026)
      check_flush_bit(k - 2, word < 2024, what);
    check_flush_bit(k - 1, 1'b1, what);
    for (int b = k - 2; b < k; b++)
      check_block_latency(b, band_high - 3.0 * core_period, latency_ceiling(band_low, 3.0), what);
    wait_lock_done_by(lock + 1, 2, fall_time + 12.0 * BlockPeriod, $sformatf("lock after the %s", what));
  endtask

  // The blocks before the pause leave as after a loss. Words of block k-3 that
  // leave after the pause are late by up to its length, while the timer starts
  // the read-outs of blocks k-2 and k-1 on the cadence of the lock.
  task automatic flywheel_pause(int word, int cycles);
    string what = $sformatf("%0d-cycle pause at word %0d", cycles, word);
    realtime delay = cycles * RxPeriod;
    realtime band_low = steady_min;
    realtime band_high = steady_max;
    int k = generated_blocks;

    wait_line_word(longint'(k) * PeriodWords + word);
    pause_cycles = cycles;
    latency_hold = 1'b1;
    expect_new_lock = 1'b1;
    flush_clear_before = $realtime;
    los_pending = 1'b1;
    los_earlier = 1'b0;
    los_block = k - 1;
    $display("[%0t] pause of %0d cycles at word %0d of block %0d", $realtime, cycles, word, k);

    wait_done_by(k - 1, $realtime + 4.0 * BlockPeriod, what);
    check_block_latency(k - 3, band_high - 2.0 * core_period, latency_ceiling(band_low, 2.0) + delay, what);
    for (int b = k - 2; b < k; b++) begin
      check_flush_bit(b, 1'b1, what);
      check_block_latency(b, band_high - 3.0 * core_period, latency_ceiling(band_low, 3.0), what);
    end
    wait_core(500);
    check_block_absent(k, what);

    // nothing leaves before the new window, whose latency band starts afresh
    latency_hold = 1'b0;
  endtask

  // rst_rx_n for 9 clk_rx cycles in the first words of block k, asserted in the
  // middle of core cycle `cycle` counted from the first core edge after the
  // clk_rx edge that puts word 0 on the line. We use only blocks whose clk_rx
  // edges that take word 2039 and word 0 come at least half a nanosecond from a
  // core edge. The period start then falls in the same core cycle of that count
  // on every lock, so consecutive points reach the core in consecutive cycles
  // and one of them meets the period start exactly.
  //
  // Block k-1 is complete only from block k's period start on, so it is either
  // discarded or read out. Block k-2 is complete either way. On an error-free
  // line both leave exactly as sent with status 4.
  task automatic reset_in_cycle(int cycle, output bit kept, output real position);
    realtime word_edge;
    realtime phase;
    int k;
    int lock;
    string what;

    // three blocks of the last lock read out first
    k = generated_blocks;
    if (k < lock_first_block + 4)
      k = int'(lock_first_block) + 4;
    forever begin
      wait_line_word(longint'(k) * PeriodWords);
      @(posedge clk_rx);
      word_edge = $realtime;
      @(posedge clk_core);
      phase = $realtime - word_edge;
      if (phase > RxPeriod - core_period + 0.5 && phase < core_period - 0.5)
        break;
      k++;
    end
    #((cycle + 0.5) * core_period);
    position = ($realtime - word_edge) / RxPeriod;
    what = $sformatf("rx reset in core cycle %0d (word %.2f)", cycle, position);
    rst_rx_n = 1'b0;
    note_loss_of_signal($realtime, 0.0);
    check(los_block == k - 1, $sformatf("%s: last complete block %0d", what, los_block));
    los_earlier = 1'b1;
    $display("[%0t] %s of block %0d", $realtime, what, k);
    #(9.0 * RxPeriod);
    rst_rx_n = 1'b1;
    rx_release_time = $realtime;
    lock = lock_count + 1;

    wait_lock_done_by(lock, 0, word_edge + 10.0 * BlockPeriod, $sformatf("lock after the %s", what));
    check_block_status(k - 2, 4'b0100, what);
    kept = frame_log.exists(2 * longint'(k) - 2) || frame_log.exists(2 * longint'(k) - 1);
    if (kept)
      check_block_status(k - 1, 4'b0100, what);
  endtask

  // One lock for each core cycle from 9 to 20, that is from about word 8 to word
  // 18, or with +reset_sweep from 3 to 26. The sweep must contain the period
  // start, so the block before the reset is discarded at its first points and
  // kept from one point on. A point that fails ends the sweep.
  int reset_first = 9;
  int reset_last = 20;

  task automatic reset_edge_phases();
    int failures_before;
    int points[2] = '{0, 0};
    string outcomes = "";
    real position;
    bit kept;
    bit swept = 1'b1;

    strict_flush = 1'b1;
    clean_window();
    for (int cycle = reset_first; cycle <= reset_last; cycle++) begin
      failures_before = failures;
      reset_in_cycle(cycle, kept, position);
      check(kept || points[1] == 0,
            $sformatf("rx reset in core cycle %0d discarded the block that earlier points kept", cycle));
      points[kept]++;
      outcomes = {outcomes, $sformatf(" %.2f:%s", position, kept ? string'("kept") : string'("discarded"))};
      if (failures > failures_before) begin
        swept = 1'b0;
        break;
      end
    end
    wait_lock_done_by(lock_count, 2, $realtime + 6.0 * BlockPeriod, "lock after the last rx reset");
    $display("rx reset sweep, block before the reset at word%s", outcomes);
    $display("rx reset sweep: %0d points discarded the block before the reset, %0d kept it", points[0],
             points[1]);
    if (swept)
      check(points[0] > 0 && points[1] > 0, "rx reset sweep does not contain the period start");
  endtask

  // One wrong line bit, the least significant bit of the MFAS byte, in frame A of
  // one block and in frame B of the block four later. The lock holds and the window
  // goes on.
  task automatic mfas_phases();
    int first = generated_blocks + 1;
    int last = first + 6;
    int lock = lock_count;
    mfas_wrong[2 * first] = 1'b1;
    mfas_wrong[2 * (first + 4) + 1] = 1'b1;
    $display("MFAS errors in frames %0d and %0d", 2 * first, 2 * (first + 4) + 1);
    wait_done_by(last, $realtime + 12.0 * BlockPeriod, "MFAS errors");
    check(lock_count == lock, $sformatf("%0d windows on a line with two MFAS errors", lock_count - lock + 1));
    for (int b = first - 2; b <= last; b++)
      check_block_status(b, 4'b0000, "MFAS errors");
    expect_register(RegStatus, 32'h3, 32'h1, "MFAS errors");
  endtask

  // ITERATIONS bits 3:0 read every 200 core cycles under three loads in turn, each
  // on load_periods blocks: 275 errors a block with at most three in any codeword,
  // 237 errors a block packed into two small regions, and random errors at the
  // design BER. With the window full every read must show four passes.
  int load_periods = 12;

  // errors in each column of the block planned last, which share codeword r with
  // row r of the next block
  int column_errors[Size];

  function automatic void plan_spread(int block, int count = 275);
    int rows[Size];
    int columns[Size];
    bit used[int];
    int placed = 0;
    rows = '{default: 0};
    columns = '{default: 0};
    while (placed < count) begin
      int r = int'(random_below(StreamTest, Size));
      int c = int'(random_below(StreamTest, Size));
      if (is_fill(r, c) || used.exists(r * Size + c) || rows[r] + column_errors[r] >= 3 || columns[c] >= 3)
        continue;
      add_error(block, r, c);
      used[r * Size + c] = 1'b1;
      rows[r]++;
      columns[c]++;
      placed++;
    end
    column_errors = columns;
  endfunction

  // Blocks up to `last` with 0 to 100 errors each and at most three in any
  // codeword, following on from the blocks planned before if none is on the line yet
  int light_next = 0;

  function automatic void plan_light(int last);
    if (light_next < generated_blocks) begin
      light_next = generated_blocks;
      column_errors = '{default: 0};
    end
    for (; light_next <= last; light_next++)
      plan_spread(light_next, int'(random_below(StreamTest, 101)));
  endfunction

  function automatic void shuffle(ref int order[$], input int length);
    order = {};
    for (int n = 0; n < length; n++)
      order.push_back(n);
    for (int n = length - 1; n > 0; n--) begin
      int m = int'(random_below(StreamTest, n + 1));
      int held = order[n];
      order[n] = order[m];
      order[m] = held;
    end
  endfunction

  // 144 errors in the 3 x 3 tiles of rows 96 to 143 and columns 191 to 238, and 93
  // in 31 of the rows 288 to 319 of the 31 check columns. Each region row and column
  // holds exactly three, in random order.
  function automatic void plan_packed(int block);
    int first_rows[2] = '{96, 288};
    int first_columns[2] = '{191, 479};
    int heights[2] = '{48, 32};
    int widths[2] = '{48, 31};
    for (int region = 0; region < 2; region++) begin
      int rows[$];
      int columns[$];
      int width = widths[region];
      shuffle(rows, heights[region]);
      shuffle(columns, width);
      for (int j = 0; j < width; j++)
        for (int t = 0; t < 3; t++)
          add_error(block, first_rows[region] + rows[j],
                    first_columns[region] + columns[(j + t * (width / 3)) % width]);
    end
  endfunction

  // 74 to 226 errors at random in one 48 x 48 region of the information columns
  // and in a 32-row band of the check columns, at most three in any codeword.
  // Each codeword of such a row commits three newest flips in consecutive cycles.
  // Decoder 1 reaches the region late in its first pass, in column strips that
  // come early in the column pass.
  localparam int RegionSize = 48;
  localparam int RegionFirstRow = 160;
  localparam int BandRows = 32;
  localparam int CheckColumns = Size - InformationColumns;
  localparam int ClusterCells = RegionSize * RegionSize + BandRows * CheckColumns;

  int cell_row[ClusterCells];
  int cell_column[ClusterCells];
  bit cell_used[ClusterCells];
  int row_errors[Size];
  int next_column_errors[Size];

  function automatic bit cell_open(int n);
    return !cell_used[n] && !is_fill(cell_row[n], cell_column[n]) &&
           row_errors[cell_row[n]] + column_errors[cell_row[n]] < 3 && next_column_errors[cell_column[n]] < 3;
  endfunction

  function automatic int plan_clustered(int block);
    int region_row = RegionFirstRow + int'(random_below(StreamTest, Size - RegionSize - RegionFirstRow + 1));
    int region_column = int'(random_below(StreamTest, region_row / 2 - 28));
    int band_row = int'(random_below(StreamTest, Size - BandRows + 1));
    int target = 74 + int'(random_below(StreamTest, 153));
    int placed = 0;
    row_errors = '{default: 0};
    next_column_errors = '{default: 0};
    cell_used = '{default: 0};

    for (int n = 0; n < ClusterCells; n++) begin
      int m = n - RegionSize * RegionSize;
      cell_row[n] = (m < 0) ? region_row + n / RegionSize : band_row + m / CheckColumns;
      cell_column[n] = (m < 0) ? region_column + n % RegionSize : InformationColumns + m % CheckColumns;
    end

    // each error at a cell that keeps every codeword at three, drawn at random
    // and from the list of open cells once few are left
    while (placed < target) begin
      int pick = -1;
      for (int attempt = 0; attempt < 64 && pick < 0; attempt++) begin
        int n = int'(random_below(StreamTest, ClusterCells));
        if (cell_open(n))
          pick = n;
      end
      if (pick < 0) begin
        int open_cells[$];
        for (int n = 0; n < ClusterCells; n++)
          if (cell_open(n))
            open_cells.push_back(n);
        if (open_cells.size() == 0)
          break;
        pick = open_cells[random_below(StreamTest, open_cells.size())];
      end
      cell_used[pick] = 1'b1;
      add_error(block, cell_row[pick], cell_column[pick]);
      row_errors[cell_row[pick]]++;
      next_column_errors[cell_column[pick]]++;
      placed++;
    end
    column_errors = next_column_errors;
    return placed;
  endfunction

  function automatic bit received_bit(longint k, int row, int column);
    int place = bit_place[row][column];
    int index;
    if (place < 0)
      return 1'b0;
    index = ring_index(2 * k + place / 128 / FrameWords, (place / 128) % FrameWords);
    return clean_word[index][127 - place % 128] ^ error_word[index][127 - place % 128];
  endfunction

  // Set 0 of a lock holds the rows of its first block and zero columns, so its
  // codewords decode onto the block before, which the window never received.
  // Such a result is dropped in every pass, and nothing commits into set 0.
  function automatic int set_zero_drops(longint block);
    int drops = 0;
    for (int r = 0; r < Size; r++) begin
      bit [30:0] syndrome = '0;
      int flips[$];
      for (int c = 0; c < Size; c++)
        if (received_bit(block, r, c))
          syndrome ^= contribution[Size + c];
      if (syndrome == 0 || !decode(syndrome, flips))
        continue;
      foreach (flips[n])
        if (flips[n] < Size || (r == FillRow && flips[n] - Size >= FillFirst && flips[n] - Size <= FillLast)) begin
          drops++;
          break;
        end
    end
    return drops;
  endfunction

  task automatic read_passes(realtime checked_from, realtime checked_until, string what);
    realtime next_read = $realtime;
    bit [31:0] value;
    int reads = 0;
    int short_reads = 0;
    while ($realtime < checked_until) begin
      while ($realtime < next_read)
        @(posedge clk_core);
      next_read += 200.0 * core_period;
      read_register(RegIterations, value);
      if ($realtime > checked_from) begin
        reads++;
        if (value[3:0] != 4) begin
          short_reads++;
          fail($sformatf("%s: ITERATIONS reads %h while block %0d is read out", what, value, frame_number / 2));
        end
      end
    end
    read_register(RegDroppedResults, value);
    $display("%s: %0d of %0d ITERATIONS reads with fewer than four passes, DROPPED_RESULTS %0d", what,
             short_reads, reads, value);
    check(reads > 0, $sformatf("%s: no ITERATIONS read with a full window", what));
  endtask

  // the three loads on the blocks from first on, then a clean line
  function automatic void plan_loads(int first, string kind);
    int blocks = (kind == "all") ? 3 * load_periods : load_periods;
    for (int n = 0; n < blocks; n++) begin
      string this_kind = (kind != "all") ? kind : (n < load_periods) ? "spread" :
                         (n < 2 * load_periods) ? "packed" : "random";
      case (this_kind)
        "random": planned_ber[first + n] = DesignBer;
        "spread": plan_spread(first + n);
        "packed": plan_packed(first + n);
        default: fail($sformatf("unknown error kind %s", this_kind));
      endcase
    end
    for (int n = blocks; n < blocks + 8; n++)
      planned_ber[first + n] = 0.0;
  endfunction

  // A loss of signal, then a new lock with clustered errors in every block from the
  // one before its first, for at least `periods` periods with a full window.
  // Nothing commits into set 0, so with four passes in each of the two periods
  // that decode it DROPPED_RESULTS grows by eight times the results it drops.
  int clustered_periods = 4;

  task automatic clustered_phase(int periods);
    int lock = lock_count + 1;
    int first;
    int last;
    int drops;
    int fewest = 1 << 30;
    int most = 0;
    bit [31:0] dropped;
    bit [31:0] value;
    realtime start;

    // the line returns at the first frame A after the loss is declared
    line_on = 1'b0;
    note_loss_of_signal($realtime, 256 * RxPeriod);
    repeat (300) @(negedge clk_rx);
    first = generated_blocks;
    last = first + periods + 6;
    column_errors = '{default: 0};
    for (int b = first; b <= last; b++) begin
      int placed = plan_clustered(b);
      fewest = placed < fewest ? placed : fewest;
      most = placed > most ? placed : most;
    end
    $display("clustered errors on blocks %0d to %0d, %0d to %0d a block", first, last, fewest, most);
    wait_line_word(longint'(first) * PeriodWords - 12);
    line_on = 1'b1;
    wait_done_by(los_block, $realtime + 4.0 * BlockPeriod, "loss before the clustered load");
    read_register(RegDroppedResults, dropped);

    wait_block_start(0, start, lock);
    check(lock_first_block > first && lock_first_block <= first + 3,
          $sformatf("clustered load: lock at block %0d, errors from block %0d", lock_first_block, first));
    drops = set_zero_drops(lock_first_block);
    read_register(RegDroppedResults, value);
    $display("clustered load: set 0 drops %0d results a pass, DROPPED_RESULTS grew by %0d", drops,
             value - dropped);
    check(value - dropped == 8 * drops,
          $sformatf("clustered load: DROPPED_RESULTS grew by %0d over the periods that decode set 0, four passes drop %0d",
                    value - dropped, 8 * drops));

    // block n is the newest one in period n + 1, whose count shows from the start
    // of period n + 2, when block n - 1 is read out
    read_passes(start, start + periods * BlockPeriod + 400.0 * core_period, "clustered load");
    read_register(RegIterations, value);
    check(value[11:8] == 4, $sformatf("clustered load: ITERATIONS reads %h at the end", value));
    wait_done_by(lock_first_block + periods - 1, $realtime + BlockPeriod, "clustered load");
    for (longint b = lock_first_block + 1; b < lock_first_block + periods; b++)
      for (int f = 0; f < 2; f++)
        if (!frame_exact.exists(2 * b + f) || !frame_exact[2 * b + f])
          fail($sformatf("clustered load: frame %0d of block %0d not read out corrected", 2 * b + f, b));
    check(lock_count == lock, "clustered load: a new window at load");
  endtask

  task automatic iteration_phases(string kind);
    int first = generated_blocks + 1;
    int blocks = (kind == "all") ? 3 * load_periods : load_periods;
    int lock = lock_count;
    if (kind == "clustered") begin
      clustered_phase(load_periods);
      return;
    end
    plan_loads(first, kind);
    $display("%s errors on blocks %0d to %0d", kind, first, first + blocks - 1);
    // every read while the window holds a loaded block
    read_passes($realtime, $realtime + (blocks + 3) * BlockPeriod, $sformatf("%s load", kind));
    check(lock_count == lock, "a new window at load");
    if (kind == "all")
      clustered_phase(clustered_periods);
  endtask

  // ------------------------------------------------------------------
  // Gaps with missing words
  // ------------------------------------------------------------------

  // Block k-2's read-out is marked by line word 2,024 of block k (2,025 too
  // at a nonzero bit offset). When a gap holds that word and the line is
  // still stopped as word 0 of block k-2 leaves, the block must carry the flush
  // bit. A line back well before then must have let the mark through, so the
  // bit is clear. In between, the mark may still be on its way through the
  // FIFO and the framer, and either is taken.
  localparam real MarkPathCycles = 24.0;

  function automatic void check_gap_flush(longint k, int word, int cycles, string what);
    longint frame = 2 * (k - 2);
    int last_mark_word = 2024 + (slip != 0 ? 1 : 0);
    realtime line_back = gap_time + cycles * RxPeriod;
    bit holds_mark = word <= last_mark_word && word + cycles - 1 >= 2024;
    if (!holds_mark || !frame_time.exists(frame)) begin
      check_flush_bit(k - 2, 1'b0, what);
      return;
    end
    $display("%s: holds the read-out mark, line back %.1f ns %s word 0 of block %0d, status %b", what,
             line_back > frame_time[frame] ? line_back - frame_time[frame] : frame_time[frame] - line_back,
             line_back > frame_time[frame] ? "after" : "before", k - 2, frame_log[frame]);
    if (line_back > frame_time[frame])
      check_flush_bit(k - 2, 1'b1, what);
    else if (line_back < frame_time[frame] - MarkPathCycles * core_period)
      check_flush_bit(k - 2, 1'b0, what);
    else if (!frame_log.exists(frame + 1))
      fail($sformatf("%s: frame %0d of block %0d not read out", what, frame + 1, k - 2));
    else if (frame_log[frame + 1] != frame_log[frame])
      fail($sformatf("%s: frames of block %0d have status %b and %b", what, k - 2, frame_log[frame],
                     frame_log[frame + 1]));
  endfunction

  // rx_valid low for a number of cycles from a word of block k of a locked line,
  // with the words of those cycles lost. The framer counts on, so its frame
  // alignment signals come early from then on and the fifth errored frame ends
  // the lock. A gap of up to about 20 words lets block k go on, and the words
  // received before the gap keep the latency of the lock.
  task automatic gap_once(int cycles, int word, int settle);
    string what = $sformatf("%0d-cycle gap at word %0d", cycles, word);
    int lock = lock_count;
    int k = generated_blocks;
    realtime band_low = steady_min;
    realtime band_high = steady_max;
    realtime deadline;
    realtime lost_time;
    longint lost_frame;
    longint last_block;
    longint last_seen = -1;
    bit goes_on;

    // block k and later no longer follow the line, and block k-1 has its columns decoded with them
    for (int b = k; b < k + 4; b++)
      set_mode(b, ModeLoose);
    block_flag_allowed[(k - 1) % RingBlocks] = 1'b1;

    wait_line_word(longint'(k) * PeriodWords + word);
    line_on = 1'b0;
    gap_time = $realtime;
    gap_word = longint'(k) * PeriodWords + word;
    gap_length = cycles;
    gap_aligned = 1'b1;
    before_gap_words = '{0, 0};
    after_gap_high = 0.0;
    expect_new_lock = 1'b1;
    flush_clear_before = gap_time;
    $display("[%0t] rx_valid low for %0d cycles from word %0d of block %0d, the words lost", $realtime,
             cycles, word, k);
    repeat (cycles) @(negedge clk_rx);
    line_on = 1'b1;

    // four errored frames hold the lock, the fifth ends it at its word 0
    lost_frame = (gap_word + FrameWords - 1) / FrameWords + 4;
    // At a nonzero bit offset a gap from word 1 cuts word 0 of frame A, which
    // takes its last bits from after the gap, and the frame is errored when
    // that cuts its alignment signal.
    if (slip != 0 && gap_word % FrameWords == 1) begin
      bit [127:0] low_mask = (128'd1 << slip) - 128'd1;
      bit [127:0] cut = (line_frame_word(gap_word - 1) & ~low_mask) | (line_frame_word(gap_word - 1 + cycles) & low_mask);
      int fas_wrong = $countones(cut[127:80] ^ 48'hF6F6F6282828);
      bit mfas_wrong = cut[72] != line_frame_word(gap_word - 1)[72];
      $display("%s: word 0 of frame %0d straddles it, %0d FAS bits wrong, MFAS bit 0 %s", what,
               (gap_word - 1) / FrameWords, fas_wrong, mfas_wrong ? "wrong" : "right");
      if (fas_wrong > 3 || mfas_wrong)
        lost_frame--;
    end
    last_block = lost_frame / 2 - 1;
    wait_line_word(lost_frame * FrameWords + cycles - 150);
    expect_register(RegStatus, 32'h3, 32'h1, $sformatf("%s, four errored frames", what));
    expect_register(RegIrqStatus, 32'h1, 32'h0, $sformatf("%s, four errored frames", what));
    wait_line_word(lost_frame * FrameWords + cycles);
    lost_time = $realtime;
    flush_set_after = lost_time + 600.0;
    wait_core(100);
    expect_register(RegStatus, 32'h3, 32'h0, $sformatf("%s, fifth errored frame", what));
    expect_register(RegIrqStatus, 32'h1, 32'h1, $sformatf("%s, fifth errored frame", what));
    write_register(RegIrqStatus, 32'h3);

    // the frame found again, and `settle` blocks after the frozen one
    deadline = gap_time + 14.0 * BlockPeriod;
    while (!(lock_count > lock && !gap_aligned && !frame_open && last_frame >= 2 * (lock_first_block + settle) + 1) &&
           $realtime < deadline)
      @(posedge clk_core);
    if ($realtime >= deadline) begin
      fail($sformatf("%s: no new lock with %0d blocks read out by %.0f ns (%0d locks, last frame %0d)", what,
                     settle + 1, deadline, lock_count, last_frame));
      return;
    end
    expect_register(RegStatus, 32'h3, 32'h1, $sformatf("lock after the %s", what));
    expect_register(RegIrqStatus, 32'h3, 32'h2, $sformatf("lock after the %s", what));
    write_register(RegIrqStatus, 32'h3);

    // block k goes on, or is dropped with the blocks before it read out as after a loss
    goes_on = frame_log.exists(2 * longint'(k));
    for (longint frame = 2 * longint'(k); frame < 2 * longint'(k) + 8; frame++)
      if (frame_log.exists(frame))
        last_seen = frame;
    check_flush_bit(k - 3, 1'b0, what);
    if (goes_on) begin
      $display("%s: block %0d goes on, frames up to %0d read out before the lock ends", what, k, last_seen);
      check_gap_flush(k, word, cycles, what);
      check_flush_bit(k - 1, 1'b0, what);
      check(last_seen == 2 * last_block + 1 || (lost_frame % 2 == 0 && last_seen == 2 * last_block - 1),
            $sformatf("%s: lock lost at frame %0d, last frame read out %0d", what, lost_frame, last_seen));
    end else begin
      $display("%s: block %0d dropped", what, k);
      check(cycles >= 10, $sformatf("%s: block %0d dropped", what, k));
      check_flush_bit(k - 1, 1'b1, what);
      check(last_seen <= 2 * last_block + 1,
            $sformatf("%s: lock lost at frame %0d, frame %0d read out", what, lost_frame, last_seen));
    end

    // every word received before the gap keeps the latency of the lock
    $display("%s: the lock's words before it leave %.2f to %.2f ns after their clk_rx edge", what, band_low,
             band_high);
    for (int flush = 0; flush < 2; flush++)
      if (before_gap_words[flush] > 0) begin
        real cycles_allowed = flush ? 3.0 : 2.0;
        $display("%s: %0d words received before it leave after it%s, %.2f to %.2f ns after their clk_rx edge",
                 what, before_gap_words[flush], flush ? string'(" with the flush bit") : string'(""), before_gap_low[flush],
                 before_gap_high[flush]);
        if (before_gap_high[flush] > latency_ceiling(band_low, cycles_allowed) + 0.01 ||
            before_gap_low[flush] < band_high - cycles_allowed * core_period - 0.01)
          fail($sformatf("%s: words received before it leave %.2f to %.2f ns after their clk_rx edge, expected %.2f to %.2f",
                         what, before_gap_low[flush], before_gap_high[flush],
                         band_high - cycles_allowed * core_period, latency_ceiling(band_low, cycles_allowed)));
      end
    check(before_gap_words[0] > 0, $sformatf("%s: no word received before it left after it", what));
    if (after_gap_high > 0.0)
      $display("%s: words received after it leave up to %.2f ns after their clk_rx edge", what, after_gap_high);
  endtask

  // Gaps of 1, 2, 6, 12 and 18 cycles and one more, in random order, each at a
  // word from the seed, on a line with 0 to 100 errors a block and at most three
  // in any codeword. The first comes after four blocks of lock `lock`. The next
  // gap starts once the new lock has read out two blocks, because the blocks
  // before it are still checked whole, and only the last gap waits for four.
  int gap_cycles = 0;
  int gap_at = 0;

  task automatic lost_words_phases(int lock);
    int lengths[$] = '{1, 2, 6, 12, 18};
    int order[$];
    // gaps at the edges of a block, as first word and length: ending at the
    // read-out mark (frame word 2,024 of block k, which is line word 2,024, or
    // 2,025 at a nonzero bit offset) or holding it, one more of those drawn
    // from the seed, and from word 1, which holds back word 0 of block k
    int mark_words[$] = '{2020, 2019, 2025, 2010, 1, 1};
    int mark_lengths[$] = '{1, 4, 7, 18, 6, 18};
    int mark_length = 1 + int'(random_below(StreamTest, 18));

    mark_lengths.push_back(mark_length);
    mark_words.push_back(2018 + int'(random_below(StreamTest, 8)) - mark_length + 1);
    lengths.push_back(1 + int'(random_below(StreamTest, 18)));
    if (gap_cycles > 0) begin
      lengths = '{gap_cycles};
      mark_lengths = '{};
    end
    shuffle(order, lengths.size());
    plan_light(generated_blocks + 16 * (lengths.size() + mark_lengths.size()) + 8);

    wait_lock_done_by(lock, 3, $realtime + 10.0 * BlockPeriod, "before the gaps");
    write_register(RegIrqStatus, 32'hF);
    foreach (order[n]) begin
      int word;
      // a gap from word 1,021 puts the FAS of frame B into the word that straddles it
      do
        word = 40 + int'(random_below(StreamTest, 1941));
      while (word == FrameWords + 1);
      if (gap_at > 0)
        word = gap_at;
      gap_once(lengths[order[n]], word, n == order.size() - 1 && mark_lengths.size() == 0 ? 3 : 1);
      if (gap_aligned)
        return;
    end

    foreach (mark_lengths[n]) begin
      gap_once(mark_lengths[n], mark_words[n], n == mark_lengths.size() - 1 ? 3 : 1);
      if (gap_aligned)
        return;
    end
  endtask

  task automatic test_lost_words();
    realtime start;
    flush_latency = 1'b1;
    plan_light(119);
    start_line_and_reset();
    wait_block_start(0, start);
    lost_words_phases(lock_count);
  endtask

  // the added phases alone, from a lock on an error-free line
  string error_kind = "all";

  task automatic test_alone();
    realtime start;
    line_ber = 0.0;
    start_line_and_reset();
    wait_block_start(2, start);
    case (test_name)
      "gap": gap_phases();
      "fall":
        if ($test$plusargs("sweep")) begin
          for (int word = 1796; word <= 1806; word++) begin
            int failures_before = failures;
            fall_once(word, fall_cycles);
            if (failures > failures_before)
              break;
          end
        end else begin
          fall_once(fall_word, fall_cycles);
        end
      "reset_edge": reset_edge_phases();
      "mfas": mfas_phases();
      "iterations": iteration_phases(error_kind);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // the frame that ends the second lock of the frame run (+second_loss)
  longint second_loss_frame = 40;

  // Frames with more than 3 of the 48 FAS bits wrong are errored, and the fifth
  // errored frame in a row ends the lock at its word 0. A loss at word 0 of a frame A
  // comes before the period start, so the block before it may be dropped as well.
  task automatic lose_frame(longint frame);
    realtime lost_time;
    int lost_block;

    while (!(line_index - pre_words > (frame - 1) * FrameWords + 100))
      @(posedge clk_rx);
    expect_register(RegStatus, 32'h3, 32'h1, $sformatf("four errored frames before frame %0d", frame));
    expect_register(RegIrqStatus, 32'h1, 32'h0, $sformatf("four errored frames before frame %0d", frame));
    check(irq == 1'b0, "irq high before the loss of frame");

    // the fifth loses it
    while (!(line_index - pre_words > frame * FrameWords))
      @(posedge clk_rx);
    lost_time = $realtime;
    lost_block = last_complete_block;
    check(lost_block == frame / 2 - 1, $sformatf("last complete block %0d at the loss of frame", lost_block));
    // the first frame of the lock before may still be on its way out
    while (expect_new_lock && $realtime < lost_time + 1000.0)
      @(posedge clk_core);
    note_loss_of_signal(lost_time, 0.0);
    los_block = lost_block;
    los_earlier = frame % 2 == 0;
    wait_core(100);
    expect_register(RegStatus, 32'h1, 32'h0, $sformatf("loss of frame at frame %0d", frame));
    expect_register(RegIrqStatus, 32'h1, 32'h1, $sformatf("loss of frame at frame %0d", frame));
    check(irq == 1'b1, "irq low with lock_lost enabled");
    write_register(RegIrqStatus, 32'h3);

    // two frames later the frame is found again on the running line
    while (!(line_index - pre_words > (frame + 3) * FrameWords))
      @(posedge clk_rx);
    expect_register(RegStatus, 32'h1, 32'h1, $sformatf("re-lock after frame %0d", frame));
    expect_register(RegIrqStatus, 32'h3, 32'h2, $sformatf("re-lock after frame %0d", frame));
    expect_register(RegIterations, 32'hF00, 32'hF00, $sformatf("re-lock after frame %0d", frame));
    write_register(RegIrqStatus, 32'h2);
  endtask

  // four errored frames ahead of frame, which is the fifth
  function automatic void plan_lost_frame(longint frame);
    int unsigned wrong[5] = '{4, 48, 6, 17, 4};
    for (int n = 0; n < 5; n++)
      fas_wrong[frame - 4 + n] = wrong[n];
  endfunction

  // The first loss comes at a frame B. The second comes at a frame A, where the next
  // block has been announced to the block input, while the first block after the
  // re-lock is read out.
  task automatic test_frame();
    realtime start;
    int unsigned held_frames[$] = '{6, 7, 8, 9, 11, 12, 13, 14};
    int unsigned held_wrong[$] = '{4, 48, 5, 4, 4, 10, 48, 4};

    foreach (held_frames[n])
      fas_wrong[held_frames[n]] = held_wrong[n];
    for (int frame = 15; frame <= 22; frame++)
      fas_wrong[frame] = 3;
    fas_wrong[10] = 3;
    plan_lost_frame(27);
    plan_lost_frame(second_loss_frame);
    // one wrong bit in the second FAS fails the first candidate, so the lock starts at block 2
    fas_wrong[1] = 1;
    line_ber = 1.0e-4;
    start_line_and_reset();
    write_register(RegIrqEnable, 32'h1);
    wait_block_start(0, start);
    check(lock_first_block == 2, $sformatf("first lock at block %0d, expected 2", lock_first_block));
    write_register(RegIrqStatus, 32'h2);
    lose_frame(27);
    lose_frame(second_loss_frame);
    wait_block_start(1, start, 3);
    expect_register(RegStatus, 32'h3, 32'h1, "third lock");
    check_block_counters("third lock");
  endtask

  function automatic void set_mode(int block, int mode);
    planned_mode[block] = mode;
    if (block < generated_blocks)
      block_mode[block % RingBlocks] = mode;
  endfunction

  // register port: map, responses, strobes, W1C, interrupt and requests that meet
  task automatic test_axi();
    bit [31:0] value;
    bit [1:0] response;
    bit [31:0] first;
    bit [31:0] second;
    realtime start;
    int disable_block;
    bit [31:0] iterations;
    bit [7:0] read_only[5] = '{RegId, RegStatus, RegCorrectedBits, RegIterations, RegBlocks};

    line_ber = 1.0e-4;
    start_line_and_reset();
    check_reset_values("after reset");

    // unmapped addresses
    for (int address = 8'h2C; address < 256; address += 4) begin
      axi_read(8'(address), value, response);
      check(response == RespSlverr && value == 0,
            $sformatf("read of unmapped %h gave %h (%b)", address, value, response));
      if (address % 32 == 12) begin
        axi_write(8'(address), 32'hFFFF_FFFF, 4'hF, response);
        check(response == RespSlverr, $sformatf("write of unmapped %h answered %b", address, response));
      end
    end
    expect_register(RegControl, 32'h3, 32'h1, "after unmapped writes");
    expect_register(RegIrqEnable, 32'hF, 32'h0, "after unmapped writes");

    // read-only registers ignore writes
    foreach (read_only[n]) begin
      axi_write(read_only[n], 32'h0000_0000, 4'hF, response);
      check(response == RespOkay, $sformatf("write of read-only %h answered %b", read_only[n], response));
    end
    expect_register(RegId, '1, IdValue, "after writes to read-only registers");
    expect_register(RegIterations, 32'hF00, 32'hF00, "after writes to read-only registers");

    // byte strobes
    axi_write(RegIrqEnable, 32'hF, 4'hE, response);
    expect_register(RegIrqEnable, 32'hF, 32'h0, "write without byte 0");
    axi_write(RegIrqEnable, 32'h9, 4'h1, response);
    expect_register(RegIrqEnable, 32'hF, 32'h9, "write of byte 0");
    axi_write(RegIrqEnable, 32'h0, 4'h0, response);
    expect_register(RegIrqEnable, 32'hF, 32'h9, "write with no strobe");

    // write and read in the same cycle: the write first
    begin
      bit [1:0] write_response;
      bit [1:0] read_response;
      axi_transfer(1'b1, RegIrqEnable, 32'h6, 4'hF, 0, 0, 1'b1, RegIrqEnable, 0, 0, 1'b0, write_response,
                   value, read_response);
      check(read_edge > response_edge, "read accepted before the write that met it was answered");
      check(value[3:0] == 4'h6, $sformatf("read that met a write returned %h", value));
    end

    // address before data, and data before address
    axi_write(RegIrqEnable, 32'h3, 4'hF, response, 0, 3);
    expect_register(RegIrqEnable, 32'hF, 32'h3, "address before data");
    axi_write(RegIrqEnable, 32'hC, 4'hF, response, 3, 0);
    expect_register(RegIrqEnable, 32'hF, 32'hC, "data before address");
    write_register(RegIrqEnable, 32'h0);

    // lock, W1C and the interrupt level
    wait_block_start(0, start);
    expect_register(RegIrqStatus, 32'hF, 32'h2, "after lock");
    check(irq == 1'b0, "irq high with nothing enabled");
    write_register(RegIrqEnable, 32'h2);
    wait_core(4);
    check(irq == 1'b1, "irq low with lock_gained enabled");
    write_register(RegIrqStatus, 32'h1);
    expect_register(RegIrqStatus, 32'h2, 32'h2, "W1C of another bit");
    write_register(RegIrqStatus, 32'h0);
    expect_register(RegIrqStatus, 32'h2, 32'h2, "W1C of no bit");
    write_register(RegIrqEnable, 32'h0);
    wait_core(4);
    check(irq == 1'b0, "irq high after its enable was cleared");
    write_register(RegIrqEnable, 32'h2);
    write_register(RegIrqStatus, 32'h2);
    wait_core(4);
    check(irq == 1'b0, "irq high after IRQ_STATUS was cleared");
    expect_register(RegIrqStatus, 32'h2, 32'h0, "after W1C");

    // counters while they count, then counter_clear
    read_register(RegBlocks, first);
    wait_block_start(1, start);
    read_register(RegBlocks, second);
    check(second >= first, "BLOCKS went back");
    check_block_counters("while counting");
    write_register(RegControl, 32'h3);
    expect_register(RegControl, 32'h3, 32'h1, "counter_clear reads 0");
    read_register(RegBlocks, value);
    check(value <= 1, $sformatf("BLOCKS reads %0d after counter_clear", value));
    expect_register(RegIterations, 32'hF00, 32'hF00, "after counter_clear");
    blocks_started = (frame_open || last_frame % 2 == 0) ? 1 : 0;
    blocks_done = 0;
    flagged_started = 0;
    flagged_done = 0;
    check_block_counters("after counter_clear");

    // decode_enable low: frames pass uncorrected, counters other than BLOCKS stop
    disable_block = generated_blocks + 1;
    $display("decoding disabled around blocks %0d to %0d", disable_block - 1, disable_block);
    // block k is decoded while blocks k+1 and k+2 arrive
    set_mode(disable_block - 2, ModeLoose);
    set_mode(disable_block - 1, ModePass);
    set_mode(disable_block, ModePass);
    set_mode(disable_block + 1, ModeLoose);
    while (!(line_index - pre_words > longint'(disable_block) * PeriodWords - 300))
      @(posedge clk_rx);
    write_register(RegControl, 32'h0);
    read_register(RegCorrectedBits, first);
    read_register(RegIterations, iterations);
    check(iterations[3:0] == 4, $sformatf("ITERATIONS reads %h before decoding is disabled", iterations));
    while (!(line_index - pre_words > longint'(disable_block + 3) * PeriodWords + 300))
      @(posedge clk_rx);
    read_register(RegCorrectedBits, second);
    check(first == second,
          $sformatf("CORRECTED_BITS moved from %0d to %0d with decoding disabled", first, second));
    // periods without decoding leave the last count in place
    expect_register(RegIterations, 32'hF0F, iterations, "after three periods with decoding disabled");
    write_register(RegControl, 32'h1);
    wait_block_done(disable_block);
    read_register(RegBlocks, value);
    check(value >= 4, $sformatf("BLOCKS reads %0d, it should count with decoding disabled", value));

    test_clear_meets_event();
  endtask

  // Every block of a line at a high BER is flagged uncorrectable. Its event sets
  // IRQ_STATUS.uncorrectable at the first clk_axi edge after a fixed number of core
  // cycles from the block's first frame start. The bench learns that number from
  // events that it sees on irq, then aims clears at the predicted event edge.
  realtime event_frames[$];
  realtime event_rises[$];

  function automatic realtime axi_edge_from(realtime t);
    real edges = (t - last_axi_rise_time) / (2.0 * core_period);
    return last_axi_rise_time + $ceil(edges - 1.0e-6) * 2.0 * core_period;
  endfunction

  // earliest and latest event edge that the learned delays allow for a frame start
  function automatic void event_window(realtime frame, output realtime earliest, output realtime latest);
    earliest = -1.0;
    latest = -1.0;
    for (int cycles = 0; cycles < 400; cycles++) begin
      bit consistent = 1'b1;
      foreach (event_frames[n])
        if (axi_edge_from(event_frames[n] + cycles * core_period) != event_rises[n])
          consistent = 1'b0;
      if (consistent) begin
        realtime candidate = axi_edge_from(frame + cycles * core_period);
        if (earliest < 0.0 || candidate < earliest)
          earliest = candidate;
        if (candidate > latest)
          latest = candidate;
      end
    end
  endfunction

  function automatic realtime block_spacing(realtime first, realtime last);
    // a real-to-int cast already rounds to the nearest integer
    int blocks = int'((last - first) / (PeriodWords * RxPeriod));
    return (blocks > 0) ? (last - first) / blocks : PeriodWords * RxPeriod;
  endfunction

  // the core edge nearest to a time
  function automatic realtime core_edge_near(realtime t);
    return core_rise_time + $floor((t - core_rise_time) / core_period + 0.5) * core_period;
  endfunction

  task automatic wait_next_block(inout realtime last_start);
    while (block_start_time == last_start)
      @(negedge clk_axi);
    last_start = block_start_time;
  endtask

  task automatic test_clear_meets_event();
    realtime landing;
    realtime first_start;
    realtime last_start;
    realtime handshake;
    realtime expected;
    realtime target;
    int met = 0;
    int falls;
    int rises;
    bit [31:0] value;
    bit [31:0] outcomes[$];
    int offsets[$];

    loose_from = generated_blocks;
    line_ber = 2.0e-2;
    // Allow a flag on the last block before the rise as well. Its columns are
    // decoded in the first set at 2e-2 and can take miscorrections there.
    planned_flag_allowed[loose_from - 1] = 1'b1;
    block_flag_allowed[(loose_from - 1) % RingBlocks] = 1'b1;
    write_register(RegIrqEnable, 32'h4);
    while (!(frame_open && frame_number / 2 >= loose_from && frame_number % 2 == 0))
      @(negedge clk_axi);
    write_register(RegIrqStatus, 32'h4);
    first_start = block_start_time;
    last_start = block_start_time;

    // two events seen from a clear bit, and the clear's own delay to irq
    for (int n = 0; n < 2; n++) begin
      rises = irq_rises;
      falls = irq_falls;
      while (irq_rises == rises)
        @(negedge clk_axi);
      event_frames.push_back(block_start_time);
      event_rises.push_back(irq_rise_time);
      last_start = block_start_time;
      write_register(RegIrqStatus, 32'h4);
      handshake = write_handshake_time;
      while (irq_falls == falls)
        @(negedge clk_axi);
      landing = irq_fall_time - handshake;
    end
    $display("uncorrectable event %.0f ns after the frame start, a clear reaches irq %.0f ns after it",
             event_rises[1] - event_frames[1], landing);

    for (int trial = 0; trial < 10 && met < 1; trial++) begin
      realtime earliest;
      realtime latest;
      // irq must be set by the previous block's event first
      if (!irq_level) begin
        rises = irq_rises;
        while (irq_rises == rises)
          @(negedge clk_axi);
        event_frames.push_back(block_start_time);
        event_rises.push_back(irq_rise_time);
      end
      last_start = block_start_time;
      event_window(core_edge_near(last_start + block_spacing(first_start, last_start)), earliest, latest);
      // aim at the event once the delay is known for this phase, else before it to learn it
      target = (earliest == latest) ? earliest - landing : earliest - landing - 4.0 * core_period;
      while (last_axi_rise_time < target - 4.0 * core_period - 0.01)
        @(negedge clk_axi);
      falls = irq_falls;
      rises = irq_rises;
      write_register(RegIrqStatus, 32'h4);
      handshake = write_handshake_time;
      wait_next_block(last_start);
      event_window(last_start, earliest, latest);
      while (last_axi_rise_time < latest + 8.0 * core_period)
        @(negedge clk_axi);
      expected = earliest;

      if (earliest != latest) begin
        if (irq_rises == rises + 1) begin
          event_frames.push_back(last_start);
          event_rises.push_back(irq_rise_time);
        end
      end else if (handshake + landing == expected) begin
        met++;
        check(irq_falls == falls && irq_level,
              $sformatf("a clear in the same cycle as the event at %.0f ns lost the event", expected));
      end else if (handshake + landing < expected) begin
        check(irq_falls == falls + 1 && irq_rises == rises + 1 && irq_rise_time == expected,
              $sformatf("clear at %.0f ns before the event at %.0f ns", handshake + landing, expected));
        if (irq_rises == rises + 1) begin
          event_frames.push_back(last_start);
          event_rises.push_back(irq_rise_time);
        end
      end else begin
        check(irq_falls == falls + 1 && irq_rises == rises && !irq_level,
              $sformatf("clear at %.0f ns after the event at %.0f ns", handshake + landing, expected));
      end
    end
    check(met > 0, "no clear met an uncorrectable event");

    // counter_clear across a block's event: the count is 1 before and 0 after it,
    // judged by each clear's own offset from the event that irq shows
    for (int offset = -3; offset <= 3; offset++) begin
      realtime earliest;
      realtime latest;
      int actual;
      wait_next_block(last_start);
      event_window(core_edge_near(last_start + block_spacing(first_start, last_start)), earliest, latest);
      target = earliest - landing + offset * 2.0 * core_period;
      while (last_axi_rise_time < target - 4.0 * core_period - 0.01)
        @(negedge clk_axi);
      write_register(RegControl, 32'h3);
      handshake = write_handshake_time;
      wait_next_block(last_start);
      event_window(last_start, earliest, latest);
      wait_core(100);
      read_register(RegUncorrectableBlocks, value);
      check(value <= 1, $sformatf("UNCORRECTABLE_BLOCKS reads %0d after a counter_clear", value));
      if (earliest != latest)
        continue;
      actual = int'((handshake + landing - earliest) / (2.0 * core_period));
      foreach (offsets[n])
        if ((offsets[n] < actual && outcomes[n] < value) || (offsets[n] > actual && outcomes[n] > value) ||
            (offsets[n] == actual && outcomes[n] != value))
          fail($sformatf("counter_clear %0d edges from the event leaves %0d, one %0d edges from it left %0d",
                         actual, value, offsets[n], outcomes[n]));
      offsets.push_back(actual);
      outcomes.push_back(value);
    end
    $display("UNCORRECTABLE_BLOCKS after counter_clear at edges %p from the event: %p", offsets, outcomes);
  endtask

  // DR-13 and second review case 3: overhead bytes unchanged through the window, output descrambled
  task automatic test_overhead();
    realtime start;
    line_ber = 1.0e-4;
    start_line_and_reset(5);
    // errors in overhead bytes other than the MFAS pass as received
    for (int k = 2; k < 8; k++) begin
      burst_t item;
      item.block = k;
      item.first = (k % 2) * FrameWords * 128 + 56;
      item.length = 72;
      bursts.push_back(item);
      item.first = RowWords * 3 * 128;
      item.length = 128;
      bursts.push_back(item);
    end
    wait_block_start(0, start);
    check(lock_first_block == 2,
          $sformatf("lock at block %0d with the first FAS in a discarded word, expected 2", lock_first_block));
    wait_block_done(lock_first_block + 3);
    check(frames_seen >= 8, "fewer than four blocks read out");
  endtask

  // Lowest offset at which F6F6 starts in the framer's search window of the FAS at
  // frame word m, the window whose older word holds the FAS
  function automatic int window_head(longint m);
    bit [383:0] words = {line_frame_word(m - 1), line_frame_word(m), line_frame_word(m + 1)};
    bit [255:0] window = words[255 + slip -: 256];
    for (int index = 0; index < 128; index++)
      if (window[255 - index -: 16] == 16'hF6F6)
        return index;
    return -1;
  endfunction

  // Block that the window opens with when the search starts at the FAS of frame
  // first. A frame becomes the candidate when its FAS arrived exact at the lowest
  // F6F6 of its window, and the next frame locks when its FAS is exact too and its
  // MFAS bit 0 differs. A failed confirm restarts the search at the frame after it.
  // Word 0 of the locking frame has passed by then, so the window opens at the
  // frame A after it. Returns -1 when no lock comes within 16 frames.
  function automatic longint lock_block(longint first);
    bit [127:0] candidate;
    bit [127:0] next;
    for (longint frame = first; frame < first + 16; frame++) begin
      candidate = line_frame_word(frame * FrameWords) ^ scrambler_mask[0];
      next = line_frame_word((frame + 1) * FrameWords) ^ scrambler_mask[0];
      if (candidate[127:80] != 48'hF6F6F6282828 || window_head(frame * FrameWords) != slip)
        continue;
      if (next[127:80] == 48'hF6F6F6282828 && next[72] != candidate[72])
        return (frame + 1) / 2 + 1;
      frame++;
    end
    return -1;
  endfunction

  // Lock at every bit offset. Each offset starts from a core and rx reset with a FAS
  // 40 words ahead on the line. The lock must come with the second FAS, or with the
  // third exactly when the window of the first one has F6F6 at a lower offset. The
  // next reset comes before any block is read out, so out_valid stays low.
  task automatic test_offsets();
    realtime fas_time;
    bit [31:0] status;
    int late_locks = 0;
    line_ber = 0.0;
    start_line_and_reset();
    for (int offset = 0; offset < 128; offset++) begin
      longint next_frame;
      int first_head;
      bit late;
      @(negedge clk_axi);
      next_frame = (line_index - pre_words) / FrameWords + 1;
      slip = offset;
      pre_words = int'(line_index - (next_frame * FrameWords - 40));
      fas_time = $realtime + 40.0 * RxPeriod;
      pulse_resets(1, 1, 0, CoreResetCycles, 16, 0);
      write_register(RegIrqEnable, 32'h2);
      while (!irq && $realtime < fas_time + (2 * FrameWords + 50) * RxPeriod)
        @(posedge clk_core);
      if (!irq) begin
        fail($sformatf("no lock at bit offset %0d by the third FAS", offset));
        continue;
      end
      check($realtime > fas_time + (FrameWords - 1) * RxPeriod,
            $sformatf("lock at bit offset %0d before the second FAS", offset));
      first_head = window_head(next_frame * FrameWords);
      late = $realtime > fas_time + (FrameWords + 50) * RxPeriod;
      if (late) begin
        $display("bit offset %0d locked at the third FAS, F6F6 at offset %0d in the first window", offset,
                 first_head);
        late_locks++;
      end
      check(late == (first_head < offset),
            $sformatf("lock at bit offset %0d with FAS %0d, F6F6 at offset %0d in the first window", offset,
                      late ? 3 : 2, first_head));
      check(!late || $realtime > fas_time + (2 * FrameWords - 1) * RxPeriod,
            $sformatf("late lock at bit offset %0d before the third FAS", offset));
      read_register(RegStatus, status);
      check(status[0], $sformatf("STATUS reads %h after the lock at bit offset %0d", status, offset));
    end
    $display("%0d of 128 bit offsets locked only at the third FAS", late_locks);
  endtask

  // Prints the first two blocks for a comparison with the reference model
  task automatic test_dump();
    for (int k = 0; k < 2; k++) begin
      string line = "";
      void'(line_frame_word(longint'(k) * PeriodWords));
      for (int n = 0; n < CarriedInformation; n += 4) begin
        bit [3:0] nibble = '0;
        for (int b = 0; b < 4 && n + b < CarriedInformation; b++)
          nibble[3 - b] = clean_bit(k, information_row[n + b], information_column[n + b]);
        line = {line, $sformatf("%h", nibble)};
      end
      $display("INFORMATION %0d %s", k, line);
      for (int w = 0; w < PeriodWords; w++)
        $display("WORD %0d %0d %h %h", k, w, clean_word[ring_index(2 * k + w / FrameWords, w % FrameWords)],
                 line_frame_word(longint'(k) * PeriodWords + w));
    end
  endtask

  // a block bit read back from the words of its period
  function automatic bit clean_bit(int k, int row, int column);
    int place = bit_place[row][column];
    int index;
    if (place < 0)
      return 1'b0;
    index = ring_index(2 * k + place / 128 / FrameWords, (place / 128) % FrameWords);
    return clean_word[index][127 - place % 128];
  endfunction

  // ------------------------------------------------------------------
  // Bench self-check at time zero
  // ------------------------------------------------------------------

  function automatic void self_check();
    int degree = 0;
    bit [30:0] syndrome;
    for (int k = 0; k < 64; k++)
      if (generator[k])
        degree = k;
    check(degree == 30, $sformatf("generator degree %0d", degree));

    // every codeword of the first two blocks has a zero syndrome
    for (int r = 0; r < Size; r++)
      previous_block[r] = '0;
    for (int block = 0; block < 2; block++) begin
      bit [0:Size - 1] earlier[Size] = previous_block;
      generate_block(block);
      generated_blocks++;
      for (int r = 0; r < Size; r++) begin
        syndrome = '0;
        for (int j = 0; j < Size; j++)
          if (earlier[j][r])
            syndrome ^= contribution[j];
        for (int c = 0; c < Size; c++)
          if (previous_block[r][c])
            syndrome ^= contribution[Size + c];
        if (syndrome != 0)
          fail($sformatf("codeword %0d of block %0d has syndrome %h", r, block, syndrome));
      end
    end

    // every check bit lies in the FEC area, and no two bits share a place
    for (int r = 0; r < Size; r++)
      for (int c = InformationColumns; c < Size; c++)
        if (bit_place[r][c] / 128 % RowWords < FecFirst)
          fail($sformatf("check bit (%0d, %0d) outside the FEC area", r, c));
  endfunction

  // ------------------------------------------------------------------
  // Dispatch
  // ------------------------------------------------------------------

  real watchdog_ns = 1.5e6;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slip=%d", slip));
    void'($value$plusargs("ber=%f", ber));
    void'($value$plusargs("second_loss=%d", second_loss_frame));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("fall=%d", fall_word));
    void'($value$plusargs("fall_cycles=%d", fall_cycles));
    void'($value$plusargs("pause=%d", pause_length));
    void'($value$plusargs("pause_word=%d", pause_word));
    void'($value$plusargs("gap=%d", gap_cycles));
    void'($value$plusargs("gap_word=%d", gap_at));
    void'($value$plusargs("periods=%d", load_periods));
    void'($value$plusargs("errors=%s", error_kind));
    flush_latency = $test$plusargs("flush_latency");
    short_run = $test$plusargs("short");
    if ($test$plusargs("reset_sweep")) begin
      reset_first = 3;
      reset_last = 26;
    end
    dump_frames = $test$plusargs("dump");

    build_tables();
    random_seed(seed);
    if (slip < 0)
      slip = int'(random_below(StreamTest, 128));
    slip = slip % 128;
    rx_phase = real'(random_below(StreamTest, 11950)) / 1000.0;
    mfas_start = 2 * int'(random_below(StreamTest, 128));
    foreach (slot_frame[n])
      slot_frame[n] = -1;
    $display("test %s, seed %0d, slip %0d, BER %.2e, rx phase %.3f ns", test_name, seed, slip, ber, rx_phase);

    self_check();
    generated_blocks = 0;
    for (int r = 0; r < Size; r++)
      previous_block[r] = '0;
    foreach (slot_frame[n])
      slot_frame[n] = -1;

    case (test_name)
      // DR-08
      "workload": test_workload();
      // exact passthrough, nothing counted
      "clean": test_clean();
      // DR-05, DR-06, DR-11
      "patterns": test_patterns();
      // older write-back merges and an urgent column pass
      "load": test_load();
      // second review case 1 (DR-14)
      "burst": test_burst();
      // DR-01 and the reset rules
      "resets": test_resets();
      // DR-02, DR-03, second review case 2 (DR-15)
      "los": test_los();
      // register map and requests that meet
      "axi": test_axi();
      // DR-13, second review case 3 (DR-16)
      "overhead": test_overhead();
      // loss of frame by errored frame alignment
      "frame": test_frame();
      // frame search at every bit offset
      "offsets": test_offsets();
      // phases of other runs, alone
      "gap", "fall", "reset_edge", "mfas", "iterations": test_alone();
      // gaps of rx_valid whose words are missing from the line
      "lost_words": test_lost_words();
      // transmitter frames for the reference model, not a sign-off run
      "dump": test_dump();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  function automatic void finish_run();
    $display("frames %0d, locks %0d, latency %.1f to %.1f ns, worst %.1f ns", frames_seen, lock_count,
             latency_min, latency_max, latency_worst);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  endfunction

  initial begin
    #1;
    if (test_name == "offsets" || test_name == "los")
      watchdog_ns = 2.5e6;
    if (test_name == "fall" && $test$plusargs("sweep"))
      watchdog_ns = 3.5e6;
    if ($test$plusargs("timer") || test_name == "gap" || test_name == "lost_words")
      watchdog_ns = 5.0e6;
    if ($test$plusargs("lost_words"))
      watchdog_ns = 6.5e6;
    if (test_name == "gap" && $test$plusargs("pause_sweep"))
      watchdog_ns = 1.2e7;
    if ($test$plusargs("iterations") || test_name == "iterations")
      watchdog_ns = watchdog_ns + (3 * load_periods + clustered_periods + 12) * BlockPeriod;
    if ($test$plusargs("reset_edge") || test_name == "reset_edge")
      watchdog_ns = watchdog_ns + 10 * (reset_last - reset_first + 1) * BlockPeriod;
    #(watchdog_ns - 1.0);
    fail($sformatf("watchdog after %.0f ns", watchdog_ns));
    finish_run();
  end

endmodule
