r65 Bank macros in lane rows, island in the middle
==================================================

On r63 the global route stage began with an overflow of 3,677, most of it
vertical over the macros and at the corridor's crossings of the channels.
The congestion report names the buses: ``bank_read_data`` (the three banks'
256-bit read words), ``inout_write_data`` and the write masks, the newest
and older write bits and addresses. Every one of them is split by lane
(macro k of each bank holds lane k), and the read selects and each bank's
role multiplexers work lane by lane. With a bank to a strip, a lane's three
macros lay in three strips up to 2.9 mm apart, so those multiplexers pulled
256-bit buses from banks 0 and 2 across the strips, where only the margins
and the corridor have vertical tracks. At a cut through bank 0's lower
pair, about 1,630 nets of r63's placement have pins on both sides, 256 of
them bank 0's read data and about 150 its write data.

r65 placed r63's netlist (commit d002f29) with the rows ordered by lane:
banks 0 and 1 of lanes 0 and 1 in the first strip, bank 2 of lanes 0 and 1
over bank 0 of lanes 2 and 3 in the second, the island, then banks 1 and 2
of lanes 2 and 3. The channel heights stayed as they were. It ran on 6
threads in a build folder of its own.

======================================  ==========  ==========
                                        r63         r65
======================================  ==========  ==========
global placement wire length            8.62 m      8.41 m
setup after the first repair round      -1.63       -1.54
setup after each legal pass             -1.63       -1.56, -1.03,
                                                    -1.78
endpoints failing after those passes    193         494, 61, 115
======================================  ==========  ==========

The island split the rows of lanes 2 and 3, and the write-back, which
serves every lane and the island, sat between them. Its queues and entry
registers (``u_writeback.u_queue_0``, ``u_older``) led the failing paths in
every pass. The stage was stopped in its third legal pass, after about 75
minutes, so it has no congestion figure. The island went to the south edge
instead (r66).
