r04 Trial placement of the full RTL
===================================

The full RTL (after the window unit landed) was synthesized, scan-replaced,
floorplanned and globally placed with the flow, at the committed strip
arrangement. In the first outline, which was derived from the estimate of
32,000 cells, global placement stopped at once:

::

    [ERROR GPL-0301] Utilization 283.660 % exceeds 100%

The core was then widened to 3600 um at the same height, which is the
outline the flow now uses. Placement there gave, with no timing repair yet:

::

    setup WNS -20.615 ns, TNS -20578.5 ns (slow corner)
    hold WNS -0.566 ns (fast corner)
    global route overflow 463904
    cell area 2847213 um2, utilization 45.6% of the core less macros

====================  ================  ===============
Figure                First outline     Widened core
====================  ================  ===============
Core                  1860 x 2782 um    3600 x 2782 um
Utilization           284% (stopped)    45.6%
Setup WNS, slow       not reached       -20.6 ns
Hold WNS, fast        not reached       -0.57 ns
Overflow              not reached       463,904
====================  ================  ===============

Diagnosis
---------

The worst path starts and ends at ``u_framer.scrambler_state``, with 35.8 ns
of logic in one cycle. The descrambler steps its 16-bit state by 128 bits a
word through an unrolled loop, which is a linear map of the state, but the
flow's mapping kept it as a long exclusive-OR chain. Computing the 128-step
map as a constant matrix in the RTL, or a balancing pass in synthesis,
removes it. The other long paths are high-fanout reset and enable nets that
the placement-stage buffering left in chains of small buffers.

The overflow sits on Metal3 and Metal5 in the margins. Metal2 and Metal4 are
blocked over the macros, so every north-south net of the input and output
logic (the 128-bit write and 256-bit read buses and the row updates) must use
the margins, which the cell count has filled. Fewer cells and a floorplan
with the output and input logic split by strip are the two levers.

The same scripts on the committed outline, run by ``make ci-flow`` from a
clean checkout at a856025, repeat these figures closely:

::

    setup WNS -20.727 ns, TNS -22243.3 ns (slow corner)
    hold WNS -0.559 ns (slow corner), -0.229 ns (fast corner)
    global route overflow 402215
    cell area 2844101 um2, utilization 45.5% of the core less macros
    floorplan check passed
    SIGNOFF PARTIAL rxfec (not signed off): 3 passed

Not done
--------

Timing-driven placement, timing repair after placement, the clock tree and
routing were not run. The figures come from a trial database built outside
``make`` from the same scripts with the wider core, so they are repeated by
``make place`` on the committed outline, which CI runs.
