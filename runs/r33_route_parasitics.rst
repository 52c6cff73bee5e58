r33 Setup repair with global-route parasitics, trial
====================================================

Run r31's placement meets the placed target with placement parasitics
(-0.34 ns), but a full estimate with the parasitics of a global route on
the same database gives -3.62 ns and TNS -1,464 ns over 2,395 endpoints
(r30 record). Run r33 is a trial script, not part of the flow, that
repairs r31's placed database with those parasitics, to see whether the
flow's global route stage could close the gap with a setup repair of its
own. It ran with 4 threads, from the top of the repository, after the
placement stage's reading of the views, database, constraints and layer
settings:

::

    foreach layer $route_layers adjustment $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion -congestion_iterations $congestion_iterations
    estimate_parasitics -global_routing
    repair_design
    repair_setup_rounds 0 100 10 3
    detailed_placement
    global_route -allow_congestion -congestion_iterations $congestion_iterations
    estimate_parasitics -global_routing

::

    GR0 WNS -3.620 TNS -1464.4
    setup repair round 1: worst slack -2.379 to -1.573 ns, TNS -23.7 ns
    setup repair round 2: worst slack -1.573 to -1.624 ns, TNS -19.9 ns
    GR1 WNS -1.035 TNS -61.6
    PL1 WNS -0.729 TNS -4.9

=================================  ==================  ==================
Slow corner                        Before (r31)        After the trial
=================================  ==================  ==================
Global-route parasitics, WNS       -3.62 ns            -1.04 ns
Global-route parasitics, TNS       -1,464 ns           -62 ns
Placement parasitics, WNS          -0.34 ns            -0.73 ns
Placement parasitics, TNS          -0.34 ns            -4.9 ns
=================================  ==================  ==================

The load repair alone took the worst slack from -3.62 to -2.38 ns, since
the routed nets round the macros are longer than their estimates and
break slew and capacitance limits that the placement's repair saw as met.
The second round made the worst slack 51 ps worse, so the rounds stopped.

The figures after the trial come from a new global route of the
legalized result, so some of the gain is lost to nets that the new route
takes differently. The global route stage of the flow repairs only loads
and hold at present (``route_setup_repair 0``). A setup repair in rounds
there, after the tree, is the next change, and this trial is its
evidence. It was not tried after the tree in this session.
