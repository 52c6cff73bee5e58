r22 Second pass: placement, clock tree and global route of the r16 RTL
======================================================================

The r16 RTL went through the flow of 2baa802 with eight threads: the tree
without non-default rules, port budgets counted from the tree's mean
arrival after the tree, and the r18 balance step. It reached global
routing, which routed every net, and was stopped in the repair after it.
No detailed route, GDS or full sign-off run came out of it.

Placement
---------

The placement gave the same figures as r16 (same RTL, same floorplan),
with the own stitcher of r17 in the database:

::

    setup WNS -2.247 ns, TNS -244.0 ns (slow corner)
    hold WNS -0.566 ns (slow corner), -0.232 ns (fast corner)
    global route overflow 3953
    cell area 2226530 um2, utilization 47.1% of the core less macros

The worst paths are those of r16: the read position into
``u_syndrome.tile_data`` (-2.96 ns) and ``u_window.in_select`` into decoder
1's stage 1 (-2.85 ns).

Clock tree
----------

::

    clock balance round 3, slow corner: core-clock sinks arrive 7.110 to 7.760 ns
    clock balance round 3, fast corner: core-clock sinks arrive 3.500 to 4.510 ns
    clock balance: 5161 buffers
    [INFO RSZ-0094] Found 3552 endpoints with setup violations.
        final | ... |   -3.627 |    -1167.9 | ... | u_window.u_decoder1.stage1_fifth_root_31[0]
    [INFO RSZ-0046] Found 11570 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9679 hold buffers.
    setup WNS -4.291 ns, TNS -3476.7 ns (slow corner)
    hold WNS -0.188 ns (slow corner), -0.464 ns (fast corner)

The non-default rules and the port budgets are no longer a problem. The
outputs and ``scan_out`` now meet their budgets, and the worst setup paths
are real ones: decoder 1's stage 1 (-4.29 ns) and ``rx_valid`` into the
FIFO's entry gates (-1.24 ns). The entry gates sit near the root of the
clk_rx tree, 0.9 ns before the registers whose mean arrival the input
budget counts from.

The clock is the larger problem. The tree is 7.8 ns deep, 3.8 ns of it in
a chain of 38 ``delaybuf`` cells that the builder puts in front of the
free registers to match the gated subtrees. The balance step needed 5,161
buffers on this tree and still left 1.0 ns at the fast corner. Hold repair
then found 11,570 endpoints and added 9,679 buffers, and they cost setup
(TNS -1,168 to -3,477 ns). Most are scan links and SRAM data inputs whose
capture clock is late. The root gates also take their enables from
registers at the end of the tree, 5.6 ns after the gate's own clock, so
those enable paths had 4 ns left (-5.6 ns before repair, for example
``u_window.u_scheduler.period_cycle`` into ``u_window.u_banks.u_control_gate``).

Global route
------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          781169        539734           69.09%             1 /  5 / 7436
    Metal3         1021755        599679           58.69%             9 /  1 / 8638
    Metal4         1142249        611687           53.55%             1 /  7 / 10794
    Metal5         1371738        475419           34.66%             9 /  1 / 3428
    Total          4316911       2226519           51.58%            20 / 14 / 30296
    [INFO GRT-0303] Global routing runtime = 00:05:41

Pin access took about 20 minutes and the route itself under six. Every
net was routed, with 30,296 of overflow spread thinly (at most 20 a
cell edge). At placement the estimate was 3,953, and the tree added
about 15,000 cells. The setup repair after the route then spent over 40
minutes on its first endpoint without finishing, and we stopped the stage.
Setup repair at global route is now off until placed timing is close
(cd7e893).

Own checks on the tree's netlist
--------------------------------

============================  =========================================  ====================
Check                         Netlist                                    Result
============================  =========================================  ====================
Scan shift, all 16 chains     r22 clock tree (``5_cts.v``)               pass
Scan shift, all 16 chains     landing placement (``ci-flow``)            pass
Four-state reset              r16 synthesis (``1_synth.v``)              pass
Idle power share              r22 clock tree, placement parasitics       15.82%, fails (15%)
============================  =========================================  ====================

The idle power run read 189.4 mW at load (156.7 mW in cells) and 25.2 mW
idle (24.8 mW in cells). The idle share in the cells rose from 6.4% on
the floorplan netlist (r12) mainly through the free part of the tree,
which keeps toggling with the input idle: the delay chains, the balance
buffers and the trunk to the gates.

What follows
------------

The tree of r21 (gate copies by location and the balance step's own chains)
gave 0.48 ns of skew at both corners with about 250 balance buffers on this
placement, against 5,161 here, so it should also cut the hold buffers, the
overflow and the idle share. The decoders sit in the east margin, about
1 mm from the syndrome memories (r20), which is the cause of the worst
setup paths.

Not run: detailed routing, antenna repair, fill, GDS, the views, the full
sign-off and the own checks on a routed netlist.
