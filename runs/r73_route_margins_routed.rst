r73 The global route margins, routed
=====================================

The build folder of r71 and r72 was lost with the machine, so r73 runs the
whole flow of commit 278b27a (the global route stage with 30% slew and
capacitance margins, the route repair stage sizing alone) on the RTL of
commit ee276db, which r71 laid out, on 6 threads::

    make gds BUILD_DIR=build/r73 FLOW_THREADS=6

It repeats r71 exactly to the tree stage and r72 to the end of the global
route stage, as the flow is deterministic at a fixed thread count:

=================================  =========  =========  ========  ========
stage                              setup WNS  setup TNS  hold WNS  overflow
=================================  =========  =========  ========  ========
placement (r71: same)              -1.569 ns  -23.3 ns   -0.59 ns  171
tree stage (r71: same)             -0.754 ns  -33.2 ns   0.050 ns
global route stage (r72: same)     -1.79 ns              -0.21 ns  0
=================================  =========  =========  ========  ========

The global route stage's worst path at its end is a recovery check from
the core reset synchronizer's output, whose fanout tree the load repair
built from ``buf_1`` cells (one of them 1.64 ns on a long net), so the
margins' buffering of the reset net sets the stage's figure. The detailed
router reached zero violations after its eleventh iteration, 94 minutes on
6 threads (r71: 41 minutes on 12)::

    iteration 0   79,903
    iteration 1   30,745
    iteration 2   28,463
    iteration 3    1,144
    iteration 4      152
    iterations 5 to 9   44, 15, 9, 9, 2
    iteration 10       0

The route repair stage reads the route stage's extraction (nominal RC)
first::

                                     r71 (no margins)    r73 (margins)
    setup WNS, slow (ns)                  -3.285             -3.917
    setup TNS (ns)                        -795.5             -771.5
    setup endpoints failing                1,945              1,739
    hold WNS, both corners (ns)           -0.307             -0.305
    pins over slew limit                     520                284
    pins over capacitance limit              364                 59

The margins took the slew misses down by 45% and the capacitance misses by
84%, and 206 fewer endpoints fail, but the worst path is 0.6 ns worse, so
they do not close setup by themselves. The worst routed paths were not
traced.

One antenna pass followed; the final database read -3.974 ns (TNS
-655.6 ns) and hold -0.316 ns at the flow's nominal RC, with 282 slew and
61 capacitance misses, and its GDS was written. Its sign-off run
(``signoff run signoff/rxfec.toml -D build=build/r73 -j 6 --record``)
recorded setup -4.663 ns and hold -0.342 ns at sign-off's corner RC, over
85,320 timed endpoints, before the machine was replaced; its report and the
run's databases were lost with the build folder, so no other check of r73
is known, and r73 is not signed off.
