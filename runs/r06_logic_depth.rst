r06 Logic depth at 10 ns
========================

After r04 we looked at the logic between registers in the synthesized netlist,
before placement. The figures are data arrival times at the slow corner
(1.08 V, 125 C, 5% derate) with ideal wires, from OpenSTA on ``1_synth.v``,
listed by ``flow/lib/logic_depth.tcl``. With 0.3 ns uncertainty and the setup
time, about 7.5 ns of logic is what a stage can hold before wires. Note that
a net of high fanout counts with its full load, so a netlist mapped without
buffers shows such nets as long paths.

Cause
-----

The r04 worst path was the descrambler. Its 128-bit step was written as an
unrolled loop of single-bit steps, and the mapping kept it as a chain:

::

    25.35 u_framer.scrambler_state[0]/Q -> u_framer.scrambler_state[0]/D
    23.41 u_framer.scrambler_state[0]/Q -> u_framer.stream_data[0]/D

The next paths in the framer, FIFO, decoders, scheduler and window glue had
these causes:

- the FAS search, a 128-step priority chain for the lowest head match and a
  159-bit shifter in front of the 32-bit tail compare (13.0 ns to
  ``u_framer.confirmed``);
- the decoder's stage 1, for two reasons. Synthesis merged the stage-1
  registers into the read ports of the residue tables, so the registers moved
  behind the tables into stage 2 (17.9 ns from ``rotation`` to the register
  that replaced ``stage1_cubic_33``). Also, S1^3 and S1^5 followed by the
  change of basis mapped to XOR chains about twenty gates deep;
- the 2-bit ``rotation`` register, which drove 533 loads through the role
  decode of the syndrome memories and the set muxes;
- the FIFO read pointer, which drove both the Gray compare and the 8-to-1
  word mux (10.0 ns to ``u_fifo.word_data``).

Fix
---

The descrambler now steps by a constant GF(2) matrix of the 16 state bits,
built at elaboration, so every keystream and state bit is a balanced XOR of at
most 16 state bits. The FAS search takes the lowest match by a tree of pairs and
compares the tail at all 128 offsets in the search cycle, so the confirm cycle
selects one registered bit. The FIFO keeps its read pointer also in Gray code
and as a one-hot select. The window keeps its own role registers and one-hot
out and in selects, stepped with ``period_start`` as the scheduler steps
``rotation``.

In the decoder, stage 1 takes D and E straight to subfield coordinates. Since
S1^3 and S1^5 are quadratic in the bits of S1, each coordinate is one balanced
XOR over the 45 pair products of S1, the bits of S1 and the bits of S3 or S5.
Synthesis no longer merges registers into the read ports of constant tables
(``synth -nordff``), which puts the stage boundaries back where the RTL has
them. No stage was added, and the cycle behaviour is unchanged.

Mapping scripts
---------------

We tried the flow's two mapping scripts as three full syntheses, against the
script the flow uses (the area script without its buffering step). The delay
script (``abc_speed.script``, the flow's ``ABC_AREA=0``) balances the logic by
sum-of-products before it maps for delay. Without its buffering step it left
nets of high fanout that dominate its paths. As the flow ships it, it left a
fifth fewer logic cells, and only a few paths at the output unit's counters
and the bank byte masks reach 7.5 ns. The area script with its buffering step
keeps the logic cells, and its paths fall to the same level, so almost all of
the 20 to 50 ns paths of the flow's netlist are nets of high fanout that
placement buffers, not logic.

=========================================  ========  ======  ================================================
Netlist                                    Logic     Worst,  Worst path, start and end
                                           cells     ns
=========================================  ========  ======  ================================================
Before: r04 RTL, area script, no buffers   142,969   52.0    ``u_syndrome.u_rows.read_group`` to ``used_groups``
RTL fixes, area script, no buffers         141,688   50.7    same
Delay script, no buffers                   111,034   78.1    ``u_output.check_pushed`` to ``u_check.count``
Delay script as shipped                    111,314   7.8     ``u_output.information_pushed`` to itself
Area script as shipped                     141,691   10.4    ``u_output.port_piece`` to a bank macro byte mask
After: merged with main, area script       138,814   50.7    same
=========================================  ========  ======  ================================================

The delay script without buffers was run on the RTL before the decoder
change, the other tries on the final RTL before the merge. The delay script as
shipped adds about 17,000 buffers (127,996 cells in all on the merged RTL,
with 110,844 logic cells) and makes synthesis take about 15 minutes instead
of 11.

The flow keeps the area script for now. The four-state reset simulation
(``make xprop``) of the merged netlist from the delay script fails 19 checks
where the area netlist fails the 3 known ones of r07: ``out_status`` is
unknown at all four frame starts, and the counters and the interrupt status
read back unknown. We have not found whether the delay mapping only passes X
more pessimistically (for example through a select built from exclusive ORs)
or whether a register without a reset now reaches them.

With buffers on high fanout (the area script as shipped), the framer, FIFO,
decoders, scheduler, register file and window glue have no path over 7 ns. In
the final netlist as mapped the worst paths there are:

==============================  ======  ==========================
Endpoint                        ns      Start
==============================  ======  ==========================
Decoder stage 1                 9.07    ``u_retire.skid_valid``
Decoder stage 2                 9.37    ``stage1_cubic_33``
Decoder stage 3                 6.93    ``stage2_scale``
Decoder stage 4                 6.61    ``stage3_log_33``
``u_framer.scrambler_state``    7.18    ``aligned_valid``
``u_framer.stream_data``        6.23    ``aligned_valid``
``u_framer.confirmed``          3.61    ``search_offset``
``u_framer.aligned``            11.82   ``offset``
``u_framer.position``           10.47   ``u_fifo.word_valid``
==============================  ======  ==========================

All of these are nets of high fanout as mapped: the retire stage's skid
select, the root table's index, the framer's ``aligned_valid``, ``offset`` and
the FIFO's ``word_valid`` enable. The register file's inputs show
10.1 ns, which is the 9 ns input delay of ``clk_axi`` against its 20 ns
period.

Not checked
-----------

Placement and the equivalence check were not run on the new netlist. The
specification's stage table still gives the older stage delays (3.3, 4.9,
6.4 and 5.1 ns).
