r76 Diodes at the macro pins
============================

A build of commit 71866aa from a clean checkout reached GDS for the base and
both ECO rounds. In all three GDS one net breaks the kit's antenna rule once
a driver or diode is counted only from the metal that joins it, with the
metal and gates inside the macros read from the GDS::

    u_window.u_syndrome_ram2.u_sram.u_macro/B_ADDR[4] (net net21541): 266 on Metal3, against 200

Sign-off's antenna check and the flow's ``check_antennas`` pass this net.
Neither sees inside the SRAMs, and the kit's own deck counts a diode that
only a higher metal joins. The macro's LEF gives the pin 14.7 um2 of its own
Metal2 over 0.20 um2 of gate, so the SRAM's wire alone is 73 of the 200.
The router's antenna repair (margin 30) therefore sees much less than the
GDS holds, and any new route can move the fault to another macro net.

Fix
---

The global route stage now puts a diode (``sg13g2_antennanp``) beside
every macro input pin, tied ones included, and beside every gate that a
macro output drives (``flow/lib/pin_diodes.tcl``), before the first route.
Each diode takes the free site nearest to its pin and is locked there, and
legalization then moves the other cells. After each repair that can split a
net the stage adds the diodes that are missing and removes its own that
guard nothing any more. A diode counts when its pin lies within 20 um of the
protected pin. The end of the global route stage, the route repair stage
and every ECO round stop with an error when a protected pin has none.
``make antenna-check`` runs the kit's deck with the stricter counting on a
GDS (the copy is made at run time), and ``make signoff`` now runs it on
each level.

A first version put each diode just outside the macro edge and left the
site to legalization, which took 320 of the 3,218 diodes more than 20 um
from their pins on r76's placement (up to 49 um). A second one counted a
tie cell within reach as a guard, and legalization then pushed 71 tie cells
out of reach. With locked sites and no tie cells counted, all 5,704 pins
keep a diode within reach after legalization of r76's placement, which moves
the other cells by 0.2 um on average and 28.7 um at most.

Checks of the fix
-----------------

``make antenna-cases`` builds two GDS of the two-port macro alone with a
6 um Metal2 stub and 300 um of Metal3 on ``B_ADDR[4]``. Without a diode the
check fails, and with a diode joined to the stub by Metal2 it passes::

    Ant.b_Metal3: 2 markers, worst cumulative ratio 680 at (341.15,51.525)
    ...
    markers: 10 over 31 rules           (no diode)
    markers: 0 over 31 rules            (diode beside the pin)

The diode check of the flow, run on r76's placement database (no diodes),
stops as it should::

    check: 5704 pins to guard, 5704 without a diode within reach

and passes after the insertion and legalization, where a second insertion
adds none.

In an ECO round the diodes go only on free sites among the placed cells,
and the round keeps diodes that the edit leaves unused. A probe on r76's
placement with the diodes in put a buffer in front of
``u_window.u_syndrome_ram2.u_sram.u_macro/B_ADDR[4]``; the ECO round's call
added one diode on a free site for the pin's new net, and the placement
stayed legal without legalizing it.

The run
-------

r76 is the RTL of commit e7891fa with the flow of commit ac5227f, from
synthesis on 12 threads::

    make gds BUILD_DIR=build/r76 FLOW_THREADS=12

Placement and the tree stage do not change with the diodes, and they repeat
r75 (placement -2.667 ns, TNS -102.0 ns, overflow 233; tree stage -2.553 ns,
TNS -821.9 ns, hold 0.050 ns). At the start of the global route stage the
diodes went in as on the probe::

    18:12:31: 5704 pins to guard, 0 diodes in place, 5704 diodes added, 0 removed, 0 without a free site

and legalization around them moved the other cells by 0.5 um on average
and 45.4 um at most, for 0.4% more wire length. The first global route
ended without overflow. Its repair took setup from -2.646 to -1.402 ns
(TNS -148.7 ns; r75's first repair reached -1.531 ns), and hold repair left
-0.190 ns at ``u_output.port_address_b[9]``. The repair's buffers split 211
protected nets, so the stage moved their diodes to the new nets::

    20:19:47: 5704 pins to guard, 5493 diodes in place, 211 diodes added, 211 removed, 0 without a free site

The stage's full global route of the repaired placement ended without
overflow as well (16.29 m of wire, 37.9% of the resources). That run was
stopped there by the end of its working session; the stage keeps no
database of its own, so the next session ran it again from the tree
stage's database, with the same flow (commit 63a88de, whose global route
files equal ac5227f's), from 22:01 to 02:01 on 12 threads. It repeated the
figures above to the last digit, and went on: the second repair took setup
from -2.085 to -1.480 ns (TNS -398.2 ns at the endpoints) and left hold at
-0.099 ns (``u_window.u_banks.u_column_pass.sum[184]``), its buffers split
22 protected nets, and the incremental route ended without congestion.
Then the stage's own diode check stopped it, before it wrote its
database::

    01:54:56: 5704 pins to guard, 5682 diodes in place, 22 diodes added, 22 removed, 0 without a free site
    check: 5704 pins to guard, 1 without a diode within reach
      wire46816/A

The diodes had been put beside the repair's new cells where the repair
left them, and the legalization that came after moved a wire buffer away
from its diode (that legalization's largest move was 385 um). Four hours
of the stage were lost with it.

Diodes after legalization
-------------------------

From commit a086849, every legalization of the global route stage is
followed by a second call that puts the missing diodes on free sites among
the placed cells, which needs no further legalization
(``legalize_with_pin_diodes``), and the ECO round does the same after its
edit's legalization and after each repair round's. The stage is now two
make stages: the first writes ``6_1_grt_repair.odb`` after the first route
and repair, and the second (``flow/lib/global_route_final.tcl``) runs pin
access, the full route, the second repair and the incremental route, and
writes ``6_1_grt_failed.odb`` before it stops on a failing diode check.

A probe on r76's tree-stage database checks the new call: after the
diodes and legalization every pin is guarded; a protected flip-flop
(``u_window.u_banks.u_bank0.u_sram0.read_data[32]``, whose D pin a macro
output drives) moved by legalization about 100 um from its diode makes the
check fail; the second call adds one diode on a free site beside it and
removes the unused one, and then the check passes and ``check_placement``
finds the placement legal::

    check: 5704 pins to guard, 1 without a diode within reach
      u_window.u_banks.u_bank0.u_sram0.read_data\[32\]$_DFF_P_/D
    02:07:26: 5704 pins to guard, 5703 diodes in place, 1 diodes added, 1 removed, 0 without a free site
    check: 5704 pins to guard, 0 without a diode within reach

r76 was started again from its tree stage with the flow of commit a086849
at 02:06 (``make gds BUILD_DIR=build/r76 FLOW_THREADS=12``). The route fix
is now a stage of the flow as well (commit d8344af), so ``make gds`` ends
with the layout of record.

What is not yet run
-------------------

No layout has reached GDS with the diodes, so the stricter antenna check
has not run on a layout of this flow, and their cost in timing and routing
after the global route stage is measured only up to the global route
stage's second repair above.
