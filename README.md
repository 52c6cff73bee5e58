# Mariner-RXFEC

Mariner-RXFEC is the OTU2 receive super-FEC decoder of a 10G transponder chip.
It takes the deserialized line as 128-bit words on the rx word clock, finds
the OTU2 frame, descrambles it, corrects it with our 7% staircase code
(510 x 510-bit blocks of extended BCH(1020, 989) codewords that correct three
errors) and sends the corrected frames to the OTN deframer. It is one flat
block, `rxfec`, in IHP SG13G2 at 100 MHz, with twelve 1024x64 single-port and
four 512x32 two-port SRAMs.

![Routed layout](doc/rxfec_routed.png)

The picture is the routed layout of run r46, the current floorplan, on the
portrait outline of 2380 x 3568 um. The three banks and the syndrome
island sit in the middle column, each as two rows of macros whose pins
face the channel between them, with a 240 um routing corridor between the
macro columns. Bank 1's channel, the second from the top, is the tallest
of the bank channels. The input logic is in the west margin beside the
line input pins, and the output logic in the east margin beside the
output pins. The horizontal Metal5 wires (red) cross the macros and
bundle in the channels, the vertical lines are the power grid's TopMetal1
straps, and the diamonds mark the grid's pins on them.

## Status

The RTL is frozen with the outline of 2380.32 x 3568.32 um (core) and
2400.48 x 3591.00 um (die) from the measured cells at 46%; the
specification's section RTL freeze gives the figures. Three changes came
after the freeze, each for a placed timing report: the decoder stages
(run r13), copies of high-fanout select and stage registers (run r16), and
two copies of the output's write queue head pointer (run r30).

The design is **not signed off**. Run r46 is the first database of the
current flow that was routed to the end and checked: the flow of commit
7bc6ebb to the global route stage, ten passes of the detailed router
(3,329 violations left), then the final stage of commit ad15830 without the
repair on the routed wires (`ROUTED_REPAIR=0`) and without antenna repair.
Two `signoff run`s with `--only` (so no verdict) covered every check but
drc, bench, coverage and mutants on it. The second ran on the final
database made again with the router's patches (commit 9f8341b), which the
first had lost, and repeated the layout and timing checks:

- pass: lock, design, size, structure, equiv, gatesim (24 of 24 runs on
  the synthesized and routed netlists), rtl (every register matched to the
  RTL, for the first time on a routed layout), grid, power, ir, crossings,
  placement, macros, parasitics, corners, sdc, constrained, exceptions;
- open, each on a pending row: slack (setup -4.72 ns), electrical, clocks,
  antenna, lvs (37 shorts) and routing (3,483 rule marks and 1,037
  shorted nets).

The bench, coverage and mutants ran in CI on commits ad15830 and 9f8341b
and passed.
drc was left out, since the deck took 4.4 hours on r24's GDS and r46's GDS
keeps the router's violations.

The routed timing of r46 is about 3 ns worse than its global route stage
estimated (-1.46 ns), and the slew misses (up to 4.8 ns) show the detours
of nets round the crowded pin rows of the macros. Most of the router's
violations (1,967 of 3,329) are Metal4 shorts between signals and the
SRAMs' own supply pins, 5 to 90 um inside the macros beside their pin
rows (runs/r46). Routed skew is 1.92 ns, from clock gate copies that
drive long routed nets, and the idle power share is 15.35%, against 14.60%
with placement parasitics.

Runs r47 and r48 tried the next steps before the detailed route:

- r47 gave bank 0's channel its rows back (from bank 2). The global route
  stage then ends at -1.37 ns, TNS -35 ns (r46: -1.46 ns, TNS -1,163 ns),
  but the overflow after the tree rises from 1,956 to 2,993, in the west
  half of bank 1's channel. It is not adopted.
- The tree stage now takes out chains of rebuffer cells on failing paths
  (commit ad15830): on r46's tree database that gains 0.37 ns of WNS for
  13 ns of TNS. In the flow, on r46's placement (r48), it took out 131
  rebuffer cells, and the tree stage ended at -0.875 ns, TNS -94 ns
  (r46: -1.00 ns, TNS -102 ns), with an overflow after the tree of 1,896.
- The global route stage of r48 ends at -1.24 ns, TNS -251 ns, hold
  -0.43 ns (r46: -1.46 ns, TNS -1,163 ns).
- r48 also showed that an obstruction on Metal4 over the macros changes
  nothing in global routing, which already counts that layer as blocked,
  so it is not in the flow.

CI (`.ci/run` in a fresh clone with an empty HOME) passed on commit
9f8341b in 18 minutes, beside the flow runs.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Iterations per block period | at least 4 | 4 | bench `test=workload`, 37da2fa |
| Line rate | at least 10,700 Mb/s | 10,710.4 Mb/s | bench `test=workload`, 37da2fa |
| West-to-east latency | at most 73,150 ns | 73,099 ns | bench `test=workload`, 37da2fa |
| Top-level testbench | every run passes | 12 of 12 runs on the RTL; on the synthesis and routed netlists (gatesim) | CI, 9f8341b; `signoff run --only`, r46 |
| Coverage | 90% of lines and branches | 99.81% lines, 99.55% branches | `make bench`, r25, eb3bbac |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `signoff run`, r24, 143b115 |
| Design input BER | from the model | 1.0e-3 (expected 3e-3 to 4.5e-3) | `make design-ber`, 69164ce |
| Standard cells | about 32,000 (sign-off bound 96,000) | 95,503 logic cells by the flow's synthesis, 3.0 times the estimate | r40, 1547b48 |
| Setup at the slow corner, 5% OCV | slack at least 0 | -4.72 ns, TNS -4,971 ns routed and extracted, no repair after the route (open) | `signoff run --only`, r46 |
| Hold at slow and fast corners | slack at least 0 | -0.64 ns slow, -0.19 ns fast in `func`; -0.65 ns in `shift` at the scan inputs (open) | `signoff run --only`, r46 |
| Routing | no violation | 3,483 rule marks and 1,037 shorted nets after ten router passes, 37 shorts in LVS, 811 antenna nets (open) | `signoff run --only`, r46 |
| DRC | no violation | not run on r46; 2,288 marks of 9 rules on r24 (open) | `signoff run`, r24, 143b115 |
| Utilization | 46% | 47.4% after placement, 54.7% after routing | r46 |
| Core-clock skew | at most 0.6 ns | 1.920 ns slow, 0.836 ns fast, routed, extracted (open) | `make skew`, r46 |
| Idle power share | at most 15% of full load | 15.35%, routed, extracted (open) | `make idle-power`, r46 |
| Static IR drop | at most 3% a rail | 0.19% VDD, 0.20% VSS, fed at the chip's strap crossings | `signoff run --only`, r46 |

What is closed:

- the specification, interface specification and design review table (doc/);
- the reference model with its tests, and the design input BER from it;
- the full RTL with its unit benches, which pass;
- the top-level testbench, whose twelve runs all pass, with coverage above
  99% of lines and branches and the mutant bars met; the five surviving
  mutants change nothing that the ports show under legal stimulus (the
  verification document gives each reason);
- constraints for `func` and `shift`, synthesis, scan stitching on 16 chains
  by clock domain and by location, balanced to one flip-flop within a domain
  (r17), floorplan with a 240 um routing corridor (r37) and a 302 um
  channel for bank 1 (r46), power grid and
  placement, with the floorplan check and the early sign-off;
- placed timing with placement parasitics, -0.44 ns on the current
  floorplan (r46), against the target of -0.5 ns;
- on r46's routed layout: equivalence to the synthesis, the rtl check,
  gatesim, crossings, the power grid and IR drop;
- own gate-level checks on the routed netlist of r46: the scan shift
  simulation through all 16 chains (`make scan-sim`) and the four-state
  reset simulation (`make xprop`) both pass.

What is open is listed in `signoff/pending` and in the run records under
`runs/`:

- a clean detailed route: r46's router left 3,329 violations, most of
  them Metal4 shorts inside the macros beside their pin rows;
- setup and hold with extracted parasitics, and the slew and capacitance
  misses, which the route repair stage addresses but which was not run on
  r46, since its pass of the router over the whole block takes hours;
- the antenna repair, left out for the same reason;
- core-clock skew and the idle power share on the routed database (above);
- the DRC deck on a routed GDS of the current flow;
- the design input BER of 1.0e-3, well below the 3e-3 to 4.5e-3 the
  architecture expected (the specification's section Design input BER);
- the cell count, three times the estimate, though under the sign-off bound;
- the two ECO revisions. Their RTL and bench changes are patches in `eco/`
  that make applies to copies under `build/`, each with its own sign-off
  configuration (`signoff/rxfec_eco1.toml`, `signoff/rxfec_eco2.toml`),
  whose bench, coverage and mutants pass on its copy. On r46's routed
  database the layout stage (`flow/lib/eco.tcl`) makes both as edits,
  with 106 cells added from the base (ECO 1 47, ECO 2 59) against 150 and
  no instance moved, and the sign-off's equivalence proof passes on both
  (run r49). ECO 1 was also routed, with one pass of the router (11,559
  violations, 8,024 routing marks in the sign-off against the base's
  3,483, and 634 LVS shorts against 37) after the stage removes the
  router's off-grid wires at the SRAM pins and ports, which had stopped
  it with DRT-1010; its equivalence and frozen checks pass on the routed
  database. ECO 2 was made as an edit only and not routed, and neither
  revision's timing or deck checks were run.

The locked planned size of 64,000 cells is twice the requirements'
estimate of about 32,000 cells, which the pending list records
(`planned_cells`).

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
| `make cts`, `make global-route`, `make route`, `make gds`, `make views` | clock tree, global routing with repair, detailed routing, then repair with extracted parasitics, antenna repair and fill, GDS and the hand-off views (netlist, SDC, LEF, SPEF and Liberty a corner) |
| `make signoff` | everything to the views, the full `signoff run`, and the own checks on the final database |
| `make skew` | core-clock skew over every core-clock register and SRAM clock pin, at each corner |
| `make idle-power` | idle standard-cell power as a share of full load, from the gate-level workload run |

`make route` takes `ROUTE_ITERATIONS` (the detailed router's last pass, counted from 0, 16 by
default) and `ANTENNA_ROUTE_PASSES` (0 leaves out the antenna repair) for a
trial route; run r24 used 3 and 0. It runs in two steps: `flow/lib/route.tcl`
writes the detailed route as `6_2_route.odb`, and `flow/lib/route_repair.tcl`
adds the antenna diodes and fill for `6_final.odb` and extracts it. With
`ROUTED_REPAIR=1` it first repairs slew, capacitance, fanout, setup and hold
with the routed parasitics and routes the changed nets again
(`6_3_repair.odb`, with `reports/route_repair.txt`). That repair is off by
default, because on r46's route it made timing worse (run r50). Both steps
read `ROUTE_ITERATIONS`.
`make eco1` and `make eco2` patch a copy of the sources for each ECO revision,
run its bench through its sign-off configuration and compare the synthesis of
the copy with the base's. `make eco1-layout` and `make eco2-layout` derive
each revision's patch from the two syntheses and apply it to the routed
database in `ECO_BASE_BUILD` (the flow's build folder by default; r49 used `build/r46`, r27
used `build/r24a`), and `make eco1-equiv` and `make eco1-gds` (or `eco2-`) prove
and stream out the result.
`make design-ber` repeats the design BER search of the reference model.
`make xprop` runs the four-state reset simulation of the synthesized netlist
(about 22 minutes), and `make scan-sim` the scan shift through every chain of
the placed netlist (about 3 minutes). Both use Icarus Verilog, are outside CI,
and take another netlist in `XPROP_NETLIST` or `SCAN_NETLIST`.
CI runs the flow through the legalized global placement in its own build
folder, without the repair that only the full flow needs (`PLACE_REPAIR=0`),
which takes about 40 minutes off a run. On commit 8b753d8, `bash .ci/run`
in a fresh clone with an empty `HOME` passed in 27 minutes beside one
global route run (35 minutes on 2c66cff beside two other runs).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS is signed off. It also needs Yosys with `read_slang`,
OpenROAD, Verilator 5, Python 3 with numpy and pytest, and the IHP SG13G2 PDK
under `$PDK_ROOT`. The build folder `build/` is created by the flow and is
never committed.
