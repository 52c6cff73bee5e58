// Line input FIFO, eight words from clk_rx to clk_core.
// Every clk_rx cycle up to a loss of signal takes an entry, and an entry
// without a word leaves as word_missing, so the core side sees the line's own
// cadence through a gap in rx_valid.
// Either reset clears both pointers. The write side is reset by the AND of both
// reset pins through its own synchronizer, and the read side by the core reset
// and by rst_rx_n as seen through a synchronizer on clk_core, so it enters and
// leaves reset on core edges. The write side waits three more clk_rx edges after
// its release so that the read side has left reset before the first word, and
// the read side takes every word as soon as its Gray write pointer has passed
// the two-stage synchronizer.
module rxfec_fifo (
  input  logic         clk_rx,
  input  logic         rst_rx_n,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         core_reset_n,
  input  logic         test_mode,
  input  logic         test_enable,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  output logic         word_valid,
  output logic         word_missing,
  output logic [127:0] word_data,
  output logic         signal_lost
);

  localparam int DEPTH = 8;
  localparam int LOSS_CYCLES = 256;

  logic         both_reset_n;
  logic         write_reset_n;
  logic         read_reset_n;
  logic         rx_alive;
  logic         rx_running;
  logic [2:0]   write_startup;
  logic         write_enable;
  logic         write;
  logic         slot;
  logic [3:0]   write_pointer;
  logic [127:0] write_data;
  logic [3:0]   write_gray;
  logic [3:0]   write_gray_core;
  logic [3:0]   read_pointer;
  logic [3:0]   read_gray;
  logic [DEPTH-1:0] read_select;
  logic         read_ready;
  logic         read_clock;
  logic         pointer_clock;
  logic [8:0]   idle_count;
  logic         idle_lost;
  logic         idle_lost_core;
  logic [DEPTH-1:0] entry_clock;
  logic [127:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [127:0] read_word;
  logic         read_valid;

  function automatic logic [3:0] to_gray(logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  // resets
  assign both_reset_n = rst_rx_n & rst_core_n;

  rxfec_reset_sync u_write_reset (
    .clk            (clk_rx),
    .reset_n        (both_reset_n),
    .test_mode      (test_mode),
    .test_reset_n   (rst_rx_n),
    .synced_reset_n (write_reset_n)
  );

  // rst_rx_n clears only u_rx_alive at once, and reaches the rest of the core
  // side through u_rx_sync, so that the loss and the read side's reset start on
  // a core edge. The port feeds no data pin, which would leave that pin
  // without a clocked start for the timer.
  rxfec_reset_sync u_rx_alive (
    .clk            (clk_core),
    .reset_n        (rst_rx_n),
    .test_mode      (test_mode),
    .test_reset_n   (1'b1),
    .synced_reset_n (rx_alive)
  );

  rxfec_sync #(.WIDTH(1)) u_rx_sync (
    .clk      (clk_core),
    .rst_n    (core_reset_n),
    .data_in  (rx_alive),
    .data_out (rx_running)
  );

  assign read_reset_n = test_mode ? rst_core_n : rx_running;

  // write side
  always_ff @(posedge clk_rx or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_startup <= '0;
    end else begin
      write_startup <= {write_startup[1:0], 1'b1};
    end
  end

  assign write_enable = write_startup[2];
  assign write = write_enable & rx_valid;
  assign slot = write_enable & (rx_valid | !idle_lost);

  always_ff @(posedge clk_rx or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (slot) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray <= to_gray(write_pointer + 4'd1);
    end
  end

  // The line word is held at zero while rx_valid is low, because the line
  // keeps toggling through a loss of signal and would otherwise switch the
  // data pins of all eight entries.
  assign write_data = rx_valid ? rx_data : '0;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    rxfec_clock_gate u_gate (
      .clk         (clk_rx),
      .enable      (slot && write_pointer[2:0] == 3'(index)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[index])
    );

    logic [127:0] stored;
    logic         stored_valid;

    always_ff @(posedge entry_clock[index]) begin
      stored <= write_data;
      stored_valid <= rx_valid;
    end

    assign entry[index] = stored;
    assign entry_valid[index] = stored_valid;
  end

  // loss of signal
  always_ff @(posedge clk_rx or negedge write_reset_n) begin
    if (!write_reset_n) begin
      idle_count <= '0;
      idle_lost <= 1'b0;
    end else begin
      if (rx_valid) begin
        idle_count <= '0;
      end else if (!idle_lost) begin
        idle_count <= idle_count + 9'd1;
      end
      idle_lost <= !rx_valid && (idle_lost || idle_count == 9'(LOSS_CYCLES - 1));
    end
  end

  rxfec_sync #(.WIDTH(1)) u_idle_sync (
    .clk      (clk_core),
    .rst_n    (core_reset_n),
    .data_in  (idle_lost),
    .data_out (idle_lost_core)
  );

  assign signal_lost = !rx_running || idle_lost_core;

  // read side
  rxfec_sync #(.WIDTH(4)) u_pointer_sync (
    .clk      (clk_core),
    .rst_n    (read_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  // The read pointer is also kept in Gray code and as a one-hot entry select,
  // so that the compare and the word mux start at flip-flops.
  assign read_ready = read_gray != write_gray_core;

  assign read_valid = |(read_select & entry_valid);

  always_ff @(posedge clk_core or negedge read_reset_n) begin
    if (!read_reset_n) begin
      word_valid <= 1'b0;
      word_missing <= 1'b0;
    end else begin
      word_valid <= read_ready && read_valid;
      word_missing <= read_ready && !read_valid;
    end
  end

  // The pointer gate is also open in reset, so that the pointers take their
  // reset value in a simulation that starts with the reset already low.
  rxfec_clock_gate u_pointer_gate (
    .clk         (clk_core),
    .enable      (read_ready || !read_reset_n),
    .test_enable (test_enable),
    .gated_clk   (pointer_clock)
  );

  always_ff @(posedge pointer_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_select <= DEPTH'(1);
    end else begin
      read_pointer <= read_pointer + 4'd1;
      read_gray <= to_gray(read_pointer + 4'd1);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  always_comb begin
    read_word = '0;
    for (int index = 0; index < DEPTH; index++) begin
      read_word |= {128{read_select[index]}} & entry[index];
    end
  end

  rxfec_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (read_ready),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    word_data <= read_word;
  end

endmodule
