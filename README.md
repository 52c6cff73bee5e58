# Mariner-RXFEC

Mariner-RXFEC is the OTU2 receive super-FEC decoder of a 10G transponder chip.
It takes the deserialized line as 128-bit words on the rx word clock, finds
the OTU2 frame, descrambles it, corrects it with our 7% staircase code
(510 x 510-bit blocks of extended BCH(1020, 989) codewords that correct three
errors) and sends the corrected frames to the OTN deframer. It is one flat
block, `rxfec`, in IHP SG13G2 at 100 MHz, with twelve 1024x64 single-port and
four 512x32 two-port SRAMs.

![Placed layout](doc/rxfec_placed.png)

The placed layout above is run r16: the RTL with the copied select
registers, on the portrait outline of 2380 x 3568 um. The three banks and
the syndrome island sit in the middle column, with wide channels between
the macro rows and a 160 um routing corridor between the macro columns.
The input logic is in the west margin and the output logic in the east
margin.

## Status

The RTL is frozen with the outline of 2380.32 x 3568.32 um (core) and
2400.48 x 3591.00 um (die) from the measured cells at 46%; the
specification's section RTL freeze gives the figures. Two changes came
after the freeze, each for a placed timing report: the decoder stages
(run r13) and copies of high-fanout select and stage registers (run r16).

The design is **not signed off**. The RTL, the reference model, the
testbench and the flow through placement, the clock tree and global routing
are in place at full size, and the detailed routing, GDS and view stages are
written. The second full pass (run r22, flow of 2baa802) routed every net
globally and was stopped in the repair after it, so no detailed route, GDS
or full sign-off run exists yet. Placed timing is 1.75 ns short of the
target of -0.5 ns.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Iterations per block period | at least 4 | 4 | bench `test=workload`, 37da2fa |
| Line rate | at least 10,700 Mb/s | 10,710.4 Mb/s | bench `test=workload`, 37da2fa |
| West-to-east latency | at most 73,150 ns | 73,099 ns | bench `test=workload`, 37da2fa |
| Top-level testbench | every run passes | 11 of 11 runs | `make bench`, 37da2fa |
| Coverage | 90% of lines and branches | 99.80% lines, 99.54% branches | `make bench`, 37da2fa |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `make bench`, 37da2fa |
| Design input BER | from the model | 1.0e-3 (expected 3e-3 to 4.5e-3) | `make design-ber`, 69164ce |
| Standard cells | about 32,000 (sign-off bound 96,000) | 95,841 by the sign-off size check, 3.0 times the estimate | `signoff --only size`, r16 |
| Setup at the slow corner, 5% OCV | slack at least 0 | -2.25 ns, TNS -244 ns after placement repair (r22, 2baa802); -3.90 ns, TNS -2,688 ns after the tree (r21, fdcd5a6) (open) | r22, r21 |
| Hold at slow and fast corners | slack at least 0 | 0.02 ns slow, -0.06 ns fast after the tree's hold repair, 5,656 hold buffers | r21, fdcd5a6 |
| Global route overflow | 0 | 11,537 on the r21 tree, 30,296 on the r18 tree of r22 (open) | r21, fdcd5a6 |
| Utilization | 46% | 47.1% after placement | r22, 2baa802 |
| Core-clock skew | at most 0.6 ns | 0.479 ns slow, 0.461 ns fast, tree only, placement parasitics; not yet routed (open) | r21, fdcd5a6 |
| Idle power share | at most 15% of full load | 15.82% on the clock tree's netlist, placement parasitics (open) | `make idle-power`, r22 |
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
  by clock domain and by location, balanced to one flip-flop within a domain
  (r17), floorplan with a routing corridor (r14), power grid and placement,
  with the floorplan check and the early sign-off;
- the clock tree with copies of spread clock gates by location and a
  balance step of our own, with clk_axi delayed to clk_core's window
  (r18, r21), and global routing without the tree's non-default rules (r22);
- own gate-level checks: the scan shift simulation through all 16 chains
  (passes on the clock tree's netlist of r22, hold buffers included), the
  four-state reset simulation (passes on the r16 synthesis netlist), and the
  idle power check (r08).

What is open is listed in `signoff/pending` and in the run records under
`runs/`:

- placed setup timing, -2.25 ns (r22), at the syndrome input's read
  position and the window's selects into decoder 1, which is placed about
  1 mm from the syndrome memories; RTL copies and a registered read position
  (r20) shortened those paths but placed worse as a whole and were not
  merged, and a placement region for the decoders' flip-flops alone (r23)
  made timing worse and failed legalization;
- the clock tree of r22 was 7.8 ns deep and needed 9,679 hold buffers; the
  tree of r21 (skew 0.48 ns at both corners, 251 balance buffers against
  5,161, 5,656 hold buffers) has not yet been routed, and the sign-off's
  equivalence check has not yet seen its gate copies;
- congestion, 11,537 of overflow at global route on the r21 tree (30,296 on
  the r18 tree of r22);
- the idle power share, 15.82% on the r22 tree's netlist (r22);
- detailed routing, GDS, the hand-off views, IR drop, the full sign-off in
  both modes and the own checks on a routed netlist, none of which have run;
- gaps of the top-level bench that mutants of the r20 RTL showed and that
  hold for the current RTL too: the check gearbox never refuses a word, the
  column pass never runs an urgent pass, and the older flip buffer never
  merges into its entry 3;
- the design input BER of 1.0e-3, well below the 3e-3 to 4.5e-3 the
  architecture expected (the specification's section Design input BER);
- the cell count, three times the estimate, though under the sign-off bound.

The locked planned size of 64,000 cells is twice the requirements'
estimate of about 32,000 cells.

## Running it

The checks of a landing are `bash .ci/run`, which calls `make ci`:

| Target | What it runs |
| --- | --- |
| `make model-test` | the reference model's tests |
| `make unit-test` | decoder, stream, window and bank unit benches |
| `make bench` | `signoff run signoff/rxfec.toml --only lock,design,bench,mutants,coverage` |
| `make ci-flow` | synthesis, floorplan, power grid and legalized global placement with scan stitching into `build/ci-flow/`, then `make fpcheck` (the floorplan and scan check) and `make early` (`signoff run --early`) on it |

Outside CI:

| Target | What it runs |
| --- | --- |
| `make place` | synthesis, floorplan, power grid and placement with repair into `build/rxfec/` |
| `make cts`, `make global-route`, `make route`, `make gds`, `make views` | clock tree, global routing with repair, detailed routing with antenna repair and fill, GDS and the hand-off views (netlist, SDC, LEF, SPEF and Liberty a corner) |
| `make signoff` | everything to the views, the full `signoff run`, and the own checks on the final database |
| `make skew` | core-clock skew over every core-clock register and SRAM clock pin, at each corner |
| `make idle-power` | idle standard-cell power as a share of full load, from the gate-level workload run |

`make design-ber` repeats the design BER search of the reference model.
`make xprop` runs the four-state reset simulation of the synthesized netlist
(about 22 minutes), and `make scan-sim` the scan shift through every chain of
the placed netlist (about 3 minutes). Both use Icarus Verilog, are outside CI,
and take another netlist in `XPROP_NETLIST` or `SCAN_NETLIST`.
CI runs the flow through the legalized global placement in its own build
folder, without the repair that only the full flow needs (`PLACE_REPAIR=0`),
which takes about 40 minutes off a run. On the RTL of run r16, `make ci-flow`
took 20 minutes at eight threads and `make bench` 13 minutes, so a landing
takes about 35 minutes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS is signed off. It also needs Yosys with `read_slang`,
OpenROAD, Verilator 5, Python 3 with numpy and pytest, and the IHP SG13G2 PDK
under `$PDK_ROOT`. The build folder `build/` is created by the flow and is
never committed.
