==================
rxfec floorplan
==================

The block is a portrait rectangle with the macros in four horizontal strips,
three of bank macros and the syndrome island in the south. The line enters on
the west edge and the corrected stream leaves on the east edge, so the logic
that writes the banks sits in the west margin and the logic that reads them
sits in the east margin. Each strip is a 2 x 2 block of macros whose two rows
face each other across a pin channel, and the channel holds the registers that
drive and capture the macro pins. The channels open to both margins.

A bank row holds one lane pair of one bank, and the rows are ordered by lane,
not by bank. Every multiplexer between the banks works lane by lane (the read
selects of the in/out and newest roles, and each bank's choice of address and
write data by role), so a lane's three macros lie within two neighbouring
strips and those multiplexers stay beside them.

The floorplan is made by ``flow/rxfec/floorplan.tcl`` from the numbers in
``flow/rxfec/setup.tcl``, and ``make fpcheck`` holds the placed database to
them.

Outline
=======

The outline follows from the macro area and the standard-cell area at the
starting utilization of 46%, which is taken over the core less the macros.
The estimate of 32,000 cells gave a core of 1.86 x 2.78 mm. The RTL is
larger than that estimate, so the outline below is derived from the
measured synthesis instead.

==============================  =========================  ============
Item                            Size                       Area (mm2)
==============================  =========================  ============
RM_IHPSG13_1P_1024x64, 12       784.48 x 336.46 um each    3.167
RM_IHPSG13_2P_512x32, 4         685.49 x 219.77 um each    0.603
Standard cells, placed          99,300 logic cells at      about 2.2
                                synthesis, with scan and
                                repair
Free core area at 46%           2.2 / 0.46                 4.8
Core                            macros + free area         8.5
==============================  =========================  ============

At 3:2 (portrait) the core is 2.38 x 3.57 mm. Rounded to whole sites
(0.48 um) and rows (3.78 um) it is 2380.32 x 3568.32 um (4959 sites by 944
rows, 8.494 mm2). The die adds 10.08 um on the west and east sides and
11.34 um on the north and south sides for the pins, so it is 2400.48 x
3591.00 um and the core starts at (10.08, 11.34).

The placed utilization is checked against 46% by ``make fpcheck``. The
outline is fixed at RTL freeze from the measured cell area by these steps.

Strips and channels
===================

Every macro has its signal pins on Metal2 along its south edge. The upper
pair of a strip is therefore placed as is (R0) and the lower pair is
mirrored about the x axis (MX), which brings its pins to its north edge, so
that both rows of pins face the channel between them. The backs of two
strips meet across a 7.56 um gap that holds no cells.

The extra height of the portrait core goes into the channels. A bank
channel takes the bank's address, data, capture and select registers, and
every DOUT bit lands in a flip-flop well within 100 um of its pin. The
island's channel holds the decoders, the scheduler, the retire stage and
the update unit, so that the syndrome update loop stays local. The first
placement with 64 um bank channels overflowed in the channels and over the
macros, not in the margins: about 450 signals of a bank leave its channel
east and west, more than a 64 um channel has tracks on Metal3 and Metal5.

With each bank in a strip of its own, lane k of the three banks lay in
three strips up to 2.9 mm apart, and the read selects and role multiplexers
pulled 256-bit buses from banks 0 and 2 toward the middle of the core. They
crossed the strips on the few vertical tracks of the margins and the
corridor, and the tree stage's first global route overflowed by 3,677, most
of it vertical over the macros and at the corridor's crossings of the
channels (run r63). Ordered by lane, the same netlist placed with 8% less
wire, and the first global route after the tree stage overflowed by 1,422
(run r66). The island went to the south edge, beside the row syndromes
near the west pins. With the island in the middle instead, a lane pair's
rows lay on both sides of it and the write-back, which serves every lane,
could not meet timing between them (run r65).

The second and third channels each serve two banks and carry the
write-back's lane traffic. At 226.80 um (60 rows) the third overflowed at
the corridor's west edge, and giving it the second channel's rows moved the
overflow there (runs r66, r67). Both therefore take 302.40 um (80 rows),
the first 181.44 um (48 rows) and the island's 298.62 um (79 rows).

=============  ================  ================  ================  ================
Strip          Upper row (R0)    Channel           Lower row (MX)    Then a gap of
=============  ================  ================  ================  ================
first          3243.20-3579.66   3061.76-3243.20   2725.30-3061.76   7.56 um
second         2381.28-2717.74   2078.88-2381.28   1742.42-2078.88   7.56 um
third          1398.40-1734.86   1096.00-1398.40   759.54-1096.00    7.56 um
syndrome       532.21-751.98     233.59-532.21     13.82-233.59      (core edge)
=============  ================  ================  ================  ================

All figures are y coordinates in um on the die. The stack takes
3 x 2 x 336.46 + 786.24 + (2 x 219.77 + 298.62) + 3 x 7.56 = 3565.84 um of
the 3568.32 um core height, and the remaining 2.48 um lie at the south edge.

Macro k of bank b (``u_bank<b>.u_sram<k>.u_macro``) holds lane k, and a row
holds macros 0 and 1 or macros 2 and 3 of one bank, west before east. From
north to south the rows are banks 0, 1 and 2 of lanes 0 and 1, then banks 0,
1 and 2 of lanes 2 and 3. The syndrome memories keep memories 0 and 1 in the
upper row and 2 and 3 in the lower row. The two
macros of a row are 240 um apart. Beside the macros that gap holds no cells
and serves as a routing corridor between the channels (see Routing). A bank
strip is 2 x 784.48 + 240 = 1808.96 um wide and leaves margins of about
286 um on each side. The island is 1610.98 um wide and leaves about 385 um
on each side, which the decoders use.

Every macro has a 2 um keep-out on all sides, where the rows are cut. The
row pieces left in the column gaps and the strip gaps are removed as well,
because their rails could reach no strap.

Routing
=======

Signals route on Metal2 to Metal5. Metal1 is left to the cells and their
rails. The tracks are laid at 0.48 um across and 0.42 um up on Metal1 to
Metal5, which is the cells' pin grid.

The macros block Metal1 to Metal3 and about 90% of Metal4, so signals
cross a strip only on Metal5 (horizontal), and the vertical traffic between
strips runs in the margins and in the corridor between the macro columns.
About 2,000 nets cross each strip, and about 800 of them have every pin
between the margins. With the margins alone (a 20 um gap between the
columns) the placement's global route overflowed by 76,763, nearly all of
it vertical over the macros. A 160 um corridor added about 330 tracks on
each of Metal2 and Metal4 in the middle of the die, and the overflow fell to
8,945 (run r14). Once Metal5 was open over the macros (below), what was
left lay over the macros between the channels of banks 0 and 1, so the
corridor was widened to 240 um, taken from the margins. At placement this
took the overflow from 2,411 to 2,012 and the Metal4 part from 2,080 to
985 (run r37).

The flow's global route reserves 40% of Metal2, 30% of Metal3 and 10% of
Metal4 and Metal5. Reserving 65% and 50% on Metal2 and Metal3 shortens
detailed routing, but on this block it left the margins short of tracks.

The global router blocks its top layer over any macro whose obstructions
reach the layer below. With Metal5 as its top layer it therefore saw no
track at all over the strips, and every net along a strip had to stay in
the channels, though only the power stripes use Metal5 over the macros.
The flow's global routes read TopMetal1 as well, at no capacity, so Metal5
is open over the macros and no signal is given a TopMetal1 track. The
detailed router stops at Metal5. On the tree of run r31 this took the
overflow from 9,198 to 6,064, and nearly all of what is left is vertical,
over the macros between the channels of banks 0 and 1 (run r34).

Antennas
--------

The flow's antenna check (``check_antennas``) sees neither the metal nor the
gates inside the SRAMs, and an SRAM's own wire already takes up to 41% of
the cumulative limit of 200 on its input pins (73 of 200 on ``B_ADDR[4]`` of
the two-port macro, by its LEF). The kit's deck finds the rest in the GDS once a driver
or diode is counted only from the metal that joins it: a build of commit
71866aa from a clean checkout, before these diodes, left 266 on Metal3 at
``u_window.u_syndrome_ram2.u_sram.u_macro/B_ADDR[4]``, which the router's
own antenna repair had passed. So the global route stage puts a diode (``sg13g2_antennanp``) beside every
macro input pin, tied ones included, and beside every gate that a macro
output drives, before the first route. Each diode takes the free site
nearest to its pin and is locked there, so legalization moves the other
cells instead. Legalization can still take a protected gate that a repair
left on an illegal site away from its diode, so after each legalization the
missing diodes go on free sites among the placed cells, which needs no
further legalization; ECO rounds place theirs the same way. After each
repair that can split a net the stage adds the diodes that are missing. A diode counts when its pin lies within 20 um of
the protected pin, where Metal1 or Metal2 joins them. The stage, the route
repair stage and every ECO round stop when a protected pin has none.
``make antenna-check`` runs the kit's deck with that counting on a GDS and
fails on any marker.

With a 6 um Metal2 stub and 300 um of Metal3 on that pin, the check reads
680 on Metal3 without a diode and passes with a diode joined to the stub
by Metal2 (``make antenna-cases``).

Pins
====

=====  ===============================================  ======================================  ================
Edge   Ports                                            Span                                    Layers
=====  ===============================================  ======================================  ================
west   ``clk_rx``, ``rst_rx_n``, ``rx_valid``,          y 600 to 1400 um, one group, bit 0      Metal3
       ``rx_data[127:0]``                               northmost
east   ``out_valid``, ``out_frame_start``,              y 2800 to 3500 um, one group, bit 0     Metal3
       ``out_status[3:0]``, ``out_data[127:0]``         northmost
south  ``clk_core``, ``rst_core_n``, ``clk_axi``,       east margin                             Metal2, Metal4
       ``rst_axi_n``, ``axi_*``, ``irq``
north  ``test_mode``, ``scan_en``, ``scan_in[7:0]``,    west margin                             Metal2, Metal4
       ``scan_out[7:0]``
north  ``scan_in[15:8]``, ``scan_out[15:8]``            east margin                             Metal2, Metal4
=====  ===============================================  ======================================  ================

The two buses enter beside the logic that takes them. The input FIFO and
the framer settle in the south half of the west margin, and the output
registers in the north of the east margin, because that is where their
loads and sources are. With both buses at mid height (run r24) their 128-bit
runs crossed the margins beside bank 1, where the margins are narrowest and
global routing overflowed, so the spans follow the logic (run r26).

The register file sits at the south end of the east margin, beside its
pins. Pins on the south and north edges keep 5 um from the macro edge, so
that they leave into the margin and not over a macro.

Power grid
==========

======================  =======  ======================================================
Layer                   Width    Placement
======================  =======  ======================================================
Metal1                  0.44 um  rails along every row
Metal5                  2.0 um   horizontal stripes over each SRAM, 20.16 um pitch per
                                 net, crossing its Metal4 pins ``VDD!``, ``VDDARRAY!``
                                 and ``VSS!``
TopMetal1               2.2 um   vertical straps over the whole core, 75.6 um pitch per
                                 net, VDD and VSS 37.8 um apart; block pins
======================  =======  ======================================================

The rails join the straps through via stacks at every crossing, and the
SRAM stripes join the straps above them. ``VDDARRAY!`` is tied to VDD.

The chip's TopMetal2 grid crosses the block east to west and lands on the
TopMetal1 straps. We assume a TopMetal2 strap of each net every 100 um,
VDD at y = 25 + 100 n um and VSS at y = 75 + 100 n um, and the sign-off's
IR drop is fed only at those crossings (about 700 points a net), not at
every strap end. ``make feed-points`` writes them to
``signoff/rxfec_power.toml`` from the power grid. The block's limit is
1.5% per rail from those crossings, half of the requirements' 3%, because
the chip's drop down to its TopMetal2 straps adds to it.

Clock tree
==========

Every core-clock register sits behind a clock gate. The RTL has 165 gates,
and the registers that no enable gates, together with the 20 SRAM clock
pins, are put behind one more gate whose enable is tied high
(``clock_free_gate``). A gate whose sinks are spread over the block is
copied once for each patch of at most 128 sinks within 350 um, and each
copy is placed in the middle of its patch, so that the gated nets stay
short. The tree from ``clk_core`` then reaches only gate copies (about 750),
and each copy drives a small tree of its own.

With the free registers on the trunk, as the flow had them until run r40,
the tree builder balanced them against the gated branches with a chain of
delay buffers (2.9 ns and 28 buffers on r31's tree). Such a chain scales
with the corner unlike the wire-heavy gated branches, so at the fast
corner the free registers were clocked up to 0.9 ns before their gated
neighbours, and the hold repair filled the gap with buffers that then
cost setup (run r39). Behind a gate of their own they have the same kind
of path as every other register.

The tree is built of ``sg13g2_buf_8`` with ``sg13g2_buf_4`` leaf
buffers. The builder copies its root buffer for every subtree root, inner
level and delay buffer, so the root buffer sets most of the tree's power.
Leaf clusters hold at most 8 sinks within 80 um, because the kit's Liberty
limits every output to a fanout of 8. After the builder, the flow's own
balance (``flow/rxfec/balance_clock.tcl``) puts short buffer chains on the
earliest subtrees until every core-clock sink arrives within a 0.45 ns
window at both corners, which leaves 0.15 ns of the 0.6 ns skew target
for the routed wires. ``clk_axi`` is delayed at its root to the middle of
that window, because it is ``clk_core`` divided outside the block.

The builder sometimes leaves a subtree's root buffer driving 16 or 32
buffers. Such a buffer gets copies on its own input net, and its loads are
shared among them by location, at most 8 each.

The builder balances the subtrees of the gates with chains of delay
buffers above the gates, and those would toggle while the gates are
closed. With the input idle that is about a fifth of the standard-cell
power. So the flow (``flow/rxfec/gate_delays.tcl``) moves every delay
buffer that feeds only enable-driven gates, at most 20 of them, to below
each of those gates, and then adds or drops a buffer in each gate's chain
until its loads arrive as before at both corners. A moved gate's own clock
pin then arrives earlier, by about 0.3 ns and up to 1.8 ns, which the
enable paths must absorb (run r45).

Scan chains
===========

Scan flip-flops replace the plain ones at the floorplan, so that placement
sees their size. After global placement the flow stitches the 16 chains
itself (``stitch_scan_chains`` in the flow library). ``scan_en`` drives
every scan enable, chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and
each link starts as a plain net from a flip-flop's Q to the next one's SCD.

A chain never mixes clock domains (``clk_core``, ``clk_rx`` and
``clk_axi``). The flow counts the scan flip-flops of each domain and takes
the shortest chain length L for which the domains, each cut into chains of
at most L, need no more than 16 chains. A domain of n flip-flops gets
ceil(n / L) chains, and its flip-flops are shared out so that its chains
differ by at most one. The frozen netlist gives L = 1,269, since at 1,268
the core would need 15 chains:

==========  ==========  ======  ==================================
Domain      Flip-flops  Chains  Length
==========  ==========  ======  ==================================
clk_core    17,756      14      1,269 (4 chains) and 1,268 (10)
clk_rx      1,046       1       1,046
clk_axi     79          1       79
==========  ==========  ======  ==================================

Chains of different domains still differ in length, because a small
domain rounds up to a whole chain.

The order follows the placement. The flip-flops of a domain are swept in a
serpentine over horizontal bands, from north to south, west to east in one
band and back in the next, and the sweep is cut into the domain's chains in
turn. Each core chain therefore covers a horizontal slab of the block. For
n flip-flops whose bounding box has the area A, the band is sqrt(3 A / n)
high, where the sweeps across the bands cost about as much as the zigzag
inside them. For the core that is sqrt(3 x 8.4 mm2 / 17,756), about 38 um
or ten rows.

The chain ports all sit on the north edge, ports 0 to 7 over the west
margin and 8 to 15 over the east margin. The chains take the ports in the
west-to-east order of their two ends, so the ``clk_rx`` chain gets a port
over the west margin and the ``clk_axi`` chain, whose register file sits at
the south end of the east margin, one over the east margin. Note that a
core chain in the south of the block runs up to 3.5 mm between its ports
and its flip-flops, so these wires are the first to break the slew limit.

A chain must not end on the first stage of a synchronizer (a
``*sync.stage*`` flip-flop), because that stage must feed its second stage
alone. When a cut ends on one, the nearest flip-flop before it that is no
first stage moves to the end of the chain, which keeps the lengths. The
flow then traces every chain again and stops on a fork, a chain that
misses its ``scan_out``, mixes clocks, ends on a first stage or takes its
scan enable from another net, a scan flip-flop on no chain, or chains of
one domain that differ by more than one. The chains are listed with their
lengths and wire in ``reports/scan_chains.txt``.

Checks
======

``make fpcheck`` runs ``flow/rxfec/check_floorplan.tcl`` on the placed
database and fails on any of these:

=============  ==========================================================
Check          Holds
=============  ==========================================================
utilization    cell area over the core less macros within 5 points of 46%
keep-outs      no cell within 2 um of a macro or inside a blockage
pins           every port on its edge, south and north ports within the
               margins, pins on Metal1 to Metal5
orientation    every macro's pins face a macro whose pins face back across
               a channel of 40 to 120 um
scan           16 chains, each reaching its scan_out, within one clock
               domain, not ending on a synchronizer's first stage, and
               balanced to 5% within a domain
layers         the flow's routing layers and any routed signal lie on
               Metal1 to Metal5
=============  ==========================================================
