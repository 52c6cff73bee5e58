===========================
Mariner-RXFEC ECO revisions
===========================

Two functional changes came after the netlist freeze, and both revisions are
delivered. ECO 1 rejects a decoder result that flips a bit of a codeword
already decided with a zero syndrome. Each change is made by a script on the
base's routed database, so the frozen RTL, its scripts and its documents stay
as they are and ``make`` still rebuilds the base. The RTL, bench and document
changes of a revision are kept as a patch that ``make`` applies to a copy of
the sources under ``build/``.

=========  =================  ==========================  =======================
Revision   Patches            Copy                        Sign-off configuration
=========  =================  ==========================  =======================
ECO 1      ``eco1``           ``build/eco1/src``          ``rxfec_eco1``
=========  =================  ==========================  =======================

Each ECO may add at most 150 cells and move at most 1% of the instances, and
new flip-flops join existing clock leaves and scan chains.

Building a revision
===================

The targets copy ``rtl/``, ``tb/``, ``model/``, ``doc/`` and ``design.json``,
apply the patches in order and point the copy's ``design.json`` at the copied
files, so that the sign-off judges the copy.

========================  ========================================================
Target                    What it does
========================  ========================================================
``make eco1-src``         the patched copy
``make eco1-bench``       ``signoff run`` of the revision's configuration with
                          ``--only lock,design,bench``, into ``build/so_eco1``
``make eco1-synth``       the flow's synthesis of the copy into ``build/eco1``
``make eco1-cells``       the cells of that synthesis against the base's, in total
                          and by module
``make eco1``             the bench and the cell count
========================  ========================================================

The base synthesis (``build/rxfec/1_synth.v``) is made only when it is
missing. Note that the mapping of a module whose RTL is unchanged can differ
by a few dozen cells from the base, because it depends on the order in which
Yosys meets the design's names, so the cost of a change is read from the
changed modules.

ECO 1: decided-flip reject
==========================

The base counts, in ``DECIDED_FLIPS``, every committed flip whose crossing
codeword was decided with a zero syndrome, and still commits the result. In
ECO 1 such a result is dropped whole. The retire stage already reads every
crossing word before it writes any and forwards decoder 0's write-back of
word r into decoder 1's crossing of the same word, so the rule is one more
term in the commit decision of stage 3. A crossing word whose decided bit is
set and whose syndrome is zero marks its result, and a marked result does not
commit. Decoder 1's crossing into word r of the out set sees decoder 0's
write-back only when decoder 0 commits, so decoder 1's decision now waits for
decoder 0's in the same cycle. The counter keeps its term, so it counts the
flips that cause a reject.

At the ports and registers:

==========================  ===============================  ==================================
Item                        Base                             ECO 1
==========================  ===============================  ==================================
result with a flip into a   commits                          dropped whole, nothing written
decided, zero codeword
``DECIDED_FLIPS``           committed flips into such        flips into such codewords, in
                            codewords                        results that no other rule drops
``DROPPED_RESULTS``         the base's drop rules            also every rejected result
``CORRECTED_BITS``          flips committed                  the same (fewer, since rejected
                                                             results flip nothing)
==========================  ===============================  ==================================

The rule makes the miscorrection floor worse, not better (specification,
section Design input BER). The testbench's workload runs still read out every
block clean with ECO 1.

The ``patterns`` run covers the change with its decided-flip pattern. Decoder
0 decides row 100 with a zero syndrome, and decoder 1 then miscorrects column
101 into bit (100, 101) and two clean rows. In the base that result commits,
the rows undo it and the pattern ends with 30 committed flips and 2 decided
flips. In ECO 1 the miscorrection is rejected and the rows correct column 101
alone:

==================  ==========  ==========
Register            Base        ECO 1
==================  ==========  ==========
``CORRECTED_BITS``  50          44
``DECIDED_FLIPS``   2           1
==================  ==========  ==========

The reference model gives the same counts for this pattern with and without
its ``--reject-decided`` option (the model's test of the bench pattern), and
the block reads out clean in both. The patched bench fails on the base RTL
with ``CORRECTED_BITS`` at 50 and ``DECIDED_FLIPS`` at 2.

The synthesis of the ECO 1 copy has 95,879 cells against 95,857 in the base.
The retire stage, the only changed module, went from 10,205 to 10,178 cells,
because the reject reuses the zero checks of the crossing words that the
nonzero count already needs, and the base's separate checks of the forwarded
words are gone. The other 49 cells are the mapping noise of two unchanged
modules (column pass and decoder 1). No flip-flop is added. The layout ECO
adds the decision terms by hand: the decided term of each of the six crossing
words, a zero check of decoder 0's kept syndrome for the forwarded word, and
the OR and AND into each lane's commit, about 40 cells.

Sign-off
========

Each revision has its own configuration with the same locked limits, the
base's tables and a ``[frozen]`` table whose start is the base's routed
database (``build/rxfec/6_final.odb``). Its goals bound ``cells_added`` at 150
and ``cells_moved`` at 1,496, which is 1% of the 149,648 instances of the
base's routed database of run r24 (149,632 standard cells and 16 macros,
without its 439,424 fillers).

=============  ============================================================
Kept           Why
=============  ============================================================
ports          no port is added or removed
pins,          the ECO moves no pin shape and no pin along its edge
pin_order
outline        the die and core stay
clock_tree     ECO 1 adds no flip-flop, so the tree keeps its sinks
=============  ============================================================

Placement is not kept, because the added cells need room and the cells that
move for it are bounded by the ``cells_moved`` goal instead.
