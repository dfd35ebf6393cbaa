top-09: spine height against placement density (trials)
=======================================================

Two trials from the top-07 design, each judged by the same trial global
route (M2 to M7, the flow's 0.25 layer adjustment, three overflow
iterations) on its global placement. Neither setting is in the flow.

* Placement density 0.35 in place of 0.55, to spread the centre's cells.
* A spine of 38.880 um in place of 26.592 um: the first height from 36 um
  that keeps both rows' M6 tracks and supply straps on the top's grid. The
  die grows from 193.184 to 205.472 um.

==============  ===========  ============  ============
overflow        top-07       density 0.35  spine 38.88
==============  ===========  ============  ============
M2              29,854       27,375        10,838
M4              61,953       62,572        17,160
M6              93,108       94,886        28,284
M7              54,652       56,430        23,742
total           242,301      242,786       80,588
==============  ===========  ============  ============

Density changes nothing, so the overflow is not crowding of cells at the
centre but the number of wires that must cross it (about 2,080 nets at
x = 241 um in every trial). A taller spine adds about 46 usable horizontal
tracks for each um, and 12.3 um of it removed two thirds of the overflow.
The routes over the banks fell too (M7 usage 14.0% to 6.4%), since fewer
detours climbed over the bank rows.

Closing the rest needs either a taller spine still (we estimate 45 to
50 um) or fewer wires at the centre, that is a crossbar reduced in the
floorplan's order as in top-08 together with the taller spine. Both change
the outline in the floorplan specification, so they wait for its review.
