r55 Macro columns on the core edges
===================================

Every channel variant up to r53 left the channels short of horizontal
tracks beside the corridor, where the vertical traffic between the strips
turns in and out (r51). r55 tried the opposite arrangement: both macro
columns flush with the west and east core edges, so that the margins and
the corridor become one logic column of 811 um in the middle, with cells
allowed over its whole height. Logic-to-logic traffic then no longer has
to pass through a channel, and the line input and the corrected stream
enter at the west end of the island's channel and the east end of bank
1's channel. Channel heights, synthesis and every other setting were
r46's. The floorplan, power grid and placement stages ran on 6 threads.

=====================================  ================  ================
                                       r46               r55
=====================================  ================  ================
free area for the placer               4.03 mm2          4.63 mm2
global placement wire length (HPWL)    7.88 m            7.38 m
placement, placement parasitics        -0.44 / -0.86     -0.61 / -1.22
placement overflow                     836               45,648
  Metal4                               488               42,686
  Metal2                               7                 2,347
global route wire length               16.16 m           15.89 m
=====================================  ================  ================

The wire length fell as expected, but nearly all of the overflow is
vertical, on Metal4, spread evenly over both macro columns from bank 0 to
bank 2 (20 to 50 units in every 100 x 50 um tile there) and none in the
logic column. The placer fills the channels out to the core edges with
logic that talks to the other channels, and from the outer half of a
channel the nearest vertical path is up to 780 um away, in the logic
column. The global router takes the straight line over the macros
instead, where Metal2 to Metal4 are blocked. The margins of the committed
floorplan are what gives every point of a channel a vertical path within
about 400 um.

Making this arrangement work would take fences that keep the logic of one
channel's macros in that channel, and the rest in the logic column, and a
bank's write and read buses would still cross the whole channel width. r55
is not adopted. The tree and route stages were not run.
