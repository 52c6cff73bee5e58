r74 Layout of the repaired RTL, timed at sign-off's RC
======================================================

r74 lays out the RTL of commit e7891fa, which adds two repairs of gaps in
``rx_valid`` to the RTL of r71 and r73: a gap at the read-out mark keeps the
read-out of the block before it on the cadence (``rxfec_output``), and a
gap from word 1 of a block counts its missing words for that block
(``rxfec_syndrome``). Its flow times each corner at the RC that sign-off
uses. Sign-off extracts the slow corner at maximum RC and the fast one at
minimum RC, about 11% from the nominal rules, while the flow had estimated
and extracted both at nominal, so r71's final figure (-3.35 ns) read 1.1 ns
better than sign-off's (-4.43 ns). The estimates now take the kit's layer
values times 1.11 at the slow corner and 0.89 at the fast one, and the
routed extraction is scaled the same way into a SPEF a corner
(``corner_rc_scale``). Its RTL, constraints and flow are those of commit
80d6e1e, on 8 threads::

    make gds BUILD_DIR=build/r74 FLOW_THREADS=8

The synthesis gives 95,413 logic cells (r73: 95,633).

=================================  =========  =========  ========  ========
stage                              setup WNS  setup TNS  hold WNS  overflow
=================================  =========  =========  ========  ========
placement, r73 (nominal RC)        -1.569 ns  -23.3 ns   -0.59 ns  171
placement, r74 (slow RC x 1.11)    -2.667 ns  -102.0 ns  -0.59 ns  233
tree stage, r73                    -0.754 ns  -33.2 ns   0.050 ns
tree stage, r74                    -2.553 ns  -820.3 ns  0.050 ns
=================================  =========  =========  ========  ========

The 11% of wire RC costs 1.8 ns at the tree stage, so most failing paths
are dominated by their wires rather than their gates. The placement and
tree stages now see what sign-off will see and repair for it, which they
did not on r73.
