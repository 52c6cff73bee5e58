# Mariner-RXFEC

Mariner-RXFEC is the OTU2 receive super-FEC decoder of a 10G transponder chip.
It takes the deserialized line as 128-bit words on the rx word clock, finds
the OTU2 frame, descrambles it, corrects it with our 7% staircase code
(510 x 510-bit blocks of extended BCH(1020, 989) codewords that correct three
errors) and sends the corrected frames to the OTN deframer. It is one flat
block, `rxfec`, in IHP SG13G2 at 100 MHz, with twelve 1024x64 single-port and
four 512x32 two-port SRAMs.

![Placed layout](doc/rxfec_placed.png)

The placed layout above is the trial placement of the full RTL (run r04, on
the outline that the flow now uses). The
three banks and the syndrome island sit in the middle, the input logic in the
west margin and the output logic in the east margin.

## Status

The design is **not signed off**. The RTL, the reference model, the
testbench and the flow through global placement are in place at full size.
Clock tree, routing, GDS and the full sign-off run have not been done yet.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Iterations per block period | at least 4 | 4 | bench `test=workload`, r03, efea78f |
| Line rate | at least 10,700 Mb/s | 10,710.4 Mb/s | bench `test=workload`, r03, efea78f |
| West-to-east latency | at most 73,150 ns | 73,083 to 73,099 ns | every bench run, r03, efea78f |
| Design input BER | from the model | 1.0e-3 (expected 3e-3 to 4.5e-3) | `make design-ber`, 69164ce |
| Standard cells | about 32,000 (planned 64,000) | 143,037 at first synthesis (open) | r01, b6cab5f |
| Setup at the slow corner, 5% OCV | slack at least 0 | -20.7 ns after placement (open) | `make ci-flow`, r04, a856025 |
| Hold at slow and fast corners | slack at least 0 | -0.56 ns slow, -0.23 ns fast, before repair | `make ci-flow`, r04, a856025 |
| Global route overflow | 0 | 402,215 (open) | `make ci-flow`, r04, a856025 |
| Core-clock skew | at most 0.6 ns | not measured (no clock tree yet) | |
| Idle power share | at most 15% of full load | 22.5% on the trial placement's netlist (open) | `make idle-power`, r08 |
| Static IR drop | at most 3% a rail | not measured | |

What is closed:

- the specification, interface specification and design review table (doc/);
- the reference model with its tests, and the design input BER from it;
- the full RTL with its unit benches, which pass;
- the top-level testbench, of whose nine runs seven pass; `burst` and `axi`
  fail on decoding and are listed in `signoff/pending`;
- constraints for `func` and `shift`, synthesis, scan stitching on 16 chains
  by clock domain, floorplan, power grid and placement, with the floorplan
  check and the early sign-off.

What is open is listed in `signoff/pending` and in the run records under
`runs/`: the two failing bench runs, the design input BER of 1.0e-3 (well
below the 3e-3 to 4.5e-3 the architecture expected, see the specification's
section Design input BER), the cell count (the data movement between line order and tile order), placed
timing and congestion, then the clock tree, routing, GDS and sign-off.

## Running it

The checks of a landing are `bash .ci/run`, which calls `make ci`:

| Target | What it runs |
| --- | --- |
| `make model-test` | the reference model's tests |
| `make unit-test` | decoder, stream, window and bank unit benches |
| `make bench` | `signoff run signoff/rxfec.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and placement into `build/rxfec/` |
| `make fpcheck` | the floorplan and scan check on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make idle-power` | idle standard-cell power as a share of full load, from the gate-level workload run |

`make design-ber` repeats the design BER search of the reference model.
`make xprop` runs the four-state reset simulation of the synthesized netlist
(about 22 minutes), and `make scan-sim` the scan shift through every chain of
the placed netlist (about 3 minutes). Both use Icarus Verilog, are outside CI,
and take another netlist in `XPROP_NETLIST` or `SCAN_NETLIST`.
A CI run takes about 55 minutes, most of it synthesis (6 minutes) and
placement (about 35 minutes) of the full design.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS is signed off. It also needs Yosys with `read_slang`,
OpenROAD, Verilator 5, Python 3 with numpy and pytest, and the IHP SG13G2 PDK
under `$PDK_ROOT`. The build folder `build/` is created by the flow and is
never committed.
