r21 Core-clock skew at both corners
===================================

After the balance step of r18 the core-clock tree of the current RTL on
the corridor floorplan still spread over 0.76 ns at the slow corner and
1.00 ns at the fast one, against the specification's 0.6 ns. We traced the
tree first, then changed how the gated subtrees are built and where the
balance step puts its chains. The tries below were tree-only
runs (tree, legalization, balance) on copies of placed databases, measured
with the own skew check (``flow/rxfec/check_skew.tcl``, one corner a
session, placement parasitics).

Cause
-----

We listed every leaf driver of the clk_core tree with its arrival at both
corners, its buffer levels from the port, the Manhattan wire along its
path and the gate above it. Each gate's sinks were compared with the
gate's own position. Some lines of the builder-only tree:

::

    gate                                 sinks  slow ns    fast ns    levels  wire um      span um
    u_banks.u_column_pass.u_sum_gate       496  6.63-7.51  3.77-4.49  20-22    9948-11749  1170 x 1122
    u_banks.u_column_pass.u_column_gate    496  5.68-6.60  3.28-4.05  20-21    8429-9877   1151 x 1112
    u_update_clock_gate                   1347  6.00-6.76  3.22-3.81  38-39    6887-8392   2186 x 2075
    u_banks.u_control_gate                 551  6.27-7.23  3.25-3.96  36-38    6756-8888   1928 x 3055
    u_syndrome.u_rows.u_check_gate         496  6.77-7.26  3.56-3.99  45       6899-8072    306 x 3296
    u_regs.u_counter_gate                  168  6.69-6.75  3.43-3.50  45       5474-5661    198 x  287

Most registers sit behind a gate, and many gates reach registers over 2 to
3.5 mm (the update, bank-control, row-syndrome, write-slot and output-slot
gates). The builder treats each gate as one sink of the top tree and hangs
a whole tree below it, so a path runs from the port at the south edge to
the gate and then across the gate's registers again, 5 to 12 mm of wire in
all. The column-pass subtrees are the extreme case, with half the buffer
levels of the rest and the most wire. Their delay is mostly wire, which
does not speed up at the fast corner, so they are the latest sinks there
(ratio of slow to fast arrival 1.68 to 1.71, against 1.9 to 2.0 for the
sinks whose delay is mostly cells). The long gated paths set the
tree's depth of about 7 ns, and the builder pads the short ones to match
with chains of buffers, whose delay is all cells. That difference is what
the two corners disagree about.

Fix
---

Before the tree, ``flow/rxfec/clock.tcl`` now copies every gate whose
sinks spread over more than 350 um or number more than 128. The sinks are
halved across the longer side of their box until each patch is small
enough, but never into halves below a leaf cluster (8 sinks), and every
patch gets its own copy of the gate in its middle, with the same clock,
enable and test enable. Gates that drive other gates are handled after
them, so they see their loads in the new places. On the current RTL the
165 gates get 791 copies, and each gated net stays within a few hundred
micrometres, so the tree reaches every gate as a leaf.

The balance step (``flow/rxfec/balance_clock.tcl``) changed in three
ways:

- Sinks of one leaf net can lie far apart, and the near ones then arrive
  early. On a later placement of the r16 RTL the step stopped with a net
  of five write-slot registers, two at 6.01 ns (slow) and 3.40 ns (fast)
  and three at 5.75 ns and 3.15 ns, which no chain at the net or above can
  separate. Sinks below the window that have room for a buffer at both
  corners now get a chain in front of them alone. The room test matters
  where the far sink of a net is the latest at the fast corner and also
  a little early at the slow one.
- The top of the fast window is no longer fixed at the latest fast
  arrival. A chain moves a sink about 1.8 times as far at the slow corner
  as at the fast one, so a wire-heavy sink that is early at the slow
  corner and latest at the fast one could never move. The step tries fast
  tops up to 1 ns later and takes the one at which the worst sink misses
  its windows least. In the runs below it raised the top by 20 ps at
  most.
- The slow arrivals come from the pin's arrival property, which is the
  latest over the corners and so the slow corner's. The step takes 7
  minutes instead of 25.

Results
-------

From the own skew check, run as ``CHECK_DB=... CHECK_CORNER=slow``
(then ``fast``) ``openroad -exit -no_init -threads 2
flow/rxfec/check_skew.tcl``. Insertion delay is the range of sink arrival.
The buffer counts are the cells the tree adds (buffers and dummy loads,
gate copies apart) and the buffers the balance step adds. The tree counts
of the first and third rows are of the clk_core tree alone, the others
include the small clk_rx and clk_axi trees. Rows marked "no net chains"
used the step without its chains for the early sinks of a net, and
"no room test" the first version of those chains.

=======================================  =========  =========  =========  =========  =========
Try                                      Skew slow  Skew fast  Slow ns    Fast ns    Buffers
=======================================  =========  =========  =========  =========  =========
r16 placement, r18 flow, tree            1.696      1.442      5.84-7.54  3.05-4.49  6,801
r16 placement, r18 flow, balance         0.759      1.003      7.00-7.76  3.52-4.53  \+ 4,604
r16, gate copies down to one sink, tree  1.172      1.043      4.74-5.91  2.39-3.43  8,555
r16, copies in 8-sink halves, tree       1.438      0.880      4.88-6.31  2.57-3.45  7,875
r16, copies, a buffer every 125 um       1.400      0.982      6.09-7.49  3.03-4.01  8,561
r16, copies, balance, no net chains      0.571      0.509      5.75-6.32  2.94-3.45  \+ 221
Later r16 placement, copies, tree        1.426      0.865      4.88-6.30  2.58-3.44  7,854
Same, balance, no net chains             0.627      0.518      5.68-6.31  2.92-3.44  \+ 241
Same, balance, no room test              0.479      0.462      5.83-6.31  2.98-3.44  \+ 251
Same, balance                            **0.479**  **0.461**  5.83-6.31  2.98-3.44  \+ 251
r14 placement, copies, tree              1.546      0.826      4.40-5.95  2.43-3.26  7,700
Same, balance, no net chains             0.688      0.463      5.28-5.96  2.79-3.25  \+ 291
Same, balance, no room test              0.688      0.463      5.28-5.96  2.79-3.25  \+ 299
Same, balance                            **0.478**  **0.463**  5.49-5.96  2.79-3.25  \+ 309
=======================================  =========  =========  =========  =========  =========

The first row of copies split patches down to single outlying registers
and made 1,145 copies. Halves of at least one leaf cluster cut that to 791
with about the same tree. A buffer every 125 um instead of 250 um added a
nanosecond of insertion delay and did not narrow either corner, so the
distance stays at 250 um.

With the copies and the full step both corners meet 0.6 ns on the later
r16 placement (121 ps and 139 ps to spare) and on the r14 placement
(122 ps and 137 ps). The latest sink arrives 1.4 ns earlier at the slow
corner than after the r18 step, and the step adds about 250 buffers
instead of 4,604. clk_axi lands at 6.17 to 6.22 ns
(slow) and 2.79 to 2.87 ns (fast), inside the core-clock window at the
slow corner and up to 0.19 ns before it at the fast one.

Failed tries
------------

Before the net chains, the step stopped with the slow corner at 0.627 ns
and 0.688 ns on two of the three placements. Without the room test the
chains fixed the later r16 placement but not the r14 one, where both of
the earliest nets (four output-slot registers each) also held a far sink
with no room at the fast corner. Two other changes to the step did not
move the slow corner and were taken out again: widening the window from
0.45 ns towards 0.55 ns where no top fitted every sink (a top always
fitted, so the window never widened), and a chain for all the registers
of a net that also drives later subtrees (no net needed one).

Not done
--------

The gate copies change the netlist after synthesis. They share every
input with their gate, but the sign-off's equivalence and structure
checks have not yet seen such a netlist. The enables now fan out to the
copies, and the timing repair after the tree (setup, hold, clock-gating
checks) was not run on these trees. Every figure here is with placement
parasitics only. The first r16 placement was not run again with the
final step, and the net chains add a level to some leaves, which the
routed wires may not treat as kindly as the estimate does.

With the repair
---------------

After the merge (fdcd5a6) the whole clock tree stage ran on the r22
placement, repair included, in a build of its own with four threads.
Against the r18 tree of r22 on the same placement:

==================================  ===============  ===============
Figure                              r18 tree (r22)   r21 tree
==================================  ===============  ===============
Gate copies                         0                791 of 165 gates
Balance buffers                     5,161            251
Sinks, slow corner (ns)             7.11 to 7.76     5.83 to 6.31
Sinks, fast corner (ns)             3.50 to 4.51     2.98 to 3.44
Setup after its repair (ns)         -3.63            -3.33
Hold endpoints before repair        11,570           5,061
Hold buffers                        9,679            5,656
Setup WNS, TNS after the stage      -4.29, -3,477    -3.90, -2,688
Hold WNS slow, fast (ns)            -0.19, -0.46     0.02, -0.06
==================================  ===============  ===============

The ``rx_valid`` paths into the FIFO's entry gates, which missed by
1.24 ns on the r18 tree, are met. The worst path is still
``u_window.in_select`` into decoder 1's stage 1 (-3.90 ns).

Global routing of this tree, with the settings of r22, left 11,537 of
overflow (Metal2 3,241, Metal3 2,991, Metal4 3,601, Metal5 1,704, at most
18 a cell edge), against 30,296 on the r18 tree. We stopped that run after
the route, before its repair, to land, so the tree has no detailed route
yet.
