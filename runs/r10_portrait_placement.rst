r10 Placement on the portrait outline
=====================================

After the size work on the output, syndrome, bank and retire units and the
timing work on the framer, FIFO, window and decoders, synthesis gives
99,303 logic cells (from 143,037 in r01). We placed that netlist on a new
portrait outline of 2380.32 x 3568.32 um (3:2), derived from the measured
cells at 46%, with the extra height in the channels: bank channels of
226.80 um and an island channel of 404.46 um, where r04 had 64.26 and
105.84 um. The flow now also places timing- and routability-driven, leaves
the scan enable free in its own timing so that repair buffers its net, and
runs setup repair after placement.

The RTL is that of e272454 and the flow settings those of 0c07443.

::

    cells 99381, of which 16 macros and 62 buffers and ties
    [INFO RSZ-0038] Inserted 16508 buffers in 4611 nets.
        final |     172 |    2029 |      711 |      0 |   430 |    +0.3% |   -2.455 |     -481.0 | ...
    setup WNS -3.708 ns, TNS -179.9 ns (slow corner)
    hold WNS -0.573 ns (slow corner), -0.235 ns (fast corner)
    global route overflow 100302
    cell area 2251710 um2, utilization 47.7% of the core less macros

====================  ==================  ====================
Figure                r04 (landscape)     r10 (portrait)
====================  ==================  ====================
Logic cells           143,037             99,303
Core                  3600 x 2782 um      2380 x 3568 um
Utilization           45.5%               47.7%
Setup WNS, slow       -20.7 ns            -2.5 ns after repair,
                                          -3.7 ns on the
                                          congestion route
Setup TNS, slow       -22,243 ns          -180 ns
Hold WNS, fast        -0.23 ns            -0.24 ns (before the
                                          tree and hold repair)
Overflow              402,215             100,302
====================  ==================  ====================

Diagnosis
---------

Timing. The 35.8 ns descrambler step is gone (a constant matrix now), and
the other long paths of r04 were unbuffered high fanout, which repair now
handles. What is left after repair is the decoders' second stage: from
``u_window.u_decoder0.stage1_cubic_31`` to ``stage2_root_0`` and
``stage2_root_1``, 11.7 ns, about 7 ns of logic plus chains of small fanout
buffers on the stage-1 register. The setup repair stopped at -2.46 ns on
those endpoints. The decoder stage must be restructured in the RTL.

Congestion. In r04 the overflow sat in the channels and over the macros,
not in the margins as that record first said: a bank's pin channel of
64 um could not carry the signals that leave it east and west. With the
wider channels the overflow fell to a quarter. What is left is mostly
vertical on Metal4 over the macro column, and horizontal around bank 1
(y 1800 to 2400 um), where the line and stream pins enter. Over a macro
only Metal5 runs east to west and Metal4 only between the macro's own
Metal4 supply pins, so traffic between the channels and the island crosses
the macros on few tracks.

Not done
--------

The design is not ready for detailed routing: overflow is not zero and
timing is 2.5 ns short. The next levers are the decoder stage, a pin span
closer to the margins' logic instead of level with bank 1, and spreading
the island's logic (decoders, retire) so that fewer nets cross the bank
strips. The clock tree stage was tried on this placement, see the run
table.
