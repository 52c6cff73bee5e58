r62 First layout of the repaired RTL
====================================

r62 ran the flow of commit d560d98 (the reset and timer repairs, before the
read-out repair after line pauses) from synthesis through the global route
stage, on 8 threads in the flow's own build folder, as a trial of the
repaired RTL with port buffers on the current floorplan. r63 ran the same
flow on commit d002f29, whose RTL is the final repaired one, on 6 threads,
and was in its global route stage when this record was written.

Placement took 35 minutes, the tree stage 85, most of it in the setup
repair's legal passes after the hold repair, and the global route stage
65::

    [INFO RSZ-0027] Inserted 159 sg13g2_buf_1 input buffers.
    [INFO RSZ-0028] Inserted 192 sg13g2_buf_1 output buffers.
    setup WNS -1.665 ns, TNS -253.2 ns (slow corner)
    hold WNS 0.057 ns (slow corner), 0.050 ns (fast corner)

=====================================  ==============  ==============
                                       r46 and r48     r62
=====================================  ==============  ==============
logic cells from synthesis             95,503          95,284
placement, WNS (ns)                    -0.44           -2.61
placement, TNS (ns)                                    -99.8
placement's global route overflow      836             614
utilization after placement            47.4%           47.4%
tree stage, WNS (ns)                   -0.875 (r48)    -1.665
tree stage, TNS (ns)                                   -253.2
tree stage, hold slow and fast (ns)                    0.057, 0.050
global route stage, WNS (ns)           -1.46 (r46)     -1.62
global route stage, TNS (ns)           -1,163 (r46)    -405.3
global route stage, hold (ns)                          -0.40
global route overflow                  1,956 (r46)     2,810
=====================================  ==============  ==============

r63, on the final RTL, placed at -0.34 ns with placement parasitics (the
summary line after its global route read -2.06 ns) and an overflow of 906,
and its tree stage ended at setup -1.639 ns, TNS -154.7 ns, with
hold met at both corners (0.056 and 0.050 ns). Its synthesized netlist
passes the four-state reset simulation (``make xprop``: all outputs known in
17,264 core cycles) and its placed netlist the scan shift through all 16
chains (``make scan-sim``).

The placed WNS comes from a chain of about 60 ``rebuffer`` buffers in
series on the path from ``u_window.u_scheduler.period_cycle[9]`` to
``u_window.u_retire.hit_table``, the pattern that r60 showed and that the
tree stage takes out. After the tree, 57 endpoints fail. The worst are the
clock gate enables of the write-back's result queue 1
(``u_queue_1.g_entry[8].u_entry_gate`` and its neighbours, -1.66 ns), from
the queue head through the group count that the write-back repair put into
the pop path: the gate's clock arrives 0.6 ns before the launching
register's. The others are crossings between ``clk_core`` and ``clk_axi``
into ``u_regs.axi_rdata`` and ``irq``, which now carry the 0.5 ns arrival
difference of the integration notes as uncertainty, and the scheduler's
``zero_counter``. The hold repair padded the crossings without a miss.

The global route stage's overflow rose from r46's 1,956 to 2,810, of
which 1,507 on Metal4 and 640 on Metal5, while the placement's own global
route fell from 836 to 614. We have not traced either change to a cause,
and the map was not read for this record; with the shortage at the corridor
edges that r51 found, the detailed route of this placement would likely
keep r46's shorts into the macros. The ``test_mode`` port buffer still
drives its 13 loads with a 4.9 ns slew, because the flow holds
``test_mode`` constant and the repair leaves that net alone.

Not run: the detailed route and everything after it, so neither run gives
a routed or signed-off figure. Its RTL is not the final one (the read-out
repair after line pauses came later), so r63 or a later run is the one to
route.
