// FIFO bench: word order, release timing of both resets, each reset alone in
// mid-traffic at its minimum length, and loss of signal
module fifo_bench;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk_rx = 1'b0;
  logic         clk_core = 1'b0;
  logic         rst_rx_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic [127:0] rx_data = '0;
  logic         rx_valid = 1'b0;
  logic         core_reset_n;
  logic         word_valid;
  logic [127:0] word_data;
  logic         signal_lost;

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
    .word_valid (word_valid), .word_data (word_data), .signal_lost (signal_lost)
  );

  task automatic check(string name, logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // Each word carries the number of the clk_rx edge that takes it, counted from
  // the last release of either reset.
  int  edge_number = 0;
  logic release_seen = 1'b0;
  logic valid_enable = 1'b1;
  logic both_released;
  assign both_released = rst_rx_n && rst_core_n;

  always @(posedge clk_rx) begin
    if (!both_released) begin
      edge_number <= 0;
    end else begin
      edge_number <= edge_number + 1;
    end
  end

  // word presented after edge n is taken at edge n + 1
  always @(posedge clk_rx) begin
    #0.5;
    rx_valid = valid_enable;
    rx_data = {96'h0, 32'(edge_number + 1)};
  end

  int first_word = -1;
  int previous_word = -1;
  int order_errors = 0;
  int words_seen = 0;

  always @(posedge clk_core) begin
    if (word_valid) begin
      int number;
      number = int'(word_data[31:0]);
      if (first_word < 0) begin
        first_word = number;
      end else if (number != previous_word + 1) begin
        order_errors++;
      end
      previous_word = number;
      words_seen++;
    end
  end

  task automatic restart_count();
    first_word = -1;
    previous_word = -1;
  endtask

  initial begin
    // core released first, then rx
    #100 rst_core_n = 1'b1;
    #203 rst_rx_n = 1'b1;
    #2000;
    check("first word at the sixth clk_rx edge after the later release (rx)", first_word == 6);
    check("words in order", order_errors == 0 && words_seen > 150);

    for (int trial = 0; trial < 6; trial++) begin
      // rx reset alone in mid-traffic, 8 rx cycles at a random phase
      #($urandom_range(997, 0) / 10.0);
      rst_rx_n = 1'b0;
      #(8 * 11.95);
      check("rx reset is loss of signal", signal_lost);
      restart_count();
      rst_rx_n = 1'b1;
      #1000;
      check($sformatf("after an rx reset the first word is the sixth edge's (%0d)", first_word), first_word == 6);
      check("no stale word after an rx reset", order_errors == 0);
      check("signal back after an rx reset", !signal_lost);

      // core reset alone in mid-traffic, 8 core cycles
      #($urandom_range(997, 0) / 10.0);
      rst_core_n = 1'b0;
      #80;
      restart_count();
      check("no word in core reset", !word_valid);
      rst_core_n = 1'b1;
      #1000;
      check($sformatf("after a core reset the first word is the sixth edge's (%0d)", first_word), first_word == 6);
      check("no stale word after a core reset", order_errors == 0);
    end

    // both resets together
    rst_rx_n = 1'b0;
    rst_core_n = 1'b0;
    #100;
    restart_count();
    rst_rx_n = 1'b1;
    #37 rst_core_n = 1'b1;
    #1000;
    check("first word at the sixth clk_rx edge after the later release (core)", first_word == 6);

    // loss of signal after 256 idle cycles, not 255
    @(posedge clk_rx);
    #1 valid_enable = 1'b0;
    repeat (255) @(posedge clk_rx);
    #1 valid_enable = 1'b1;
    #100;
    check("255 idle cycles are not a loss", !signal_lost);
    #1 valid_enable = 1'b0;
    repeat (260) @(posedge clk_rx);
    #50;
    check("256 idle cycles are a loss", signal_lost);
    #1 valid_enable = 1'b1;
    #100;
    check("signal back with words", !signal_lost);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // losses are counted in the idle run above only
  always @(posedge signal_lost) begin
    if (rst_rx_n && valid_enable) begin
      $display("unexpected loss at %0t", $time);
    end
  end

endmodule
