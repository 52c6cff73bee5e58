# Mariner-RXFEC

Mariner-RXFEC is the OTU2 receive super-FEC decoder of a 10G transponder chip.
It takes the deserialized line as 128-bit words on the rx word clock, finds
the OTU2 frame, descrambles it, corrects it with our 7% staircase code
(510 x 510-bit blocks of extended BCH(1020, 989) codewords that correct three
errors) and sends the corrected frames to the OTN deframer. It is one flat
block, `rxfec`, in IHP SG13G2 at 100 MHz, with twelve 1024x64 single-port and
four 512x32 two-port SRAMs.

![Routed layout](doc/rxfec_routed.png)

The picture is the routed layout of run r46, of the RTL before the repairs
below and of the former floorplan, which gave each bank a strip of its own,
on the portrait outline of 2380 x 3568 um. The macros sit in the middle
column as strips of two rows whose pins face the channel between them, with
a 240 um routing corridor between the macro columns. The current floorplan
(doc/floorplan.rst) orders the bank rows by lane instead, so that each
lane's three macros lie in neighbouring strips, and puts the syndrome island
at the south edge; it has no routed layout yet. The input logic is in the
west margin beside the line input pins, and the output logic in the east
margin beside the output pins. The horizontal Metal5 wires (red) cross the macros and
bundle in the channels, the vertical lines are the power grid's TopMetal1
straps, and the diamonds mark the grid's pins on them.

## Status

The design is **not signed off**. The RTL was repaired after the layout of
record for faults that driving the ports and reading the constraints found
(runs r61 and r63), so the routed base of record, r46, and its ECO rounds
(r57) are of the RTL before the repairs. r63 took the RTL of commit
d002f29 to a global route overflow of 3,677 and 6,088 router violations
after ten passes, and was not finished, because two more repairs followed
(the read-out timer's cadence and the column pass's start) and the
floorplan changed. Ordering the bank rows by lane, with the island at the
south edge and taller middle channels, cut the tree stage's first global
route overflow on r63's netlist from 3,677 to 535, and the global route
stage's setup estimate from -1.47 to -0.81 ns and its hold from -0.72 to
-0.13 ns (r66, r68).
Run r69 lays out the final RTL of commit 6bb80b2 on that floorplan: its
placement ended at setup -1.92 ns (summary line, TNS -10.5 ns) with an
overflow of 224, its tree stage at setup -1.028 ns (TNS -109.5 ns) with
hold met, and its first global route overflowed by 693 (r63: 3,677). The
global route stage ended at setup -0.79 ns (TNS -5.81 ns) and hold
-0.06 ns with global-route parasitics. The detailed router ended its 17
iterations with 886 violations (726 Metal4 shorts, 771 of the marks with
a supply net; r63: 6,088 after ten iterations, r46: 3,329). All 886 lie
inside macro outlines, where the global route, with five congestion
iterations, had left an overflow of 693 (r69). With up to 60 iterations the
global route of r69's tree stage ends without overflow, and the detailed
router then ends with 2 violations after 57 minutes on 8 threads instead of
886 after 5 hours 50 minutes on 12 (r69b). The route stage now refuses to
start from a global route with overflow.

Run r71 lays out the RTL of commit ee276db, with the repairs for gaps in
`rx_valid` below, on that flow: placement at setup -1.569 ns, the tree stage
at -0.754 ns with hold met, and a global route stage without overflow that
ends at setup -0.83 ns (TNS -26.8 ns) and hold -0.22 ns with global-route
parasitics. Its detailed router reached zero violations after nine
iterations in 41 minutes on 12 threads. Its route repair, GDS, sign-off and
both ECO rounds have not run yet.

The repairs, each with a testbench phase or an own check that failed before
it and passes now:

- a flywheel start in the run state drops the block still arriving, the
  flush timer fires from cycle 2,437 on, and the output's write queue never
  takes more half tiles than it holds (`+timer` phases of the short
  workload run);
- the late rows of a block completed at a period start survive a loss in
  that cycle (`resets +reset_edge`, a sweep of the rx reset over core
  cycles 9 to 20);
- once locked, frame A and frame B alternate with the frame count, so one
  MFAS bit error no longer aborts the window (`clean +mfas`);
- the blocks flushed after a loss of signal leave on the lock's cadence,
  and every read-out that the period timer starts, in flush or before it,
  comes one block period after the previous one, so the blocks read out
  after a late loss, a late frame A or a pause past the flywheel point leave
  within 73,150 ns (`los +flush_latency`, falls at words 1,788, 1,818 to
  2,021 and 2,028 or 2,035, and a 45-cycle pause);
- four passes in every period at the design load and with errors packed
  into a 48 x 48 region and a 32-row check band: the column pass starts at
  cycle 672, after the first decoding pass has committed, so that pass's
  newest flips need no late crossing, and flip buffers take a result with
  one free entry per tile row (`load +iterations`, its clustered phase);
- no reset port clears a register that another domain samples: each domain
  enters reset from a synchronized copy, the core at its 11th edge after
  `rst_core_n` falls and after the register port's readies have fallen
  (`make reset-check`, and the `resets` run's checks of the interface's
  reset rules);
- `clk_axi` may reach its pin within 0.5 ns of `clk_core`, which the
  constraints time as inter-clock uncertainty (`make axi-phase-check`, and
  the integration notes);
- through a gap in `rx_valid` shorter than 256 cycles that the window goes
  on through, the emitter sends a word for every line cycle that the gap
  lost, and each start's delay is measured against the line's own cycles,
  so the words received before the gap, and those sent during it, leave
  within the lock's two-cycle band (`los +flush_latency +lost_words`, gaps
  of 1, 2, 6, 12, 18 and a drawn length; 73,088 to 73,110 ns, against up to
  73,320 ns before the repair).

The review of these changes (the design review's third table) found a
corruption of the output after line pauses of 21 to 35 cycles, which is
repaired (DR-18), and that the timer cases' delays exceed three block
periods (DR-20), which the timer and gap repairs close.

The RTL of commit ee276db synthesizes to 95,633 logic cells by the flow
(r71; the sign-off bound is 96,000). Its full top-level testbench, coverage and
mutant checks pass (`signoff run --only lock,design,bench,mutants,coverage`
on commit 5db616c: 12 of 12 runs, mutants 28 of 30 and 16 of 20; the
survivors and why no port shows them are in the verification document,
where one of them, in the scheduler's flush-period grid, is a promise of
the specification that no run checks yet). Both ECO revisions' patches apply to the
repaired sources, and their benches pass.

The flow now puts a buffer on every switching port (r60).

The base of record and its open items are those of r46, on the flow of
commit 7bc6ebb to the global route stage, ten iterations of the detailed
router (3,329 violations left) and the final stage without the repair on
the routed wires and without antenna repair. The full
`signoff run signoff/rxfec.toml -D build=build/r46` of commit 0b7258e
ended SIGNOFF OPEN, with every miss on the pending list:

- pass: lock, design, size, structure, bench, coverage, mutants, equiv,
  gatesim, rtl, crossings, placement, macros, grid, power, ir, parasitics,
  corners, sdc, constrained, exceptions, goals;
- open, each on a pending row: slack (setup -4.72 ns), electrical, clocks,
  antenna (811 nets), lvs (37 shorts), routing (3,483 rule marks and 1,037
  shorted nets) and drc (234 marks of 7 rules).

Most of the router's violations (1,880 of 3,329) are Metal4 shorts between
signals and the SRAMs' supply pins inside the macros, up to 100 um from
their pin edges. Run r51 traced them to the global route: the channels are
short of horizontal tracks next to the corridor, so the global router
climbs to Metal5 over the macros and comes down through gcells that have
no Metal4 capacity. The routed timing of r46 is about 3 ns worse than its
global route stage estimated, from the detours round the pin rows, and its
slew misses are weak gates on those long nets. Routed skew is 1.92 ns, from
clock gate copies that drive long routed nets, and the idle power share is
15.35%. Runs r47 to r59 tried channel heights, macro columns at the core
edges, more router iterations, repair on the routed wires and ECO repair
(their records say what each gave), and none was adopted.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Iterations per block period | at least 4 | 4 in every period of the bench's load phases on the repaired RTL, the clustered phase included; 3 in some periods of it before the repair (open until the repaired design is signed off) | `signoff run` bench, 50007ce; before: 189e027 |
| Line rate | at least 10,709 Mb/s | 10,710.4 Mb/s | `signoff run` bench (`test=workload`), 14f8149 |
| West-to-east latency | at most 73,150 ns | 73,105 ns in the workload; every block that the period timer reads out within 73,150 ns in the `los` run (73,552 ns before the repair); words received before a short gap in `rx_valid` 73,088 to 73,110 ns (73,320 ns before the repair); not yet signed off on a layout | `signoff run` bench, 5db616c; before: 189e027 and 9270e8d |
| Top-level testbench | every run passes | 12 of 12 runs on the RTL; gate-level runs not yet made on the repaired design | `signoff run`, 50007ce |
| Coverage | 90% of lines and branches | 99.72% lines, 99.13% branches | `signoff run` in CI, cc0300e |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `signoff run` in CI, cc0300e |
| Design input BER | from the model | 1.0e-3 (expected 3e-3 to 4.5e-3) | `make design-ber`, 69164ce |
| Standard cells | about 32,000 (sign-off bound 96,000) | 95,204 logic cells by the flow's synthesis, 3.0 times the estimate | r69, 6bb80b2 |
| Setup at the slow corner, 5% OCV | slack at least 0 | -4.72 ns, TNS -4,971 ns on r46, routed and extracted (open); the final repaired RTL's r63: -1.639 ns, TNS -155 ns after the tree stage, -1.47 ns, TNS -599 ns at the global route stage, not yet extracted | `signoff run`, r46, 0b7258e; r63, d002f29 |
| Hold at slow and fast corners | slack at least 0 | -0.64 ns slow, -0.19 ns fast in `func`; -0.65 ns in `shift` at the scan inputs (open) | `signoff run`, r46, 0b7258e |
| Routing | no violation | 3,483 rule marks and 1,037 shorted nets after ten router iterations, 37 shorts in LVS, 811 antenna nets (open); r63: 6,088 router violations after ten passes | `signoff run`, r46, 0b7258e; r63's router, d002f29 |
| DRC | no violation | 234 marks of 7 rules, the deck's main rules, density not checked (open) | `signoff run`, r46, 0b7258e |
| Utilization | 46% | 47.0% after placement (r69), 54.7% after routing (r46) | r69, r46 |
| Core-clock skew | at most 0.6 ns | 1.920 ns slow, 0.836 ns fast, routed, extracted (open) | `make skew`, r46 |
| Idle power share | at most 15% of full load | 15.35%, routed, extracted (open) | `make idle-power`, r46 |
| Static IR drop | at most 1.5% a rail, the block's share of 3% | 0.19% VDD, 0.20% VSS, fed at the chip's strap crossings | `signoff run`, r46, 0b7258e |

What is closed:

- the specification, interface specification and design review table (doc/);
- the reference model with its tests, and the design input BER from it;
- the full RTL with its unit benches, which pass;
- the top-level testbench, whose twelve runs all pass on the repaired RTL,
  with coverage above 99% of lines and branches and the mutant bars met;
  the five surviving mutants change nothing that the ports show under legal
  stimulus (the verification document gives each reason), and a sixth that
  survived the first run on the repaired RTL (a bit of the update unit's
  merge with the write two cycles ahead) is killed by a directed case in
  the `patterns` run;
- the `clk_axi` arrival check (`make axi-phase-check`) and the
  reset-domain crossing check (`make reset-check`) in CI. The crossing
  check accepts one exception, listed with its reason in
  `tests/resets/waivers.toml`: the FIFO read side's `word_valid` and
  `word_missing` read entry flags that an rx reset can change through the
  entry clock gates in the two or three core cycles before the read side
  enters reset, and what is read then is discarded with the loss of signal;
- on the RTL of commit d002f29 (r63), before the last two repairs: the
  four-state reset simulation of its synthesized netlist and the scan shift
  simulation through all 16 chains of its placed netlist (`make xprop`,
  `make scan-sim`) pass;
- constraints for `func` and `shift`, synthesis, scan stitching on 16 chains
  by clock domain and by location, balanced to one flip-flop within a domain
  (r17), floorplan with a 240 um routing corridor (r37) and bank rows
  ordered by lane with the island at the south edge (r66, r68), power grid
  and placement with port buffers, with the floorplan check (passing on
  r69's placement) and the early sign-off;
- on r46's routed layout, of the RTL before the repairs: equivalence to the
  synthesis, the rtl check, gatesim, crossings, the power grid and IR drop,
  and every other check that the list of passes above names, and the scan
  shift simulation through all 16 chains and the four-state reset
  simulation on its routed netlist.

What is open is listed in `signoff/pending` and in the run records under
`runs/`:

- the layout of the repaired RTL to GDS and its full sign-off, then both
  ECO rounds on it with their sign-off, views and own checks
  (`make signoff`, which now builds and checks all three levels);
- the route repair, GDS and sign-off of r71, whose detailed route ended
  with no violation, and with them the DRC and LVS of a clean route;
- setup and hold with extracted parasitics, and the slew and capacitance
  misses; the route repair stage made them worse on r46 (r50), and sizing
  alone helped (r58, not signed off);
- the antenna repair, left out because each of its passes runs the router
  again;
- core-clock skew and the idle power share on the routed database (above);
- DRC (234 marks of 7 rules) and LVS (37 shorts), from the router's
  violations;
- the `los` run fails on seed 2 of the bench ("lock starting on frame B
  opened at block 3, expected 2"), before and after the gap repairs; the
  default seed passes, and the cause has not been traced;
- the design input BER of 1.0e-3, well below the 3e-3 to 4.5e-3 the
  architecture expected (the specification's section Design input BER);
- the cell count, three times the estimate, though under the sign-off bound.

The locked planned size of 64,000 cells is twice the requirements'
estimate of about 32,000 cells, which the pending list records
(`planned_cells`).

## Running it

The checks of a landing are `bash .ci/run`, which calls `make ci`:

| Target | What it runs |
| --- | --- |
| `make model-test` | the reference model's tests |
| `make unit-test` | decoder, stream, window and bank unit benches |
| `make reset-check` | the reset-domain crossing check on the elaborated RTL: no register takes data from a reset that does not clear it, except a synchronizer's first stage and the waived registers in `tests/resets/waivers.toml` |
| `make bench` | `signoff run signoff/rxfec.toml --only lock,design,bench,mutants,coverage` |
| `make ci-flow` | synthesis, floorplan, power grid and legalized global placement with scan stitching into `build/ci-flow/`, then `make fpcheck` (the floorplan and scan check), `make early` (`signoff run --early`) and `make axi-phase-check` (the crossings between `clk_axi` and `clk_core` carry the integration notes' arrival difference) on it |

Outside CI:

| Target | What it runs |
| --- | --- |
| `make place` | synthesis, floorplan, power grid and placement with repair into `build/rxfec/` |
| `make cts`, `make global-route`, `make route`, `make gds`, `make views` | clock tree, global routing with repair, detailed routing, antenna repair and fill, GDS and the hand-off views (netlist, SDC, LEF, SPEF and Liberty a corner) |
| `make signoff` | for the base and both ECO revisions: everything to the GDS and the views, the full `signoff run`, and the own checks (floorplan and scan check, skew, scan shift, four-state reset simulation, idle power) on each routed database, with each check's status in `build/signoff_LEVEL.status` |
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
used `build/r24a`), against the base's synthesis in `BUILD_DIR`, so both name
the same layout (for r63, `BUILD_DIR=build/r63 ECO_BASE_BUILD=build/r63`), and `make eco1-equiv` and `make eco1-gds` (or `eco2-`) prove
and stream out the result.
`make design-ber` repeats the design BER search of the reference model.
`make xprop` runs the four-state reset simulation of the synthesized netlist
(about 22 minutes), and `make scan-sim` the scan shift through every chain of
the placed netlist (about 3 minutes). Both use Icarus Verilog, are outside CI,
and take another netlist in `XPROP_NETLIST` or `SCAN_NETLIST`.
CI runs the flow through the legalized global placement in its own build
folder, without the repair that only the full flow needs (`PLACE_REPAIR=0`),
which takes about 40 minutes off a run. On commit d12304a, `bash .ci/run`
in a fresh clone with an empty `HOME` passed in 18 minutes (1,063 s). On
commit cc0300e it passed in 25 minutes with `FLOW_THREADS=3` and
`VERILATOR_JOBS=3`, beside a tree stage on 8 threads and a global route
stage on 4.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS is signed off. It also needs Yosys with `read_slang`,
OpenROAD, Verilator 5, Python 3 with numpy and pytest, and the IHP SG13G2 PDK
under `$PDK_ROOT`. The build folder `build/` is created by the flow and is
never committed.
