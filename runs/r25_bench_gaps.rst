r25 Bench gaps: older merges, the urgent pass and the survivors
===============================================================

The mutant check of the current RTL leaves five survivors, and mutants of
r20 showed three paths that no run of the top-level testbench reaches: a
word refused by the check gearbox, an urgent column pass and a merge into
entry 3 of the older flip buffer. We went through each of them against the
specification. Two of the paths can be reached with a legal line, and the
new run ``load`` reaches both and checks them at the ports. The third path
and the five survivors change nothing that the ports show under legal
stimulus, so they stay as they are.

Load run
--------

The run sends an error-free line with two directed blocks and locks at
block 1.

Block 4 carries a merge pattern. Row 200 has errors in columns 70, 300, 350
and 400, and row 218 in columns 50, 60, 200 and 201, so both rows fail in
their in-set period. In the next period decoder 1 clears columns 50, 60 and
70 early. At index 200 decoder 0 flips the three late errors of row 200,
which take entries 0 to 2 of the older buffer, and decoder 1 flips bit
(218, 200), which takes entry 3. Rows 200 and 218 share macro 2, so entry 3
waits behind the other three, and decoder 1's flip of (218, 201) one cycle
later lands in the same tile row and merges into it. The run requires
block 4 to read out clean, ``CORRECTED_BITS`` to grow by exactly 8 and
``DROPPED_RESULTS`` to stay.

Block 7 holds three errors in each of rows 0 to 399, in columns r, r + 170
and r + 340 (mod 510), so no column holds more than three. In its in-set
period decoder 1 sends three newest flips a row, and four consecutive rows
share a macro, so the newest write-back runs in one macro at a time and
keeps the bank busy. The pass loses its cycles to the write-back until the
slack runs out at cycle 1,500, and it is urgent up to its last read at
cycle 2,030, 18 cycles before its deadline. The rows not reached by the
issue stop are finished in the next period. The run requires blocks 7 and
8 to read out clean and unflagged, ``CORRECTED_BITS`` to grow by exactly
1,200 and ``DECIDED_FLIPS`` to stay at zero.

The cycles come from a copy of the RTL with displays added, kept under
``build/`` and never committed:

::

    PROBE  older merge into entry 3 at 150295000
    PROBE pass last read 2030 urgent from 1500 min slack -24 at 220775000

The number of rows is set by what a broken pass shows. With 300 rows the
pass is urgent as well, but a pass that is never urgent still reads its
last tile at cycle 2,199 (cycle 2,351 with 340 rows), early enough for the
build set, and every check passes. With 380, 400, 450 and 509 rows a pass
without urgency is cut at the period end, and the next set is decoded from
wrong column syndromes. We took 400.

Each fault below was applied by hand to a scratch copy of the RTL and the
run repeated with the RTL assertions off, since the mutants carry none:

===========================================  =====================================================
RTL copy                                     ``load`` run
===========================================  =====================================================
as committed                                 ``BENCH PASS``, 97 results dropped over block 7
entry 3 of the older buffer overwrites its   ``frame 8 (block 4, status 0001): 1 words differ``
mask when a flip merges into it
pass never urgent                            ``block 7 (1200 errors) marked uncorrectable``,
                                             blocks 8 and 9 marked as well, ``CORRECTED_BITS
                                             grew by 1237 over the heavy block, expected 1200``
===========================================  =====================================================

Check gearbox
-------------

At the line rate the check gearbox never refuses a word, so its wait
register is never loaded. The words reach the block input as 2,040 in
2,438 cycles, and a cycle model of the two gearboxes (not committed)
fills the check ring at most exactly, never by a word more. The instrumented copy counted no refused check word at 60
phases of ``clk_rx`` (seeds 1 to 60 of the ``clean`` run), against about
ten refused information words a block. With ``clk_rx`` at 11.6 ns, 3%
faster than the interface allows, it refused 2 check words, and at 11.5 ns
7, both at one of three phases. The path is therefore reached only by a
line out of its specification, and no run was added for it. Coverage shows
the same, because ``rxfec_syndrome.sv:296``, the check wait register, is
one of the four lines not reached.

Survivors
---------

================================================  ==========================================================
Survivor                                          Why no run can see it
================================================  ==========================================================
14, bank 2, macro 1: ``enable`` stuck at 1 in     The macro still takes ``enable`` on its own enable pin,
``enable & ~write``                               so it reads and writes as before and holds its output
                                                  while idle. Only the capture flops load more often, and
                                                  they reload the word of the last read.
30, ``scan_en`` stuck at 0 in                     It differs only with ``scan_en`` high and ``test_mode``
``scan_en | test_mode``                           low. Functional mode holds both low and the shift mode
                                                  both high.
96, retire stage: the terms of ``front_busy``     The decoders are clocked while their pipeline is empty.
stuck at 1                                        Every valid bit on that clock is zero then and stays
                                                  zero, so the data registers take values that no stage
                                                  ever uses.
97, information gearbox: ``take`` stuck at 1 in   The control registers are clocked only on a reset,
the idle branch                                   flush, take or pop, and no pop is granted while the
                                                  gearbox is idle. In that branch the clock therefore runs
                                                  only when ``take`` is high, so the condition is always
                                                  true where it is read. Coverage never sees its else.
102, output: ``starting`` stuck at 1 in           An extra pop needs a row word other than 0 while no
``information_pop``                               emission runs. An emission ends only after its word
                                                  2,039, which leaves the row word at 0, and the reset
                                                  clears it, so the row word is 0 whenever it is idle.
================================================  ==========================================================

Result
------

``signoff run signoff/rxfec.toml --only lock,design,bench,mutants,coverage``:

::

    PASS  bench        17 of 17 items passed, 133 s
    PASS  coverage     3 of 3 items passed, 193 s
    PASS  mutants      2 of 2 items passed, 467 s
            all: 28 of 30 caught (2 others proved equivalent)
            control: 17 of 20 caught (1 others proved equivalent)
    SIGNOFF PARTIAL rxfec (not signed off): 5 passed; not run: gatesim, size, ...

==============================  ========================  ========================
Item                            Before                    After
==============================  ========================  ========================
bench runs                      11                        12
run time, sum of the runs       32.4 s                    32.7 s (``load`` 2.1 s)
lines covered                   99.80%                    99.81% (2,089 of 2,093)
branches covered                99.54%                    99.55% (877 of 881)
mutants caught, all             28 of 30                  28 of 30
mutants caught, control         17 of 20                  17 of 20
merges into older entry 3       none                      1 (``load``)
urgent column passes            none                      1 (``load``)
refused check words             none                      none
==============================  ========================  ========================

The survivors are the same five, since none of them can be caught at the
ports.

Not checked
-----------

The ``load`` run has not been run on a gate netlist. The test plan of the
verification document does not list it yet, and its table of mutants
without an effect gives another reason for survivor 97 than the clock gate
above.
