First placement of the full RTL
===============================

This is the first run of ``make check_floorplan`` on the whole RTL at four lanes (the RTL of commit 6b92256, with the flow as first committed in the next commit), from synthesis through placement, with the SDC of the functional mode.
Timing is at the slow corner (ss, 1.60 V, 100 C) with ideal clocks, scan flops, clock gates, derates and uncertainty in.
Hold is at the fast corner and is given for information only, since there is no clock tree yet.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis (with 9 macros)
     - 89,869
   * - Flops, all swapped to ``sdfxtp``
     - 11,608
   * - Standard cells placed (without taps)
     - 87,988
   * - Tap cells
     - 56,405
   * - Standard cell area (without taps)
     - 677,079 um2
   * - Die
     - 3,710.08 x 1,855.04 um
   * - Keep-out
     - 524.9 x 525.0 um, centre (1,236.7, 928.9) um
   * - Utilization, core less keep-out
     - 44.96 %
   * - Utilization, whole core
     - 43.09 %
   * - Worst setup slack, clk_core
     - +1.289 ns
   * - Worst setup slack, clk_ctrl
     - +6.192 ns
   * - Total negative slack
     - 0.000 ns
   * - Worst hold slack (fast, ideal clocks)
     - +0.067 ns
   * - Global route overflow (met1 to met4)
     - 0
   * - Run time (synthesis, floorplan, grid, placement)
     - 85 s, 12 s, 24 s, 2,170 s

Cells by unit after synthesis:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``dp_best`` (with the four lanes)
     - 43,386
   * - ``backtrack``
     - 9,943
   * - ``axis_out``
     - 9,321
   * - ``merge``
     - 8,572
   * - ``objacc``
     - 6,416
   * - ``window``
     - 4,916
   * - ``prefix``
     - 4,087
   * - ``axis_in``
     - 1,668
   * - ``regs``
     - 1,519
   * - top level and synchronizers
     - 41

Worst paths
-----------

The worst clk_core path runs inside the DP, from the candidate index register to the total of the add stage::

   Startpoint: dp_best.cost_index[0]_reg
   Endpoint: dp_best.add_total[28]_reg
      60    0.181    0.776    1.049    4.133 ^ place3084/X (sky130_fd_sc_hd__buf_4)
                                       10.480   data arrival time
                                       11.769   data required time
                                        1.289   slack (MET)

About 3 ns of it is the fanout of ``cost_index[0]`` through three buffers to the C[r-L] select of every lane.
The next group of paths starts at ``m_axis_tready`` and ends in the stixel queue of ``axis_out`` (+1.66 ns).
The worst clk_ctrl path goes from ``backtrack.walk_state[2]_reg`` to ``regs.s_axil_rdata[1]_reg`` (+6.19 ns).
The reset bounds meet with more than 11 ns to spare.

Congestion
----------

Global routing on met1 to met4 ended with no overflow, using 20.4, 24.9, 13.9 and 15.5 % of the met1 to met4 resources.
The prefix, window and DP fill the part west of the keep-out, and the picture in ``build/stx/reports/place.png`` shows the other units spread east of it between the macro rows.

Open points
-----------

The cell count is 2.4 times the planned 37,000, mostly in ``dp_best``. Without buffers, inverters and ties it is 77,086, above the 74,000 that the limits give as the block's size and below the size check's bound of 1.5 times that.
The standard cell area is 0.68 mm2 against the planned 0.5 mm2, so the outline came out at 3,710 x 1,855 um instead of about 3,480 x 1,740 um.

Two kinds of nets break the 1.5 ns slew limit.
The ``scan_en`` net drives SCE and SCD of every flop until the chains are stitched, and it is not buffered yet (about 310 ns).
The tie-off nets of the SRAM port-1 pins reach up to 4.3 ns on 81 pins, because synthesis leaves one tie cell per unit and the flow does not yet run ``repair_tie_fanout``.
No other slew, capacitance or fanout limit is broken.

The utilization target was met with a placement growth of 1.00, so that setting was not changed.
Detailed routing, DRC and the shift mode were not run.
The early sign-off run passed ``lock``, ``constrained``, ``exceptions`` and the tap rule, and failed ``sdc`` only because the configuration has no port entries for the clocks and resets in the functional mode and none for the shift mode.
