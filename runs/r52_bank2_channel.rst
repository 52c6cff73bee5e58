r52 Bank 1's channel from bank 2's
==================================

Run r51 showed that bank 1's channel is short of horizontal tracks at the
corridor edges once the global router can no longer escape over the
macros. r52 gave bank 1's channel another 37.80 um (ten rows) from bank
2's, so the channels became 181.44, 340.20 and 189.00 um for banks 0 to 2,
with the island's at 374.22 um. Everything else is the committed flow,
from the floorplan to the first global route of the global route stage,
on 6 threads. The tree stage first stopped with STA-2204 in the chain
search, on a path pin that gave several cells, which the flow now skips
(commit 7c5b4b0).

=====================================  ================  ================
                                       r46               r52
=====================================  ================  ================
placement, placement parasitics        -0.44 / -0.86     -0.86 / -6.22
placement, after its route             -2.17 / -82.3     -3.70 / -186
placement overflow                     836               874
tree stage                             -1.00 / -102      -2.15 / -265
first global route, overflow           1,956             3,817
  Metal2 / Metal3 / Metal4 / Metal5    181/200/1104/471  1237/154/2007/419
  horizontal                           695               546
=====================================  ================  ================

The horizontal overflow in bank 1's channel fell as intended, but the
vertical overflow doubled, most of it in the west margin beside bank 1's
lower pair (y from 1,750 to 2,050 um) and beside bank 2's upper pair (y
from 550 to 850 um), up to 152 units in a 100 x 50 um bin. The shorter
bank 2 channel pushes its logic into the west margin next to the write
bus, which runs north to south there. The run was stopped in the global
route stage's repair and is not adopted. A taller bank 1 channel has to
come from the island's channel, or the write bus needs more room in the
west margin.
