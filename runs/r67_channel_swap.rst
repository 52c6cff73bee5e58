r67 Lane rows with the second and third channels swapped
========================================================

r66's overflow sat at the third channel's west end. r67 placed the same
netlist and floorplan with the second and third channels' heights swapped
(226.80 um and 302.40 um), on 6 threads.

======================================  ==========  ==========
                                        r66         r67
======================================  ==========  ==========
placement, summary line setup and TNS   -1.75/-10.7 -4.03/-524
placement's global route overflow       1,018       1,374
  in the second channel's crossing      about 30    about 590
  in and over the third channel         about 870   low
======================================  ==========  ==========

The third channel cleared, and the overflow moved into the second channel
at the corridor (x 1,000 to 1,600 um, y 2,000 to 2,400 um), and its longer
paths cost 2.3 ns. Both middle channels carry two banks' rows and the
write-back's lanes, so both need the taller height. r68 gives both 302.40
um and takes the rows from the island.
