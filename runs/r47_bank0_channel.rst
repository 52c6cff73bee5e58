r47 Bank 0's channel back, and chains on failing paths
======================================================

r46 made bank 1's channel 302 um tall by taking rows from bank 0's channel
and the island's. Its global route stage then ended at TNS -1,163 ns, with
the worst paths in the output unit's gearbox in the east margin beside
bank 0, where the narrower channel had pushed the output logic out. Run
r47 gives bank 0's channel its 60 rows back and takes them from bank 2's
channel instead, which had little overflow in r46. Bank 1's channel and
the island's are as in r46.

The tree stage of r47 also takes out chains of rebuffer cells that lie on
failing paths (commit ad15830), the step that r46's record left open.

Chains on failing paths, on r46's tree
--------------------------------------

Before the change went into the flow it was tried on r46's tree stage
database. Of the paths that fail at the slow corner (up to 2,000, one per
endpoint), those with four or more ``rebuffer`` cells in series held 135
such cells. They were taken out, and then the tree stage's three repair
passes (setup on the worst paths, hold, legalization) ran as before:

=========================  ================  ================  ================
After pass                 chains kept       every chain out   chains on
                                                               failing paths out
=========================  ================  ================  ================
start                      -1.001 / -101.7   -0.854 / -255.4   -0.854 / -185.2
1                          -1.062 / -101.4   -0.758 / -169.4   -0.758 / -117.1
2                          -1.001 / -100.5   -0.721 / -167.0   -0.721 / -115.1
3                          -1.062 / -101.3   -0.691 / -166.8   -0.691 / -114.8
=========================  ================  ================  ================

Figures are WNS / TNS in ns at the slow corner with placement parasitics.
Taking out only the chains on failing paths gains the same 0.37 ns of WNS
as taking out all of them, and costs 13 ns of TNS instead of 65. The
failing endpoints rise from 433 to 599. The step now runs once in the tree
stage, after the load repair and before the first setup repair.

Run r47
-------

The flow of commit ad15830 ran from the floorplan to the global route
stage with 4 threads, with the channels changed in a copy of the setup:

=========================================  ================  ================
                                           r46               r47
=========================================  ================  ================
channels, banks 0, 1, 2 and island (um)    181, 302, 227,    227, 302, 181,
                                           374               374
placement overflow                         836               1,249
setup, placement parasitics                -0.44 / -0.86     -0.43 / -1.2
setup, the stage's summary line            -2.17 / -82       -2.21 / -28
tree stage, placement parasitics           -1.00 / -102      -1.74 / -31.4
rebuffer cells out in the tree stage                         22
global route overflow after the tree       1,956             2,993
Metal2 / Metal3 / Metal4 / Metal5          181 / 200 /       214 / 351 /
                                           1,104 / 471       1,582 / 846
global route stage, after its setup round  -1.30 / -838      -1.56 / -16.6
stage's final report                       -1.46 / -1,163    -1.37 / -35.0
hold, stage's final report                 -0.41             -0.06
=========================================  ================  ================

With bank 0's rows back, the global route stage ends with a TNS of -35 ns
instead of -1,163 ns, and the output gearbox paths are gone from the worst
list. The worst path is now in the column pass
(``output_column[0]`` to ``build_update_value[21]``), where three
single-strength NAND and XNOR gates each take 1.5 to 1.8 ns to drive their
wires.

Routability went the other way. The overflow after the tree rose from
1,956 to 2,993, and nearly all of the increase is in the west half of bank
1's channel (y 1,950 to 2,400 um, x 150 to 1,100 um), whose height did not
change. With more rows in bank 0's channel the placer moved some output and
write-back logic, and the west half of bank 1's channel took more of the
traffic between the banks' write bus and the output unit's write slots:

::

    global route overflow after the tree, in 150 um squares, bank 1's channel (r47)
      y \ x   150  300  450  600  750  900 1050 1200 1350
      2250     29  143  109  118  124  303  260   76   89
      1950      2   32   30    8   29  187  246   25   26

So neither split of rows serves both timing and routing. The channel of
bank 1 needs fewer cells of its own, or its through traffic another path,
and bank 0's channel keeps its 60 rows. r47's floorplan is not adopted, and
the committed setup keeps r46's channels.

Not run
-------

r47 stopped at the global route stage. It was not routed in detail, and
no sign-off check ran on it.
