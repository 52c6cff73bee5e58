r23 Decoder region beside the syndrome island
=============================================

The worst setup paths of r16 and r22 end in decoder 1's stage 1, and
both decoders are placed in the east margin, about 1 mm from the syndrome
memories and spread over 0.8 to 1.7 mm of it (r20). We tried holding the
decoders in the syndrome island's channel, where the plan puts them.

Try
---

On the r22 power grid database, an inclusive region over the island's
channel (434 to 1965 um east, 1141 to 1545 um north, 0.62 mm2) took a
group of the decoders' 728 named instances, their flip-flops. The
combinational cells have no unit in their names after flat synthesis, so
they were left free to follow. Placement then ran as in r22, with four
threads.

Result
------

::

    repair_timing, start:  WNS -16.00 ns, TNS -4,757.7 ns (r22: -15.60, -3,950)
    repair_timing, final:  WNS  -8.47 ns, TNS -3,649.8 ns (r22: -2.25, -244)
                           worst end u_window.u_banks.u_writeback.late_columns
    [ERROR DPL-0036] Detailed placement failed.

The run stopped before its timing report, so the paths were not traced.
The likely cause is that only the decoders' flip-flops were held in the
channel, while their logic and the write-back, retire and window
registers they talk to stayed in the margins, so the paths got longer,
not shorter. The repair buffers join no group, and the legalizer could
not place them, so the stage failed. The region is not in the flow.

What follows
------------

A region is worth another try only for whole units. That needs their
cells named by unit, either from hierarchical synthesis or from a
placement group built from the netlist's fan-in cones of the decoders'
registers, and the retire stage and the window selects beside them.
