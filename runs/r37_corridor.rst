r37 A 240 um corridor
=====================

With Metal5 open over the macros (r34), the overflow that was left lay over
the macros between the channels of banks 0 and 1, and a global route
without the router's 10% reserve on Metal4 halved it. Run r37 widens the
corridor between the macro columns from 160 to 240 um, taken from the
margins, and runs floorplan, power grid and placement of the r30 netlist
(r31's synthesis) with the flow of commit 53d5e02 and 6 threads. The
outline, channels and utilization are unchanged. The bank strips are
1808.96 um wide with margins of about 286 um, and the island 1610.98 um
with margins of about 385 um.

::

    setup repair round 4: worst slack -0.516 to -0.155 ns, TNS -0.7 ns
    setup repair round 1: worst slack -0.054 to -0.034 ns, TNS -0.0 ns
    worst slack max -0.03
    Total          4808068       1877418           39.05%             9 /  9 / 2012

=====================================  ================  ================
Placement, slow corner                 r31 (160 um)      r37 (240 um)
=====================================  ================  ================
WNS, placement parasitics              -0.34 ns          -0.03 ns
TNS, placement parasitics              -0.34 ns          -0.03 ns
summary line, after the stage's route  -1.74 ns          -2.11 ns
overflow, Metal2 to Metal5             22/81/2,080/228   13/289/985/725
overflow, total                        2,411             2,012
utilization                            47.3%             47.2%
=====================================  ================  ================

The r31 overflow is that of its placement with the guard layer (r34
trials), so both columns count Metal5 over the macros. The Metal4 part,
which is the vertical shortfall between the banks, more than halved, and
some horizontal overflow moved into bank 1's channel and onto Metal5. The
floorplan check passes on the placed database (pins, keep-outs,
orientation, chains, layers and 47.2% utilization).

The corridor is now the flow's (``macro_column_gap`` 240). The tree, the
global route stage and the routing were not run on this placement, and the
placement's timing with global-route parasitics was not measured.

Tree and global route
---------------------

The tree and global route stages then ran on this placement with the flow
of commit eabc850 (8 threads), except that the global route stage's setup
repair was cut to one round (``route_repair_rounds`` 1) to finish within
the session. The tree stage's hold repair added 6,241 buffers (runs/r39
gives the tree). Global routing after the tree:

::

    Metal4         1145128        557295           48.67%             1 /  7 / 2953
    Metal5         1851780        497873           26.89%             7 /  1 / 2040
    Total          4808068       2095029           43.57%            14 / 11 / 6178
    setup repair round 1: worst slack -4.553 to -2.784 ns, TNS -133.6 ns
    [INFO RSZ-0032] Inserted 13 hold buffers.

=======================================  ================  ================
Global route stage, slow corner          r31 tree (r34)    r37 tree
=======================================  ================  ================
overflow after the tree                  5,645             6,178
setup at the start of the repair         -4.05 / -3,395    -4.55 / -1,618
after the first round                    -2.33 / -142      -2.78 / -134
stage's final report                     not reached       -2.42 / -453
hold, stage's final report               not reached       -0.28 ns
=======================================  ================  ================

The 240 um corridor gained nothing after the tree: the overflow now lies
mostly in bank 1's channel (y 2,050 to 2,400 um), at the channel's ends
beside the west margin and the corridor. About 2,100 of the stage's
7,864 hold buffers sit in that channel (y 2,100 to 2,400 um), against
1,550 in bank 0's channel and 450 in bank 2's. The overflow markers after the stage's
incremental route add up to 7,056. The worst path at the end of the stage,
from ``u_syndrome.u_rows.occupied[0]`` to ``update_value[26]``, carries two
hold buffers. The stage's database was not routed in detail.
