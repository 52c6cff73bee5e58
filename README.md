# Mariner-RXFEC

Mariner-RXFEC is the OTU2 receive super-FEC decoder of a 10G transponder chip.
It takes the deserialized line as 128-bit words on the rx word clock, finds
the OTU2 frame, descrambles it, corrects it with our 7% staircase code
(510 x 510-bit blocks of extended BCH(1020, 989) codewords that correct three
errors) and sends the corrected frames to the OTN deframer. It is one flat
block, `rxfec`, in IHP SG13G2 at 100 MHz, with twelve 1024x64 single-port and
four 512x32 two-port SRAMs.

![Placed layout](doc/rxfec_placed.png)

The placed layout above is run r10: the size-reduced RTL on the portrait
outline of 2380 x 3568 um. The three banks and the syndrome island sit in
the middle column with wide channels between the macro rows, the input
logic in the west margin and the output logic in the east margin.

## Status

The RTL is frozen (the decoder change of run r13 came after, for the placed
timing of r10), with the outline of 2380.32 x 3568.32 um (core) and
2400.48 x 3591.00 um (die) from the measured cells at 46%; the
specification's section RTL freeze gives the figures.

The design is **not signed off**. The RTL, the reference model, the
testbench and the flow through placement are in place at full size, and
the clock-tree, routing, GDS and view stages are written. Detailed routing,
GDS and the full sign-off run have not been done yet, because placed timing
and congestion are not yet good enough to route.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Iterations per block period | at least 4 | 4 | bench `test=workload`, 37da2fa |
| Line rate | at least 10,700 Mb/s | 10,710.4 Mb/s | bench `test=workload`, 37da2fa |
| West-to-east latency | at most 73,150 ns | 73,099 ns | bench `test=workload`, 37da2fa |
| Top-level testbench | every run passes | 11 of 11 runs | `make bench`, 37da2fa |
| Coverage | 90% of lines and branches | 99.80% lines, 99.54% branches | `make bench`, 37da2fa |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `make bench`, 37da2fa |
| Design input BER | from the model | 1.0e-3 (expected 3e-3 to 4.5e-3) | `make design-ber`, 69164ce |
| Standard cells | about 32,000 (sign-off bound 96,000) | 95,677 by the sign-off size check, 3.0 times the estimate | `signoff --only size`, r13 |
| Setup at the slow corner, 5% OCV | slack at least 0 | -2.5 ns after placement repair (open) | r10, 0c07443 |
| Hold at slow and fast corners | slack at least 0 | -0.57 ns slow, -0.24 ns fast, before the tree | r10, 0c07443 |
| Global route overflow | 0 | 100,302 (open) | r10, 0c07443 |
| Utilization | 46% | 47.7% after placement | r10, 0c07443 |
| Core-clock skew | at most 0.6 ns | 1.83 ns slow, 1.01 ns fast on a first trial tree (open) | `make skew` on r11 |
| Idle power share | at most 15% of full load | 6.4% on the floorplan netlist of the gated RTL, no wire load, no clock tree (open) | `make idle-power`, r12 |
| Static IR drop | at most 3% a rail | not measured | |

What is closed:

- the specification, interface specification and design review table (doc/);
- the reference model with its tests, and the design input BER from it;
- the full RTL with its unit benches, which pass;
- the top-level testbench, whose eleven runs all pass, with coverage above
  99% of lines and branches and the mutant bars met;
- the framer's lock time, which is one frame longer when the search window
  also holds F6F6 below the FAS (about one FAS in 230), checked by the
  `offsets` run;
- constraints for `func` and `shift`, synthesis, scan stitching on 16 chains
  by clock domain, floorplan, power grid and placement, with the floorplan
  check and the early sign-off;
- own gate-level checks: the scan shift simulation through all 16 chains
  (passes on the placed netlist) and the four-state reset simulation (r07),
  and the idle power check (r08).

What is open is listed in `signoff/pending` and in the run records under
`runs/`: the design input BER of 1.0e-3 (well
below the 3e-3 to 4.5e-3 the architecture expected, see the specification's
section Design input BER), the cell count, three times the estimate (the data movement between
line order and tile order, though under the sign-off bound now), placed timing (the decoders' second stage) and
congestion (r10), the idle power share (r12), core-clock skew (r11), then
routing, GDS and sign-off.

The locked planned size of 64,000 cells is twice the requirements'
estimate of about 32,000 cells.

## Running it

The checks of a landing are `bash .ci/run`, which calls `make ci`:

| Target | What it runs |
| --- | --- |
| `make model-test` | the reference model's tests |
| `make unit-test` | decoder, stream, window and bank unit benches |
| `make bench` | `signoff run signoff/rxfec.toml --only lock,design,bench,mutants,coverage` |
| `make place` | synthesis, floorplan, power grid and placement into `build/rxfec/` |
| `make fpcheck` | the floorplan and scan check on the placed database |
| `make early` | `signoff run --early` on the placed database |

Outside CI:

| Target | What it runs |
| --- | --- |
| `make cts`, `make route`, `make gds`, `make views` | clock tree, routing, GDS and the hand-off views (netlist, SDC, LEF, SPEF and Liberty a corner) |
| `make signoff` | everything to the views, the full `signoff run`, and the own checks on the final database |
| `make skew` | core-clock skew over every core-clock register and SRAM clock pin, at each corner |
| `make idle-power` | idle standard-cell power as a share of full load, from the gate-level workload run |

`make design-ber` repeats the design BER search of the reference model.
`make xprop` runs the four-state reset simulation of the synthesized netlist
(about 22 minutes), and `make scan-sim` the scan shift through every chain of
the placed netlist (about 3 minutes). Both use Icarus Verilog, are outside CI,
and take another netlist in `XPROP_NETLIST` or `SCAN_NETLIST`.
A CI run takes about 75 minutes, most of it synthesis (about 11 minutes),
placement with repair (about 45 minutes) and the mutants (about 7 minutes).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS is signed off. It also needs Yosys with `read_slang`,
OpenROAD, Verilator 5, Python 3 with numpy and pytest, and the IHP SG13G2 PDK
under `$PDK_ROOT`. The build folder `build/` is created by the flow and is
never committed.
