r18 Clock balance after the tree
================================

The tree builder left the core-clock sinks of r11 spread over 1.83 ns at
the slow corner and 1.01 ns at the fast one, against the 0.6 ns of the
specification. We tried the builder's own options first, then added a
balancing step of our own after it (``flow/rxfec/balance_clock.tcl``).

Cause
-----

Tracing the latest and earliest sinks of the r13 tree shows where the time
goes. The builder makes a tree for the free registers (``clk_core_regs``)
and one for the clock gates and SRAM clock pins, and it balances the two
by chains of ``delaybuf`` cells (40 or so in series, 0.1 ns each). The
gated subtrees come out with different depths, so the sinks behind the
column-pass and bank-control gates arrive 1 to 1.5 ns before those behind
the syndrome-row and output gates. Each path from the port to a sink runs
through 20 to 49 buffers, 5.2 to 7.1 ns in all.

``-balance_levels`` and ``-delay_buffer_derate`` of 0 and 0.5 gave the
same tree to the picosecond. Removing the 404 ``delaybuf`` cells and
balancing afterwards left the latest sink at 6.7 ns and the earliest at
2.6 ns, so the chains are not what makes the tree deep.

Fix
---

After the tree, the step walks the clk_core tree from the port and finds
the earliest and latest sink below every net at both corners (one
``report_arrival -scene`` a sink and corner). From the top down, a net
whose earliest sink lies below the window gets a chain of buffers of its
driver's size between the driver and its loads, as many as the worse
corner needs and as few as keeps its latest sink inside the window at
both corners. Four rounds correct the estimate of 0.10 ns a buffer (slow)
and 0.055 ns (fast).

The first pass (r19) showed a second fault. clk_axi is clk_core divided by
two outside the block, with its rising edges aligned, and its registers
exchange data with clk_core's. Its own tree was 0.6 ns deep against 7 ns on
clk_core, so hold repair put chains of up to 30 delay cells on the
crossings, and those paths then missed setup by 9.9 ns. The step now also
delays clk_axi at its root to the middle of the core-clock window.

Results
-------

From the step's own report at both corners, with placement parasitics:

=============================  ===============  ===============
Tree                           Slow corner      Fast corner
=============================  ===============  ===============
r13 placement, builder only    5.23 to 7.05     2.99 to 4.00
r13 placement, balanced        6.48 to 7.06     3.33 to 4.00
r14 corridor, builder only     5.31 to 7.02     2.99 to 3.88
r14 corridor, balanced         6.10 to 7.04     3.32 to 3.87
r13, clk_axi before            1.26 to 1.58     0.73 to 1.01
r13, clk_axi balanced          6.78 to 7.09     3.25 to 3.53
=============================  ===============  ===============

The own skew check (``make skew``, one corner a session) read 0.542 ns
(slow, pass) and 0.853 ns (fast, fail) on the r13 tree after the first,
slow-only version of the step. On the corridor placement the two corners
pull against each other: after the first round neither window narrows,
because the subtrees that are early at the slow corner are late at the
fast one, where wire delay counts for more. The spread stays at 0.94 ns
slow and 0.55 ns fast. Buffers cannot fix that, the wires of those
branches must be shorter.

Not done
--------

The clk_axi balance came after the tree of the first pass and was tried
only on the r13 tree (54 buffers). The insertion delay of about 7 ns is
left as it is, and it costs every port budget and the reset recovery
paths.
