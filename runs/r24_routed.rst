r24 Routing the r21 tree
========================

Run r24 takes the clock tree of r21 (gate copies and our balance step, on
the r22 placement of the r16 RTL) through global and detailed routing, the
GDS and the full sign-off. The placement and tree databases are those of
r21 and r22. The synthesis netlist of the current RTL was made again and is
identical to the one they were built from, so the run starts from the
global-route stage and the committed flow rebuilds it from a clean
checkout. Global routing ran with 12 threads and detailed routing with 13.

Global route
------------

Two layer adjustments were tried side by side on the same tree. The
flow's 0.4, 0.3, 0.1 and 0.1 on Metal2 to Metal5 leave the overflow of
r21. The 0.65, 0.5 and 0.15 that sped up detailed routing on another IHP
block leave six times as much, most of it on Metal4, so the flow keeps
its values.

=========================  ==============  ==================
Overflow by layer          0.4/0.3/0.1     0.65/0.5/0.15/0.15
=========================  ==============  ==================
Metal2                     3,241           17,554
Metal3                     2,991           9,822
Metal4                     3,601           41,934
Metal5                     1,704           5,403
total                      11,537          74,713
=========================  ==============  ==================

About half of the overflow lies in gcells whose capacity is zero, at the
macros' edges. Nearly all of it lies between 1,600 and 2,600 um north,
beside and between bank 1's macros: in the west margin up to 600 um east,
in the corridor, and in the east margin. The 128-bit input and output
buses enter at the middle of the west and east edges, at about 1,800 um,
so the input FIFO, the framer and the gearboxes crowd the west margin
there, and the output logic the east margin. Overflow by 200 um square
(east across, north down):

::

     north    0-200 200-400 ... 1000-1200 1200-1400 ... 1800-2000 2000-2200 2200-2400
     2400      0      75          155       428            70      307      105
     2200     16     634          688       712           291      664      232
     2000    369     435          603       556            99       87        0
     1800    703     552           33        23             0        2        0
     1600    294     294            0         0             0       25        0

The first try repaired antennas after the global route, as r22 would
have. It inserted 1,466 diodes for 651 violations and then spent over 40
minutes in the incremental global route that follows, finding nets near
the congested gcells (``FastRouteCore::getCongestionNets``, single
threaded), and was stopped. Antenna repair and the fill now follow the
detailed route, as each repair reruns the router anyway. The second try
ended in 64 minutes: pin access 10, global route 6, slew and load repair
(210 buffers), hold repair 30 (4 buffers), and the incremental route.

::

    worst slack max -4.35
    tns max -5658.03
    worst slack min -0.34

Setup is 0.45 ns worse than after the tree, as expected with global-route
parasitics.

Detailed route
--------------

The first detailed route, with the flow's 16 passes of the router, left
131,504 violations after its first pass, at 22 minutes a pass, so it was
stopped and run again as a trial route of four passes
(``ROUTE_ITERATIONS=3``) without the antenna repair
(``ANTENNA_ROUTE_PASSES=0``), to reach a GDS and the sign-off in this
session. Each pass took about 20 minutes on 13 threads, at 9.5 GB.

=====  ==========  ===============================================
Pass   Violations  Main kinds
=====  ==========  ===============================================
0      131,504     shorts on Metal2 (32,298) and Metal4 (18,039)
1      57,459
2      56,331
3      19,627      shorts on Metal4 (10,780) and Metal2 (2,994),
                   Metal4 spacing (1,890), Metal2 spacing (1,600)
=====  ==========  ===============================================

::

    [INFO DRT-0199]   Number of violations = 19627.
    Total wire length = 15357092 um.
    Total number of vias = 1187373.
    [INFO ANT-0002] Found 877 net violations.
    [INFO DPL-0001] Placed 439424 filler instances.

The violations lie where the global route overflowed. The drop at pass 3
shows that more passes would remove more of them, but not all while the
global route leaves 11,537 of overflow. The stream-out merged the kit's
cell and SRAM layouts and named every LEF cell of the SRAM kits that the
design does not use (the bit-cell pieces) as missing, 16 errors in all,
with no orphan cell in the layout.

Standard-cell utilization after routing is 57.3% of the core less the
macros (47.1% after placement), since the tree, its gate copies, the
5,660 hold buffers and the repair add area. The floorplan check's band of
46% +- 5% is the starting utilization, so it fails there on the routed
database.

Sign-off
--------

``signoff run signoff/rxfec.toml -D build=build/r24a --record -j 8`` ran
every check on the routed database and GDS, in both modes:

::

    PASS  lock, size, design, structure, bench, coverage, mutants, gatesim,
          equiv, crossings, placement, macros, grid, power, ir, corners,
          parasitics, constrained, exceptions, sdc
    FAIL  antenna      877 nets break an antenna rule (worst ratio 316.54, at most 200.00)
    FAIL  lvs          343 shorts, one of them VDD with VSS
    FAIL  electrical   slow corner: 2,371 pins over the slew limit, 686 over capacitance,
                       53 over fanout (clock buffers of the gate copies at 32)
    FAIL  slack        setup/func/slow -7.0186 ns, 6,178 of 40,865 endpoints, TNS -13,040 ns
                       hold/func/fast -0.097313 ns, 15 endpoints
                       hold/shift/slow -0.3045 ns at the scan inputs
    FAIL  clocks       clock slew 1,157 ps at the typical corner (at most 150), 110 pins
    FAIL  routing      20,067 rule violations, 2,648 shorts between nets
    FAIL  rtl          550 of 18933 registers' next states differ from the RTL
    not finished  drc, then goals, faults, record and levels

The kit's DRC deck was still running its rule tables after an hour, and
the run was stopped with the session, so it gave no verdict and wrote no
``runs/signoff.csv``.

The worst setup path runs from ``u_output.ahead_a`` to the address of
bank 2's macro 2. With the detours and shorts of the unfinished route and
slews of up to 5 ns that no repair after it addressed, routed setup is
2.7 ns below the -4.35 ns that global routing estimated. Static IR drop
is 0.23% on VDD and 0.19% on VSS, fed at the 1,116 and 1,152 crossings of
the chip's TopMetal2 straps with the block's TopMetal1 straps.

The sign-off's rtl check gives the same figures on the routed netlist as
on the tree's netlist before this run (550 of 18,933 registers unmatched
or different, 537 of them without a partner). A fresh synthesis of the current RTL is identical to the one the
layout was built from, equiv passes, and gatesim passes all 24 items on
the synthesis and routed netlists, so the netlist follows the RTL in every
bench run. The cause of the unmatched registers was not found.

Own checks on the routed netlist:

===========================  ==========================================
Check                        Result
===========================  ==========================================
scan shift simulation        pass, 16 chains (1,273 to 1,274, 1,046, 79)
four-state reset simulation  pass, 17,256 core cycles
core-clock skew              1.100 ns slow, 0.861 ns fast (fail)
idle power share             24.75% (fail, at most 15%)
floorplan check              utilization 57.3% (fail), keep-outs, pins,
                             orientation and chains pass
===========================  ==========================================

The skew rose from 0.48 ns with placement parasitics to 1.10 ns with the
routed tree; the earliest sinks are in the output unit's piece registers
and the latest in its information slots. The idle share rose from 15.82%
on the r22 netlist, with the gate copies' tree now extracted.

Second full run, with the record
--------------------------------

The full run was repeated on the same database, GDS and netlists with
``--record``, after the pending list's keys were renamed to
``rxfec:CHECK``, which is how sign-off reads its own checks (rows without a
colon are the project's own). It ran at ``-j 6`` beside other work and took
4.4 hours, of which the DRC deck's largest rule table took over 3. The
results equal the first run's where both finished, but for rtl, whose
random runs found 1,458 different registers this time against 550.

::

    FAIL  drc     2,288 marks of 9 rules: M2.b 937, M4.b 767, M5.b 227, M4.e 219,
                  M3.b 60, V4.b 44, M2.a 23, M5.e 9, V2.a 2 (density not checked)
    FAIL  record  nothing fails under the pending row rxfec:record: remove the row
    SIGNOFF FAIL rxfec (not signed off): 21 passed; failed: record; open: rtl,
                  routing, antenna, drc, lvs, slack, clocks, electrical

Every failure but the record's was on the pending list. The record row had
been written while no record existed, and the run wrote
``runs/signoff.csv``, so the row is removed. The DRC marks lie where the
router's violations are, beside bank 1 and along its channel.

What follows
------------

The route has to be finished before any other routed figure means much.
The overflow sits where the data buses enter at the middle of the west and
east edges, so the next floorplan spreads the 128-bit input and output
pins over more of those edges (they now take 1,200 to 2,400 um) and gives
the input and output logic more of the margins beside banks 0 and 2. The
detailed route then needs all its passes and the antenna pass, and the
placed setup target still stands (see r20 and r23).
