Eighth make signoff: SIGNOFF PASS on stx (7e060ab)
==================================================

``make signoff`` in a fresh clone, eight threads, on 2026-12-25 and 26.
Synthesis, the floorplan, the power grid, global placement and placement were copied from the seventh run (runs/release_seventh.rst, a clean clone of 3db8735 with an empty build folder), whose inputs for those stages are the same files; the scan stage ran on 3845e3c, whose scan inputs are those of 7e060ab.
The tree stage was started three times: on 3845e3c it stopped with "no free site" (a leaf split's centre 130 um inside the keep-out), on bd70075 it was stopped after its leaf splitting showed that no dummy load had moved, and on a8db67e the run was stopped in global routing once the tree's report showed a leaf copy with flops 720 um apart across the keep-out.
The tree stage and every later stage of the record below ran on 7e060ab, from 23:46 on 2026-12-25.
The clone's checkout is 7e060ab, with an empty pending list.

**Verdict: SIGNOFF PASS stx**: 28 checks passed; not applicable: lock (the clone has no lock folder beside it), frozen, rebuilt, levels, faults, record.
The release bars on the same database (``signoff run signoff/stx.toml --release``, from a checkout of 7e060ab whose build folder is this run's) are given in runs/eco_third.rst with the ECO's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synth to place
     - copied
     - 79,696 cells, 10,868 flops (seventh run)
   * - scan
     - 216 s
     - eight chains; each scan input behind a buffer and two delay cells; ``test_mode`` now gets a buf_16 on its way to the reset synchronizers
   * - cts
     - 393 s
     - root buffers on their rows' orientation; no dummy load over 50 um from its driver; worst clock pin 0.198 ns at ss on estimates, no leaf over 300 um wide among those split
   * - route_global
     - 292 s
     - overflow 0; setup +0.007 ns after repair; hold repaired with 60 ps; 3,364 diodes
   * - route
     - 2,126 s
     - 0 violations; antennas 0 after two rounds on the routed wires
   * - finish
     - 168 s
     - extracted setup +0.584 ns at ss, hold +0.031 ns at ff; 0 pins over 1.0 ns; stepping estimate 0 instances; hold buffers 341 (0.49 % of cell area)
   * - signoff
     - 2,779 s (longest check, drc)
     - SIGNOFF PASS

Sign-off figures (``build/signoff/stx/report.json`` of the run)
--------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh run (3db8735)
     - This run (7e060ab)
   * - setup at ss
     - +0.628 ns
     - +0.603 ns
   * - hold (worst of ss, tt, ff, both modes)
     - -0.010 ns at ff
     - +0.031 ns at ff; +0.100 ns at tt; +0.319 ns at ss
   * - clock pin slew at tt
     - 300.7 ps (one pin)
     - 128.4 ps (limit 150)
   * - port-register skew, clk_core, ss
     - 0.350 ns
     - 0.416 ns (limit 0.5)
   * - clock skew (sign-off figure)
     - 0.879 ns
     - 0.710 ns
   * - mean clk_core latency at ss
     - 4.073 ns
     - 4.069 ns
   * - electrical
     - 14 pins over 1.5 ns (test_mode)
     - passes
   * - grid, LVS, routing, DRC, IR drop
     - fail at clk_core's root buffer
     - pass; IR drop 0.034 % (vssd1), 0.032 % (vccd1)
   * - rtl
     - registers proved (stale pending row)
     - 7 of 7 items; 351 of 33,832 compare points (multiplier products) rest on 20,000 random cycles, as the check allows
   * - power
     - 138.2 mW
     - 137.7 mW
   * - cell area, placed cells
     - 694,051 um2, 86,443
     - 696,848 um2, 86,649

The figures recorded by ``--record`` are in runs/signoff.csv.

Worst paths at sign-off (``flow/worst_paths.py``), at the binding corners:

.. code-block:: text

   func   ss_100C_1v60   setup      0.603  dp_best.add_total[57]_reg/D  (dp_best.cost_index[5]_reg/Q)
   func   ss_100C_1v60   setup      0.617  axis_out.object_head[15]_reg/D  (m_axis_tready)
   func   ss_100C_1v60   setup      0.620  dp_best.add_total[55]_reg/D  (dp_best.cost_index[6]_reg/Q)
   func   ff_n40C_1v95   hold       0.031  dp_best.entry[21].value[28]_reg/SCD  (dp_best.lane[0].lane.tag_index[4][0]_reg/Q)
   func   ff_n40C_1v95   hold       0.042  dp_best.add_valid[2]_reg/D  (dp_best.lane[2].lane.cost_valid_reg/Q)
   func   ff_n40C_1v95   hold       0.043  dp_best.lane[1].lane.delta_sq[1][5]_reg/SCD  (dp_best.lane[2].lane.delta_sq[2][3]_reg/Q)
   func   tt_025C_1v80   hold       0.100  dp_best.lane[1].lane.delta_sq[1][5]_reg/SCD  (dp_best.lane[2].lane.delta_sq[2][3]_reg/Q)
   func   tt_025C_1v80   hold       0.108  axis_in.frame_penalty_ground[10]_reg/SCD  (axis_in.next_confidence_min[2]_reg/Q)
   func   tt_025C_1v80   hold       0.113  dp_best.lane[1].lane.delta_sq[0][12]_reg/SCD  (dp_best.lane[2].lane.delta_sq[2][1]_reg/Q)
   shift  ss_100C_1v60   setup     15.091  dp_best.lane[0].lane.lane_gate.icg/GATE  (rst_core_n)
   shift  ss_100C_1v60   setup     15.118  dp_best.lane[2].lane.lane_gate.icg/GATE  (rst_core_n)
   shift  ss_100C_1v60   setup     15.175  dp_best.lane[1].lane.lane_gate.icg/GATE  (rst_core_n)
   shift  ff_n40C_1v95   hold       0.031  dp_best.entry[21].value[28]_reg/SCD  (dp_best.lane[0].lane.tag_index[4][0]_reg/Q)
   shift  ff_n40C_1v95   hold       0.042  dp_best.add_valid[2]_reg/D  (dp_best.lane[2].lane.cost_valid_reg/Q)
   shift  ff_n40C_1v95   hold       0.043  dp_best.lane[1].lane.delta_sq[1][5]_reg/SCD  (dp_best.lane[2].lane.delta_sq[2][3]_reg/Q)

What this run does not show
---------------------------

- It is not one run from an empty build folder: the stages through placement are the seventh run's and the scan stage ran on 3845e3c, on the same input files. A whole ``make signoff`` of 7e060ab from a clean checkout has not been run.
- The production stepping's ECO on this database is recorded in runs/eco_third.rst.

The project's own checks
------------------------

- Scan shift simulation on the final netlist (``make scan_sim``, 359 s): all eight chains flush (7 x 1,516 to 1,517 flops on clk_core, 250 on clk_ctrl).
- Four-state reset check (``make xcheck``): control outputs known from the third edge after reset, ID 0x53540003.
- Floorplan check on the final database (``make check_final``): all passed; 45.40 % routed utilization (target 45.0 %, tolerance 0.5 points), keep-out 523.9 x 525.0 um (4.01 %) with no cells and no met1 to met3 shapes, 233 of 233 pins on their sides, nine macros in their rows, signals on met1 to met4.
- Hand-off views (``make views``, 101 s): written to build/stx/views/.

Layout picture: ``runs/release_eighth.png`` (``flow/picture.tcl`` on the final database).
