r44, r45 Clock buffer fanout and delay buffers below the gates
==============================================================

Both runs start from r43's placement and run the tree stage and the global
route stage with 4 threads, each with one change to the tree.

Fanout of the subtree roots (r44)
---------------------------------

The tree builder left the root buffer of some gate subtrees driving 16 or
32 buffers, over the kit's fanout limit of 8, and the tree stage's report
listed them as violations:

::

    clkbuf_0_u_window.u_retire.retire_clk_copy650/X      8     16     -8 (VIOLATED)

After the tree, every clock buffer with more than 8 loads now gets copies on
its own input net, and its loads are shared among the copies by location,
at most 8 each (``flow/rxfec/clock.tcl``). On r43's placement that is 63
buffers and 77 copies, and the stage's report has no fanout violation left.
The balance step then adds 201 buffers (r43: 221), and the core-clock
arrival window is unchanged (5.25 to 5.73 ns slow, 2.63 to 3.00 ns fast).

Delay buffers below the gates (r45)
-----------------------------------

With the input idle the enable-driven gates are closed, but the tree
builder balances their subtrees with chains of delay buffers above the
gates, and these toggle in every cycle. On r43's tree 475 such buffers sat
above 414 gates. ``flow/rxfec/gate_delays.tcl`` takes each of them out and
puts a copy below every gate that it fed, between the gate's output and
its loads. A buffer that feeds more than 20 gates stays, since it would
need a copy below each, and so does one whose removal would put more than
250 um of wire on a driver that also feeds other subtrees. Two rounds of
adding or dropping a buffer in a gate's chain bring each gate's loads back
to their old arrival at both corners:

::

    gate delays: 475 delay buffers above 414 enable gates move below them, 313 of them above several gates, 56 kept for their wire or fanout
    gate delays round 2, slow corner: the gates' loads move -0.100 to 0.080 ns, median 0.010 ns
    gate delays: 475 buffers taken out, 1858 placed below 414 gates

The idle share, from the gate-level workload run with placement
parasitics (``tests/power/run.sh``), now passes:

::

    load     171825.0 220585.0            147.516       32.748     114.767     100.0%            0 of 19915
    idle     320475.0 330475.0             17.141        0.386      16.755     100.0%            0 of 19915
    IDLE POWER PASS ratio 14.60% (limit 15%), idle 16.755 mW, load 114.767 mW

The cost is 1,383 cells, 0.7 mW more at full load, a wider arrival window,
and less slack on the moved gates' enables, whose clock pins now arrive
earlier by the delay that moved below them (about 0.3 ns, up to 1.8 ns).
A trial of the step on the tree alone, before any repair, found eight of
129 moved gates that had met their enable setup failing after the move. The
tree stage's repair then brings them back:

=======================================  ==============  ==============  ==============
Tree stage, placement parasitics         r43             r44             r45
=======================================  ==============  ==============  ==============
clock buffers over fanout 8              63              0               0
setup at the end of the stage            -0.439 / -16.5  -0.497 / -15.1  -0.548 / -14.7
hold at the end, fast corner             +0.050          +0.050          +0.050
core-clock skew, slow / fast (ns)        0.479 / 0.335   not read        0.512 / 0.426
idle power share                         not read        not read        14.60%
=======================================  ==============  ==============  ==============

The share was 18.57% after r40's tree stage and 18.72% on the tree alone,
so the step is what makes the difference. The margin is small (0.4
points), the figures rest on placement parasitics, and the routed tree
was not measured.

At the end of the global route stage r44 reads -1.79 ns, TNS -48.8 ns,
hold -0.60 ns, and r45 -0.60 ns, TNS -38.7 ns, hold -0.25 ns (r43: -0.92,
-60.2, -0.58), with global-route parasitics. Setup at the start of the
repair round was -3.20 ns in r44, -5.12 ns in r45 and -4.54 ns in r43, so
the trees differ more in which paths the global router detours than in
their quality, and the gate delays cost nothing that the stage's repair
does not recover. Global routing after r45's tree overflows by 4,054
(r43: 3,985).
