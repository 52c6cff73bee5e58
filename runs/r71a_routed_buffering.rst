r71a Slew, capacitance and hold repair on r71's extracted route
================================================================

r71's route came out 2.5 ns worse than its global-route estimate, with 520
pins over the slew limit and 364 over the capacitance limit on the route
stage's extraction, and the worst path ran through weak gates on long
nets. We tried the route repair stage's own repair (``ROUTED_REPAIR=1``)
with ``repair_design`` ahead of the sizing for setup (20% slew and
capacitance margins) and a hold repair after it, on a copy of r71's route
stage, 8 threads::

    BUILD_DIR=build/r71a ROUTED_REPAIR=1 openroad ... flow/lib/route_repair.tcl

With the repair's own parasitics (extracted for the untouched nets, Steiner
estimates for the changed ones) the block looked nearly closed::

                                      routed          repaired
    setup WNS, slow (ns)              -3.285            -0.765
    setup TNS (ns)                    -795.5             -10.5
    hold WNS, both corners (ns)       -0.307             0.050
    pins over slew limit                 520                90
    pins over capacitance limit          364               170

    cells added: 994
    cells resized: 493
    cells changed, moved by legalization: 3228, 1426
    wires destroyed: 9895

The incremental global route of the 9,895 nets ended with congestion
(``GRT-0115``), the detailed router took 52.8 minutes and left 81
violations (75 shorts, 6 Metal spacing), and the antenna pass then stopped
at once, since the router refuses guides that are marked congested
(``DRT-0352``). We filled and extracted the database without the antenna
pass to read the result::

    final setup WNS slow -6.966
    final setup TNS -3809.2
    final hold WNS both -0.039
    final slew 232 cap 203

The worst path now runs through a ``nand3_1`` driving 0.72 pF with a
9.7 ns slew into a buffer that the repair placed for a Steiner route, and
the routed net goes round the macros. This is the result of r50 again:
buffering on a routed database, with new nets estimated as straight
Steiner trees, makes the route worse than it was. The stage's repair is
back to sizing alone, and the slew and capacitance margin moved to the
global route stage instead, where the new buffers are routed with the rest
(run r72).

The broad comparison of estimated against extracted loads over a sample of
nets did not run (the report script could not name nets with escaped
brackets), so the ratio of 1.25 to 1.6 rests on the three long nets in
run r71's record.
