r07 Gate-level checks: four-state reset and scan shift
======================================================

Two simulations of the netlists were added, both with Icarus Verilog and the
kit's cell and SRAM models. The kit's cell models do not compile in Icarus
(it rejects their ``ifnone`` edge paths), so ``tests/gates/icarus_cells.py``
writes a copy into the build folder without the specify blocks, with the
``delayed_*`` nets driven from their pins and with 0.1 ns on every flip-flop
output. Without that delay a flip-flop behind a clock buffer sees its clock
a few zero-time events late and can take its neighbour's new value. The
placed netlist has no clock tree yet, and there the scan shift also passes
with no delay. The delay is for the routed netlist.

Both netlists come from a ``make place`` run on 656317e, whose setup file
already held the settings of the later stages, which placement does not
read: ``1_synth.v`` as written by synthesis, and ``4_place.v`` written from
``4_place.odb`` by the new netlist rule.

Four-state reset
----------------

``make xprop`` starts every flip-flop and every SRAM word at X. The three
resets are held low from time zero for 8 cycles of their own clock, the
minimum in the interface specification (section Resets), and released at a
falling edge. The
line then carries the model's stream (12 frames at a BER of 1e-3, the first
frame left off, so the block locks in mid-stream), the register port reads
all eleven registers and enables every interrupt. After the frames have come
out, each reset is pulsed alone at its minimum length and the registers are
read again. The control outputs are sampled at every falling edge of
``clk_core`` from the second core edge on, and ``out_status`` is also judged
at every ``out_frame_start``.

On ``1_synth.v`` (21 min 51 s, 17,256 core cycles)::

    XPROP FAIL out_status unknown in 6106 of 17254 samples, first at 20.0 ns (power-on reset)
    XPROP FAIL axi_bresp unknown in 167 of 17254 samples, first at 20.0 ns (power-on reset)
    XPROP FAIL axi_rresp unknown in 37 of 17254 samples, first at 20.0 ns (power-on reset)
    XPROP PASS out_status known at all 4 frame starts
    XPROP PASS 99 register reads known
    XPROP FAIL 3

=====================  =============================================
Output                 Result on ``1_synth.v``
=====================  =============================================
``out_valid``          known throughout
``out_frame_start``    known throughout
``out_status``         unknown until the first read-out starts,
                       known at all 4 frame starts
``irq``                known throughout
``axi_awready``        known throughout
``axi_wready``         known throughout
``axi_bvalid``         known throughout
``axi_arready``        known throughout
``axi_rvalid``         known throughout
``axi_bresp``          unknown until the first write response
``axi_rresp``          unknown until the first read response
``scan_out``           known (tied low before stitching)
register reads         all 99 known
=====================  =============================================

The three misses are registers without a reset. ``out_status`` is loaded
only when the read-out of a block starts (``rxfec_output``, here first at
about 61 us), and ``axi_bresp`` and ``axi_rresp`` only with a response
(``rxfec_regs``, bit 1 of each, since bit 0 is constant). The interface
specification defines all three only together with their strobe or valid,
so the bench does not see them, but the ports show X after reset until the
first read-out or response. Either the six flip-flops get a reset, or the
check is narrowed to the strobe, and that is open. The status after lock,
which is what DR-02 is about, is known at every frame start.

The same run on ``4_place.v`` (about 35 minutes on a loaded machine) gives
the same figures and one more miss. After stitching, ``scan_out`` is driven
by the last flip-flop of each chain, and several of those are data registers
without a reset (``scan_out[0]`` ends on a FIFO word, for example)::

    XPROP FAIL scan_out unknown in 11192 of 17254 samples, first at 20.0 ns (power-on reset)
    XPROP FAIL 4

The interface specification leaves ``scan_out`` undefined in functional
mode, so this is a miss of the check, not of the specification. Gating
``scan_out`` with ``test_mode`` would cost 16 cells, and that is open.

With ``FAULT=1`` the script ties the reset of ``u_regs.irq_status[0]``
(the ``lock_lost`` bit) high on a copy of the netlist. The check then finds
``irq`` unknown from 1690 ns, after the interrupt enable write, until the
first ``lock_lost`` event sets the bit, and three reads of ``IRQ_STATUS``
unknown::

    XPROP FAIL read 0x0c: data 0000000X response 00 (after power-on reset)
    XPROP FAIL irq unknown in 1076 of 17254 samples, first at 1690.0 ns (after power-on reset)
    XPROP FAIL 7

Scan shift
----------

``make scan-sim`` first traces the chains in the netlist
(``tests/gates/scan_chains.py``). It follows each chain from ``scan_in[k]``
through buffers to the scan inputs and on to ``scan_out[k]``, traces every
flip-flop's clock back to a port through buffers and clock gates, and fails
on a fork, a loop, a chain that mixes clocks, a scan flip-flop on no chain
or on two, or chains of one clock that differ by more than one flip-flop.
The simulation then runs all three clocks at 25 MHz with aligned edges,
``test_mode`` and ``scan_en`` high and the resets released. A walking one
followed by alternating bits (40 bits) goes into every ``scan_in``. Because
every flip-flop starts at X, the edge at which the lead bit reaches
``scan_out[k]`` is the length of chain k. It must equal the traced length,
and all 40 bits must follow.

On ``4_place.v`` (2 min 17 s, 1464 shift edges) every chain passed:

=========  ==========  ==========  =============
Chain      Clock       Length      Simulation
=========  ==========  ==========  =============
0          clk_rx      1046        pass
1 to 5     clk_core    1420        pass
6          clk_core    1419        pass
7          clk_axi     79          pass
8 to 15    clk_core    1420        pass
=========  ==========  ==========  =============

All 21,004 flip-flops are scan flip-flops and each is on exactly one chain.
The lengths agree with the DFT plan of the placement stage (19,879 core,
1,046 rx and 79 AXI flip-flops, chains of at most 1420). Note that the plan
names its chains in a different order (its ``chain_15`` of 79 cells is
``scan_in[7]``).

Three faults were run. With ``FAULT=scan_en`` the bench holds ``scan_en`` low,
and all 16 chains fail (the lead bit never reaches ``scan_out``). With
``FAULT=flop`` the scan enable of the middle flip-flop of chain 5
(``u_output.g_information_slot[2].value[82]``) is tied low on a copy that the
trace still accepts, and chain 5 alone fails::

    SCAN FAIL chain 5: the lead bit never reached scan_out in 1464 edges (traced 1420)
    SCAN FAIL 1 of 16 chains

With ``FAULT=clock`` the middle flip-flop of the first chain outside
``clk_core`` is moved onto ``clk_core``, and the trace refuses the netlist
before any simulation::

    sg13g2_sdfrbpq_1 u_fifo.g_entry[4].stored[93]$_DFF_P_: CLK on clk_core, was \u_fifo.entry_clock[4]
    SCAN FAIL chain 0 mixes clocks {'clk_rx': 1045, 'clk_core': 1}

The first ``FAULT=scan_en`` run passed, because the script did not hand the
bench its argument. That was fixed before the runs above.

Not checked
-----------

Both simulations are zero-delay, so they say nothing about hold or skew in
the shift, which the ``shift`` mode timing covers. The SRAM models ignore
an unknown enable instead of corrupting the memory, so an X on an SRAM
enable would go unseen. ``out_data`` and ``axi_rdata`` outside the reads are
data and were not judged. The check needs at least 4 frames at the output,
and the stream gives exactly 4, so a longer latency will make it fail until
the stream is lengthened. The routed netlist does not exist yet. Both
targets take it with ``XPROP_NETLIST`` and ``SCAN_NETLIST``.

After the fixes
---------------

``out_status`` and the AXI write and read responses now take their resets,
and the four-state check leaves out ``scan_out``, which the interface
specification does not define in functional mode. ``make xprop`` on the
synthesized netlist of e272454 (17,256 core cycles) then passes:

::

    XPROP PASS out_status known in all 17254 samples
    XPROP PASS axi_bresp known in all 17254 samples
    XPROP PASS axi_rresp known in all 17254 samples
    XPROP PASS out_status known at all 4 frame starts
    XPROP PASS 99 register reads known
    XPROP PASS

It has not yet run on a routed netlist, since there is none.

Chain ends and balance on the portrait placement
------------------------------------------------

A placement of the gated RTL stopped in the flow's chain check, because the
stitcher ended chain 7 on ``u_regs.u_core_running.u_sync.stage``, the first
stage of a synchronizer. Swapping the last two flip-flops is not enough,
because that chain ends on two first stages in a row (the AXI reset
synchronizer before the core-running synchronizer). The flow now moves the
nearest flip-flop before the end that is no first stage to the chain's end,
right after stitching (``mend_chain_ends`` in the flow library). We tried
the move on chain 5 of the r10 database, taking its third-to-last
flip-flop, and traced the chains of its netlist with the scan check: chain
5 then ends on that flip-flop, keeps its 1,267 flip-flops, and shows no
break.

The same trace fails the balance rule on the r10 placement:

::

    clk_core: 17727 flip-flops on 14 chains of 1256 to 1267
    SCAN FAIL clk_core chains from 1256 to 1267 flip-flops

The stitcher fills each chain to the maximum length, so the last chain of a
domain takes the rest. Balance within one flip-flop needs a chain length
that divides the domain, or chains built by the flow itself. This is open.
The shift simulation itself was not run on the r10 netlist.
