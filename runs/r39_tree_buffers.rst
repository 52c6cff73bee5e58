r39 Smaller clock buffers
=========================

The idle power share on r24's routed netlist was 24.75%, and its idle
power sat almost all in the clock tree. Split by cell from the idle window
of that run (typical corner, the run's own SAIF and extracted parasitics),
the 38.25 mW of idle power were:

=================================  ==================  =========
Cells (r24, idle window)           Count running idle  Power
=================================  ==================  =========
tree delay buffers (``delaybuf``)  846                 16.79 mW
tree leaf buffers                  310                 6.66 mW
other tree buffers                 197                 5.75 mW
balance chains                     189                 3.56 mW
flip-flops                         700                 2.90 mW
clock gates and copies             806                 1.20 mW
other buffers, logic and macros                        1.39 mW
=================================  ==================  =========

Every tree buffer was ``sg13g2_buf_16``, the root buffer. The tree builder
uses its root buffer for each subtree's root, its inner levels and the
delay buffers of its latency balancing. About 1,000 of the delay buffers
sit above the clock gates, where they run with the line idle, and a chain
of 28 of them (2.9 ns) led to the ungated registers.

Run r39 builds the tree on r37's placement with the flow of commit eabc850
and one change: the buffer list is ``sg13g2_buf_4`` and ``sg13g2_buf_8``,
with ``sg13g2_buf_4`` as the leaf buffer. The root buffer stayed
``sg13g2_buf_16``, so the subtree roots, inner levels and delay buffers
were still that cell (4,151 inner, 858 roots, 953 delay buffers). The free
and gated parts of the tree were compared vectorless at the typical corner
with placement parasitics, which read 30.2 mW for the free part of r24's
tree against 32.8 mW from its SAIF.

=======================================  ===============  ===============
Clock tree stage, r37 placement          r37 tree         r39 tree
=======================================  ===============  ===============
free part of the tree (to the gates)     33.03 mW         24.51 mW
gated part                               42.54 mW         41.82 mW
clock gates and copies                   3.60 mW          3.59 mW
setup WNS / TNS, after hold repair       -3.78 / -1,924   -2.99 / -1,527
hold WNS, fast corner                    0.015 ns         -0.017 ns
core-clock skew, slow, placement RC      0.479 ns         0.556 ns
hold buffers                             6,241            6,017
=======================================  ===============  ===============

Both trees insert about 6.8 ns at the slow corner. The worst setup path of
r37's tree, from ``u_update.capture_index`` to
``u_syndrome_ram3.nonzero_count``, carries eight hold buffers (about 5 ns).
The hold repair put them there because at the fast corner the ungated
``u_retire.count_delta`` is clocked at 2.90 ns and ``nonzero_count`` at
3.76 ns, behind its gate, while at the slow corner the balance holds every
sink within 0.45 ns. The chains of delay buffers scale with the corner
unlike the wire-heavy branches, so the fast corner's spread is wider, and
the hold repair, which may break setup, fills it.

The next full run (r40) takes the root buffer down to ``sg13g2_buf_8``, so
that the delay buffers and inner levels follow, besides the buffer list of
this run. The hold repair's cost on setup is not solved by that.
