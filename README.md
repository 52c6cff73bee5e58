# Mariner-RXFEC

Mariner-RXFEC is the OTU2 receive super-FEC decoder of a 10G transponder chip.
It takes the deserialized line as 128-bit words on the rx word clock, finds
the OTU2 frame, descrambles it, corrects it with our 7% staircase code
(510 x 510-bit blocks of extended BCH(1020, 989) codewords that correct three
errors) and sends the corrected frames to the OTN deframer. It is one flat
block, `rxfec`, in IHP SG13G2 at 100 MHz, with twelve 1024x64 single-port and
four 512x32 two-port SRAMs.

![Routed layout](doc/rxfec_routed.png)

The routed layout above is run r24: the RTL with the copied select
registers (r16), the clock tree with gate copies (r21), routed in four
passes of the detailed router, on the portrait outline of 2380 x 3568 um.
The three banks and the syndrome island sit in the middle column, with
wide channels between the macro rows and a 160 um routing corridor between
the macro columns. The input logic is in the west margin and the output
logic in the east margin. The picture's bus pins sit at mid height on the
west and east edges; the current floorplan moves them beside the input
FIFO and the output registers (r26) and widens the corridor to 240 um
(r37).

## Status

The RTL is frozen with the outline of 2380.32 x 3568.32 um (core) and
2400.48 x 3591.00 um (die) from the measured cells at 46%; the
specification's section RTL freeze gives the figures. Three changes came
after the freeze, each for a placed timing report: the decoder stages
(run r13), copies of high-fanout select and stage registers (run r16), and
two copies of the output's write queue head pointer (run r30).

The design is **not signed off**. Run r24 took the whole flow to a routed
database and GDS and ran the full `signoff run` on it in both modes (flow
of commit 143b115, with the trial settings `ROUTE_ITERATIONS=3` and
`ANTENNA_ROUTE_PASSES=0`). The route is not finished: four passes of the
detailed router left 19,627 violations where global routing overflowed by
11,537, so the GDS has shorts, and setup misses by 7 ns. The run was
repeated with `--record` (commit 99a039e), with the pending list's keys
now naming the sign-off checks (`rxfec:CHECK`) as sign-off reads them, and
finished in 4.4 hours, most of it the DRC deck. It passed 21 checks, and
rtl, routing, antenna, drc, lvs, slack, clocks and electrical failed, each
on a pending row. Its verdict was SIGNOFF FAIL only because the pending row
for the record, written while no record existed, no longer failed; that
row is removed. `runs/signoff.csv` holds the run's figures.

Run r26 (commit 3ac9abe) moved the 128-bit buses beside the logic that
takes them, which cut the overflow at global route to 9,372, with setup at
-4.50 ns there. The rest lies beside bank 1, where the correction
write-back's buses, the banks' read data and the spread row-syndrome unit
meet in the narrowest part of the margins, so it was not routed in detail.

Placed timing now meets its target of -0.5 ns with placement parasitics:
-0.34 ns, with one endpoint failing (run r31, flow of commit e3e4095 and
RTL of commit a4862b1). It took two changes. The placement stage calls the
setup repair in rounds, because one call stops by itself with paths left
that a second call still fixes, and then repairs and legalizes in passes,
because legalization moved the repair's buffers off the macros by up to
360 um (r29). The output's write queue head pointer is held twice, which
took 3.2 ns of fanout buffers off the worst paths that were left (r30).
The stage's summary line, written after its own global route, gives
-1.74 ns, and earlier runs gave only that line's figure for placement
(-2.25 ns in r22, -2.29 ns in r26; r26 was -2.96 ns with placement
parasitics). A full estimate with global-route parasitics on the same
database gives -3.62 ns over 2,395 endpoints, on nets that the route takes
round the macros, so routed setup is still far off (r30 record). A trial
repair with those parasitics took that to -1.04 ns (r33), and the global
route stage, which has no setup repair yet, is where it belongs. After the
tree of r31, global routing overflows by 9,514, most of it now in bank 1's
channel rather than the west margin.

Most of that overflow came from the global router itself, which blocks its
top layer over a macro whose obstructions reach the layer below, so with
Metal5 on top it saw no track over the strips. The flow's global routes now
read TopMetal1 at no capacity, which opens Metal5 over the macros and puts
no signal on TopMetal1 (commit 2c66cff). On r31's tree the stage's global
route now overflows by 5,645, nearly all of it vertical, over the macros
between the channels of banks 0 and 1 (run r34). The stage also repairs
setup in rounds with global-route parasitics now. On r34 its first round
took the worst slack from -4.05 to -2.33 ns and TNS from -3,395 to -142 ns
in 95 minutes, the next two reached -2.16 and -2.17 ns (TNS -48 and
-39 ns), and the stage's hold repair and final figures were not read in
this session.

Run r37 widened the corridor between the macro columns from 160 to 240 um,
taken from the margins, and placed the same netlist again. The placement's
global route overflows by 2,012 (2,411 on r31's placement with Metal5
open), with the Metal4 part down from 2,080 to 985, and placed timing is
-0.03 ns with placement parasitics. The tree and routing were not run on
it.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Iterations per block period | at least 4 | 4 | bench `test=workload`, 37da2fa |
| Line rate | at least 10,700 Mb/s | 10,710.4 Mb/s | bench `test=workload`, 37da2fa |
| West-to-east latency | at most 73,150 ns | 73,099 ns | bench `test=workload`, 37da2fa |
| Top-level testbench | every run passes | 12 of 12 runs, on the RTL and (gatesim) on the synthesis and routed netlists | `signoff run`, r24, 143b115 |
| Coverage | 90% of lines and branches | 99.81% lines, 99.55% branches | `make bench`, r25, eb3bbac |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `signoff run`, r24, 143b115 |
| Design input BER | from the model | 1.0e-3 (expected 3e-3 to 4.5e-3) | `make design-ber`, 69164ce |
| Standard cells | about 32,000 (sign-off bound 96,000) | 95,841 by the sign-off size check, 3.0 times the estimate; the flow's synthesis counts 95,909 logic cells | `signoff --only size`, r16 and a4862b1 |
| Setup at the slow corner, 5% OCV | slack at least 0 | -0.03 ns after placement with placement parasitics (r37); -0.34 ns in r31, -3.62 ns on the same database with global-route parasitics, -2.04 ns after the tree, -4.65 ns at global route (r31); -4.05 ns at global route on r31's tree with Metal5 open, before the stage's setup repair (r34); -4.50 ns at global route (r26); -7.02 ns, TNS -13,040 ns routed (r24) (open) | r37 53d5e02, r34 2c66cff, r31 e3e4095 and a4862b1, r26 3ac9abe, r24 143b115 |
| Hold at slow and fast corners | slack at least 0 | -0.05 ns slow, -0.10 ns fast in `func`; -0.30 ns in `shift` at the scan inputs (open) | r24, 143b115 |
| Routing | no violation | global route overflow 2,012 at placement with a 240 um corridor (r37); 5,645 after r31's tree with Metal5 open over the macros (r34); 2,747 at placement and 9,514 after the tree before that (r31); 19,627 after four router passes, 343 shorts in LVS, 877 antenna nets (r24) (open) | r37 53d5e02, r34 2c66cff, r31 e3e4095, r24 143b115 |
| DRC | no violation | 2,288 marks of 9 rules, beside bank 1 (open) | `signoff run`, r24, 143b115 |
| Utilization | 46% | 47.2% after placement (r37); 57.3% after routing (r24) | r37 53d5e02, r24 143b115 |
| Core-clock skew | at most 0.6 ns | 1.100 ns slow, 0.861 ns fast, routed, extracted (open) | `make skew`, r24, 143b115 |
| Idle power share | at most 15% of full load | 24.75% on the routed netlist, extracted (open) | `make idle-power`, r24, 143b115 |
| Static IR drop | at most 3% a rail | 0.23% VDD, 0.19% VSS, fed at the chip's strap crossings | `signoff run`, r24, 143b115 |

What is closed:

- the specification, interface specification and design review table (doc/);
- the reference model with its tests, and the design input BER from it;
- the full RTL with its unit benches, which pass;
- the top-level testbench, whose twelve runs all pass, with coverage above
  99% of lines and branches and the mutant bars met; the `load` run (r25)
  reaches a merge into entry 3 of the older flip buffer and an urgent
  column pass, and the five surviving mutants change nothing that the
  ports show under legal stimulus (the verification document gives each
  reason);
- the framer's lock time, which is one frame longer when the search window
  also holds F6F6 below the FAS (about one FAS in 230), checked by the
  `offsets` run;
- constraints for `func` and `shift`, synthesis, scan stitching on 16 chains
  by clock domain and by location, balanced to one flip-flop within a domain
  (r17), floorplan with a routing corridor (r14), power grid and placement,
  with the floorplan check and the early sign-off;
- placed timing with placement parasitics, -0.03 ns with the 240 um
  corridor (r37) and -0.34 ns before it (r31) against the target of
  -0.5 ns, with setup repair in rounds and in passes on the legal
  placement (r29, r31) and the output's head pointer copies (r30); with
  global-route parasitics the same database gives -3.62 ns, which stays
  open below;
- the clock tree with copies of spread clock gates by location and a
  balance step of our own, with clk_axi delayed to clk_core's window
  (r18, r21), and global routing without the tree's non-default rules (r22);
- the full sign-off of r24, recorded in `runs/signoff.csv`, with every
  failure on the pending list; it passed lock, design, size, structure, bench,
  coverage, mutants, gatesim, equiv, crossings, placement, macros, grid,
  power, IR drop, corners, parasitics, sdc, constrained, exceptions and goals;
- own gate-level checks on the routed netlist of r24: the scan shift
  simulation through all 16 chains and the four-state reset simulation
  both pass.
- the global router's view of Metal5 over the macros, opened by a guard
  layer at no capacity (r34);
- the ECO patches' equivalence to their revisions, proved by the sign-off
  on the r24 base with 102 cells added from the base (r36).

What is open is listed in `signoff/pending` and in the run records under
`runs/`:

- congestion: after the tree, global routing leaves 5,645 of overflow
  (r34, with Metal5 open over the macros; 9,514 before in r31), nearly all
  of it vertical over the macros between the channels of banks 0 and 1,
  where the output unit's 256-bit write data to banks 1 and 2, their read
  data and leaf clock nets of the output's gate copies cross, and the
  margins and corridor beside them are full (without the router's 10%
  reserve on Metal4 the overflow halves, so a wider corridor is the next
  trial); no detailed route was made on
  it yet, and the detailed router could not clear the 11,537 of r24 in four
  passes, so routing, LVS, DRC and the antennas fail; a placement region
  for the row-syndrome queue stopped the global placer (r28), and ordering
  the scan chains by clock arrival (r26) or by clock leaf (r32), to save
  the hold buffers on chain links, cost more chain wire than it saved (the
  leaf order cut the hold buffers from 5,689 to 3,682 but raised the
  overflow from 9,372 to 11,490);
- setup after the clock tree and on the routed database: before the tree
  stage's repair the worst path ends at a clock gate's enable (-4.78 ns),
  since a gate's clock pin comes earlier in the tree than the registers
  that launch its enable, and after that repair, which takes only the
  worst path, the bank macros' data and address inputs (-2.31 ns) and gate
  enables (-2.25 ns) lead (r32); at placement, global-route parasitics give
  -3.62 ns against -0.34 ns with placement parasitics (r31), and -2.75 ns
  with Metal5 open over the macros; the global route stage now repairs
  setup in rounds, from -4.05 ns on r31's tree (r34), with no result read
  yet; a repair with global-route parasitics at placement did worse with
  Metal5 open (-2.25 ns) than without it (-1.04 ns, r33), because its
  buffers along the nets over the macros were legalized up to 339 um away
  (r34), so the placement stage was not changed;
- slew, capacitance and fanout on the routed database: the route stage
  now repairs them, and setup and hold, with extracted parasitics and
  routes the changed nets again; on r24's route it took slew misses from
  1,406 to 177, capacitance misses from 499 to 304, setup from -6.14 to
  -3.24 ns and hold from -0.18 to 0.05 ns in its own view before that
  route, which did not end in the trial (r38); 53 clock buffers of the
  gate copies stay at a fanout of 32;
- core-clock skew, 1.10 ns routed against 0.48 ns with placement
  parasitics, and the idle power share, 24.75% routed;
- the sign-off's rtl check, which finds 537 registers without a partner in
  the RTL though its synthesis is current, equiv passes and the bench
  passes on every netlist;
- the design input BER of 1.0e-3, well below the 3e-3 to 4.5e-3 the
  architecture expected (the specification's section Design input BER);
- the cell count, three times the estimate, though under the sign-off bound;
- the two ECO revisions. Their RTL and bench changes are patches in `eco/`
  that make applies to copies under `build/`, each with its own sign-off
  configuration (`signoff/rxfec_eco1.toml`, `signoff/rxfec_eco2.toml`),
  whose bench, coverage and mutants pass on its copy. The layout stage
  (`flow/lib/eco.tcl`, `make eco1-layout`, `make eco2-layout`) patched both
  into the routed database of r24 with no instance moved (r27). Since run
  r36 (commit 8a55e9e) the sign-off's equivalence proof passes on both, and
  the two add 102 cells from the base (ECO 1 63, ECO 2 39) against 150,
  with no instance moved. ECO 1 was routed in one pass of the router on
  r24's unfinished route, ECO 2 was made without routing, and the layout,
  deck and timing checks of both revisions were not run. ECO 1 also lowers
  the design input BER by the reference model from 1.0e-3 to 5.0e-4 (ECO
  revisions document). The revisions must be made again on the next routed
  base.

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
| `make cts`, `make global-route`, `make route`, `make gds`, `make views` | clock tree, global routing with repair, detailed routing, then repair with extracted parasitics, antenna repair and fill, GDS and the hand-off views (netlist, SDC, LEF, SPEF and Liberty a corner) |
| `make signoff` | everything to the views, the full `signoff run`, and the own checks on the final database |
| `make skew` | core-clock skew over every core-clock register and SRAM clock pin, at each corner |
| `make idle-power` | idle standard-cell power as a share of full load, from the gate-level workload run |

`make route` takes `ROUTE_ITERATIONS` (the detailed router's last pass, counted from 0, 16 by
default) and `ANTENNA_ROUTE_PASSES` (0 leaves out the antenna repair) for a
trial route; run r24 used 3 and 0. It runs in two steps: `flow/lib/route.tcl`
writes the detailed route as `6_2_route.odb`, and `flow/lib/route_repair.tcl`
repairs slew, capacitance, fanout, setup and hold on it with extracted
parasitics, routes the changed nets again (`6_3_repair.odb`, with
`reports/route_repair.txt`), and adds the antenna diodes and fill for
`6_final.odb`. Both steps read `ROUTE_ITERATIONS`.
`make eco1` and `make eco2` patch a copy of the sources for each ECO revision,
run its bench through its sign-off configuration and compare the synthesis of
the copy with the base's. `make eco1-layout` and `make eco2-layout` derive
each revision's patch from the two syntheses and apply it to the routed
database in `ECO_BASE_BUILD` (the flow's build folder by default; r27 used
`build/r24a`), and `make eco1-equiv` and `make eco1-gds` (or `eco2-`) prove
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
