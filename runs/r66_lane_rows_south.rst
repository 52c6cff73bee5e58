r66 Bank macros in lane rows, island in the south
=================================================

r66 placed r63's netlist (commit d002f29) with the lane rows of r65 in
three strips from the north edge and the syndrome island below them at the
south edge, beside the row syndromes, which sit near the west pins. Each
lane's three macros now lie in two neighbouring strips. The channels kept
r63's heights in order (181.44, 302.40 and 226.80 um, island 374.22 um).
The placement ran on 6 threads, then the tree stage and the global route
stage's first global route, with the committed settings.

======================================  ==========  ==========
                                        r63         r66
======================================  ==========  ==========
global placement wire length            8.62 m      7.91 m
placement, setup (placement parasitics) -0.34       -0.70
placement, summary line setup and TNS   -2.06/-36.9 -1.75/-10.7
placement's global route overflow       906         1,018
  Metal4 usage                          43.0%       34.1%
tree stage, setup and TNS               -1.64/-155  -1.41/-54.6
global route stage, first overflow      3,677       1,422
  Metal2, Metal3, Metal4, Metal5        590, 411,   2, 221,
                                        1,838, 838  790, 409
======================================  ==========  ==========

The tree stage's global route overflowed by less than half of r63's, with
Metal4 use down from 48.6% to 38.4%. What is left is in one place::

    (1000, 1200) 333 H 318 V 15     third channel, corridor's west edge
    (800, 1000)  201 H 28 V 173     over bank 2's macro 2
    (800, 1400)  156 H 5 V 151      over bank 1's macro 2
    (1000, 1000) 137 H 116 V 21

(200 um bins, die coordinates in um.) The nets there are the write-back's
newest entries and heads, ``newest_address``, ``newest_write_bits``, and
bank read and write data of lanes 2 and 3. The write-back sits at the west
end of the third channel, between the island and the rows it writes, and
that channel, at 226.80 um, is short of horizontal tracks. r67 and r68
give it more height.

Not run: the global route stage's repair and everything after it (the
stage was stopped after its first global route).
