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

The design is **not signed off**. The base of record is run r46: the flow
of commit 7bc6ebb to the global route stage, ten iterations of the
detailed router (3,329 violations left), then the final stage without the
repair on the routed wires and without antenna repair. The full
`signoff run signoff/rxfec.toml -D build=build/r46` of commit 0b7258e
ends SIGNOFF OPEN, with every miss on the pending list:

- pass: lock, design, size, structure, bench, coverage, mutants, equiv,
  gatesim (24 of 24 runs on the synthesized and routed netlists), rtl,
  crossings, placement, macros, grid, power, ir, parasitics, corners, sdc,
  constrained, exceptions, goals;
- open, each on a pending row: slack (setup -4.72 ns), electrical, clocks,
  antenna (811 nets), lvs (37 shorts), routing (3,483 rule marks and 1,037
  shorted nets) and drc (234 marks of 7 rules).

The drc check now runs the deck's main rules, as a release of this size
does, which took 19 minutes on r46's GDS instead of the 4.4 hours of the
full deck on r24's.

Most of the router's violations (1,880 of 3,329) are Metal4 shorts between
signals and the SRAMs' supply pins inside the macros, up to 100 um from
their pin edges. Run r51 traced them to the global route: the channels are
short of horizontal tracks next to the corridor, so the global router
climbs to Metal5 over the macros and comes down through gcells that have
no Metal4 capacity (1,250 of r46's 1,956 overflow units). With Metal5
blocked along the pin edges, the horizontal overflow at the corridor
doubles instead. The routed timing of r46 is about 3 ns worse than its
global route stage estimated (-1.46 ns), from the detours round the pin
rows, and its slew misses (up to 4.8 ns) are weak gates on those long
nets. Routed skew is 1.92 ns, from clock gate copies that drive long
routed nets, and the idle power share is 15.35%.

Runs since r46, none adopted:

- r47, r52 and r53 moved rows between the channels (bank 0's or bank 2's
  or the island's rows to bank 1). Each traded overflow from one place to
  another at about the same total (2,993, 3,817 and 2,010 against r48's
  1,896), and the west side of the corridor in bank 1's channel stays
  short in every variant.
- r48 is the committed tree stage on r46's placement. Taking out rebuffer
  chains on failing paths (commit ad15830) brings the tree stage to
  -0.875 ns and the global route stage to -1.24 ns, TNS -251 ns (r46:
  -1.46 ns, TNS -1,163 ns).
- r50 ran the route repair stage on r46's route. Its estimate reached
  -1.96 ns, but its rebuffer chains and the 2,683 cells that legalization
  moved read -11.6 ns once routed again (6,719 router violations) and
  extracted.
- r55 put both macro columns flush with the core edges, so that the
  margins and the corridor became one logic column. The placement's
  global route overflowed by 45,648 (r46: 836), nearly all of it vertical
  over the macros, because the outer halves of the channels lost their
  vertical paths.
- r56 ran six more router iterations on r46's route: 3,329 violations fell
  to 3,185, and the shorts into the macros stayed.
- r58 ran the route repair stage on r46's route with setup repair by
  sizing alone (1,561 cells resized, none added) and eleven router
  iterations. With the stage's own extraction the final database reads
  -2.84 ns, TNS -1,156 ns, and 3,194 router violations, against r46's
  -3.67 ns, TNS -3,171 ns and 3,329. The route repair stage now sizes
  only, and stays off by default (`ROUTED_REPAIR=1` turns it on) until a
  sign-off run has judged r58; none has run on it yet.

CI (`.ci/run` in a fresh clone with an empty HOME) passed on commit
c9181fe in 18 minutes, beside an ECO round.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Iterations per block period | at least 4 | 4 | `signoff run` bench (`test=workload`), 0b7258e |
| Line rate | at least 10,709 Mb/s | 10,710.4 Mb/s | `signoff run` bench (`test=workload`), 0b7258e |
| West-to-east latency | at most 73,150 ns | 73,099 ns | `signoff run` bench (`test=workload`), 0b7258e |
| Top-level testbench | every run passes | 12 of 12 runs on the RTL; on the synthesis and routed netlists (gatesim) | `signoff run`, r46, 0b7258e |
| Coverage | 90% of lines and branches | 99.81% lines, 99.55% branches | `signoff run`, r46, 0b7258e |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `signoff run`, r46, 0b7258e |
| Design input BER | from the model | 1.0e-3 (expected 3e-3 to 4.5e-3) | `make design-ber`, 69164ce |
| Standard cells | about 32,000 (sign-off bound 96,000) | 95,503 logic cells by the flow's synthesis, 3.0 times the estimate | r40, 1547b48 |
| Setup at the slow corner, 5% OCV | slack at least 0 | -4.72 ns, TNS -4,971 ns routed and extracted, no repair after the route (open) | `signoff run`, r46, 0b7258e |
| Hold at slow and fast corners | slack at least 0 | -0.64 ns slow, -0.19 ns fast in `func`; -0.65 ns in `shift` at the scan inputs (open) | `signoff run`, r46, 0b7258e |
| Routing | no violation | 3,483 rule marks and 1,037 shorted nets after ten router iterations, 37 shorts in LVS, 811 antenna nets (open) | `signoff run`, r46, 0b7258e |
| DRC | no violation | 234 marks of 7 rules, the deck's main rules, density not checked (open) | `signoff run`, r46, 0b7258e |
| Utilization | 46% | 47.4% after placement, 54.7% after routing | r46 |
| Core-clock skew | at most 0.6 ns | 1.920 ns slow, 0.836 ns fast, routed, extracted (open) | `make skew`, r46 |
| Idle power share | at most 15% of full load | 15.35%, routed, extracted (open) | `make idle-power`, r46 |
| Static IR drop | at most 1.5% a rail, the block's share of 3% | 0.19% VDD, 0.20% VSS, fed at the chip's strap crossings | `signoff run`, r46, 0b7258e |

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
  gatesim, crossings, the power grid and IR drop, and every other check
  that the list of passes above names;
- both ECO revisions on r46 with their goals: 106 cells added against
  150, none moved, and the bench's figures (4 iterations, 10,710 Mb/s,
  73,099 ns) on each revision, in their full sign-off runs of r57;
- own gate-level checks on the routed netlist of r46: the scan shift
  simulation through all 16 chains (`make scan-sim`) and the four-state
  reset simulation (`make xprop`) both pass.

What is open is listed in `signoff/pending` and in the run records under
`runs/`:

- a clean detailed route: r46's router left 3,329 violations, most of
  them Metal4 shorts inside the macros beside their pin rows, where the
  global router escapes the full channels (r51); the floorplan has to give
  the west side of the corridor in bank 1's channel more horizontal
  tracks, which moving rows between channels did not (r47, r52, r53);
- setup and hold with extracted parasitics, and the slew and capacitance
  misses; the route repair stage made them worse on r46 (r50);
- the antenna repair, left out because each of its passes runs the router
  again;
- core-clock skew and the idle power share on the routed database (above);
- DRC (234 marks of 7 rules) and LVS (37 shorts), from the router's
  violations;
- the design input BER of 1.0e-3, well below the 3e-3 to 4.5e-3 the
  architecture expected (the specification's section Design input BER);
- the cell count, three times the estimate, though under the sign-off bound;
- the two ECO revisions' layouts. Their RTL and bench changes are patches
  in `eco/` that make applies to copies under `build/`, each with its own
  sign-off configuration (`signoff/rxfec_eco1.toml`,
  `signoff/rxfec_eco2.toml`). The layout stage (`flow/lib/eco.tcl`) makes
  ECO 1 on r46's routed database and ECO 2 on ECO 1's, with router
  iterations 0 to 8 in each round (run r57). Both were signed off in full
  on commit 90f363a's flow: each passes 23 checks (bench, coverage,
  mutants, equiv, frozen, goals, gatesim, power and ir among them), and
  ECO 2's run ends SIGNOFF OPEN. Their routing (3,241 and 3,175 marks), LVS
  (23 and 21 shorts) and DRC (173 and 161 marks) come out below the base's,
  because the rounds' router iterations mend some of the base's own
  violations too. Setup is -35.82 and -35.98 ns, in ECO 1's own cells,
  which that stage placed at their synthesis sizes on nets that run round
  two macro rows. The ECO stage now sizes and buffers the edit's nets with
  their global route's parasitics. ECO 1 routed with it (run r59, slack
  and electrical checks only) reads -17.54 ns, so the repair halves the
  miss and does not close it, and the routed rounds and their sign-off
  have to be made again;
- a buffer at each port: 325 ports meet logic directly, in the base and
  in both revisions, because the flow inserts no port buffers.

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
| `make cts`, `make global-route`, `make route`, `make gds`, `make views` | clock tree, global routing with repair, detailed routing, antenna repair and fill, GDS and the hand-off views (netlist, SDC, LEF, SPEF and Liberty a corner) |
| `make signoff` | everything to the views, the full `signoff run`, and the own checks on the final database |
| `make skew` | core-clock skew over every core-clock register and SRAM clock pin, at each corner |
| `make idle-power` | idle standard-cell power as a share of full load, from the gate-level workload run |

`make route` takes `ROUTE_ITERATIONS` (the detailed router's last pass, counted from 0, 16 by
default) and `ANTENNA_ROUTE_PASSES` (0 leaves out the antenna repair) for a
trial route; run r24 used 3 and 0. It runs in two steps: `flow/lib/route.tcl`
writes the detailed route as `6_2_route.odb`, and `flow/lib/route_repair.tcl`
adds the antenna diodes and fill for `6_final.odb` and extracts it. With
`ROUTED_REPAIR=1` it first resizes cells for setup with the routed
parasitics, adding none, and routes the changed nets again
(`6_3_repair.odb`, with `reports/route_repair.txt`). That repair is off by
default until a sign-off run has judged it (run r58). Both steps read
`ROUTE_ITERATIONS`.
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
which takes about 40 minutes off a run. On commit c9181fe, `bash .ci/run`
in a fresh clone with an empty `HOME` passed in 18 minutes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS is signed off. It also needs Yosys with `read_slang`,
OpenROAD, Verilator 5, Python 3 with numpy and pytest, and the IHP SG13G2 PDK
under `$PDK_ROOT`. The build folder `build/` is created by the flow and is
never committed.
