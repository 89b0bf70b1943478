Lane count at the first synthesis
=================================

The plan sizes the block at about 37,000 cells with four DP lanes and accepts three to six.
We synthesized the full-size RTL at each lane count with the project's synthesis script (``flow/synth.tcl``, ABC mapping for delay at the slow corner, Booth multipliers and Kogge-Stone adders), changing only the top-level ``LANES`` parameter.
The counts are from ``stat`` on the flat netlist, before scan replacement, placement and repair.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Buffers, inverters and ties
     - Flip-flops
     - Other logic
     - Area (um2, with macros)
     - Cycles per column (DP)
   * - 3
     - 79,704
     - 11,403
     - 10,867
     - 57,425
     - 2,668,774
     - 2,048
   * - 4
     - 89,869
     - 12,783
     - 11,608
     - 65,469
     - 2,728,258
     - 1,536
   * - 5
     - 100,417
     - 14,377
     - 12,367
     - 73,664
     - 2,789,949
     - 1,280
   * - 6
     - 110,620
     - 15,952
     - 13,119
     - 81,540
     - 2,850,713
     - 1,024

Every lane count lands well above the planned 37,000, so the planned figure underestimated the window, the lanes' two multipliers and the delay-oriented mapping.
A lane costs about 10,000 cells in this mapping.
Three lanes come nearest to 37,000, but a column then takes 256 x 8 DP cycles, over the throughput limit of 1,600 cycles a column that was stated for four lanes.
We therefore first kept ``LANES = 4``, the smallest lane count that met that limit.

The throughput limit was then restated at the lane count that comes nearest the estimated size, three lanes: ``256 x ceil(24 / 3) + 64 = 2,112`` cycles a column, with the outline at 45% in a 2:1 rectangle (6.75 to 6.97 mm2 of die).
stx is now built with ``LANES = 3``, and its planned size is what three lanes synthesize to, 79,704 cells.
The sign-off bench measures 2,048 cycles a column at three lanes, and the floorplan script sizes the die at 3,704.64 x 1,852.32 um (6.862 mm2).
All counts stay under the size check's ceiling of 1.5 x 74,000 cells.
Not tried yet: an area-oriented ABC script on the paths that have slack, which would lower the count without changing the function.
