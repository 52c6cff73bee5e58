r61 Repairs found at the ports
==============================

Driving the block's ports showed eight faults of the RTL and the
constraints: a block still arriving taken as complete at a flywheel start,
with an unbounded output write queue and a flush timer that could miss its
cycle; the late rows of a completed block lost to a loss in the period-start
cycle; one MFAS bit error aborting the window; blocks flushed after a loss of
signal leaving 27 cycles late; three passes in some periods at the design
load; ``rst_rx_n`` and ``rst_axi_n`` reaching other domains' registers
asynchronously as data, and ``rst_core_n`` clearing the register port's
readies between ``clk_axi`` edges; and no stated tolerance for the arrival of
``clk_axi`` against ``clk_core``. The repairs were made in the RTL, the
constraints and the documents, and the design is to be laid out again
(r62). The specification and the interface give the rules that hold now.

Each fault has a phase of the top-level testbench or an own check that
failed before the repair and passes after it. The bench phases were run on
the RTL of commit 4620024 (before) and on the merged repairs (after):

======================================  =====================================  ==========================
Phase or check                          Before                                 After
======================================  =====================================  ==========================
``+test=workload ... +short +timer``    2,002 failures: block 18 never read    pass
(pauses and late falls)                 out, cut blocks read out, garbage
                                        after the re-lock, a hang at the
                                        fall from word 1,800
``+test=resets +reset_edge``            block 29 marked uncorrectable, 1 bit   pass, discarded up to core
(rx reset at the period start)          wrong, status 0111                     cycle 12, kept from 13
``+test=clean +slip=127 +mfas``         a flush before any loss, a frozen      pass
(MFAS bit errors)                       block without a loss of lock
``+test=los +flush_latency``            73,370.55 ns against 73,094.80 ns      pass, 73,078 to 73,098.5 ns
``+test=load +iterations``              ITERATIONS 3 in one period             pass, 4 in every period
``make reset-check``                    162 findings (rst_rx_n 145,            no finding
                                        rst_axi_n 11, rst_core_n 6)
``make axi-phase-check``                0.300 and 0.050 ns where 0.800 and     pass
                                        0.550 ns are needed
======================================  =====================================  ==========================

The write-back's limits at load were found in scratch runs: the late
crossing queue was full for 155 to 181 cycles of a failing period, since
the column pass's own updates went ahead of it, and with packed errors the
newest flip buffer filled with one macro's tile rows while the other macros
sat idle (78 to 112 stall cycles a period against a budget of about 101).
Late crossings now go first unless the pass is urgent, the buffer takes a
result with one free entry per tile-row group, and neighbouring tile rows
lie in the two macros of a pair. Scratch runs on 12 seeds of each load read
four passes in every period, with 11 cycles of margin in the worst packed
period. A harder packing of our own (three errors in every row and column
of a 48 x 48 square) still loses a pass in 2 of 12 runs.

The flow's synthesis moved from 95,503 to 95,244 logic cells (commit
d002f29): the framer's MFAS path saved 267, and the other repairs together
moved the count by less than the synthesis noise of about 100 cells between
runs.

What was not run on the repaired RTL: gate-level simulation, coverage and
mutants before this record (the CI run of the landing gives them), and no
layout. The latency of blocks read out after a late frame A, or after a
loss that reaches the core late in a block, rose to at most 73,570 ns,
which the interface states as an exception to the 73,150 ns limit.
