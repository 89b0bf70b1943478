Sixth make signoff: the fifth run's fixes, from its placement
=============================================================

``make signoff`` on commit dff35f4 in a fresh clone, eight threads.
Synthesis, the floorplan, the power grid, global placement and placement were copied from the fifth run (runs/release_fifth.rst), whose inputs for those stages are the same; every stage from scan on ran on dff35f4, which carries three fixes from the fifth run's sign-off: ``test_mode`` buffered at its pin, at most two leaf copies on a parent net, and the keep-out edge strips removed before the fill (with the nets of the router's last violations routed once more).
The run was started at 16:53, stopped in global routing at 17:08 to take dff35f4's routing change, and went on from there.
It shared the machine with the fifth run's ECO and its sign-off.

**Verdict: SIGNOFF FAIL**, on two checks: hold on one endpoint, and the RTL-to-netlist register proof.
Antenna, clocks and electrical show as failures in the log only because the pending list of dff35f4's checkout still held rows for them from the four-lane run; their items all pass.
DRC, LVS, routing, grid, IR drop, equivalence, gate-level simulation, coverage and mutants pass, and the floorplan check on the final database passes (45.38 % routed).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - scan
     - 137 s
     - chains as in the fifth run; ``scan_en`` and ``test_mode`` buffered at their pins
   * - cts
     - 424 s
     - leaf splitting 63, 100, 105 and 105 leaf nets over 150 ps in four rounds, two copies a parent at most; mean latency 4.028 ns at ss; WNS +0.106 ns
   * - route_global
     - 420 s
     - overflow 0; WNS -0.172 ns after repair; 3,455 diodes
   * - route
     - 1,927 s
     - 0 violations; one antenna round (216 diodes), then 0 nets
   * - finish
     - 133 s
     - 65 nets renamed apart from instances; extracted WNS +0.653 ns at ss, hold +0.192 ns at ss and +0.005 ns at ff
   * - signoff
     - 1,716 s
     - SIGNOFF FAIL (below)
   * - scan_sim, xcheck, check_final
     - 196 s, 1 s, 60 s
     - all eight chains flush on the final netlist; four-state check passes; floorplan check passes

Sign-off against the fifth run
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Fifth run (ea1bd2b tree)
     - This run (dff35f4)
   * - setup at ss
     - +0.619 ns
     - +0.716 ns
   * - hold
     - -0.101 ns (ss), 1 to 3 SCD endpoints behind dp_best.entry[4]
     - -0.069 ns (ss), -0.084 ns (tt), -0.049 ns (ff), one endpoint: scan_in[6] to axis_in.beat_data[8]_reg/SCD
   * - clock pin slew at tt
     - 105.7 ps
     - 130.5 ps (limit 150)
   * - clock skew (sign-off figure)
     - 1.348 ns
     - 0.924 ns
   * - port-register skew at ss
     - 0.440 ns
     - 0.482 ns (limit 0.5)
   * - electrical
     - 8 pins, test_mode net at 1.657 ns
     - passes
   * - DRC
     - nwell.2a, 386
     - clean
   * - rtl
     - 1,171 registers not proved
     - the same
   * - routed utilization (floorplan check)
     - 45.52 %, fail
     - 45.38 %, pass
   * - power
     - 137.7 mW
     - 137.6 mW

Worst paths at sign-off (``flow/worst_paths.py``), at the binding corners:

.. code-block:: text

   func   ss_100C_1v60   setup      0.716  dp_best.add_total[84]_reg/D  (dp_best.cost_index[11]_reg/Q)
   func   ss_100C_1v60   setup      0.727  dp_best.add_total[79]_reg/D  (dp_best.cost_index[11]_reg/Q)
   func   ss_100C_1v60   setup      0.733  dp_best.add_total[83]_reg/D  (dp_best.cost_index[11]_reg/Q)
   func   ss_100C_1v60   hold      -0.069  axis_in.beat_data[8]_reg/SCD  (scan_in[6])
   func   ss_100C_1v60   hold       0.192  dp_best.entry[11].value[23]_reg/SCD  (dp_best.entry[8].value[23]_reg/Q)
   func   ss_100C_1v60   hold       0.198  dp_best.entry[7].value[25]_reg/SCD  (dp_best.token_column[7]_reg/Q)
   func   ff_n40C_1v95   hold      -0.049  axis_in.beat_data[8]_reg/SCD  (scan_in[6])
   func   ff_n40C_1v95   hold       0.005  dp_best.entry[15].value[25]_reg/SCD  (dp_best.entry[2].value[25]_reg/Q)
   func   ff_n40C_1v95   hold       0.010  dp_best.entry[13].value[21]_reg/SCD  (dp_best.entry[18].value[22]_reg/Q)
   shift  ss_100C_1v60   setup     15.020  merge.ungrouped_count[20]_reg/D  (rst_core_n)
   shift  ss_100C_1v60   setup     15.041  merge.ungrouped_count[18]_reg/D  (rst_core_n)
   shift  ss_100C_1v60   setup     15.181  merge.ungrouped_count[25]_reg/D  (rst_core_n)
   shift  ss_100C_1v60   hold      -0.069  axis_in.beat_data[8]_reg/SCD  (scan_in[6])
   shift  ff_n40C_1v95   hold      -0.049  axis_in.beat_data[8]_reg/SCD  (scan_in[6])

Cause of the remaining hold miss
--------------------------------

Chain 6 starts at ``axis_in.beat_data[8]_reg``, a port register whose clock arrives 0.48 ns after the mean at ss, and ``scan_in[6]`` is timed from the mean arrival with no minimum input delay.
The tree step's hold repair, on placement estimates, left the path with its 30 ps margin; after extraction the capture clock came later still.
The production stepping's ECO repairs hold on the extracted database and is expected to take this endpoint with it; for the base, a hold repair on the extracted database before the views are written, or a chain start on an early-clocked flop, would close it.
