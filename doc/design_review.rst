=============
Design review
=============

The plan was reviewed before any design work by working concrete cases through
it. Each finding below held for the plan as first written. The table gives the
failing case, its severity, the fix that the specification now carries, and
the test or run that covers it. Run names are those of the top-level
testbench (``+test=...``) and of the flow.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - ``rst_rx_n`` alone moves the FIFO write pointer back while the core
       reads on, so stale words reach a locked framer. ``rst_core_n`` alone
       lets the west port take words while the core is in reset.
     - serious
     - Each reset clears both FIFO pointers through a synchronizer into the
       other domain, no word is taken until both are released, and an rx
       reset is a loss of signal to the framer.
     - ``resets``: each reset alone in mid-traffic, an access in the first
       cycle after each release.
   * - DR-02
     - The first block after lock is decoded against a block never received,
       and false flips go into it. Unwritten syndrome memories leave status
       unknown after reset.
     - serious
     - All four syndrome memories are zeroed at reset and at each lock, and
       the first block after lock is never flipped.
     - ``los``: lock in mid-stream with errors. The four-state simulation
       after reset.
   * - DR-03
     - With ``rx_valid`` low the write pointer stops, so the read-out stops
       and up to three blocks wait for the whole outage.
     - serious
     - A core clock timer takes over the period boundaries, the window is
       read out with the ``flush`` status bit, and re-lock starts empty.
     - ``los``: loss of signal for more than three periods, then re-lock.
   * - DR-04
     - Clock gates inferred by synthesis tie their test pin low, so flops
       behind them lose shift edges.
     - serious
     - Every gate is an explicit ``rxfec_clock_gate`` instance with its test
       enable on ``scan_en | test_mode``.
     - Scan shift simulation through every chain.
   * - DR-05
     - Decoder 0 captures a crossing word before decoder 1's own write-back of
       it lands, so a flip into a decided codeword with zero syndrome goes
       unseen.
     - serious
     - In-flight own write-backs are forwarded into the captured crossing
       words, and the case is counted in ``DECIDED_FLIPS``.
     - ``patterns``: both decoders touch one codeword in consecutive cycles,
       checked against the expected count.
   * - DR-06
     - Both decoders retire codeword k of their sets in the same cycle and
       both flip bit (k, k) of block i-1, which then stays wrong.
     - serious
     - The out-set result commits and the in-set result is dropped.
     - ``patterns``: an error on a diagonal bit left for the older period.
       Model test of the diagonal case.
   * - DR-07
     - The overall parity column shared a tile strip with information
       columns, so 510 check bits a block fell in the OPU payload.
     - serious
     - The tile grid is offset by one column so the 31 check columns fill
       strips 30 and 31, and payload and FEC area carry two tile sequences.
     - Model test that every check bit lies in the FEC area. ``clean`` and
       ``workload`` against the testbench's own encoder.
   * - DR-08
     - Port B, the retire stage and the newest bank had no budget for
       corrections, and the newest bank reached 99% of its cycles.
     - serious
     - The design input BER is fixed from the model, and port B, retire and
       the banks are budgeted at it with merging write buffers and a column
       pass deadline.
     - ``workload`` at the design BER reports four iterations in every
       period.
   * - DR-09
     - A third decoder adds no iteration but could be chosen for area.
     - serious
     - Two decoders. The cell count is reported against the estimate.
     - First synthesis count.
   * - DR-10
     - The first outline gave 34 to 41% utilization, and 90 um channels did
       not fit at 46%.
     - serious
     - The outline follows from 46%, with channels of about 60 um, one 128-bit
       write bus and one 256-bit read bus through bank selects.
     - Placement with the congestion map and a track count of the margins.
   * - DR-11
     - Three crossing reads and three writes on one port took six cycles of
       the 12-cycle loop.
     - serious
     - The update unit takes port A for one cycle, so reads and writes take
       two cycles each.
     - ``patterns``: a three-flip result. Stage table in the specification.
   * - DR-12
     - An IR analysis fed at every strap reads under 1% and takes the chip's
       share.
     - serious
     - Feed points at the chip's TopMetal2 strap pitch, stated in the
       integration notes.
     - Sign-off ``ir`` with those sources.
   * - DR-13
     - The eight overhead words cost 64 accesses a period, not 8.
     - minor
     - 32 masked reads and 32 masked writes a period, the outgoing piece read
       first.
     - ``overhead``: overhead bytes pass unchanged through three periods.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - After lock, nearly every column codeword of the first block also
       touches the frozen block, so dropping every result with a frozen flip
       leaves about one error a line that never clears. A burst starts the
       same chain.
     - serious
     - A flip into the frozen block does not commit, but the rest of the
       result does when that block's own set ended with a nonzero syndrome.
     - ``burst`` and ``los``: recovery within a few blocks at the design
       BER. Model test of recovery after lock and after a burst.
   * - DR-15
     - The frame alignment signal is the same in every frame, so half of all
       locks would pair the second frame of one block with the first of the
       next, and every block would then fail.
     - serious
     - The block's first frame has an even MFAS, agreed with the transmit
       block, and the window starts only there.
     - ``los``: first lock and re-lock starting on frame A and on frame B.
   * - DR-16
     - An OTU2 transmitter scrambles the frame after inserting the FEC area,
       and the plan had no descrambler.
     - serious
     - The standard scrambling order is fixed, the receiver descrambles after
       alignment, and the east stream is descrambled.
     - Every testbench run uses scrambled frames. ``overhead`` checks the
       descrambled output.
   * - DR-17
     - The column pass could read a tile while its correction still waits in
       a write buffer, and then the build set records an error that no longer
       exists.
     - serious
     - Before the pass starts a strip, waiting flips into it are written and
       new ones are held until the strip is read, then released with their
       crossing updates.
     - Bank unit test of the hold rule at a strip boundary. ``workload``.

Third review
============

The repairs of the timer periods, the frame alternation, the write-back at
load, the reset order and the ``clk_axi`` arrival tolerance were reviewed in
the same way, from the requirements and the documents alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - A pause of ``rx_valid`` of 25 cycles at word 1,000 delays the stream
       past the flywheel point after the stream's own read start has come.
       The flush period's read mark then starts the next read-out while the
       previous block still has about 19 words to send, and the output is
       wrong from then on, into the next window (seen with pauses of 22 to
       35 cycles).
     - serious
     - A timer read mark waits until the emitter nears the end of the block
       in progress, a stream mark in the period-start cycle starts no second
       read-out, and a write chosen in the cycle after the period start is
       cancelled as well. Scratch sweeps of pauses of 1 to 255 cycles at
       five words of a block left no wrong word.
     - ``workload ... +timer``: pauses of 20 to 45 cycles at word 1,000 and
       of 30 cycles near the end of a block.
   * - DR-19
     - A pause of 50 cycles or more would keep the reads of block n-3 going
       past the flywheel rotation, if the read-out were late by the whole
       pause.
     - serious
     - None needed. The read-out resumes at most 8 cycles late, so the
       interface's delay of up to the pause's length is a bound, not the
       delay. Pauses of 50 and 200 cycles left every word right.
     - ``workload ... +timer``: the 100-cycle pause.
   * - DR-20
     - The blocks that the period timer reads out after a late frame A leave
       up to 73,570 ns after their input, those after a fall past word 2,024
       up to 73,310 ns, and the words after a pause of nearly 256 cycles up to
       about 76,150 ns, beyond three block periods.
     - serious
     - A read-out that the period timer starts keeps the lock's cadence, one
       block period after the previous read-out start, whether the flush has
       begun or not, and periods that the flywheel or a late flush starts keep
       the lock's grid. Through a gap in ``rx_valid`` that the window goes
       on through, the emitter sends a word for every line cycle that the
       gap lost, and the period grid keeps the cadence of the blocks received
       before it, so those words leave within the lock's band.
     - ``los +flush_latency +lost_words`` (falls at words 1,788, 1,818 to
       2,021 and 2,028 or 2,035, a 45-cycle pause past the flywheel point,
       and gaps of 1 to 18 cycles with their words lost).
   * - DR-21
     - The block completeness rule gave 13 words as a fixed point, but the
       period start lands 12 to 13 words after word 0 with the clock
       phases, and the rx reset reaches the core at the second or third
       core edge, not the first or second.
     - minor
     - The documents give the window and the edge counts.
     - ``resets +reset_edge``: the sweep of the rx reset over core cycles 9
       to 20, with the boundary between cycles 12 and 13.
   * - DR-22
     - The write-back's drain budget named an issue stop 128 cycles before
       the period end, with which the worst-case drain would end 120 cycles
       after the read-ahead starts.
     - minor
     - The specification gives the issue stop at cycle 2,190, which leaves
       11 + 210 cycles before cycle 2,411.
     - Bank unit test: six flips a cycle, all into one macro, drain in 96
       cycles.
   * - DR-23
     - A write whose address is taken at the last edge before a core reset
       and whose data comes later had no stated outcome.
     - minor
     - The interface states that the data waits for the release and the
       write is then done with an ``OKAY`` response.
     - ``resets``: a write to ``IRQ_ENABLE`` with its address taken at the
       second or third ``clk_axi`` edge after the fall, and its data in the
       reset, from the release or after the port takes requests again.
