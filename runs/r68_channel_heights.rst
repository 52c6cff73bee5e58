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

The tree stage and the global route stage's first global route then ran on
4 threads:

======================================  ==========  ==========  ==========
                                        r63         r66         r68
======================================  ==========  ==========  ==========
tree stage, setup and TNS               -1.64/-155  -1.41/-54.6 -0.94/-49.9
tree stage, hold slow and fast          0.05/0.05   0.05/0.05   0.06/0.05
global route stage, first overflow      3,677       1,422       535
  Metal2, Metal3, Metal4, Metal5        590, 411,   2, 221,     5, 48,
                                        1,838, 838  790, 409    367, 115
  Metal4 usage                          48.6%       38.4%       37.3%
======================================  ==========  ==========  ==========

The largest 200 um bin holds 59 units, at the second channel's crossing of
the corridor. The stage's repair then found 762 hold endpoints (r63: 1,932)
and ended at setup -0.81 ns (TNS -10.7 ns) and hold -0.13 ns with
global-route parasitics, against r63's -1.47 ns (TNS -599 ns) and -0.72 ns.
Not run on r68: the detailed route, since r69 lays out the final RTL on the
same floorplan.
