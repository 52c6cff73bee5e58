r30 Head pointer copies in the output's write queue
===================================================

After the repair rounds of r29, the worst paths that the repair could not
shorten were in the output unit, all from the head pointer of its write
queue. Run r30 holds that pointer twice and places the new netlist with
repair passes on the legal placement. Placed timing at the slow corner is
-0.34 ns with placement parasitics, against the target of -0.5 ns. The
change comes after the RTL freeze, and its reason is this placed timing.

Cause
-----

On a trial of three repair calls on r26's database, 17 of the 25 worst
endpoint groups were in ``u_output`` (``port_address_b``,
``inout_write_data``, ``check_issued``, ``tag_b`` and others). Each path
started at ``write_head``, which selects one of the eight write slots:
the control fields that ``write_allowed`` compares with the read engine's
progress, and the 128 data bits of the half tile. About 1,200 loads hung on
three flip-flops, and the buffer tree put 3.2 ns between them and the
first gate of the compare.

::

    0.49    0.49 ^ u_output.write_head[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
    ...     (nine buf_16 of the fanout tree)
    0.31    3.23 v fanout32232/X (sg13g2_buf_16)
    0.35    3.57 ^ _077541_/Y (sg13g2_o21ai_1)
    ...
           10.02   data arrival time    -0.69   slack (VIOLATED)

Fix
---

``write_head`` is held in two copies, each in a block with a keep so that
synthesis does not merge them. Copy 0 selects the control fields and the
address of the head entry, copy 1 only the data. The stream unit bench
reads the queue through copy 0.

Synthesis gives 95,909 logic cells (95,779 before). The stream unit bench
passes its 12 cases, and `signoff run --only lock,design,bench,mutants,coverage`
passes: the bench's 12 runs, coverage, and the mutants with 28 of 30 and
17 of 20 caught, the same five survivors as before.

Placement
---------

The placement stage ran with 6 threads on a new floorplan and grid of the
new netlist (same outline, macros and pins), with the four repair rounds of
r29 and one round on the legal placement.

::

    setup repair round 1: worst slack -13.172 to -4.130 ns, TNS -935.4 ns
    setup repair round 2: worst slack -4.130 to -0.999 ns, TNS -3.7 ns
    setup repair round 3: worst slack -0.999 to -0.545 ns, TNS -1.1 ns
    setup repair round 4: worst slack -0.545 to -0.490 ns, TNS -1.0 ns
    max displacement          362.7 u
    setup repair round 1: worst slack -0.930 to -0.721 ns, TNS -1.5 ns
    max displacement          305.6 u
    worst slack max -0.74
    tns max -1.68

The worst path after the last legalization (``build_update_value`` of the
column pass, -0.74 ns) held three gates of size 1 with 1.2 to 2.0 ns each,
driving wires to buffers that legalization had moved. Two more passes of
load repair, one round and legalization, run by a trial script on this
database, moved no cell more than 10 um and left one endpoint:

::

    setup repair round 1: worst slack -0.740 to -0.513 ns, TNS -1.3 ns
    max displacement            9.2 u
    setup repair round 1: worst slack -0.515 to -0.342 ns, TNS -0.3 ns
    max displacement           10.3 u
    END WNS -0.342 TNS -0.342

The placement stage now runs three such passes (``legal_repair_passes``),
of which the stage of r30 ran the first.

Run r31 then ran the committed placement stage, with its three passes,
on the same netlist, floorplan and grid with 8 threads. It gave the same
figures round for round and pass for pass, and ended at -0.34 ns.

=======================================  ==========  ==========  ==========  ==========
Placement, slow corner                   r26         r29         r30         r31
=======================================  ==========  ==========  ==========  ==========
Setup WNS, placement parasitics (ns)     -2.96       -1.12       -0.34       -0.34
Setup TNS, placement parasitics (ns)     -835        -56         -0.34       -0.34
Setup WNS, after the stage's route (ns)  -2.29       -2.08       -1.54       -1.74
Setup TNS, after the stage's route (ns)  -193        -164        -132        -113
Global route overflow                    2,786       2,768       3,201       2,747
Utilization                              47.1%       47.3%       47.3%       47.3%
=======================================  ==========  ==========  ==========  ==========

The r30 figures after the stage's route are from the stage's own summary,
before the two extra passes.

The placed target of -0.5 ns is met with placement parasitics only. A full
estimate with the parasitics of a global route (the stage's own settings,
``estimate_parasitics -global_routing``) on r31's placed database gives
-3.62 ns and TNS -1,464 ns over 2,395 endpoints:

::

    -3.620   u_syndrome.u_check.pop_valid
    -2.836   u_syndrome.u_check.count[] (8)
    -2.423   u_window.u_banks.u_bank2.u_sram2.u_macro/A_ADDR[] (10)
    -2.159   u_window.u_banks.u_bank0.u_sram0.u_macro/A_BM[] (64)
    -2.072   u_syndrome.tile_data[] (66)
    -1.746   u_window.u_banks.u_writeback.u_older.g_entry[].key[] (84)
    -1.719   u_window.u_banks.u_writeback.u_older.g_entry[].mask[] (96)

The placement estimate takes each net's Steiner tree straight over the
macros, while the route has to go round them, since the macros block
Metal2 to Metal4. These paths reach the banks and the syndrome memories
or cross the macro strips, and the repair at placement cannot see their
detours. The global route stage repairs only hold and loads so far, and
its setup repair with these parasitics is the next step.

Gate-level checks
-----------------

The sign-off's equivalence check (``--only lock,equiv``) passed on r31's
synthesis and on the netlist of its tree stage, given to it as the final
database of a build folder of links (``-D build=build/r31eq``), in
59 seconds, compared with ``scan_en`` and ``test_mode`` at 0. The scan
shift simulation (``tests/gates/scan.sh``) passed on all 16 chains of the
tree stage's netlist, and the four-state reset simulation
(``tests/gates/xprop.sh``) on the synthesis netlist.

Clock tree and global route of r31
----------------------------------

The committed tree stage (placement's chain order) and global route stage
ran on r31's placement with 8 threads.

=============================  ============  ============
After the stage                r26           r31
=============================  ============  ============
Gate copies                    791           787
Hold buffers                   5,689         5,939
Setup WNS, tree stage (ns)     -3.90         -2.04
Setup TNS, tree stage (ns)     -2,722        -842
Hold WNS slow, fast (ns)       0.02, -0.06   -0.05, 0.04
Global route overflow          9,372         9,514
Global route usage             47.9%         48.9%
Setup WNS, route stage (ns)    -4.50         -4.65
Setup TNS, route stage (ns)    -5,432        -4,487
Hold WNS, route stage (ns)     -0.22         -0.14
=============================  ============  ============

The route stage's figures use global-route parasitics after its load and
hold repair (279 and 8 buffers); it has no setup repair yet (r33).

::

    Metal2          781169        503703           64.48%             1 /  4 / 1505
    Metal3         1021755        573360           56.12%             7 /  1 / 3472
    Metal4         1142249        561363           49.15%             2 /  5 / 2414
    Metal5         1371738        470584           34.31%             8 /  1 / 2123
    Total          4316911       2109010           48.85%            18 / 11 / 9514

The overflow moved. Beside bank 1 in the west margin (1,600 to 2,400 um)
the congestion report of r26 summed 1,509 and r31's sums 28, while bank 1's
channel and the macro edges around it (2,000 to 2,400 um, between the
margins) went from 5,108 to 5,662. The channel holds bank 1's own
registers and the correction write-back, whose buses to banks 0 and 2
start there. After the tree the worst setup paths end at the register
file's ``uncorrectable_blocks`` counter and decoder 0's first stage
(-2.03 ns). The widest setup skew that the stage reports is between
``u_window.u_scheduler.mode[2]`` (6.73 ns) and the clock pin of a gate copy
of the bank control (3.65 ns), which its enable path loses.
