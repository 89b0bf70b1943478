Routing capacity trials on the first placement
==============================================

The first detailed route (runs/backend_first.rst) was slow to converge, so we looked at its violations and tried heavier global-route reductions on met1 and met2 before starting the next full run.
Every trial below ran ``global_route`` alone on the post-tree database of that run (``4_cts.odb``, placement density 0.60), four threads.

Violations in the first detailed route
--------------------------------------

Iteration 0 of the earlier run on the same placement (scratch folder, same scripts) ended with these counts::

    [INFO DRT-0199]   Number of violations = 68384.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing          0    105      0      0      0      3      0      1      0
    Metal Spacing        0      0  10032      0   3107      0    901      0     38
    Recheck            157      0   5983      0   2853      0    905      0    682
    Short                0     17  35689     19   5362      7   1626      2    879

Two thirds are met1 shorts and spacing, which points at pin access in dense rows rather than at a lack of tracks, since global routing had used only 22% of met1.
The placement picture (runs/place_first.png) shows why: the DP, held west of the keep-out during global placement, is packed at the 0.60 target density in the north-west, while the south-west of the same region is nearly empty.

Global route with heavier reductions
------------------------------------

.. list-table::
   :header-rows: 1

   * - met1 / met2 / met3 / met4 reduction
     - Overflow (met1, met2, met3, met4)
     - Wire length (um)
   * - 0.45 / 0.35 / 0.10 / 0.10 (the flow's)
     - 0 (first run)
     - 5,674,242 after repair
   * - 0.60 / 0.45 / 0.20 / 0.15
     - 363 (11, 29, 143, 180)
     - 6,243,782
   * - 0.60 / 0.45 / 0.10 / 0.10
     - 187 (0, 2, 61, 124)
     - 5,926,044
   * - 0.55 / 0.40 / 0.10 / 0.10
     - 123 (0, 1, 45, 77)
     - 5,774,879

In the first trial, 112 of the 121 congested gcells in the congestion report lie in x 750 to 1,250 um and y 1,000 to 1,750 um, at the east edge of the packed DP next to the first stixel list macro.
The nets named there are the window's entry clocks and value buses that every lane reads.
The two lighter trials reported only 8 and 1 congested gcells, three of them in the same area and the rest near the south-west corner.

Decision
--------

The reductions stay at 0.45 / 0.35 / 0.10, because nothing heavier routes globally on this placement.
The cause is the local density, so the next run places at a density of 0.50 instead of 0.60, which spreads the DP into the empty south-west of its region.
The same run also sizes the outline for the routed utilization (0.9 points of late growth) and repairs slew with a 35% margin before and after the antenna diodes.
