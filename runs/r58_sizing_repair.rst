r58 Setup repair by sizing on r46's route
=========================================

r50 showed that the route repair stage loses more than it gains on r46's
route: its buffers and the 2,683 cells that legalization moved read
-11.6 ns once routed again. Most of r46's routed setup misses are weak
gates on long detoured nets, which a larger cell of the same function
mends without a new cell. r58 ran the route repair stage on r46's routed
database and SPEF with setup repair by sizing alone (no buffers, no gate
copies, no buffer removal, no pin swaps, no electrical or hold repair),
then eleven router iterations (0 to 10), on 6 threads.

=================================  ==========  ==========  ==========
                                   routed      repaired    final
=================================  ==========  ==========  ==========
setup WNS, slow (ns)               -3.674      -2.365      -2.844
setup TNS (ns)                     -3,170.9    -737.3      -1,156.1
setup endpoints failing            3,797       1,213       1,862
hold WNS, fast (ns)                -0.326      -0.326      -0.394
hold WNS, both corners (ns)        -0.598      -0.598      -0.596
pins over slew limit               1,235       1,079       1,085
pins over capacitance limit        505         450         446
router violations                  3,329                   3,194
=================================  ==========  ==========  ==========

All figures are the stage's own, with its extraction of the final
database. The repair resized 1,561 cells in 9.6 minutes and added none,
and legalization moved 1,023 of them, with every other cell locked. The
router's first iteration found 40,412 violations, and the eleventh ended
at 3,194, fewer than r46's 3,329, after 118 minutes (the last two
iterations about half an hour each)::

    [INFO DRT-0199]   Number of violations = 40412.
    [INFO DRT-0199]   Number of violations = 11485.
    ...
    [INFO DRT-0199]   Number of violations = 3291.
    [INFO DRT-0199]   Number of violations = 3194.

Against r50 the result holds after the route: setup gains 0.83 ns in WNS
and nearly two thirds of the TNS, and the router ends below r46. Fast hold
loses 0.07 ns, since the sized gates are faster on short paths too, and no
hold repair ran. The route repair stage now does this sizing when
``ROUTED_REPAIR=1`` and no longer buffers.

r58 has not been signed off yet, so r46 stays the base of record,
and the two ECO rounds of r57 were made on r46. The sign-off of r58 and
ECO rounds on it are the next step. Its GDS was written.
