# Mariner-RXFEC

Mariner-RXFEC is the OTU2 receive super-FEC decoder of a 10G transponder chip.
It takes the deserialized line as 128-bit words on the rx word clock, finds
the OTU2 frame, descrambles it, corrects it with our 7% staircase code
(510 x 510-bit blocks of extended BCH(1020, 989) codewords that correct three
errors) and sends the corrected frames to the OTN deframer. It is one flat
block, `rxfec`, in IHP SG13G2 at 100 MHz, with twelve 1024x64 single-port and
four 512x32 two-port SRAMs.

![Routed layout](doc/rxfec_routed.png)

The picture is the routed layout of run r75 (RTL of commit e7891fa) after
its route fix, on the portrait outline of 2380 x 3568 um. The macros sit
in two columns of strips, ordered by lane so that each lane's three bank macros lie in
neighbouring strips, with the four syndrome macros at the south edge and a
corridor between the columns. The input logic is in the west margin beside
the line input pins and the output logic in the east margin beside the
output pins. The horizontal Metal5 wires (red) cross the macros and bundle
in the channels, and the vertical lines are the power grid's TopMetal1
straps.

## Status

The design is **not signed off**. The RTL of commit e7891fa holds every
repair so far, the last two for gaps in `rx_valid` at the edges of a block:
a gap that ends at the read-out mark (frame word 2,024) or holds it no
longer makes the block read out next leave late (`rxfec_output`), and a gap
from word 1 of a block, which holds back the block's word 0, no longer makes
the blocks before it leave late by its length (`rxfec_syndrome`). Its full
top-level testbench passes, 12 of 12 runs, and both ECO revisions' patches
apply to it and their benches pass.

r75 is the layout of that RTL, with the constraints and flow of commit
80d6e1e (each corner timed at sign-off's RC), on 12 threads, to GDS. Its
route repair stage left 2 router violations, Metal4 shorts of one hold
buffer's net (`net40561`) to an SRAM's VDD pin in bank 0, which r75's own
sign-off found as its one LVS short. The route fix stage (`make
route-fix`, commit bca0880) rerouted that net on the routed database
without violation into `build/r75_fix`, the base of record.

`signoff run signoff/rxfec.toml -D build=build/r75_fix` (commit 8e0d2c1's
flow and constraints, which the later commits leave unchanged):

- pass: lock, design, size, structure, placement, equiv, bench, coverage,
  grid, power, crossings, drc, macros, parasitics, corners, rtl, gatesim,
  ir, lvs, constrained, exceptions and sdc; its routing and mutants
  checks had not ended when the machine that held the build folder was
  replaced, which stopped them (on r75 before the fix, routing failed only
  on that short and mutants passed);
- open (the pending list's rows): slack, electrical, antenna and clocks.

| sign-off item | r75 after its route fix | r71 |
| --- | --- | --- |
| setup, func, slow corner | -3.78 ns, 2,833 of 40,859 endpoints, TNS -1,718 ns | -4.43 ns, TNS -1,872 ns |
| hold, func, slow / typical / fast | -0.28 / -0.29 / -0.27 ns | -0.33 / -0.17 / -0.21 ns |
| slew / capacitance over limit, slow | 291 / 48 pins | 1,142 / 558 pins |
| antenna nets | 50 | 44 |
| clock slew over 150 ps, typical | 62 of 19,033 pins | not judged |

ECO 1's round on `build/r75_fix` routed without violation (48 cells added,
77 removed, none moved) and its GDS was written. Its sign-off and ECO 2's
round were stopped by the same replacement, and the build folder with r75,
its route fix and ECO 1's round was lost, so no ECO round is signed off on
a layout of the current RTL. The last signed-off ECO rounds are r57's, on
r46. r75 was built again from the committed flow on the new machine: its
placement repeated the figures above exactly, its tree stage read setup
-2.553 ns (TNS -820.3 ns) and hold 0.050 ns, and its global route stage
ended at setup -5.05 ns (TNS -819.6 ns) and hold 0.01 ns with no overflow.
That build folder was lost as well before its detailed route ended. The
new machine runs the flow at about half the earlier speed (the r75 run
record), so the chain from synthesis to both signed-off ECO rounds takes
longer than one working session here.

A build of commit 71866aa from a clean checkout to GDS, for the base and
both ECO rounds, leaves one net over the kit's antenna limit in all three
GDS when a driver or diode counts only from the metal that joins it, with
the metal and gates inside the SRAMs read from the GDS: 266 on Metal3 at
`u_window.u_syndrome_ram2.u_sram.u_macro/B_ADDR[4]`, against 200. Sign-off's
antenna check passes that net, since neither it nor the router's repair
sees inside the SRAMs. The global route stage now puts a locked diode beside
every macro input pin and every gate that a macro output drives (5,704 on
r76's placement, each within 20 um of its pin), and `make antenna-check`
runs the kit's deck with that counting on a GDS (the floorplan document,
section Antennas, and the r76 run record). No layout has been built with
the diodes yet. r76, the first, ran its global route stage to the end
(second repair at setup -1.480 ns, hold -0.099 ns, no overflow), where the
stage's own diode check stopped it: legalization had moved one repair
buffer at a macro output away from its diode. From commit a086849 the
missing diodes go on free sites after every legalization, in the ECO
rounds too, and the global route stage writes a database between its two
repairs; r76 was started again from its tree stage with that flow and was
in its global route stage at this writing. The route fix is now a stage of
the flow (commit d8344af), so `make gds` and `make signoff` build the
layout of record.

| Run | RTL, flow | Reached at this writing |
| --- | --- | --- |
| r71 | ee276db, 7a16029 | GDS and sign-off (above); build folder lost |
| r73 | ee276db, 278b27a (30% slew and capacitance margins at global route) | GDS; sign-off recorded setup -4.66 ns and hold -0.34 ns before its report was lost with the build folder |
| r75 | e7891fa, 80d6e1e, route fix of bca0880 | GDS, route fix and sign-off (above); ECO 1 routed; build folder lost; built again to its global route stage, lost again |
| r76 | e7891fa, ac5227f (diodes at the macro pins), then a086849 from the global route stage on | placement and tree stage (r75's figures); global route stage to its end, stopped by its diode check; started again from the tree stage with a086849, global route stage running |

Routed setup is the main open item. The worst paths of r75's global route
stage carry long runs of `rebuffer` cells that the setup repair strung on
them (27 cells, 4.1 ns on the worst path) and weak gates on long nets to the
SRAM pins (a `nand3_1`, 2.1 ns). The tree puts the clock gates' delay
buffers below the gates, for the idle power, so a gate's clock arrives up
to 3.7 ns before its registers' and its enable path has that much less than
a period; at the tree stage, 212 of the 1,661 failing endpoints were gate
enables. The run records give the figures stage by stage.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Iterations per block period | at least 4 | 4 in every period of the bench's load phases, the clustered one included | bench, e7891fa |
| Line rate | at least 10,709 Mb/s | 10,710.4 Mb/s | bench (`test=workload`), e7891fa |
| West-to-east latency | at most 73,150 ns | 73,105 ns in the workload; the words received before a gap of 1 to 18 cycles within two core cycles of the lock's band, at the read-out mark and from word 1 included (up to 73,141 and 73,322 ns before the two repairs); not yet on a layout | bench (`los`), e7891fa |
| Top-level testbench | every run passes | 12 of 12 runs on the RTL | bench, e7891fa |
| Coverage | 90% of lines and branches | 99.73% lines, 99.26% branches | `signoff run` in CI, 71ef3d5 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | `signoff run` in CI, 71ef3d5 |
| Design input BER | from the model | 1.0e-3 (expected 3e-3 to 4.5e-3) | `make design-ber`, 69164ce |
| Standard cells | about 32,000 (sign-off bound 96,000) | 95,413 logic cells by the flow's synthesis, 3.0 times the estimate | r75, e7891fa |
| Setup at the slow corner, 5% OCV | slack at least 0 | -3.78 ns, TNS -1,718 ns (open) | `signoff run`, r75 after its route fix |
| Hold at slow and fast corners | slack at least 0 | -0.28 ns slow, -0.27 ns fast in `func`; -0.28 ns slow, -0.27 ns fast in `shift` (open) | `signoff run`, r75 after its route fix |
| Routing | no violation | 0 router violations after the route fix, LVS clean; 50 antenna nets (open); sign-off's routing check was still running on the fixed database | `signoff run`, r75 after its route fix |
| Antennas, metal counted from the diode or driver that joins it | under the kit's limits (200 cumulative) | 266 on Metal3 at one SRAM address pin, in the base and both ECO rounds (open); not yet measured on a layout with the macro pin diodes | the kit's deck with that counting, build of commit 71866aa |
| DRC | no violation | clean | `signoff run`, r75 after its route fix |
| Utilization | 46% | 47.7% after placement, 55.6% after routing (open) | floorplan check, r75 |
| Core-clock skew | at most 0.6 ns | 1.770 ns slow, 0.864 ns fast, extracted at each corner's RC (open) | `make skew`, r75 |
| Idle power share | at most 15% of full load | 15.55% (19.15 of 123.10 mW of standard-cell power, open) | `make idle-power`, r75 |
| Static IR drop | at most 1.5% a rail, the block's share of 3% | passes the sign-off bound | `signoff run`, r75 after its route fix |

What is closed:

- the specification, interface specification and design review table (doc/);
- the reference model with its tests, and the design input BER from it;
- the full RTL with its unit benches, which pass;
- the top-level testbench, whose twelve runs all pass on the current RTL;
  the `los` run's gaps now include gaps that end at the read-out mark or
  hold it, and gaps from word 1 of a block, each of which failed before its
  repair; coverage and the mutant bars were met in CI (71ef3d5), and the
  surviving mutants and why no port shows them are in the verification
  document;
- the `clk_axi` arrival check (`make axi-phase-check`) and the
  reset-domain crossing check (`make reset-check`) in CI, which accepts one
  exception with its reason in `tests/resets/waivers.toml`;
- constraints for `func` and `shift`, synthesis, scan stitching on 16 chains
  by clock domain and by location, floorplan, power grid and placement with
  port buffers, with the floorplan check and the early sign-off;
- on r75's routed layout after its route fix, of the current RTL: DRC and
  LVS, equivalence, the power grid and IR drop, gatesim, the rtl,
  crossings and constraint checks; on r75's netlist, the scan shift
  simulation through all 16 chains and the four-state reset simulation.

What is open is listed in `signoff/pending` and in the run records under
`runs/`:

- sign-off's routing and mutants checks on r75 after its route fix, then
  both ECO rounds on it with their sign-off, views and own checks (`make
  signoff`); ECO 1's round was routed and its sign-off stopped with the
  lost build folder, and the last signed-off ECO rounds are r57's on r46;
- routed setup and hold, the slew and capacitance misses and the clock
  slew (above);
- 50 antenna nets after one antenna pass on r75, and the SRAM address pin
  at 266 against 200 on the GDS of the base and both ECO rounds of
  71866aa's build, which the macro pin diodes are meant to clear; no layout
  with them has reached GDS, so `make antenna-check` has run only on its two
  test inputs (`make antenna-cases`);
- core-clock skew: 1.770 ns slow and 0.864 ns fast on r75 with extraction
  at each corner's RC (`make skew`), against 0.6 ns; the idle power share,
  15.55% on r75 against 15%; utilization 55.6% after routing against
  46% +- 5;
- the design input BER of 1.0e-3, well below the 3e-3 to 4.5e-3 the
  architecture expected (the specification's section Design input BER);
- the cell count, three times the estimate, though under the sign-off bound;
- the bench's runs take 51 to 68 s together on the earlier machine (commit
  1024e74) and 82 s in CI on the current one (71ef3d5), over the 40 s that
  sign-off advises for gatesim and mutants; the `los` run, with the gaps at
  the edges of a block, takes 14 s of it on the earlier machine.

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
| `make cts`, `make global-route`, `make route`, `make gds`, `make views` | clock tree, global routing with repair, detailed routing, antenna repair and fill, the route fix, GDS and the hand-off views (netlist, SDC, LEF, SPEF and Liberty a corner) |
| `make signoff` | for the base and both ECO revisions: everything to the GDS and the views, the full `signoff run`, and the own checks (floorplan and scan check, skew, antenna check, scan shift, four-state reset simulation, idle power) on each routed database, with each check's status in `build/signoff_LEVEL.status` |
| `make antenna-check` | the kit's antenna deck on the GDS with a driver or diode counted only from the metal that joins it (a copy made at run time), failing on any marker; `make antenna-cases` runs it on an SRAM pin with a long Metal3 wire, without a diode (must fail) and with one (must pass) |
| `make skew` | core-clock skew over every core-clock register and SRAM clock pin, at each corner |
| `make idle-power` | idle standard-cell power as a share of full load, from the gate-level workload run |

`make route` takes `ROUTE_ITERATIONS` (the detailed router's last pass, counted from 0, 16 by
default) and `ANTENNA_ROUTE_PASSES` (0 leaves out the antenna repair) for a
trial route; run r24 used 3 and 0. It runs in three steps: `flow/lib/route.tcl`
writes the detailed route as `6_2_route.odb`, `flow/lib/route_repair.tcl`
adds the antenna diodes and fill for `6_4_repair.odb` and extracts it, and
the route fix stage reroutes, on that database, the nets that the route
repair's last router pass left in violation (the ECO round with an edit
that only names them, in the build folder's `route_fix/`) and writes
`6_final.odb`, or copies the repaired database when no violation is left,
so `make gds` and `make signoff` include it. The route fix target of
commits bca0880 to 1284dc6 (`make route-fix`, into a folder of its own) is
replaced by that stage. With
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
which takes about 40 minutes off a run. On commit 71ef3d5, `bash .ci/run`
in a fresh clone with an empty `HOME` passed in 36 minutes with
`FLOW_THREADS=3` and `VERILATOR_JOBS=3`, beside a layout run on 12
threads (22 minutes on commit 1024e74 on the earlier machine).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS is signed off. It also needs Yosys with `read_slang`,
OpenROAD, Verilator 5, Python 3 with numpy and pytest, and the IHP SG13G2 PDK
under `$PDK_ROOT`. The build folder `build/` is created by the flow and is
never committed.
