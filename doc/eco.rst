===========================
Mariner-RXFEC ECO revisions
===========================

Two functional changes came after the netlist freeze. ECO 1 rejects a decoder
result that flips a bit of a codeword already decided with a zero syndrome.
ECO 2 adds a register bit that stops the decoders' clock while every syndrome
of the window is zero. ECO 2 is made on top of ECO 1, and the ECO 2 revision,
with both changes, is delivered beside the base. Each change is made by a
script on the base's routed database, so the frozen RTL, its scripts and its
documents stay as they are and ``make`` still rebuilds the base. The RTL,
bench and document changes of a revision are kept as a patch that ``make``
applies to a copy of the sources under ``build/``.

=========  ====================  ==================  ======================
Revision   Patches               Copy                Sign-off configuration
=========  ====================  ==================  ======================
ECO 1      ``eco1``              ``build/eco1/src``  ``rxfec_eco1``
ECO 2      ``eco1``, ``eco2``    ``build/eco2/src``  ``rxfec_eco2``
=========  ====================  ==================  ======================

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
``make eco2-...``         the same for ECO 2, in ``build/eco2`` and
                          ``build/so_eco2``
``make eco``              both revisions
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
commit. A flip that is kept reads no crossing word, so a result whose flips
are all kept is never rejected. Decoder 1's crossing into word r of the out set sees decoder 0's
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
section Design input BER). When a miscorrecting column codeword commits
first, it is decided with a zero syndrome, and the row decoder's repair is
the result that is rejected. The reference model's search of the design
input BER (``make eco1-design-ber``, the same 20 blocks and seeds 1 to 3)
gives 5.0e-4 for ECO 1 against 1.0e-3 for the base:

==========  =============================  =============================
Input BER   Base, blocks with errors       ECO 1, blocks with errors
            (wrong bits)                   (wrong bits)
==========  =============================  =============================
5.0e-4      0                              0
7.5e-4      0                              1 (7)
1.0e-3      0                              3 (15)
==========  =============================  =============================

The testbench's two workload runs at 1.0e-3 still read out every block clean
with ECO 1, but another seed can leave a wrong bit there, which the workload
run does not allow.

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

The reference model gives the same counts for this pattern, without its
``--reject-decided`` option for the base and with it for ECO 1, and the block
reads out clean in both (the model's test of the bench pattern). The patched
bench fails on the base RTL with ``CORRECTED_BITS`` at 50 and
``DECIDED_FLIPS`` at 2.

ECO 1 adds no flip-flop. Its cost is given with that of ECO 2 (section Cost).

ECO 2: decoder clock stop
=========================

In the base the scheduler runs four passes in every block period, and the
decoders' root gate is open while a pass runs, even when every syndrome of
the window is zero and no codeword is decoded. ECO 2 adds ``clean_stop``, bit
2 of ``CONTROL``, which was free. The register port already holds bits 3 to 0
of every write, so no port bit is added.

With ``clean_stop`` set, the scheduler issues no read while the out set and
the in set both have a zero count of nonzero syndromes. A set that is not
decoded (a block that was never received or was dropped) does not count. The
syndrome memories keep these counts for the uncorrectable status already, so
the term is a select and zero check of the in set's count beside the existing
ones of the out set's. With no issue request the retire stage's front end
empties in about seven cycles, its busy term falls, and the decoders' root
gate (``u_decoder_clock_gate`` in the window unit) closes. The gate's enable
is the front end's busy term, which now takes the issue request with the stop
applied. Its test enable is untouched (``scan_en | test_mode``).

Once a pass has started, only commits change the counts of the out and in
sets, so a window that is clean stays clean for the rest of its period. A
pass that stopped resumes where it stopped, as with ``decode_enable`` low. At
the next period start the roles rotate, and a new in set that holds errors
starts the decoders again with the first pass, which waits for the set's last
row update as in the base. The decoders then run until the window is clean.
With ``clean_stop`` clear the revision behaves as the base.

The bit saves the decoders' clock on a running line without errors. It does
not change the idle power share, which is measured with the line idle, when
the window has been flushed and the decoders' gate is closed in the base too.

==========================  ===============================  ==================================
Item                        ``clean_stop`` clear (and base)  ``clean_stop`` set
==========================  ===============================  ==================================
``CONTROL`` bit 2           reads 0                          reads 1
decoders' clock             runs while a pass runs, about    stops once the window is clean
                            2,040 of 2,438 cycles a period   and the pipeline is empty
``ITERATIONS`` bits 3:0     4 on a clean line                passes that ran to their end, 0
                                                             on a clean line
``ITERATIONS`` bits 11:8    fewest of those                  fewest of those, 0 once a period
                                                             stopped early
corrections, output,        unchanged                        unchanged
other counters
==========================  ===============================  ==================================

The ``clean`` run covers the bit. After its own checks it sets ``clean_stop``
and reads ``ITERATIONS`` shortly after each period start, from the read-out
of the block two before the one whose set it shows. Row 130 of block 10 holds
four errors, which its row codeword only detects, so set 10 stays nonzero
while block 11 is received, and its columns correct them in the first pass
of the next period.

================================================  ====================
Period                                            ``ITERATIONS`` 3:0
================================================  ====================
clean window, bit set                             0
in set 10 with the row of four errors             4
out set 10, the columns clear the row             0
clean window, bit cleared                         4
================================================  ====================

``CORRECTED_BITS`` reads 4 after the third of these periods, and block 10
reads out corrected. The reference model with its ``--clean-stop`` option
gives the same passes for these periods (the model's test of the clean stop). The case fails on the ECO 1 RTL, where ``CONTROL`` reads
1 after the write of 5 and ``ITERATIONS`` reads 4 in every period, and on a
copy whose stop looks at the out set alone, where the period with the row of
four errors reads 0. The other runs write ``CONTROL`` with bit 2 clear, and
their reset checks now cover bit 2.

Timing
======

ECO 1 puts the crossing words' zero checks in front of the commit decision,
which drives the syndrome memories' write enables and addresses and the
in-flight marks in the same cycle. In the base the decision did not wait for
the read data. We timed the synthesis of each copy with OpenSTA at the slow
corner, with ideal clocks and wires, 5% late derate and 0.3 ns uncertainty,
against the base's synthesis:

================================================  ======  ======  ======
Worst path, from a flip-flop to                   Base    ECO 1   ECO 2
================================================  ======  ======  ======
a syndrome memory's ``A_WEN``, arrival (ns)       5.74    7.92    7.92
the same, slack (ns)                              3.22    1.04    1.04
the in-flight marks (``hit_table``), slack (ns)   2.35    1.15    1.15
the count change (``count_delta``), slack (ns)    2.90    1.29    1.29
================================================  ======  ======  ======

ECO 2 leaves these paths as they are, and its stop term adds 0.07 ns to the
issue path, which keeps over 5 ns of slack. The placed paths of the retire
stage have not been timed with the change, so about 2.2 ns less slack on the
commit path is a risk that the layout ECO must check first, beside the
base's own setup misses.

Most of the loss is the 32-bit select of each crossing word in front of its
zero check. We tried checking the three read slots' words before the select
instead, so that the decision waits for a one-bit select. That gave 1.77 ns
of slack at ``A_WEN``, 1.85 ns at the in-flight marks and 1.87 ns at the
count change, but it needs six zero checks of its own where the patch reuses
the count's checks (the retire stage synthesized to 10,222 cells against
10,178). We keep the smaller form in the patch. The faster one is the
fallback if the placed commit path fails, and we estimate that it costs
about 70 more cells in the layout ECO.

Cost
====

The flow's synthesis of each copy against the base's, by module:

========================  ========  ==========  ==========  ===============
Module                    Base      ECO 1 copy  ECO 2 copy  RTL changed by
========================  ========  ==========  ==========  ===============
``rxfec_retire``          10,205    10,178      10,178      ECO 1
``rxfec_scheduler``       474       474         525         ECO 2
``rxfec_regs``            1,734     1,734       1,704       ECO 2
decoder 1                 4,646     4,671       4,743       none
``rxfec_column_pass``     5,670     5,694       5,694       none
whole block               95,857    95,879      95,972
flip-flops                18,948    18,948      18,949
========================  ========  ==========  ==========  ===============

Decoder 1 and the column pass have the same RTL in all three, and still move
by up to 97 cells, so these counts do not measure the changes. We estimate the
cells that the layout ECO adds from the logic itself. ECO 1 needs the decided
term of each of the six crossing words, which reuses the zero checks that the
base already makes for the count and on the forwarded word, the OR and AND
into each lane's commit, and the diagonal term of decoder 1 on the new
decision of decoder 0, about 20 cells. ECO 2 needs the flip-flop with its
write select, one term of the read select, the 10-bit select of the in set's
count with its zero check and the stop term, about 45 cells. Together that is
about 65 cells against the 150 of the ``cells_added`` goal, which the frozen
check counts on the ECO database itself.

Sign-off
========

Each revision has its own configuration with the same locked limits, the
base's tables and a ``[frozen]`` table whose start is the base's routed
database (``build/rxfec/6_final.odb``). Its goals bound ``cells_added`` at 150
and ``cells_moved`` at 1,496, which is 1% of the 149,648 instances of the
base's routed database of run r24 (149,632 standard cells and 16 macros,
without its 439,424 fillers). The ECO 2 database holds both changes, so its
``cells_added`` counts both against the same 150.

=============  ============================================================
Kept           Why
=============  ============================================================
ports          no port is added or removed
pins,          the ECO moves no pin shape and no pin along its edge
pin_order
outline        the die and core stay
clock_tree     ECO 1 only: it adds no flip-flop, so the tree keeps its sinks
=============  ============================================================

Placement is not kept, because the added cells need room and the cells that
move for it are bounded by the ``cells_moved`` goal instead. ECO 2's
flip-flop (``u_regs.clean_stop``, with its reset to 0) joins the ungated
``clk_core`` leaf of the register file, next to ``u_regs.decode_enable``, and
the core domain's scan chain there, so the clock tree gains one sink.

Note that the synthesis of the ECO 2 copy has 95,623 logic cells by the size
check (r57), against its bound of 96,000, so the mapping noise above leaves little room
for a later change.

The revisions' sign-off so far:

====================  ==========================  ==========================
Check                 ECO 1                       ECO 2
====================  ==========================  ==========================
lock, design          pass                        pass
bench                 12 of 12 runs pass          12 of 12 runs pass
run time              33.8 s (base 33.8 s)        32.8 s (base 31.5 s)
coverage              pass                        pass
mutants               28 of 30 and 17 of 20       28 of 30 and 17 of 20
                      caught (pass)               caught (pass)
size                  95,501 logic cells (pass)   95,623 logic cells (pass)
early, on the copy's  lock, sdc, constrained and  lock, sdc, constrained and
synthesis             exceptions pass             exceptions pass
gatesim               24 of 24 pass on the        24 of 24 pass on the
                      synthesis and on r57's      synthesis and on r57's
                      routed netlist              routed netlist
equiv, frozen, on     pass, 47 cells added,       pass, 106 cells added
r46's routed base     none moved                  with ECO 1's, none moved
goals                 pass: 47 cells, 4           pass: 106 cells, 4
                      iterations, 10,710 Mb/s,    iterations, 10,710 Mb/s,
                      73,099 ns                   73,099 ns
layout and deck       on r57's routed round:      on r57's routed round:
checks                structure, crossings,       structure, crossings,
                      placement, grid, macros,    placement, grid, macros,
                      power, ir pass; routing     power, ir pass; routing
                      (3,241 marks), antenna,     (3,175 marks), antenna,
                      lvs (23), drc (173) open    lvs (21), drc (161) open
timing checks         rtl, corners, sdc,          rtl, corners, sdc,
                      constrained, exceptions     constrained, exceptions
                      pass; slack (-35.82 ns),    pass; slack (-35.98 ns),
                      electrical, clocks open     electrical, clocks open
====================  ==========================  ==========================

The run times are the sums over the twelve runs, four at a time, each measured
next to the base's bench on the same machine. In the sign-off's own bench
check, with the machine loaded by other runs, they came to 36.7 s for ECO 1
and 39.7 s and 46.7 s for ECO 2, so the 40 s of all runs together leave little
room on a busy machine.

Every row from equiv down comes from the full sign-off run of each
revision's routed round of run r57, made on r46's routed base with router
iterations 0 to 8. ECO 1's own cells, placed at their synthesis sizes,
set the worst setup path in both revisions. The ECO stage has since
gained a repair of the edit's own nets with global-route parasitics, and
the rounds have not yet been made again with it.
Note also that the frozen start, ``build/rxfec/6_final.odb``, is
made by ``make route`` in the flow's own build folder. The routed database of
run r24 lies in another folder and is given with ``-D base=FOLDER``.

One survivor of the ECO 1 mutants (the result queue's ``stored`` stuck at 1
in its head load) is the mutant that the base's run proved equivalent. Its
proof did not finish in time on the loaded machine, and in the ECO 2 run it
was proved again. The other survivors are those of the base, which the
verification document explains (section Mutants without an effect at the
ports). The ECO 2 draw holds ``clean_stop`` stuck at 0, which the ``clean``
run catches.
