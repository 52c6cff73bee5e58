r69b Global route without overflow on r69's tree stage
======================================================

r69's detailed router ended with 886 violations, every one of them inside a
macro outline, and 431 of them on two nets that the global route had taken
straight across a pair of back-to-back macros, where the SRAMs leave no
Metal4 track (run r69). The global route stage had run five congestion
iterations and left an overflow of 693. We repeated the stage on r69's
saved tree stage with the global router allowed up to 60 congestion
iterations, and with a full route of the repaired placement at the end of
the stage, whose overflow the route stage now has to find at zero before
the detailed router starts.

The run used r69's synthesis, floorplan, placement and tree stage of
commit 6bb80b2 unchanged, in a checkout of commit 15b940a whose setup file
was held at the older one so that those stages stayed valid, with
``ROUTE_CONGESTION_ITERATIONS=60`` and 8 threads::

    make BUILD_DIR=build/r69 FLOW_THREADS=8 ROUTE_CONGESTION_ITERATIONS=60 build/r69/6_2_route.odb

Global route stage
------------------

Both full routes ended without overflow, the first after 22 of the 60
iterations in 11.5 minutes and the final one after 19 in 8 minutes::

    Total          4802221       1752354           36.49%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 15664305 um
    global route overflow 0

The wire length grew by 2.2% against r69's route with overflow (15.31 m).
The repair on the first route took setup from -1.882 to -0.835 ns (2,388
endpoints, 772 buffers, 728 cells upsized) and fixed 851 hold endpoints
with 17 buffers. The final full route then moved nets and clock wires that
the repair had been sized for:

==========================  ============  ==========  ===========
global route stage          setup WNS     setup TNS   hold WNS
==========================  ============  ==========  ===========
r69, five iterations        -0.79 ns      -5.81 ns    -0.06 ns
r69b, after the repair      -0.835 ns     -82.9 ns    0.050 ns
r69b, on the final route    -2.37 ns      -111.9 ns   -0.87 ns
==========================  ============  ==========  ===========

The worst setup path ends at bank 2's ``read_issued`` through four hold
buffers, and the worst hold paths end at syndrome memory 0's address pins,
whose clock now arrives 0.6 ns after the launching flip-flops'. So the
stage gained a second repair on the final route, whose changed nets an
incremental route takes (commit ee96701). That incremental route prints no
overflow count, only its warning GRT-0115 when congestion is left, so the
stage writes both into ``route_overflow.txt`` and the route stage refuses
either. The route stage stopped on a missing overflow report, on an
overflow of 3 and on a left congestion, each written by hand into a copy
of r69's database folder.

Detailed route
--------------

The detailed route ran from the final route of this stage, without the
second repair, on 8 threads, with the flow's 16 (router iterations 0 to
16). It took 57 minutes after pin access, against 5 hours 50 minutes for
r69 on 12 threads:

=========  ===========  ===========
iteration  r69          r69b
=========  ===========  ===========
0          76,187       75,691
1          29,122       29,155
2          26,480       27,030
3          2,857        906
4          1,743        57
16         886          2
=========  ===========  ===========

The two marks left are Metal4 shorts. So the global route's overflow was
the cause of r69's router violations and of its long late iterations. The
route repair, the GDS and the sign-off were not run on r69b, since its
timing is that of a repair sized for another route, and the layout of the
final RTL (r71) follows with the stage's second repair.
