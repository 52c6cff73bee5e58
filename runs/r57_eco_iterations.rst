r57 ECO rounds with nine router iterations
==========================================

r54 routed ECO 2 with two router iterations on ECO 1's round, which had
one, and left 5,486 violations, against the base's 3,329. r57 made both
rounds again on r46's routed database with router iterations 0 to 8, on 8
threads::

    make eco1-layout eco1-gds eco2-patch eco2-layout eco2-gds \
      ECO_BASE_BUILD=build/r46 ECO1_LAYOUT=build/eco1_r57 \
      ECO2_LAYOUT=build/eco2_r57 ECO_ROUTE_ITERATIONS=8 FLOW_THREADS=8

The edits are those of r49: ECO 1 adds 47 cells and removes 69, ECO 2 adds
59 and removes 9, and neither moves an instance. A first try with
iterations 0 to 14 was stopped in its eleventh iteration, since the
tenth alone had taken 25 minutes for four fewer violations (3,081 to
3,077). The router's counts by iteration:

=========  ======  ======  ======  ======  ======  ======  ======  ======  ======
round      0       1       2       3       4       5       6       7       8
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======
ECO 1      11,559  4,263   4,036   3,389   3,194   3,159   3,104   3,089   3,081
ECO 2      10,120  3,994   3,783   3,154   3,107   3,083   3,040   3,031   3,012
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======

Each round took about 35 minutes. Both end below the base's 3,329,
because the rip-up iterations work over the whole block and mend some of
the base's own violations too.

Sign-off
--------

Both revisions were signed off in full with ``--record``, one after the
other (``-D build=build/eco1_r57`` or ``build/eco2_r57``, ``-D
base=build/r46``):

=============================  ===============  ===============  ===============
                               base (r46)       ECO 1 (r57)      ECO 2 (r57)
=============================  ===============  ===============  ===============
setup WNS, slow (ns)           -4.72            -35.82           -35.98
setup endpoints failing        4,537            4,820            4,850
recovery, slow (ns)            -1.59            -1.57            -2.49
hold, slow / fast (ns)         -0.64 / -0.19    -0.66 / -0.23    -0.68 / -0.23
pins over slew, slow           2,161            2,222            2,235
routing marks / shorted nets   3,483 / 1,037    3,241 / 924      3,175 / 909
LVS shorts                     37               23               21
DRC marks, main rules          234              173              161
antenna nets                   811              806              811
=============================  ===============  ===============  ===============

Each run passes 23 checks (bench, coverage, mutants, equiv, frozen,
goals, gatesim, placement, grid, power and ir among them) and misses
routing, antenna, drc, lvs, slack, clocks and electrical. ECO 2's run
ends SIGNOFF OPEN with every miss on the pending list. ECO 1's run ended
SIGNOFF FAIL, because the list had no rows for that revision yet, and
now has them. In both, as in the base, the electrical check also finds
325 ports with no buffer between port and logic.

The router no longer sets the ECO revisions apart from the base. Setup
does: the worst path still runs through ECO 1's cells in the retire stage,
as in r54::

    fail setup/func/slow_1p08V_125C: -35.816 ns (at least 0),
    u_window.u_retire.pair_3[10]$_DFF_P_/Q to
    u_window.u_retire.decided_count[2]$_DFF_PN0_/D

The patch takes its cells at the sizes of the revision's synthesis, and
the ECO stage places each at the mean of the cells it connects to. ECO 1's
``eco1_133365`` (a nand3_1) sits in the island's channel at y = 1,172 um
and drives ``eco1_136771`` at y = 529 um in bank 2's channel, so its net
runs round two macro rows, and ``eco1_133366`` (an inv_1) drives 559 fF
with a 9.7 ns slew. A first trial of an electrical repair held to the
edit's own cells and nets, with placement parasitics before the route,
found no violation at all, because the Steiner estimate crosses the
macros that the routed wire has to go round.

The ECO stage now repairs after its incremental global route, with the
global route's parasitics: every net that the edit left alone is held,
repair_design sizes and buffers the edit's nets, and repair_timing sizes
the edit's own cells on the worst paths (setup, 1% of the failing
endpoints, three passes), with every older cell held. The resized and new
cells are legalized with the others locked, and the incremental global
route runs again before the next round. A trial of ECO 1 on r46 with two
such rounds and one router iteration (``build/eco1_t2``) read, with the
global route's parasitics:

======================  ==========  ==================  ==================
                        edit        after round 1       after round 2
======================  ==========  ==================  ==================
setup WNS, slow (ns)    -22.02      -10.78              -7.86
worst slew (ns)         6.72        3.99                3.33
======================  ==========  ==================  ==================

It added 5 buffers (52 cells in all, against 47), resized 14 cells, and
3 older cells moved in legalization after the repair resized them. The
router's first iteration found 11,242 violations, against 11,559 without
the repair. The stage now runs three rounds. The routed rounds and the
sign-off of both revisions have to be made again with it.
