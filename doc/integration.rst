=================
Integration notes
=================

``rxfec`` is placed as one hard block in the chip. These notes say what the
chip must give it and what it gives the chip. The ports, registers and resets
are specified in the interface specification.

Clocks and resets
=================

``clk_axi`` must be ``clk_core`` divided by two at the chip's clock generator,
with its rising edges aligned to those of ``clk_core``. The block times the
two as related clocks and has no synchronizer between them, and it balances
its own trees from the pins. ``clk_axi`` must therefore reach its pin within
0.5 ns of ``clk_core`` reaching its own, early or late, at both corners. The
block's constraints time every path between the two clocks with that
difference added to the clock uncertainty. ``clk_rx`` comes from the
deserializer and is asynchronous to both. In the scan shift mode all three
clock ports are driven at 25 MHz by the tester.

Each reset may be asserted alone, asynchronously, and must be held for at
least 8 cycles of its own clock, and ``rst_core_n`` for at least 16 cycles of
``clk_core`` with the clock running, also at power-on. The block synchronizes
the release itself.

Pins
====

The line input is on the west edge between 600 and 1400 um from the south
edge of the die, the corrected stream on the east edge between 2800 and
3500 um, the register port, clocks and resets on the south edge, and the
test ports on the north edge. The deframer should sit east of the block and the
deserializer west of it, because both buses are 128 bits wide.

Power
=====

The block's grid has Metal5 stripes over the SRAMs and TopMetal1 straps
running north to south. The chip's TopMetal2 straps must run east to west
across the block and join every TopMetal1 strap where they cross it. The
block's IR analysis feeds each net only at those crossings, with the chip's
VDD and VSS straps alternating every 50 um, so each net has a strap every
100 um. The requirements' 3% static drop per rail is shared between the
block and the chip, because the two drops add. The block is held to 1.5% per
rail, measured from the strap crossings, and the chip's grid must hold its
own drop down to its TopMetal2 straps over the block to the other 1.5%.

Status
======

The block is not signed off yet. Its outline is frozen as a 2380.32 x
3568.32 um core in a 2400.48 x 3591.00 um die, and the README gives what is
still open.
