r34 Metal5 over the macros at global route
==========================================

After the tree of r31, global routing overflowed by 9,514, most of it in
bank 1's channel and in gcells of zero capacity over the macros beside it.
Run r34 found the cause of most of it in the global router, changed the
flow's global routes, and ran the global route stage, now with setup repair
in rounds, on r31's tree.

Cause
-----

The global router blocks its top routing layer over any macro whose
obstructions reach the layer below it. With Metal2 to Metal5 as its range,
Metal5 is the top layer and the SRAMs obstruct Metal1 to Metal4, so Metal5
was closed over all 16 macros, though only the macro power stripes use it
there. Every net along a bank strip then had to stay in the strip's channel.
A global route of the floorplan database with only the macros left shows
it in the resource table:

::

    range Metal2-Metal5       Metal5   Horizontal   1595646   1408856   11.71%
    range Metal2-TopMetal1    Metal5   Horizontal   2427985   2142568   11.76%
                              TopMetal1  Vertical    363804         0  100.00%

The flow's global routes now read TopMetal1 as a guard layer, at an
adjustment of 1.0, so Metal5 is open over the macros and TopMetal1 has no
track. The detailed router still stops at Metal5 (``set_routing_layers``
in the route stage), and pin access runs before the guard layer is added.

Trials on r31
-------------

Four global routes of r31's databases, with 4 threads, five congestion
iterations and no pin access, compared the two ranges. The demand on
TopMetal1 was 0 in both guard runs.

==============================  ===============  ===============
r31 database                    Metal2-Metal5    with the guard
==============================  ===============  ===============
tree: overflow, Metal2          1,324            314
tree: overflow, Metal3          3,532            266
tree: overflow, Metal4          2,293            4,715
tree: overflow, Metal5          2,049            769
tree: overflow, total           9,198            6,064
placement: overflow             2,747 (stage)    2,411
placement: WNS, route RC        -3.62 ns         -2.75 ns
placement: TNS, route RC        -1,464 ns        -1,460 ns
==============================  ===============  ===============

The horizontal overflow nearly vanished. What is left is vertical and lies
over the macros of bank 0's lower row and bank 1's upper row, between the
two banks' channels, where 22 to 32 nets a gcell row cross the macros
without a vertical track. They are the output unit's 256-bit write data on
its way to banks 1 and 2, the read data back from them, and leaf clock nets
of the output's gate copies. The west margin, the east margin and the
corridor beside bank 0's lower row overflow too (by 82, 34 and 27), so the
vertical capacity between the two channels is what binds now.

Setup repair with route parasitics at placement
-----------------------------------------------

Run r33 repaired r31's placement with global-route parasitics and reached
-1.04 ns. The same script with the guard layer did worse:

::

    GR0 WNS -2.749 TNS -1459.7
    GR-design WNS -3.553 TNS -1750.4
    setup repair round 1: worst slack -3.553 to -1.816 ns, TNS -370.5 ns
    setup repair round 2: worst slack -1.816 to -1.738 ns, TNS -346.8 ns
    setup repair round 3: worst slack -1.738 to -1.736 ns, TNS -322.8 ns
    max displacement          338.9 u
    GR1 WNS -2.248 TNS -218.2
    PL1 WNS -1.373 TNS -11.7

=================================  ==============  ==============
Slow corner, after the trial       r33             with the guard
=================================  ==============  ==============
WNS, global-route parasitics       -1.04 ns        -2.25 ns
TNS, global-route parasitics       -62 ns          -218 ns
WNS, placement parasitics          -0.73 ns        -1.37 ns
=================================  ==============  ==============

The load repair made the worst slack 0.8 ns worse before the setup rounds
began. With Metal5 open, the long nets run straight over the macros, and
the buffers that the repairs put along them land on the macros, so
legalization moved them by up to 339 um. The placement stage was not
changed.

Global route stage
------------------

The stage now repairs setup in rounds after ``estimate_parasitics
-global_routing``, as the placement stage does, then hold, then routes
the moved cells again.

The first try ran thirty congestion iterations, which took 76 minutes on
one thread, and then stopped because the stage's report folder did not
exist in the trial's build folder, so its result was lost. The stage went
back to five iterations.

The second try, with the committed stage (commit 2c66cff) on 8 threads,
took 14 minutes for pin access and 5 for the global route:

::

    Metal2          781169        499109           63.89%             0 /  3 / 286
    Metal3         1021755        560959           54.90%             3 /  1 / 325
    Metal4         1142249        552909           48.41%             1 /  8 / 4186
    Metal5         1850598        493111           26.65%             5 /  1 / 848
    TopMetal1            0             0            0.00%             0 /  0 /  0
    Total          4795771       2106088           43.92%             9 / 13 / 5645
    [INFO GRT-0018] Total wirelength: 18443476 um

=============================  ==============  ==============
Tree of r31, global route      r31             r34
=============================  ==============  ==============
overflow, Metal2               1,505           286
overflow, Metal3               3,472           325
overflow, Metal4               2,414           4,186
overflow, Metal5               2,123           848
overflow, total                9,514           5,645
wire length                    18.49 m         18.44 m
=============================  ==============  ==============

By region, 2,554 of the overflow is vertical over bank 0's lower row and
bank 1's upper row, 622 over bank 1's lower row and 419 over bank 2's
upper row, and 715 is horizontal in bank 1's channel. The load repair then
fixed 136 slew and 85 capacitance violations with 224 buffers, and the
setup repair began at -4.05 ns (TNS -3,395 ns, 3,826 endpoints), worst at
the enable of the syndrome check's control gate
(``u_syndrome.u_check.u_control_gate``). The first round took 95 minutes:

::

    setup repair round 1: worst slack -4.047 to -2.331 ns, TNS -142.1 ns
    setup repair round 2: worst slack -2.331 to -2.159 ns, TNS -48.1 ns
    setup repair round 3: worst slack -2.159 to -2.173 ns, TNS -38.8 ns

The hold repair and the route of the moved cells had not ended when this
record was written, so the stage's final figures are not in it.

Vertical reserve
----------------

Two more global routes of r31's tree with the guard layer (five
iterations, no pin access, as in the trials above) show how close the
vertical capacity is:

===========================  ==========  ==========  ==========
Adjustment                   flow        Metal2 0.3  Metal4 0.0
===========================  ==========  ==========  ==========
overflow, Metal2             314         73          73
overflow, Metal4             4,715       3,058       2,011
overflow, total              6,064       4,182       3,096
===========================  ==========  ==========  ==========

Giving back the router's reserve of 10% on Metal4 halves the overflow, so
the vertical deficit between the two channels is about a tenth of the
tracks there. A wider corridor between the macro columns, taken from the
margins, adds such tracks on Metal2 and Metal4 where no cell uses them:
80 um more is about 166 tracks on each layer. It was not tried.

Not done
--------

The placement and tree were not made again with the guard layer, no
detailed route was made on r34's global route, and the stage's own timing
after all its rounds was not yet read.
