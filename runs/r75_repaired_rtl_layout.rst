r75 Layout of the repaired RTL, run again
=========================================

r75 is r74 run again from a clean build folder, after the machine that held
r74's build folder was replaced: the RTL of commit e7891fa with the
constraints and flow of commit 80d6e1e (each corner timed at sign-off's
RC), on 12 threads where r74 ran on 8::

    make gds BUILD_DIR=build/r75 FLOW_THREADS=12

Synthesis gives the same 95,413 logic cells, and placement and the tree
stage repeat r74's figures, so the thread count does not change them:

=================================  =========  =========  ========  ========
stage                              setup WNS  setup TNS  hold WNS  overflow
=================================  =========  =========  ========  ========
placement, r74                     -2.667 ns  -102.0 ns  -0.59 ns  233
placement, r75                     -2.667 ns  -102.0 ns  -0.59 ns  233
tree stage, r74                    -2.553 ns  -820.3 ns  0.050 ns
tree stage, r75                    -2.553 ns  -820.5 ns  0.048 ns
=================================  =========  =========  ========  ========

Placement took 36 minutes and the tree stage 39.

The tree stage's worst setup path ends at a clock gate's enable
(``u_window.u_banks.u_control_gate.u_cell_copy545``, from
``u_window.u_scheduler.period_cycle[0]``): the launching register's clock
arrives at 6.68 ns and the gate's at 3.01 ns, since the delay buffers that
balance the gated subtrees stand below the gates (so that they stop with
them, for the idle power), and the gate's enable therefore has 3.7 ns less
than a period. The report's clock summary gives 3.96 ns of setup skew on
``clk_core`` between those two kinds of sink.

The tree stage's 1,661 failing endpoints, read again from its database with
the flow's slow-corner estimate (a probe outside the flow), are of three
kinds, none of which dominates:

=============================  =========  =========  =========
endpoint                       endpoints  TNS        worst
=============================  =========  =========  =========
clock gate enable              212        -312.0 ns  -2.55 ns
register data input            789        -242.2 ns  -2.24 ns
SRAM input pin                 660        -266.3 ns  -2.01 ns
=============================  =========  =========  =========

The global route stage took 2 hours 32 minutes on 12 threads. Its first
route had no overflow; the first repair took setup from -3.096 to
-1.962 ns, the full route of the repaired placement (no overflow) read
-2.540 ns, and the second repair took that to -1.522 ns (TNS -1,015.5 ns)
and cleared hold with 85 buffers. After the incremental route the stage
ends at setup -2.90 ns (TNS -1,166.4 ns) and hold -0.07 ns with
global-route parasitics:

=================================  =========  ==========  ========  ========
stage                              setup WNS  setup TNS   hold WNS  overflow
=================================  =========  ==========  ========  ========
global route stage, r75            -2.90 ns   -1,166.4 ns -0.07 ns  0
=================================  =========  ==========  ========  ========

Its worst path runs from ``u_window.u_scheduler.period_cycle[0]`` to the
address of ``u_window.u_banks.u_bank1.u_sram2`` (``A_ADDR[9]``). Of its
12.4 ns of data path, 2.1 ns is one ``nand3_1`` that drives the long net to
the macro, and 4.1 ns is 27 ``rebuffer`` cells, most of them ``buf_16`` in
runs of up to ten, each adding about 0.11 ns, that the setup repair strung
on the path in its passes. The next layout should take such chains out after each
repair and size the last gate before a macro pin, rather than let the
repair add more.
