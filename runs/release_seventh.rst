Seventh make signoff: the RTL comparison and scan-input fixes (3db8735)
=====================================================================

``make signoff`` on commit 3db8735 in a fresh clone with an empty build folder, eight threads, started at 20:40 on 2026-12-25.
A ``make ci`` in another clean clone ran beside it until 21:37.
3db8735 changes two stage inputs against the sixth run's flow: synthesis maps window's shift-register arrays without widening and keeps ``merge.cmd_trailer[63]`` a flop (``flow/synth.tcl``), and each ``scan_in`` pin gets two ``dlygate4sd3_1`` after its buffer (``flow/scan.tcl``).
Before the run, ``signoff run --only rtl`` on the synthesized netlist of 3db8735 (its floorplan database, in a scratch configuration that is not kept) passed 7 of 7 items in 315 s.

**Verdict: SIGNOFF FAIL**, on four causes, each fixed in 3845e3c (below).
The register proof against the RTL now passes (its only failure is the stale pending row, which says nothing fails under it), and the sixth run's scan-input hold miss is gone.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synth
     - 58 s
     - 79,696 cells, 10,868 flops (10,867 in the sixth run: ``cmd_trailer[63]``); ``entry_gr[0..24]`` one flop per bit of each entry
   * - global_place, place
     - 2,588 s, 989 s
     - worst setup +0.639 ns at placement
   * - scan, cts
     - 86 s, 385 s
     - eight chains; mean latency 1.489 ns (clk_core, fast) after the tree
   * - route_global
     - 345 s
     - overflow 0; worst setup +0.007 ns after repair
   * - route
     - 2,387 s
     - 6 router markers left (met4 spacing between net _17263_ and vssd1 at 1498.4, 780 to 787 um, on the keep-out's east edge); antennas 0 after two rounds
   * - finish
     - 145 s
     - extracted setup +0.568 ns at ss; hold -0.010 ns at ff; hold buffers 276 (0.40 % of cell area)
   * - signoff
     - about 1,800 s
     - SIGNOFF FAIL (below)
   * - scan_sim, xcheck, check_final
     - 212 s, under 1 s, about 60 s
     - all eight chains flush on the final netlist; four-state check passes (ID 0x53540003); floorplan check passes (45.36 % routed)

Sign-off (``build/signoff/stx/report.json`` of the run)
-------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - rtl
     - registers proved; 351 of 33,832 compare points (multiplier products) rest on random cycles, as the check allows
     - fixed by 3db8735; the pending row is stale
   * - slack
     - setup +0.628 ns at ss; hold -0.010 ns at ff on dp_best.entry[2].value[28]_reg/SCD (from dp_best.lane[0].lane.tag_index[0][0]_reg/Q), both modes
     - the global-route hold repair's 30 ps margin was used up by extraction
   * - electrical
     - 14 pins over 1.5 ns at ss, ctrl_reset_sync.cell_4/B 1.689 ns
     - ``test_mode``'s net ran 1.7 mm on one buf_4 from the pin at x = 20 um to both reset synchronizers near x = 1,000 um, with ten diodes; the scan stage's repair had no margin, and later repairs skip constant nets
   * - clocks
     - clock pin slew 300.7 ps at tt on dp_best.token_column[3]_reg/CLK, 1 of 10,868 pins; port-register skew 0.350 ns; clock skew 0.879 ns
     - the tree's dummy load clkload177 was legalized to the keep-out's east edge, 480 um from its driver, and leaf splitting left it alone with that flop on one leaf copy
   * - grid, lvs, routing, ir, drc
     - vccd1 shorted to vssd1 at (34.27, 1455.20) um; 24 DRC results, all at the same cell (hvtp.1, nwell.1, nwell.2a, psdm.2)
     - clk_core's root buffer was fixed at R0 on a flipped (MX) row, so its supply pins lay on the opposite rails
   * - equiv, gatesim, crossings, antenna, placement, coverage, mutants, power, macros, sdc, constrained, exceptions
     - pass
     -

Power 138.2 mW (sign-off estimate), die 6.862 mm2, 86,443 placed cells.

Worst paths at sign-off (``flow/worst_paths.py``), at the binding corners:

.. code-block:: text

   func   ss_100C_1v60   setup      0.628  axis_out.object_head[14]_reg/D  (m_axis_tready)
   func   ss_100C_1v60   setup      0.667  axis_out.object_head[15]_reg/D  (m_axis_tready)
   func   ss_100C_1v60   setup      0.678  axis_out.object_head[22]_reg/D  (m_axis_tready)
   func   ff_n40C_1v95   hold      -0.010  dp_best.entry[2].value[28]_reg/SCD  (dp_best.lane[0].lane.tag_index[0][0]_reg/Q)
   func   ff_n40C_1v95   hold       0.002  dp_best.entry[11].value[5]_reg/SCD  (dp_best.cost_value[39]_reg/Q)
   func   ff_n40C_1v95   hold       0.013  dp_best.entry[11].value[10]_reg/SCD  (dp_best.entry[9].value[10]_reg/Q)
   func   tt_025C_1v80   hold       0.037  dp_best.entry[2].value[28]_reg/SCD  (dp_best.lane[0].lane.tag_index[0][0]_reg/Q)
   shift  ss_100C_1v60   setup     15.125  dp_best.lane[0].lane.lane_gate.icg/GATE  (rst_core_n)
   shift  ff_n40C_1v95   hold      -0.010  dp_best.entry[2].value[28]_reg/SCD  (dp_best.lane[0].lane.tag_index[0][0]_reg/Q)

The scan inputs' hold, which failed in the sixth run, is not among the worst paths at any corner.

Fixes (3845e3c)
---------------

- ``flow/cts.tcl``: each fixed root buffer takes its row's orientation; a dummy load over 50 um from its driver (4 of 485 in this run's tree) is put beside the driver; new clock cells stay off hard blockages.
- ``flow/scan.tcl``: the scan stage's repair_design uses placement's margins (45 % slew, 20 % capacitance), so ``test_mode``'s net gets buffers.
- ``flow/route_global.tcl``: both test pins are freed for the first repair_design at global route; hold is repaired with a 60 ps margin in place of 30.

The eighth run (runs/release_eighth.rst) takes this run's synthesis to placement and runs the rest on 3845e3c.

Layout picture: ``runs/release_seventh.png`` (``flow/picture.tcl`` on the final database).
