Fifteenth run: the release 1.1 flow through global routing
==========================================================

The fifteenth run was ``make signoff`` of 91bbdae in a clean clone with an empty build folder, started on 27 December 2026 at 14:11 with eight threads.
It carries the fixes of the fourteenth run (runs/release_fourteenth.rst): the pin nets are kept from the scan stage on, the output buffers are free, and the clock, scan and test pins get their first cell at the pin.
Global routing stopped five times, four of them in its antenna repair, and each fix was committed, pulled into the clone with its run stopped, and the run started again with ``make signoff``, which redid global routing alone, since no earlier stage's input had changed.

Stages before global routing
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, power grid
     - 81 s, 9 s, 18 s
     - 
   * - global placement
     - 298 s
     - 56 minutes in release 1.0
   * - placement
     - 688 s
     - setup +0.296 ns, hold +0.052 ns (estimate), 51 spare clusters, 867 cells, 6,317 um2 (1.01 %)
   * - scan
     - 198 s
     - 10 scan and test port cells at their pins, 115 output buffers freed, none resized
   * - tree
     - 528 s
     - setup +0.045 ns, hold +0.030 ns at the fast corner, shift-mode hold +0.030 ns

Release 1.0's tree stage ended at +0.512 ns of setup slack.
The worst path is inside the DP (``dp_best.cost_index[11]_reg`` to ``dp_best.add_total[82]_reg``), with 0.56 ns of clock skew against it and a chain of three repair buffers on the index's fanout.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - Where it stopped
     - Fix that followed
   * - 1
     - 91bbdae
     - first antenna repair, after 3,392 diodes: ``[ERROR GRT-0232] Routing congestion too high``, one gcell at ``dp_best.bank[0]``'s read data (``macro_data[1]`` and ``[2]``) one track over, although the first route had no overflow
     - 23dc80d: the first route allows congestion, and the congestion reports are counted and bounded at the end of the stage
   * - 2
     - 23dc80d
     - the same, because the incremental route inside the repair ignores that setting
     - b4916c7: a full route before each antenna repair (a trial on the tree database then passed the first repair, 3,381 and 66 diodes)
   * - 3
     - b4916c7
     - ``[ERROR EST-0104] inconsistent parasitics state`` at the estimate after the first repair
     - 30355fc: a placement estimate first (the only one of three trials that passed)
   * - 4
     - 30355fc
     - second antenna repair, after 422 diodes: GRT-0232
     - 9075460: a repair that stops in its incremental route keeps its diodes and hands over to a full route
   * - 5
     - 9075460
     - the legalization after the last repair_design: GRT-0232 on a gcell that the full route had left one track over
     - c46aaf7: a legalization whose incremental route stops on overflow hands over to a full route in the same way
   * - 6
     - c46aaf7
     - passed in 654 s: 3,381, 66 and 422 diodes, both hand-overs taken, at most 2 congested gcells in any report; setup -0.058 ns at ss and hold +0.019 ns at ff after repair
     - 

After global routing
--------------------

The sixth start went on to the end of the base sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Release 1.0 (thirteenth run)
   * - detailed route
     - 2,167 s, 10 router markers on one same-net met4 notch (net12346), filled at finish; antenna repair on the routed wires 3 rounds, 0 nets left
     - 2,337 s
   * - finish, views
     - 123 s, 100 s; both SDCs read back against the views alone
     - 171 s, 67 s
   * - sign-off stx
     - **SIGNOFF FAIL on slack alone**, 28 checks pass (LVS, DRC, grid, gatesim, rtl, equiv, electrical, clocks, ir, power and the rest)
     - SIGNOFF PASS, 29 checks
   * - setup at ss
     - +0.149 ns (``dp_best.cost_index[11]_reg`` to ``dp_best.add_total[82]_reg``)
     - +0.340 ns
   * - hold
     - -0.106 ns ss, -0.063 ns tt, -0.057 ns ff, both modes
     - +0.226, +0.114, +0.050 ns
   * - power (estimate)
     - 139.87 mW
     - 138.5 mW
   * - excepted endpoints
     - 4
     - 54
   * - floorplan check on the final database
     - all pass: 45.09 % routed, spares 51 of 51 clusters, 102 flops stitched, 561 open outputs
     - 44.86 % routed
   * - LEF check, pin check
     - pass: the abstract matches the database; 0 of 229 connected ports over 50 um, worst 43.3 um, median 25.5 um
     - 14 faults on the stock abstract; 155 ports over 50 um
   * - scan shift simulation, four-state check
     - pass, all eight chains flush; pass
     - pass; pass

The sign-off's hold lines::

   fail hold/func/ss_100C_1v60: -0.10575 ns (at least 0), dp_best.token_column[8]_reg/Q to dp_best.entry[2].value[22]_reg/SCD; 1 of 22535 endpoints miss, by 0.1057 ns in all
   fail hold/func/ff_n40C_1v95: -0.056667 ns (at least 0), dp_best.token_column[8]_reg/Q to dp_best.entry[2].value[22]_reg/SCD; 2 of 22535 endpoints miss, by 0.06285 ns in all

The failing hop is a scan chain's Q to SCD, launched 1.428 ns and captured 1.831 ns after the clock edge at ff, so 0.40 ns of skew stands against it.
Global routing had left +0.019 ns at ff, short of its 100 ps margin, and its hold repair now runs before the second antenna repair and the full route that it brings, which were added in this run.
f2e0f7f repeats the hold repair after the last route of the stage; on this run's global-route database, after a fresh global route, that repair put in 50 hold buffers and reached +0.100 ns at ff with setup unchanged, and it has not been through a whole run.
The clock tree's spread at ss is also wider than 1.0's (3.879 to 4.993 ns over 10,907 pins, against 3.727 to 4.551 ns), which was not traced.

The production stepping's ECO ran on this database beside the sign-off: 118 instances changed (26 added, 92 resized, 0.13 %), hold buffers 0.70 % of the cell area, no pin over 1.0 ns, hold +0.031 ns at ff in func and +0.008 ns in shift mode with 60 ps (its own figures), 0 of 867 spare cells changed. Its LEF and pin checks pass, and the scan shift simulation on its netlist flushes all eight chains. Its sign-off had not ended when the session stopped, so it has no verdict.

The views of this run were not committed as release views, because the flow must change again for hold, and runs/signoff.csv keeps release 1.0's record (this run's --record wrote only its clone's copy).
