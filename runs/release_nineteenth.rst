Nineteenth make signoff: release 1.2 from one commit (7b42893), SIGNOFF PASS stx and stx_eco
============================================================================================

``make signoff`` of 7b42893 ran in a fresh clone with an empty build folder, eight threads, on 2026-12-28 from 06:47:30 to 09:35:06 (2 h 48 min), and exited 0.
It built every stage from synthesis to the ECO, wrote the views of both databases, and ran ``signoff run --record`` on both configurations with the project's own checks, the base's branch beside the production stepping's.
The first half of it ran beside the eighteenth run's sign-off, and ``make ci`` ran beside it from 08:25 to 08:54.
``signoff run --release`` then ran on both configurations in the same clone, each with its own output folder, the base's from 09:14 to 09:51, once its sign-off had ended, and the stepping's from 09:36 to 10:14, once the stepping's had ended.
runs/signoff.csv is this run's ``--record``.

7b42893 holds the RTL repair of 9f71232 (three faults at the ports, each named by a failing bench test), the bench's three new tests and four-state check of ac4d928, the production stepping's own locked limits (29b8923), and the views that the eighteenth run wrote (runs/release_eighteenth.rst).
Its databases are byte-identical (md5) to the eighteenth run's from global routing to the ECO (5_1_grt.odb, 5_route.odb, final.odb, final.v, eco/eco.odb) and so are its LEF and Liberty views, so the rebuilt check passes on both configurations.

**Verdicts:**

- ``SIGNOFF PASS stx: 30 passed; not applicable: frozen, levels, faults, record``
- ``SIGNOFF PASS stx_eco: 31 passed; not applicable: levels, faults, record``
- ``signoff run --release``: ``SIGNOFF PASS stx: 31 passed; not applicable: frozen, levels, faults``
- ``signoff run --release``: ``SIGNOFF PASS stx_eco: 32 passed; not applicable: levels, faults``

Stages (``build/stx/logs/times.txt``)
-------------------------------------

.. code-block:: text

   kit 0 s, synth 77 s, floorplan 12 s, pdn 24 s, global_place 357 s, place 1140 s, scan 257 s,
   cts 665 s, route_global 657 s, route 2109 s, route_hold 444 s, finish 163 s, views 126 s,
   eco 1080 s, eco_changes 10 s, eco_views 152 s, eco_scan_sim 371 s, scan_sim 418 s

Global routing needed no full-route hand-over (no GRT-0232) and ended without overflow.
Detailed routing left one same-net notch at ``merge.list[1].sram.macro/dout0[13]``, which finish filled (``router markers: 2, filled as pin notches: 2 on 1 nets, left: 0``), and ``route_hold`` put in 5 hold buffers.

Sign-off figures against release 1.1
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 stx (seventeenth run)
     - 1.2 stx
     - 1.1 stx_eco
     - 1.2 stx_eco
   * - sign-off checks passed
     - 30
     - 30
     - 31 (base limits)
     - 31 (own locked limits)
   * - setup at ss
     - +0.177 ns (dp_best.add_total[82]_reg/D from dp_best.cost_index[11]_reg)
     - +0.673 ns (axis_out.stixel_storage[2][52]_reg/D from m_axis_tready)
     - +0.173 ns
     - +0.673 ns
   * - hold at ss, tt, ff
     - +0.094, +0.064, +0.052 ns
     - +0.117, +0.080, +0.052 ns
     - +0.066, +0.036, +0.029 ns (60 ps)
     - +0.090, +0.056, +0.030 ns (60 ps)
   * - clock pin slew at tt
     - 123.6 ps
     - 104.7 ps
     - 123.6 ps
     - 105.1 ps
   * - clk_core mean latency at ss
     - 4.300 ns
     - 4.343 ns
     - 4.301 ns
     - 4.340 ns
   * - port-register skew at ss, clk_core
     - 0.426 ns (limit 0.5)
     - 0.344 ns
     - 0.427 ns
     - 0.341 ns
   * - worst transition at ss
     - 0.749 ns (limit 1.5)
     - 0.703 ns (dp_best.bank[0].memory.macro/addr0[3])
     - 0.749 ns (limit 1.0 in the SDC, 1.5 in the limits)
     - 0.703 ns, 0 pins over (limit 1.0 in both)
   * - standard cells (no taps or fill)
     - 88,569 (867 spare cells)
     - 87,868 (867 spare cells)
     - 88,569 + 14 added, 86 resized, 24 moved
     - 87,868 + 12 added, 86 resized, 37 moved
   * - cell area
     - 718,995 um2
     - 717,317 um2
     - 719,554 um2
     - 717,842 um2
   * - wire length
     - 3.607 m
     - 3.605 m
     - 3.607 m
     - 3.605 m
   * - power (tt, workload)
     - 139.9 mW
     - 139.4 mW
     - 139.9 mW
     - 139.4 mW
   * - static IR drop
     - 0.034 %
     - 0.034 %
     - 0.034 %
     - 0.034 %
   * - routing, DRC, LVS
     - 0 violations; 236 rules; LVS 12 of 12 (624,222 instances, 84,960 nets)
     - 0 violations; 236 rules; LVS 12 of 12 (623,545 instances, 84,905 nets)
     - 0 violations; 236 rules; LVS 12 of 12
     - 0 violations; 236 rules; LVS 12 of 12 (623,533 instances, 84,917 nets)
   * - line and branch coverage
     - 98.2 %, 96.6 %
     - 98.4 %, 96.9 %
     - same RTL
     - same RTL
   * - ECO share
     -
     -
     - eco_changed_pct 0.140 %; hold buffers 0.77 %
     - eco_changed_pct 0.154 % (flow count 101 instances, 0.11 %); hold buffers 0.80 %; 0 of 867 spare cells changed

The worst setup path moved from the DP adder to the output port's budget on ``m_axis_tready``; the DP adder no longer shows among the three worst at ss.
The clk_core tree still spreads widely at ss (3.999 to 5.137 ns over its pins, doc/integration_figures.rst), but the port registers lie closer to the mean than in 1.1.

Worst paths
-----------

Three worst setup and hold paths of each functional corner (``flow/worst_paths.py build/signoff/stx/timing``; shift mode in the same file's output is not repeated here):

.. code-block:: text

   mode   corner         check   slack ns  endpoint  (startpoint)
   func   ff_n40C_1v95   setup      4.897  merge.list[0].sram.read_data[13]_reg/D  (merge.list[0].sram.macro/dout0[13])
   func   ff_n40C_1v95   hold       0.052  dp_best.entry[16].value[18]_reg/SCD  (dp_best.entry[23].value[18]_reg/Q)
   func   ff_n40C_1v95   hold       0.056  regs.irq_status[2]_reg/D  (merge.labels_exhausted_event_reg/Q)
   func   ff_n40C_1v95   hold       0.056  regs.write_data[10]_reg/D  (s_axil_wdata[10])
   func   ss_100C_1v60   setup      0.673  axis_out.stixel_storage[2][52]_reg/D  (m_axis_tready)
   func   ss_100C_1v60   setup      0.684  axis_out.stixel_storage[2][61]_reg/D  (m_axis_tready)
   func   ss_100C_1v60   setup      0.700  axis_out.stixel_storage[2][54]_reg/D  (m_axis_tready)
   func   ss_100C_1v60   hold       0.117  dp_best.entry[11].value[1]_reg/SCD  (dp_best.token_pair_reg/Q)
   func   ss_100C_1v60   hold       0.128  dp_best.entry[10].value[9]_reg/D  (dp_best.best_total[9]_reg/Q)
   func   ss_100C_1v60   hold       0.164  dp_best.entry[11].value[22]_reg/SCD  (dp_best.token_column[2]_reg/Q)
   func   tt_025C_1v80   setup      3.813  axis_out.stixel_storage[2][52]_reg/D  (m_axis_tready)
   func   tt_025C_1v80   hold       0.080  dp_best.entry[11].value[1]_reg/SCD  (dp_best.token_pair_reg/Q)

The production stepping's worst hold paths (``build/stx/eco/signoff/timing``): ``func ff_n40C_1v95 hold 0.030 dp_best.entry[16].value[18]_reg/SCD``, ``func ss_100C_1v60 hold 0.090 dp_best.entry[11].value[1]_reg/SCD``, setup at ss ``0.673 axis_out.stixel_storage[2][52]_reg/D (m_axis_tready)``.

.. image:: release_nineteenth.png

The project's own checks (run by the make target)
-------------------------------------------------

- Scan shift simulation on the final netlist and on the ECO's netlist: ``scan_shift: PASS, all eight chains flush`` (chains of 1,556 to 1,557 flops on clk_core and 252 on clk_ctrl, spare flops included).
- Four-state reset check: ``PASS: control outputs known from the third edge after reset, irq from the first clk_core edge after the control reset, and through a core reset alone, ID 0x53540003``.
- Floorplan check on the final database: ``floorplan check: all passed``, 45.07 % routed, keep-out 527.6 x 527.7 um (4.00 %) with no cells and no met1 to met3 shapes, 233 of 233 pins, 11,150 scan flops stitched into 8 chains, ``51 of 51 clusters, 102 flops (102 stitched), 561 open outputs``.
- LEF checks: ``check_lef: build/stx/views/stx.lef matches build/stx/final.odb`` and the same for the ECO's abstract and database.
- Pin checks: every one of the 229 connected ports has its first cell within 43.3 um of its pin (scan_in[1], median 25.5 um, limit 50 um), on both databases.
- ECO: ``instances changed 101 of 87868 base standard cells (no taps or fill), 0.11 % (limit 3 %)``, ``hold buffers 5751 um2 of 717842 um2 cell area, 0.80 % (limit 8 %)``, ``spare cells changed 0 of 867``. The change table is runs/eco_changes_twelfth.csv (this run's ``build/stx/eco/reports/eco_changes.csv``, written by flow/eco_changes.py).

``build/stx/signoff.failed`` was not written, and make exited 0.

``make mutant_proofs`` of 7b42893 ran on its own the same morning and passed (6 tasks: each proof passes and each negative control fails).
``make ci`` of 7b42893 in a clean clone with an empty HOME, beside this run, passed in 1,721 s.
