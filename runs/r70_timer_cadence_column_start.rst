r70 Read-out timer cadence and the column pass's start
======================================================

Driving the ports of the RTL of commit 189e027 showed two faults left after
r61's repairs. The blocks that the period timer read out after a fall late
in a block, a fall past word 2,024 or a pause past the flywheel point left
up to 73,552 ns after their input, over the specification's 73,150 ns,
because a read-out started at ``period_start`` whenever neither the
stream's mark nor the flush timer's mark had come, and the flush period
that the flywheel started ran 16 cycles behind the lock's grid. And with
errors packed into a 48 x 48 region and a 32-row check band, some periods
ran three passes: the column pass started at ``period_start`` and outran
decoder 1's first pass, so each newest flip of that pass into a strip
already read needed a late crossing through the one build-set update port,
the four-entry late queue filled and held decoder 1's results, and
``flip_space`` fell for up to 234 cycles.

The read-out timer now marks cycle 2,409 of every period, in flush or not,
and the output starts a read-out from it when the line has stopped or the
incoming block is too far behind for its own mark, so every read-out comes
one block period after the previous one. The column pass now waits until
cycle 672, after the first pass of any four-pass period has committed, the
late queue shrinks from 4 to 2 entries and the newest flip buffer grows
from 10 to 11 (the specification derives all three). The cells fell from
95,244 to 95,204 in the flow's synthesis (r69).

===========================================  =============================  ==========================
Phase                                        Before (189e027's RTL)         After
===========================================  =============================  ==========================
``los +flush_latency``, falls at words       73,383.4, 73,543.4, 73,263.4   pass, at most 73,109.25 ns
1,788, 1,828 and 2,028, 45-cycle pause       and 73,549.5 ns (allowed
                                             73,074.75 to 73,124.80 ns)
``load +iterations``, clustered phase        ITERATIONS 0x303 in three of   pass, 0 of 52 reads below
                                             four periods, DROPPED_RESULTS  four passes
                                             245 against 280
``workload ... +short +timer``, pauses       blocks 21 and 22 at 73,388 to  pass
that start a new window                      73,403 ns (allowed to 73,124.8)
===========================================  =============================  ==========================

In scratch sweeps of the repaired RTL, flushed blocks left at 73,088 to
73,123 ns over 189 fall words from 38 to 2,039, and four passes fitted in
all 204 full-window periods of 12 seeds of the clustered pattern, with the
fourth pass starting by cycle 1,637 against the limit of 1,680 (1,667 in a
constructed worst case of rows that each hit three strips).

Still open: the words received before a gap in ``rx_valid`` shorter than
256 cycles that the window goes on through leave later by up to the gap
(73,356 ns for 21 cycles), because the output paces its words by the
line's own word arrivals. Not run: gate-level runs of the repaired RTL.
