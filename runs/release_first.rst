First whole make signoff
========================

This is the first ``make signoff`` from a clean checkout, on a build folder that started empty (``/var/cache`` on the build machine, eight threads).
It started on commit da4a9f4 and was stopped once global placement had finished, to take the SRAM read buffers of 29ab490.
The folder was then brought to 29ab490 and ``make signoff`` started again, so every stage from detailed placement on ran on 29ab490, and the earlier ones on inputs that 29ab490 leaves unchanged.
It did not reach a verdict. The detailed route had 66 violations after iteration 35 and had stayed between 66 and 74 since iteration 28, so it was stopped during iteration 36, 3 h 14 min after it started, when it could no longer finish with time for the sign-off command in the same session. Finish, the GDS and the sign-off command did not run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synth
     - 88 s
     - 89,860 cells
   * - floorplan, pdn
     - 11 s, 27 s
     - die 3,748.16 x 1,874.08 um, keep-out 530 um square, planned 44.07 % placed and 44.97 % routed
   * - global_place
     - 1,538 s
     - density 0.50
   * - place
     - 526 s
     - 215 SRAM read buffers; WNS +1.793 ns, TNS 0, hold +0.057 ns (ideal clocks); overflow 0; utilization 44.08 %
   * - scan
     - 72 s
     - seven chains of 1,622 or 1,623 flops on clk_core, one of 250 on clk_ctrl
   * - cts
     - 342 s
     - 423 hold buffers; WNS +1.473 ns, hold +0.028 ns at the fast corner
   * - route, global part
     - about 10 min
     - overflow 0; 5,171 diodes; 104 hold buffers; WNS +0.378 ns before repair and +0.906 ns after, hold +0.030 ns at the fast corner; design area 2,924,161 um2
   * - route, detailed part
     - 3 h 14 min, stopped
     - 66 violations after iteration 35, stopped during iteration 36

.. image:: release_place.png
   :alt: Placed layout of the release run: DP west of the keep-out, macros in two rows

The floorplan check on the placed database passed every item (utilization 44.08 % against the placed target of 44.1 %).

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean latency, slow
     - Mean latency, fast
     - Range at the slow corner
     - Skew at the slow corner
   * - clk_core
     - 3.337 ns
     - 1.283 ns
     - 2.904 to 3.831 ns
     - 0.926 ns
   * - clk_ctrl
     - 3.411 ns
     - 1.249 ns
     - 3.233 to 3.589 ns
     - 0.356 ns

The latest clk_core register is an input-stream register (``axis_in.cell_data[6]_reg``, 3.831 ns), 0.49 ns after the mean, which matters for the sign-off check of port registers against the mean arrival.

Global route and repair
-----------------------

Repair at global route now runs with 35 % slew and 20 % capacitance margins, before and after the diodes.
Against the first back end run, the pins over the slew limit fell from 312 to 10 (all on one net, ``backtrack.cell_9242/B`` and the nine diodes on it, 1.57 ns against 1.5 ns, from the last round of diodes after the repair), and the capacitance misses from 45 to one (``dp_best.cell_30827/Y``, 0.15 pF against 0.14 pF).
The SRAM read pins, 22 of which were over their 27.6 fF limit before, have none.

Worst setup paths at global route, slow corner::

    Startpoint: axis_in.frame_object_shift[0]_reg   Endpoint: dp_best.lane[0].lane.object_cost[18]_reg   0.906 slack (MET)
    Startpoint: axis_in.frame_object_shift[0]_reg   Endpoint: dp_best.lane[0].lane.object_cost[17]_reg   0.941 slack (MET)
    Startpoint: m_axis_tready (input port)          Endpoint: axis_out.stixel_head[61]_reg               0.974 slack (MET)

Detailed route
--------------

The router's violation count after each iteration, 0 to 35::

    62156 40118 38230 15378 7881 4597 2995 2231 1936 1725
      875   622   500   375  345  271  271  505  194  171
      135   114   103   102   98  103   92   75   71   71
       71    71    66    74   66   66

Iterations 0 to 3 took 10 to 12 minutes each on eight threads. Later ones took from 10 seconds to 18 minutes, and around iteration 24 the router kept only one core busy (load average 1.1).
Compared with the first detailed route on the earlier placement (67,221, 46,324, 43,802 and 19,087 after iterations 0 to 3), iteration 0 ended 8 % lower and iteration 3 19 % lower.
We did not separate the effects of the lower density, the repair margins and the SRAM read buffers.
The placement picture shows that a density of 0.50 spread the DP only a little, since its wire length holds it in the north-west of its region.

The 66 left after iteration 35 are met1 spacing (55), met1 shorts (10) and one met2 short::

    [INFO DRT-0199]   Number of violations = 66.
    Viol/Layer        met1   met2
    Metal Spacing       55      0
    Short               10      1

The router writes its marker report only at the end, so the stopped run left none.
To see where the violations start, the detailed route was run again from the new ``5_1_grt.odb`` checkpoint of the same database (six threads, stopped after iteration 1 with ``-droute_end_iter 1``).
Iteration 0 gave exactly the release run's 62,156 violations, and the marker report after iteration 1 holds 19,482 markers::

    ('Short', 'met1') 9040
    ('Metal Spacing', 'met1') 7536
    ('Metal Spacing', 'met2') 1574
    ('Short', 'met2') 896

Counted in 500 um squares of the die, 14,929 of them (77 %) lie west of x = 1,000 um and north of y = 500 um, which is the packed DP region in the picture above and about a fifth of the die.
The densest 100 um squares (up to 404 markers) are at x 700 to 900 um and y 1,000 to 1,300 um, the same area where heavier global-route reductions overflowed (runs/route_layers.rst).

Diagnosis and next fix
----------------------

The route is the schedule's bottleneck: over three hours to reach a few dozen stubborn violations, with no checkpoint between global and detailed routing.
The flow now writes ``5_1_grt.odb`` after global routing and repair (``route_global``), so that the detailed route can be run, changed and repeated alone.
The next run should read the router's marker report, find the cells around the remaining violations, and mend them by a scripted repair of those nets on the routed database (rip up, reroute) instead of waiting for the router's last iterations.
The markers put the long tail in the DP's packed region. The DP sits packed in the north of its region while the south-west stays empty, so the next placement should pad the DP's cells (global and detailed placement), which spreads them into that space without changing the cell area, and be judged by the router's first iterations from the global-route checkpoint before a full detailed route is started.

Not run
-------

Finish (final database, netlist, GDS, SPEF), the sign-off command, the scan shift simulation on the final netlist, the floorplan check on the final database, the production-stepping count and the hand-off views did not run on this placement.
