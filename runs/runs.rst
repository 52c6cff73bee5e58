====
Runs
====

One row a run that decided something. Timing is at the slow corner for setup
and the fast corner for hold, in ns. Records of each run are beside this
table. The placement stage writes its summary line after its global route
for congestion, without a new estimate of the parasitics, and the rows of
r22 and r26 are taken from it (the timing report of r26, with placement
parasitics, read -2.96 ns). From r29 on, the placement
row gives the timing with placement parasitics and a second row the
summary line's. The global route row of r34 gives the timing with
global-route parasitics at the start of the stage's setup repair. The r38
rows read the route repair stage's own extraction, and its second row
the repair's view before the changed nets are routed again.

=====  ===================================  ======  =========  ======  =========  ======  ==========  ================
Run    Stage reached                        WNS     TNS        Hold    Overflow   DRC     Cell area   Record
=====  ===================================  ======  =========  ======  =========  ======  ==========  ================
r01    synthesis                                                                          2.12 mm2    first synthesis
r02    top-level testbench                                                                            first bench
r03    top-level testbench, early read-out                                                            latency
r04    global placement, trial              -20.6   -20,578    -0.57   463,904            2.85 mm2    trial placement
r04    global placement, ``make ci-flow``   -20.7   -22,243    -0.56   402,215            2.84 mm2    trial placement
r05    top-level testbench, burst, axi                                                                bench fixes
r06    synthesis, logic depth                                                                         logic depth
r07    gate-level simulation, placed                                                                  gate-level checks
r08    idle power, trial placement                                                                    idle power
r09    top-level testbench, frame                                                                     frame loss
r10    global placement, portrait           -2.5    -481       -0.24   100,302            2.25 mm2    portrait placement
r11    clock tree, trial, no repair         -4.6    -5,101     -1.97                                  clock tree trial
r12    idle power, floorplan netlist                                                                  idle gating
r13    global placement, decoder stages     -4.7    -493       -0.24   102,205            2.24 mm2    decoder stages
r14    global placement, 20 um gap          -4.0    -302       -0.23   76,763             2.22 mm2    corridor
r14    global placement, 160 um corridor    -5.9    -3,963     -0.24   8,945              2.21 mm2    corridor
r15    top-level testbench, offsets                                                                   framer lock
r16    global placement, copied selects     -2.3    -147       -0.23   3,784              2.23 mm2    select fanout
r17    global placement, own stitcher                                                                 scan balance
r18    clock tree, balance step                                                                       clock balance
r19    clock tree, global route stopped     -9.9    -5,417     0.03                                   first pass
r20    global placement, first read regs    -5.2    -3,101     -0.23   4,576              2.23 mm2    placed timing
r20    global placement, read registers     -6.1    -1,483     -0.23   4,118              2.22 mm2    placed timing
r21    clock tree, gate copies              -3.9    -2,688     -0.06                                  clock skew
r22    global placement, r16 RTL again      -2.2    -244       -0.23   3,953              2.23 mm2    second pass
r22    clock tree, 9,679 hold buffers       -4.3    -3,477     -0.46                                  second pass
r22    global route, stopped in repair                                 30,296                         second pass
r23    placement, decoder region, failed    -8.5    -3,650                                            decoder region
r24    global route, r21 tree               -4.35   -5,658     -0.34   11,537                         routed
r24    detailed route, 4 passes, sign-off   -7.02   -13,040    -0.10                      2.71 mm2    routed
r25    top-level testbench, load run                                                                  bench gaps
r26    global placement, buses by logic     -2.29   -193       -0.23   2,786              2.22 mm2    pins
r26    global route                         -4.50   -5,432     -0.22   9,372                          pins
r27    ECO 1 on r24, 122 cells, routed                                                                eco layout
r27    ECO 2 on ECO 1, 64 cells, routed                                                               eco layout
r28    global placement, region, stopped                                                              pins
r29    placement, repair rounds             -1.12   -56        -0.23   2,768              2.24 mm2    repair rounds
r29    same, after the stage's route        -2.08   -164                                              repair rounds
r30    placement, output head copies        -0.34   -0.34      -0.23   3,201              2.23 mm2    output head
r30    same, after the stage's route        -1.54   -132                                              output head
r31    placement, committed flow, r30 RTL   -0.34   -0.34      -0.23   2,747              2.23 mm2    output head
r31    same, after the stage's route        -1.74   -113                                              output head
r31    clock tree, r30 RTL                  -2.04   -842       0.04                                   output head
r31    global route                         -4.65   -4,487     -0.14   9,514                          output head
r32    clock tree, leaf order, r26 RTL      -2.31   -1,942     -0.05                                  leaf chains
r32    global route, stopped in repair                                 11,490                         leaf chains
r33    placement, repair on route RC        -1.04   -62                                               route parasitics
r34    placement, route RC, Metal5 open     -2.25   -218                                              guard layer
r34    global route, 30 iterations, lost                                                              guard layer
r34    global route, Metal5 open, r31 tree  -4.05   -3,395             5,645                          guard layer
r37    placement, 240 um corridor           -0.03   -0.03      -0.24   2,012              2.23 mm2    corridor
r37    same, after the stage's route        -2.11   -141                                              corridor
r37    clock tree, r30 RTL                  -3.78   -1,924     0.02                                   tree buffers
r37    global route, one repair round       -2.42   -453       -0.28   6,178                          corridor
r39    clock tree, buf_4 and buf_8 list     -2.99   -1,527     -0.02                                  tree buffers
r41b   tree only, root buf_8, r37 place                        -1.26                                  open gate
r41    tree only, open gate, r37 place                         -0.92                                  open gate
r41c   tree only, root buf_4, r37 place                                                               open gate
r40    placement, keepdc synthesis          0.00    0.00       -0.54   2,145              2.23 mm2    register names
r40    same, after the stage's route        -3.67   -126                                              register names
r40    clock tree, open gate, buf_8 root    -3.14   -327       -0.01                                  register names
r40    global route, before its repair                                 3,989                          register names
r40    global route, one repair round       -2.36   -104       -0.58   4,579                          register names
r42    tree repairs, r41 tree, old order    -1.47   -119       0.05                                   hold order
r42    same, hold within setup slack        -1.47   -89        0.05                                   hold order
r36    ECO 1 on r24, 63 cells, routed                                                                 eco patch
r36    ECO 2 on ECO 1, 39 cells, edit only                                                            eco patch
r38    route repair on r24, own extraction  -6.14   -10,247    -0.18                                  route repair
r38    same, repaired, before its route     -3.24   -1,649     0.05                                   route repair
r43    placement, as r40                    0.00    0.00       -0.54   2,145              2.23 mm2    legal passes
r43    clock tree, legal repair passes      -0.44   -16.5      0.05                                   legal passes
r43b   global route, no repair (probe)      -4.44   -1,670     -0.86   3,985                          legal passes
r43b   detailed route, pass 4, stopped                                            6,330               legal passes
r43    global route, one repair round       -0.92   -60.2      -0.58   3,985                          legal passes
r44    clock tree, fanout split             -0.50   -15.1      0.05                                   gate delays
r44    global route, one repair round       -1.79   -48.8      -0.60                                  gate delays
r45    clock tree, gate delays              -0.55   -14.7      0.05                                   gate delays
r46    placement, bank 1 channel 302 um     -0.44   -0.86      -0.53   836                2.24 mm2    bank1 channel
r45    global route, one repair round       -0.60   -38.7      -0.25   4,054                          gate delays
r46    clock tree, rebuffer chains          -1.00   -102       0.05                                   bank1 channel
r46    global route, before its repair                                 1,956                          bank1 channel
r46    global route, one repair round       -1.46   -1,163     -0.41   1,956                          bank1 channel
r46    detailed route, ten passes                                                 3,329               bank1 channel
r46    routed, extracted, no repair         -3.67   -3,171     -0.33              3,329   2.59 mm2    bank1 channel
r46    sign-off (--only), routed            -4.72   -4,971     -0.19              3,329   2.59 mm2    bank1 channel
r47    placement, bank 0 channel 227 um     -0.43   -1.20      -0.55   1,249              2.23 mm2    bank0 channel
r47    clock tree, chains on failing paths  -1.74   -31.4      0.05                                   bank0 channel
r47    global route, one repair round       -1.37   -35.0      -0.06   2,993                          bank0 channel
r48    placement, Metal4 over macros        -0.44   -0.86      -0.53   836                2.24 mm2    tree chains
r48    clock tree, chains on failing paths  -0.88   -93.7      0.05                                   tree chains
r48    global route, before its repair                                 1,896                          tree chains
r48    global route, one repair round       -1.24   -251       -0.43   1,896                          tree chains
r49    ECO 1 and ECO 2 edits on r46                                                                   eco r46
r49    ECO 1 routed, one pass, on r46                                             11,559               eco r46
r50    route repair on r46, its estimate    -1.96   -156       0.05                                   route repair
r50    same, 11 router iterations                                                 6,719               route repair
r50b   r50 without antennas, extracted      -11.6   -15,955    -0.14              6,719               route repair
r51    global route only, on r48's tree                                1,940                          macro escape
r51    same, Metal5 blocked at pin edges                               2,279                          macro escape
r52    placement, bank 1 channel 340 um     -0.86   -6.22      -0.53   874                2.23 mm2    bank2 channel
r52    clock tree, bank 1 channel 340 um    -2.15   -265       0.05                                   bank2 channel
r52    global route, before its repair                                 3,817                          bank2 channel
r53    placement, island channel 336 um     0.00    0.00       -0.54   729                2.23 mm2    island channel
r53    clock tree, island channel 336 um    -0.85   -69.3      0.05                                   island channel
r53    global route, before its repair                                 2,010                          island channel
r53    global route, one repair round       -1.67   -145       -0.25   2,010                          island channel
r54    ECO 2 routed on ECO 1, 2 iterations                                        5,486               eco2 route
r54    same, sign-off (--only)              -36.35  -15,470    -0.20              5,529               eco2 route
r55    placement, macros on the core edges  -0.61   -1.22      -0.53   45,648             2.22 mm2    edge columns
r56    r46 routed, six more iterations                                            3,185               more iterations
r57    ECO 1 on r46, nine iterations                                              3,081               eco iterations
r57    same, sign-off                       -35.82  -15,070    -0.23              3,241   2.58 mm2    eco iterations
r57    ECO 2 on ECO 1, nine iterations                                            3,012               eco iterations
r57    same, sign-off                       -35.98  -15,280    -0.23              3,175   2.59 mm2    eco iterations
r58    route repair by sizing, estimate     -2.37   -737       -0.33                                   sizing repair
r58    same, 11 router iterations, final    -2.84   -1,156     -0.39              3,194               sizing repair
r59    ECO 1 with the ECO repair, 5 it.                                           3,179               eco repair
r59    same, slack and electrical only      -17.54  -8,923     -0.23              3,179               eco repair
r60    placement, port buffers, 4 threads   -1.20   -2.6       -0.24   830                2.24 mm2    port buffers
r61    top-level testbench, repairs                                                                   port repairs
r62    placement, repaired RTL              -2.61   -99.8      -0.52   614                2.24 mm2    repaired layout
r62    same, tree stage                     -1.665  -253.2     0.050                                  repaired layout
r62    same, global route stage             -1.62   -405.3     -0.40   2,810                          repaired layout
r63    placement, final repaired RTL        -0.34   -0.6       -0.54   906                2.23 mm2    repaired layout
r63    same, summary line                   -2.06   -36.9      -0.29                                  repaired layout
r63    same, tree stage                     -1.639  -154.7     0.050                                  repaired layout
r63    same, global route stage             -1.47   -598.7     -0.72   3,677                          final rtl route
r63    same, detailed route, pass 9                                               6,088               final rtl route
r64    placement, corridor crossings free   -4.35   -212.1     -0.29   1,166              2.26 mm2    corridor mouths
r65    placement, lane rows, island middle  -1.78                                                     lane rows middle
r66    placement, lane rows, island south   -0.70   -2.37      -0.29   1,018              2.23 mm2    lane rows south
r66    same, summary line                   -1.75   -10.7      -0.29                                  lane rows south
r66    same, tree stage                     -1.41   -54.6      0.050                                  lane rows south
r66    same, first global route                                        1,422                          lane rows south
r67    placement, middle channels swapped   -2.85   -370.1     -0.30   1,374              2.24 mm2    channel swap
r68    placement, middle channels 302 um    -0.69   -5.87      -0.28   187                2.23 mm2    channel heights
r68    same, summary line                   -1.73   -10.0      -0.28                                  channel heights
r68    same, tree stage, 4 threads          -0.935  -49.9      0.050                                  channel heights
r68    same, first global route                                        535                            channel heights
r68    same, global route stage             -0.81   -10.7      -0.13   535                            channel heights
r69    placement, lane rows, final RTL      -0.32   -0.65      -0.29   224                2.22 mm2    lane rows layout
r69    same, summary line                   -1.92   -10.5      -0.29                                  lane rows layout
r69    same, tree stage                     -1.028  -109.5     0.050                                  lane rows layout
r69    same, first global route                                        693                            lane rows layout
r69    same, global route stage             -0.79   -5.81      -0.06                                  lane rows layout
r69    same, detailed route                                                       886                 lane rows layout
r70    top-level testbench, repairs                                                                   timer cadence
r69b   r69 tree stage, 60 GR iterations                                0                              route without overflow
r69b   same, final full global route        -2.37   -111.9     -0.87   0                              route without overflow
r69b   same, detailed route, 8 threads                                            2                   route without overflow
r71    placement, gap repairs               -1.569  -23.3      -0.59   171                2.23 mm2    final RTL layout
r71    same, tree stage                     -0.754  -33.2      0.050                                  final RTL layout
r71    same, global route stage             -0.83   -26.79     -0.22   0                              final RTL layout
r71    same, detailed route, 12 threads                                           0                   final RTL layout
r71    same, route repair, final            -3.348  -744.7     -0.303             0                   final RTL layout
r71    same, sign-off, slow at max RC       -4.43   -1,872     -0.326             0                   final RTL layout
r71a   r71 route, buffering repair, est.    -0.765  -10.5      0.050                                  routed buffering
r71a   same, routed and extracted           -6.966  -3809.2    -0.039             81                  routed buffering
r72    r71 tree stage, GR margins 30%       -1.79   -27.96     -0.21   0                              route margins
r73    r71 rerun, GR margins 30%, place     -1.569  -23.3      -0.59   171                2.23 mm2    GR margins routed
r73    same, global route stage             -1.79              -0.21   0                              GR margins routed
r73    same, detailed route, 6 threads                                            0                   GR margins routed
r73    same, routed and extracted           -3.917  -771.5     -0.305             0                   GR margins routed
r73    same, final, antenna pass            -3.974  -655.6     -0.316             0                   GR margins routed
r73    same, sign-off (corner RC)           -4.663             -0.342                                 GR margins routed
r74    repaired RTL, corner RC, place       -2.667  -102.0     -0.59   233                2.25 mm2    corner RC layout
r74    same, tree stage                     -2.553  -820.3     0.050                                  corner RC layout
r75    r74 again, 12 threads, place         -2.667  -102.0     -0.59   233                2.25 mm2    repaired RTL layout
r75    same, tree stage                     -2.553  -820.5     0.048                                  repaired RTL layout
r75    same, global route stage             -2.90   -1,166.4   -0.07   0                              repaired RTL layout
r75    same, route repair, final            -4.053  -2374.7    -0.385             2                   repaired RTL layout
r75    same, sign-off                       -3.784  -1,724     -0.291             2                   repaired RTL layout
r75    route fix (build/r75_fix), sign-off  -3.779  -1,718     -0.291             0                   repaired RTL layout
r75    built again, new machine, place      -2.667  -102.0     -0.59   233                2.25 mm2    repaired RTL layout
r75    built again, tree stage              -2.553  -820.3     0.050                                  repaired RTL layout
r75    built again, global route stage      -5.05   -819.6     0.01    0                              repaired RTL layout
r76    diodes at macro pins, place          -2.667  -102.0     -0.59   233                2.25 mm2    macro pin diodes
r76    same, tree stage                     -2.553  -821.9     0.050                                  macro pin diodes
r76    same, GR stage (stopped, diode chk)  -1.480  -398.2     -0.099  0                              macro pin diodes
=====  ===================================  ======  =========  ======  =========  ======  ==========  ================
