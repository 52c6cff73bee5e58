// Framer bench: lock at an unaligned offset, descrambled words, FAS errors that
// keep the lock (3 bits, or 4 errored frames in a row) and that lose it (5), or
// (MFAS_ERRORS) MFAS errors at lock, in frame and five in a row
module framer_bench #(
  parameter bit HEAD_BELOW = 1'b0,
  parameter bit MFAS_ERRORS = 1'b0,
  parameter int BLOCKS = 8,
  parameter int LEAD = 700
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int OFFSET = 37;
  localparam int LINE_WORDS_MAX = BLOCKS * 2040 + LEAD + 1;
  localparam int FRAME_BITS = 130560;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         word_valid = 1'b0;
  logic [127:0] word_data = '0;
  logic         locked;
  logic         stream_valid;
  logic [127:0] stream_data;
  logic [9:0]   stream_word;
  logic         stream_frame_a;

  logic [127:0] line [LINE_WORDS_MAX];
  logic [127:0] words [BLOCKS * 2040];
  int           line_words;

  int passed = 0;
  int failed = 0;

  always #5 clk = !clk;

  rxfec_framer u_framer (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0), .word_valid (word_valid), .word_missing (1'b0),
    .word_data (word_data), .signal_lost (1'b0), .locked (locked), .stream_valid (stream_valid),
    .stream_missing (),
    .stream_data (stream_data), .stream_word (stream_word), .stream_frame_a (stream_frame_a)
  );

  task automatic check(string name, logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // flip `count` FAS bits of frame `frame` (line bit 0 is bit 127 of word 0)
  task automatic spoil_fas(int frame, int count);
    longint position;
    for (int index = 0; index < count; index++) begin
      position = longint'(LEAD) * 128 + OFFSET + longint'(frame) * FRAME_BITS + 7 * index;
      line[position / 128][127 - position % 128] ^= 1'b1;
    end
  endtask

  // flip bit 0 of the MFAS of frame `frame`, the 56th bit of the frame
  task automatic spoil_mfas(int frame);
    longint position;
    position = longint'(LEAD) * 128 + OFFSET + longint'(frame) * FRAME_BITS + 55;
    line[position / 128][127 - position % 128] ^= 1'b1;
  endtask

  // F6 in the byte before the FAS of frame `frame`, so F6F6 also starts 8 bits lower
  task automatic put_head_below(int frame);
    longint position;
    for (int index = 0; index < 8; index++) begin
      position = longint'(LEAD) * 128 + OFFSET + longint'(frame) * FRAME_BITS - 8 + index;
      line[position / 128][127 - position % 128] = 8'hF6 >> (7 - index);
    end
  endtask

  // words, with a gap every sixth cycle as the FIFO gives them
  int position = 0;
  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && position < line_words && cycle % 6 != 5) begin
      word_valid <= 1'b1;
      word_data <= line[position];
      position <= position + 1;
    end else begin
      word_valid <= 1'b0;
    end
  end

  // descrambled words against the model, frames counted from the line start
  int frame_seen = -1;
  int word_errors = 0;
  int words_checked = 0;
  int frame_a_errors = 0;
  int frames_checked = 0;
  int lock_losses = 0;
  int lock_frame [8] = '{default: -1};
  int last_frame [8] = '{default: -1};
  logic locked_previous = 1'b0;

  always @(posedge clk) begin
    locked_previous <= locked;
    if (!locked && locked_previous) begin
      lock_losses++;
    end
    if (stream_valid) begin
      if (stream_word == '0) begin
        // The MFAS counts frames from 0. Only the first frame of a lock is
        // numbered from it, because the MFAS of a later frame may be spoiled.
        if (lock_frame[lock_losses] < 0) begin
          frame_seen = int'(stream_data[79:72]);
          lock_frame[lock_losses] = frame_seen;
        end else begin
          frame_seen++;
        end
        last_frame[lock_losses] = frame_seen;
        if (stream_frame_a != (frame_seen % 2 == 0)) begin
          frame_a_errors++;
        end
        frames_checked++;
      end
      if (frame_seen >= 0 && frame_seen < 2 * BLOCKS) begin
        logic [127:0] expected;
        expected = words[frame_seen * 1020 + int'(stream_word)];
        // spoiled FAS bits are not descrambled, they are the line's
        if (stream_word != '0 && stream_data != expected) begin
          word_errors++;
        end
        words_checked++;
      end
    end
  end

  initial begin
    int lines_file;
    $readmemh("vectors/line.hex", line);
    $readmemh("vectors/words.hex", words);
    lines_file = $fopen("vectors/lines.txt", "r");
    void'($fscanf(lines_file, "%d", line_words));
    $fclose(lines_file);

    if (MFAS_ERRORS) begin
      // Frame 1 would lock, but its MFAS bit 0 equals that of frame 0, so the
      // search starts again at frame 2 and locks at 3. Frames 6 and 9 have one
      // error each in frame. Frames 11 to 15 contradict the alternation five
      // times and lose the lock at 15. The candidate of the re-lock, frame 16,
      // has an error too, so the lock returns at 19.
      spoil_mfas(1);
      spoil_mfas(6);
      spoil_mfas(9);
      for (int frame = 11; frame < 17; frame++) begin
        spoil_mfas(frame);
      end
    end else begin
      // frame 2: 3 wrong bits, frames 3 to 6: 4 wrong bits (errored but only four
      // in a row), frames 8 to 12: errored five times, the lock returns at 14
      spoil_fas(2, 3);
      for (int frame = 3; frame < 7; frame++) begin
        spoil_fas(frame, 4);
      end
      for (int frame = 8; frame < 13; frame++) begin
        spoil_fas(frame, 5);
      end

      // The first FAS searched after the loss is frame 13. With F6 before it the
      // lowest head match is a false one, and the search takes one frame more.
      if (HEAD_BELOW) begin
        put_head_below(13);
      end
    end

    #100 rst_n = 1'b1;
    wait (position == line_words);
    #200;

    if (MFAS_ERRORS) begin
      check("lock frame with a spoiled MFAS not taken, locked at frame 3", lock_frame[0] == 3);
      check("single MFAS errors keep the lock, five in a row lose it at frame 15",
            lock_losses == 1 && last_frame[0] == 14);
      check("candidate with a spoiled MFAS not taken, locked again at frame 19", lock_frame[1] == 19);
      check("frame A on every even frame", frame_a_errors == 0 && frames_checked == 12 + 2 * BLOCKS - 19);
    end else begin
      check("locked on the second frame", lock_frame[0] == 1);
      check("four errored frames keep the lock, five lose it", lock_losses == 1);
      check("locked again on the second frame after the loss", lock_frame[1] == (HEAD_BELOW ? 15 : 14));
      check("frame A on every even frame", frame_a_errors == 0);
    end
    check("descrambled words", word_errors == 0 && words_checked > 8000);
    $display("locked at frame %0d, lock lost %0d time(s), locked again at frame %0d, %0d words checked", lock_frame[0],
             lock_losses, lock_frame[1], words_checked);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
