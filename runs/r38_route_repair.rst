r38 Repair on the routed database
=================================

The flow had no repair after the detailed route. On r24's routed database
the sign-off found 2,371 pins over the slew limit (worst 4.99 ns), 686
over the capacitance limit, 53 over the fanout limit, setup at -7.02 ns and
hold misses at both corners, all with extracted parasitics. The last
repair before that was the global route stage's, with global-route
parasitics, and the detours of the unfinished route were not in it.

The route stage is now split in two. ``flow/lib/route.tcl`` stops after the
detailed route and writes ``6_2_route.odb``. The new
``flow/lib/route_repair.tcl`` reads it, extracts the parasitics with the
kit's rules and reads them at both corners, and runs ``repair_design``, one
call of ``repair_timing -setup`` (three passes, ``routed_repair_passes``)
and ``repair_timing -hold`` with the flow's hold margin, all inside an
incremental global route. Every instance that the repair left in place is
then locked around ``detailed_placement``, so only new, resized and
re-pinned cells move. The wires of every net whose pins changed or moved
are destroyed, the incremental global route ends, and the detailed router
routes them again. The stage extracts once more, writes ``6_3_repair.odb``
and ``reports/route_repair.txt``, and then does the antenna repair, the
fill and the final writes that ``route.tcl`` did before. ``make route``
runs both scripts through their own stamps (``6_route.stamp``,
``6_repair.stamp``). The global route stage's repair log is now
``reports/route_grt_repair.txt``, so that the two reports keep apart.

Trial on r24
------------

The stage ran on ``build/r24a/6_2_route.odb`` (r24's four trial passes,
19,627 router violations) in ``build/trial``, with four threads, two
router passes (``ROUTE_ITERATIONS=1``) and no antenna pass
(``ANTENNA_ROUTE_PASSES=0``).

The first try stopped in the setup repair. With the extracted parasitics
read, but no parasitics source set, both repairs warned
``[WARNING EST-0027] no estimated parasitics. Using wire load models.``,
the setup repair could not buffer any net
(``[WARNING RSZ-0075] makeBufferedNet failed for driver _127820_/Y``, over
1,000 times), and 25 minutes into the run the tool stopped:

::

    stl_stack.h:232: ... std::stack<odb::dbJournal*> ... Assertion '!this->empty()' failed.
    6# odb::dbDatabase::commitEco(odb::dbBlock*)
    7# rsz::Resizer::journalEnd()
    8# rsz::RepairSetup::repairSetup_Legacy(...)

The stage now sets the parasitics source to placement before the repair
(``est::set_parasitics_src placement``). The nets that the repair changes
are then estimated from their Steiner trees, and every other net keeps its
extracted parasitics. The second try passed the repair:

::

    [INFO RSZ-0034] Found 385 slew violations.
    [INFO RSZ-0036] Found 430 capacitance violations.
    [INFO RSZ-0038] Inserted 288 buffers in 764 nets.
    [INFO RSZ-0094] Found 5026 endpoints with setup violations.
        4400+ |      81 |    1353 |      890 |      0 |   540 |    +0.3% |   -3.243 |    -1008.4 |    -1607.4 |   2154 | u_window.u_banks.u_bank2.u_sram2.u_macro/A_ADDR[3]
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 392 endpoints with hold violations.
        final |       0 |     399 |            0 |    +0.1% |   0.050 |   0.000 | u_window.u_banks.u_writeback.u_queue_0.g_entry[14].data[34]$_DFF_P_/SCD
    [INFO RSZ-0032] Inserted 399 hold buffers.
    cells added: 1560
    cells removed: 64
    cells resized: 1286
    cells changed, moved by legalization: 5865, 2625
    nets touched: 13097
    wires destroyed: 11471

The hold repair left no endpoint (no RSZ-0064). The legalization moved
2,625 of the 5,865 changed cells, by 0.2 um on average and 381.6 um at
most.

Our counts take both corners and our own extraction, so they start below
the sign-off's (1,406 slew pins against 2,371, -6.14 ns against -7.02 ns).
The fanout count is the 53 pins of the gate copies' clock buffers (fanout
32 against the library's 8) and ``clkbuf_0_clk_axi`` (16), which no repair
touches because they drive clock nets. The repaired column reads the
changed nets with Steiner estimates, so it is the repair's own view. The
stage's third column, from a new extraction after the route, was not
reached (see below).

=================================  ==========  ==========
Figure                             routed      repaired
=================================  ==========  ==========
setup WNS, slow corner             -6.140 ns   -3.243 ns
setup TNS                          -10,247 ns  -1,649 ns
setup endpoints failing            5,697       2,201
hold WNS, fast corner              -0.177 ns   0.050 ns
hold endpoints failing             66          0
pins over the slew limit           1,406       177
pins over the capacitance limit    499         304
pins over the fanout limit         53          53
=================================  ==========  ==========

The slew limit is 2.51 ns. The worst slew left after the repair is 4.01 ns
at ``wire22300/A``. Of the 304 capacitance misses, 162 are the outputs of
the banks' read data registers (up to 0.47 pF against 0.30).

=========================================  ============
Step, four threads                         minutes
=========================================  ============
views, database and SDC                    10.4
extraction                                 3.5
timing with extracted parasitics           1.1
slew, capacitance and fanout repair        0.8
setup repair (4,400 iterations)            41.7
hold repair                                1.5
legalization and wire removal              0.7
incremental global route                   14.9
detailed route, pin access                 22.5
detailed route, first pass to 20%          41.4
=========================================  ============

The detailed route did not end within the time for the trial. Pin access
found an access point for every pin (``#stdCellPinNoAp = 0``). The track
assignment took all 1,166,279 wires of the block, and the first pass
works over the whole block, not only the 11,471 nets without wires. It
reached 10% after 23.5 minutes and 20% after 41.4 (``Completing 20% with
0 violations.``), which puts one pass at three to four hours on four
threads of this machine. r24's first pass over the whole block took 22
minutes on 13 threads. The run was stopped there, after 2 h 27 min, so it
wrote no ``6_3_repair.odb``, no routed figures and no final database.
During the pass the router also reported 80 diagonal wires, which r24's
route did not show. They lie on 62 nets that a repair named (``netN``), on
17 bank write masks and on one ``axi_rdata`` bit:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(351.035, 350.15) end=(351.36, 350.7), layer Metal2 on net net1534
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(346.56, 3242.82) end=(346.78, 3243.33), layer Metal2 on net u_window.u_banks.u_bank0.macro_write_mask\[0\]

The router went on after them. Where they come from was not found.

Changes after the trial
-----------------------

The trial ran ``repair_timing -setup`` with ``-max_iterations 1000`` as
well. It stopped at 4,400 iterations, after one pass over every violating
endpoint, so the option did not bound it, and the stage leaves it out.
The incremental global route ran with the tool's default of 50 congestion
iterations, as ``flow/lib/eco.tcl`` still does. Since the base overflows,
the stage now gives it the flow's ``route_congestion_iterations`` (5).
Neither change was run again.

Not checked
-----------

* The detailed route of the changed nets, the timing after it, the
  antenna check, the fill and the final writes did not run, so the stage
  is proven up to the incremental global route. Whether the repair's gain
  holds once the changed nets are routed and extracted is open.
* The diagonal wires of DRT-1010 and the 162 capacitance misses at the
  read data registers were not looked into.
* One pass of the router over the whole block takes hours on four
  threads while the base has about 20,000 violations. The stage is worth
  judging on a base whose global route does not overflow.
* The sign-off was not run on any database of this run.
