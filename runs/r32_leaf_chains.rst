r32 Scan chains in clock leaf order
===================================

The tree stage of r26 inserted 5,689 hold buffers, and 3,380 of the 7,127
of r24 drove a scan input directly. Run r32 stitches the chains a second
time once the tree is built, in the order of the clock leaves, and runs
the tree stage on a copy of r26's placement. Hold buffers fell to 3,682.

Cause
-----

The chains were stitched at placement in a serpentine over the block, so
two neighbours on a chain usually hang on different clock leaves. Where
the capturing leaf comes later than the launching one, the Q to SCD link,
which has no logic, misses hold at the fast corner and gets a buffer. The
order by clock arrival tried in r26 kept those links on the early side,
but it scattered the chains over the block.

Fix
---

After the balance step, the tree stage stitches every domain again with
the same chain lengths (``leaf_order`` and ``stitch_scan_chains`` in the
flow library):

- the leaves (the nets on the flip-flops' clock pins) are swept in a
  serpentine by the middle of their flip-flops, with the band height of
  the first stitching;
- inside a leaf, the chain starts at the flip-flop nearest the last one
  and goes on to the nearest one left.

A second stitching keeps the repair buffers on the scan enable, and the
buffers that the placement's repair had put on the old links, 64 of them,
are removed once they drive nothing. The chain check then runs on the new
chains, as before.

Results
-------

The run took r26's placement with one more call of the setup repair
(``build/ana2/rep_A.odb``, -0.77 ns with placement parasitics) through the
committed tree stage with 4 threads, against r26's own tree stage:

==============================  ==========  ==========
Tree stage, r26 netlist         r26         r32
==============================  ==========  ==========
Chain wire, all 16 chains       0.53 m      1.07 m
Hold endpoints before repair    5,115       2,938
Hold buffers                    5,689       3,682
Setup WNS after the stage (ns)  -3.90       -2.31
Setup TNS after the stage (ns)  -2,722      -1,942
Hold WNS slow, fast (ns)        0.02, -0.06 -0.05, -0.05
==============================  ==========  ==========

The tree itself is the same (791 gate copies, core-clock sinks at 5.83 to
6.31 ns slow and 2.98 to 3.44 ns fast). The setup figures do not compare
the chain orders, because r32 started from a placement with one more
repair call than r26's.

The first version swept each leaf in a serpentine of its own, which gave
73 to 115 mm a chain. Starting each leaf at the flip-flop nearest the end
of the leaf before cut that to 60 to 84 mm. The chain wire is still twice
that of the serpentine over the block (0.53 m), because the leaves of
different gates overlap.

Scan shift simulation
---------------------

The tree stage's chain check passed on all 16 chains, but the scan shift
simulation on the netlist written from the tree stage's database failed:

::

    SCAN FAIL chain 5: after u_fifo.u_write_reset.u_sync.data_out$_DFF_PN0_: 2 successors
        u_fifo.write_gray[0]$_DFFE_PN0P_, scan_out[5]
    SCAN FAIL 4885 scan flip-flops on no chain, for example u_fifo.read_gray[0]$_DFF_PN0_

At placement the repair had buffered the old chain ends, and the net that
drove ``scan_out[5]`` (a buffer after ``data_out``, with functional loads
as well) carried the port's name. The second stitching moved the port to
the new chain end, but the old net kept the name, and the netlist writer
printed it as ``scan_out[5]``, which joined it to the port again. Six
ports were affected. The database itself was right, which is why the
chain check in the flow passed.

The stitching now renames such a net (``rename_stale_port_nets``). With
that applied to this database, the simulation passes on all 16 chains
(1,318 shift edges at 40 ns). The tree stage's database of this run and
of r30's placement were made before the fix, so their netlists need the
rename too.
