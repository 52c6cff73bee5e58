r15 Framer lock one frame late
==============================

The ``offsets`` run of the top-level testbench resets the block once for each
of the 128 bit offsets and waits for ``lock_gained``. At one or two offsets the
lock came with the third FAS after the reset instead of the second, although
the first FAS was complete on the line and error free. The bench accepted
this, because the specification gave no time to lock:

::

    test offsets, seed 1, slip 61, BER 1.00e-03, rx phase 0.526 ns
    bit offset 68 locked at the third FAS
    1 of 128 bit offsets locked only at the third FAS

Cause
-----

We ran the ``offsets`` run with a copy of the framer that prints every head
match of the search, every confirmed candidate and every candidate check.
At offset 68 the window of the first FAS matched ``F6F6`` at offset 60, whose
32-bit compare failed, and the real FAS at 68 was only found one frame later:

::

    search head offset 60 tail 0
    search head offset 33 tail 0
    search head offset 94 tail 0
    search head offset 68 tail 1
    confirm offset 68 later 2
    candidate check exact 1 errors 0

The FAS starts with three F6 bytes, so ``F6F6`` repeats every 8 bits. When the
byte before the FAS is F6, the head matches 8 bits below the FAS, and the
search takes the lowest match. The byte before the FAS is the last byte of the
previous frame's FEC area, scrambled, so this happens at about 1 in 256 FAS at
offsets of 8 and above, and never at offsets 0 to 7. A random ``F6F6`` further
up the word adds 2^-16 for each lower offset. The average over the offsets is
0.44%, one FAS in about 230.

Seeds 1 to 17 of the ``offsets`` run gave 10 late locks in 2,176 offsets
(0.46%). Nine had ``F6F6`` exactly 8 bits below the FAS in the first window,
and one (seed 12, offset 84) had a random match at offset 5. No late lock had
any other cause.

Decision
--------

This is the behaviour that the specification describes (section Framer): the
lowest 16-bit match is taken, and a false match below the FAS costs one frame.
It is not a fault, and the RTL is unchanged. The specification put the rate at
about one window in a thousand, which missed the 8-bit repeat of the FAS head
and was four times too low. Its section Lock time now gives the rate and the
bound: ``lock_gained`` within 50 ``clk_rx`` cycles after word 0 of the second
FAS searched, plus one frame for every FAS searched whose window holds
``F6F6`` at a lower offset.

Checks
------

The ``offsets`` run now builds the framer's window of the first FAS from its
own line words and finds the lowest ``F6F6`` in it. A lock at the third FAS
must come exactly when that match lies below the FAS, and a late lock must
not come before the third FAS. The framer unit bench has a second run
(``framer_head``) with F6 before the first FAS searched after the loss of
lock, which must re-lock at frame 15 instead of 14.

Both checks were run once on a broken framer each:

=================================================  ==========================================
Framer                                             Result
=================================================  ==========================================
first confirmed candidate after a reset dropped    ``offsets`` fails at offset 0 and on
                                                   (the old bench failed only at offset 75,
                                                   after accepting 75 late locks)
head and tail matched together (48-bit search)     ``offsets`` fails at offset 68 with the
                                                   lock at the second FAS, ``framer_head``
                                                   fails on the re-lock frame
=================================================  ==========================================

Results
-------

=========================  ======================  ======================
Run                        Before                  After
=========================  ======================  ======================
``offsets``                pass, 1 late lock       pass, 1 late lock
                           unexplained             predicted (offset 60)
other bench runs           pass                    pass
iterations per block       4                       4
line rate                  10,710.4 Mb/s           10,710.4 Mb/s
latency                    73,099.4 ns             73,099.4 ns
=========================  ======================  ======================

What is not checked
-------------------

The bench predicts only the first FAS window. A line whose second window also
held a lower ``F6F6`` (about 1 in 50,000 offsets) would lock at the fourth
FAS and fail on the run's limit of three. The lock time after a loss of
signal or a loss of frame is covered by the unit bench for the loss of frame
only. The 50-cycle margin of the bound is the bench's limit and was not
measured more closely.
