r48 The committed tree stage on r46's floorplan
===============================================

Run r48 was started to try an obstruction on Metal4 over every macro
after the power grid, since most of r46's routing violations are Metal4
shorts inside the macros (runs/r46). The global router already counted
Metal4 over the macros as blocked: the placement stage of r48 gave the
same Metal4 capacity (1,331,463 before and 1,145,516 after the layer
adjustments), the same overflow (836) and the same timing (-0.44 ns, TNS
-0.86 ns) as r46, so the obstruction was dropped from the flow.

Since nothing else differed from r46 up to placement, the rest of r48 is
the committed tree stage of commit ad15830, which takes out rebuffer
chains on failing paths, on r46's placement. It ran with 4 threads.

=========================================  ================  ================
                                           r46               r48
=========================================  ================  ================
rebuffer cells taken out                   none              131
tree stage, placement parasitics           -1.00 / -102      -0.875 / -93.7
hold, tree stage                           0.05              0.05
global route overflow after the tree       1,956             1,896
global route stage, final report           -1.46 / -1,163    -1.24 / -251
hold, global route stage                   -0.41             -0.43
=========================================  ================  ================

On the same placement the chain step gains 0.13 ns of WNS and 8 ns of TNS
in the tree stage, less than on r46's own tree database (runs/r47), where
the three passes ran after the chains were taken out of a finished tree
stage.

The global route stage keeps the gain: it ends at -1.24 ns, TNS -251 ns
(r46: -1.46 ns, TNS -1,163 ns), after its setup round took it from
-2.23 to -1.38 ns. Its worst paths were not read. r48 was not routed in
detail.
