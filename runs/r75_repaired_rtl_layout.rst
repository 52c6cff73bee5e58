r75 Layout of the repaired RTL, run again
=========================================

r75 is r74 run again from a clean build folder, after the machine that held
r74's build folder was replaced: the RTL of commit e7891fa with the
constraints and flow of commit 80d6e1e (each corner timed at sign-off's
RC), on 12 threads where r74 ran on 8::

    make gds BUILD_DIR=build/r75 FLOW_THREADS=12

Synthesis gives the same 95,413 logic cells, and placement and the tree
stage repeat r74's figures, so the thread count does not change them:

=================================  =========  =========  ========  ========
stage                              setup WNS  setup TNS  hold WNS  overflow
=================================  =========  =========  ========  ========
placement, r74                     -2.667 ns  -102.0 ns  -0.59 ns  233
placement, r75                     -2.667 ns  -102.0 ns  -0.59 ns  233
tree stage, r74                    -2.553 ns  -820.3 ns  0.050 ns
tree stage, r75                    -2.553 ns  -820.5 ns  0.048 ns
=================================  =========  =========  ========  ========

Placement took 36 minutes and the tree stage 39.

The tree stage's worst setup path ends at a clock gate's enable
(``u_window.u_banks.u_control_gate.u_cell_copy545``, from
``u_window.u_scheduler.period_cycle[0]``): the launching register's clock
arrives at 6.68 ns and the gate's at 3.01 ns, since the delay buffers that
balance the gated subtrees stand below the gates (so that they stop with
them, for the idle power), and the gate's enable therefore has 3.7 ns less
than a period. The report's clock summary gives 3.96 ns of setup skew on
``clk_core`` between those two kinds of sink.

The tree stage's 1,661 failing endpoints, read again from its database with
the flow's slow-corner estimate (a probe outside the flow), are of three
kinds, none of which dominates:

=============================  =========  =========  =========
endpoint                       endpoints  TNS        worst
=============================  =========  =========  =========
clock gate enable              212        -312.0 ns  -2.55 ns
register data input            789        -242.2 ns  -2.24 ns
SRAM input pin                 660        -266.3 ns  -2.01 ns
=============================  =========  =========  =========

The global route stage took 2 hours 32 minutes on 12 threads. Its first
route had no overflow; the first repair took setup from -3.096 to
-1.962 ns, the full route of the repaired placement (no overflow) read
-2.540 ns, and the second repair took that to -1.522 ns (TNS -1,015.5 ns)
and cleared hold with 85 buffers. After the incremental route the stage
ends at setup -2.90 ns (TNS -1,166.4 ns) and hold -0.07 ns with
global-route parasitics:

=================================  =========  ==========  ========  ========
stage                              setup WNS  setup TNS   hold WNS  overflow
=================================  =========  ==========  ========  ========
global route stage, r75            -2.90 ns   -1,166.4 ns -0.07 ns  0
=================================  =========  ==========  ========  ========

Its worst path runs from ``u_window.u_scheduler.period_cycle[0]`` to the
address of ``u_window.u_banks.u_bank1.u_sram2`` (``A_ADDR[9]``). Of its
12.4 ns of data path, 2.1 ns is one ``nand3_1`` that drives the long net to
the macro, and 4.1 ns is 27 ``rebuffer`` cells, most of them ``buf_16`` in
runs of up to ten, each adding about 0.11 ns, that the setup repair strung
on the path in its passes. The next layout should take such chains out after each
repair and size the last gate before a macro pin, rather than let the
repair add more.

The detailed route took 47 minutes on 12 threads, from 80,929 violations
after its first iteration to 3 after its seventeenth (r73: 79,903 to 0 in
eleven). The route repair stage, 26 minutes, reads its extraction at the
corners' RC first, then runs one antenna pass (587 nets over the ratio,
1,060 diodes, 13.9 minutes with its router pass), fill and a final
extraction::

                                      routed     final
    setup WNS, slow (ns)              -4.160    -4.053
    setup TNS (ns)                   -2493.0   -2374.7
    setup endpoints failing             3373      3336
    hold WNS, both corners (ns)       -0.221    -0.385
    hold endpoints failing               126       115
    pins over slew limit                 303       303
    pins over capacitance limit           54        49
    pins over fanout limit                 0        49

The fanout misses are the diodes. 50 nets still break the antenna ratio
by the flow's check. The router pass left 2 violations, both Metal4 shorts
of ``net40561``, the output of hold buffer ``hold40577``, to VDD at
x = 1,896 um, y = 2,073 to 2,079 um, over
``u_window.u_banks.u_bank0.u_sram3``. The GDS was written at the end
(``make gds``), 3 hours 6 minutes after synthesis started.

Own checks on the final database: the scan shift simulation passes through
all 16 chains (``make scan-sim``), and the core-clock skew at the slow
corner, extracted at its RC, is 1.770 ns over 17,909 sinks (arrivals 6.010
to 7.780 ns), against 0.6 ns (``make skew``, SKEW FAIL).

The route fix stage (``make route-fix BUILD_DIR=build/r75``) writes an
edit that names only the nets of the route repair's DRC report, and runs
the ECO round on it without repair or antenna passes into ``build/r75_fix``.

The four-state reset simulation of r75's routed netlist passes (``make
xprop``). The idle power check on the routed netlist with extracted wires
fails: standard-cell power 19.147 mW in the idle window against
123.102 mW under load, 15.55% against 15% (``make idle-power``; r46:
15.35%).

The route fix stage rerouted ``net40561`` alone (no cell added, removed or
moved) along with the nets whose off-grid wires at the SRAM pins and ports
the ECO round removes; its router reached 0 violations at its eighth
iteration; the stage took 34 minutes on 4 threads, and the GDS of ``build/r75_fix``
was written. ``build/r75_fix`` is the base of record from here on.

The floorplan check on r75's final database passes keep-outs, pins,
macro orientation, scan chains (14 core-clock chains of 1,277 or 1,278
flip-flops, 1,055 on ``clk_rx``, 89 on ``clk_axi``) and layers, and fails
utilization: 55.6% of the core less the macros, against 46% +- 5 (47.7%
after placement). Skew at the fast corner, extracted at its RC, is
0.864 ns (SKEW FAIL, limit 0.6 ns).

r75's own sign-off run (``signoff run signoff/rxfec.toml -D build=build/r75
-j 6 --record``) failed LVS on that one short, ``VDD`` with ``net40561``,
and passed lock, design, size, structure, placement, equiv, bench,
coverage, grid, power, crossings, macros, parasitics, corners, rtl,
gatesim and ir before it.

Sign-off
--------

r75's own sign-off run ended SIGNOFF FAIL (23 checks passed; failed:
routing and LVS, on the one short above; open: antenna, slack, clocks,
electrical). The sign-off of the fixed database,
``signoff run signoff/rxfec.toml -D build=build/r75_fix -j 5 --record``,
passed LVS and DRC, and reads the same timing within 6 ps:

=====================================  ====================  ====================  ==================
sign-off item                          r75_fix               r71                   r73
=====================================  ====================  ====================  ==================
setup, func, slow                      -3.779 ns, 2,833 of   -4.43 ns, 2,879       -4.663 ns
                                       40,859 endpoints,     endpoints, TNS
                                       TNS -1,718 ns         -1,872 ns
hold, func, slow / typical / fast      -0.284 / -0.291 /     -0.326 / -0.166 /     -0.342 ns
                                       -0.266 ns             -0.211 ns             (worst)
slew over limit, func, slow            291 pins              1,142 pins
capacitance over limit, func, slow     48 pins               558 pins
antenna nets                           50                    44
clock slew over 150 ps, typical        62 of 19,033 pins     not judged
=====================================  ====================  ====================  ==================

The worst setup path runs from ``u_window.u_scheduler.start_countdown[2]``
to the address of ``u_window.u_banks.u_bank1.u_sram2`` (``A_ADDR[4]``), the
same macro input as at the global route stage. The hold misses are 12 to
62 scan inputs (``SCD``) of ``u_window.u_retire.flip_crossing``, from the
write-back queue's entries. The worst slew (7.46 ns at ``_087239_/A``) and
the worst clock slew (739 ps at
``u_window.u_banks.u_bank0.u_sram3.read_issued``) are single weak drivers.
Against r71, whose flow had neither the global route margins nor the
corner RC, r75 has a quarter of the slew misses, a tenth of the
capacitance misses and 0.65 ns less negative setup slack.

ECO rounds on the fixed base
----------------------------

ECO 1's round (``make eco1-patch eco1-layout eco1-gds
BUILD_DIR=build/r75_fix ECO_BASE_BUILD=build/r75_fix FLOW_THREADS=4``)
added 48 cells, removed 77, moved none and rerouted 139 nets; its router
ended without violation, its repaired estimate read -2.20 ns, and its GDS
was written. Its sign-off and ECO 2's round were started after it.

Built again on a new machine
----------------------------

The machine that held ``build/`` was replaced before the sign-off of the
fixed base had ended its routing and mutants checks, and before ECO 1's
sign-off and ECO 2's round had ended, so the build folder with r75, its
route fix and ECO 1's round was lost. r75 was then built again from the
committed flow with the same command and thread count. Synthesis gives the
same 95,413 logic cells and placement repeats its figures exactly. The tree
stage gives r74's figures (r74 ran on 8 threads), within 0.2 ns of TNS and
2 ps of hold of r75's first build:

=================================  =========  =========  ========  ========
stage                              setup WNS  setup TNS  hold WNS  overflow
=================================  =========  =========  ========  ========
placement, built again             -2.667 ns  -102.0 ns  -0.59 ns  233
tree stage, built again            -2.553 ns  -820.3 ns  0.050 ns
=================================  =========  =========  ========  ========

The new machine runs the flow at about half the speed of the earlier one
(15 cores at 2.0 GHz): placement took 57 minutes (36 before) and the tree
stage 81 (39 before, though CI ran beside it for 40 of them). In the global
route stage, pin access and the first route took 45 minutes, and the
first repair had not ended 65 minutes later. At that rate the global route
stage takes about five hours, so the layout, its route fix, the sign-off of
the base and both ECO rounds with their sign-off take longer than one
working session of eight hours on this machine; the stage databases are
kept, and the stages rerun only when their inputs change.

The global route stage of the rebuild took 4 hours 50 minutes (16:45 to
21:35). Its first repair ended at -1.531 ns (the first build: -1.962 ns),
the full route of the repaired placement had no overflow, and the second
repair ended at -1.398 ns and cleared hold. With global-route parasitics
the stage ends at setup -5.05 ns, TNS -819.6 ns, and hold 0.01 ns
(``reports/route_grt_timing.txt``); the first build read -2.90 ns and
-1,166.4 ns. The worst path is of the same kind as before, from
``u_window.u_scheduler.start_countdown[2]`` to ``A_WEN`` of
``u_window.u_banks.u_bank1.u_sram1``, through rebuffer cells of the repair
and weak gates on long nets::

       1.39    8.38 v _141665_/Y (sg13g2_nand3b_1)
       1.04   14.66 v rebuffer46862/X (sg13g2_buf_1)
       0.73   16.19 v _103349_/Y (sg13g2_nand3_1)
       1.06   17.72 v u_window.u_banks.u_bank1.u_sram1.u_macro/A_WEN

The next path reads -2.96 ns. The detailed route started at 21:35; the
rebuild was stopped with the session before it ended.
