Back end bring-up on an earlier placement
=========================================

The scan, clock tree, routing and finishing scripts were first run on a placed database of the full RTL from an earlier run of the flow (11,608 flops, 87,980 cells), kept in ``build/backend_seed``.
These runs fixed the order of the steps and found four faults in the scripts before the real flow reached them.
The figures below are from that database and serve only as a comparison for the real run in ``backend_first.rst``.

Scan stitching
--------------

``flow/scan.tcl`` cuts the clk_core flops into seven bands of equal count from north to south and snakes each chain through its band in 25 um columns from west to east.
The 250 clk_ctrl flops form chain 7.
The first stages of the four synchronizers and the two flops that drive a clock gate enable (``window.issue_active_reg`` and ``prefix.sum_valid_reg``) are kept away from both ends of every chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
   * - 0, 2, 4
     - clk_core
     - 1,622
   * - 1, 3, 5, 6
     - clk_core
     - 1,623
   * - 7
     - clk_ctrl
     - 250

``repair_design`` at placement had left ``scan_en`` at about 310 ns of slew, because the port is under case analysis and has no port buffer.
We now put a ``buf_4`` at the pin by hand and lift the case analysis while ``repair_design`` runs.
After that the stage reported no slew or capacitance violation, on ``scan_en`` or on the 170 tie cells that ``repair_tie_fanout`` placed for the SRAM port-1 pins.

Clock trees
-----------

The tree builder puts macros on a tree of their own.
We take the nine ``clk0`` pins off ``clk_core`` before the tree is built and connect each one to the nearest leaf buffer of the flop tree that has no clock gate above it.
The SRAM launch then lines up with its capture flop::

   0.390    9.499 v clkbuf_leaf_301_clk_core_regs/X (sky130_fd_sc_hd__clkbuf_16)
   0.018    9.517 v merge.parent_low.macro/clk0 (sky130_sram_1kbyte_1rw1r_8x1024_8)
   ...
   0.316   15.776 ^ clkbuf_leaf_265_clk_core_regs/X (sky130_fd_sc_hd__clkbuf_16)
   0.000   15.776 ^ merge.parent_link[6]_reg/CLK (sky130_fd_sc_hd__sdfxtp_1)

The control tree alone had a mean latency of 1.01 ns at the slow corner against 3.27 ns for the core.
Twelve ``clkbuf_4`` at the clk_ctrl root brought it to 3.18 ns (1.17 ns against 1.26 ns at the fast corner).

Timing through the back end
---------------------------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS, slow
     - TNS
     - Hold WNS, fast
   * - After the tree, before repair
     - +1.020 ns
     - 0
     - -0.187 ns
   * - After repair and detailed placement
     - +0.954 ns
     - 0
     - +0.029 ns
   * - Global route, with diodes, no repair
     - -2.552 ns
     - -26.96 ns
     - +0.004 ns
   * - Global route, repair before diodes
     - -0.578 ns
     - -1.93 ns
     - +0.019 ns

The tree step inserted 361 hold buffers with a margin of 30 ps, and the shift paths were repaired with them because ``scan_en`` is free during repair.

The first global route had no overflow, but setup fell by 3.5 ns at the slow corner.
The worst path runs from ``dp_best.cost_index[0]_reg`` through three placement buffers of about 1.2 ns each, and an ``a21oi_1`` that drives a long net took 2.86 ns.
``repair_design`` and ``repair_timing`` on the global-route parasitics now run in ``flow/route.tcl``, with incremental global routing around each legalization.
Antenna repair inserted about 4,900 diodes (``GRT-0015``), and with the timing repair ahead of it the diodes cost 0.6 ns again.
The timing repair was therefore moved behind the antenna repair, and a second antenna repair follows it.
The real run shows the effect of that order.

Faults found
------------

``detailed_route`` refused its layer flags::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The flags were removed, since ``set_routing_layers`` already limits signals to met1 to met4.
The tree builder adds dummy loads whose output is open, and the search for leaf buffers stopped on them (``invalid command name "NULL"``).
``stx_sync2`` names its second stage ``q_reg``, so the script now looks only for ``first_stage_reg``.
The streaming script failed on its last line after it had written the GDS (``KeyError: 'out'``).

Scan shift simulation
---------------------

``tests/scan/scan_shift.py`` ran on the netlist after the tree (4.6 minutes in Icarus) and found all eight chains at the lengths above, in all three phases.
With the SCD pin of ``merge.parent_link[6]_reg`` tied low (``--cut``), chain 5 fails::

   5      clk_core  1622-1623   None   None  FAIL broken
   scan_shift: FAIL 1 chains

Not checked
-----------

The detailed route of this database was stopped in iteration 2, after 66,932 and 47,013 violations in iterations 0 and 1, because the real route ran the same steps a few minutes behind it.
The clock skews that ``report_clock_latency`` gives mix early and late derated paths, so they overstate the spread.
``flow/check_floorplan.tcl`` passes its scan check on the database after the tree (8 of 8 chains fed, 11,608 flops stitched) and fails its utilization check there (45.58 %), because that check is meant for the placed database.
