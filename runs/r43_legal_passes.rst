r43 Repair on the legal placement after the tree
================================================

Run r43 takes the flow of commit fc8e20b from synthesis with 8 threads. Up
to placement it repeats r40 exactly (the same netlist, 2,145 of overflow at
placement and 0.00 ns with placement parasitics). The tree stage differs in
two ways:

- the hold repair runs within the setup slack first and only then at any
  cost to setup (the order of run r42), and
- after the first legalization, two passes of setup and hold repair, each
  followed by legalization, run on the legal placement, as the placement
  stage does.

The stage took 29 minutes, against about 100 in r40. The first hold call
fixed all 2,718 hold endpoints with 3,408 buffers, so the second call had
nothing to do. The legalization after the repair moved cells by up to
356.7 um, but this time it cost nothing (-0.915 ns before it, -0.913 ns
after). In r40 the loss from -0.92 to -3.14 ns therefore came from the old
hold order, not from legalization.

::

    legal pass 1 start: setup -0.913 ns, TNS -86.7 ns, hold -0.006 ns fast
    max displacement           28.4 u
    legal pass 2 start: setup -0.529 ns, TNS -19.2 ns, hold 0.050 ns fast
    max displacement           12.9 u
    legal passes end: setup -0.439 ns, TNS -16.5 ns, hold 0.050 ns fast

=======================================  ================  ================
Tree stage, placement parasitics         r40               r43
=======================================  ================  ================
setup after the tree's setup repair      -0.92 / -532      -0.915 / -532
hold endpoints, hold buffers             2,718 / 3,415     2,718 / 3,408
setup at the end of the stage            -3.14 / -327      -0.439 / -16.5
hold at the end, fast corner             -0.01 ns          +0.050 ns
core-clock arrival, slow corner          5.25 to 5.73 ns   5.25 to 5.73 ns
core-clock arrival, fast corner          not read          2.64 to 2.98 ns
stage time                               about 100 min     29 min
=======================================  ================  ================

The worst endpoints before the tree's setup repair are clock-gate enables
(-3.21 ns at a copy of the bank control gate), whose gate clock pins sit
near the top of their subtrees and so arrive up to 3 ns before the
registers that launch the enables.

The global route stage (63 minutes) then overflows by 3,985, the same as
after r40's tree. Its one setup round took -4.54 to -2.43 ns, and its
final report, after legalization (up to 359 um) and the incremental route,
reads -0.92 ns and TNS -60 ns, against r40's -2.36 and -104:

::

    setup repair round 1: worst slack -4.544 to -2.430 ns, TNS -45.5 ns
    [INFO RSZ-0046] Found 1066 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -0.92
    tns max -60.15
    worst slack min -0.58

The worst path left is the syndrome unit's read position to
``tile_data``, through fanout buffers and two 16x wire buffers. Hold at the
fast corner is -0.58 ns after the incremental route, and the route repair
stage repairs it again with extracted parasitics.

Routability probe (r43b)
------------------------

To learn early whether this overflow routes at all, the tree stage's
database was also routed globally without any repair and then in detail
with 8 threads, beside the global route stage. With global-route parasitics
and no repair it read -4.44 ns, TNS -1,670 ns and hold -0.86 ns. The
detailed router's violations fell quickly after its third pass:

=====  ============  ============
Pass   Violations    Minutes
=====  ============  ============
0      96,389        14.1
1      40,400        12.4
2      36,425        12.1
3      8,167         9.8
4      6,330         4.6
=====  ============  ============

The probe was stopped after pass 4 to give its cores to the detailed route
of r43's own global route stage, so its final count was not read.

The global-route parasitics are about twice the placement estimate on nets
that change macro rows. For example the bank 2 address bit 27 from the
write buffer in the syndrome island's channel reads 0.145 pF of wire with
placement parasitics and 0.267 pF with global-route parasitics, because
no vertical wire can cross a macro row on Metal2 to Metal5 and the route
goes round through the corridor.
