r54 ECO 2 routed on ECO 1's routed round
========================================

r49 made ECO 2 only as an edit. r54 routes it, on ECO 1's routed round of
r49 (one router iteration on r46, 11,559 violations), with two router
iterations on 8 threads::

    make eco2-patch eco2-layout eco2-gds ECO_BASE_BUILD=build/r46 \
      ECO1_LAYOUT=build/eco1_route ECO2_LAYOUT=build/eco2_route \
      ECO_ROUTE_ITERATIONS=1 FLOW_THREADS=8

The edit is the same as in r49: 59 cells added and 9 removed, no instance
moved, 75 nets rerouted. The stage removes the wires of the 6,073 nets on
SRAM pins and ports first (DRT-1010). The whole round took 15 minutes,
and the router's two iterations 4.5 minutes of it::

    [INFO DRT-0199]   Number of violations = 11441.
    [INFO DRT-0199]   Number of violations = 5486.

Of the 5,486 violations, 4,586 are shorts, 864 metal spacing and 35 cut
spacing. An iteration here takes about 2 minutes, against 10 to 40 minutes
in the base's own route, because the router only works where wires are
missing or wrong, so the next routed rounds of both revisions can afford
ten iterations or more.

Sign-off
--------

The sign-off of the revision ran in two parts on the same database
(``-D build=build/eco2_route -D base=build/r46``), since the first full run
was stopped by the kernel's out-of-memory killer next to the base's own
sign-off run. The first part passed lock, design, size, bench (17 of 17),
coverage, equiv, frozen, placement, grid, gatesim (24 of 24) and
crossings, and found 812 antenna nets. Its structure check failed on an
allowance for two constant response bits that matched no finding, which
the ECO configurations no longer carry, and structure then passed alone.
The second part, with ``--record``, gave:

============================  ================  ================
                              base (r46)        ECO 2 (r54)
============================  ================  ================
setup WNS, slow (ns)          -4.72             -36.35
setup endpoints failing       4,537             4,852
recovery, slow (ns)           -1.59             -2.53
hold, slow / fast (ns)        -0.64 / -0.19     -0.67 / -0.20
pins over slew, slow          2,161             2,238
routing marks / shorted nets  3,483 / 1,037     5,529 / 1,872
LVS shorts                    37                260
DRC marks, main rules         234               541
============================  ================  ================

Power, rtl, parasitics, corners, macros, exceptions, constrained, sdc and
ir pass. The worst setup path ends in ECO 1's own logic::

    fail setup/func/slow_1p08V_125C: -36.351 ns (at least 0),
    u_window.u_retire.pair_3[10]$_DFF_P_/Q to
    u_window.u_retire.decided_count[2]$_DFF_PN0_/D

ECO 1's cell ``eco1_133591`` sees a 9.67 ns input slew. The ECO stage
places and routes its cells as the patch names them, without sizing or
buffering, so a cell whose loads lie far apart drives a long wire
unaided. The ECO stage needs an electrical and setup repair limited to
the ECO's own nets before its route. The goals check of this part failed
only because the bench was not in it; the goals pass with the bench
(``--only bench,goals,frozen``, run r49's edits). Mutants were not run
on the routed revision.
