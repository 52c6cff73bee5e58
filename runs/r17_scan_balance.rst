r17 Scan chains balanced by location
====================================

The flow now stitches the scan chains itself after global placement. Each
clock domain is swept in a serpentine over horizontal bands and the sweep is
cut into chains that differ by at most one flip-flop. We tried it on a
global placement of the frozen netlist, and the landing flow, the floorplan
check and the scan shift simulation pass on the result.

Cause
-----

OpenROAD's ``execute_dft_plan`` takes a maximum length and fills every chain
of a domain to it, so the last chain of a domain gets the remainder. The
chain length is chosen to fit 16 ports and divides no domain, so the core
chains could never meet the scan check's rule of one flip-flop. r10 gave
1,256 to 1,267 core flip-flops, and the same stitcher on the frozen netlist
gives 13 chains of 1,269 and one of 1,259.

Fix
---

``stitch_scan_chains`` in the flow library replaces ``set_dft_config``,
``execute_dft_plan`` and the chain-end mending. It keeps the chain count
rule (ceil(n / L) chains for a domain of n flip-flops, with the smallest L
that fits 16) and shares each domain out evenly. The band height comes from
the spread of the domain's flip-flops (37.6 um for the core, 42.2 um for
``clk_rx`` and 82.9 um for ``clk_axi``). A chain that would end on a
synchronizer's first stage takes the nearest earlier flip-flop as its end,
as before. The chains take the ports in the west-to-east order of their ends,
and the tie cells that held ``scan_out`` low before stitching are removed.
``check_scan_chains`` then traces every chain and stops the flow on a break
of the scan rules, where ``check_chain_ends`` judged only the ends.

On a global placement, the band height from sqrt(3 A / n) was close to the
best of the factors we swept (the flip-flop links alone):

==============  ==========
Factor          Links (mm)
==============  ==========
1               500.6
2               454.5
3 (flow)        451.4
5               469.0
8               499.4
==============  ==========

Results
-------

Both stitchers ran on the same global placement, made from the power grid
database of the RTL of 37da2fa (the floorplan and power grid are unchanged
since) with the flow's placement settings at four threads.
Wire is the Manhattan length from ``scan_in`` through every flip-flop to
``scan_out``, before legalization.

========================  ==================================  ==================================
Figure                    ``execute_dft_plan``                ``stitch_scan_chains``
========================  ==================================  ==================================
``clk_core`` chains       13 of 1,269, one of 1,259           4 of 1,269, 10 of 1,268
``clk_rx`` chains         one of 1,046                        one of 1,046
``clk_axi`` chains        one of 79                           one of 79
Chain wire, all chains    628.5 mm                            531.4 mm
Chain wire, one chain     19.8 to 53.6 mm                     10.4 to 55.5 mm
Chain end moved           ``scan_out[7]`` (``clk_axi``)       ``scan_in[7]`` chain (``clk_rx``)
Stitching time            8.7 s                               13.3 s, with the trace
========================  ==================================  ==================================

The landing flow (``flow/lib/place.tcl`` with ``PLACE_REPAIR=0``) on the
merged branch stitched the same chains, passed both constraint checks and
legalized them. ``make fpcheck`` on its database::

    scan         pass  clk_core 1268/1268/1268/1268/1269/1268/1269/1268/1268/1268/1269/1269/1268/1268, clk_rx 1046, clk_axi 79
    floorplan check passed

``make scan-sim`` on a netlist written from it (1,313 shift edges)::

    clk_core: 17756 flip-flops on 14 chains of 1268 to 1269
    SCAN PASS structure
    SCAN PASS

The same simulation on the netlist of the old stitcher stops in the trace::

    SCAN FAIL clk_core chains from 1259 to 1269 flip-flops

The flow's own trace was seen to fail three times: on the old stitcher's
database (``clk_core chains from 1259 to 1269 flip-flops``), with one
flip-flop moved from chain 0 to chain 4 (``from 1267 to 1270``), and with
the chain-end move left out (``chain 7 ends on the synchronizer stage
u_fifo.u_write_reset.u_sync.stage$_DFF_PN0_``).

After the last merge of main, the landing flow ran once more on another
power grid database of the same RTL. It stitched 14 core chains of 1,268
to 1,269 flip-flops with no chain-end move, and the floorplan check and
the scan shift simulation passed on the result.

The full placement (``make place`` with repair) of the merged branch
also passes the floorplan check and the scan shift simulation, with the
same chain lengths, after repair has buffered the chain links. Its timing is
worse than that of a full placement of the same RTL with
``execute_dft_plan``:

==========================  ====================  ====================
Figure                      ``execute_dft_plan``  ``stitch_scan_chains``
==========================  ====================  ====================
WNS before setup repair     -17.98 ns             -17.96 ns
Setup repair moves          5,000                 1,900
Setup WNS, slow corner      -4.00 ns              -6.64 ns
Setup TNS, slow corner      -302 ns               -2,939 ns
Hold WNS, slow and fast     -0.56, -0.23 ns       -0.57, -0.24 ns
Global route overflow       76,763                75,957
Utilization                 47.1%                 46.9%
==========================  ====================  ====================

The worst path is functional, from ``u_window.u_scheduler.start_countdown``
through chains of fanout buffers to the ``A_MEN`` pin of a bank 2 SRAM
(-8.44 ns before legalization), and no scan link is among the worst paths.
Setup repair gave up after 1,900 moves instead of running to 5,000. We have
one run of each, so we cannot yet say whether the chain order caused this
or whether repair is this sensitive to small changes in the nets. The slew
violators on scan inputs moved from links inside chains (up to 8.94 ns) to
the ``scan_in`` wires of the first flip-flops (up to 4.60 ns against the
2.51 ns limit)::

    u_output.g_write_slot[7].entry[106]$_DFF_P_/SCD    2.51    4.60   -2.10 (VIOLATED)

Not checked
-----------

The timing loss above is not explained, and a second full placement of
each stitcher is needed to judge it. A core chain in the south of the
block runs up to about 3.5 mm from its last flip-flop to its
``scan_out`` on the north edge. Note that ``make fpcheck`` still allows 5%
plus one flip-flop between chains of a domain, which is looser than the
scan shift check. The early sign-off and the shift-mode timing after the
clock tree were not run.
