r42 Hold repair within the setup slack first
============================================

On r37's and r40's trees the tree stage's hold repair, which may break
setup (``-allow_setup_violations``), left hold buffers on the worst setup
paths: eight on r37's (about 5 ns), six on r40's (about 4 ns). Run r42
repeats the tree stage's repairs on r41's tree (r37's placement, tree and
balance of the current flow, no repair yet) with 4 threads and placement
parasitics, in two orders: (a) as the flow had it, and (b) a hold repair
within the setup slack first, then the old call for what is left.

::

    a: FIG setup setup -1.470 tns -82.2 hold_fast -0.576 hold_slow -0.920 holdbufs 0
    a: FIG hold setup -1.470 tns -119.0 hold_fast 0.050 hold_slow 0.055 holdbufs 3630
    b: FIG hold_safe setup -1.470 tns -89.1 hold_fast 0.050 hold_slow 0.055 holdbufs 3635
    b: FIG hold setup -1.470 tns -89.1 hold_fast 0.050 hold_slow 0.055 holdbufs 3635

=================================  ===============  ===============
After the setup repair (-1.47 ns)  (a) any cost     (b) slack first
=================================  ===============  ===============
setup TNS after the hold repair    -119.0 ns        -89.1 ns
hold, fast / slow corner           0.050 / 0.055    0.050 / 0.055
hold buffers                       3,630            3,635
=================================  ===============  ===============

The repair within the setup slack fixed every hold miss alone, so the
second call had nothing to do, and it cost 7 ns of TNS where the old order
cost 37 ns. In neither order did the hold repair change the worst slack.
The tree stage now runs the hold repair in order (b).

The larger loss in r40's tree stage, from -0.92 ns after its setup repair
to -3.14 ns at its end, therefore comes later, from the legalization after
the 3,415 hold buffers: it moved cells by up to 356.7 um and added 1.8% of
wire length. A setup repair after that legalization, as the placement
stage does in passes, is not yet in the tree stage. A second setup repair after
the hold repair, the trials' last step, took (a) to -1.045 ns, TNS
-45.4 ns with hold at -0.108 ns at the fast corner, and (b) to -1.088 ns,
TNS -44.9 ns with hold at -0.002 ns, so it undoes some hold fixes in both
and more of the old order's. The order was not tried in the global route
and route repair stages.

::

    a: FIG setup_again setup -1.045 tns -45.4 hold_fast -0.108 hold_slow 0.055 holdbufs 3629
    b: FIG setup_again setup -1.088 tns -44.9 hold_fast -0.002 hold_slow 0.055 holdbufs 3635
