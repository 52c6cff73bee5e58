r49 The ECO revisions on r46's routed database
==============================================

The layout ECOs were last made on r24's routed database (r27, r36), which
no longer exists, and the base has changed since (synthesis with every
register kept, the tree, the repairs and the floorplan). Run r49 derives
both patches again from the three syntheses against r46's final netlist
and applies them to r46's routed database with ``flow/lib/eco.tcl``, on
four threads (``make ecoN-patch ecoN-edit ecoN-layout
ECO_BASE_BUILD=build/r46``). The RTL patches, ``eco/cone_patch.py`` and
the revisions' variables are as in r36.

Edits
-----

========================  ==========  ==========
                          ECO 1       ECO 2
========================  ==========  ==========
changed endpoints         212         53
cells added               47          59
cells removed             69          9
instances moved           0           0
nets whose wires go       134         75
========================  ==========  ==========

Both together add 106 cells to the base against the goal of 150 (r36 on
r24: 102), and move no instance. ECO 1's own cells go into the retire
stage and the syndrome memories' write ports, as before.

The sign-off run of each revision limited to lock, equiv, frozen and goals
(``-D build=build/eco1_layout -D base=build/r46``) gives:

::

    PASS  equiv        6 of 6 items passed, 83 s
    PASS  frozen       5 of 5 items passed, 156 s
    ERROR goals        2 of 5 items passed, 0 s

ECO 2's run, on the database that holds both edits, passes equiv (6 of 6)
and frozen (4 of 4), with ``cells_added`` 106 and ``cells_moved`` 0, and
its goals stay open for the same three bench figures.

The goals that fail are the three bench figures, which a run limited to
these checks does not measure; ``cells_added`` (47) and ``cells_moved``
(0) pass.

Routed rounds
-------------

The routed round (``make eco1-layout``) did not finish on r46.

The first attempt stopped in the router's first pass, 17 minutes in:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(310.32, 350.15) end=(310.08, 351.96), layer Metal2 on net net22878
    ...
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2400, 2822.82) end=(2332.8, 2823.66), layer Metal4 on net out_data[106]
    Error: eco.tcl, 277 DRT-1010

All 85 wires it named end at a macro's pin edge (82) or at the die edge
(3), where the pins lie off the router's grid. The database holds them as
orthogonal steps (for ``net22878``: a 0.24 um jog, then a segment with an
extension onto the pin), so the router misreads its own wires when it
reads them back, which is OpenROAD issue 3385. Commit f50a176 therefore
removes the wires of every net on an SRAM pin or a port before the router
runs again on a routed database (6,073 nets on r46), in the ECO stage and
in the route repair stage.

The second attempt passed that point, but the router's first pass counted
810,322 violations at 30% of the block, against 94,323 for r46's whole
first pass from scratch, and it was stopped. Its base was the first
final database of r46, whose wires had lost the router's patches
(``rxfec:routing`` in the pending list, fixed in commit 9f8341b), and the
6,073 nets without wires lie in the crowded pin rows. Which of the two
gave the count was not found.

The ECO revisions were then made again as edits only on r46's second final
database, which keeps the patches (the figures above).

A third routed round of ECO 1, on that database and with 8 threads
(``make eco1-layout ECO1_LAYOUT=build/eco1_route``), finished in 17
minutes. With the off-grid wires removed and the patches kept, the
router's one pass ends at

::

    [INFO DRT-0199]   Number of violations = 11559.
    [INFO ANT-0002] Found 808 net violations.

against the base's 3,329, so the 810,322 of the second attempt came from
the base that had lost its patches. One pass (``ECO_ROUTE_ITERATIONS=0``)
leaves the violations of the 6,073 rerouted nets in the crowded pin rows.
A sign-off run of the routed ECO 1 limited to lock, equiv, frozen, goals,
routing, lvs and antenna (``-D build=build/eco1_route -D base=build/r46``)
passes equiv (6 of 6) and frozen (5 of 5). Its routing check finds 8,024
rule marks (2,582 Metal4, 1,908 Metal5, 1,199 Metal2 and 823 Metal3
shorts, 1,478 spacing marks) and 2,990 shorted nets, against the base's
3,483 and 1,037, and its antenna check 808 nets. LVS finds 634 shorts (the base: 37), so
the revision needs more router passes than the one that the ECO stage
gives it.

ECO 2 was not routed.
