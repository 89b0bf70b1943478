Fifth whole make signoff: three lanes, clock roots at the pins
==============================================================

``make signoff`` from a clean clone of commit ecf0213 (three lanes, RTL freeze at 2e27f0d), with an empty build folder, on eight threads.
Every stage from synthesis to finish ran on ecf0213's flow.
Commits that touch no stage's inputs were applied to the run's checkout on the way, so that its sign-off judged the same tree as main's ea1bd2b: the testbench cases and the four-state check's ID value before the sign-off step, and the ECO scripts, the integration notes and the finish step's rename before the finish step ran again.
The first sign-off attempt stopped on the netlist read (a cell and a wire of one name, written by the tree step's leaf copies), so finish was run again with the rename of 9f865f5 and ``make signoff`` went on from there.

**Verdict: SIGNOFF FAIL.**
Setup is met at every corner in both modes (+0.619 ns at ss), the clock pin slew at tt passes (105.7 ps against 150), antennas, routing, LVS, grid, IR drop, equivalence, gate-level simulation, coverage and mutants (30 of 30) pass.
What fails on the design: hold on one to three scan endpoints (-0.101 ns at ss), the unbuffered ``test_mode`` port net (1.657 ns), nwell spacing along the keep-out's edges (386 markers), and the RTL-to-netlist register proof (1,171 registers not proved).
Antenna and clocks are reported as failures only because their pending rows from the four-lane run had nothing left to cover.

.. image:: release_fifth.png
   :alt: Routed layout of the fifth whole run

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synth, floorplan, pdn
     - 109 s
     - 79,695 cells; die 3,704.64 x 1,852.32 um (6.862 mm2)
   * - global_place
     - 2,979 s
     - the calibrated wire values now reach the placer's timing-driven repair, which added 6,582 and 3,692 buffers in its two timing-driven passes (the run of f3c5b84 took 1,350 s with the LEF's values)
   * - place
     - 1,127 s
     - 913 slew misses repaired with the 45 % margin; WNS +0.590 ns, hold +0.061 ns (ideal clocks)
   * - scan
     - 108 s
     - seven chains of 1,516 to 1,517 flops on clk_core and one of 250 on clk_ctrl
   * - cts
     - 828 s
     - root buffers at (20.24, 1452.48) and (1014.76, 1827.84) um; leaf splitting 63, 116, 226 and 412 leaf nets in four rounds; mean latency at ss 4.048 ns; WNS +0.102 ns, hold +0.024 ns; shift-mode repair 2 buffers, shift hold +0.031 ns
   * - route_global
     - 458 s
     - overflow 0; WNS -1.115 ns before repair, +0.024 ns after; hold +0.018 ns at ff; 3,289 diodes and 441 jumpers
   * - route
     - 3,776 s
     - 35,878 violations at the first iteration, 1 at the end (a met4 short); antenna rounds: 55 nets, then 2, then 0 (221 diodes); slow because a second whole run routed beside it until 15:33
   * - finish
     - 282 s
     - 431 nets renamed apart from instances; extracted WNS +0.668 ns at ss, hold -0.101 ns at ss and -0.028 ns at ff
   * - signoff
     - 2,715 s
     - SIGNOFF FAIL (below)
   * - scan_sim, xcheck, check_final, views
     - 246 s, 1 s, 60 s, 64 s
     - all eight chains flush on the final netlist; four-state check passes; floorplan check fails utilization (45.52 % against 45 % +/- 0.5); views written

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - f3c5b84 (four lanes)
     - This run
   * - setup at ss
     - +0.095 ns
     - +0.619 ns
   * - hold
     - functional met; shift -0.081 ns at tt (reset synchronizer)
     - -0.101 ns at ss, -0.035 ns at tt, -0.028 ns at ff, both modes, 1 to 3 SCD endpoints
   * - clock pin slew at tt
     - 287 ps, 31 pins over 150 ps
     - 105.7 ps, none over
   * - mean clk_core latency at ss
     - 4.881 ns
     - 4.099 ns
   * - clock skew (sign-off figure)
     - 0.858 ns
     - 1.348 ns
   * - port-register skew at ss
     - 0.436 ns
     - 0.440 ns (limit 0.5)
   * - electrical
     - 14 pins, clk_core port net at 1.98 ns
     - 8 pins, test_mode port net at 1.657 ns
   * - antenna
     - 46 nets
     - 0
   * - DRC
     - clean
     - nwell.2a, 386 markers at the keep-out's edges
   * - rtl
     - passed
     - 1,171 of 10,197 registers not proved
   * - mutants
     - 28 of 30 (three lanes, before the new cases)
     - 30 of 30, control 16 of 20
   * - power, IR drop
     - 146.9 mW, 0.036 %
     - 137.7 mW, 0.034 %
   * - production stepping estimate
     - 3,916 (counted per pin)
     - 58 instances, 0.07 % of 86,702

Worst paths at sign-off (``flow/worst_paths.py`` on the run's timing folder), three per mode and check at the binding corner:

.. code-block:: text

   func   ss_100C_1v60   setup      0.619  axis_out.object_storage[1][14]_reg/D  (m_axis_tready)
   func   ss_100C_1v60   setup      0.622  axis_out.object_storage[3][5]_reg/D  (m_axis_tready)
   func   ss_100C_1v60   setup      0.626  axis_out.object_storage[1][13]_reg/D  (m_axis_tready)
   func   ss_100C_1v60   hold      -0.101  dp_best.entry[4].value[23]_reg/SCD  (dp_best.token_column[8]_reg/Q)
   func   ss_100C_1v60   hold       0.000  dp_best.entry[4].value[1]_reg/D  (dp_best.best_total[1]_reg/Q)
   func   ss_100C_1v60   hold       0.049  dp_best.entry[4].value[2]_reg/D  (dp_best.best_total[2]_reg/Q)
   func   ff_n40C_1v95   hold      -0.028  dp_best.entry[4].value[23]_reg/SCD  (dp_best.token_column[8]_reg/Q)
   func   ff_n40C_1v95   hold      -0.008  dp_best.entry[1].value[12]_reg/SCD  (dp_best.token_flow_tol[4]_reg/Q)
   func   ff_n40C_1v95   hold      -0.001  dp_best.entry[21].value[12]_reg/SCD  (dp_best.cost_value[59]_reg/Q)
   shift  ss_100C_1v60   setup     15.033  merge.ungrouped_count[20]_reg/D  (rst_core_n)
   shift  ss_100C_1v60   setup     15.054  merge.ungrouped_count[18]_reg/D  (rst_core_n)
   shift  ss_100C_1v60   setup     15.197  merge.ungrouped_count[25]_reg/D  (rst_core_n)
   shift  ss_100C_1v60   hold      -0.101  dp_best.entry[4].value[23]_reg/SCD  (dp_best.token_column[8]_reg/Q)
   shift  ff_n40C_1v95   hold      -0.028  dp_best.entry[4].value[23]_reg/SCD  (dp_best.token_column[8]_reg/Q)
   shift  ff_n40C_1v95   hold      -0.008  dp_best.entry[1].value[12]_reg/SCD  (dp_best.token_flow_tol[4]_reg/Q)

Causes and fixes
----------------

Hold.
The capture clock of ``dp_best.entry[4].value[23]_reg`` runs through ``clkbuf_0_dp_best.entry[4].entry_clock``, which read 1.02 ns at ss after extraction.
Four rounds of leaf splitting had hung up to six copies on that gated branch's root, and the tree's hold repair, on placement estimates, did not see the extra delay.
A parent net now takes at most two copies (5011879).

Electrical.
``test_mode`` is under case analysis in both modes, so ``buffer_ports`` skipped it and the port drove the two reset synchronizers 1 mm away through four antenna diodes.
The scan step now buffers it at its pin as it does ``scan_en`` (5011879).

DRC.
The placement strips on the keep-out's edges were narrowed in ecf0213 to spare the site of the row-end taps, which left a gap of two sites (0.92 um) beside each tap that the fill could not enter, under the 1.27 um nwell spacing.
The strips are now removed before the fill (dff35f4).

RTL proof.
The netlist names the 425 bits of ``window.entry_gr`` (25 entries of 17 bits) ``entry_gr[0..12][0..33]``, the entries taken two at a time, so the proof matched neither entries 13 to 24 of the RTL nor 936 netlist registers, and 1,171 next states were left unproved.
This reads as a synthesis pass widening the array's words, which the four-lane design's widths did not invite (that run passed this check).
Gate-level simulation and the netlist equivalence check pass on the same netlist.
Keeping the window's arrays as registers before synthesis (for example with ``mem2reg``) is the next thing to try; it changes synthesis and so needs a whole run.

Utilization.
The tree's copies and SRAM clock buffers, 3,510 antenna diodes and the hold buffers grew the routed utilization 1.28 points over the legalized global placement, against the outline's allowance of 0.9.

Not run or unchecked: the production stepping's ECO and its sign-off follow in their own record; the three fixes above were not run to sign-off in this run.
