r09 Loss of frame at a frame A
==============================

The ``frame`` run of the top-level bench loses the lock twice. The second loss
comes at word 0 of frame 40, a frame A, while block 17, the first block of the
second lock, is being read out. The first frame of the third lock then came
out with every word wrong, and block 17 came out a second time:

::

    [488785401] loss of signal, last complete block 19
    [635010000] lock 3: first block 24 (frame 48)
    [638060000] BENCH FAIL: frame 48 overhead word 255: expected 34adcf003db26f28bdfda0dcb8447388, seen 855df469234b654cca9f48bbab7a9e2d
    [647190000] BENCH FAIL: frame 48 (block 24, status 1000): 1018 words differ, first word 2: ...
    [647200000] BENCH FAIL: frame after 48 is 35, expected 49
    [647200000] BENCH FAIL: latency 219354.60 ns of frame 35 word 0 is over 73150 ns
    BENCH FAIL (12 failures)

A loss at a frame B (frames 41 and 43) passed, and every frame A tried (40,
42, 44, 46) failed the same way.

Cause
-----

With the window's period start delay of 8 cycles, the block input sends
``block_start`` one cycle after word 1019 of the frame B, before word 0 of the
frame A that starts the block (specification, Period timing). The output
turns its block parity with every ``block_start``, and the block input turns
its own parity, which tags every half tile, at word 0. When the lock is lost at
that word 0, the announced block never starts. The block input did not turn
its parity, so from then on the output expected the other parity. Every half
tile of the next lock was refused by the output's write queue, and the read-out
returned what the bank held from before.

The block input did mean to abort the announced block (``announced_lost``),
but in that cycle the previous block is still marked as being received and is
complete. The branch for a loss during reception came later in the same
process and cleared the abort again, so no ``block_abort`` went out either.
A loss at a frame B comes after word 0, where both parities have already
turned, so that case never showed it.

Fix
---

A lost announced block now counts as started. The block input turns its
parity as word 0 would have and keeps the abort, so ``block_abort`` follows
as for a block lost part way. The window was already flushing from the loss
itself, so its behaviour is the same. The specification was silent on this
case, and its section Period timing now states the rule.

With the abort alone and no parity turn, the run fails exactly as before, so
the parity is what mattered.

Results
-------

After the fix the run passes, and the second loss at frames 41 to 44 and 46
passes as well (``+second_loss``):

::

    [488785401] loss of signal, last complete block 19
    [635010000] lock 3: first block 23 (frame 46)
    frames 29, locks 3, latency 73082.8 to 73092.8 ns, worst 73100.3 ns
    BENCH PASS

=========================  ======================  ======================
Bench run                  Before                  After
=========================  ======================  ======================
``frame``                  12 failures             pass
other runs                 pass                    pass
iterations per block       4                       4
line rate                  10,710 Mb/s             10,710 Mb/s
worst latency              73,099 ns               73,099 ns
=========================  ======================  ======================

The unit benches (``make unit-test``) and the model tests pass unchanged. No
unit bench drives a loss between ``block_start`` and word 0, so this case is
covered by the top-level ``frame`` run only.
