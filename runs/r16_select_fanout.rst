r16 Select fanout
=================

The placement of the merged RTL after the decoder change (run r13) missed
setup by up to 3.6 ns at the slow corner after repair. Most of its worst
paths started at a single control register that selects a wide data path,
so placement had to build a buffer tree from one flip-flop across much of
the die. This change holds such registers in several copies, each beside a
small group of its loads. It comes after the RTL freeze, and its reason is
the placed timing of r13.

Cause
-----

Six registers stood at the start of the worst path families:

- The banks' ``capture_inout_bank`` and ``capture_read_bank`` were binary
  bank numbers. Their decode selected the newest and the in/out read data,
  which is 768 gates for each role spread over all twelve bank macros. The
  newest read path feeds the column pass's ``sum`` and ``column``.
- In the column pass, ``stage_first[2]`` clears the 496 sum bits at the
  first row strip.
- In the window, one bit of ``out_select`` and ``in_select`` selected both
  read ports of a syndrome memory (66 loads), and the syndromes of decoder
  stage 1 pass through that select.
- In each decoder, the log D register of stage 1 fed the adders of the root
  table index, the scale adders and the tables of the E = 0 case.
- In the information gearbox, ``pop_valid`` picks the ring, read position and
  shape of the half tile read that both gearboxes share (279 loads). Its path
  into ``u_syndrome.tile_data`` was the worst of the design.
- In the retire stage, ``skid_select`` picks the skid or the memory word for
  the syndromes of both decoders (50 loads).

The mapped netlist has no buffers, so the flow's logic depth report shows
such nets as long paths. From the base netlist (RTL of b0e4027)::

    12.13 u_window.u_banks.capture_inout_bank[0]$_DFF_PN0_/Q u_window.u_banks.u_column_pass.sum[278]$_DFF_P_/D
     9.24 u_window.u_decoder0.stage1_cubic_33[1]$_SDFF_PP0_/Q u_window.u_decoder0.stage2_root_0[6]$_SDFF_PP0_/D
    19.45 u_syndrome.u_information.pop_valid$_DFF_PN0_/Q u_syndrome.tile_data[43]$_DFF_P_/D
     9.07 u_window.u_retire.skid_select$_DFF_PN1_/Q u_window.u_decoder0.stage1_fifth_root_33[2]$_SDFF_PP0_/D

Fix
---

- The banks register the newest and in/out selects one-hot, one copy for
  each of the four macro lanes. Each copy selects the 64 bits of its lane in
  the three banks. The registers take the bank number one cycle before the
  old capture registers did, so the selects change in the same cycle as
  before.
- The column pass holds the first-row flag in eight copies, one for every
  two tile columns.
- The window rotates a copy of the out and in selects for each read port.
- Each decoder registers log D twice, once for the adders of the root table
  index and once for the scale adders and the E = 0 tables.
- The information gearbox holds its pop flag in nine more copies on a new
  port, ``pop_select``. Eight of them pick 32 ring bits each, and the ninth
  picks the position and shape. ``rxfec_syndrome`` connects the port and
  splits the ring select into eight slices. The flag itself is left with the
  grants. The check gearbox wires ``pop_select`` from its flag and adds no
  flip-flops.
- The retire stage holds the skid select once for each decoder.

Synthesis merges equal flip-flops. A ``(* keep *)`` on the declaration
keeps only the wire name, and the copies were merged in a trial netlist.
The attribute must go on the ``always_ff`` block, one block for each copy.
In the first trial the decoder's original log D block had no attribute,
and synthesis merged it into the kept copy. The gearbox's own ``pop_valid``
therefore has a kept block of its own as well. Every copy is now present in ``1_synth.v`` (for example
``u_window.u_banks.newest_select[0]`` to ``[11]``,
``u_window.u_decoder1.stage1_scale_cubic_33[5]``,
``u_syndrome.u_information.pop_select[0]`` to ``[8]`` and
``u_window.u_retire.skid_select[0]`` and ``[1]``).

Results
-------

Both netlists come from ``make synth``, and the arrival times from
``report_checks`` on them with the slow Liberty and no wires, as in
``flow/lib/logic_depth.tcl``. Fanout is the number of loads on a
flip-flop's output. Where the output goes through a decode first, the
figure after the slash counts the loads one gate further on.

=================================  ==============  ==============
Figure                             Before          After
=================================  ==============  ==============
Logic cells                        95,615          95,779
Into the pass ``sum``, ``column``  12.13 ns        3.26 ns
Into the read-out path, banks      9.39 ns         2.05 ns
Decoder stage 2                    9.24 ns         7.86 ns
Stage 1 from the out or in select  7.89 ns         7.52 ns
Stage 1 from the skid select       9.07 ns         7.97 ns
Into ``tile_data``                 19.45 ns        11.46 ns
Bank read select fanout            3 / 768         64
Column pass first-row flag         269 / 497       34 to 37
Window select fanout               66              34
Decoder log D, per bit             6 to 14         2 or 3 (root),
                                                   3 to 11 (scale)
Gearbox pop flag fanout            279             32 (ring),
                                                   9 (position),
                                                   16 (grants)
Retire skid select fanout          50              25 and 27
Logic depth report, groups         174             138
=================================  ==============  ==============

The column pass and the 40 groups that started at the gearbox pop flag no
longer appear in the logic depth report, whose limit is 7.0 ns. The cell
count rises by 164, of which 67 are the added flip-flops and the rest are
differences in mapping. The sign-off size check still passes at 95,841
cells (at most 96,000).

The path into ``tile_data`` still starts at the copy that picks the read
position. That copy has only 9 loads, but each position bit it selects
drives a step of the 256-bit rotator::

     9    0.47    0.47 ^ u_syndrome.u_information.pop_select[8]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
   312    4.89    5.36 ^ _089067_/X (sg13g2_mux2_1)
   184    3.40    8.76 v _094268_/Y (sg13g2_inv_4)
                 11.46   data arrival time

The rest of stage 1 from the skid select is the decoder's own logic.

The decoder, window, banks and stream unit benches and the model tests
pass. The top-level bench passes all 11 runs with the same figures of 4
iterations a block, 10,710.4 Mb/s and 73,099.4 ns. Coverage is 99.81% of
lines and 99.55% of branches, and 28 of 30 mutants (17 of 20 in control)
are killed.

Placement
---------

The new RTL (95,779 logic cells) was placed with the flow of a071250 on
the corridor floorplan of r14, at four threads, and compared with the
frozen RTL on the same floorplan and with an intermediate state that had
only the bank, column-pass, window and decoder copies:

::

    setup WNS -2.259 ns, TNS -147.3 ns (slow corner)
    hold WNS -0.560 ns (slow corner), -0.230 ns (fast corner)
    global route overflow 3784

======================  ==============  ==============  ==============
Figure                  Frozen RTL      First copies    All copies
======================  ==============  ==============  ==============
Setup WNS after repair  -8.49 ns        -4.91 ns        -3.00 ns
Setup WNS, summary      -5.94 ns        -5.48 ns        -2.26 ns
Setup TNS, summary      -3,963 ns       -1,516 ns       -147 ns
Overflow                8,945           9,017           3,784
======================  ==============  ==============  ==============

The column pass has left the list of failing paths. The worst endpoints
now are, with ideal clocks and placement parasitics:

::

    -2.965 u_syndrome.tile_data            <- u_syndrome.u_information.pop_select
    -2.781 u_window.u_decoder1.stage1_*     <- u_window.in_select
    -2.740 u_syndrome.u_information.pop_*   <- u_syndrome.start_pipe
    -2.255 u_window.u_banks.u_writeback.u_queue_1.write_select
                                           <- u_window.u_banks.u_column_pass.pass_strip
    -2.105 u_window.u_decoder1.stage2_root_1 <- u_window.u_decoder1.stage1_fifth_root_31

The window's selects reach decoder 1 late although each copy drives only
34 loads, so that path is now distance, not fanout: decoder 1 sits far
from the window's capture registers. The target of -0.5 ns at placement
is still missed by 1.8 ns.

Not checked
-----------

The selected read position still drives 312 loads a bit in the rotator of
``rxfec_half_select``, which placement must buffer. Copies of the position
for each rotator step would be the next change if that path stays open
after placement. The root table index of stage 2 still drives about 100
loads a bit.

Equivalence against the previous netlist, the four-state reset simulation
and the scan shift simulation were not run on this RTL.
