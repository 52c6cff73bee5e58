=========================
Mariner-RXFEC interfaces
=========================

The block has a 128-bit line input on the west edge, a 128-bit corrected frame
stream on the east edge, an AXI4-Lite register port with an interrupt on the
south edge and the scan ports on the north edge. Everything that verification
needs to drive and check the ports is given here. The code, frame format and
bit order are in the specification.

Ports
=====

=====================  ====  =====  ============  ==========================================
Port                   Dir   Width  Clock         Function
=====================  ====  =====  ============  ==========================================
``clk_rx``             in    1                    rx word clock, 83.66 MHz within 20 ppm
``rst_rx_n``           in    1      async         rx domain reset, active low
``rx_data``            in    128    ``clk_rx``    line word, bit 127 first on the line
``rx_valid``           in    1      ``clk_rx``    word valid, low means no signal
``clk_core``           in    1                    core clock, 100 MHz
``rst_core_n``         in    1      async         core reset, active low
``out_data``           out   128    ``clk_core``  corrected, descrambled frame word
``out_valid``          out   1      ``clk_core``  word valid
``out_frame_start``    out   1      ``clk_core``  first word of a frame (overhead word 0)
``out_status``         out   4      ``clk_core``  status of the frame, valid with
                                                  ``out_frame_start``
``clk_axi``            in    1                    register clock, 50 MHz, divided from
                                                  ``clk_core`` with rising edges aligned
``rst_axi_n``          in    1      async         register interface reset, active low
``axi_awvalid``        in    1      ``clk_axi``   AXI4-Lite write address channel
``axi_awready``        out   1      ``clk_axi``
``axi_awaddr``         in    8      ``clk_axi``
``axi_wvalid``         in    1      ``clk_axi``   write data channel
``axi_wready``         out   1      ``clk_axi``
``axi_wdata``          in    32     ``clk_axi``
``axi_wstrb``          in    4      ``clk_axi``
``axi_bvalid``         out   1      ``clk_axi``   write response channel
``axi_bready``         in    1      ``clk_axi``
``axi_bresp``          out   2      ``clk_axi``
``axi_arvalid``        in    1      ``clk_axi``   read address channel
``axi_arready``        out   1      ``clk_axi``
``axi_araddr``         in    8      ``clk_axi``
``axi_rvalid``         out   1      ``clk_axi``   read data channel
``axi_rready``         in    1      ``clk_axi``
``axi_rdata``          out   32     ``clk_axi``
``axi_rresp``          out   2      ``clk_axi``
``irq``                out   1      ``clk_axi``   interrupt, active high, level
``test_mode``          in    1      static        test mode, low in functional mode
``scan_en``            in    1      shift         scan shift enable
``scan_in``            in    16     shift         scan chain inputs
``scan_out``           out   16     shift         scan chain outputs
=====================  ====  =====  ============  ==========================================

In functional mode ``test_mode``, ``scan_en`` and ``scan_in`` must be held low.

Line input
==========

The deserializer presents one word on every ``clk_rx`` edge with ``rx_valid``
high. The port has no back pressure. ``rx_valid`` low for 256 consecutive
cycles is a loss of signal.

A shorter gap is no loss of signal, but its words are missing from the frame.
The frame alignment signals after it are then out of place, and the lock ends
at the fifth errored frame. If the gap delays the start of the next frame A by
more than about 20 words (24 core cycles), the block that holds the gap is
discarded and the complete blocks are read out as after a loss of signal.
Otherwise that block goes on, the words received before the gap keep the
delay given under Corrected output, and the words after it may leave early by
up to the total length of the lock's gaps before them.

The word stream need not be aligned to words,
bytes or frames: the block finds the frame alignment signal at any bit offset.

Frame lock
----------

While out of frame, the block searches every bit offset for the 48-bit frame
alignment signal (F6 F6 F6 28 28 28). A candidate becomes the frame position
when the signal is found again at the same position one frame (130,560 bits)
later and the least significant MFAS bits of the two frames differ. The MFAS
of that second frame tells whether it is the first frame of a block (even
MFAS) or the second, and from then on the two kinds alternate, whatever the
MFAS bytes carry. In frame, a frame is errored when its alignment signal has
more than 3 of its 48 bits wrong or its least significant MFAS bit breaks the
alternation, and 5 errored frames in a row cause loss of frame. Lock and loss
of lock are reported in ``STATUS`` and ``IRQ_STATUS``.

Corrected output
================

``out_data`` carries whole frames of 1020 words, descrambled and corrected, in
the line order of the frame: overhead words unchanged, the OPU payload and the
FEC area corrected. ``out_frame_start`` marks overhead word 0 of each frame.
Words leave at the average rate at which they arrived, so ``out_valid`` has
gaps. The delay from a word's ``clk_rx`` edge on the west edge to the
``clk_core`` edge that presents it on the east edge, measured from the
``clk_rx`` edge of the line word that holds the frame word's first bit, is the
same for every word of a lock within two core clock cycles, and within three
for the words of the blocks read out after a loss of signal, a loss of frame or
an rx reset, and is at most 73,150 ns (three block periods). This holds for
every word, the blocks that the period timer reads out after a loss of signal,
a loss of frame, an rx reset or a late frame A included, at whatever word of a
block the line is lost, and the words received before a gap in ``rx_valid``
shorter than 256 cycles that the block goes on through; the words after such
gaps may leave early by up to their total length.

``out_status`` describes the frame that starts with ``out_frame_start``:

====  =================  ===========================================================
Bit   Name               Set when
====  =================  ===========================================================
0     ``corrected``      at least one bit of the frame's block was flipped
1     ``uncorrectable``  the frame's block ended its last decoding period with a
                         nonzero syndrome in one of its rows
2     ``flush``          the frame's block was read out by the period timer, after
                         a loss of signal, a loss of frame, an rx reset or a late
                         frame A
3     ``frozen``         the frame belongs to the first block after lock, which is
                         never corrected
====  =================  ===========================================================

A late frame A sets ``flush`` only when the stream could not have marked the
read-out in time: the block being received had not reached its word 1,987 at
cycle 2,409 of the period, or the line had stopped and that block had not
reached its word 2,024, where the stream marks the read-out, when word 0 of the
read-out left. A read-out that the period timer starts while the mark can still
come in time leaves with ``flush`` clear, as after the mark. A gap in
``rx_valid`` that holds the block's word 2,024 is read the same way: the block
read out at that word leaves with ``flush`` set if the line is still stopped
when its word 0 leaves, and with ``flush`` clear if the line returned in time
for the stream to mark the read-out.

Registers
=========

The register port is an AXI4-Lite slave with 32-bit data and an 8-bit byte
address. Accesses must be 32-bit aligned. A read of an unmapped address returns
zero with ``SLVERR``, and a write to it is ignored with ``SLVERR``. Writes to
read-only registers are ignored with ``OKAY``. ``axi_wstrb`` selects the bytes
written. Counters are 32 bits wide and saturate at all ones.

=======  ========================  ======  ===========  ==========================================
Offset   Register                  Access  Reset        Contents
=======  ========================  ======  ===========  ==========================================
0x00     ``ID``                    RO      0x52584643   block identifier
0x04     ``CONTROL``               RW      0x00000001   bit 0 ``decode_enable``, bit 1
                                                        ``counter_clear`` (write 1, reads 0)
0x08     ``STATUS``                RO      0x00000000   bit 0 ``locked``, bit 1 ``loss_of_signal``,
                                                        bit 2 ``window_full``, bit 3 ``zeroing``
0x0C     ``IRQ_STATUS``            W1C     0x00000000   bit 0 ``lock_lost``, bit 1 ``lock_gained``,
                                                        bit 2 ``uncorrectable`` (set with each
                                                        block counted in
                                                        ``UNCORRECTABLE_BLOCKS``), bit 3
                                                        ``counter_saturated``
0x10     ``IRQ_ENABLE``            RW      0x00000000   the same bits
0x14     ``CORRECTED_BITS``        RO      0            flips committed to the banks
0x18     ``UNCORRECTABLE_BLOCKS``  RO      0            blocks read out with ``uncorrectable`` set
0x1C     ``DECIDED_FLIPS``         RO      0            committed flips into a codeword that was
                                                        decided with a zero syndrome
0x20     ``ITERATIONS``            RO      0x00000F00   bits 3:0 iterations completed in the last
                                                        block period, bits 11:8 the fewest in any
                                                        period with a full window since lock or
                                                        counter clear
0x24     ``BLOCKS``                RO      0            blocks read out
0x28     ``DROPPED_RESULTS``       RO      0            decoder results dropped whole
=======  ========================  ======  ===========  ==========================================

Undefined bits read 0 and ignore writes.

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its bit in
``IRQ_ENABLE``.

With ``decode_enable`` low the decoders issue nothing, so frames pass
uncorrected, and counters other than ``BLOCKS`` stop. ``ITERATIONS`` bits 3:0
then read 0 and bits 11:8 keep their value. ``counter_clear`` clears every
counter and sets ``ITERATIONS`` bits 11:8 back to 0xF.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Write and read requests valid in the same cycle
     - The write is done first, and the read returns the value after the
       write.
   * - Write address before write data, or after
     - Both are accepted, the write is done when both are held, then one
       response is given.
   * - ``IRQ_STATUS`` clear and a new event on the same bit in the same cycle
     - The bit stays set.
   * - ``counter_clear`` and a counted event in the same cycle
     - The counter reads zero afterwards, and the event is not counted.
   * - A counter read while it counts
     - The value of some cycle within the read's handshake is returned, and
       the order is free.
   * - Write address taken by the third ``clk_axi`` edge after ``rst_core_n``
       falls, write data later
     - The data waits until the port takes requests again after the release.
       The write is then done in the core out of reset, with an ``OKAY``
       response.

The slave takes one request at a time: a second read or write is accepted only
after the response of the first has been taken.

Resets
======

Each reset is asserted asynchronously and must be held for at least 8 cycles of
its own clock, and ``rst_core_n`` for at least 16 ``clk_core`` cycles. It is
released through a two-stage synchronizer in its own domain, and the other
domains see it through their own synchronizers.

==============  ===================================================================
Reset alone     What the ports see
==============  ===================================================================
``rst_rx_n``    No word is taken while it is asserted. Both FIFO pointers are
                cleared. From the second or third ``clk_core`` edge after the
                assertion the core sees a loss of signal: lock is lost, the
                complete blocks in the window are read out corrected with
                ``flush`` set and with the delay of the lock, and the registers
                keep their values. A block counts as complete from the period
                start after its last word, 12 to 13 line words after word 0 of
                the next frame A on the west edge with the clock phases; a loss
                that reaches the core before then discards it as well.
``rst_core_n``  ``irq`` is low and the FIFO takes no word from the assertion on.
                ``axi_awready``, ``axi_wready`` and ``axi_arready`` fall at the
                third ``clk_axi`` edge after the assertion, so a handshake can
                still complete at that edge and none completes from the fourth
                edge until the core has left reset. A request accepted by then
                completes with its normal response, and a read returns the
                register's value before the reset. The core runs up to the 11th
                ``clk_core`` edge after the assertion and is in reset right after
                it, so ``out_valid`` is low at the 12th edge and later, and every
                register has returned to its reset value.
``rst_axi_n``   The register port is idle with every valid low and ``irq`` low. The
                registers keep their values and the core runs on. A request that
                was in progress is lost: it gets no response, and a request whose
                address and data were both taken may still be done by the core up
                to the second ``clk_axi`` edge after the assertion.
==============  ===================================================================

Edges are counted from the first edge of each clock after the assertion. When
``rst_core_n`` falls within a setup time of an edge, either count can start one
edge later.

After release, the FIFO takes words from the sixth ``clk_rx`` edge after the
later of ``rst_rx_n`` and ``rst_core_n`` is released, and the register port
accepts requests from the sixth ``clk_axi`` edge after the later of
``rst_axi_n`` and ``rst_core_n`` is released. Earlier words are discarded and
earlier requests wait.

Scan
====

In the ``shift`` mode every clock port runs at 25 MHz with ``test_mode`` and
``scan_en`` high. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The
chains never mix clock domains and are balanced by length within a domain. In
functional mode ``scan_out`` is not defined.
