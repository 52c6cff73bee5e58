r53 Bank 1's channel from the island's
======================================

After r52, r53 took the same ten rows for bank 1's channel from the
island's channel instead of bank 2's: channels of 181.44, 340.20 and
226.80 um for banks 0 to 2, and 336.42 um for the island. The rest is the
committed flow on 6 threads, from the floorplan to the end of the global
route stage, against r48, the committed flow on r46's floorplan.

=====================================  ================  ================
                                       r48               r53
=====================================  ================  ================
placement, placement parasitics        -0.44 / -0.86     0.00 / 0.00
placement, after its route             -2.17 / -82.3     -2.03 / -247
placement overflow                     836               729
tree stage                             -0.88 / -93.7     -0.85 / -69.3
first global route, overflow           1,940             2,010
  horizontal / vertical                695 / 1,245       705 / 1,305
global route stage                     -1.24 / -251      -1.67 / -145
hold, global route stage               -0.43             -0.25
=====================================  ================  ================

Placement and the tree stage gain a little, and the island's logic still
fits, but the global route does not improve. The horizontal overflow on
the east side of the corridor in bank 1's channel fell from about 70 to
25, while the west side kept about 350, and the vertical overflow inside
the macros near their pin edges (the escape of r51) stayed. The global
route stage ends 0.43 ns worse in WNS and 106 ns better in TNS. r53 is
not adopted, and it was not routed in detail.

Together with r46, r47 and r52, this shows that moving rows between the
channels trades overflow from one place to another at about the same
total. The west side of the corridor in bank 1's channel is the one place
that stays short in every variant.
