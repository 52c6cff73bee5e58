diff --git a/doc/interface.rst b/doc/interface.rst
index 475fd05..5e7ee22 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -142,7 +142,8 @@ Offset   Register                  Access  Reset        Contents
 =======  ========================  ======  ===========  ==========================================
 0x00     ``ID``                    RO      0x52584643   block identifier
 0x04     ``CONTROL``               RW      0x00000001   bit 0 ``decode_enable``, bit 1
-                                                        ``counter_clear`` (write 1, reads 0)
+                                                        ``counter_clear`` (write 1, reads 0),
+                                                        bit 2 ``clean_stop``
 0x08     ``STATUS``                RO      0x00000000   bit 0 ``locked``, bit 1 ``loss_of_signal``,
                                                         bit 2 ``window_full``, bit 3 ``zeroing``
 0x0C     ``IRQ_STATUS``            W1C     0x00000000   bit 0 ``lock_lost``, bit 1 ``lock_gained``,
@@ -174,6 +175,13 @@ uncorrected, and counters other than ``BLOCKS`` stop. ``ITERATIONS`` bits 3:0
 then read 0 and bits 11:8 keep their value. ``counter_clear`` clears every
 counter and sets ``ITERATIONS`` bits 11:8 back to 0xF.
 
+With ``clean_stop`` set the decoders issue nothing while every syndrome of the
+window is zero, and their clock stops. A block that brings errors starts them
+again at the next block period. A pass that stops this way does not complete,
+so ``ITERATIONS`` counts only the passes that ran to their end (0 on an
+error-free line, where it reads 4 with ``clean_stop`` clear). Corrections and
+the other counters are the same with the bit set or clear.
+
 Requests that meet
 ------------------
 
diff --git a/doc/plan.rst b/doc/plan.rst
index b55987c..88dfb16 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -1369,7 +1369,13 @@ cycle 2,190 whatever the pass, so a pass still running then is cut and not
 counted. ``iterations_last`` is the number of passes
 whose index 509 committed, and ``iterations_valid`` pulses with the period
 start when the period ran with a full window. With ``decode_enable`` low
-nothing is issued, and a pass resumes where it stopped.
+nothing is issued, and a pass resumes where it stopped. The same holds with
+``clean_stop`` set while the nonzero counts of the out set and the in set are
+both zero (a set that is not decoded does not count). Within a period only
+commits change these counts once the pass has started, so a clean window stays
+clean until the next period start, whose new in set can bring errors again.
+With nothing issued and the decoder pipeline empty, the decoders' root gate
+closes.
 
 The issue stop is set by the read-out, not by the period end. The stream
 starts reading the older bank (the next in/out bank) 16 words before the end
diff --git a/doc/verification.rst b/doc/verification.rst
index 3f392ff..49a5ffa 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -164,6 +164,10 @@ Test plan
        ``DECIDED_FLIPS`` zero, ``ITERATIONS`` at four, ``STATUS`` and
        ``IRQ_STATUS``. ``ITERATIONS`` is read about every 0.5 us until the
        first frame leaves and must keep its reset value up to 1 us before it.
+       Then ``clean_stop`` is set: ``ITERATIONS`` reads 0 for a clean window,
+       4 for the period in which block 10 keeps a row of four errors, and 0
+       again once its columns clear the row in the first pass, with
+       ``CORRECTED_BITS`` at 4. Cleared, it reads 4 again.
        Through the MFAS errors the window goes on: every block up to two
        after the second error leaves in order with status 0, and ``STATUS``
        stays locked.
diff --git a/rtl/rxfec.sv b/rtl/rxfec.sv
index 99fd620..b35707f 100644
--- a/rtl/rxfec.sv
+++ b/rtl/rxfec.sv
@@ -79,6 +79,7 @@ module rxfec (
   logic         stream_frame_a;
 
   logic         decode_enable;
+  logic         clean_stop;
   logic         window_enable;
   logic         zeroing;
   logic         window_full;
@@ -225,6 +226,7 @@ module rxfec (
     .rst_n             (core_reset_n),
     .test_enable       (test_enable),
     .decode_enable     (decode_enable),
+    .clean_stop        (clean_stop),
     .locked            (locked),
     .signal_lost       (signal_lost),
     .window_enable     (window_enable),
@@ -343,7 +345,8 @@ module rxfec (
     .iterations_last     (iterations_last),
     .block_event         (block_event),
     .uncorrectable_event (uncorrectable_event),
-    .decode_enable       (decode_enable)
+    .decode_enable       (decode_enable),
+    .clean_stop          (clean_stop)
   );
 
 endmodule
diff --git a/rtl/rxfec_regs.sv b/rtl/rxfec_regs.sv
index 533d579..64007b9 100644
--- a/rtl/rxfec_regs.sv
+++ b/rtl/rxfec_regs.sv
@@ -49,7 +49,8 @@ module rxfec_regs (
   input  logic [3:0]  iterations_last,
   input  logic        block_event,
   input  logic        uncorrectable_event,
-  output logic        decode_enable
+  output logic        decode_enable,
+  output logic        clean_stop
 );
 
   localparam logic [7:0] ID_ADDRESS = 8'h00;
@@ -323,6 +324,7 @@ module rxfec_regs (
   always_ff @(posedge clk_core or negedge core_reset_n) begin
     if (!core_reset_n) begin
       decode_enable <= 1'b1;
+      clean_stop <= 1'b0;
       locked_previous <= 1'b0;
       irq_status <= '0;
       irq_enable <= '0;
@@ -331,6 +333,7 @@ module rxfec_regs (
       irq_status <= (irq_status & ~irq_clear) | irq_events;
       if (access_write && request_address == CONTROL_ADDRESS && write_strobe) begin
         decode_enable <= write_data[0];
+        clean_stop <= write_data[2];
       end
       if (access_write && request_address == IRQ_ENABLE_ADDRESS && write_strobe) begin
         irq_enable <= write_data[3:0];
@@ -403,7 +406,7 @@ module rxfec_regs (
   always_comb begin
     case (request_address)
       ID_ADDRESS: read_value = ID_VALUE;
-      CONTROL_ADDRESS: read_value = {31'd0, decode_enable};
+      CONTROL_ADDRESS: read_value = {29'd0, clean_stop, 1'b0, decode_enable};
       STATUS_ADDRESS: read_value = {28'd0, zeroing, window_full, signal_lost, locked};
       IRQ_STATUS_ADDRESS: read_value = {28'd0, irq_status};
       IRQ_ENABLE_ADDRESS: read_value = {28'd0, irq_enable};
diff --git a/rtl/rxfec_scheduler.sv b/rtl/rxfec_scheduler.sv
index b7a6eaf..db7145a 100644
--- a/rtl/rxfec_scheduler.sv
+++ b/rtl/rxfec_scheduler.sv
@@ -19,6 +19,7 @@ module rxfec_scheduler
 
   // control and status
   input  logic             decode_enable,
+  input  logic             clean_stop,
   input  logic             locked,
   input  logic             signal_lost,
   output logic             window_enable,
@@ -165,11 +166,13 @@ module rxfec_scheduler
   logic       completed;
   logic [2:0] next_exists;
   logic [9:0] out_count;
+  logic [9:0] in_count;
 
   assign completed = receiving && !flywheel_start;
   assign next_exists = {block_exists[OLDER], block_exists[NEWEST], completed};
   assign ends_flush = mode == MODE_FLUSH && next_exists == 3'b000;
   assign out_count = nonzero_count[rotation];
+  assign in_count = nonzero_count[rotation + 2'd1];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -356,11 +359,20 @@ module rxfec_scheduler
   logic       pass_running;
   logic       pass_may_start;
 
+  // With clean_stop set, nothing is issued while every set that is decoded has
+  // a zero count, so the decoders' root gate closes once their pipeline is
+  // empty. Within a period only commits change these counts, so issue resumes
+  // at the next period start that brings a nonzero set.
+  logic window_clean;
+
+  assign window_clean = (out_count == '0 || !lane_enable[0]) && (in_count == '0 || !lane_enable[1]);
+
   // Decoder 1 must not read the in set before its last row update is written
   assign pass_may_start = (mode == MODE_RUN || mode == MODE_FLUSH) && (|lane_enable)
                        && !row_spill && !spill_writing
                        && passes_started != 3'(PASSES) && period_cycle <= 12'(READOUT_PASS_LIMIT);
-  assign issue_request = pass_running && decode_enable && flip_space && period_cycle < 12'(READOUT_ISSUE_STOP);
+  assign issue_request = pass_running && decode_enable && flip_space && period_cycle < 12'(READOUT_ISSUE_STOP)
+                         && !(clean_stop && window_clean);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/rxfec_window.sv b/rtl/rxfec_window.sv
index f7b7e63..1dd61b5 100644
--- a/rtl/rxfec_window.sv
+++ b/rtl/rxfec_window.sv
@@ -13,6 +13,7 @@ module rxfec_window
   input  logic         rst_n,
   input  logic         test_enable,
   input  logic         decode_enable,
+  input  logic         clean_stop,
   input  logic         locked,
   input  logic         signal_lost,
   output logic         window_enable,
@@ -97,6 +98,7 @@ module rxfec_window
     .clk              (clk),
     .rst_n            (rst_n),
     .decode_enable    (decode_enable),
+    .clean_stop       (clean_stop),
     .locked           (locked),
     .signal_lost      (signal_lost),
     .window_enable    (window_enable),
diff --git a/tb/rxfec_tb.sv b/tb/rxfec_tb.sv
index 497c321..a10eb54 100644
--- a/tb/rxfec_tb.sv
+++ b/tb/rxfec_tb.sv
@@ -1170,7 +1170,7 @@ module rxfec_tb;
 
   task automatic check_reset_values(string when, bit [31:0] irq_enable = 32'h0);
     expect_register(RegId, '1, IdValue, when);
-    expect_register(RegControl, 32'h3, 32'h1, when);
+    expect_register(RegControl, 32'h7, 32'h1, when);
     expect_register(RegIrqEnable, 32'hF, irq_enable, when);
     expect_register(RegCorrectedBits, '1, 0, when);
     expect_register(RegUncorrectableBlocks, '1, 0, when);
@@ -1303,6 +1303,52 @@ module rxfec_tb;
     end
   endtask
 
+  // Passes of the period that ended about 20 core cycles after the read-out of
+  // a block began, the period that received the block two after it.
+  task automatic read_iterations_after(int block, output bit [31:0] iterations);
+    realtime start;
+    wait_block_start(block - lock_first_block, start);
+    wait_core(100);
+    read_register(RegIterations, iterations);
+  endtask
+
+  // clean_stop: row 130 of block 10 holds four errors that only its columns
+  // correct, so set 10 keeps a nonzero count through the period that receives
+  // block 11. In the next period the columns clear it during the first pass.
+  localparam int StopBlock = 10;
+  localparam int StopRow = 130;
+  localparam int StopColumns[4] = '{150, 250, 350, 450};
+
+  task automatic test_clean_stop();
+    bit [31:0] iterations;
+    bit [31:0] corrected;
+    write_register(RegControl, 32'h5);
+    expect_register(RegControl, 32'h7, 32'h5, "clean_stop set");
+
+    // a clean window issues nothing, so no pass completes
+    read_iterations_after(StopBlock - 3, iterations);
+    check(iterations[3:0] == 0 && iterations[11:8] == 0,
+          $sformatf("ITERATIONS reads %h in a clean window with clean_stop set", iterations));
+
+    // the decoders restart with the nonzero set and stop again once it is clean
+    read_iterations_after(StopBlock - 1, iterations);
+    check(iterations[3:0] == 4, $sformatf("ITERATIONS reads %h with a row left for the columns", iterations));
+    read_iterations_after(StopBlock, iterations);
+    check(iterations[3:0] == 0,
+          $sformatf("ITERATIONS reads %h after the columns cleared the row in the first pass", iterations));
+    read_register(RegCorrectedBits, corrected);
+    check(corrected == 4, $sformatf("CORRECTED_BITS reads %0d with clean_stop set, expected 4", corrected));
+
+    // cleared, every period runs its four passes again
+    write_register(RegControl, 32'h1);
+    expect_register(RegControl, 32'h7, 32'h1, "clean_stop cleared");
+    read_iterations_after(StopBlock + 2, iterations);
+    check(iterations[3:0] == 4 && iterations[11:8] == 0,
+          $sformatf("ITERATIONS reads %h after clean_stop was cleared", iterations));
+    wait_block_done(StopBlock);
+    check_block_counters("after clean_stop");
+  endtask
+
   // error-free frames pass exactly, and nothing is counted
   task automatic test_clean();
     bit [31:0] status;
@@ -1310,6 +1356,8 @@ module rxfec_tb;
     bit [31:0] early_value[$];
     realtime early_time[$];
     int late_reads = 0;
+    foreach (StopColumns[n])
+      add_error(StopBlock, StopRow, StopColumns[n]);
     start_line_and_reset(6);
     read_register(RegStatus, status);
     check(status[3], "STATUS.zeroing not set after reset");
@@ -1345,6 +1393,7 @@ module rxfec_tb;
     check_block_counters("clean line");
     check(flagged_started == 0 || (flagged_started == 1 && flagged_done == 1),
           "clean blocks marked uncorrectable");
+    test_clean_stop();
     if ($test$plusargs("mfas"))
       mfas_phases();
   endtask
@@ -1973,7 +2022,7 @@ module rxfec_tb;
       read_register(RegIrqEnable, value);
       check(value[3:0] == 4'h0,
             $sformatf("IRQ_ENABLE reads %h after a core reset in cycle %0d of its write", value, offset));
-      expect_register(RegControl, 32'h3, 32'h1, "after a core reset during a write");
+      expect_register(RegControl, 32'h7, 32'h1, "after a core reset during a write");
     end
 
     // rx reset in each cycle of the first words after the line returns
@@ -3084,7 +3133,7 @@ module rxfec_tb;
         check(response == RespSlverr, $sformatf("write of unmapped %h answered %b", address, response));
       end
     end
-    expect_register(RegControl, 32'h3, 32'h1, "after unmapped writes");
+    expect_register(RegControl, 32'h7, 32'h1, "after unmapped writes");
     expect_register(RegIrqEnable, 32'hF, 32'h0, "after unmapped writes");
 
     // read-only registers ignore writes
@@ -3147,7 +3196,7 @@ module rxfec_tb;
     check(second >= first, "BLOCKS went back");
     check_block_counters("while counting");
     write_register(RegControl, 32'h3);
-    expect_register(RegControl, 32'h3, 32'h1, "counter_clear reads 0");
+    expect_register(RegControl, 32'h7, 32'h1, "counter_clear reads 0");
     read_register(RegBlocks, value);
     check(value <= 1, $sformatf("BLOCKS reads %0d after counter_clear", value));
     expect_register(RegIterations, 32'hF00, 32'hF00, "after counter_clear");
