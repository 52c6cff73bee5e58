r72 Slew and capacitance margins at the global route stage
==========================================================

r71's routed and extracted setup came out 2.5 ns worse than its global
route stage had estimated, with weak gates driving long routed nets. r72
ran the global route stage again on r71's tree stage (``5_cts.odb``) with
the stage's load repair working to 70% of the slew and capacitance limits
(``route_slew_margin`` and ``route_cap_margin`` of 30), so that such gates
are buffered or upsized while the new cells are still routed with the rest.

=================================  =========  =========  ========  ========
global route stage                 setup WNS  setup TNS  hold WNS  overflow
=================================  =========  =========  ========  ========
r71, stage end                     -0.83 ns   -26.79 ns  -0.22 ns  0
r72, stage end                     -1.79 ns   -27.96 ns  -0.21 ns  0
=================================  =========  =========  ========  ========

The route stayed free of overflow and congestion, and the estimate got
worse by 1 ns, which the margins' extra buffers on long paths may explain;
that was not traced. The detailed route and the route repair of r72 were
started by hand and were cut by the end of the session, and the build
folder was lost with the machine, so r72 has no routed result. The margins
stay in the flow, and r73 repeats the whole flow with them.
