r32 Scan chains in clock leaf order
===================================

The tree stage of r26 inserted 5,689 hold buffers, and 3,380 of the 7,127
of r24 drove a scan input directly. Run r32 stitched the chains a second
time once the tree was built, in the order of the clock leaves, and ran
the tree stage and global route on a copy of r26's placement. Hold
buffers fell to 3,682, but the doubled chain wire raised the overflow of
global routing from 9,372 to 11,490, so the change is not kept.

Cause
-----

The chains were stitched at placement in a serpentine over the block, so
two neighbours on a chain usually hang on different clock leaves. Where
the capturing leaf comes later than the launching one, the Q to SCD link,
which has no logic, misses hold at the fast corner and gets a buffer. The
order by clock arrival tried in r26 kept those links on the early side,
but it scattered the chains over the block.

Change
------

After the balance step, the tree stage stitched every domain again with
the same chain lengths:

- the leaves (the nets on the flip-flops' clock pins) are swept in a
  serpentine by the middle of their flip-flops, with the band height of
  the first stitching;
- inside a leaf, the chain starts at the flip-flop nearest the last one
  and goes on to the nearest one left.

A second stitching kept the repair buffers on the scan enable, and the
buffers that the placement's repair had put on the old links, 64 of them,
were removed once they drove nothing. The chain check then ran on the new
chains, as before.

Results
-------

The run took r26's placement with one more call of the setup repair
(``build/ana2/rep_A.odb``, -0.77 ns with placement parasitics) through the
tree stage of commit 6ac3fb0 with 4 threads, against r26's own tree stage:

==============================  ============  ============
Tree stage, r26 netlist         r26           r32
==============================  ============  ============
Chain wire, all 16 chains       0.53 m        1.07 m
Hold endpoints before repair    5,115         2,938
Hold buffers                    5,689         3,682
Setup WNS after the stage (ns)  -3.90         -2.31
Setup TNS after the stage (ns)  -2,722        -1,942
Hold WNS slow, fast (ns)        0.02, -0.06   -0.05, -0.05
Global route overflow           9,372         11,490
Global route usage              47.9%         49.3%
==============================  ============  ============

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

Renaming such a net fixed it (commit a414d94). With the rename applied to
this database, the simulation passed on all 16 chains (1,318 shift edges
at 40 ns).

Outcome
-------

Global routing of this tree stage's database, with the stage of the flow
and 4 threads, overflowed by 11,490 against r26's 9,372, on every layer:

::

    Metal2          781169        510664           65.37%             1 /  4 / 2803
    Metal3         1021755        583660           57.12%             9 /  1 / 3371
    Metal4         1142249        563434           49.33%             1 /  6 / 3433
    Metal5         1371738        468505           34.15%             8 /  1 / 1883
    Total          4316911       2126263           49.25%            19 / 12 / 11490

The demand rose by about 57,000 gcell edges, which matches the 0.54 m of
extra chain wire, while the 2,000 hold buffers saved little wire. Since
the overflow is what stops the route, the tree stage goes back to the
placement's order (commit of this record), and the second stitching with
its rename is taken out. A chain order that keeps the leaves together
without lengthening the chains is still open.
