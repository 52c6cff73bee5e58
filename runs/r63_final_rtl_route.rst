r63 Global and detailed route of the final repaired RTL
======================================================

r63 is the layout of the final repaired RTL (commit d002f29, 95,244 logic
cells) on the committed flow, whose placement and tree stage the record of
r62 gives. This record covers its global route stage, on 8 threads, and
its detailed route, on 12 threads with 11 router passes (``make route
ROUTE_ITERATIONS=10 ANTENNA_ROUTE_PASSES=0``), the same setting as r46 apart
from one more pass.

Global route stage
------------------

The stage's first global route ended with an overflow of 3,677, against
2,810 for r62 and 1,956 for r46::

    Metal2          783230        483658           61.75%             1 /  3 / 590
    Metal3         1027745        539740           52.52%             6 /  0 / 411
    Metal4         1145516        557212           48.64%             1 /  9 / 1838
    Metal5         1848974        467764           25.30%             6 /  1 / 838
    Total          4805465       2048374           42.63%            14 / 13 / 3677

Binned by 200 um, the overflow lies where the corridor between the macro
columns crosses the channels (bank 1's channel at x 1,200 to 1,400 um holds
about 820 units, bank 0's about 420, the island's about 450), in the east
margin beside bank 0's lower pair near the output pins (about 670), and at
the west mouth of bank 2's channel (about 410). Keeping cells out of the
crossings (r64) moved the overflow into the east margin instead.

The setup repair took the global-route estimate from -2.03 ns (TNS
-811 ns, 2,211 endpoints) to -1.09 ns, and the hold repair then found 1,932
endpoints, most of them at SRAM data and mask pins whose clock now arrives
late behind its routed clock net, and left 22 inside the margin. The stage
ended at setup -1.47 ns (TNS -599 ns, from ``u_output.check_head[0]`` to
the output gearbox) and hold -0.72 ns, with fast-corner hold -0.21 ns at
bank 1's write data pins. The stage took about 100 minutes.

Detailed route
--------------

============  ===========  ===========
router pass   violations   minutes
============  ===========  ===========
0             104,974      17
1             44,555       13
2             42,179       13
3             10,246       15
4             7,740        8
5             7,246        7
6             6,696        6
7             6,499        7
8             6,202        17
9             6,088        48
============  ===========  ===========

After pass 8 the violations were mostly Metal4 and Metal5 shorts, the
pattern of r46 (the shorts into the macros beside their pin rows that r51
traced to the global route's escapes over the macros)::

    Viol/Layer      Metal2   Via2 Metal3 Metal4   Via4 Metal5
    Cut Spacing          0      1      0      0     64      0
    Metal Spacing      145      0     30    570      0    198
    Short              245      0    194   3235      0   1520

The last passes gained about 2% each while taking up to 48 minutes, so
more passes on this global route will not clear it. The route ends with
nearly twice r46's violations (3,329 after ten passes), in step with the
global route's overflow.

Not run: the last router pass was still running when this record was
written, so the route repair stage, the GDS, the sign-off and both ECO
rounds on r63 have not run yet.
