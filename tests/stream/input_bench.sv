// Input chain bench: FIFO, framer and block input against model frames
module input_bench #(
  // percent of cycles in which the window takes a row update
  parameter int READY_PERCENT = 100,
  // started block (0 for the first) that a loss of signal aborts, -1 for none
  parameter int ABORT_BLOCK = -1
);

  timeunit 1ns;
  timeprecision 1ps;

  import rxfec_stream_pkg::*;

  localparam int BLOCKS = 4;
  localparam int LINE_WORDS_MAX = 12000;

  logic         clk_rx = 1'b0;
  logic         clk_core = 1'b0;
  logic         rst_rx_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic [127:0] rx_data = '0;
  logic         rx_valid = 1'b0;
  logic         core_reset_n;
  logic         word_valid;
  logic         word_missing;
  logic [127:0] word_data;
  logic         signal_lost;
  logic         locked;
  logic         stream_valid;
  logic         stream_missing;
  logic [127:0] stream_data;
  logic [9:0]   stream_word;
  logic         stream_frame_a;
  logic         window_enable = 1'b0;
  logic         block_start;
  logic         block_abort;
  logic         row_update_valid;
  logic         row_update_ready = 1'b1;
  int           queue_peak = 0;
  int           queue_late = 0;
  logic [8:0]   row_update_index;
  logic [30:0]  row_update_value;
  logic         row_update_last;
  logic         word_event;
  logic         missing_event;
  logic         tile_valid;
  logic         tile_check;
  logic [10:0]  tile_index;
  logic [9:0]   tile_address;
  logic         tile_half;
  logic         tile_protect;
  logic [127:0] tile_data;
  logic         overhead_valid;
  logic [2:0]   overhead_index;
  logic [127:0] overhead_data;

  logic [127:0] line [LINE_WORDS_MAX];
  logic [255:0] tiles [BLOCKS * 1024];
  logic [31:0]  rows [BLOCKS * 510];
  logic [127:0] words [BLOCKS * 2040];
  int           line_words;

  int passed = 0;
  int failed = 0;

  always #5 clk_core = !clk_core;
  always #5.975 clk_rx = !clk_rx;

  rxfec_reset_sync u_core_reset (
    .clk (clk_core), .reset_n (rst_core_n), .test_mode (1'b0), .test_reset_n (rst_core_n),
    .synced_reset_n (core_reset_n)
  );

  rxfec_fifo u_fifo (
    .clk_rx (clk_rx), .rst_rx_n (rst_rx_n), .clk_core (clk_core), .rst_core_n (rst_core_n),
    .core_reset_n (core_reset_n), .test_mode (1'b0), .test_enable (1'b0),
    .rx_data (rx_data), .rx_valid (rx_valid),
    .word_valid (word_valid), .word_missing (word_missing), .word_data (word_data),
    .signal_lost (signal_lost)
  );

  rxfec_framer u_framer (
    .clk (clk_core), .rst_n (core_reset_n), .test_enable (1'b0), .word_valid (word_valid), .word_missing (word_missing),
    .word_data (word_data), .signal_lost (signal_lost), .locked (locked), .stream_valid (stream_valid),
    .stream_missing (stream_missing),
    .stream_data (stream_data), .stream_word (stream_word), .stream_frame_a (stream_frame_a)
  );

  rxfec_syndrome u_syndrome (
    .clk (clk_core), .rst_n (core_reset_n), .test_enable (1'b0),
    .stream_valid (stream_valid), .stream_missing (stream_missing), .stream_data (stream_data),
    .stream_word (stream_word),
    .stream_frame_a (stream_frame_a), .locked (locked), .signal_lost (signal_lost),
    .window_enable (window_enable), .block_start (block_start), .block_abort (block_abort),
    .row_update_valid (row_update_valid), .row_update_ready (row_update_ready),
    .row_update_index (row_update_index), .row_update_value (row_update_value),
    .row_update_last (row_update_last), .word_event (word_event), .missing_event (missing_event),
    .tile_valid (tile_valid), .tile_check (tile_check),
    .tile_index (tile_index), .tile_address (tile_address), .tile_half (tile_half),
    .tile_protect (tile_protect), .tile_data (tile_data), .overhead_valid (overhead_valid),
    .overhead_index (overhead_index), .overhead_data (overhead_data)
  );

  task automatic check(string name, logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s at %0t", name, $time);
      end
    end
  endtask

  always @(posedge clk_core) begin
    row_update_ready <= $urandom_range(99) < READY_PERCENT;
    if ($countones(u_syndrome.u_rows.occupied) > queue_peak) begin
      queue_peak = $countones(u_syndrome.u_rows.occupied);
    end
    // a queued group that is not yet where the drain reads it
    if (u_syndrome.u_rows.occupied != 0 && !u_syndrome.u_rows.queue_valid && !u_syndrome.u_rows.dropping) begin
      queue_late++;
    end
  end

  // line, cut by an rx reset for the abort run
  int line_position = 0;
  bit aborting = 1'b0;
  always @(posedge clk_rx) begin
    if (rst_rx_n && line_position < line_words && !aborting) begin
      rx_valid <= 1'b1;
      rx_data <= line[line_position];
      line_position <= line_position + 1;
    end else begin
      rx_valid <= 1'b0;
    end
  end

  // blocks as they start
  int block_count = 0;
  int block_number = -1;
  int halves_seen = 0;
  int overhead_seen = 0;
  logic [30:0] row_sum [BLOCKS][512];
  int updates_seen = 0;
  int update_block = 0;
  int block_of_start [16];
  int tile_errors = 0;
  longint last_start_time = 0;
  int overhead_errors = 0;
  int starts = 0;
  int block_updates = 0;
  int last_errors = 0;
  int lasts_seen = 0;
  int updates_after_abort = 0;
  bit abort_armed = 1'b0;

  always @(posedge clk_core) begin
    if (block_start) begin
      last_start_time = $time;
      if (starts == ABORT_BLOCK) begin
        abort_armed = 1'b1;
      end
      starts++;
    end
    if (overhead_valid) begin
      if (overhead_index == 0) begin
        block_number = int'(overhead_data[79:72]) / 2;
        block_of_start[block_count] = block_number;
        block_count++;
      end
      if (block_number >= 0 && block_number < BLOCKS) begin
        if (overhead_data != words[block_number * 2040 + 255 * int'(overhead_index)]) begin
          overhead_errors++;
        end
        overhead_seen++;
      end
    end
    if (tile_valid && block_of_start[halves_seen / 2048] < BLOCKS) begin
      logic [255:0] expected;
      int number;
      number = block_of_start[halves_seen / 2048];
      expected = tiles[number * 1024 + int'(tile_address)];
      if (tile_protect) begin
        expected[255:224] = tile_data[127:96];
      end
      if (tile_data != expected[128 * tile_half +: 128]) begin
        tile_errors++;
        if (tile_errors < 12) begin
          $display("block %0d tile %0d/%0d half %0d differs: %h vs %h", number, tile_address / 32, tile_address % 32,
                   tile_half, tile_data, expected[128 * tile_half +: 128]);
        end
      end
      halves_seen++;
    end

    // The flag comes with the 1020th update of each block and with no other
    if (row_update_valid && row_update_ready) begin
      int number;
      number = block_of_start[update_block];
      if (update_block == ABORT_BLOCK) begin
        updates_after_abort++;
      end else if (number < BLOCKS) begin
        row_sum[number][row_update_index] = row_sum[number][row_update_index] ^ row_update_value;
      end
      if (row_update_last != (block_updates == 1019)) begin
        last_errors++;
        $display("row_update_last is %b on update %0d of a block", row_update_last, block_updates + 1);
      end
      updates_seen++;
      block_updates++;
      if (row_update_last) begin
        lasts_seen++;
        block_updates = 0;
        update_block++;
        if (update_block < block_count) begin
          $display("last row update of a block %0d cycles after the next block_start", int'(($time - last_start_time) / 10));
        end
      end
    end
  end

  // Loss of signal about 20 cycles after the aborted block's start, once the
  // previous block's last groups are queued
  int abort_cycles = 0;

  always @(posedge clk_core) begin
    if (block_abort) begin
      abort_cycles++;
    end
    if (abort_armed) begin
      abort_armed = 1'b0;
      fork
        begin
          repeat (20) @(posedge clk_core);
          check("previous block's updates still queued at the abort", u_syndrome.u_rows.occupied != 0);
          aborting = 1'b1;
          rst_rx_n = 1'b0;
        end
      join_none
    end
  end

  initial begin
    int lines_file;
    int complete;
    $readmemh("vectors/line.hex", line);
    $readmemh("vectors/tiles.hex", tiles);
    $readmemh("vectors/rows.hex", rows);
    $readmemh("vectors/words.hex", words);
    lines_file = $fopen("vectors/lines.txt", "r");
    void'($fscanf(lines_file, "%d", line_words));
    $fclose(lines_file);
    for (int block = 0; block < BLOCKS; block++) begin
      for (int row = 0; row < 512; row++) begin
        row_sum[block][row] = '0;
      end
    end

    #100 rst_core_n = 1'b1;
    #37 rst_rx_n = 1'b1;
    #2000 window_enable = 1'b1;

    wait (line_position == line_words || aborting);
    #30000;

    complete = ABORT_BLOCK >= 0 ? ABORT_BLOCK : BLOCKS - 1;
    check("lock", locked || signal_lost);
    check("blocks started", block_count >= complete);
    check("tiles", tile_errors == 0 && halves_seen >= complete * 2048);
    check("overhead", overhead_errors == 0 && overhead_seen >= complete * 8);
    check("one flagged last update per complete block", last_errors == 0 && lasts_seen == complete);
    if (ABORT_BLOCK >= 0) begin
      check("one abort", abort_cycles == 1);
      check("no update of the aborted block", updates_after_abort == 0);
    end else begin
      check("no abort before the line ends", abort_cycles == 0);
    end
    for (int number = 0; number < BLOCKS; number++) begin
      int row_errors;
      logic started;
      started = 1'b0;
      for (int index = 0; index < block_count; index++) begin
        started |= block_of_start[index] == number && index != ABORT_BLOCK;
      end
      if (!started) begin
        continue;
      end
      row_errors = 0;
      for (int row = 0; row < 510; row++) begin
        if (row_sum[number][row] != rows[number * 510 + row][30:0]) begin
          row_errors++;
          if (row_errors < 4) begin
            $display("block %0d row %0d: %h expected %h", number, row, row_sum[number][row],
                     rows[number * 510 + row][30:0]);
          end
        end
      end
      check($sformatf("row syndromes of block %0d", number), row_errors == 0);
    end
    check("row queue never overflows", queue_peak <= 10);
    check("queued groups reach the drain in time", queue_late == 0);
    $display("blocks %0d, halves %0d, row updates %0d, row queue peak %0d groups", block_count, halves_seen,
             updates_seen, queue_peak);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
