===============
Reference model
===============

The reference model is a Python 3 program in ``model/`` that uses only numpy.
It follows this specification bit for bit in the code, the block and frame
mapping and the scrambler, and follows the window schedule step by step without
being cycle accurate.

=================  ==========================================================
Module             Contents
=================  ==========================================================
``gf``             GF(2^10) tables and arithmetic, minimal polynomials
``bch``            syndromes, the systematic encoder and the decoder with the
                   rules of Decoding one codeword, roots found by trying all
                   1,019 locations
``staircase``      block encoder, tile grid, information and check sequences
``frame``          block period words, overhead, scrambler, gearbox
``channel``        random line errors, bursts, bit offset
``window``         banks, syndrome sets, decoders in lockstep, commit and drop
                   rules, counters
``rxfec``          the transmit and receive path, command line
=================  ==========================================================

Running it
----------

The model's tests run with ``python3 -m pytest tests/model``. The design BER
search above is ``python3 -m model --design-ber``, which writes its table to
``build/model/design_ber.txt`` and exits with an error when no BER of the range
is clean.

Test frames for the testbench are written with, for example::

    python3 -m model --frames 40 --ber 1e-3 --seed 1 --out build/model/frames.hex

Further options are ``--first-block`` (the stream block that the receiver takes
as its first block after lock, 1 by default), ``--skip-frames`` (frames left
off the start, to lock on a frame B), ``--bit-offset`` (noise bits ahead of the
first frame), ``--burst START:LENGTH`` in line bits, ``--reject-decided``
for the first ECO and ``--clean-stop`` for the second (nothing is issued once
every decoded set is zero, so the pass that is running does not count). The
stream ends after the last frame, which the design sees as a loss of signal,
so every complete block is read out.

=========================  ===================================================
File                       Contents
=========================  ===================================================
``frames.hex``             line words after errors, one 128-bit word a line in
                           hex, for ``$readmemh``
``frames.expected.hex``    the east-edge words of every frame read out, from
                           the first block after lock on
``frames.expected.txt``    the expected registers, then one line a frame with
                           its first output word, ``out_status``, block and
                           the wrong bits left, then one line a period
=========================  ===================================================

The decoder vectors in ``tests/cases/decoder_vectors.hex`` come from the same
code through ``tests/cases/gen_decoder_vectors.py``.

Counters and status
-------------------

The model counts as follows. A block is numbered from the first block after
lock (block 0).

========================  ====================================================
Name                      Model definition
========================  ====================================================
``CORRECTED_BITS``        flips committed to the banks, each flip once, also
                          when a later flip returns the bit
``UNCORRECTABLE_BLOCKS``  blocks from block 1 on whose own set ended the period
                          in which it was the out set with a nonzero syndrome
``DECIDED_FLIPS``         committed flips whose crossing word was decided with
                          a zero syndrome before the result's writes
``DROPPED_RESULTS``       results dropped whole, for any of the drop rules
``out_status``            bit 0 a flip committed into the block, bit 1 the
                          block is counted in ``UNCORRECTABLE_BLOCKS``, bit 2
                          read out after the loss of signal, bit 3 block 0
========================  ====================================================

Note that the uncorrectable count follows the row set, so a clean block whose
predecessor was read out with errors is counted as well, because its set still
holds the predecessor's columns. After a lock on a line with errors this counts
block 1. Block 0 itself is frozen and never counted.

What it approximates
--------------------

* A step is one codeword of each set. A result retires exactly 12 steps after
  its read, the decoders never stall, and every period completes four
  iterations.
* Within a step both reads come before the retires, and decoder 0's result
  retires as a whole before decoder 1's. A result is dropped as in flight when
  its own word was changed by a crossing update after its read, which includes
  the other decoder's commit in the same step.
* The build set is formed at the period end from the corrected newest block.
  The hardware's column pass and held flips give the same sum, so the hold
  rule itself is not modelled.
* Blocks before block 0 were never received. Their bits are zero in set 0, and
  their sets count as ended with every syndrome zero, so a result with a flip
  into them is dropped. Set 0 counts as not ended until its own out-set period
  is over.
* The loss of signal comes at the end of the stream. The period in which the
  stream stops decodes as usual. In the next period only the out set, the set
  of the last complete block, is decoded, and in the period after that
  nothing. The last two complete blocks are read out with ``flush`` set.
* A syndrome with S1 = S3 = 0 and S5 nonzero, which the rules of Decoding one
  codeword do not name, is decoded as a failure.
