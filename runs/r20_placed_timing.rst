r20 Placed timing of the read, abort and control registers
==========================================================

The placement of r16 missed setup by 2.26 ns after repair (TNS -147 ns),
against the target of -0.5 ns at placement. We changed the RTL behind its
four worst path families and placed it twice. The targeted paths got
shorter, but both placements came out worse as a whole than r16, so the
target is still missed. The change comes after the RTL freeze, and its
reason is the placed timing of r16.

Cause
-----

With placement parasitics the r16 database gives these worst families
(slack in ns, start and end groups):

::

    -2.96  u_syndrome.u_information.pop_select[8]   u_syndrome.tile_data
    -2.78  u_window.in_select                       u_window.u_decoder1.stage1_*
    -2.74  u_syndrome.start_pipe                    u_syndrome.u_information.pop_*
    -2.25  u_window.u_banks.u_column_pass.pass_strip
                                                    u_window.u_banks.u_writeback.u_queue_1.write_select
    -2.10  u_window.u_decoder1.stage1_fifth_root_31 u_window.u_decoder1.stage2_root_1
    -1.89  u_syndrome.u_rows.read_row               u_syndrome.u_rows.update_value

- The pop flag copy ``pop_select[8]`` picked the read position of the
  shared half tile read, and each position bit then drove a step of the
  rotator (312 loads). The position was ready 5.6 ns after the clock.
- The block input decoded its abort from ``start_pipe`` and
  ``abort_pending``. The decode went to both gearboxes, the row syndromes
  and the window, and the gearboxes' pop flags waited 7 ns for its buffer
  tree.
- The column pass decoded ``pass_urgent`` from ``pass_strip``, and the
  write-back's pop of the decoder 1 queue waits for it.
- The drain's ``read_row`` selected 31 bits from three queue entries, 236
  loads.
- The decoders sit in the east margin, about 1,000 um from the syndrome
  memories, and each is spread over 0.8 to 1.7 mm of it. The decoder paths
  are wire, not fanout, and the RTL has no cycle to spare for them (the
  12-cycle loop of the issue and retire pipeline).

Fix
---

- Each gearbox gives its pop flag, read position and shape of the next
  cycle (``next_pop_valid``, ``next_read_position``, ``next_half_shape``,
  in place of ``read_position`` and ``half_shape``). The block input
  registers the position of the gearbox that will be served in four
  copies and its shape in two. Each step of the rotator only needs the
  bits that a later step moves into the head, and those are cut evenly
  between the copies, so a position bit drives at most 62 muxes. The ninth
  pop flag copy is gone.
- The abort is registered from the start and pending flag of the next
  cycle, once for each gearbox and once for the rest. Each word register's
  held flag has a second copy that selects the 128 data bits.
- ``pass_urgent`` is registered from the next strip and slack.
- The drain's row is held in three more copies, one for each third of the
  value bits.
- In the write-back, the entry at the late queue's write pointer is
  written whenever it is free, which takes the late push off 58 enables an
  entry, and an entry's key and mask take the allocation without the
  accept (the entry's clock gate already has it). Both came from the first
  placement below.

All copies are kept blocks and are present in ``1_synth.v``.

Results
-------

Synthesis and arrival times without wires, as in the logic depth report
(slow corner, worst arrival into the group):

=============================================  ========  ========
Figure                                         r16       r20
=============================================  ========  ========
Logic cells                                    95,779    95,581
Cells, sign-off size check                     95,841    95,643
Into ``tile_data``                             11.46     4.73
Into ``u_rows.update_value``                   12.18     10.85
Into ``late_crossing``                         7.08      2.81
Into the older buffer's ``mask``               7.47      7.62
Into ``pop_select`` and ``pop_valid``          5.82      7.12
Into the registered position                   (none)    7.60
=============================================  ========  ========

The pop flags now start at ``u_fifo.u_rx_alive``, whose loss of signal
reaches the gearbox's count through the block start and the word select.
The older buffer's data select gained nothing, because its allocation
depends on the queue's empty flag as much as the accept did.

Both placements used the flow of main at four threads on the r14 corridor
floorplan. The first (P1) had the RTL up to the column pass change, with
the first cut of the rotator copies. The second (P2) is the final RTL.

::

    P1: setup WNS -5.233 ns, TNS -3100.8 ns (slow corner)
        hold WNS -0.568 ns (slow corner), -0.233 ns (fast corner)
        global route overflow 4576
    P2: setup WNS -6.114 ns, TNS -1482.6 ns (slow corner)
        hold WNS -0.571 ns (slow corner), -0.234 ns (fast corner)
        global route overflow 4118

Slack of the families with placement parasitics (ns):

=========================================  ========  ========  ========
Family                                     r16       P1        P2
=========================================  ========  ========  ========
Read position into ``tile_data``           -2.96     -1.22     -2.04
Abort or loss into the pop flags           -2.74     -3.45     -0.63
Into the registered position               (none)    -4.20     -0.54
Into ``write_select``, worst start         -2.25     -3.28     -2.83
Drain into ``update_value``                -1.89     -3.27     -3.37
Decoder 1 stage 1 from ``in_select``       -2.78     -4.23     -3.82
Decoder 0 stage 1 from ``out_select``      -2.49     -5.36     -5.52
Decoder 1 stage 2                          -2.10     -1.21     -4.19
Worst, placement report                    -2.96     -7.82     -5.77
TNS, placement report                      -771      -11,148   -7,706
=========================================  ========  ========  ========

The worst start into ``write_select`` was ``pass_strip`` in r16. In P1 it
is the queue's empty flag and in P2 its head, and the registered urgent
flag reaches it with -0.65 ns in P2.

The new worst paths are in units that this change did not touch, or only
at their ends: the column pass's output into ``build_update_value``
(-5.76 in P2), the scheduler and the output's read-ahead into the bank
macros' enables (-5.4), the retire's ``write_b_pending`` into its hit table
(-4.5) and the row queue's ``occupied`` into its entries (-4.4). Their paths
run through chains of small buffers across the die, as the decoders' do.
P1 and P2 differ from r16 by a few hundred cells, and the earlier
placements of r14 and r16 ranged from -5.9 to -2.3 ns on changes of that
size. We read r16's -2.26 ns as the good end of that spread, not as a base
that this change made worse, but two samples cannot show it.

Tests
-----

The stream, banks, window and decoder unit benches and the model tests
pass. The top-level bench passes all 11 runs with 4 iterations a block,
10,710.4 Mb/s and 73,099.4 ns, and coverage is 99.82% of lines and 99.56%
of branches. The mutant bar is missed: 25 of 30 mutants are killed
(83.3%, the bar is 85%) and 15 of 20 in control. Of the survivors, two sit
in code of this change and show gaps of the top-level bench. A merge into
entry 3 of the older flip buffer never happens there (``|allocated_group``
stuck at 1), and the check gearbox never refuses a word, so its held flag
is never set (``!check_ready`` stuck at 0). Two more are in the urgent
pass, which the bench never reaches. The others are in the bank read flag,
the result queue's head load, the scan enable, the retire's busy flag, the
gearbox's block flag and the output's start.

Not checked
-----------

The target of -0.5 ns is missed by 5.6 ns in P2. Equivalence against the
r16 netlist, the four-state reset simulation and the scan shift simulation
were not run on this RTL.

Outcome
-------

The change was not merged. It missed both the placed target and the
mutant bar, so the main line keeps the r16 RTL, and the change stays on
the branch ``rtl-timing-2``. A placement of the r16 RTL with the current
flow (r22) gave -2.25 ns again. The decoders' distance from the syndrome
memories is a floorplan matter: the next try is a placement region that
holds both decoders beside the syndrome island. The gaps in the top-level
bench that the survivors showed (no refused check word, no urgent pass,
no merge into entry 3 of the older flip buffer) are real on the r16 RTL
too and are listed in the README.
