Seventeenth make signoff: release 1.1 from one commit (58ebccc), SIGNOFF PASS stx and stx_eco
==============================================================================================

``make signoff`` of 58ebccc ran in a fresh clone with an empty build folder, eight threads, on 2026-12-27 from 19:33:08 to 21:47:59 (2 h 15 min), and exited 0.
It built every stage from synthesis to the ECO, wrote the views of both databases, and ran ``signoff run --record`` on both configurations with the project's own checks, the base's branch beside the production stepping's.
``signoff run --release`` then ran on both configurations in the same clone from 21:48 to 22:20, side by side, each with its own output folder; its record check compared the figures with the runs/signoff.csv that the run had just written.
runs/signoff.csv is this run's ``--record``.

58ebccc's flow is that of 40319b9 with the release views committed and a ``[[rebuilt]]`` entry for each.
Its databases are byte-identical (md5) to the sixteenth run's (runs/release_sixteenth.rst) from synthesis to the ECO: 1_synth.v, every .odb from 2_floorplan.odb to final.odb, final.v, eco/eco_shift.odb, eco/eco.odb, and the LEF and Liberty views of both databases. Its final.gds equals the sixteenth run's record by record apart from the GDS date stamps (compared by hand with a short script), its SPEF files differ only in the ``*DATE`` line, and its runs/signoff.csv and ECO change table are identical to that run's.
The views committed in 58ebccc are therefore the ones that this run builds, and the sign-off's rebuilt check judged them so.

**Verdicts:**

- ``SIGNOFF PASS stx: 30 passed; not applicable: frozen, levels, faults, record``
- ``SIGNOFF PASS stx_eco: 31 passed; not applicable: levels, faults, record``
- ``signoff run --release``: ``SIGNOFF PASS stx: 31 passed; not applicable: frozen, levels, faults``
- ``signoff run --release``: ``SIGNOFF PASS stx_eco: 32 passed; not applicable: levels, faults``

Stages (``build/stx/logs/times.txt``)
-------------------------------------

.. code-block:: text

   kit 1 s, synth 53 s, floorplan 8 s, pdn 15 s, global_place 237 s, place 580 s, scan 184 s,
   cts 472 s, route_global 856 s, route 2133 s, route_hold 423 s, finish 133 s, views 106 s,
   eco 774 s, eco_changes 6 s, eco_views 109 s, eco_scan_sim 190 s, scan_sim 205 s
   signoff (stx) 21:00 to 21:30, signoff (stx_eco) 21:19 to 21:48, side by side with the base branch

Global routing handed over to a full route three times, once when an antenna repair and twice when a legalization stopped in its incremental route (GRT-0232), the last of them after the repeated hold repair, and ended with at most two congested gcells (``route_congestion_fresh.rpt``), which detailed routing cleared.
``route_hold`` put in 4 hold buffers and routed 12 nets again; finish filled the same pin notch as earlier runs (``router markers: 2, filled as pin notches: 2 on 1 nets, left: 0``).

Sign-off figures against release 1.0
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 stx (thirteenth run)
     - 1.1 stx
     - 1.0 stx_eco
     - 1.1 stx_eco
   * - sign-off checks passed
     - 29
     - 30 (rebuilt now judged)
     - 30
     - 31
   * - setup at ss
     - +0.340 ns (axis_out.frame_count[13]_reg/D from m_axis_tready)
     - +0.177 ns (dp_best.add_total[82]_reg/D from dp_best.cost_index[11]_reg)
     - +0.339 ns
     - +0.173 ns
   * - hold at ss, tt, ff
     - +0.226, +0.114, +0.050 ns
     - +0.094, +0.064, +0.052 ns
     - +0.213, +0.092, +0.034 ns (60 ps)
     - +0.066, +0.036, +0.029 ns (60 ps)
   * - clock pin slew at tt
     - 116.6 ps
     - 123.6 ps
     - 116.9 ps
     - 123.6 ps
   * - clk_core mean latency at ss
     - 4.187 ns
     - 4.300 ns
     - frozen
     - 4.301 ns
   * - port-register skew at ss, clk_core
     - 0.269 ns (limit 0.5)
     - 0.426 ns
     - 0.270 ns
     - 0.427 ns
   * - worst transition at ss
     - 0.857 ns (limit 1.5)
     - 0.749 ns
     - 0.792 ns (limit 1.0)
     - 0.749 ns, 0 pins over
   * - standard cells (no taps or fill)
     - 86,828
     - 88,569 (867 spare cells)
     - 86,828 + 53 added, 83 resized
     - 88,569 + 14 added, 86 resized, 24 moved
   * - cell area
     - 703,572 um2
     - 718,995 um2
     - 704,424 um2
     - 719,554 um2
   * - wire length
     - 3.545 m
     - 3.607 m
     - 3.546 m
     - 3.607 m
   * - power (tt, workload)
     - 138.5 mW
     - 139.9 mW
     - 138.6 mW
     - 139.9 mW
   * - static IR drop
     - 0.034 %
     - 0.034 %
     - 0.034 %
     - 0.034 %
   * - routing, DRC, LVS
     - 0 violations on 82,208 nets; 236 rules; LVS 12 of 12
     - 0 violations, 0 of 82,860 nets open; 236 rules; LVS 12 of 12 (624,222 instances, 84,960 nets)
     - 0 violations on 82,233 nets; 236 rules; LVS 12 of 12
     - 0 violations, 0 of 82,874 nets open; 236 rules; LVS 12 of 12
   * - excepted endpoints
     - 54
     - 4
     - 54
     - 4
   * - ECO share
     - 
     - 
     - 136 instances, eco_changed_pct 0.166 %; hold buffers 0.65 %
     - eco_changed_pct 0.140 % (flow count 111 instances, 0.13 %); hold buffers 0.77 %; 0 of 867 spare cells changed
   * - farthest first cell from its pin
     - 2,291 um (irq), 155 ports over 50 um
     - 43.3 um (scan_in[1]), median 25.5 um over 229 ports
     - as stx
     - 43.3 um

Worst paths
-----------

Three worst setup and hold paths of each mode and corner (``flow/worst_paths.py build/signoff/stx/timing``):

.. code-block:: text

   mode   corner         check   slack ns  endpoint  (startpoint)
   func   ff_n40C_1v95   setup      4.896  merge.list[1].sram.read_data[11]_reg/D  (merge.list[1].sram.macro/dout0[11])
   func   ff_n40C_1v95   setup      4.914  merge.list[0].sram.read_data[4]_reg/D  (merge.list[0].sram.macro/dout0[4])
   func   ff_n40C_1v95   setup      4.922  merge.list[0].sram.read_data[2]_reg/D  (merge.list[0].sram.macro/dout0[2])
   func   ff_n40C_1v95   hold       0.052  dp_best.entry[15].value[26]_reg/SCD  (dp_best.entry[13].value[26]_reg/Q)
   func   ff_n40C_1v95   hold       0.052  dp_best.entry[9].value[28]_reg/SCD  (dp_best.best_length[3]_reg/Q)
   func   ff_n40C_1v95   hold       0.054  dp_best.entry[23].value[4]_reg/SCD  (dp_best.lane[2].lane.tag_index[3][0]_reg/Q)
   func   ss_100C_1v60   setup      0.177  dp_best.add_total[82]_reg/D  (dp_best.cost_index[11]_reg/Q)
   func   ss_100C_1v60   setup      0.346  dp_best.add_total[81]_reg/D  (dp_best.cost_index[11]_reg/Q)
   func   ss_100C_1v60   setup      0.544  dp_best.add_total[80]_reg/D  (dp_best.cost_index[11]_reg/Q)
   func   ss_100C_1v60   hold       0.094  dp_best.entry[10].value[28]_reg/D  (dp_best.best_total[28]_reg/Q)
   func   ss_100C_1v60   hold       0.113  dp_best.entry[0].value[28]_reg/D  (dp_best.best_total[28]_reg/Q)
   func   ss_100C_1v60   hold       0.123  dp_best.entry[9].value[28]_reg/SCD  (dp_best.best_length[3]_reg/Q)
   func   tt_025C_1v80   setup      4.038  axis_out.object_storage[0][19]_reg/D  (m_axis_tready)
   func   tt_025C_1v80   setup      4.042  axis_out.object_storage[0][6]_reg/D  (m_axis_tready)
   func   tt_025C_1v80   setup      4.051  axis_out.frame_count[6]_reg/D  (m_axis_tready)
   func   tt_025C_1v80   hold       0.064  dp_best.entry[9].value[28]_reg/SCD  (dp_best.best_length[3]_reg/Q)
   func   tt_025C_1v80   hold       0.073  dp_best.entry[10].value[28]_reg/D  (dp_best.best_total[28]_reg/Q)
   func   tt_025C_1v80   hold       0.084  dp_best.entry[0].value[28]_reg/D  (dp_best.best_total[28]_reg/Q)
   shift  ff_n40C_1v95   setup     18.566  merge.list[1].sram.read_data[11]_reg/D  (merge.list[1].sram.macro/dout0[11])
   shift  ff_n40C_1v95   setup     18.584  merge.list[0].sram.read_data[4]_reg/D  (merge.list[0].sram.macro/dout0[4])
   shift  ff_n40C_1v95   setup     18.592  merge.list[0].sram.read_data[2]_reg/D  (merge.list[0].sram.macro/dout0[2])
   shift  ff_n40C_1v95   hold       0.052  dp_best.entry[15].value[26]_reg/SCD  (dp_best.entry[13].value[26]_reg/Q)
   shift  ff_n40C_1v95   hold       0.052  dp_best.entry[9].value[28]_reg/SCD  (dp_best.best_length[3]_reg/Q)
   shift  ff_n40C_1v95   hold       0.054  dp_best.entry[23].value[4]_reg/SCD  (dp_best.lane[2].lane.tag_index[3][0]_reg/Q)
   shift  ss_100C_1v60   setup     15.251  merge.parent_low.read_pending_reg/D  (rst_core_n)
   shift  ss_100C_1v60   setup     15.265  merge.parent_high.read_pending_reg/D  (rst_core_n)
   shift  ss_100C_1v60   setup     15.331  merge.in_use[183]_reg/D  (rst_core_n)
   shift  ss_100C_1v60   hold       0.094  dp_best.entry[10].value[28]_reg/D  (dp_best.best_total[28]_reg/Q)
   shift  ss_100C_1v60   hold       0.113  dp_best.entry[0].value[28]_reg/D  (dp_best.best_total[28]_reg/Q)
   shift  ss_100C_1v60   hold       0.123  dp_best.entry[9].value[28]_reg/SCD  (dp_best.best_length[3]_reg/Q)
   shift  tt_025C_1v80   setup     18.209  merge.list[1].sram.read_data[11]_reg/D  (merge.list[1].sram.macro/dout0[11])
   shift  tt_025C_1v80   setup     18.249  merge.list[0].sram.read_data[0]_reg/D  (merge.list[0].sram.macro/dout0[0])
   shift  tt_025C_1v80   setup     18.253  merge.list[0].sram.read_data[4]_reg/D  (merge.list[0].sram.macro/dout0[4])
   shift  tt_025C_1v80   hold       0.064  dp_best.entry[9].value[28]_reg/SCD  (dp_best.best_length[3]_reg/Q)
   shift  tt_025C_1v80   hold       0.073  dp_best.entry[10].value[28]_reg/D  (dp_best.best_total[28]_reg/Q)
   shift  tt_025C_1v80   hold       0.084  dp_best.entry[0].value[28]_reg/D  (dp_best.best_total[28]_reg/Q)

The production stepping's, likewise (``flow/worst_paths.py build/stx/eco/signoff/timing``):

.. code-block:: text

   mode   corner         check   slack ns  endpoint  (startpoint)
   func   ff_n40C_1v95   setup      4.895  merge.list[1].sram.read_data[11]_reg/D  (merge.list[1].sram.macro/dout0[11])
   func   ff_n40C_1v95   setup      4.915  merge.list[0].sram.read_data[4]_reg/D  (merge.list[0].sram.macro/dout0[4])
   func   ff_n40C_1v95   setup      4.922  merge.list[0].sram.read_data[2]_reg/D  (merge.list[0].sram.macro/dout0[2])
   func   ff_n40C_1v95   hold       0.029  dp_best.entry[15].value[26]_reg/SCD  (dp_best.entry[13].value[26]_reg/Q)
   func   ff_n40C_1v95   hold       0.029  dp_best.entry[9].value[28]_reg/SCD  (dp_best.best_length[3]_reg/Q)
   func   ff_n40C_1v95   hold       0.033  dp_best.entry[10].value[28]_reg/D  (dp_best.best_total[28]_reg/Q)
   func   ss_100C_1v60   setup      0.173  dp_best.add_total[82]_reg/D  (dp_best.cost_index[11]_reg/Q)
   func   ss_100C_1v60   setup      0.343  dp_best.add_total[81]_reg/D  (dp_best.cost_index[11]_reg/Q)
   func   ss_100C_1v60   setup      0.572  dp_best.add_total[80]_reg/D  (dp_best.cost_index[11]_reg/Q)
   func   ss_100C_1v60   hold       0.066  dp_best.entry[10].value[28]_reg/D  (dp_best.best_total[28]_reg/Q)
   func   ss_100C_1v60   hold       0.087  dp_best.entry[9].value[28]_reg/SCD  (dp_best.best_length[3]_reg/Q)
   func   ss_100C_1v60   hold       0.092  dp_best.entry[0].value[28]_reg/D  (dp_best.best_total[28]_reg/Q)
   func   tt_025C_1v80   setup      4.029  axis_out.object_storage[0][19]_reg/D  (m_axis_tready)
   func   tt_025C_1v80   setup      4.032  axis_out.object_storage[0][6]_reg/D  (m_axis_tready)
   func   tt_025C_1v80   setup      4.043  axis_out.object_storage[0][17]_reg/D  (m_axis_tready)
   func   tt_025C_1v80   hold       0.036  dp_best.entry[9].value[28]_reg/SCD  (dp_best.best_length[3]_reg/Q)
   func   tt_025C_1v80   hold       0.048  dp_best.entry[10].value[28]_reg/D  (dp_best.best_total[28]_reg/Q)
   func   tt_025C_1v80   hold       0.063  dp_best.entry[0].value[28]_reg/D  (dp_best.best_total[28]_reg/Q)
   shift  ff_n40C_1v95   setup     18.565  merge.list[1].sram.read_data[11]_reg/D  (merge.list[1].sram.macro/dout0[11])
   shift  ff_n40C_1v95   setup     18.585  merge.list[0].sram.read_data[4]_reg/D  (merge.list[0].sram.macro/dout0[4])
   shift  ff_n40C_1v95   setup     18.592  merge.list[0].sram.read_data[2]_reg/D  (merge.list[0].sram.macro/dout0[2])
   shift  ff_n40C_1v95   hold       0.029  dp_best.entry[15].value[26]_reg/SCD  (dp_best.entry[13].value[26]_reg/Q)
   shift  ff_n40C_1v95   hold       0.029  dp_best.entry[9].value[28]_reg/SCD  (dp_best.best_length[3]_reg/Q)
   shift  ff_n40C_1v95   hold       0.033  dp_best.entry[10].value[28]_reg/D  (dp_best.best_total[28]_reg/Q)
   shift  ss_100C_1v60   setup     15.255  merge.parent_low.read_pending_reg/D  (rst_core_n)
   shift  ss_100C_1v60   setup     15.269  merge.parent_high.read_pending_reg/D  (rst_core_n)
   shift  ss_100C_1v60   setup     15.334  merge.in_use[183]_reg/D  (rst_core_n)
   shift  ss_100C_1v60   hold       0.066  dp_best.entry[10].value[28]_reg/D  (dp_best.best_total[28]_reg/Q)
   shift  ss_100C_1v60   hold       0.087  dp_best.entry[9].value[28]_reg/SCD  (dp_best.best_length[3]_reg/Q)
   shift  ss_100C_1v60   hold       0.092  dp_best.entry[0].value[28]_reg/D  (dp_best.best_total[28]_reg/Q)
   shift  tt_025C_1v80   setup     18.207  merge.list[1].sram.read_data[11]_reg/D  (merge.list[1].sram.macro/dout0[11])
   shift  tt_025C_1v80   setup     18.249  merge.list[0].sram.read_data[0]_reg/D  (merge.list[0].sram.macro/dout0[0])
   shift  tt_025C_1v80   setup     18.255  merge.list[0].sram.read_data[4]_reg/D  (merge.list[0].sram.macro/dout0[4])
   shift  tt_025C_1v80   hold       0.036  dp_best.entry[9].value[28]_reg/SCD  (dp_best.best_length[3]_reg/Q)
   shift  tt_025C_1v80   hold       0.048  dp_best.entry[10].value[28]_reg/D  (dp_best.best_total[28]_reg/Q)
   shift  tt_025C_1v80   hold       0.063  dp_best.entry[0].value[28]_reg/D  (dp_best.best_total[28]_reg/Q)

Spare cells
-----------

``build/stx/reports/spares.txt`` (written by flow/spares.tcl on the global placement):

.. code-block:: text

   Spare cells by unit, written by flow/spares.tcl on the global placement
   movable cells 627996 um2, cluster 17 cells 123.9 um2, 51 clusters
   unit         cells   area um2 clusters  spares spare um2      %  clock
   axis_in       1589      15439        1      17     123.9   0.80  clk_core
   prefix        4023      30319        3      51     371.6   1.23  clk_core
   window        4699      78017        7     119     867.1   1.11  clk_core
   dp_best      32124     224732       19     323    2353.5   1.05  clk_core
   backtrack     9762      62014        5      85     619.3   1.00  clk_core
   merge         8195      70571        6     102     743.2   1.05  clk_core
   objacc        6048      40316        3      51     371.6   0.92  clk_core
   axis_out      7921      73139        6     102     743.2   1.02  clk_core
   regs          1486      12580        1      17     123.9   0.98  clk_ctrl
   total                  627996       51     867    6317.3   1.01  of all movable cells
   

The floorplan check on the final database finds ``51 of 51 clusters, 102 flops (102 stitched), 561 open outputs``, and the ECO's change table shows no spare cell changed (``spare cells changed 0 of 867``).
The clusters are ringed in the layout picture.

.. image:: release_seventeenth.png

The project's own checks (run by the make target)
-------------------------------------------------

- Scan shift simulation on the final netlist: ``scan_shift: PASS, all eight chains flush`` (205 s; chains of 1,556 to 1,557 flops on clk_core and 252 on clk_ctrl, spare flops included).
- Four-state reset check: ``PASS: control outputs known from the third edge after reset, ID 0x53540003``.
- Floorplan check on the final database: ``floorplan check: all passed``, 45.09 % routed, keep-out 527.6 x 527.7 um (4.00 %) with no cells and no met1 to met3 shapes, 233 of 233 pins, 9 macros, 11,150 scan flops stitched into 8 chains, ``51 of 51 clusters, 102 flops (102 stitched)``.
- LEF checks: ``check_lef: build/stx/views/stx.lef matches build/stx/final.odb`` and the same for the ECO's abstract and database.
- Pin checks: every one of the 229 connected ports has its first cell within 43.3 um of its pin (median 25.5 um, limit 50 um), on both databases.
- ECO: ``instances changed 111 of 88569 base standard cells (no taps or fill), 0.13 % (limit 3 %)``, ``hold buffers 5522 um2 of 719554 um2 cell area, 0.77 % (limit 8 %)``, ``spare cells changed 0 of 867``. The change table is runs/eco_changes_tenth.csv (this run's ``build/stx/eco/reports/eco_changes.csv``, written by flow/eco_changes.py).
- Scan shift simulation on the ECO's netlist: ``scan_shift: PASS, all eight chains flush`` (190 s).

``build/stx/signoff.failed`` was not written, and make exited 0.

Hand-off files
--------------

The GDS, netlists and SPEF stay build products. Their checksums in this run (md5):

.. code-block:: text

   0cde607df57e583369c46915106432b5  build/stx/views/stx.gds
   7ae94f77fb0b91fb6f872770a4e0844b  build/stx/views/stx.v
   c14800df32c441a035409d05bf32b801  build/stx/views/stx_slow.spef
   f8cde65e4357428a59dfbd6c9e76fa1f  build/stx/views/stx_fast.spef
   312bd291d05f03e4ade6ea0780a45c9b  build/stx/views/stx_func.sdc
   f94330d24d9be80822a40e01296a9e00  build/stx/views/stx_shift.sdc
   3555080a2e7a42f82de419168dd9e3b3  build/stx/eco/views/stx.gds
   2ef4d301270e22798fd9fcab4389cc24  build/stx/eco/views/stx.v
   b7a0a09602bc3a28a70cf7c9ed299c6f  build/stx/eco/views/stx_slow.spef
   f350d5a46458539300901f666237c3c5  build/stx/eco/views/stx_fast.spef
   990dbbf080b3028c0948babe4cb6ad3c  build/stx/eco/views/stx_func.sdc
   0379af476c123c1da2e12cc022d6599e  build/stx/eco/views/stx_shift.sdc

The GDS and SPEF files carry the time at which they were written (GDS structure dates, the SPEF's ``*DATE`` line), so their checksums change from run to run; the netlists and SDC files of both databases were identical to the sixteenth run's.

The committed views in ``views/`` equal the ones built here, as the sign-off's rebuilt check found (``rebuilt 3 of 3 items passed, on both configurations``).

``make ci`` of 58ebccc in a clean clone with an empty HOME, on five cores beside this run, passed in 1,213 s; CI on its own machine runs after the landing.
