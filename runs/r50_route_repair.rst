r50 Route repair on r46's routed database
=========================================

r50 ran the committed route repair stage (``ROUTED_REPAIR=1``) on r46's
routed database and its SPEF, on 8 threads, with ten router iterations.
The stage repairs slew, capacitance, setup and hold with the routed
parasitics, estimates the changed nets, legalizes the changed cells with
every other cell locked, removes the wires of the touched nets and of the
nets on SRAM pins and ports, and routes again.

The repair itself looked good in its own view:

================================  ==========  ================
                                  routed      repaired
================================  ==========  ================
setup WNS, slow (ns)              -3.674      -1.962
setup TNS (ns)                    -3,170.9    -156.0
setup endpoints failing           3,797       904
hold WNS, both corners (ns)       -0.598      0.050
pins over slew limit              1,235       142
pins over capacitance limit       505         332
================================  ==========  ================

It added 1,804 cells (1,270 setup buffers, 279 load buffers, 302 hold
buffers), removed 98 and resized 685. Legalization then moved 2,683 of
the 5,736 changed cells, and 10,522 nets lost their wires. The router's
first iteration found 99,559 violations, and the eleven iterations ended
at 6,719 (r46: 3,329) after 1 h 46 min, the last taking 42 minutes::

    [INFO DRT-0199]   Number of violations = 99559.
    [INFO DRT-0199]   Number of violations = 17530.
    ...
    [INFO DRT-0199]   Number of violations = 6938.
    [INFO DRT-0199]   Number of violations = 6719.

The stage was stopped at its antenna pass (822 nets), and r50b made the
final database from the repaired one without that pass. With its own
extraction the final database reads setup WNS -11.615 ns, TNS -15,955 ns
(4,919 endpoints), hold -0.140 ns, 522 pins over the slew limit and 386
over the capacitance limit.

The worst path runs from ``u_output.information_push_row[2]`` to the
output gearbox through a chain of about 40 ``sg13g2_buf_1`` rebuffer cells
that the setup repair strung on a side load, each 0.2 to 0.5 ns once
legalized and routed. The netlist holds 2,478 rebuffer cells against r46's
1,599. The worst recovery path (-3.54 ns, from the core reset
synchronizer) crosses a buffer whose rerouted net reads 1.37 pF and
5.27 ns. The repair's estimate of the new nets did not hold after
legalization and a detour-heavy route, so r50 is not adopted, and the
base stays r46.

Two changes follow for the next attempt, neither run yet. The routed
repair should size cells rather than add buffers, so that legalization
moves nothing and few wires are destroyed, and it should take out
rebuffer chains as the tree stage does. The router's own violations
already dominate, so the floorplan work of r51 to r53 comes first.

Sign-off was not run on r50b. The figures above are the stage's own
reports.
