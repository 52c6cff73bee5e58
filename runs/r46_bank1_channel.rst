r46 A taller channel for bank 1
===============================

After r43's tree, global routing overflowed by 3,985, and at placement by
2,145. The overflow sat in and beside bank 1's channel, mostly at the
corridor's west edge (x 1,000 to 1,100 um), across the whole channel height:

::

    horizontal overflow in 20 um columns, summed over y 2,050 to 2,400 um (r43 placement)
     x  1000 1020 1040 1060 1080 1100 ... 1300 1320 1340
            30  195  220  238  101    8      38  114   27

The channel's horizontal tracks there are what runs short. On r43's placed
database 1,585 nets had a pin in the channel's west half and another
outside it: 420 to the south, 131 to the north and 420 to the east. The
loads that they reach most are the output unit's write slots (464 to the
north, 443 to the south) and the write buffers' entries. Bank 0's channel
and the island's had almost no overflow.

Run r46 keeps the outline, the stack and the corridor and moves rows
between the channels: bank 0's channel goes from 60 to 48 rows, bank 1's
from 60 to 80, and the island's from 107 to 99. It runs the flow of commit
7bc6ebb from the floorplan with 4 threads.

=========================================  ================  ================
Placement                                  r43               r46
=========================================  ================  ================
channels, banks 0, 1, 2 and island (um)    227, 227, 227,    181, 302, 227,
                                           404               374
placement overflow                         2,145             836
Metal3 / Metal4 / Metal5 overflow          not kept          87 / 488 / 254
utilization                                47.2%             47.4%
setup, placement parasitics                0.00 / 0.00       -0.44 / -0.86
setup, the stage's summary line            -3.67 / -126      -2.17 / -82
=========================================  ================  ================

The placement still meets its target of -0.5 ns with placement
parasitics, and with the summary line's global-route parasitics it is 1.5
ns better.

The tree stage (with the fanout split and the gate delays of r44 and r45)
ends at -1.00 ns, TNS -102 ns, hold +0.05 ns, worse than r43's -0.44 ns.
Its worst path runs through 35 ``rebuffer`` cells (4.8 ns), most of them
small buffers of about 0.12 ns each in series, which a setup repair had
put in front of a side load. The placed database of r46 holds such chains of 72,
34, 32, 29 and 28 cells (r43's: one of 69). Taking every chain of four or
more out of r46's tree stage database (239 cells) moves its worst slack
from -1.00 to -0.85 ns but its TNS from -102 to -255 ns. Three passes of
the tree stage's repair (setup on the worst paths, hold, legalization)
then give:

=========================  ================  ================
After pass                 chains kept       chains removed
=========================  ================  ================
start                      -1.001 / -101.7   -0.854 / -255.4
1                          -1.062 / -101.4   -0.758 / -169.4
2                          -1.001 / -100.5   -0.721 / -167.0
3                          -1.062 / -101.3   -0.691 / -166.8
=========================  ================  ================

With the chains kept the repair cannot move the worst path at all. Without
them it gains 0.37 ns of worst slack, but the chains also kept side loads
off many other paths, which now cost 65 ns of TNS that a repair of the
worst paths does not win back. So the flow does not take the chains out
yet; a removal limited to chains on failing paths is the next step.

Global routing after r46's tree overflows by 1,956, against 3,985 after
r43's tree. Of that, Metal4 holds 1,104 and Metal5 471. What is left lies
at the corridor's edges in bank 1's channel (about 400), along the pin rows
of the narrower bank 0 channel, and in the east margin beside bank 0.

=========================================  ================  ================
After the tree                             r43               r46
=========================================  ================  ================
tree stage, placement parasitics           -0.44 / -16.5     -1.00 / -102
global route overflow                      3,985             1,956
Metal2 / Metal3 / Metal4 / Metal5          65 / 579 /        181 / 200 /
                                           2,086 / 1,255     1,104 / 471
global route stage, start of the repair    -4.54             -2.04
after its setup round                      -2.43 / -45.5     -1.30 / -838
stage's final report                       -0.92 / -60.2     -1.46 / -1,163
hold, stage's final report                 -0.58             -0.41
=========================================  ================  ================

So the taller channel halves the overflow after the tree, but the global
route stage ends with far more TNS. Its worst paths now run in the output
unit's gearbox (``information_push_row`` to ``check_first`` and
``information_first``), in the east margin beside bank 0, where the
narrower bank 0 channel left new overflow. The floorplan is kept for its
routability, and the split of rows between bank 0's channel and the
island's is the next thing to try.

Detailed route
--------------

r46's global route stage database was routed in detail with 8 threads and
ten passes of the router after the first (``ROUTE_ITERATIONS=10``), which
took 2 h 25 min. The violations fell quickly in the first four passes and
then by about 3% a pass:

=====  ==========  =======
Pass   violations  minutes
=====  ==========  =======
0      94,323      15
1      37,070      15
2      34,480      15
3      6,143       11
4      4,273       6
5      3,991       6
6      3,815       5
7      3,695       4
8      3,590       8
9      3,453       31
10     3,329       30
=====  ==========  =======

r43's route, with twice the overflow, stood at 9,441 after pass 3 and
6,085 after pass 10.

Of the 3,329 violations left, 2,878 are shorts, 416 spacing and 35 cut
spacing. 2,041 lie on Metal4 and 1,967 of those are shorts between a
signal and VDD or VSS, inside a macro, within 5 to 90 um of its pin row
(for example ``inout_write_data[161]`` over ``VSS!`` of bank 1's upper west
macro, 18 um in from its pin edge). Over an SRAM, Metal4 holds the
macro's supply pins (2.81 um wide, 5.62 um apart) and obstructions in
between, which leave gaps of 0.26 um and no track. The LEF draws the
supply pins as pins, not obstructions: at mid height its obstructions
cover 42% of the macro's width on Metal4, and pins and obstructions
together 91%.

The global router already counts Metal4 over the macros as blocked. A
trial (r48) that added an obstruction on Metal4 over every macro after the
power grid gave the same Metal4 capacity (1,331,463 before and 1,145,516
after the layer adjustments) and the same placement, overflow and timing
as r46, so it was dropped. The guides of r46 hold 1,988 Metal4 boxes whose
centre lies over a macro, and only 30 of them more than 80 um from its
edge: they are global routing cells that straddle a pin edge. Our reading
is that a net reaching such a cell on Metal5, which is open over the
macros, drops to Metal4 inside the guide where it lies over the macro and
runs down to the channel across the supply pins. This was not traced net
by net.

The routed database was then taken to antennas, fill and views without
the repair (``ROUTED_REPAIR=0``, ``ANTENNA_ROUTE_PASSES=0``), because the
router's pass over the whole block after a repair takes hours (run r38).
With parasitics extracted from the routed wires:

=================================  ==============
setup WNS, slow (ns)               -3.674
setup TNS (ns)                     -3,170.9
setup endpoints failing            3,797
hold WNS, fast (ns)                -0.326
hold WNS, both corners (ns)        -0.598
hold endpoints failing             197
pins over slew limit               1,235
pins over capacitance limit        505
antenna nets / pins                810 / 990
=================================  ==============

So the routed setup slack is 2.2 ns worse than the global route stage's
estimate of -1.46 ns, and the slew misses (up to 4.29 ns against 2.51 ns)
show long detours that the global router did not foresee.

Sign-off
--------

Two sign-off runs with ``--only`` covered every check but drc, bench,
coverage and mutants (``-D build=build/r46``, ``-j 6``). The first showed
28,477 minimum-area marks on Metal2 to Metal4 with the note:

::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The final stage had extracted the parasitics before it wrote
``6_final.odb``, so the router's patches were gone. Commit 9f8341b moves
the extraction to the route stage, after its database is written, and to
the end of the final stage. The final stage was run again on r46's routed
database, and the second sign-off run repeated the layout and timing
checks on it:

::

    PASS  rtl          6 of 6 items passed, 749 s
    OPEN  slack        31 of 39 items passed, 1007 s
            fail setup/func/slow_1p08V_125C: -4.7232 ns (at least 0), u_window.u_banks.u_writeback.u_newest.g_entry[8].key[13]$_DFFE_PP_/Q to u_window.u_banks.u_bank0.u_sram1.u_macro/A_BM[60]; 4537 of 40800 endpoints miss
            fail recovery/func/slow_1p08V_125C: -1.5942 ns (at least 0), u_core_reset.u_sync.data_out$_DFF_PN0_/Q to u_window.u_banks.u_writeback.u_older.entry_read[5]$_DFF_PN0_/RESET_B; 165 of 1535 endpoints miss
    OPEN  lvs          10 of 11 items passed, 1413 s
            fail shorts: 37 shorts: VDD [_068688_/VDD (1092.96, 353.43)] with VSS [_068688_/VSS (1092.96, 353.43)] ...
    OPEN  routing      4 of 14 items passed, 1700 s
            fail rules/Short/Metal4: 2189: VDD and _001409_ at 1344.000 1140.720 um
            fail shorts: 1037 shorts

=====================  ================================================
Check                  r46, both runs
=====================  ================================================
pass                   lock, design, size, structure, equiv, gatesim,
                       rtl, grid, power, ir (0.19% VDD, 0.20% VSS),
                       crossings, placement, macros, parasitics,
                       corners, sdc, constrained, exceptions
slack                  setup -4.72 ns (TNS -4,971 ns), hold -0.64 ns
                       slow, -0.19 ns fast, shift hold -0.65 ns
electrical             2,161 slew and 662 capacitance misses, slow
clocks                 434 clock pins over 150 ps, typical corner
antenna                811 nets
lvs                    37 shorts, one of them VDD to VSS
routing                3,483 rule marks, 1,037 shorted nets
goals, record          bench figures not measured; r24's recorded
                       figures differ
not run                drc, bench, coverage, mutants
=====================  ================================================

The rtl check passes on a routed layout for the first time: every
register of the synthesis that keeps them all (r40) is matched to the
RTL. The recovery path runs from the core reset synchronizer through a
tree of single-strength buffers on long routed wires (1.52 ns for one
``buf_1`` driving 283 fF), which the route repair stage's load repair is
meant to fix.

Own checks on r46's routed netlist: the scan shift simulation passes
through all 16 chains, and the four-state reset simulation passes. The
core-clock skew is 1.920 ns slow and 0.836 ns fast (``make skew`` with the
routed SPEF). The latest sinks sit behind
``u_output.g_write_slot[0]``'s gate copy 165, which placement put 600 um
from its leaf buffer; its single-strength output drives 0.30 pF, 1.53 ns
at the slow corner. The idle power share on the routed netlist with its
extracted parasitics is 15.35%, over the limit of 15% (14.60% with
placement parasitics in r45).
