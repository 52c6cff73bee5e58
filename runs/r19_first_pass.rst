r19 First pass: clock tree and global route of the corridor placement
=====================================================================

The corridor placement of the frozen RTL (r14, flow of f7ccf37 and
5e66812) went on through the clock tree, with the balance step of r18,
towards routing, detailed routing, GDS and the full sign-off. It did not
reach detailed routing.

Clock tree
----------

::

    [INFO RSZ-0094] Found 6917 endpoints with setup violations.
        final | ... |   -4.967 |    -1434.5 | ... |   2501 | scan_out[8]
    [INFO RSZ-0046] Found 8744 endpoints with hold violations.
    setup WNS -9.911 ns, TNS -5416.8 ns (slow corner)
    hold WNS -0.122 ns (slow corner), 0.032 ns (fast corner)

Setup repair took the tree from -9.93 to -4.97 ns, and hold repair then
broke it again. The worst path after the stage runs from
``u_regs.request`` (clk_axi) to ``u_regs.irq_status`` (clk_core) through
about 30 ``dlygate4sd3`` cells, 24.9 ns of data path. clk_axi's tree was
0.6 ns deep against about 7 ns on clk_core, so every crossing between the
two clocks missed hold by several nanoseconds, and hold repair filled each
with delay cells. The balance step now also delays clk_axi (r18); that
change came after this tree and was not tried on it.

Global route
------------

The routing stage ran for 2 hours 50 minutes with ten threads and stayed
in global routing. After each round of five congestion iterations the
router took the non-default rule off one to twenty clock nets ("Disabled
NDR (to reduce congestion)", 154 nets in 31 rounds) and started again. We
stopped it. An earlier start with 30 congestion iterations a round took
about two minutes an iteration and was stopped for the same reason.

The clock tree builder gives its nets a non-default rule of its own. On
this placement, with 8,945 of overflow already at placement, those wider
nets are what the router keeps failing on. The next tree should be built
with ``-apply_ndr none``, and the next route should start from the
placement of r16, whose overflow is 3,784.

Not done
--------

No detailed route, GDS, hand-off views or full sign-off run was made, so
none of the layout, decks, timing or power checks of the sign-off, nor
the own checks on a routed netlist, have figures yet.
