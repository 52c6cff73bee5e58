r71 Layout of the RTL with the gap repairs
==========================================

r71 lays out the RTL of commit ee276db, which adds the repairs for gaps in
``rx_valid`` (the emitter sends a word for every line cycle that a gap
lost, and each start's delay is measured against the line's own cycles),
on the lane-ordered floorplan and with the global route stage of commit
ee96701 (up to 60 congestion iterations, a second repair on the final full
route, and the route stage's refusal of overflow). The stages to the
global route ran on 6 threads::

    make global-route BUILD_DIR=build/r71 FLOW_THREADS=6

The synthesis gives 95,633 logic cells (r69: 95,204). Placement ended at
setup -1.569 ns (TNS -23.3 ns) and 47.3% utilization with an overflow of
171 in its five-iteration trial route, and the tree stage at -0.754 ns
(TNS -33.2 ns) with hold met at both corners.

=================================  =========  =========  ========  ========
global route stage                 setup WNS  setup TNS  hold WNS  overflow
=================================  =========  =========  ========  ========
first route, after its repair      -0.442 ns  -3.0 ns              0
final route, before its repair     -1.533 ns                       0
final route, after its repair      -0.661 ns  -3.1 ns
stage end (summary lines)          -0.83 ns   -26.79 ns  -0.22 ns  0
=================================  =========  =========  ========  ========

Both full routes ended without overflow after 21 iterations (12.4 and 8.1
minutes), and the incremental route of the second repair (123 setup
buffers, 143 upsizes, 93 hold buffers) left no congestion::

    global route overflow 0
    incremental route congestion no

The stage's closing report, after legalization and with the incremental
route's parasitics, reads setup -0.83 ns and hold -0.22 ns, worse than the
repair's own last figures, which has not been traced yet.

The commit that folded the bench's gap run into the ``los`` run changed
``design.json``, an input of the synthesis stamp, so ``make`` would have
synthesized again although no RTL changed. The detailed route was
therefore started by hand from the saved global route stage, on 12
threads::

    BUILD_DIR=build/r71 FLOW_SETUP=flow/rxfec/setup.tcl FLOW_THREADS=12 \
        openroad -exit -no_init -no_splash -threads 12 flow/lib/route.tcl

The router reached zero violations after iteration 8 and stopped there,
in 36.5 minutes after pin access (41 minutes in all):

=========  ==========
iteration  violations
=========  ==========
0          79,812
1          30,432
2          27,688
3          1,182
4          96
5          51
6, 7       43
8          0
=========  ==========

The route repair stage (antennas, fill, views and extraction) was started
by hand on the routed database in the same way after landing. It reads the
route stage's extracted parasitics first (``reports/route_repair.txt``)::

    setup WNS, slow (ns)                          -3.285
    setup TNS (ns)                                -795.5
    setup endpoints failing                         1945
    hold WNS, fast (ns)                           -0.212
    hold WNS, both corners (ns)                   -0.307
    pins over slew limit                             520
    pins over capacitance limit                      364

So the routed and extracted setup slack is 2.5 ns worse than the global
route stage's estimate of -0.83 ns, as on r46 (-4.72 against -1.46 ns),
although this route follows its guides without violations. The worst
path (-3.28 ns, in the column pass) runs through an ``a22oi_1`` that drives
0.32 pF with a 4.08 ns slew and an ``o21ai_1`` that drives 0.14 pF with a
2.12 ns slew, so weak gates on long routed nets, which the stage's repairs
did not see at that length, cost most of it. On three long nets of the
reset tree the extracted load is 1.25 to 1.6 times the global-route
estimate of the same database (0.298 against 0.48 pF, 0.491 against 0.62
pF, 0.249 against 0.35 pF). A first hand-made report had put a scan output
(``scan_out[8]``, -3.57 ns) ahead of it, but that report read the
constraints before the clock tree was marked as built, so the port budgets
were taken against an ideal clock. With the flow's own constraint reading
no scan output is among the 30 worst endpoints of ``clk_core``.

The antenna check found 624 nets. The antenna pass's detailed route,
after the diodes, went from 22,062 violations to 0 (19.1 minutes for the
antennas in all), and the stage wrote ``6_final.odb``, ``6_final.def`` and
the netlists. It then stopped with signal 6 in ``save_image``, because the
stage was run by hand without the Makefile's ``QT_QPA_PLATFORM=offscreen``,
so the picture, the final extraction and the final figures were not
written. The end of the stage (picture, extraction of ``6_final.odb``,
figures) was then run on its own with the offscreen setting, and the GDS
was streamed with the Makefile's recipe::

    final setup WNS slow -3.348
    final setup TNS -744.7
    final setup endpoints failing 1909
    final hold WNS fast -0.159
    final hold WNS both -0.303
    final slew 583 cap 369 fanout 80

The fanout count includes the antenna diodes, which sign-off leaves out.

Sign-off
--------

The full sign-off ran on r71's final database and GDS on 6 jobs::

    signoff run signoff/rxfec.toml -D build=build/r71 -j 6 --record --out build/so_r71

It ended SIGNOFF FAIL. Lock, design, size, structure, placement, bench,
equiv, coverage, grid, power, macros, gatesim, rtl, ir, mutants and goals
passed. DRC, routing and LVS passed on the layout and failed only because
the pending list still held rows for them from r46. The antenna check
found 44 nets over the ratio (worst 232 against 200). The timing checks
stopped at first, because the shift constraints could not find the clock of
a scan input whose wire now carries an antenna diode (``STA-2200``); the
scan chain lookup skips the diodes since commit 623c650, and the timing
checks were run again on their own::

    setup, func, slow           -4.43 ns   2,879 of 40,854 endpoints, TNS -1,872 ns
    hold, func, slow / typ / fast   -0.326 / -0.166 / -0.211 ns
    recovery, shift             -0.373 ns  8 endpoints, from rst_core_n
    hold, shift, slow / fast    -0.326 / -0.075 ns
    slew, slow                  1,142 pins, worst 7.89 ns
    capacitance, slow           558 pins, worst 652 fF against 300 fF

Parasitics and corners passed. The crossing check listed 16 crossings from
the FIFO entries' valid flags (``stored_valid``) to the read side, which
the configuration now names with the entries' words. Sign-off's slow-corner
setup is 1.1 ns worse than the flow's own final figure (-3.35 ns), since
sign-off extracts the slow corner at maximum RC, about 11% above the
nominal rules that the flow used.

The own checks on the final database: core-clock skew 0.574 ns slow and
0.427 ns fast (at most 0.6 ns), the scan shift simulation through all 16
chains (19,033 flip-flops) and the four-state reset simulation pass, and
the floorplan check fails on utilization alone (54.2% after routing).

ECO 1 was laid out on r71 (49 cells added, 76 removed, none moved, 138
nets routed again without violation, GDS written), and ECO 2's round had
started, when the session ended. The build folder did not survive the
machine's replacement, so neither ECO round's sign-off ran, and r71's
databases are gone.
