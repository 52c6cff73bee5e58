diff --git a/doc/interface.rst b/doc/interface.rst
index c5c3c50..475fd05 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -153,14 +153,15 @@ Offset   Register                  Access  Reset        Contents
 0x10     ``IRQ_ENABLE``            RW      0x00000000   the same bits
 0x14     ``CORRECTED_BITS``        RO      0            flips committed to the banks
 0x18     ``UNCORRECTABLE_BLOCKS``  RO      0            blocks read out with ``uncorrectable`` set
-0x1C     ``DECIDED_FLIPS``         RO      0            committed flips into a codeword that was
-                                                        decided with a zero syndrome
+0x1C     ``DECIDED_FLIPS``         RO      0            flips into a codeword decided with a zero
+                                                        syndrome, whose results are dropped
 0x20     ``ITERATIONS``            RO      0x00000F00   bits 3:0 iterations completed in the last
                                                         block period, bits 11:8 the fewest in any
                                                         period with a full window since lock or
                                                         counter clear
 0x24     ``BLOCKS``                RO      0            blocks read out
-0x28     ``DROPPED_RESULTS``       RO      0            decoder results dropped whole
+0x28     ``DROPPED_RESULTS``       RO      0            decoder results dropped whole, those with
+                                                        a decided flip included
 =======  ========================  ======  ===========  ==========================================
 
 Undefined bits read 0 and ignore writes.
diff --git a/doc/plan.rst b/doc/plan.rst
index cbd16fe..b55987c 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -408,7 +408,9 @@ A result is dropped (nothing commits) when
 * a flip lands on a padding position or a fill bit,
 * a flip lands in block i-2 (the block being read out, or the first block
   after lock) and that block's own set ended its last decoding period with
-  every syndrome zero, or
+  every syndrome zero,
+* a flip lands in a codeword whose decided bit is set and whose syndrome is
+  zero (after forwarding of own write-backs still in flight), or
 * decoder 1 retires a flip of the same bit as decoder 0 in the same cycle
   (codeword k of the out set and codeword k of the in set share bit (k, k) of
   block i-1). The out-set result commits and the in-set result is dropped.
@@ -419,10 +421,11 @@ whose predecessor holds errors could not be repaired, because nearly every
 column codeword of the first block after lock also touches a block that was
 never received.
 
-A flip that lands in a codeword whose decided bit is set and whose syndrome is
-zero (after forwarding of own write-backs still in flight) is counted in the
-decided-flip counter. The retire stage reads all crossing words before it
-writes any, so the count and the commit see the same state.
+Every flip that lands in a codeword decided with a zero syndrome is counted in
+the decided-flip counter, and its result is dropped. The retire stage reads all
+crossing words before it writes any, so the count and the drop see the same
+state. A flip that is kept reads no crossing word, so a result whose flips
+are all kept is never rejected.
 
 Column pass
 -----------
@@ -1340,17 +1343,20 @@ block after lock is kept instead of committed, and one that was never received
 is clean. A result then
 
 * is dropped when a flip is a drop kind, when its codeword is marked in flight,
-  or, for decoder 1, when decoder 0's result of the same r commits a crossing
-  into word r of the in set (both flip bit (r, r) of block i-1),
+  when a crossing word is decided with a zero syndrome, or, for decoder 1,
+  when decoder 0's result of the same r commits a crossing into word r of the
+  in set (both flip bit (r, r) of block i-1),
 * commits otherwise: its committed flips go to the banks, their crossing words
   are updated, and its own word is written with the decided bit and the XOR of
   the kept flips' contributions (zero when all commit),
 * changes nothing when every flip is kept. This result is neither committed
   nor dropped, and its word is not written.
 
-``decided_count`` counts committed crossings whose word, after the forwarded
-write-back, was decided with a zero syndrome. The term is one signal per
-crossing in the commit stage (``op_decided``), so a reject can be added on it.
+``decided_count`` counts the crossings whose word, after the forwarded
+write-back, is decided with a zero syndrome, in results that no other rule
+drops. Each such crossing drops its result (``crossing_decided``). Decoder 1
+sees decoder 0's write-back of word r when decoder 0 commits, so its reject
+waits for decoder 0's commit decision in the same cycle.
 
 Schedule
 --------
diff --git a/doc/verification.rst b/doc/verification.rst
index 53a708d..3f392ff 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -176,12 +176,12 @@ Test plan
        crossings into one build-set word (block 9), five errors in row 509
        that decode onto the fill bit (block 11), and the residue block
        (block 14).
-     - Data bit for bit, ``CORRECTED_BITS`` at 60, ``DECIDED_FLIPS`` at 2 and
-       at least two ``DROPPED_RESULTS``. Over the fill block
-       ``CORRECTED_BITS`` grows by 17 (with 12 single row errors) and
-       ``DROPPED_RESULTS`` by 4, one drop in each iteration of the row's
-       first period. Over the residue block ``CORRECTED_BITS`` grows by 480,
-       and ``DROPPED_RESULTS`` and ``DECIDED_FLIPS`` stay.
+     - Data bit for bit, ``CORRECTED_BITS`` at 54, ``DECIDED_FLIPS`` at 1
+       (the rejected miscorrection) and at least two ``DROPPED_RESULTS``.
+       Over the fill block ``CORRECTED_BITS`` grows by 17 (with 12 single
+       row errors) and ``DROPPED_RESULTS`` by 4, one drop in each iteration
+       of the row's first period. Over the residue block ``CORRECTED_BITS``
+       grows by 480, and ``DROPPED_RESULTS`` and ``DECIDED_FLIPS`` stay.
      - DR-05, DR-06, DR-11
    * - ``load`` ``+iterations``
      - An error-free line with two directed blocks. Block 4 has four errors
diff --git a/rtl/rxfec_retire.sv b/rtl/rxfec_retire.sv
index f3c0355..bf212ea 100644
--- a/rtl/rxfec_retire.sv
+++ b/rtl/rxfec_retire.sv
@@ -791,10 +791,32 @@ module rxfec_retire
   logic [1:0][1:0][8:0]  second_address;
   logic [1:0][1:0][31:0] second_data;
 
+  // Crossing words as read, the q-th crossing from the q-th free read slot
+  logic [1:0][2:0][31:0] crossing_read;
+  logic [1:0][2:0]       crossing_nonzero;
+
+  always_comb begin
+    for (int m = 0; m < 2; m++) begin
+      logic [2:0] free;
+      free = pair_3.read_free[m];
+      crossing_read[m][0] = free[READ_B_NOW] ? hold_b[m] : (free[READ_B_NEXT] ? set_b_read_data[m] : hold_a[m]);
+      crossing_read[m][1] = (free[READ_B_NOW] && free[READ_B_NEXT]) ? set_b_read_data[m] : hold_a[m];
+      crossing_read[m][2] = hold_a[m];
+      for (int rank = 0; rank < 3; rank++) begin
+        crossing_nonzero[m][rank] = crossing_read[m][rank][30:0] != '0;
+      end
+    end
+  end
+
   logic [1:0] hit;
+  logic [1:0] ready;
   logic [1:0] commit;
   logic       lane0_crosses_own;
+  logic       own_zero;
+  logic [1:0][2:0] crossing_decided;
 
+  // A result is rejected when a crossing word is decided with a zero syndrome.
+  // Lane 1 sees lane 0's write-back of word r in place of the word it read.
   always_comb begin
     for (int lane = 0; lane < 2; lane++) begin
       hit[lane] = hit_table[lane][pair_3.index[3:0]];
@@ -806,8 +828,24 @@ module rxfec_retire
       end
     end
     lane0_crosses_own = |(pair_3.crossing[0] & pair_3.diagonal[0]);
-    commit[0] = stage_valid[2] && pair_3.active[0] && !hit[0];
-    commit[1] = stage_valid[2] && pair_3.active[1] && !hit[1] && !(commit[0] && lane0_crosses_own);
+    own_zero = kept_lane_3 || kept_syndrome_3 == '0;
+    for (int m = 0; m < 2; m++) begin
+      for (int rank = 0; rank < 3; rank++) begin
+        crossing_decided[m][rank] = 2'(rank) < count_of(pair_3.crossing[1 - m])
+                                    && crossing_read[m][rank][31] && !crossing_nonzero[m][rank];
+      end
+    end
+
+    ready[0] = stage_valid[2] && pair_3.active[0] && !hit[0];
+    commit[0] = ready[0] && !(|crossing_decided[1]);
+
+    for (int rank = 0; rank < 3; rank++) begin
+      if (commit[0] && pair_3.diagonal[1][rank_flip(pair_3.crossing[1][1:0], rank)]) begin
+        crossing_decided[0][rank] = 2'(rank) < count_of(pair_3.crossing[1]) && own_zero;
+      end
+    end
+    ready[1] = stage_valid[2] && pair_3.active[1] && !hit[1] && !(commit[0] && lane0_crosses_own);
+    commit[1] = ready[1] && !(|crossing_decided[0]);
   end
 
   // New words by rank. Lane 0's write-back at index r goes into lane 1's
@@ -825,44 +863,34 @@ module rxfec_retire
       write_back[lane] = {1'b1, (kept_lane_3 == 1'(lane)) ? kept_syndrome_3 : 31'd0};
     end
     for (int m = 0; m < 2; m++) begin
-      logic [2:0][31:0] read_word;
-      logic [2:0]       read_nonzero;
       logic [2:0]       merge;
       logic             merged;
       logic [30:0]      contribution;
       logic [2:0]       change;
-      logic [2:0]       free;
       logic [2:0]       crossings;
 
-      free = pair_3.read_free[m];
       crossings = pair_3.crossing[1 - m];
       count_3[m] = count_of(crossings);
       contribution = (m == 0) ? column_crossing : row_contribution;
 
-      // The q-th crossing reads the q-th free read slot
-      read_word[0] = free[READ_B_NOW] ? hold_b[m] : (free[READ_B_NEXT] ? set_b_read_data[m] : hold_a[m]);
-      read_word[1] = (free[READ_B_NOW] && free[READ_B_NEXT]) ? set_b_read_data[m] : hold_a[m];
-      read_word[2] = hold_a[m];
-
       merged = 1'b0;
       change = 3'd0;
       for (int rank = 0; rank < 3; rank++) begin
-        logic [31:0] base;
+        logic [30:0] base;
         logic        present;
         logic        enable;
         present = 2'(rank) < count_3[m];
         enable = commit[1 - m] && present;
         merge[rank] = (m == 0) && commit[0] && pair_3.diagonal[1][rank_flip(crossings[1:0], rank)];
-        base = merge[rank] ? write_back[0] : read_word[rank];
+        base = merge[rank] ? write_back[0][30:0] : crossing_read[m][rank][30:0];
         merged = merged || (merge[rank] && enable);
-        read_nonzero[rank] = read_word[rank][30:0] != '0;
         rank_address[m][rank] = rank_crossing(1 - m, crossings[1:0], pair_3.low[1 - m], pair_3.other[1 - m],
                                               pair_3.index, rank);
-        rank_data[m][rank] = {1'b0, base[30:0] ^ contribution};
+        rank_data[m][rank] = {1'b0, base ^ contribution};
         rank_enable[m][rank] = enable;
-        op_decided[m][rank] = enable && base[31] && base[30:0] == '0;
+        op_decided[m][rank] = ready[1 - m] && crossing_decided[m][rank];
         if (enable) begin
-          change = change + 3'(rank_data[m][rank][30:0] != '0) - 3'(read_nonzero[rank]);
+          change = change + 3'(rank_data[m][rank][30:0] != '0) - 3'(crossing_nonzero[m][rank]);
         end
       end
 
diff --git a/tb/rxfec_tb.sv b/tb/rxfec_tb.sv
index 315e459..497c321 100644
--- a/tb/rxfec_tb.sv
+++ b/tb/rxfec_tb.sv
@@ -1401,8 +1401,9 @@ module rxfec_tb;
 
   // Decoder 0 decides row w at cycle w, and decoder 1 miscorrects column w+1 at
   // cycle w+1 into bit (w, w+1), a flip into a codeword whose own write-back is
-  // still in flight. The rows then restore column w+1, the first of them into a
-  // decided codeword. Two decided flips and 30 committed flips in all.
+  // still in flight. That word is decided with a zero syndrome, so the whole
+  // result is rejected, and the rows then correct column w+1 themselves. One
+  // decided flip, one rejected result and 24 committed flips in all.
   function automatic void plan_decided(int block);
     int w = 100;
     int codeword[$];
@@ -1440,8 +1441,8 @@ module rxfec_tb;
     add_error(block, w, 60);
     add_error(block, w, 150);
     add_error(block, w, 170);
-    expected_corrected += 30;
-    expected_decided += 2;
+    expected_corrected += 24;
+    expected_decided += 1;
     $display("decided-flip pattern: column %0d errors at rows %p, miscorrection at rows %0d %0d %0d",
              w + 1, rows, w, flips[1], flips[2]);
   endfunction
@@ -1579,7 +1580,7 @@ module rxfec_tb;
     check(value == expected_decided,
           $sformatf("DECIDED_FLIPS reads %0d, expected %0d", value, expected_decided));
     read_register(RegDroppedResults, value);
-    check(value >= 2, $sformatf("DROPPED_RESULTS reads %0d, expected the diagonal and the in-flight drop",
+    check(value >= 2, $sformatf("DROPPED_RESULTS reads %0d, expected the diagonal drop and the rejected result",
                                 value));
     check_block_counters("patterns");
 
