r51 Global route escapes over the macros
========================================

Most of r46's routing violations are Metal4 shorts between signal wires
and the SRAMs' supply pins inside the macros. We matched the 1,880 Metal4
supply shorts of the detailed router's report with the macros and with
each net's global route guides on r46's routed database:

=====================================  ======
distance from the macro's pin edge     shorts
=====================================  ======
0 to 10 um                             492
10 to 30 um                            667
30 to 60 um                            452
60 um and more                         269
=====================================  ======

At 631 of them the net has a Metal4 guide over the macro, and at the other
1,193 it has no guide at the marker. The global router had led those nets
over the macros. In r46's first global route, 1,250 of the 1,956 overflow
units are vertical overflow in gcells inside the macros, within about
100 um of the pin edges, and another 488 sit in the gcell row on the pin
edge. Metal2 and Metal4 have no capacity over a macro, so these are
routes that climb to Metal5 over the macro, run along it, and come down to
the channel through blocked gcells. The router pays this overflow to avoid
the horizontal capacity of the channels, which it counts as full.

To test this, r51 routed r48's tree database globally twice, with the
committed settings and with Metal5 blocked inside each macro along its pin
edge to a depth of 80 um. Only the global route ran (about 2 minutes each
on 3 threads), with no repair.

=============================  ================  ================
overflow by layer              no blockage       Metal5 blocked
=============================  ================  ================
Metal2                         196               321
Metal3                         208               650
Metal4                         1,047             589
Metal5                         489               719
total                          1,940             2,279
horizontal overflow            695               1,375
wire length                    17.94 m           18.06 m
=============================  ================  ================

With the escape closed, the Metal4 overflow halves and the horizontal
overflow doubles. It lands where the escape had hidden it: in bank 1's
channel on both sides of the middle corridor (x from 800 to 1,100 um and
1,300 to 1,400 um, the whole channel height), and at the corridor's mouth
into bank 0's channel. The channels beside the corridor are short of
about 700 horizontal tracks across that edge, so the blockage alone is
no fix, and it was not adopted. The next floorplan change has to give
bank 1's channel and the corridor mouth more horizontal capacity, or move
the logic that turns into the corridor there.

Only global routing was run. The detailed router was not run on either
variant.
