r11 First clock trees on the portrait placement
===============================================

The clock-tree stage (``flow/lib/cts.tcl`` with ``flow/rxfec/clock.tcl``)
was run on the placement of r10. The first run, with a buffer every 100 um
along the tree, was stopped in its hold repair: the tree had come out with
7 ns of insertion delay and OpenROAD's own skew report read 5.19 ns on
clk_core, so hold repair had thousands of endpoints to mend. A second run
with a buffer every 250 um and leaf clusters of up to 80 um, without the
repair steps, gave:

::

    Clock clk_core
       5.95 source latency u_window.u_retire.flip_valid[1]$_DFF_PN0_/CLK ^
      -1.51 target latency u_window.u_banks.u_control_gate.u_cell/CLK ^
    corner slow: 17747 core-clock sinks (20 SRAM clock pins), arrival 5.225 to 7.052 ns
    SKEW FAIL slow 1.826 ns, limit 0.6 ns
    corner fast: 17747 core-clock sinks (20 SRAM clock pins), arrival 2.986 to 3.999 ns
    SKEW FAIL fast 1.013 ns, limit 0.6 ns
    setup WNS -4.628 ns, TNS -5100.7 ns (slow corner)
    hold WNS -4.186 ns (slow corner), -1.965 ns (fast corner)

The skew lines come from ``make skew``'s script (``flow/rxfec/check_skew.tcl``)
run on that database, one corner a session. Its failing verdict on both
trees is also the check's first failing input.

=========================  ===================  ===================
Figure                     Buffer every 100 um  Buffer every 250 um
=========================  ===================  ===================
clk_core skew (OpenROAD)   5.19 ns              4.67 ns
Core-clock skew, slow      not measured         1.83 ns
Core-clock skew, fast      not measured         1.01 ns
Insertion delay, slow      up to 7.06 ns        5.2 to 7.05 ns
=========================  ===================  ===================

Diagnosis
---------

The tree builder treats the clock gates and the 20 SRAM clock pins (107
sinks) as one "macro" tree and the 2,358 free registers of clk_core as another, each
built from the die centre over about 3 mm of wire, and the gated subtrees
hang below the gates. The latest sinks are SRAM clock pins and the
retire stage's registers behind their gate, the earliest are write-back
queue registers beside the bank control gate. The spread follows the
unbalanced depth through the gates, not the leaf clusters.

The fix is a tree designed around the gates: the root gates of the decoder,
syndrome and bank-control trees placed near the clock entry of the island,
the clock port nearer the island than the south-east corner, and the SRAM
clock pins on their own balanced branch. None of this has been built yet,
so skew stays open, and no routed timing was measured.
