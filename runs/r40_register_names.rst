r40 Every register kept, and the new tree
=========================================

The sign-off's rtl check had failed since the first routed run, on 550
registers and 1,700 macro inputs of r24's routed netlist, while equiv
passed and the bench passed on every netlist. Runs of the check alone
(``--only rtl``) on r37's databases found the cause in synthesis. Yosys
merged five RTL registers into twins with the same next state, and tied two
unreset bits that only ever load a 1:

==================================  ===================
RTL register dropped                Kept as
==================================  ===================
``u_output.reading``                ``next_enabled``
``u_output.readout_early``          ``mark_delay[0]``
``u_retire.issue_last_index[8:0]``  ``last_issued``
``u_fifo.read_gray[3]``             ``read_pointer[3]``
``u_fifo.write_pointer[3]``         ``write_gray[3]``
``u_retire.row_contribution[30]``   constant 1
``u_retire.flip_crossing[30]``      constant 1
==================================  ===================

On the synthesized netlist the check matched the merged registers by
behaviour and failed only on the two tied bits (26 registers, 8 macro
inputs). On the placed database it failed on 550 registers and 1,700 macro
inputs, because the registers without a partner pulled in those that read
them. The check starts unreset registers at 0, so the tied bits are a real
difference in its model. Synthesis now runs its steps with ``-keepdc`` and
without widening array ports, and the check proves the scan-stitched
netlist of that synthesis in full:

::

    so_rtl (r37 placed)      550 of 18,933 registers, 1,700 of 4,680 macro inputs differ
    so_rtl_scan_keepdc       18,991 of 18,991 registers, 4,680 of 4,680 macro inputs proved

The response bits ``axi_bresp[0]`` and ``axi_rresp[0]`` now come from their
flip-flops, so the structure check's allowance for them as constant
outputs was removed.

Run r40 takes that synthesis through the flow of commit 1b224fe with 8
threads: floorplan, power grid, placement, and the tree of r41 (root buffer
``sg13g2_buf_8``, free registers and SRAM clock pins behind an open gate).
The global route stage's setup repair was cut to one round for time.

=======================================  ================  ================
Figure                                   r37               r40
=======================================  ================  ================
logic cells (synthesis)                  95,779            95,503
placed WNS, placement parasitics         -0.03 ns          0.00 ns
placement overflow                       2,012             2,145
utilization after placement              47.2%             47.2%
tree's setup repair, start               -3.97 ns          -3.21 ns
after setup repair                       -1.70 / -646      -0.92 / -532
hold endpoints before hold repair        5,801             2,718
hold buffers                             6,241             3,415
after the tree stage                     -3.78 / -1,924    -3.14 / -327
core-clock arrival, slow (placement RC)  6.35 to 6.83 ns   5.25 to 5.73 ns
core-clock skew, slow / fast             0.479 / not run   0.479 / 0.335
=======================================  ================  ================

The idle power share after the tree stage, from the gate-level workload
with placement parasitics (``tests/power/run.sh``), is 18.57%:

::

    load     171825.0 220585.0            146.073       32.748     113.325     100.0%            0 of 19915
    idle     320475.0 330475.0             21.433        0.386      21.047     100.0%            0 of 19915
    IDLE POWER FAIL ratio 18.57% over 15%

The worst path after the tree, from ``u_scheduler.start_countdown`` to
``u_bank1.u_sram0.read_issued``, still carries six hold buffers (about
4 ns), put on nets that it shares with short paths, and its capture clock
is 0.52 ns earlier than its launch. The hold repair may break setup, and
that remains the main cost of the tree stage.

Global routing after this tree overflows by 3,989, against 6,178 after
r37's tree:

::

    Metal3         1028030        546856           53.19%             7 /  1 / 664
    Metal4         1145128        556281           48.58%             1 /  8 / 2048
    Metal5         1851780        497409           26.86%             7 /  1 / 1195
    Total          4808068       2081305           43.29%            16 / 12 / 3989

Of the 3,989, 1,462 lie in bank 1's channel and 1,966 over bank 1's macros
next to it. Of those 3,428, 2,015 lie within 100 um of the corridor's two
edges (x 1,000 to 1,100 and 1,300 to 1,400 um) and 1,214 along the two rows
of macro pins that face the channel. The corridor itself and the other
channels have almost none. The 906 overflow markers at the corridor's edges
name 7,436 nets that the repairs created (``netN``, behind fanout, wire and
hold buffers), 3,441 logic nets, and then the banks' buses
(``bank_read_data`` 800, the write data and write bits about 1,500,
addresses about 800) and 655 clock nets. After the tree, the cells within
those two 100 um strips beside bank 1 are 1,231 logic cells, 248 fanout, 84
wire and 122 hold buffers. So the load repair's buffer trees on the nets
that pass the channel's mouths, more than the hold buffers there, are what
to look at next.

The global route stage then ran one setup repair round (the flow has
three; one was kept for time), the hold repair and its incremental route:

::

    setup repair round 1: worst slack -4.431 to -2.317 ns, TNS -26.0 ns
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    max displacement          356.4 u
    worst slack max -2.36
    tns max -103.68
    worst slack min -0.58

=======================================  ================  ================
Global route stage, slow corner          r37 tree          r40 tree
=======================================  ================  ================
overflow after the tree                  6,178             3,989
setup at the start of the repair         -4.55 / -1,618    -4.43 / -1,012
after the first round                    -2.78 / -134      -2.32 / -26
stage's final report                     -2.42 / -453      -2.36 / -104
hold, stage's final report               -0.28 ns          -0.58 ns
overflow markers after the stage         7,056             4,579
=======================================  ================  ================

As in the tree stage, the legalization after the repair moved cells by up
to 356 um, and the stage's final report is worse than its repair left it,
in hold too. The database was not routed in detail.
