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
