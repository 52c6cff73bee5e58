r05 The burst and axi bench runs
================================

Two of the nine top-level bench runs failed on the RTL of r03:

::

    [171830000] BENCH FAIL: block 4 (261 errors) marked uncorrectable
    [184010000] BENCH FAIL: frame 8 (block 4, status 0011): 2 words differ, first word 275: ...
    [342480000] BENCH FAIL: block 11 (30 errors) marked uncorrectable
    [354650000] BENCH FAIL: frame 22 (block 11, status 0011): 23 words differ, first word 13: ...
    [683875000] BENCH FAIL: no clear met an uncorrectable event

We took the received words of every block from the bench, ran them through
the reference model's window from the same first block after lock, and
compared the model's blocks bit by bit with the words that the RTL sent out.
All three failures come from the bench's expectations. The RTL decodes as the
model does and follows the specification, so no RTL was changed.

Burst run, block 4
------------------

Block 4 leaves two wrong bits, not one: row 65, column 154 (word 275 of frame
8) and row 144, column 189 (word 595). Neither bit had a line error. The model
leaves exactly these two bits in block 4 and also marks it uncorrectable.

The cause is the burst in block 5, not the error floor at the design BER.
Columns 154 and 189 of block 4 are decoded in the set of block 5, together
with rows 154 and 189 of block 5, which hold 11 and 241 burst errors. In every
iteration decoder 1 miscorrects column 154 into rows 65 and 461 of block 4,
the row decoder repairs both bits, and the column decoder repeats the flip.
Row 461 comes after column 154 in the walk, so that bit ends right. Row 65
comes first, so the wrong bit is read out, and the same happens for column
189 and row 144. When the 128 burst words of block 5 are sent clean, the
model reads block 4 out clean.

The bench allows the burst block and the two blocks after it to be
uncorrectable. The block before the burst is exposed as well, because its
columns share codewords with the burst block's rows (specification, Staircase).
The RTL and the model agree on every status and on every bit of blocks 2 to 9
except one bit in block 6, which may be uncorrectable. The burst's flip load
left 3 passes in that block's last period, while the model always runs 4.

Axi run, block 11
-----------------

Block 11 is three blocks after the last block sent with ``decode_enable``
low, and decodes as usual. Its own set was clean at the end of its in-set
period. At that point the bench had raised the line to a BER of 2e-2 from
block 12 on, for the event tests. In the next period the in set holds the
columns of block 11 and the rows of block 12, and decoder 1 miscorrected
into block 11 (427 older-block flips in that period in the model). The set of
block 11 ended with 31 nonzero rows. The model, with decoding never disabled,
leaves the same 33 wrong bits and the same status, so the disabled blocks
play no part in this. The RTL from before the early read-out fails on block
11 in the same way.

The bench allows a flag on the blocks from the first one at 2e-2, but not on
the block just before it.

Axi run, clear and event
------------------------

The bench predicts the next frame start as the last one plus a block
spacing, which it measures over the blocks seen so far:

::

    int blocks = int'((last - first) / (PeriodWords * RxPeriod) + 0.5);

A cast from real to integer already rounds to the nearest integer (IEEE 1800,
section 6.12.1), so the added 0.5 counts one block too many whenever the
measured span is even slightly longer than a whole number of periods. The
frame starts fall on core clock edges. Since the early read-out the span
has been 2 to 8 ns over the whole period count (for example 3.00025 periods),
so the bench divided n periods by n + 1 and predicted every start too early
by about one period over n + 1. In the first aimed trial that is about
6,100 ns, and in the tenth about 1,900 ns. Every clear then landed well before
the event and gave the low pulse that the bench accepts, so no clear ever met
an event. The counter clear sweep shows the same offset:

::

    UNCORRECTABLE_BLOCKS after counter_clear at edges '{'hffffffac, 'hffffffb6, ...} from the event

Those are -84 to -42 edges instead of -3 to 3. Before the early read-out the
span was a little under a whole period count (0.99967, 1.99975 periods and so
on), so the rounding mostly gave the right count, and with the RTL of that
time the aimed clear did meet the event. The event itself pulses
in the cycle that presents word 0 of the block, as the specification requires,
and irq rises 20 ns after that word.

Result
------

We repeated the runs with a copy of the bench that carries three changes. The
copy flags the block before the burst block, flags the last block before the
2e-2 line, and takes the cast without the added 0.5. All nine runs then pass.
The first aimed clear meets the event, and the counter clear sweep gives the
order that the interface specification requires:

::

    UNCORRECTABLE_BLOCKS after counter_clear at edges '{'hffffffff, 'h0, 'h1} from the event: '{'h1, 'h0, 'h0}
    BENCH PASS

=========================  ======================  ======================
Run                        Bench as committed      Bench with the changes
=========================  ======================  ======================
burst                      fail, block 4           pass
axi                        fail, block 11, clear   pass, clear met at the
                           never met               first trial
other seven runs           pass                    pass
iterations_per_block       4                       4
line_rate_mbps             10710.4                 10710.4
latency_ns                 73099.4                 73099.4
=========================  ======================  ======================

The specification's section Design input BER now states that a block depends
on the block after it. The bench, its test plan (burst row and readings of the
specification) and the pending list still need the corrections above, and the
two runs keep failing until they are made.
