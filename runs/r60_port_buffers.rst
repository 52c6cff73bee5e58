r60 Port buffers at placement
=============================

The sign-off's electrical check found 325 ports of r46 that meet logic with
no buffer between, because the flow inserted none. r60 placed the frozen
RTL of commit 4620024 with a buffer on every port (``buffer_ports`` after the
scan chains are stitched, on 4 threads), to see what the buffers cost at
placement before the next full layout takes them.

``buffer_ports`` buffered 159 inputs and 192 outputs::

    [INFO RSZ-0027] Inserted 159 sg13g2_buf_1 input buffers.
    [INFO RSZ-0028] Inserted 192 sg13g2_buf_1 output buffers.

It left out the clocks, the 31 register data and strobe bits that no logic
reads, and the 17 inputs that the functional mode holds constant
(``scan_in[15:0]`` and ``test_mode``). Those 17 switch in the shift mode, and
without a buffer the repair does not touch their nets: ``test_mode`` reached
13 loads with a 9.96 ns slew, and ``scan_in[15]`` one scan pin of the framer
with 6.02 ns. The placement stage now puts a buffer on each of them by
``insert_buffer``, which a trial on r60's database placed beside the pins on
the north edge within 24 um.

======================================  ==========  ==========
                                        r46         r60
======================================  ==========  ==========
setup WNS, placement parasitics (ns)    -0.44       -1.20
setup TNS (ns)                                      -2.6
summary line after the global route     -0.44       -1.85
hold WNS, slow and fast (ns)                        -0.57, -0.24
global route overflow                   836         830
utilization                             47.4%       47.4%
======================================  ==========  ==========

The worst path of r60 is not a port path. It runs from
``u_output.check_pushed[0]`` to ``check_pushed[6]`` through a chain of about
70 ``rebuffer`` buffers that the setup repair left in series, the same
pattern that the tree stage takes out on failing paths (r48). The port
paths keep their slack: the worst clk_rx path has 1.28 ns. r46's database
was not at hand to compare the two placements path by path, because the
build folder had been cleared, so the r46 column gives the figures of its
record. The buffers stay in the flow.
