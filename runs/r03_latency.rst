r03 West-to-east latency
========================

Every bench run measures a constant latency of 73,344 to 73,361 ns, against
the specification's limit of 73,150 ns. Three block periods are 73,134 ns with
the bench's 11.95 ns rx clock, so the design is about 22 core cycles over.

::

    frames 9, locks 1, latency 73344.0 to 73354.0 ns, worst 73354.0 ns
    BENCH FAIL: latency 73351.60 ns of frame 2 word 0 is over 73150 ns

Cause
-----

A word of block i-2 leaves 15 cycles after the same word of block i+1 reaches
the block input, because the in/out bank changes role only 7 cycles after word
0 of the new block (the previous block's last half tiles are still being
written) and word 0's overhead pieces can be read only after that. The FIFO
and framer add 6 to 7 cycles and the output register one more. Reading out
ahead cannot help while the read-out waits for the role change.

Fix under way
-------------

The bank that becomes the in/out bank is the older bank of the ending period,
whose corrections stop with the last decoder issue. Stopping issue early
enough to drain its write buffers lets its read-out start some 25 to 30 words
before the block boundary, while the input still writes the tail of the
current block into the other bank. The read-out then runs ahead of the input
by a fixed number of words, which takes the latency under three periods.

Result
------

The read-out of a block now starts one cycle after the input reaches word
2024 of the incoming block (16 words before its end), on a read-ahead port
into the bank that becomes the in/out bank. The writes of the ending block
keep the in/out port, so the two never share a slot. The issue stop moved
from cycle 2,310 to 2,190 of the period, which leaves 210 cycles for the
write buffers to drain before the first read-ahead at cycle 2,411, and an
assertion holds the bank's write-back idle while it is read ahead. Four
iterations still complete in every period at the design BER.

=========================  ====================  ====================
Figure                     Before                After
=========================  ====================  ====================
Latency, workload run      73,344 to 73,361 ns   73,083 to 73,099 ns
Iterations per block       4                     4
Issue stop                 cycle 2,310           cycle 2,190
Write queue peak           11 of 14              5 of 14
Bench runs failing         9 of 9                2 of 9
=========================  ====================  ====================

The two runs that still fail do so on decoding, not on latency (signoff
pending list).
