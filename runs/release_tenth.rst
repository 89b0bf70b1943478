Tenth make signoff: whole run from an empty build folder (a1f720a)
==================================================================

``make signoff`` in a fresh clone under /work (so that the lock is compared), eight threads, on 2026-12-26 from 06:06, build folder empty at the start.
The clone was made at 28c8f3d and fast-forwarded to a1f720a at 07:16, during placement and before global routing, the first stage that a1f720a changes (its only change is the hold margin in flow/route_global.tcl); every stage ran on the content of a1f720a, and the stages before global routing have the same inputs at both commits.
The ninth run (runs/release_ninth.rst, 28c8f3d) ran beside it until its ECO sign-off.

**Verdict: SIGNOFF PASS stx**: 29 checks pass (lock among them); not applicable: frozen, rebuilt, levels, faults, record (written, not compared). runs/signoff.csv holds this run's --record for stx.
The make target did not reach its own checks: after the sign-off command, its first sub-make (scan_sim) computed the global-route stage's content hash from the fast-forwarded script, found no stamp of that name and started global routing again; it was stopped 31 s in, before it wrote anything (final.odb, final.v, the GDS and SPEF keep their 08:33 to 08:35 times). The project's own checks below were then run by hand on the final database with the same commands as the make targets, and the ECO, its sign-off and the views were not run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synth
     - 96 s
     - 11,048 flops, every one under its RTL name
   * - global_place
     - 3,219 s
     - the ninth run's routing and sign-off ran beside it
   * - place
     - 1,019 s
     - setup +0.704 ns at ss on estimates, hold +0.055 ns
   * - scan
     - 263 s
     - eight chains (7 x 1,542 to 1,543 flops on clk_core, 250 on clk_ctrl)
   * - cts
     - 471 s
     - 248 hold buffers; setup +0.255 ns and hold +0.030 ns on estimates. Its database, and those of synthesis, floorplan and placement before it, are byte for byte those of the ninth run (sha256 of 1_synth.v, 2_floorplan.odb, 4_place.odb, 4_cts.odb)
   * - route_global
     - 746 s
     - overflow 0; hold repaired with 100 ps (fast min +0.098 ns after repair); 3,403 + 59 + 11 + 28 diodes; no SRAM read stub detoured beyond the direct-guide bound
   * - route
     - 2,932 s
     - 0 violations; four antenna rounds on the routed wires
   * - finish
     - 230 s
     - extracted setup +0.473 ns at ss, hold +0.040 ns at ff (both modes); stepping estimate 1 instance; hold buffers 525 (0.74 % of cell area); 11 pins over 1.0 ns (one driver, below)
   * - signoff
     - 2,943 s (longest check, drc)
     - SIGNOFF PASS stx

Sign-off figures (``build/signoff/stx/report.json`` of the run)
--------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Ninth run (28c8f3d)
     - This run (a1f720a)
   * - setup at ss
     - +0.544 ns
     - +0.505 ns
   * - hold, worst of both modes
     - -0.005 ns (ff), +0.020 (tt), +0.038 (ss)
     - +0.040 ns (ff), +0.077 (tt), +0.166 (ss)
   * - clock pin slew at tt
     - 124.7 ps
     - 127.3 ps (limit 150)
   * - port-register skew, clock skew
     - 0.460 ns, 0.936 ns
     - 0.458 ns (limit 0.5), 0.910 ns
   * - mean latency at ss (clk_core, clk_ctrl)
     - 4.130 ns, 4.209 ns
     - 4.132 ns, 4.224 ns
   * - registers, synthesized cells, placed cells, cell area
     - 11,048, 79,195, 86,496, 702,960 um2
     - 11,048, 79,195, 86,689, 704,615 um2
   * - power, IR drop
     - 139.3 mW, 0.034 %
     - 139.4 mW, 0.034 % (0.614 mV)
   * - DRC, LVS, antennas, routing
     - clean
     - clean; 0 router violations
   * - rtl
     - passes; 323 of 33,750 points on random cycles
     - passes (7 of 7 items)
   * - coverage, mutants
     - 98.2 / 96.6 %, 30 of 30 and 16 of 20
     - the same

Worst paths at sign-off (``flow/worst_paths.py``):

.. code-block:: text

   func   ss_100C_1v60   setup      0.505  axis_out.stixel_head[62]_reg/D  (m_axis_tready)
   func   ss_100C_1v60   setup      0.562  axis_out.stixel_head[39]_reg/D  (m_axis_tready)
   func   ss_100C_1v60   setup      0.578  axis_out.stixel_head[44]_reg/D  (m_axis_tready)
   func   ff_n40C_1v95   hold       0.040  dp_best.entry[5].value[19]_reg/SCD  (dp_best.token_spare[14]_reg/Q)
   func   ff_n40C_1v95   hold       0.042  dp_best.entry[6].value[28]_reg/SCD  (dp_best.lane[2].lane.ground_cost[3][15]_reg/Q)
   func   ff_n40C_1v95   hold       0.050  dp_best.entry[7].value[17]_reg/SCD  (dp_best.token_spare[23]_reg/Q)
   func   tt_025C_1v80   hold       0.077  dp_best.entry[6].value[28]_reg/SCD  (dp_best.lane[2].lane.ground_cost[3][15]_reg/Q)
   func   tt_025C_1v80   hold       0.095  dp_best.entry[5].value[19]_reg/SCD  (dp_best.token_spare[14]_reg/Q)
   func   tt_025C_1v80   hold       0.109  dp_best.entry[7].value[17]_reg/SCD  (dp_best.token_spare[23]_reg/Q)
   shift  ss_100C_1v60   setup     14.567  merge.ungrouped_count[3]_reg/D  (rst_core_n)
   shift  ss_100C_1v60   setup     14.598  merge.ungrouped_count[21]_reg/D  (rst_core_n)
   shift  ss_100C_1v60   setup     14.735  merge.ungrouped_count[22]_reg/D  (rst_core_n)
   shift  ff_n40C_1v95   hold       0.040  dp_best.entry[5].value[19]_reg/SCD  (dp_best.token_spare[14]_reg/Q)
   shift  ff_n40C_1v95   hold       0.042  dp_best.entry[6].value[28]_reg/SCD  (dp_best.lane[2].lane.ground_cost[3][15]_reg/Q)
   shift  ff_n40C_1v95   hold       0.050  dp_best.entry[7].value[17]_reg/SCD  (dp_best.token_spare[23]_reg/Q)

Layout picture: ``runs/release_tenth.png`` (``flow/picture.tcl`` on the final database, run by hand after the sign-off).

The project's own checks
------------------------

Run by hand on the final database after the sign-off, with the commands of the make targets:

- Four-state reset check (``python3 tests/xcheck/run.py``): passes; control outputs known from the third edge after reset, ID 0x53540003.
- Floorplan check (``CHECK_DB=build/stx/final.odb openroad ... flow/check_floorplan.tcl``): **fails on utilization**, 45.53 % routed against 45.0 % with a tolerance of 0.5 points; keep-out (523.9 x 525.0 um, 4.01 %, no cells, no met1 to met3 shapes), outline (2:1), pins (233 of 233), macro rows, routing layers and scan (11,048 scan flops in 8 chains) pass.
- Scan shift simulation (``python3 tests/scan/scan_shift.py --netlist build/stx/final.v``): passes, all eight chains flush (7 x 1,542 to 1,543 flops on clk_core, 250 on clk_ctrl), in about 480 s.

What this run leaves open
-------------------------

- Routed utilization 45.53 % against 45.0 % with half a point of tolerance: the floorplan check on the final database fails by 0.03 points. The floorplan plans 44.09 % at placement and 44.99 % routed with 0.9 points of late growth; the tree, the hold buffers, the diodes and repair added 1.44 points in this run (1.41 in the ninth). The outline is sized from the synthesized cell area, and the 180 flops that synthesis now keeps are in that figure, so the miss is in the late-growth allowance (flow/setup.tcl), which needs the measured 1.44 points and a new whole run; not done in this session.
- 11 pins over the production stepping's 1.0 ns (1.292 ns at ss): the loads of axis_out.cell_7 (clkbuf_1, ten A1 pins and its own X). The base limit of 1.5 ns holds them; the ninth run's ECO left the same 11 pins (its figures, below), so its repair_design does not treat that net. The cause was not found in this session.
- The production stepping's ECO and its sign-off, the hand-off views after the ECO, and ``signoff run --release`` on either configuration were not run on this database: the session ended its runs at the six-hour mark.
