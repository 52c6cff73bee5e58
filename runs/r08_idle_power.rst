r08 Idle power share on the trial placement
===========================================

The requirement is that idle standard-cell power, with loss of signal and
``rx_valid`` low, is at most 15% of the standard-cell power under full load at
line rate. We measured it with ``make idle-power`` on the netlist of the trial
placement database (r04), with parasitics estimated from placement, at the
typical corner (1.2 V, 25 C). The figures are therefore from the trial
placement's netlist with placement parasitics, and they include no clock
tree.

The check simulates the gate-level netlist inside the top-level testbench,
run ``test=workload``, with Verilator. The cell models are generated from the
functions in the typical Liberty, and the flip-flops, latches and clock gates
are modelled by hand. A first run gives the two windows that the bench
prints, and one more run a window dumps a SAIF of that window alone. OpenROAD
annotates the placed database from each SAIF and reports its power. SRAM
power is left out by design: standard-cell power is the total less that of
the 16 SRAM macros.

::

    make idle-power POWER_DB=build/rxfec/4_place.odb POWER_NETLIST=build/rxfec/4_place.v POWER_WORK=place

Result
------

The bench passes on the netlist (``BENCH PASS``, the same window times as the
RTL run), and every one of the 619,887 pins is annotated, the 21,171 clock
pins included.

::

    Window   From, to (ns)             Total (mW)  Macros (mW)  Cells (mW)  Annotated  Clock pins missed
    load     171825.0 220585.0            133.608       32.746     100.862     100.0%            0 of 21171
    idle     320475.0 330475.0             23.121        0.386      22.736     100.0%            0 of 21171
    IDLE POWER FAIL ratio 22.54% over 15%

=====================  =============  =============
Power (mW)             Full load      Idle
=====================  =============  =============
Sequential             57.1           22.5
Combinational          42.5           0.09
Clock gates            1.31           0.11
Standard cells         100.9          22.7
SRAM macros            32.7           0.39
=====================  =============  =============

The idle share is 22.5%, so the requirement is not met on this netlist.

Diagnosis
---------

In the idle window all 127 clock gates are closed, and 16,282 of the 21,004
flip-flops see no clock edge. The 4,722 that still do sit directly on the
clock ports, and the 4,621 of them on ``clk_core`` take 20.4 mW of the
22.7 mW. Grouped by the names of their
outputs, they are mostly the framer (615), the output unit (about 1,270), the
syndrome unit (about 880), the 128-bit stream, tile, word and overhead
registers (about 640), retire (225), the registers (211) and update (176).
The input FIFO entries add 1.9 mW although their gates are closed, because
``rx_data`` keeps toggling at their D pins during loss of signal.

Gating the framer, output and syndrome stages, and the word registers
between them, on loss of signal would remove most of the idle share.

Bad input
---------

With the two windows exchanged (``POWER_SWAP_WINDOWS=1``), so that the idle
window is taken under load, the check fails as it must:

::

    IDLE POWER FAIL ratio 443.63% over 15%

Not checked
-----------

- No clock tree: before it the clock ports drive the sinks directly, and the
  switching power of those nets has no driving cell and is not counted. The
  tree on ``clk_core`` ahead of the gates runs in the idle window too, so the
  share is expected to rise once it is built.
- The SAIF writer counts a rise on every bit that is high when the dump
  opens. The check drops it on bits that stay high through the window, and
  a bit that is high at the opening and then moves keeps one toggle too many.
- Zero-delay simulation, so glitches are not counted in either window.
