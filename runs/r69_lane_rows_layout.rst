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

Not run yet: the global route stage's repair was running when this record
was written, and the detailed route, the sign-off and both ECO rounds
follow.
