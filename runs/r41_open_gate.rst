r41 Free registers behind an open gate
======================================

Run r39 left the root buffer at ``sg13g2_buf_16``, and the tree builder
copies that cell for every subtree root, inner level and delay buffer. It
also showed the hold repair costing setup where the free registers, at the
end of a long chain of delay buffers, were clocked up to 0.9 ns before
their gated neighbours at the fast corner.

Run r41 builds two trees on r37's placement with the tree and the flow's
balance only (no repair), both with ``sg13g2_buf_8`` as root buffer,
``sg13g2_buf_4`` and ``sg13g2_buf_8`` in the list and ``sg13g2_buf_4``
leaves. r41b keeps the free registers on the trunk. r41 puts the 596
free core-clock registers and the 20 SRAM clock pins behind
``clock_free_gate``, an ``sg13g2_slgcp_1`` whose enable and test enable
are tied high, which the flow then copies by patch like every other gate
(40 copies, each with its own tie cell).

::

    free core-clock sinks behind clock_free_gate: 616
    clock gates: 166, 711 copies added
    open gate copies tied high: 40
    [INFO CTS-0037] Total number of delay buffers: 915
    clock balance: 325 buffers

========================================  ==============  ==============
Tree only, r37 placement, placement RC    r41b (trunk)    r41 (open gate)
========================================  ==============  ==============
tree delay buffers                        991             915
flow's balance buffers                    460             325
core-clock arrival, slow, after balance   6.42 to 6.93    5.53 to 6.01
core-clock arrival, fast, after balance   3.14 to 3.59    2.75 to 3.21
worst hold slack, before hold repair      -1.26 ns        -0.92 ns
worst hold skew (report_clock_skew)       -1.01 ns        -0.96 ns
tree above the gates (vectorless)         17.45 mW        13.11 mW
gate copies                               3.58 mW         3.17 mW
tree below the gates                      26.47 mW        25.77 mW
========================================  ==============  ==============

The power figures are vectorless at the typical corner with placement
parasitics, with every clock pin toggling, so they compare trees and are
no measure of the idle share. With r37's tree (root ``sg13g2_buf_16``) the
same split read 33.03, 3.60 and 42.54 mW. In r41 the subtrees of the open
gate run with the line idle as well, so its idle tree is the first two
rows plus that part, which this split does not separate.

The idle power share was then measured on both trees with ``make
idle-power``'s script (``tests/power/run.sh``): the gate-level workload on
the tree's netlist, typical corner, placement parasitics. r37's tree is
the full tree stage with its repairs and hold buffers, r41's the tree
alone.

::

    r37 tree: load 142.534 mW, idle 38.161 mW (cells)  IDLE POWER FAIL ratio 26.77% over 15%
    r41 tree: load 112.516 mW, idle 21.879 mW (cells)  IDLE POWER FAIL ratio 19.45% over 15%

Insertion falls by 0.9 ns and the worst hold miss before repair by
0.34 ns. Both trees still spread over about 0.65 ns at the fast corner
between gate copies of one register group (``u_output.g_write_slot``),
so the hold repair will still add buffers. The setup and hold repairs
were not run on these trees, and the idle share is still 4.45 points over
its limit. The flow builds the tree as in r41 from run r40 on.

A third tree, r41c, took the root buffer down to ``sg13g2_buf_4`` as well.
Its idle share read 17.49% (same method), but its insertion rose to
7.09 ns at the slow corner with 574 balance buffers, and after four rounds
the balance still left a spread of 0.525 ns, over its 0.45 ns window. The
flow keeps ``sg13g2_buf_8``.

::

    clock balance round 3, slow corner: core-clock sinks arrive 6.562 to 7.087 ns, window top 7.087 ns
    IDLE POWER FAIL ratio 17.49% over 15%
