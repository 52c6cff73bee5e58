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
