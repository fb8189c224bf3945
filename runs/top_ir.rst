Top static drop
===============

Run ir_study_1 (2026-12-26), on the routed top of run top_final_1.

Cause
-----

The top's sign-off run top_signoff_2 read 3.15% of drop on VDD and 3.03% on VSS against 2.0%, worst at
the middle of the decompressor. The drop check loads each partition with its own level's workload power
and feeds it in at the partition's centre, along the M6 supply pins that cross the centre line. The
analysis files show that the decompressor's 42 mA entered at x = 201.4 um on the three M6 pins nearest
its centre, and then ran 2.6 um and 8.2 um along those 0.288 um pins to the nearest M7 straps:

::

    M6,198.7840,59.7570,M6,201.4050,59.7570,2.350e-03
    M6,198.7840,48.9570,M6,201.4050,48.9570,2.249e-03
    M6,198.7840,54.3570,M6,201.4050,54.3570,1.802e-03

From the M7 straps the current spread over M8 and M9 straps 1.6 um wide every 10 um to bumps about 22 um
away in x, since the bumps had been placed for the earlier 235.17 um die and none stood over the
decompressor.

Study
-----

We repeated the sign-off run's own drop analysis on copies of the routed database whose grid pdngen built
again with other settings, and with the bumps moved. These are studies, not sign-off figures. The
decompressor's power was the one of top_signoff_2 (29.2 mW) until its own bench raised it to 35.8 mW.

.. list-table::
   :header-rows: 1

   * - grid
     - bumps
     - decompressor
     - VDD
     - VSS
   * - as built (M7 pairs every 10.8 um, M8 and M9 every 10 um)
     - as built
     - 29.2 mW
     - 3.15%
     - 3.03%
   * - as built
     - a VDD bump over the decompressor, VSS 25 um off both ways
     - 29.2 mW
     - 2.33%
     - 3.19%
   * - an M7 pair astride the decompressor's centre line
     - as above
     - 29.2 mW
     - 1.84%
     - 2.36%
   * - the same, with VDD and VSS bumps in one row 12.5 um either side of the centre
     - row pattern
     - 29.2 mW
     - 2.34%
     - 2.67%
   * - M7 pairs every 5.4 um
     - VDD over the centre
     - 29.2 mW
     - 1.63%
     - 2.00%
   * - pair astride, M8 and M9 every 5 um
     - VDD over the centre
     - 29.2 mW
     - 1.49%
     - 1.51%
   * - the same
     - VDD over the centre
     - 35.8 mW
     - 1.68%
     - 1.84%
   * - the same, with the straps of a pair 0.136 um apart
     - VDD over the centre
     - 35.8 mW
     - 1.61%
     - 1.72%

Fix
---

The top's grid (flow/l15i_top/pdn.tcl) now puts an M7 pair astride the decompressor's centre line, with
its straps 0.136 um apart, and runs M8 and M9 straps every 5 um, since those layers carry only power
(the deck's widest strap is 2 um). The bump sites follow the floorplan: a VDD bump stands over the
decompressor's centre, the bumps of each rail are 50 um apart and VSS is 25 um off in both directions.
flow/l15i_top/bump_sites.py writes them into the sign-off configuration (make top-bumps) and make
signoff-top fails while they differ from the floorplan (make top-bumps-check).

M7 pairs every 5.4 um would have saved another 0.1% but take a tenth more of M7 over the partitions,
which the top's routing needs, so they were not used.

Not checked here: the new outline (223.56 um) and the reshaped decompressor, whose drop comes from the
next full sign-off run on the routed top; DRC of the doubled M8 and M9 straps.

The routed top on the final partitions (run ir_study_2)
-------------------------------------------------------

On the routed top of run top_final_3, the full sign-off run top_signoff_3 read VDD 1.62% and VSS 2.31%, worst
at the decompressor's centre (228.8, 41.0). VSS has no bump within 35 um of it there, and the analysis files
show the decompressor's ground current leaving the centre through one M7 strap and its M8 vias. We ran the
sign-off command's drop check alone (``--only ir``) on that database with three other bump tables, each
written by flow/l15i_top/bump_sites.py, every rail still on a 50 um pitch:

.. list-table::
   :header-rows: 1

   * - bumps near the decompressor's centre
     - VDD
     - VSS
   * - VDD over the centre, VSS 25 um off both ways (as signed off in top_signoff_3)
     - 1.62%
     - 2.31%
   * - VDD and VSS in one row, 12.5 um west and east of the centre
     - 2.21%
     - 2.24%
   * - VDD over the centre, VSS 25 um east in the same row
     - 1.62%
     - 2.54%
   * - VDD 12.5 um south and VSS 12.5 um north of the centre
     - 1.72%
     - 1.74%

A bump offset along the M9 straps (north and south) brings its nearest feed point to within 6.5 um of the
centre along one strap, while an offset across them (east and west) sends the current through the M8 straps
first. The bump table now takes the last row. The grid is unchanged. The drop of the new top's routed database
is measured again by its own sign-off run.
