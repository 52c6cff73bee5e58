# Mariner-RXFEC

Mariner-RXFEC is the OTU2 receive super-FEC decoder of a 10G transponder chip.
It takes the deserialized line as 128-bit words on the rx word clock, finds
the OTU2 frame, descrambles it, corrects it with our 7% staircase code
(510 x 510-bit blocks of extended BCH(1020, 989) codewords that correct three
errors) and sends the corrected frames to the OTN deframer. It is one flat
block, `rxfec`, in IHP SG13G2 at 100 MHz, with twelve 1024x64 single-port and
four 512x32 two-port SRAMs.

![Placed layout](doc/rxfec_placed.png)

The picture is the placement of run r46, the current floorplan, on the
portrait outline of 2380 x 3568 um. The three banks and the syndrome
island sit in the middle column, each as two rows of macros whose pins
face the channel between them, with a 240 um routing corridor between the
macro columns. Bank 1's channel, the second from the top, is the tallest
of the bank channels. The input logic is in the west margin beside the
line input pins, and the output logic in the east margin beside the
output pins. The vertical lines are the power grid's TopMetal1 straps.

## Status

The RTL is frozen with the outline of 2380.32 x 3568.32 um (core) and
2400.48 x 3591.00 um (die) from the measured cells at 46%; the
specification's section RTL freeze gives the figures. Three changes came
after the freeze, each for a placed timing report: the decoder stages
(run r13), copies of high-fanout select and stage registers (run r16), and
two copies of the output's write queue head pointer (run r30).

The design is **not signed off**. The last full `signoff run` (run r24,
commit 143b115, recorded in `runs/signoff.csv`) was on a route that four
passes of the detailed router left with 19,627 violations where global
routing overflowed by 11,537. It passed 21 checks, and rtl, routing,
antenna, drc, lvs, slack, clocks and electrical failed, each on a pending
row. No later database has been routed to the end.

The current flow (commit 7bc6ebb) differs from r24's in the synthesis,
which keeps every RTL register (r40), the tree, the repairs and the
floorplan:

- The tree stage repairs hold within the setup slack first and then
  repairs setup and hold again in two passes on the legal placement. On
  r40's placement it ends at -0.44 ns, TNS -16.5 ns, hold +0.05 ns with
  placement parasitics, where r40 ended at -3.14 ns (run r43).
- Every clock buffer over the kit's fanout of 8 gets copies (run r44), and
  the delay buffers that the tree builder puts above enable-driven gates
  move below them, so that they stop with the gate. That took the idle
  power share from 18.57% to 14.60% with placement parasitics, with a skew
  of 0.512 ns slow and 0.426 ns fast (run r45).
- Bank 1's channel is 302 um high, taken from bank 0's channel and the
  island's. The placement's global route then overflows by 836 instead of
  2,145 (run r46).

On r43 (the floorplan and tree of commit fc8e20b) global routing after the
tree overflowed by 3,985, and the global route stage ended at -0.92 ns,
TNS -60 ns, hold -0.58 ns with global-route parasitics. Its detailed route
went from 100,755 violations to 6,085 in ten passes and then fell by about
250 a pass, so it had not finished at this commit.

On r46's floorplan global routing after the tree overflows by 1,956, half
of r43's, but its tree stage ends at -1.00 ns, held back by chains of
rebuffer cells that a setup repair strung in series, and its global route
stage ends at -1.46 ns, TNS -1,163 ns, hold -0.41 ns, with the worst paths
in the output gearbox in the east margin beside bank 0, whose channel gave
up the rows. That the overflow left after the tree routes in detail is
still not shown.

CI (`.ci/run` in a fresh clone with an empty HOME) passed on commit
7bc6ebb in 20 minutes, beside the flow runs.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Iterations per block period | at least 4 | 4 | bench `test=workload`, 37da2fa |
| Line rate | at least 10,700 Mb/s | 10,710.4 Mb/s | bench `test=workload`, 37da2fa |
| West-to-east latency | at most 73,150 ns | 73,099 ns | bench `test=workload`, 37da2fa |
| Top-level testbench | every run passes | 12 of 12 runs, on the RTL and (gatesim) on the synthesis and routed netlists | `signoff run`, r24, 143b115 |
| Coverage | 90% of lines and branches | 99.81% lines, 99.55% branches | `make bench`, r25, eb3bbac |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `signoff run`, r24, 143b115 |
| Design input BER | from the model | 1.0e-3 (expected 3e-3 to 4.5e-3) | `make design-ber`, 69164ce |
| Standard cells | about 32,000 (sign-off bound 96,000) | 95,503 logic cells by the flow's synthesis, 3.0 times the estimate | r40, 1547b48 |
| Setup at the slow corner, 5% OCV | slack at least 0 | -1.46 ns, TNS -1,163 ns after the global route stage on the current floorplan (r46); -0.44 ns after the tree stage with placement parasitics, -0.92 ns, TNS -60 ns after the global route stage with global-route parasitics (r43); -7.02 ns, TNS -13,040 ns routed (r24) (open) | r46 7bc6ebb, r43 fc8e20b, r24 143b115 |
| Hold at slow and fast corners | slack at least 0 | -0.05 ns slow, -0.10 ns fast in `func`; -0.30 ns in `shift` at the scan inputs (open) | r24, 143b115 |
| Routing | no violation | global route overflow 836 at placement and 1,956 after the tree (r46); 3,985 after the tree, and a detailed route at 6,085 violations after ten passes, unfinished (r43); 19,627 after four router passes, 343 shorts in LVS, 877 antenna nets (r24) (open) | r46 7bc6ebb, r43 fc8e20b, r24 143b115 |
| DRC | no violation | 2,288 marks of 9 rules, beside bank 1 (open) | `signoff run`, r24, 143b115 |
| Utilization | 46% | 47.4% after placement (r46); 57.3% after routing (r24) | r46 7bc6ebb, r24 143b115 |
| Core-clock skew | at most 0.6 ns | 0.512 ns slow, 0.426 ns fast after the tree stage with placement parasitics (r45); 1.100 ns slow, 0.861 ns fast, routed, extracted (r24) (open) | `make skew`, r45 428316a, r24 143b115 |
| Idle power share | at most 15% of full load | 14.60% after the tree stage with placement parasitics (r45); 24.75% on the routed netlist, extracted (r24) (open) | `make idle-power`, r45 428316a, r24 143b115 |
| Static IR drop | at most 3% a rail | 0.23% VDD, 0.19% VSS, fed at the chip's strap crossings | `signoff run`, r24, 143b115 |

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
  floorplan (r46) and 0.00 ns on the previous one (r40), against the
  target of -0.5 ns;
- the full sign-off of r24, with every failure on the pending list; it
  passed lock, design, size, structure, bench, coverage, mutants, gatesim,
  equiv, crossings, placement, macros, grid, power, IR drop, corners,
  parasitics, sdc, constrained, exceptions and goals;
- own gate-level checks on the routed netlist of r24: the scan shift
  simulation through all 16 chains and the four-state reset simulation
  both pass;
- the ECO patches' equivalence to their revisions, proved by the sign-off
  on the r24 base with 102 cells added from the base (r36).

What is open is listed in `signoff/pending` and in the run records under
`runs/`:

- a finished detailed route of the current flow: r43's route (the old
  channels) was at 6,085 violations after ten passes and falling slowly,
  and the taller bank 1 channel (r46) has not been routed in detail;
- setup and hold with extracted parasitics, which no database of the
  current flow has yet; global-route parasitics read about twice the
  placement estimate on nets that change macro rows (r43);
- slew and capacitance, which the route repair stage (r38) addresses but
  has not finished on a routed database;
- core-clock skew and the idle power share on a routed database (above);
- the sign-off's rtl check, on a layout of the synthesis that keeps every
  register;
- the design input BER of 1.0e-3, well below the 3e-3 to 4.5e-3 the
  architecture expected (the specification's section Design input BER);
- the cell count, three times the estimate, though under the sign-off bound;
- the two ECO revisions. Their RTL and bench changes are patches in `eco/`
  that make applies to copies under `build/`, each with its own sign-off
  configuration (`signoff/rxfec_eco1.toml`, `signoff/rxfec_eco2.toml`),
  whose bench, coverage and mutants pass on its copy. The layout stage
  (`flow/lib/eco.tcl`) patched both into the routed database of r24 (r27),
  and since r36 the sign-off's equivalence proof passes on both, with 102
  cells added from the base (ECO 1 63, ECO 2 39) against 150 and no
  instance moved. Their layout, deck and timing checks were not run, and
  the revisions must be made again on the next routed base.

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
