r29 Setup repair in rounds
==========================

Run r29 places the r16 RTL again on the r26 floorplan and grid, with the
setup repair of the placement stage called in rounds. Placed timing at the
slow corner went from -2.96 ns to -1.12 ns (TNS -835 to -56 ns) with
placement parasitics. It ran with 8 threads.

Cause
-----

The worst paths of r26 held chains of small cells that the repair had left
alone, for example five ``buf_1`` in a row after ``pop_select[8]`` and
``o21ai_1`` gates driving long wires with 1.2 to 1.5 ns each. We called
``repair_timing`` once more, with the flow's own options, on r26's placed
database:

::

    START WNS -2.965 TNS -835.3
        final |  29 | 528 | 386 | 0 | 249 | +0.1% | -0.786 | -311.1 | -108.7 |  637 |
    END WNS -0.774 TNS -110.7          (6 minutes, 4 threads)

A call of the repair stops by itself once TNS has not fallen at the rate
it expects for a while, and in the first call on this block that happened
at -3.0 ns with 726 endpoints left. A fresh call starts the count again.
Raising ``-max_passes`` from 10 to 100 in the first call did not help: it
ended at -6.1 ns, since the passes went to fewer endpoints before the
same stop.

Note that the figures that the runs table gave for placement (-2.25 ns in
r22 and -2.29 ns in r26) are from the stage's summary line, which is
written after the stage's global route for congestion, without a new
estimate of the parasitics. The stage's timing report, with placement
parasitics, read -2.96 ns and TNS -835 ns for r26. From this run on, the
table gives both.

Fix
---

``repair_setup_rounds`` in the flow library calls the repair again until a
call gains less than 20 ps or four calls have run (``repair_rounds`` in
the setup file).

Results
-------

::

    setup repair round 1: worst slack -15.623 to -3.002 ns, TNS -623.6 ns
    setup repair round 2: worst slack -3.002 to -0.411 ns, TNS -10.8 ns
    setup repair round 3: worst slack -0.411 to -0.367 ns, TNS -6.7 ns
    setup repair round 4: worst slack -0.367 to -0.382 ns, TNS -6.4 ns
    max displacement          359.7 u
    setup repair round 1: worst slack -1.058 to -1.021 ns, TNS -49.7 ns
    max displacement          342.3 u

After the rounds the placement is legalized, and that moved some of the
inserted buffers by up to 360 um: the repair puts them on the line between
driver and loads, which can lie over a macro, and the nearest free site is
then at the macro's edge. The worst slack fell from -0.38 to -1.06 ns. The
run then had one more round on the legal placement and a last
legalization, which moved buffers by 342 um again.

=======================================  ==========  ==========
Placement, slow corner                   r26         r29
=======================================  ==========  ==========
Setup WNS, placement parasitics (ns)     -2.96       -1.12
Setup TNS, placement parasitics (ns)     -835        -56
Setup WNS, after the stage's route (ns)  -2.29       -2.08
Setup TNS, after the stage's route (ns)  -193        -164
Hold WNS, fast corner (ns)               -0.23       -0.23
Global route overflow                    2,786       2,768
Utilization                              47.1%       47.3%
=======================================  ==========  ==========

The placement stage took 93 minutes, about 45 of them in the load repair before the first round. On the r30 netlist the whole stage took 60 minutes.
The worst families left were the output's read engine (the head pointer of
its write queue, see r30) and the retire stage's ``decided_count``.

Not kept
--------

An earlier version of the stage had no round after legalization. On a
trial of three calls on r26's database, legalization moved a buffer by
342 um and took the worst slack from -0.75 to -2.41 ns (the output's
``next_valid``). The passes after legalization that r30 added come from
these two runs.
