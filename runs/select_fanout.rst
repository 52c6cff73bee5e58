Select fanout
=============

The placement of the merged RTL after the decoder change (run r13) missed
setup by up to 3.6 ns at the slow corner after repair. Most of its worst
paths started at a single control register that selects a wide data path,
so placement had to build a buffer tree from one flip-flop across much of
the die. This change holds such registers in several copies, each beside a
small group of its loads. It comes after the RTL freeze, and its reason is
the placed timing of r13.

Cause
-----

Four registers in the files of the window, the banks, the column pass and the
decoders stood at the start of the worst path families:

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

The mapped netlist has no buffers, so the flow's logic depth report shows
such nets as long paths. From the base netlist (RTL of b0e4027)::

    12.13 u_window.u_banks.capture_inout_bank[0]$_DFF_PN0_/Q u_window.u_banks.u_column_pass.sum[278]$_DFF_P_/D
     9.24 u_window.u_decoder0.stage1_cubic_33[1]$_SDFF_PP0_/Q u_window.u_decoder0.stage2_root_0[6]$_SDFF_PP0_/D
    19.45 u_syndrome.u_information.pop_valid$_DFF_PN0_/Q u_syndrome.tile_data[43]$_DFF_P_/D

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

Synthesis merges equal flip-flops. A ``(* keep *)`` on the declaration
keeps only the wire name, and the copies were merged in a trial netlist.
The attribute must go on the ``always_ff`` block, one block for each copy.
In the first trial the decoder's original log D block had no attribute,
and synthesis merged it into the kept copy. Every copy is now present in
``1_synth.v`` (for example ``u_window.u_banks.newest_select[0]`` to ``[11]``
and ``u_window.u_decoder1.stage1_scale_cubic_33[5]``).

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
Logic cells                        95,615          95,761
Into the pass ``sum``, ``column``  12.13 ns        3.26 ns
Into the read-out path, banks      9.39 ns         2.05 ns
Decoder stage 2                    9.24 ns         7.86 ns
Stage 1 from the out or in select  7.89 ns         7.55 ns
Bank read select fanout            3 / 768         64
Column pass first-row flag         269 / 497       34 to 37
Window select fanout               66              34
Decoder log D, per bit             6 to 14         2 or 3 (root),
                                                   3 to 11 (scale)
=================================  ==============  ==============

The column pass no longer appears in the logic depth report, whose limit is
7.0 ns. The cell count rises by 146, of which 57 are the added flip-flops
and the rest are differences in mapping. The sign-off size check still
passes (at most 96,000 cells). The decoder, window, banks and stream unit
benches, the model tests, and the top-level bench with mutants and
coverage pass, with the same figures of 4 iterations a block,
10,710.4 Mb/s and 73,099.4 ns.

Not checked
-----------

We did not place the new netlist. The effect on placed slack is therefore
an estimate, and the target is a WNS no worse than -0.5 ns at placement.

Two families of r13 remain because their registers are outside these
files. ``u_syndrome.u_information.pop_valid`` drives 279 loads (the ring
mux, position and shape of the shared half-tile read). Its path into
``u_syndrome.tile_data`` is unchanged at 19.45 ns, and it needs copies of
the pop flag inside ``rxfec_gearbox``. Decoder stage 1 now starts worst at
``u_window.u_retire.skid_select`` (50 loads, 9.25 ns), which picks the skid
or the memory word for both decoders in ``rxfec_retire``. The root table
index of stage 2 still drives about 100 loads a bit, which placement must
buffer.

Equivalence against the previous netlist, the four-state reset simulation
and the scan shift simulation were not run on this RTL.
