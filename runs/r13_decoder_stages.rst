r13 Decoder stages at placement
===============================

In r10 every one of the worst paths after setup repair was in a decoder's
second stage, from ``stage1_cubic_31`` to ``stage2_root_0`` and
``stage2_root_1`` (11.7 ns). We restructured ``rxfec_decoder`` and
``rxfec_gf_log`` so that each stage starts from registers of small fanout.
The latency stays at four cycles, the ports are unchanged, and the decoder,
window and model tests and the top-level bench pass with the same figures
(4 iterations a block, 10,710 Mb/s, 73,099 ns). The change comes after the
RTL freeze, and its reason is the placed timing of r10.

Cause
-----

Stage 1 registered the two logarithms, log D and log E, as residues. In stage
2, ``stage1_cubic_31`` fed five constant-factor tables, and their outputs
went through the residue adders into the 2048-entry root table, whose index
bits drive about 100 loads each. Placement put chains of small buffers on
both nets. Stage 3 multiplied in the polynomial basis and then changed to
subfield coordinates for its log units. Reading the r10 database again with
placement parasitics gives these slacks by stage:

::

    u_window.u_decoder0.stage1_cubic_31[0]   -1.27
    u_window.u_decoder0.stage2_root_0[6]     -2.51
    u_window.u_decoder0.stage3_log_33[0]     -1.92
    u_window.u_decoder1.stage1_cubic_31[0]   -0.54
    u_window.u_decoder1.stage2_root_1[3]     -1.99
    u_window.u_decoder1.stage3_log_31[0]     -1.10

Stage 1 starts late. Its input comes from the window's role select of the
capture registers, whose select register (``out_select`` or ``in_select``)
drives a chain of four or five buffers, so the syndrome reaches the decoder
3.3 to 4.6 ns after the clock.

Fix
---

- The log unit gives the norm and the ratio (with a flag for a subfield
  element) instead of the two residues, and the decoder merges every table
  that reads a residue with the 32-entry table that gives it. The constant
  factors of log E cost no depth beyond the log, and stage 4 reads its
  position tables straight from the registered norm and ratio.
- The root table is indexed by log c / 18 mod 31 and log c / 19 mod 33, and
  the power tables by log s / 15 mod 31 and log s / 16 mod 33. Those are the
  factors of log D, so stage 1 registers log D once and log E scaled for
  each of the two adders. The cube-root tables of the E = 0 case read the
  registered log D in stage 2, beside the adders.
- From stage 2 on, field elements are held in subfield coordinates. The
  products of stage 3 are Karatsuba products over GF(2^5), and its log units
  need no change of basis. For a single error the second and third roots
  take a zeroed S1 from stage 2, so no select follows the multipliers.
- A subfield element's residue is selected after the 32-entry tables, since
  its flag is known long before the ratio.

Results
-------

Unit synthesis of ``rxfec_decoder`` with the flow's own script, timed at the
slow corner with ideal wires and 0.45 ns of input delay, and a unit placement
of that netlist alone (20% utilization, setup repair), gave:

=======  ===========  ===========  ============  ============
Stage    Logic,       Logic,       Unit placed   Unit placed
         before, ns   after, ns    slack before  slack after
=======  ===========  ===========  ============  ============
1        5.85         6.31         0.44          0.51
2        6.78         9.71         -0.08         0.13
3        7.04         5.87         0.30          1.44
4        6.04         5.89         1.19          1.28
=======  ===========  ===========  ============  ============

The stage-2 logic figure after the change is mostly the unbuffered root
table index. One decoder falls from 6,521 to 5,799 cells (218 to 237
flip-flops). The full synthesis of the merged RTL gives 95,615 logic cells,
where the freeze had 97,242.

We placed the full design once, with the RTL of 70945e8 (before the log D
operand and the merge with main) and the flow of r10:

::

    setup WNS -4.749 ns, TNS -493.1 ns (slow corner)
    hold WNS -0.576 ns (slow corner), -0.237 ns (fast corner)
    global route overflow 102205
    cell area 2244250 um2, utilization 47.5% of the core less macros

The worst paths are now in the banks' column pass (-5.2 ns into
``u_window.u_banks.u_column_pass.column`` and ``sum``), which r10 did not
show among its worst. The decoders' stages 2 to 4 meet timing except
decoder 1's stage 2, and stage 1 got worse, because that RTL still read four
tables on each log unit's output:

=====  ==============  ==============  ==============  ==============
Stage  Decoder 0, r10  Decoder 0, now  Decoder 1, r10  Decoder 1, now
=====  ==============  ==============  ==============  ==============
1      -1.27           -1.91           -0.54           -2.88
2      -2.51           0.32            -1.99           -0.98
3      -1.92           0.50            -1.10           0.40
4      1.03            0.30            1.11            0.03
=====  ==============  ==============  ==============  ==============

The last change cut those tables to the plain logs on log D. A placement of
the final, merged RTL (95,615 logic cells) gave setup WNS -3.62 ns (worst
into ``u_syndrome.tile_data``), and for decoder 0 and 1 slacks of -1.72 and
-1.80 in stage 1, -1.98 and -2.10 in stage 2, -0.04 in stage 3 of decoder 0
and 0.15 in stage 4 of decoder 0. Stage 2 lost what it had gained, because
the shared log D register now feeds both adders and the cube-root tables.
The decoders' worst path improves only from -2.51 to -2.10 ns, far from the
target of -0.5 ns.

Not checked
-----------

On the merged RTL, ``make place`` stops after global placement in the chain
end check: chain 7 ends on ``u_regs.u_core_running.u_sync.stage``, a
synchronizer that came with the merge. The measurement above skipped that
check in a copy of the placement script that is not committed. The flow now
mends such a chain end (run r07). Equivalence against the previous
netlist, the mutant check and the four-state reset simulation were not run on
the new RTL.
