r26 Buses beside their logic
============================

Run r26 places the r16 RTL again with the rx and out pins moved to where
the logic that takes them settles. It runs the floorplan, grid and
placement of the committed flow, then the tree and global route, with 8
threads. The synthesis netlist is that of r22 and r24, which a fresh
synthesis of the current RTL equals.

Cause
-----

We listed the nets that cross cut lines across the margins and the
corridor in the global route of r24, by the layers that run north to south
(Metal2 and Metal4), and the positions of the registers by unit. The input
FIFO lies between 480 and 1,620 um north (median 860 um) and the registers
of the output stream between 2,820 and 3,530 um (median 3,380 um), while
both buses entered at about 1,800 um. So 101 rx_data nets ran south past
the syndrome island in the west margin, and all 128 out_data nets ran north
past bank 1 and bank 0 in the east margin. Beside bank 1 the margins are
325 um wide, the narrowest on the die, and global routing overflowed most
there.

::

    cut line    zone      nets  main groups
    1,900 um    east       878  buffer nets 323, logic 252, out_data 128
    2,500 um    east       982  buffer nets 389, logic 196, out_data 128
    1,300 um    west       689  buffer nets 250, logic 170, rx_data 101

Fix
---

The west pins now take 600 to 1,400 um and the east pins 2,800 to 3,500 um
(``pin_span_west`` and ``pin_span_east`` in the setup file). Each bus stays
one group in bit order.

=====================  =========  =========
Placement              r22        r26
=====================  =========  =========
setup WNS (ns)         -2.25      -2.29
setup TNS (ns)         -244       -193
global route overflow  3,953      2,786
wirelength (m)         16.70      16.48
utilization            47.1%      47.1%
=====================  =========  =========

The overflow beside the syndrome island and bank 1's lower pair in the west
margin fell from 637 to 156. The overflow at bank 1's channel and in the
west margin beside its upper pair (837) stays. There the correction
write-back sits at the middle of the three banks, and its write buses to
banks 0 and 2 (``newest_write_bits``, ``older_write_bits`` and their
addresses) pass bank 1 beside the bank's own read and write buses.

Clock tree and global route
---------------------------

The tree stage (53 minutes) and the global-route stage (70 minutes) ran
as in r24, with the r21 tree method. The tree stage inserted 5,689 hold
buffers (r24: 5,656), and the chain check after the tree passed on all 16
chains.

=========================  =========  =========
Global route               r24        r26
=========================  =========  =========
overflow, Metal2           3,241      2,038
overflow, Metal3           2,991      2,657
overflow, Metal4           3,601      2,887
overflow, Metal5           1,704      1,790
overflow, total            11,537     9,372
wirelength (m)             18.35      18.16
setup WNS (ns)             -4.35      -4.50
setup TNS (ns)             -5,658     -5,432
hold WNS, fast (ns)        -0.34      -0.22
=========================  =========  =========

::

    Total          4316911       2068708           47.92%            15 / 13 / 9372
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The overflow in gcells of zero capacity at the macros' edges halved (8,802
to 4,553). What is left lies beside bank 1 as before: 2,866 in the west
margin between 1,600 and 2,400 um north (2,229 of it on the layers that
run north to south, most between 1,850 and 2,050 um, beside the lower
pair) and 2,677 along bank 1's channel. The nets there are the correction
write-back's buses, the banks' read data, the input's write data and the
row-syndrome unit, whose 3,621 flip-flops are spread over the whole
height of the west margin, with the 257-bit input bus of its queue. With 9,372 of
overflow left and setup 4.5 ns short, the run was not routed in detail.

Chain order by clock arrival, not kept
--------------------------------------

Of the 7,127 hold buffers of r24, 3,380 drive a scan input directly, on
chain links where the capturing flip-flop's clock comes later than the
launching one's. We
tried putting each run of a few flip-flops on a chain in order of falling
clock arrival once the tree is built, on the r21 tree. Runs of 16 cut the
later-capture links from about 200 to 70 a chain but more than doubled the
chain wire, and runs of 4 left about 185 while the wire grew by 40%, so
neither was kept. Only the chain check after the tree stayed in the flow; it looks
through repair buffers on the links and the scan enable.

==============  ====================  ========================
Runs            Wire, mean a chain    Later captures a chain
==============  ====================  ========================
as stitched     37 mm                 about 200
runs of 16      85 mm                 about 70
runs of 4       53 mm                 about 185
==============  ====================  ========================

A later capture here is a link whose capture clock comes more than 50 ps
after its launch clock at the slow corner.

Region for the row-syndrome queue, not placed (r28)
---------------------------------------------------

Run r28 tried to hold the row-syndrome queue together beside the syndrome
island, on r26's grid database, with an inclusive region in the west margin
(10 to 430 um east, 925 to 1,765 um north, 0.353 mm2, clear of every
macro) and a group of the queue's 2,570 flip-flops (0.163 mm2). The global
placer counted 448,269 um2 of fixed instances inside the region, which
holds none, and stopped:

::

    [INFO GPL-0015] Region area:                352732.800 um^2
    [INFO GPL-0017] Fixed instances area:       448269.293 um^2
    [INFO GPL-0019] Utilization:                  -162.939 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

Larger boxes that reached past the macros' edges (and so did hold some of
them) and the whole unit's 3,621 flip-flops stopped with GPL-0301
(utilization 380% and 442%). The same fixed area appeared for every box,
so it is not the macros inside the box. No region is in the flow.
