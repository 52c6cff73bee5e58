r14 Placement of the frozen RTL, with and without a corridor
============================================================

The frozen RTL (95,615 logic cells) was placed twice with the flow of
f7ccf37, at four threads: once on the floorplan of r10, whose macro
columns stand 20 um apart, and once with a corridor of 160 um between the
columns. Everything else was the same, including the new global-route
adjustments of 0.4, 0.3, 0.1 and 0.1 on Metal2 to Metal5.

Cause
-----

In r10 and r13 most of the overflow was vertical over the macros. The
SRAM views block Metal2 and Metal3 over the whole macro and about 90% of
Metal4, so a net that crosses a strip must run in a margin. Counting the
pins of each net on the r13 placement, about 2,000 nets cross each strip,
and 650 to 870 of them have every pin between the margins. The margins
also hold half of the logic, so they had no tracks to spare.

Two global routes of the r13 placement showed that the adjustments were
not the cause: with 0.3, 0.2, 0.1 and 0.1 the overflow fell from 100,302 to
63,929, and with 0.1 and 0.05 it stayed at 56,463, of which 49,540 on
Metal4.

Results
-------

::

    20 um gap:   setup WNS -4.000 ns, TNS -302.1 ns (slow corner)
                 global route overflow 76763
    160 um gap:  setup WNS -5.941 ns, TNS -3962.6 ns (slow corner)
                 global route overflow 8945

==========================  ============  ============
Figure                      20 um gap     160 um gap
==========================  ============  ============
Overflow                    76,763        8,945
Metal4 overflow             not read      3,648
Setup WNS after repair      -3.43 ns      -8.49 ns
Setup WNS, summary          -4.00 ns      -5.94 ns
Setup TNS                   -302 ns       -3,963 ns
Hold WNS, fast              -0.23 ns      -0.24 ns
Utilization                 47.1%         46.8%
==========================  ============  ============

The corridor cuts the overflow to a ninth, so the flow keeps it. Timing is
worse with it, all of it in the column pass: ``column``, ``sum`` and
``build_update_value`` miss by 8 to 10 ns, from the bank select register
``capture_inout_bank``, which drives about 770 gates through its decode
and whose loads now sit on both sides of the corridor. Setup repair stopped
after 1,600 moves with 5,493 endpoints still failing. Without the corridor
the worst paths were the syndrome memories' ``nonzero_count`` and the
input's ``tile_data`` (-3.2 ns).

Not done
--------

The select registers are copied in the RTL in run r16, which is the fix
for the column pass. The remaining overflow of 8,945 (2,865 on Metal2,
3,648 on Metal4) is left to the detailed router in the first full pass.
