r59 ECO 1 with the ECO stage's repair
=====================================

r59 made ECO 1's round on r46 again with the ECO stage's new repair of the
edit's own nets (three rounds with global-route parasitics, see r57) and
router iterations 0 to 4, on 8 threads, in 29 minutes. The sign-off then
ran only slack and electrical (``--only slack,electrical``), so it is no
sign-off of the revision.

=================================  ==============  ==============
                                   r57             r59
=================================  ==============  ==============
cells added / removed / moved      47 / 69 / 0     52 / 69 / 3
router violations                  3,081 (9 it.)   3,179 (5 it.)
setup WNS, slow (ns)               -35.82          -17.54
setup TNS, slow (ns)               -15,070         -8,923
setup endpoints failing            4,820           4,820
recovery, slow (ns)                -1.57           -1.59
hold, slow (ns)                    -0.66           -0.64
pins over slew, slow               2,222           2,174
worst slew, slow (ns)              9.70 (eco1)     4.79 (base)
=================================  ==============  ==============

With the global route's parasitics the repair rounds read -22.02, -10.78
and -7.86 ns, and the third round found nothing more to size. ECO 1's
cells no longer have the worst slews, which are the base's fanout
buffers again. The worst setup path still starts in the retire stage::

    fail setup/func/slow_1p08V_125C: -17.54 ns (at least 0),
    u_window.u_retire.pair_3[7]$_DFF_P_/Q to
    u_window.u_syndrome_ram2.u_sram.u_macro/A_MEN

so the repair halves the miss and does not close it. This path and the
other checks of the revision were not examined further, and ECO 2 was not
made on r59.
