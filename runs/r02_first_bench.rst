r02 First top-level testbench runs on the full RTL
==================================================

The nine runs of the top-level testbench were run by the sign-off command
(``signoff run signoff/rxfec.toml --only lock,design,bench``) on the RTL with
every unit in place.

First run
---------

On the first integrated RTL every run failed. A line with no errors came out
with single-bit flips in blocks 2 to 5, and ``CORRECTED_BITS`` read 249 where
it must read 0. The cause was the period boundary: the row syndromes of a
block's last row strips reach the window up to about 130 cycles after the next
block starts, and the window had already rotated the syndrome roles, so they
were added into the wrong set. The fix marks a block's last row update, keeps
row updates on their own set across the rotation, and holds the first pass of
a period until that set is complete. The register port also accepted a read
while a write that met it was open, and its readies were high for two
``clk_axi`` edges into a core reset; both were fixed in the register file.

After the fixes
---------------

::

    FIGURE iterations_per_block 4
    FIGURE line_rate_mbps 10710.4
    BENCH FAIL: latency 73351.60 ns of frame 2 word 0 is over 73150 ns

==================  ====================  ====================================
Run                 Before                After
==================  ====================  ====================================
workload            errors, 3 iterations  latency only, 4 iterations
clean               flips, counters > 0   latency only
patterns            387 corrected (50)    latency only
overhead            latency, flips        latency only
short workload      errors                latency only
burst, los, axi     errors                blocks beyond the code at 4e-3,
                                          then rerun at the design BER
resets              AXI faults            latency, 3 words of a frozen block
==================  ====================  ====================================

The burst, los and axi runs had used 4e-3, the bench's first guess at the
design input BER. The reference model found 1.0e-3, so the bench now uses
that. The three wrong words of the frozen block after the reset sequence are
not explained yet and stay a listed miss.
