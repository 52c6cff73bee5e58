r27 Layout ECOs on the routed database
======================================

Run r27 applies the two functional revisions to the routed database of r24
(``build/r24a/6_final.odb``), ECO 1 to the base and ECO 2 to the result, each
as a script on that database. The RTL, bench and sign-off configuration of
each revision are those of the ECO document.

The stage
---------

A revision's patch is derived by ``eco/cone_patch.py`` from three flat
netlists: the synthesis that the database implements, the revision's
synthesis, and the Verilog written from the database. Every net of the three
is simulated with the same random stimulus, 512 blocks of 64 patterns, keyed
by the names that survive synthesis and layout (ports, register outputs,
macro outputs). Each bus takes its own bias in each block (from 1/16 to
15/16), so that wide zero checks and rare enables are exercised. An endpoint
(register data or reset, clock-gate enable, macro input, output) is changed
when its signature differs between the two syntheses.

The patch is then chosen greedily on the database. A candidate is a
database net that takes the function of a revision net, a gate that gains an
AND or OR term with a revision net already taken, or a gate input that moves
onto such a net. Each candidate is simulated through the database's fanout,
and the one that puts right the most changed endpoints per added cell, and
breaks none, is taken. The revision's gates for the chosen nets are copied
back to the first nets that already exist in the database with the same
function (never from a net that the substituted net reaches, to avoid a
loop). Endpoints that are still wrong take their whole cone, and database
gates, buffers and ties that then drive nothing are removed. A new register
becomes the scan twin of its synthesized cell and is placed after the
register nearest by name with the same clock and reset, on that register's
chain and on the nearest leaf of the same clock with room under the
library's fanout limit of 8.

``flow/lib/eco.tcl`` applies the edit list in one OpenROAD session: read the
start database, remove fill, ``global_route -start_incremental``, the edit,
new cells placed at the mean of their neighbours and legalized with every
other cell locked, ``odb::dbWire_destroy`` on every touched net,
``global_route -end_incremental``, the detailed route, fill and
``global_connect``. It counts the cells added and moved against the start
and fails when the edit leaves an input pin open.

``eco/check_patch.py`` compares the written netlist with the revision's
synthesis over eight other seeds of 8,192 patterns, endpoint by endpoint,
with ``scan_en`` and ``test_mode`` at 0. It is our quick check ahead of the
sign-off's equivalence proof. On the unpatched base database against the ECO
1 synthesis it reports 204 endpoints different, and on the first ECO 1 patch
(below) 164.

======================  =====================================================
Target                  What it does
======================  =====================================================
``make eco1-patch``     the edit list ``build/eco1_layout/edit.tcl`` and its
                        report
``make eco1-edit``      the edit and legalization without routing
``make eco1-layout``    the whole round, into ``build/eco1_layout``
``make eco1-check``     the comparison of ``6_final.v`` with the synthesis
``make eco1-equiv``     ``signoff run`` of the revision's configuration with
                        ``--only equiv``
``make eco1-gds``       the GDS rule of the Makefile on the round's DEF
``make eco2-...``       the same for ECO 2, from ``build/eco1_layout``
======================  =====================================================

ECO 1
-----

The revision's synthesis differs from the base's at 211 endpoints: 83
registers of the retire stage (its commit, crossing-word and count state),
two registers of syndrome memory 3 and 126 inputs of the four syndrome
memories. Three nets of the database take new functions and two counter bits
take their whole cones:

::

    eco1: 211 changed endpoints, 122 cells added, 49 cells removed, 8 pins rewired
      _061641_ takes the function of _059887_: 2
      _059325_ takes the function of _059597_: 67
      _059390_ takes the function of _059979_: 33
      u_window.u_retire.decided_count\[0\] D takes its whole cone, _058326_: 11
      u_window.u_retire.decided_count\[1\] D takes its whole cone, _058327_: 9

Most of the copied cells are the revision's zero checks of the crossing
words (15 nor4 and 6 nand4 among them) and the hit select, since the base's
mapping merged its own zero checks into the count logic and keeps no net
with their function. A first patch, derived from 8,192 patterns, found only
97 changed endpoints and took 78 cells, but the comparison over other seeds
left 164 endpoints wrong, so the stimulus was widened to 32,768 patterns.

The round ran the router for two passes (``-droute_end_iter 1``) without
antenna repair:

::

    cells added: 122
    cells removed: 49
    instances moved: 0 (0.000%)
    nets rerouted: 181
    open input pins: 0 before the edit, 0 after
    [INFO DRT-0199]   Number of violations = 23800.
    [INFO DRT-0199]   Number of violations = 20287.
    [INFO ANT-0002] Found 878 net violations.

The 122 new cells were legalized in one diamond move each (largest
displacement 314 um) and no base instance moved. The router's first pass
took 14 minutes on four threads and the second 12, and the round took 68
minutes with the database's load. The violations are those of the base's
unfinished route (19,627 after its four trial passes) as the router counts
them again, and the antenna count is the base's 877 and one more.

Our comparison of ``6_final.v`` with the revision finds no endpoint
different over 4 x 8,192 patterns. The sign-off's proof
(``make eco1-equiv``, 185 s) does not pass:

::

    FAIL  equiv        5 of 6 items passed, 185 s
            fail registers: 1 of 18948 registers' next states differ from the
            synthesised netlist: u_window.u_retire.decided_count[2]

Bit 2 of the decided-flip count changes only with four decided flips in one
cycle, which no pattern reached, so the patch left the base's adder on that
bit. The stage now takes such a register by name (``--force``) and gives it
its whole cone, built from gates that also feed other endpoints. The ECO 1
database was not made again in this session, so it keeps the fault, and
ECO 2 carries the fix. The GDS was written by ``make eco1-gds`` (216 MB),
with the 16 missing bit-cell pieces of the SRAM kit as its only errors, as
in r24.

ECO 2
-----

ECO 2 is derived from the ECO 1 synthesis and the ECO 1 database, with
``decided_count[2]`` forced. The revision differs at 53 endpoints: the
decoders' root gate (``u_decoder_clock_gate``, 12 gate copies after the
tree) and the retire stage's issue gate, nine scheduler registers, 29 of
the retire stage, ``u_regs.clean_stop`` and the syndrome memories' enables.

::

    eco2: 54 changed endpoints, 64 cells added, 76 cells removed, 7 pins rewired
      _063764_ takes the function of _063107_: 36
      _058078_ takes the function of _058168_: 1
      u_window.decoder_clock_enable takes the function of u_window.decoder_clock_enable: 3
      _015672_ takes the function of _015672_: 7
      u_window.u_retire.decided_count\[2\] D takes its whole cone, _058366_: 17

The first point is the issue request with the clean stop, whose 36 cells
are mostly the select of the in set's nonzero count, as the ECO document
estimated. The new register is an ``sg13g2_sdfrbpq_1`` after
``u_regs.decode_enable`` on its chain (before ``u_regs.irq_status[0]``),
with that register's scan enable, and on its clock leaf:

::

    u_regs.clean_stop$_DFFE_PN0P_ joins clock leaf clknet_leaf_112_clk_core_regs at 26 um from u_regs.decode_enable$_DFFE_PN1P_

The forced counter bit replaces 76 cells of the base's adder with 17 of
the revision's, so the round removes more cells than it adds. The router
ran one pass:

::

    cells added: 64
    cells removed: 76
    instances moved: 0 (0.000%)
    nets rerouted: 198
    open input pins: 0 before the edit, 0 after
    [INFO DRT-0199]   Number of violations = 22112.
    [INFO ANT-0002] Found 882 net violations.

Our comparison finds no endpoint different over 4 x 8,192 patterns.

The sign-off's proof and the frozen and goal checks were run on the ECO 2
database (``signoff run signoff/rxfec_eco2.toml --only equiv,frozen,goals
-D build=build/eco2_layout -D base=build/r24a``):

::

    PASS  frozen       4 of 4 items passed, 412 s
    FAIL  equiv        5 of 6 items passed, 448 s
            fail registers: 32 of 18949 registers' next states differ from the
            synthesised netlist: u_window.u_retire.hit_table[0], ... and 27 more
    FAIL  goals        1 of 5 items passed, 0 s
            fail cells_added: 186 (at most 150)

``decided_count[2]`` now proves, and ``cells_moved`` is 0 (the goal's
only pass). The three bench figures of the goals were not measured by a
run limited to these checks. All 32 failing registers are the retire
stage's in-flight table (``hit_table``), which is set when a codeword is
issued. With ``clean_stop`` set and both nonzero counts zero the revision
issues nothing, and the patterns rarely reached two zero 10-bit counts
together, so the table's next state looked unchanged and kept the base's
issue term. Forcing them as the counter bit was gives each its own copy
of the issue logic, 305 cells in a trial derivation, so the fix must move
the table's shared issue term instead. No such round was made.

======================  ==================  ==================
Figure                  ECO 1               ECO 2
======================  ==================  ==================
changed endpoints       211                 54
cells added             122                 64 (186 from base)
cells removed           49                  76
instances moved         0                   0
nets rerouted           181                 181 + 198
router passes           2                   1
router violations       20,287              22,112
antenna nets            878                 882
equivalence proof       fails on one bit    fails on 32 bits
GDS                     written             written
======================  ==================  ==================


Open
----

The following is open or was not run:

* The ``cells_added`` goal of 150 counts both revisions from the base, and
  they add 186 cells (122 and 64). ECO 1 alone is within it. Its patch
  copies the revision's zero checks of the crossing words because the base
  has no net with their function, where the ECO document estimated about
  20 cells by hand. A patch that builds them from the base's partial
  checks (two-input resubstitution) was tried and took too long to finish.
* The ECO 1 database fails the proof on ``decided_count[2]`` and was not
  made again. The fix is in the ECO 2 round.
* The ECO 2 database fails the proof on the 32 bits of ``hit_table``, and
  forcing them costs 305 cells. The patch must reach the table's issue term
  before ECO 2 is routed again.
* The stimulus decides which endpoints count as changed, so an endpoint
  whose change needs several rare conditions at once is missed until the
  proof finds it. Both misses in this run were of that kind.
* Both rounds ran the router for at most two passes and without antenna
  repair, so the routing, antenna, LVS and DRC checks would fail as in r24.
  Timing, the other layout checks, the gate-level runs and the full
  sign-off of either revision were not run, and neither was the project's
  scan shift simulation of the new register's chain.
* The stage's check for input pins left open did not meet a bad edit in
  this run.
