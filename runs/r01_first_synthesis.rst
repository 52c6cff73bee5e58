r01 First synthesis of the full design
======================================

The first synthesis of the whole RTL (yosys with ``read_slang``, the flow's
mapping to the slow 1.08 V library, macros as black boxes, before scan) gave
143,120 cells, of which 16 are macros and 67 are buffers and ties. That is 4.5
times the specification's estimate of 32,000 cells and 2.2 times the planned
size of 64,000. Standard-cell area is 2.12 mm2, and 48% of it is the 20,952
flip-flops.

::

    cells 143120, of which 16 macros and 67 buffers and ties
    logic cells 143037, 4.47 of the estimate (32000) and 2.23 of the planned size (64000)
    Chip area for module '\rxfec': 2122178.977801
      of which used for sequential elements: 1026021.427200 (48.35%)

Breakdown by unit
-----------------

Counted from the hierarchical statistics of the same run.

====================================  =======  ==========
Unit                                  Cells    Flip-flops
====================================  =======  ==========
output (read-out, reverse gearboxes)  35,241   5,867
banks (routing, write-back, pass)     33,329   5,375
syndrome (gearboxes, row syndromes)   26,818   4,777
retire and crossing update            14,335   1,599
decoders (two)                        12,696     380
framer                                 9,420     755
FIFO                                   4,032   1,193
window glue, update, memories, rest    5,964   1,006
register file                          1,876     288
====================================  =======  ==========

Cause
-----

The decoders, which the estimate was built around, are only 9% of the total.
Most of the logic moves data between the line order and the tile order: four
gearboxes with variable shifts (about 30,000 cells), the queues that absorb the
in/out bank's slot timing and the one-update-a-cycle build-set port (about
7,000 flip-flops), and the flip buffers and role selects of the banks. None of
this is padding, and no function was cut.

What follows
------------

NUM_DECODERS stays at 2 (DR-09). The count is reported here and in the README,
and the sign-off size check stays open in the pending list until the data
movement logic is reduced. The candidates, in order of yield, are one shared
shift datapath per direction for the two sequences, smaller row-update and
read queues once the build-set port takes two updates a cycle, and fixed port
slot templates in the retire stage. The outline follows from the measured area
at 46% utilization.
