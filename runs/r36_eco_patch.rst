r36 ECO patches that prove, within the cell budget
==================================================

Run r36 derives both layout ECOs again on the routed database of r24
(``build/r24a``), with the same three netlists and stimulus as r27. In r27
ECO 1 failed the equivalence proof at ``decided_count[2]``, ECO 2 failed it
at the 32 bits of ``hit_table``, and the two together added 186 cells from
the base against the goal of 150. All three are fixed by changes to
``eco/cone_patch.py`` and to the revisions' variables in
``eco/eco_layout.mk``. The RTL, the base flow and the ECO script are as
they were.

Edit-only rounds
----------------

The sign-off's equivalence check exports the netlist from
``$build/6_final.odb`` and compares it with ``$build/1_synth.v``. It reads
no wire, so the edit-only stage (``make ecoN-edit``, ``ECO_ROUTE=0``), which
writes the database with the new cells legalized and the touched wires
removed, serves it as well as a routed round does. An edit-only round takes
11 to 14 minutes on four threads, against 52 for the routed round below,
so we iterated on edit-only databases. Their fill is removed, which the
frozen check does not count (``cells_removed`` is the patches' own 67 and
9).

ECO 1
-----

``decided_count[2]`` changes only with four decided flips in one cycle,
which the stimulus never produced, so the register is now forced in ECO 1
(``ECO1_FORCE``) and no longer in ECO 2. Its whole cone costs 2 cells,
because it reuses the gates already copied for bits 0 and 1, and it frees
64 more cells of the base's adder. That round (124 cells added) passed the
proof.

Most of the remaining cells were revision gates copied for nets that the
base's mapping does not keep: the hit select of the in-flight table, the
address compares of the second-cycle writes, and the zero checks of
``hold_a`` and of the kept syndrome. Many of these are one gate away from
nets that the database has. When a revision net has no database net of the
same signature, the derivation now looks for a two-input gate on database
nets that gives it: an XOR or XNOR of two nets, or an AND, NAND, OR, NOR or
one of the inverted-input forms of two literals that each cover the target
and together leave nothing else. The search is limited to the fan-in of the
changed endpoints and to at most 400 literals, so a derivation still takes
3 minutes. Like every other match, the gate is taken on its signature alone,
so the proof is the judge. With seven such gates the patch falls from 124
to 63 cells:

::

    eco1: 212 changed endpoints, 63 cells added, 67 cells removed, 9 pins rewired
      _061641_ takes the function of _059887_: 1
      _059325_ takes the function of _059597_: 22
      _059390_ takes the function of _059979_: 17
      u_window.u_retire.decided_count\[0\] D takes its whole cone, _058326_: 12
      u_window.u_retire.decided_count\[1\] D takes its whole cone, _058327_: 9
      u_window.u_retire.decided_count\[2\] D takes its whole cone, _058325_: 2

The first three points (40 cells) are the commit decisions with the reject
term, and the last three (23 cells) are the counter bits. The hit select,
the address compares and the kept syndrome's zero check now come from
resubstituted gates. The largest copy left is the decided and zero check of
the upper ``hold_a`` word (bits 63 to 32, 13 cells), for which the base
keeps no net that one more gate would complete.

ECO 2
-----

The in-flight table's next state differs between the ECO 1 and ECO 2
syntheses only when ``clean_stop`` is set, both nonzero counts are zero (or
their lanes off), an issue would fire, the entry is set and the issue index
selects it. Over 32,768 patterns 22 of the 32 bits differ, each in 1 to 6
patterns. In r27 the greedy choice patched another net of the issue
logic, which agreed with the revision on those few patterns, and left the
table on the old request. A trial stimulus with two more biases (every bit
of a bus 0, or every bit 1, in a block) showed 20 bits instead of 22, so
more patterns alone would not settle it.

In the database the table's cone reaches the named net
``u_window.issue_request``, which drives a single inverter into the issue
fire term. The derivation now takes nets by name (``--point``, from
``ECO2_POINTS``). Such a net takes the revision's function of the same name
before the greedy search, which then starts from the patched values. With
the request patched, only the ``CONTROL`` read-back of the new bit is left:

::

    eco2: 53 changed endpoints, 39 cells added, 9 cells removed, 2 pins rewired
      u_window.issue_request takes the function of u_window.issue_request: 32
      _015672_ takes the function of _015672_: 7

The 32 cells hold the new register and the stop term with the in set's
count select and zero check. The register joins the clock leaf and chain of
r27:

::

    u_regs.clean_stop$_DFFE_PN0P_ joins clock leaf clknet_leaf_112_clk_core_regs at 26 um from u_regs.decode_enable$_DFFE_PN1P_

Routed round of ECO 1
---------------------

The final ECO 1 list was routed by ``make eco1-layout`` with one router
pass (``ECO_ROUTE_ITERATIONS=0``) and no antenna repair, in 52 minutes on
four threads:

::

    cells added: 63
    cells removed: 67
    instances moved: 0 (0.000%)
    nets rerouted: 173
    open input pins: 0 before the edit, 0 after
    [INFO DRT-0199]   Number of violations = 21847.
    [INFO ANT-0002] Found 881 net violations.

The largest legalization move of a new cell is 315 um. The violations are
again those of the base's unfinished route (19,627 after its four trial
passes, and 23,800 after r27's first pass). ECO 2 was then derived from
this database's netlist, which gave the same edit list as from the
edit-only one, and made as an edit-only round on it.

Results
-------

Our comparison (``make ecoN-check``) finds no endpoint different in any
of the databases over 4 x 8,192 patterns. The sign-off's runs, the first
two on the edit-only databases and the last two on the routed ECO 1 and
the ECO 2 edit on it:

::

    signoff run signoff/rxfec_eco1.toml --only equiv -D build=build/eco1_layout -D base=build/r24a --out build/so_eco1_edit -j 4
    FAIL  equiv        6 of 7 items passed, 61 s
            fail pending/*: nothing fails under the pending row rxfec_eco1:equiv: remove the row

    signoff run signoff/rxfec_eco2.toml --only equiv,frozen,goals -D build=build/eco2_layout -D base=build/r24a --out build/so_eco2_edit -j 4
    FAIL  equiv        6 of 7 items passed, 154 s
            fail pending/*: nothing fails under the pending row rxfec_eco2:equiv: remove the row
    PASS  frozen       4 of 4 items passed, 361 s
    OPEN  goals        2 of 5 items passed, 0 s

    signoff run signoff/rxfec_eco1.toml --only equiv,frozen,goals -D build=build/eco1_layout -D base=build/r24a --out build/so_eco1_route -j 4
    FAIL  equiv        6 of 7 items passed, 173 s
            fail pending/*: nothing fails under the pending row rxfec_eco1:equiv: remove the row
    PASS  frozen       5 of 5 items passed, 355 s
    ERROR goals        2 of 5 items passed, 0 s

    signoff run signoff/rxfec_eco2.toml --only equiv,frozen,goals -D build=build/eco2_layout -D base=build/r24a --out build/so_eco2_final -j 4
    FAIL  equiv        6 of 7 items passed, 141 s
            fail pending/*: nothing fails under the pending row rxfec_eco2:equiv: remove the row
    PASS  frozen       4 of 4 items passed, 287 s
    OPEN  goals        2 of 5 items passed, 0 s

Every proof item passes in all of them (ports, 176 outputs, 18,948 and
18,949 registers' next states, clocks and resets, 4,680 macro inputs). The
one failing item is the pending list's, whose rows for the two proofs no
longer cover a failure. The goals give ``cells_added`` 63 for ECO 1 and 102
from the base for ECO 2 (at most 150), and ``cells_moved`` 0 for both. The
three bench figures of the goals are not measured by a run limited to these
checks. The ECO 2 configuration has a pending row for its goals, so they
are open there, and the ECO 1 configuration has none, so they are an error.
The ECO 1 frozen check also keeps the clock tree.

The first edit-only ECO 1 round used the derivation's list from before the
resubstituted gates were named after their nets. The committed derivation
gives the same list with other cell names, and that list is the routed one.

======================  ==================  ==================  ==================  ==================
Figure                  ECO 1, r27          ECO 1, r36          ECO 2, r27          ECO 2, r36
======================  ==================  ==================  ==================  ==================
changed endpoints       211                 212                 54                  53
cells added             122                 63                  64 (186 from base)  39 (102 from base)
cells removed           49                  67                  76                  9
instances moved         0                   0                   0                   0
round                   routed, 2 passes    routed, 1 pass      routed, 1 pass      edit only
router violations       20,287              21,847              22,112              not routed
equivalence proof       fails on one bit    passes              fails on 32 bits    passes
======================  ==================  ==================  ==================  ==================

Open
----

* ECO 2 was not routed, and its GDS was not written. ECO 1 was routed in
  one pass without antenna repair, so its routing and antenna checks would
  fail as in r24, and its GDS was not written either. The layout, deck and
  timing checks, the gate-level runs and the scan shift simulation of the
  new register's chain were not run for either revision.
* The pending rows ``rxfec_eco1:equiv`` and ``rxfec_eco2:equiv`` no longer
  cover a failure, and the ``cells_added`` reason of ``rxfec_eco2:goals``
  is out of date. The bench figures of the goals are still not measured.
* A named point is a hint from the designer, and the derivation still
  decides on simulation alone which other endpoints change. An endpoint
  whose change needs several rare conditions at once is found only by the
  proof, as both of r27's were.
* Counting the resubstitutions in the greedy search's cost estimate might
  choose other patch points. It was not tried.
