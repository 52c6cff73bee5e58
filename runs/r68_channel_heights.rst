r68 Lane rows with both middle channels at 302.40 um
====================================================

r68 placed r63's netlist (commit d002f29) with r66's lane rows and the
channels at 181.44, 302.40 and 302.40 um, and the island's at 298.62 um
(79 rows, 75.60 um less than before). The island lies at the south edge
with margins on three sides, so its logic can spread. The placement ran on
6 threads.

======================================  ==========  ==========  ==========
                                        r63         r66         r68
======================================  ==========  ==========  ==========
global placement wire length            8.62 m      7.91 m      7.82 m
placement, setup (placement parasitics) -0.34       -0.70       -0.69
placement, summary line setup and TNS   -2.06/-36.9 -1.75/-10.7 -1.73/-10.0
hold, slow and fast                     -0.56/-0.29 -0.58/-0.29 -0.57/-0.28
placement's global route overflow       906         1,018       187
  Metal2, Metal3, Metal4, Metal5        13, 155,    4, 159,     1, 16,
                                        470, 268    542, 313    135, 35
utilization                             47.3%       47.3%       47.2%
======================================  ==========  ==========  ==========

The placement's overflow fell to a fifth of r63's, with no bin over 30
units. The floorplan was adopted. The first layout of the final RTL on it
is r69.
