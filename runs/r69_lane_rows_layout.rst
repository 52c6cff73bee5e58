r69 Layout of the final RTL on the lane-ordered floorplan
=========================================================

r69 takes the RTL of commit 6bb80b2 (the read-out timer and column pass
repairs of r70) through the committed flow on the floorplan of r68, with
the bank rows ordered by lane and the island at the south edge, on 8
threads. Synthesis gave 95,204 logic cells.

======================================  ==========  ==========  ==========
                                        r63         r68         r69
======================================  ==========  ==========  ==========
netlist                                 d002f29     d002f29     6bb80b2
placement, setup (placement parasitics) -0.34       -0.69       -0.32
placement, summary line setup and TNS   -2.06/-36.9 -1.73/-10.0 -1.92/-10.5
hold, slow and fast                     -0.56/-0.29 -0.57/-0.28 -0.59/-0.29
placement's global route overflow       906         187         224
utilization                             47.3%       47.2%       47.0%
======================================  ==========  ==========  ==========

The floorplan and scan check (``make fpcheck``) passes on r69's placement:
utilization 47.0%, no cell in a keep-out, every pin on its side, every
macro facing a channel, chains of 1,274 flip-flops on ``clk_core``.

The tree stage ended at setup -1.028 ns (TNS -109.5 ns) with hold met at
both corners (0.057 ns slow, 0.050 ns fast), against -1.639 ns and
-154.7 ns for r63 and -0.935 ns and -49.9 ns for r68 on r63's netlist.

The global route stage's first global route overflowed by 693 (Metal2 5,
Metal3 73, Metal4 400, Metal5 215), against 3,677 for r63 on the former
floorplan. The largest 200 um bins lie at the third channel's west corridor
edge (95) and the second channel's crossing of the corridor (75).

The scan shift simulation through the 16 chains of the tree stage's
netlist (``make scan-sim SCAN_NETLIST=build/r69/5_cts.v``) and the
four-state reset simulation of the synthesized netlist (``make xprop``)
both pass.

The global route stage then ran on 12 threads in 42 minutes. Its setup
repair took the estimate from -1.833 ns (TNS -728.5 ns, 1,791 endpoints)
to -0.565 ns with 519 buffers and 543 upsized gates, and its hold repair
inserted 142 buffers for 448 endpoints. After the incremental global route
of those cells the stage reports, with global-route parasitics::

    worst slack max -0.79
    tns max -5.81
    worst slack min -0.06

The worst setup paths end at bank 0's macro 3 and at the write-back
queues' ``reserve_free`` flip-flops, against -0.81 ns (TNS -10.7 ns) and
hold -0.13 ns for r68 on r63's netlist.

The detailed route ran on 12 threads with the flow's setting of 16, which
runs router iterations 0 to 16. The violation count fell fast in the first iterations and
then flattened, while each late iteration took longer, most of it in a
few workers on one thread:

=========  ==========  =======
iteration  violations  minutes
=========  ==========  =======
0          76,187      13.9
1          29,122      12.0
2          26,480      11.6
3          2,857       5.9
4          1,743       1.6
8          1,392       2.4
10         1,254       25.5
12         1,103       22.0
13         1,058       58.9
14         1,025       17.2
15         889         about 24
16         886         89.0
=========  ==========  =======

The router's report (``route_drc.rpt``) holds the 886 marks of the last
iteration: 726 Metal4 shorts, 81 Metal5 shorts, 68 spacing marks and 11
Via4 cut spacing marks. 771 of them name VDD or VSS (VSS 453, VDD 318),
and the densest 200 um bins lie in the macro column (x 600 to 1,000 um),
the largest at (800, 1,400) with 136 marks. So shorts between signals and
supply shapes on Metal4 are still the main kind, as on r46 (2,189 Metal4
shorts on its final database, most of them into the SRAMs' supply pins
beside their pin rows), at a third of r46's count.

Every one of the 886 marks lies inside a macro outline. The SRAMs cover
their whole area on Metal4 with supply pins (``VDDARRAY!``, ``VSS!``) and
obstruction stripes, with gaps of 0.26 um, so a signal has no legal way
across a macro on a vertical layer. 711 Metal4 shorts are with a supply
net: 376 in the 46 um pin zone next to a macro's pin edge and 335 further
in. Two nets account for 431 marks. Each runs north to south across a pair
of macros that lie back to back (``net41188`` from a buffer at y = 1,372 um
to four gates at y = 2,086 um, over bank 1's macro 2 and bank 0's macro 2),
and the router left them shorted over the macros. The other 455 marks are
spread over 91 nets, most of them bank data and write-data nets next to the
pin rows at y = 1,407, 1,091, 2,073, 2,390 and 3,059 um.

The global route put them there. The stage's first global route ended
with an overflow of 693, and its congestion report places the vertical
overflow in the same bins over the macros (28 units in each of the
bins at x = 600 um, y = 1,400, 1,800, 2,400 and 2,800 um, 67 at
(800, 1,400)). The global router ran only five congestion iterations
(``route_congestion_iterations``), a setting taken when thirty took 76
minutes (r34); on r69 the first global route took 1 minute 56 seconds.
So the overflow left by the global route is what the detailed router
could not clear, and the next run raises the congestion iterations until
the global route ends without overflow before the detailed router starts.

The detailed route wrote ``6_2_route.odb`` at 17:21, and the route repair
stage had just started when this record was written. The route repair,
the GDS, the sign-off and both ECO rounds have not run on r69.
