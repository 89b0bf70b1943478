First back end run of the real flow
===================================

This is the first ``make finish`` on the real placement in ``build/stx`` (the checked-in RTL and front end, with the back end scripts as they stand in the working tree).
Scan stitching, the clock trees and global routing with repair are complete.
Detailed routing was still running when this record was written, so routed timing, DRC, the GDS and the production stepping figures are not in it yet.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - ``scan``
     - 48 s
     - eight chains, 170 tie cells, 105 buffers in 9 nets
   * - ``cts``
     - 269 s
     - trees built, 454 hold buffers
   * - ``route``, global part
     - about 15 min
     - no overflow, 5,246 diodes, 71 hold buffers
   * - ``route``, detailed part
     - 16 to 19 min an iteration
     - 67,221, 46,324, 43,802 and 19,087 violations after iterations 0 to 3

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - First flop
     - Last flop
   * - 0
     - clk_core
     - 1,622
     - ``dp_best.lane[3].lane.mean_low[11]_reg``
     - ``merge.ungrouped_count[2]_reg``
   * - 1
     - clk_core
     - 1,623
     - ``axis_in.beat_data[11]_reg``
     - ``objacc.table_high.write_data[25]_reg``
   * - 2
     - clk_core
     - 1,622
     - ``dp_best.lane[1].lane.reciprocal[2]_reg``
     - ``objacc.table_high.write_data[26]_reg``
   * - 3
     - clk_core
     - 1,623
     - ``dp_best.lane[3].lane.delta_sd[0][11]_reg``
     - ``axis_out.object_storage[3][24]_reg``
   * - 4
     - clk_core
     - 1,622
     - ``dp_best.lane[3].lane.reciprocal[1]_reg``
     - ``axis_out.object_storage[5][24]_reg``
   * - 5
     - clk_core
     - 1,623
     - ``dp_best.lane[3].lane.reciprocal[0]_reg``
     - ``axis_out.object_storage[1][14]_reg``
   * - 6
     - clk_core
     - 1,623
     - ``dp_best.lane[0].lane.reciprocal[0]_reg``
     - ``axis_out.stixel_storage[10][36]_reg``
   * - 7
     - clk_ctrl
     - 250
     - ``regs.write_data[20]_reg``
     - ``regs.irq_status[2]_reg``

``tests/scan/scan_shift.py`` was run on a netlist written from ``build/stx/4_cts.odb``, because the final netlist does not exist yet.
All eight chains flushed at the lengths above in the three phases (both clocks, clk_core alone, clk_ctrl alone), in 4.1 minutes.

Clock trees
-----------

Twelve ``clkbuf_4`` at the clk_ctrl root raised its mean latency from 0.99 ns to 3.36 ns at the slow corner (3.40 ns after repair).
The SRAM clock pins, hung on the flop tree, see their falling edge 3.18 to 3.34 ns after the clock edge at the slow corner, against a flop mean of 3.34 ns.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean latency
     - Latency range (rise)
     - Skew (rise)
   * - clk_core
     - slow
     - 3.338 ns
     - 2.954 to 3.793 ns
     - 0.840 ns
   * - clk_ctrl
     - slow
     - 3.403 ns
     - 3.224 to 3.587 ns
     - 0.364 ns
   * - clk_core
     - fast
     - 1.285 ns
     - 1.110 to 1.522 ns
     - 0.413 ns
   * - clk_ctrl
     - fast
     - 1.246 ns
     - 1.179 to 1.315 ns
     - 0.137 ns

The ranges come from ``report_clock_latency``, which compares an early derated path with a late one, so about 0.3 ns of the slow-corner skew of clk_core is the 5 % derate.

Timing
------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS, slow
     - Setup TNS
     - Hold WNS, slow
     - Hold WNS, fast
   * - After the tree and repair
     - +0.929 ns
     - 0
     - +0.254 ns
     - +0.028 ns
   * - Global route, before repair
     - -1.066 ns
     - -6.84 ns
     - +0.006 ns
     - -0.091 ns
   * - Global route, repaired, with diodes
     - +0.289 ns
     - 0
     - +0.268 ns
     - +0.030 ns

Hold is repaired with ``scan_en`` free and a margin of 30 ps, so the figures above (with ``scan_en`` held at 0) include the shift paths only where they bind.
With the timing repair behind the first antenna repair, the diodes no longer cost setup slack, unlike the bring-up run.

Open points
-----------

The repaired global route still has 312 pins over the 1.5 ns slew limit and 45 over their capacitance limit.
Most of the slew misses are nets that the antenna repair loaded with many diodes, such as the output of ``dp_best.cell_39088`` (2.17 ns), because ``repair_design`` runs before the antenna repair and not again after it.
The capacitance misses include SRAM outputs (``prefix.profile.macro/dout0[25]``, 0.07 pF against 0.03 pF).
The next pass should run ``repair_design`` again after each antenna repair.

Detailed routing converges slowly.
The router's count went from 67,221 after iteration 0 to 46,324 and 43,802 after the next two, and each iteration takes 16 to 19 minutes on four threads.
Iteration 3 brought it down to 19,087, so the route was left running instead of being stopped, and it will not end within the time of this run.
Global routing showed no overflow (met1 to met4 at 21.9, 26.3, 16.2 and 17.1 % of their resources), so the cause is not plain congestion.
The violation types are not known yet, because the router writes its report only at the end.
