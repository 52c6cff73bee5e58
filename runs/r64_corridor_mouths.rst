r64 Cells kept out of the corridor's crossing of each channel
============================================================

r63's global route stage started from an overflow of 3,677 (Metal4 1,838,
Metal5 838, Metal2 590, Metal3 411). Binned by 200 um, most of it sits
where the 240 um corridor between the macro columns crosses a channel
(bank 1's channel at x 1,200 to 1,400 um alone holds about 820 units, bank
0's about 420), at the east margin beside bank 0's lower pair, and at the
west mouth of bank 2's channel. In those crossings the placer puts logic
between the vertical corridor traffic and the channel's horizontal buses,
so we tried a soft placement blockage over each crossing (x 1,080 to
1,320 um, the full height of each of the four channels), added before
global placement::

    set mouth [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $mouth setSoft

r64 ran the placement stage of the final RTL (r63's synthesis, commit
d002f29) with that change alone, on 4 threads in a build folder of its own.
It is judged by the stage's own global route and the congestion map.

======================================  ==========  ==========
                                        r63         r64
======================================  ==========  ==========
summary line after the global route     -2.06       -4.35
setup TNS (ns)                          -36.9       -212.1
hold WNS, slow and fast (ns)            -0.56/-0.29 -0.59/-0.29
global route overflow                   906         1,166
  Metal2, Metal3, Metal4, Metal5        13, 155,    286, 89,
                                        470, 268    538, 253
  in the corridor's crossings           127         3
  in the east margin beside the banks   6           496
utilization                             47.3%       47.8%
======================================  ==========  ==========

The crossings themselves cleared, but the logic that they held moved out
to the east margin beside bank 0 and bank 1, where the output's write
slots and the read bus already meet the output pins, and that margin
overflowed instead. The longer wires cost 2.3 ns of setup. The blockage was
not adopted, and the flow is unchanged.

Not run: the tree stage and everything after it on r64.
