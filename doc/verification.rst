==============================
Mariner-RXFEC verification
==============================

The top-level testbench ``rxfec_tb`` drives ``rxfec`` through its ports only and
checks everything that the ports show. It is written from the specification
and the interface specification, not from the RTL, so that a shared
misreading does not hide in both. It is made of two files:

========================  ======================================================
File                      Contents
========================  ======================================================
``tb/rxfec_tb_pkg.sv``    GF(2^10) tables, the generator polynomial, a decoder
                          for building patterns, the tile order of the two
                          sequences, the scrambler mask and the random streams
``tb/rxfec_tb.sv``        clocks, the line transmitter, the output monitor, the
                          AXI4-Lite master and its protocol checks, and the runs
========================  ======================================================

Transmitter
===========

The bench builds its own line, the way the transmit block would. At time zero
it computes the generator polynomial as the product of the minimal polynomials
of alpha, alpha^3 and alpha^5, and the syndrome contribution of every codeword
index. Each block is encoded row by row by polynomial division, with the
column of the previous block in front of the row, and the block before the
first one is all zero. The fill bits are zero.

The block's bits are then read out in tile order into the information and
check sequences, which fill the OPU payload and the FEC area of two frames.
The overhead words carry the FAS, an MFAS that counts up with an even value
on frame A, and random bytes that differ from frame to frame. The G.709
scrambler (all ones at the MFAS byte, FAS bytes left clear) is added to the
frame, and then the line errors. The frame stream is preceded by a number of
random words and shifted by a bit offset (0 to 127) across the 128-bit words,
so the design has to find the frame at any position.

Line errors are drawn per bit, after scrambling, in five kinds:

* random errors at a set BER, with geometric gaps between them (the MFAS byte
  is kept clean because an error in it at lock delays the lock by two frames),
* directed errors at a block, row and column, placed through the same tile
  order, and
* bursts, in which every bit of a range of the period is flipped with a
  probability of one half, and
* an exact number of wrong FAS bits in chosen frames, spread over the 48 bits
  and replacing any random errors there, and
* one wrong bit at the least significant bit of the MFAS byte (row 1, column 7)
  of chosen frames.

A run can also give each block a BER of its own, which takes the place of the
line BER for that block.

Because the scrambler is additive, the bench keeps for every word the clean
frame word and the error word, and the received word after descrambling is
their exclusive OR. A ring of 32 block periods holds them, with the
``clk_rx`` edge of the line word that holds the first bit of each frame word.

With ``rx_valid`` low the transmitter either runs on, so that the words of
those cycles are lost as in a gap or at a real loss of signal, or pauses. In
a pause no word is lost, and the line resumes with the word after the last
one sent.

``clk_core`` runs at ``+period_ns``, ``clk_axi`` toggles in the same time step
as every rising edge of ``clk_core``, and ``clk_rx`` runs at 11.95 ns with a
random phase.

Checks
======

The monitor samples the east edge at the falling edge of ``clk_core``. Every
``out_valid`` word must belong to a frame of exactly 1020 words that starts
with ``out_frame_start``. The first word of a frame identifies the
transmitted frame, and after that the frames must follow in order.

=========================  ===================================================
Item                       Expected
=========================  ===================================================
overhead words             the received word, descrambled, errors included
payload and FEC area       the clean word, or the received word in the frozen
                           block and in blocks sent with decoding disabled
``out_status[3]``          set on both frames of the first block of each lock,
                           which starts with a frame A, and nowhere else
``out_status[0]``          clear in frozen and undecoded blocks, otherwise set
                           exactly when the block had line errors
``out_status[1]``          clear, except in the two blocks after a frozen
                           block that had errors, in flushed blocks and in the
                           blocks that a run plans to fail
``out_status[2]``          clear before a loss of signal, set on frames that
                           start after it or after a period that the timer
                           started
frame B status             bits 0, 1 and 3 equal to those of frame A
latency                    at most 73,150 ns, and within two core cycles of
                           every other word of the lock, three where a frame
                           with the flush bit takes part
=========================  ===================================================

A block marked uncorrectable where that is allowed is not compared with the
clean data. The latency of a word runs from the ``clk_rx`` edge that took the
line word holding its first bit to the ``clk_core`` edge that presents it.
Frames read out with the flush bit are left out of the latency, except with
``+flush_latency``.

The words of a gap in ``rx_valid`` are missing, and the framer counts on
through it. Every later word of that frame position is therefore the line word
that many words further on, descrambled at its place in the output frame,
until the frame is found again. The monitor takes the expected word from there,
so frame order and overhead words are still checked exactly. The payload of
the block that holds the gap and of the blocks after it is not compared, and
the latency of the words received after the gap is only printed. At a nonzero
bit offset the word just before the gap takes its last bits from after it and
is skipped.

After a loss of signal the frames must continue in order up to frame B of the
last block that was complete, and the next frame must be the frozen first
frame of a new lock. A run that waits for the window to be flushed also
requires ``out_valid`` to stay low afterwards.

The register port is checked on every ``clk_axi`` edge: one request at a time,
no response without its request, responses held until taken, ``OKAY`` or
``SLVERR`` only, and every valid and ``irq`` low while the register port is in
reset. While ``rst_core_n`` is asserted ``irq`` must be low. The readies may
stay high up to the third ``clk_axi`` edge after ``rst_core_n`` falls, and
they must be low from the fourth edge up to the fifth edge after the later
release of ``rst_core_n`` and ``rst_axi_n``. A request taken up to that third
edge completes with its normal response, and a read returns the register's
value before the reset. A later request waits, and a request that is valid
from a release must be taken at exactly the sixth edge after it. When both
write readies are high before the fall, a write driven up to the third edge
is taken at once.

The core runs up to its 11th ``clk_core`` edge after the fall, so the words it
sends until then are checked as part of their frame, and a frame that the
reset cuts there may end early. From the 12th edge until the release
``out_valid`` must be low. When the fall comes within 0.5 ns before the first
edge of a clock, the count for that clock may start one edge later, as the
interface allows for a fall within a setup time. Nothing is judged before the
resets are first released, because a gate-level run starts from random state.

The counters ``BLOCKS`` and ``UNCORRECTABLE_BLOCKS`` are compared with the
bench's own count of blocks read out, and ``CORRECTED_BITS`` and
``DECIDED_FLIPS`` with the counts that the directed patterns must give.

The master drives and samples the port at falling edges of ``clk_axi``. A task
resumed on a rising edge can see the slave's new outputs in the simulator, so
this keeps every rising edge clear of races.

Test plan
=========

.. list-table::
   :header-rows: 1
   :widths: 14 30 34 22

   * - Run
     - Drives
     - Checks
     - Findings
   * - ``workload``
     - Frames at the design BER (``+ber``, 1.0e-3 by default) for eight block
       periods, then a loss of signal in the middle of a block.
     - Every check above. ``ITERATIONS`` and the figures, the power windows,
       the flush and an idle east edge. ``CORRECTED_BITS`` read at every block
       start never falls and covers every line error of the clean blocks
       read out.
     - DR-08, DR-17
   * - ``clean`` ``+slip=127`` ``+mfas``
     - Error-free frames at the highest bit offset, the first FAS in the word
       of the sixth ``clk_rx`` edge after the release. Then one wrong bit at
       the least significant bit of the MFAS byte of frame A of a block and of
       frame B of the block four later.
     - The lock at block 1, since that word is the first one taken. Exact
       passthrough, ``zeroing`` after reset, ``CORRECTED_BITS`` and
       ``DECIDED_FLIPS`` zero, ``ITERATIONS`` at four, ``STATUS`` and
       ``IRQ_STATUS``. ``ITERATIONS`` is read about every 0.5 us until the
       first frame leaves and must keep its reset value up to 1 us before it.
       Through the MFAS errors the window goes on: every block up to two
       after the second error leaves in order with status 0, and ``STATUS``
       stays locked.
     - DR-07, (block alignment)
   * - ``patterns``
     - Directed errors on a clean line: one, two and three errors in a row,
       the parity column, check columns, four errors that only the columns
       correct, a diagonal bit left for the older period, a pattern in which
       both decoders touch one codeword in consecutive cycles, two late
       crossings into one build-set word (block 9), five errors in row 509
       that decode onto the fill bit (block 11), and the residue block
       (block 14).
     - Data bit for bit, ``CORRECTED_BITS`` at 60, ``DECIDED_FLIPS`` at 2 and
       at least two ``DROPPED_RESULTS``. Over the fill block
       ``CORRECTED_BITS`` grows by 17 (with 12 single row errors) and
       ``DROPPED_RESULTS`` by 4, one drop in each iteration of the row's
       first period. Over the residue block ``CORRECTED_BITS`` grows by 480,
       and ``DROPPED_RESULTS`` and ``DECIDED_FLIPS`` stay.
     - DR-05, DR-06, DR-11
   * - ``load`` ``+iterations``
     - An error-free line with two directed blocks. Block 4 has four errors
       in each of rows 200 and 218, placed so that a flip merges into entry
       3 of the older flip buffer while it waits. Block 7 has three errors
       in each of rows 0 to 399, which keeps the newest bank busy until the
       column pass turns urgent (from about cycle 1,000 of its period).
       Then three loads of 12 blocks each: 275 errors a block with at most
       three in any codeword, 237 errors a block packed into the 3 x 3 tiles
       of rows 96 to 143 and columns 191 to 238 and into 31 of the rows 288
       to 319 of the check columns (three in every row and column of a
       region), and the design BER. Last, a loss of signal and a new lock
       with clustered errors in every block from the one before its first
       (section Clustered errors).
     - Block 4 reads out clean with ``CORRECTED_BITS`` grown by exactly 8 and
       ``DROPPED_RESULTS`` unchanged. Blocks 7 and 8 read out clean and
       unflagged, with ``CORRECTED_BITS`` grown by exactly 1,200 and
       ``DECIDED_FLIPS`` at zero. Under the three loads ``ITERATIONS`` bits
       3:0, read every 200 core cycles, show four passes every time, and
       every block leaves corrected. Under the clustered load
       ``DROPPED_RESULTS`` grows by eight times the results that set 0
       drops, bits 3:0 show four passes in the first four periods with a
       full window, bits 11:8 read 4 after them, and every block after the
       frozen one leaves exactly corrected.
     - (write-back, column pass, passes at load)
   * - ``burst``
     - A burst over 16 payload words at the design BER.
     - The block before the burst, the burst block and the next two may be
       uncorrectable, every later block is clean. ``UNCORRECTABLE_BLOCKS``,
       ``IRQ_STATUS``, ``irq`` and its clear.
     - DR-14 (second review case 1)
   * - ``resets`` ``+reset_edge``
     - All three resets at their minimum from a random state (16 core cycles
       for ``rst_core_n``, 8 cycles for the others), each reset alone in
       mid-traffic with a request at its release, a read and a write driven
       before each of the five ``clk_axi`` edges around a core reset at ten
       phases of the ``clk_axi`` period, a write whose address is taken at
       the second or third ``clk_axi`` edge after a core reset falls and whose
       data follows in the reset, from the release or two edges after the
       port takes requests again, each reset swept over
       eight cycles of a transfer, all three together in each of eight core
       cycles of a register write, and all three together in a running
       window. Then, on an error-free line, ``rst_rx_n`` for 9 ``clk_rx``
       cycles in the first words of a block, one lock for each core cycle
       from the 9th to the 20th after word 0 is put on the line (about words
       8 to 18).
     - Reset values, registers kept, the sixth-edge rule, the lost and the
       completed request, the flush after the rx reset and clean re-locks.
       The data of a write across a core reset is taken at the later of its
       own edge and the sixth edge after the release, the write gets exactly
       one ``OKAY`` response, and ``IRQ_ENABLE`` then holds the written value
       while every other register keeps its reset value. After each rx
       reset the second block before it leaves exactly as sent with status
       4, and the block before it either the same way or not at
       all. That block is discarded up to some point of the sweep and kept
       from there on. Each lock reads out three blocks before the next reset.
     - DR-01, DR-23, (late row updates)
   * - ``los`` ``+flush_latency`` ``+lost_words``
     - First lock on a frame B at the design BER, a loss of signal of more
       than three periods in the middle of a block, re-lock on a frame A.
       Then, on a line with 0 to 100 errors a block and at most three in any
       codeword, ``rx_valid`` falls for good at word 1,788 of a block, at a
       word drawn from 1,818 to 2,021 and at word 2,028 or 2,035, each after
       three blocks of a lock and each followed by a new lock. It then
       pauses for 45 cycles at word 1,000, and the gap phases follow on the
       new window.
     - The frozen block unflipped, recovery, the first block of each lock,
       the flush, ``STATUS``, ``IRQ_STATUS`` and ``irq``. The first lock and
       the re-lock open the window at the frame A after the frame that
       confirms the candidate. The bench finds that frame from the FAS and
       MFAS bits it sent, because one wrong FAS bit in the frame after the
       candidate fails it and moves the window by a block (about one lock in
       20 at the design BER). The latency rule
       holds for the flushed frames as well. After each late fall in block
       k, blocks k-2 and k-1 leave with the flush bit, k-2 without it after
       word 2,024. After the pause in block k the words of block k-3 may be
       late by the pause, blocks k-2 and k-1 leave with the flush bit within
       three core cycles of the lock, and block k never.
     - DR-02, DR-03, DR-15 (second review case 2)
   * - ``axi``
     - The register map, unmapped addresses, strobes, W1C, the interrupt,
       counter clear, decoding disabled for two blocks, then every request
       case that meets, with a line at a BER of 2e-2 for the events.
     - Responses and values, undecoded blocks passed unchanged, counters
       stopped, ``ITERATIONS`` at four when decoding is disabled and still at
       four three periods later, and the outcome of each meeting.
     - (interface)
   * - ``overhead``
     - Random overhead bytes and errors in them over four blocks, the first
       FAS in the word of the fifth ``clk_rx`` edge after the release.
     - Every overhead word as received, descrambled. The lock at block 2,
       since that word is discarded.
     - DR-13, DR-16 (second review case 3)
   * - ``frame``
     - One wrong bit in the second FAS at start-up, runs of four errored
       frames broken by frames with three wrong bits, then a fifth errored
       frame at a frame B and, after the re-lock, at a frame A (frame 40).
     - The first lock at block 2, the lock held through four errored frames
       and lost at the fifth, ``STATUS``, ``IRQ_STATUS``, ``irq``,
       ``ITERATIONS`` bits 11:8 at 15 after each re-lock, the flush and the
       frames of each new lock.
     - (interface)
   * - ``offsets``
     - An error-free line at each of the 128 bit offsets in turn, each
       started by a core and rx reset with a FAS 40 words ahead.
     - ``irq`` from ``IRQ_STATUS.lock_gained`` after the second FAS, or
       after the third exactly when the bench finds ``F6F6`` below the
       first FAS in its search window (specification, section Lock time),
       and ``STATUS.locked``. Every reset comes before a block is read out,
       so ``out_valid`` stays low.
     - (interface)
   * - ``workload`` ``+seed=7`` ``+slip=77`` ``+short`` ``+timer``
     - Another seed, bit offset and ``clk_rx`` phase at the design BER. Then,
       on an error-free line, ``rx_valid`` pauses at word 1,000 of a block
       for 8, 20, 25, 30, 35, 45 and 100 cycles in turn, and for 30 cycles
       at words 2,000 and 2,030. After that it falls at word 1,857 of a
       block for 1,250 cycles, and at word 1,800 for 4,000 cycles.
     - As ``workload``, without the loss of signal. Each pause ends in one
       of the two outcomes of section Line pauses, with the latency given
       there, and ``STATUS`` and ``IRQ_STATUS`` show no loss of signal or
       lock. After each fall the two blocks before the cut one leave with
       status 4 and the cut one never, the east edge stays idle until 2.5
       block periods after the line returns, and the next lock reads out
       three blocks.
     - DR-08, (timer periods)
   * - gap phases of ``los`` (``+lost_words``)
     - On the same line, ``rx_valid`` is low for g cycles from word w of
       block k, and the words of those cycles are lost. The gaps last 1, 2,
       6, 12, 18 and 1 to 18 cycles, in an order and at words from 40 to
       1,980 drawn from the seed (not 1,021). Gaps that end at the read-out
       mark or hold it follow: 1 cycle at word 2,020, 4 from word 2,019, 7
       from word 2,025, 18 from word 2,010, 1 to 18 cycles ending at a
       word from 2,018 to 2,025 drawn from the seed, and 6 and 18 cycles from
       word 1, which holds back word 0 of block k. At a nonzero bit offset
       such a gap cuts word 0 of frame A, whose last bits then come from after
       the gap, and the lock ends a frame earlier when that breaks the frame's
       alignment signal. The first gap comes
       after four blocks of the window have been read out, and each later one
       after two blocks of the lock that the gap before it ended in.
     - Every word received before the gap that leaves after it is within two
       core cycles of the lock's earlier words (three with the flush bit) and
       at most 73,150 ns. Block k goes on, or is dropped with block k-1 read
       out with the flush bit. The interface specification (section Line
       input) gives the limit as about 20 words, so as for pauses a gap below
       10 cycles must let the block go on and a longer one may do either. In
       a window that goes on, blocks k-3 and k-1 leave without the flush bit,
       and so does block k-2 unless the gap holds its read-out mark (line
       word 2,024, or 2,025 at a nonzero bit offset). Then block k-2 must
       carry the flush bit if the line is still stopped when its word 0
       leaves, must not if the line was back 24 core cycles before that, and
       may do either in between, while the mark crosses the FIFO and the
       framer.
       ``STATUS`` stays locked through four errored frames and loses lock at
       the fifth, the lock's frames end with the last complete block, and a
       new lock follows. Its blocks up to the next gap are checked as those
       of any lock, and after the last gap it reads out four blocks.
     - DR-20 (gap case)

The directed counts were worked out by hand from the commit rules of the
specification and agree with the reference model's window decoder run on the
same error blocks.

Residue block
-------------

A decoder finds an error location as a power of alpha and turns its
logarithm into a codeword index, and index j has the location
alpha^(1018 - j). The random line exercises most of that mapping, but the
iterative decoding repairs a wrong flip in the next codeword that holds it,
so only an exact count shows a wrong location. The residue block gives
decoder 0, which works on the older set, errors that no other codeword
reaches first, on locations of every residue modulo 31 and 33.

Rows 120 to 239 of block 14 hold four errors each, so they fail while the
block's set is the in set. Their early errors lie in columns 0 to 89, at
most three in a column, and their late errors in columns 270 to 508. In the
next period decoder 1 walks the newer set, whose codeword c holds column c of
block 14, and corrects the early errors at cycle c. Decoder 0 reaches row r
at cycle r, at least 30 cycles later, and finds only the late errors, which
it corrects before decoder 1 reaches their columns. The rows carry one, two
or three late errors:

=============  ======  =============================================
Late errors    Rows    Columns
=============  ======  =============================================
one            33      420 to 452, one each (locations 88 down to 56)
two            20      random in 270 to 508
three          67      random in 270 to 508
=============  ======  =============================================

Every error is flipped exactly once, so ``CORRECTED_BITS`` grows by 480.

Late crossing pair
------------------

The update unit merges an update with the write made two cycles before it
when the cycle between writes another word. At the bench's loads the second
decoding pass seldom flips a bit behind the column pass, so block 9 brings
this about on purpose. Rows 300 and 302 of block 9 hold three errors each,
in column 5 and in columns 400 to 460, and row 360 of block 8 holds errors
in columns 20, 30, 300 and 302. In the first pass of block 9's in-set period
codewords 300 and 302 have four errors each. Decoder 1 corrects columns 20
and 30, and decoder 0 then corrects row 360 at cycle 360, which leaves
codewords 300 and 302 with three errors for the second pass.

The second pass reaches row 300 near cycle 890, long after the column pass
has read strip 0, so both flips in column 5 need a late crossing into word 5
of the build set. The two results retire two cycles apart, and so do their
crossings. The flips in strips 25 and 28 are written back before the pass
reads them. The first crossing leaves word 5 at ``bit_syndrome(302)``, whose
bit 19 is 0, and the second must clear it. A wrong merge leaves set 10 with
a nonzero word, so block 10 is marked uncorrectable. ``CORRECTED_BITS`` grows
by 10 for the pair.

Line pauses
-----------

A pause holds the line, so it delays every later word, and with it the next
frame A, by its own length. The bench places each pause at a word of block k
on an error-free line, and the pause then ends in one of two ways:

==============  ==============================================================
Outcome         Blocks read out
==============  ==============================================================
window goes on  blocks k-3 to k+1 exactly as sent with status 0, in the same
                window
new window      block k-3 with status 0, blocks k-2 and k-1 exactly as sent,
                k-2 with status 0 or 4 (below) and k-1 with status 4, block k
                never, then a frozen frame A of a later block and three more
                blocks with status 0
==============  ==============================================================

A pause shorter than 10 cycles must let the window go on, and one longer
than 40 cycles must start a new window. The specification gives the limit
only as about 20 words, so for 10 to 40 cycles either outcome is accepted.
The lock holds in both.

In a new window, block k-2 leaves with status 0 when its read-out starts at
the stream's mark, one cycle after word 2,024 of block k reaches the window,
and that mark comes before the flywheel point (period cycle 2,454).
Otherwise the period timer starts it at the flywheel point and it leaves
with status 4. The bench takes the time from word 0 to word 2,024 of block k
on the line, in core cycles, and adds the cycle of the mark. The period
starts 0 to 8 cycles after word 0, and we allow 2 more cycles either way for
the clock crossing. A mark that can fall within that range of the flywheel
point may give either status, but both frames of the block must carry the
same one. On the bench's line this band holds pauses of 28 to 37 cycles at
words 1,000 and 2,000, and a pause at word 2,030 comes after the mark, so
block k-2 then leaves with status 0.

The latency is checked per block against that of block k-4, which has left
before the pause. For a pause of 30 cycles the extra delay is 358.5 ns.

=========================================  ===================================
Blocks                                     Latency
=========================================  ===================================
k-3, and k-2 to k+1 if the window goes on  within two core cycles of block
                                           k-4 or later by up to the pause, at
                                           most 73,150 ns plus the pause
k-2 and k-1 if a new window starts         within three core cycles of block
                                           k-4, at most 73,150 ns
the first four blocks of the new window    at most 73,150 ns, within two core
                                           cycles of each other
=========================================  ===================================

With ``+test=gap`` the bench runs the same list from a lock, ``+pause=N`` and
``+pause_word=W`` give a single pause instead, and ``+pause_sweep`` pauses
for 9 to 45 cycles in turn at word 1,000 (or ``+pause_word``). In the sweep
no pause may let the window go on after a shorter one has started a new
window. A pause that fails ends the list, because the window may not recover
from it.

Clustered errors
----------------

The clustered load puts each block's errors into one 48 x 48 region of the
information columns and a 32-row band of the check columns, both placed at
random, with 74 to 226 errors in all. Each error is drawn from the free places
of both areas that keep its row codeword, and the column codeword that it
shares with the next block, at three errors or fewer. The region starts at row
160 or later, and its first column is below half its first row less 28, so
decoder 1 reaches the region late in the first pass, in column strips that
lie early in the column pass, and each of its rows commits three newest flips
in consecutive cycles.

The load starts with a new lock, because only there do the specification's
rules fix the number of dropped results. Set 0 holds the rows of the first block
and zero columns, so its codewords carry the syndromes of the columns of the
block before, which the window never received. A result with a flip into that
block or onto a fill bit is dropped, and every other result flips only the
first block, which is kept. Nothing commits into set 0, so each pass drops
the same results. The bench decodes set 0 with its own decoder, and
``DROPPED_RESULTS`` must grow by eight times the count over the two periods
that decode set 0 (as in set, then as out set), one for each of their four
passes. ``ITERATIONS`` does not show these periods, because the window is not
yet full.

Requests that meet
------------------

A write and a read valid in the same cycle, and a write address before or
after its data, are driven directly. The two cases that need an internal event
use the uncorrectable event, which a line at a BER of 2e-2 raises on every
block. The bench learns from ``irq`` how many core cycles after a block's first
frame the event sets ``IRQ_STATUS.uncorrectable``, and how many edges a clear
needs to reach ``irq``. It then aims clears at the predicted event edge until
one lands in the same cycle, where ``irq`` must stay high. Every other clear
must give a low pulse (before the event) or a fall (after it).

The ports cannot show the cycle at which a counter counts. ``counter_clear`` is
therefore swept over seven edges around the same event, and the resulting
``UNCORRECTABLE_BLOCKS`` must be 0 or 1 and must not grow as the clear moves
later. A counter read while counting is checked against the bench's own count
of blocks started and finished around the read.

Running
=======

The sign-off command runs the bench once for each entry of its plusargs in
``design.json``, with ``+period_ns`` added:

.. code-block:: sh

   signoff run signoff/rxfec.toml --only design,bench

====================  ===================================================================
Plusarg               Use
====================  ===================================================================
``+test=NAME``        the run (table above)
``+seed=N``           seed of the data, error and test streams (default 1)
``+slip=K``           bit offset of the frames on the words (default from seed)
``+ber=X``            design BER of the workload, burst and los runs
``+short``            workload without the loss of signal and the figures
``+second_loss=F``    frame of the second loss of frame in the ``frame`` run (default 40)
``+mfas``             the MFAS phase of the ``clean`` run
``+iterations``       the load phases of the ``load`` run
``+periods=N``        blocks of each load (default 12), or the periods with a full
                      window of the clustered load alone
``+reset_edge``       the rx reset phases of the ``resets`` run
``+reset_sweep``      the rx reset sweep over core cycles 3 to 26 (about words 3 to 23)
``+flush_latency``    the latency rule on flushed frames too
``+timer``            the pause and fall phases of the short ``workload`` run
``+lost_words``       the gap phases of the ``los`` run
``+test=NAME``        for ``gap``, ``fall``, ``reset_edge``, ``mfas`` and ``iterations``,
                      one group of those phases alone, from a lock on an error-free line
``+pause=N``          a single pause of N cycles in ``+test=gap``
``+pause_word=W``     its word (default 1000)
``+pause_sweep``      pauses of 9 to 45 cycles in turn in ``+test=gap``
``+test=lost_words``  the gap phases alone, from a lock on the line of the ``los`` run
``+gap=N``            a single gap of N cycles in the gap phases
``+gap_word=W``       its word (default from the seed)
``+fall=W``           word of the fall in ``+test=fall`` (default 1800)
``+fall_cycles=N``    its length in ``clk_rx`` cycles (default 4000)
``+sweep``            falls at words 1796 to 1806 in turn in ``+test=fall``
``+errors=K``         load of ``+test=iterations``: ``spread``, ``packed``, ``random``,
                      ``clustered`` or ``all`` (default)
``+dump``             prints each frame's status as it is read out
``+test=dump``        prints the first two blocks for the model comparison
====================  ===================================================================

A run passes when its last line is ``BENCH PASS``. Each failed check prints a
line starting with ``BENCH FAIL`` (the first 40 are shown) and the run ends
with ``BENCH FAIL``. A watchdog ends every run at 1.5 ms of simulated time,
the ``offsets`` and ``los`` runs at 2.5 ms, a run with ``+timer`` and
``+test=lost_words`` at 5 ms, a run with ``+lost_words`` at 6.5 ms, ``+test=fall +sweep`` at
3.5 ms and ``+test=gap +pause_sweep`` at 12 ms. The load phases and the rx
reset sweep add their own length to it. Every phase also waits for each
block it expects only up to a deadline, so a window that stops reading out
fails with a line naming that block. A pause that fails ends that run's
pauses early, and a failing gap ends the gap list only when no new lock
follows.

The twelve runs, built by sign-off's bench check on commit 1024e74 and
run one at a time beside a layout run, took 51 s together: the ``los`` run
14.4 s, the ``resets`` run 8.3 s, the ``+timer`` run 8.1 s, the ``load``
run 4.7 s, ``offsets`` 3.9 s and ``axi`` 3.4 s, the rest under 2.5 s each.
Sign-off's bench check in CI on that commit reported 68 s for all runs.

``+test=dump`` prints the carried information bits and the 2040 clean and
scrambled words of the first two blocks. Encoding them with the reference
model's ``staircase.encode`` and framing them with ``frame.period_bits`` and
``frame.scramble`` gives the same words, which checks the bench's encoder, tile
order, framing and scrambler against the model. At time zero every run also
checks that every codeword of two generated blocks has a zero syndrome and
that every check bit lies in the FEC area.

Figures
=======

The ``workload`` run prints the figures that sign-off reads.

==========================  ===================================================
Figure                      Measured
==========================  ===================================================
``iterations_per_block``    ``ITERATIONS`` bits 11:8 read at the end of the
                            load window
``line_rate_mbps``          128 bits for every word of the four frames between
                            the starts of the third and fifth block after the
                            frozen one, over the time between those starts
``latency_ns``              the largest word latency of the run
``load_start_ns``,          the load window (two block periods at the design
``load_end_ns``             BER with a full window)
``idle_start_ns``,          10 us with ``rx_valid`` low, starting 2 us after
``idle_end_ns``             the last flushed frame
==========================  ===================================================

Readings of the specification
=============================

The bench takes these readings where the specification leaves room:

* ``out_frame_start`` and ``out_status`` are read only with ``out_valid``.
* The frozen block's ``uncorrectable`` bit is not checked, because its set
  holds columns of a block that was never received. The two blocks after a
  frozen block with errors may be marked uncorrectable, because their sets
  hold errors of the frozen block that are never flipped. Their data is then
  not compared.
* A block read out after a loss of signal may be marked uncorrectable, since
  the block after it was discarded.
* The block before a burst, and the last block before the line rises to a BER
  of 2e-2, may be marked uncorrectable. Their columns are decoded in the next
  block's set, where miscorrections can flip them.
* A loss of frame at word 0 of a frame A comes before the period start, so the
  block before it may be dropped with the incomplete one (specification,
  section Row syndromes), and the flush may end one block earlier.
* The flush bit may differ between the frames of a block whose frame A started
  before the loss of signal.
* A read accepted before a core reset returns the register's value, so a read
  of ``ID`` returns ``0x52584643``.
* "Accepts requests from the fourth ``clk_axi`` edge" is checked as a
  handshake at the fourth to sixth edge after release for a request valid
  from the release on.
* Unused register bits are not checked.
* The event of ``counter_saturated`` cannot be reached in a run and is not
  tested.
* ``ITERATIONS`` bits 3:0 change only with a period that ran with a full
  window and with decoding enabled (specification, section Schedule). Before
  the first block is read out they read 0, and while decoding is disabled
  they keep the last count.
* A gap of ``rx_valid`` shorter than 256 cycles loses its words, and the
  gap phases give the words received before it no latency allowance. The
  pauses of the ``+timer`` and ``los`` runs hold the line instead, which the
  interface does not describe, and every later word then
  arrives late by the pause. The words that leave after a pause in the same
  window may be late by up to its length, so the bench starts the two-cycle
  latency band again after block k+1 of a pause has been read out.
* The columns of the block before a gap are decoded with the rows of the
  block that holds it, so that block may be marked uncorrectable, as the
  block before a burst.
* The period timer keeps the cadence of the lock's read-outs (specification,
  section Output). When a pause makes the timer start the read-outs of both
  blocks k-2 and k-1, their words must therefore keep the lock's latency
  within three core cycles, although they leave after the pause. The ``los``
  run checks this with a pause of 45 cycles at word 1,000, and the pause
  phases of the ``+timer`` run with every pause that starts a new window.
* A period that the timer starts reads out its block with the flush bit, as
  does every later period of that flush. Because the timer can come before
  a loss of signal is declared, the fall phases allow the flush bit from the
  fall on. A fall at word 2,027 or later of block k comes after the stream's
  mark for block k-2, which then leaves with status 0, and one up to word
  2,023 leaves that block to the timer and status 4. For a fall at words
  2,024 to 2,026 either is accepted, the same on both frames.
* Nothing can be flipped on an error-free line, so in the phases on such a
  line the flushed blocks must leave exactly as sent with status 4, and
  the uncorrectable bit is not allowed on them.
* A block counts as complete from the next block's period start, and the
  rx reset reaches the core one or two core edges after it is asserted.
  Neither specification gives the line word at which that period start
  falls, so the rx reset sweep accepts either outcome for the block before
  the reset and only requires the outcome to change once within the sweep.
  The sweep counts core cycles from the first core edge after word 0 is put
  on the line, and uses only blocks whose words 2039 and 0 are taken at
  least 0.5 ns from a core edge. The period start then falls in the same
  cycle of that count on every lock, so the first point that keeps the block
  reaches the core exactly in the period start cycle, whatever the delay of
  the synchronizer.
* Once the frame is locked, frame A and frame B alternate with the frame
  count, so a wrong MFAS bit moves neither the block boundary nor the window.
* ``ITERATIONS`` bits 3:0 describe the last period, so the load phases read
  it while the loaded blocks are in a window that is already full.
  ``DROPPED_RESULTS`` is only printed in the first three loads, since the
  specification gives no value for it at load, and checked at the lock of
  the clustered load.
* The ``offsets`` run sees a lock at the third FAS at one or two of the 128
  offsets. Which offsets these are depends on the line data, because the
  byte before the FAS is scrambled FEC parity. The bench predicts only the
  first window, so if the second FAS window also held a lower ``F6F6``
  (about 1 in 50,000 offsets) the run would fail with no lock by the third
  FAS.

Mutants without an effect at the ports
======================================

The survivors of the mutant check (default seed), on this RTL and on earlier
ones, change nothing that the ports can show, so no run is added for them.
On this RTL they are the first row, the third and the last four. The last
row is the exception: it changes a promise of the specification that no port
shows, and no run checks it yet.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no run can see it
   * - Bank 2, macro 1: ``enable`` stuck at 1 in the read term
     - The read term becomes ``!write``. The macro's enable is unchanged, so
       it reads and writes as before, and the extra captures take an output
       that only a read changes.
   * - Syndrome memory 2: ``nonzero_count[9]`` stuck at 0
     - A set has 510 codewords, so its count never reaches 512. Without bit 9
       it counts modulo 512 and is only compared with zero.
   * - ``scan_en`` stuck at 0 at a write-back clock gate
     - It shows only with ``scan_en`` high, which functional mode forbids.
   * - Retire stage: ``front_busy`` stuck at 1
     - The decoders are clocked while their pipeline is empty. Every stage
       that holds a result already keeps ``front_busy`` high.
   * - Information gearbox: ``take`` stuck at 1 for ``half_block``
     - The control registers are clocked only on a reset, a flush, a take or
       a pop, and no pop is granted while the gearbox is idle. In the idle
       branch the clock therefore runs only when ``take`` is high, so the
       condition is always true where it is read.
   * - Output: ``starting`` stuck at 1 in ``information_pop``
     - A pop needs a row word other than 0, but the emission always runs all
       2040 words of a block, so its row word is 0 whenever it is idle.
   * - Scheduler: ``due_offset[2]`` stuck at 1 in ``grid_cycle``
     - A flush period that the timer starts on time then counts from 4, and
       one that the flywheel starts from 20, so each flush period lasts 2,434
       cycles and its issue stop, pass limit and read-out mark come early. A
       read start still waits for the emitter to reach word 2,033, and the
       emitter runs through every period of a window, so word 0 leaves on the
       same cycle. The early issue stop matters only when the first three
       passes of a flush period stall for about 145 cycles, and the flushed
       block is then flagged uncorrectable, which the interface allows. A
       phase that reads a flushed block into an idle emitter after a late
       fall left both designs at the same delays. A check of the flush
       periods' grid would hold decoding off and enable it at swept cycles
       (about 10 s of simulation), and is not in the bench.
