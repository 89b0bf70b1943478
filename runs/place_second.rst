Second placement: pin skew between the clocks, split placement stage
====================================================================

This run repeats the first placement with two changes from commit 7a77bb5.
The functional SDC now adds 150 ps of pin skew to the setup and hold uncertainty of every path between ``clk_core`` and ``clk_ctrl`` (0.53 ns and 0.19 ns), and the placement stage is split into global placement (``4_1_global.odb``) and repair with detailed placement (``4_place.odb``), so that each has its own checkpoint.
The RTL is that of commit 6b92256.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This run
   * - Worst setup slack, slow corner
     - +1.289 ns
     - +1.238 ns
   * - Total negative slack
     - 0
     - 0
   * - Worst hold slack, fast corner, ideal clocks
     - +0.067 ns
     - +0.060 ns
   * - Utilization, core less keep-out
     - 44.96 %
     - 44.96 %
   * - Run time, global placement / repair and detailed placement
     - 2,170 s together
     - 1,478 s / 227 s

The floorplan check on the global placement failed, and that decided how CI runs::

   FAIL  keepout_cells  62 instances inside place2443 place2653 {backtrack.bank_read_address\[0\]_reg} ...

Global placement treats the keep-out's hard blockage as density only, so cells near its edge sit over it until legalization moves them out.
After detailed placement the check passes with no instance inside, so CI now runs the flow through detailed placement before the floorplan check, which costs about 4 more minutes.

The early sign-off run on ``4_place.odb`` passed lock, sdc (23 items, after the configuration gained port entries for the clocks, the resets and the shift mode), constrained, exceptions and the tap rule.
Every slew violation in the placed database is still on the unbuffered ``scan_en`` net (353 ns at the scan flops' SCE and SCD) and on the SRAM port-1 tie-offs, both of which wait for scan stitching.
