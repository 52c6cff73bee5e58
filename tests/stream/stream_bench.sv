// Stream bench: line words through the FIFO, framer, block input and output
// units with a behavioural window, against the model's frames
module stream_bench #(
  parameter int PERIOD_DELAY = 2,
  parameter int WRITE_SLOTS = 8,
  parameter int INFORMATION_SLOTS = 6,
  parameter int CHECK_SLOTS = 6,
  parameter int RX_PERIOD_PS = 11950
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BLOCKS = 6;
  localparam int LINE_WORDS_MAX = 16000;
  localparam int START_WORDS_EARLY = rxfec_stream_pkg::start_words_early(PERIOD_DELAY);
  localparam int START_DELAY = rxfec_stream_pkg::start_delay(PERIOD_DELAY);
  localparam int READOUT_WORDS = 16;
  localparam int EMIT_DELAY = 1 + rxfec_stream_pkg::READ_LEAD;
  localparam real RX_PERIOD = RX_PERIOD_PS / 1000.0;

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
  logic         window_enable;
  logic         zeroing;
  logic         window_full;
  logic         block_start;
  logic         block_abort;
  logic         period_start;
  logic         readout_early;
  logic         flush;
  logic         readout_enable;
  logic [3:0]   readout_status;
  logic         readout_timer;
  logic         row_update_valid;
  logic         row_update_ready;
  logic [8:0]   row_update_index;
  logic [30:0]  row_update_value;
  logic         row_update_last;
  logic         word_event;
  logic         missing_event;
  logic         tile_valid;
  logic         tile_block;
  logic         tile_check;
  logic [10:0]  tile_index;
  logic [9:0]   tile_address;
  logic         tile_half;
  logic         tile_protect;
  logic [127:0] tile_data;
  logic         overhead_valid;
  logic         overhead_block;
  logic [2:0]   overhead_index;
  logic [127:0] overhead_data;
  logic [3:0]   inout_enable;
  logic [3:0]   inout_write;
  logic [39:0]  inout_address;
  logic [255:0] inout_write_data;
  logic [255:0] inout_write_mask;
  logic [255:0] inout_read_data;
  logic [3:0]   ahead_enable;
  logic [39:0]  ahead_address;
  logic [127:0] out_data;
  logic         out_valid;
  logic         out_frame_start;
  logic [3:0]   out_status;
  logic         block_event;
  logic         uncorrectable_event;

  logic [127:0] line [LINE_WORDS_MAX];
  logic [127:0] words [BLOCKS * 2040];
  real          sample_time [LINE_WORDS_MAX];
  int           line_words;
  int           lead;          // noise words before frame A of block 0

  int passed = 0;
  int failed = 0;

  always #5 clk_core = !clk_core;
  always #(RX_PERIOD / 2) clk_rx = !clk_rx;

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

  rxfec_syndrome #(.START_WORDS_EARLY(START_WORDS_EARLY), .START_DELAY(START_DELAY)) u_syndrome (
    .clk (clk_core), .rst_n (core_reset_n), .test_enable (1'b0),
    .stream_valid (stream_valid), .stream_missing (stream_missing), .stream_data (stream_data),
    .stream_word (stream_word),
    .stream_frame_a (stream_frame_a), .locked (locked), .signal_lost (signal_lost),
    .window_enable (window_enable), .block_start (block_start), .block_abort (block_abort),
    .row_update_valid (row_update_valid), .row_update_ready (row_update_ready),
    .row_update_index (row_update_index), .row_update_value (row_update_value),
    .row_update_last (row_update_last), .word_event (word_event), .missing_event (missing_event), .tile_valid (tile_valid),
    .tile_block (tile_block),
    .tile_check (tile_check), .tile_index (tile_index), .tile_address (tile_address),
    .tile_half (tile_half), .tile_protect (tile_protect), .tile_data (tile_data),
    .overhead_valid (overhead_valid), .overhead_block (overhead_block),
    .overhead_index (overhead_index), .overhead_data (overhead_data)
  );

  window_model #(.PERIOD_DELAY(PERIOD_DELAY)) u_window (
    .clk (clk_core), .rst_n (core_reset_n), .locked (locked), .signal_lost (signal_lost),
    .window_enable (window_enable), .zeroing (zeroing), .window_full (window_full),
    .block_start (block_start), .block_abort (block_abort), .period_start (period_start),
    .readout_early (readout_early),
    .flush (flush), .readout_enable (readout_enable), .readout_status (readout_status),
    .readout_timer (readout_timer),
    .inout_enable (inout_enable), .inout_write (inout_write), .inout_address (inout_address),
    .inout_write_data (inout_write_data), .inout_write_mask (inout_write_mask),
    .inout_read_data (inout_read_data), .ahead_enable (ahead_enable), .ahead_address (ahead_address),
    .row_update_valid (row_update_valid),
    .row_update_ready (row_update_ready), .row_update_last (row_update_last)
  );

  rxfec_output #(.EMIT_DELAY(EMIT_DELAY), .READOUT_WORDS(READOUT_WORDS), .WRITE_SLOTS(WRITE_SLOTS),
                 .INFORMATION_SLOTS(INFORMATION_SLOTS), .CHECK_SLOTS(CHECK_SLOTS)) u_output (
    .clk (clk_core), .rst_n (core_reset_n), .test_enable (1'b0),
    .block_start (block_start), .block_abort (block_abort), .word_event (word_event), .missing_event (missing_event),
    .word_position (stream_word), .word_frame_a (stream_frame_a), .tile_valid (tile_valid), .tile_block (tile_block), .tile_check (tile_check),
    .tile_index (tile_index), .tile_address (tile_address), .tile_half (tile_half),
    .tile_protect (tile_protect), .tile_data (tile_data), .overhead_valid (overhead_valid),
    .overhead_block (overhead_block), .overhead_index (overhead_index),
    .overhead_data (overhead_data), .period_start (period_start), .readout_early (readout_early),
    .flush (flush),
    .readout_enable (readout_enable), .readout_status (readout_status), .readout_timer (readout_timer),
    .inout_enable (inout_enable), .inout_write (inout_write), .inout_address (inout_address),
    .inout_write_data (inout_write_data), .inout_write_mask (inout_write_mask),
    .inout_read_data (inout_read_data), .ahead_enable (ahead_enable), .ahead_address (ahead_address),
    .out_data (out_data), .out_valid (out_valid),
    .out_frame_start (out_frame_start), .out_status (out_status), .block_event (block_event),
    .uncorrectable_event (uncorrectable_event)
  );

  task automatic check(string name, logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // line, and the edge that takes each word
  int line_position = 0;
  always @(posedge clk_rx) begin
    if (rx_valid) begin
      sample_time[line_position - 1] = $realtime;
    end
    if (rst_rx_n && line_position < line_words) begin
      rx_valid <= 1'b1;
      rx_data <= line[line_position];
      line_position <= line_position + 1;
    end else begin
      rx_valid <= 1'b0;
    end
  end

  // corrected stream
  int   emitted_blocks = 0;
  int   word_number = -1;
  int   block_number;
  int   word_errors = 0;
  int   frame_errors = 0;
  int   flush_blocks = 0;
  int   late_starts = 0;
  int   underflows = 0;
  int   overflows = 0;
  int   write_peak = 0;
  int   information_peak = 0;
  int   check_peak = 0;
  int   slot_errors = 0;
  int   blocks_counted = 0;
  real  latency_min = 1.0e9;
  real  latency_max = 0.0;
  int   emitted [BLOCKS];
  logic input_paced = 1'b0;
  real  block_latency_min [BLOCKS] = '{default: 1.0e9};
  real  block_latency_max [BLOCKS] = '{default: 0.0};

  always @(posedge clk_core) begin
    input_paced <= u_output.input_trigger;
  end

  // a block whose read-out starts after the loss of signal is read out as flushed
  always @(posedge clk_core) begin
    if (u_output.read_start && readout_enable && flush) begin
      late_starts++;
    end
  end

  always @(posedge clk_core) begin
    if (block_event) begin
      blocks_counted++;
    end
    if (out_valid) begin
      if (out_frame_start && (word_number < 0 || word_number == 2040)) begin
        block_number = int'(out_data[79:72]) / 2;
        word_number = 0;
        emitted_blocks++;
        if (out_status[2]) begin
          flush_blocks++;
        end
      end
      if (word_number >= 0 && word_number < 2040 && block_number < BLOCKS) begin
        if (out_data != words[block_number * 2040 + word_number]) begin
          word_errors++;
          if (word_errors < 8) begin
            $display("block %0d word %0d: %h expected %h", block_number, word_number, out_data,
                     words[block_number * 2040 + word_number]);
          end
        end
        if (out_frame_start != (word_number == 0 || word_number == 1020)) begin
          frame_errors++;
        end
        // the last bits of frame word k arrive with line word lead + k + 1, and the
        // latency holds while words come in (not in the pacer's words after a loss)
        if (input_paced) begin
          real latency;
          latency = $realtime - 10.0 - sample_time[lead + block_number * 2040 + word_number + 1];
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (latency < block_latency_min[block_number]) block_latency_min[block_number] = latency;
          if (latency > block_latency_max[block_number]) block_latency_max[block_number] = latency;
        end
        if (word_number == 2039) begin
          emitted[block_number]++;
        end
        word_number++;
      end
    end
  end

  // the last write of a block reaches the port before the period start cycle,
  // which already belongs to the next block
  longint cycle = 0;
  longint last_write_cycle = 0;
  longint rotation_slack = 1000;
  always @(posedge clk_core) begin
    cycle++;
    if (inout_write != '0) begin
      last_write_cycle = cycle;
    end

    if (period_start && u_output.writing) begin
      if (cycle - last_write_cycle < rotation_slack) begin
        rotation_slack = cycle - last_write_cycle;
      end
    end
  end

  // every write of a block must be done before the roles rotate, and every read
  // before the read-out of the next block starts
  int unfinished = 0;
  always @(posedge clk_core) begin
    for (int slot = 0; slot < WRITE_SLOTS; slot++) begin
      if (period_start && slot < int'(u_output.write_count)
          && u_output.write_queue[(int'(u_output.write_head[0]) + slot) % WRITE_SLOTS].block == u_output.write_parity) begin
        unfinished++;
        $display("write left over at period_start %0t: %0d/%0d, reads %0d %0d", $time,
                 u_output.write_queue[(int'(u_output.write_head[0]) + slot) % WRITE_SLOTS].check,
                 u_output.write_queue[(int'(u_output.write_head[0]) + slot) % WRITE_SLOTS].index,
                 u_output.information_issued, u_output.check_issued);
      end
    end
    if (u_output.read_start && u_output.reading
        && (u_output.information_issued != 1920 || u_output.check_issued != 128 || u_output.pieces_issued != 32)) begin
      unfinished++;
      $display("reads unfinished at read start %0t: %0d %0d %0d", $time, u_output.information_issued,
               u_output.check_issued, u_output.pieces_issued);
    end
  end

  // cycles from the last read of a block to the next read start
  longint reads_done_cycle = -1;
  longint read_slack = 1000000;
  always @(posedge clk_core) begin
    if (u_output.reading && reads_done_cycle < 0 && u_output.information_issued == 1920
        && u_output.check_issued == 128 && u_output.pieces_issued == 32) begin
      reads_done_cycle = cycle;
    end
    if (u_output.read_start) begin
      if (reads_done_cycle >= 0 && cycle - reads_done_cycle < read_slack) begin
        read_slack = cycle - reads_done_cycle;
      end
      reads_done_cycle = -1;
    end
  end

  // data must be ready whenever the emitter takes it
  always @(posedge clk_core) begin
    if (u_output.information_pop && !u_output.u_gearbox.information_available) begin
      underflows++;
    end
    if (u_output.check_pop && !u_output.u_gearbox.check_available) begin
      underflows++;
    end
    if (u_output.outgoing_consumed && (u_output.outgoing_filled
        | (u_output.tag_b[2].valid && u_output.tag_b[2].kind == 2'd2 && u_output.piece_number == 2'd3 ? 4'b1000 : 4'b0000))
        != 4'b1111) begin
      underflows++;
    end
    // an even slot takes the low half of the read data, an odd slot the high half
    if (u_output.tag_a[2].valid && u_output.tag_a[2].kind != 2'd2 && u_output.tag_a[2].slot[0]) begin
      slot_errors++;
    end
    if (u_output.tag_b[2].valid && u_output.tag_b[2].kind != 2'd2 && !u_output.tag_b[2].slot[0]) begin
      slot_errors++;
    end
    if (int'(u_output.write_count) > write_peak) write_peak = int'(u_output.write_count);
    if (int'(u_output.information_used) > information_peak) information_peak = int'(u_output.information_used);
    if (int'(u_output.check_used) > check_peak) check_peak = int'(u_output.check_used);
    if (tile_valid && u_output.write_count == WRITE_SLOTS && !u_output.write_taken) begin
      overflows++;
    end
    if (u_syndrome.information_in.valid && u_syndrome.information_held && !u_syndrome.information_ready) begin
      overflows++;
    end
    if (u_syndrome.check_in.valid && u_syndrome.check_held && !u_syndrome.check_ready) begin
      overflows++;
    end
  end

  initial begin
    int lines_file;
    $readmemh("vectors/line.hex", line);
    $readmemh("vectors/words.hex", words);
    lines_file = $fopen("vectors/lines.txt", "r");
    void'($fscanf(lines_file, "%d %d", line_words, lead));
    $fclose(lines_file);

    #100 rst_core_n = 1'b1;
    #37 rst_rx_n = 1'b1;

    wait (line_position == line_words);
    #(4 * 24400);

    for (int number = 0; number < BLOCKS; number++) begin
      if (block_latency_max[number] > 0.0) begin
        $display("block %0d latency %.1f to %.1f ns", number, block_latency_min[number], block_latency_max[number]);
      end
    end
    $display("queue peaks: write %0d, information %0d, check %0d", write_peak, information_peak, check_peak);
    $display("emitted %0d blocks (%0d flushed), latency %.1f to %.1f ns", emitted_blocks, flush_blocks,
             latency_min, latency_max);
    check("words", word_errors == 0);
    check("frame starts", frame_errors == 0);
    check("no underflow", underflows == 0);
    check("no overflow", overflows == 0);
    check("halves in slots of their parity", slot_errors == 0);
    check("reads and writes done in time", unfinished == 0);
    check("last write before each period start", rotation_slack >= 1);
    $display("cycles from the last write of a block to the period start: %0d", rotation_slack);
    $display("cycles from the last read of a block to the next read start: %0d", read_slack);
    check("latency within two core cycles", latency_max - latency_min <= 20.0);
    check("blocks 1 to 5 read out", emitted[1] == 1 && emitted[2] == 1 && emitted[3] == 1
                                    && emitted[4] == 1 && emitted[5] == 1);
    check("flushed blocks", flush_blocks == late_starts && flush_blocks >= 2);
    $display("%0d blocks read out after the loss of signal", late_starts);
    check("block events", blocks_counted == emitted_blocks);
    check("last row update flagged in every block", u_window.flag_errors == 0 && u_window.rows_flagged >= 5);
    $display("%0d blocks sent their row updates with the last one flagged", u_window.rows_flagged);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
