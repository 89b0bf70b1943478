Ninth make signoff: SIGNOFF FAIL on stx by 5 ps of hold (28c8f3d)
===================================================================

``make signoff`` in a fresh clone under /work (so that the lock is compared), eight threads, on 2026-12-26, build folder empty at the start.
It started on 295b192, the first commit whose synthesis keeps every RTL register as a flop of its own under its RTL name, and ran synthesis to the tree stage on it.
Global routing stopped twice (below); each time the fix was committed and the same clone, fast-forwarded to it, was started again with ``make signoff``, which kept the finished stages, whose inputs had not changed, and ran global routing and every later stage on 28c8f3d.

**Verdict: SIGNOFF FAIL stx**: 28 checks pass; slack fails on one hold endpoint at ff in both modes, by 0.005 ns. Not applicable: frozen, rebuilt, levels, faults, record (written, not compared).

Why it was run
--------------

``signoff run signoff/stx.toml --release`` on the eighth run's database failed rtl: its proof ran at 100 conflicts and could not pair the registers that synthesis had merged (prefix.sky into prefix.disparity, the lanes' select_top_* copies into lane 0's) or rebuilt without a name (read registers of axis_out's and dp_best's arrays), and 1,189 registers went unproved.
flow/synth.tcl now writes Yosys's synth script out with -keepdc on every opt step, memory -nordff and no fsm pass (295b192).
On this run's final database ``signoff run signoff/stx.toml --only rtl`` (beside the run, load about 10) passed in 493 s with 323 of 33,750 compare points on random cycles; its points list has no netlist flop without a partner, and only three RTL bits that nothing reads (backtrack.flow_product_low[1..3]) have none; the release bars themselves were not run on this database, because it fails hold.

Global routing
--------------

- First start (295b192): global routing sent one SRAM read stub, merge.parent_low.macro/dout0[3] to its kept buffer 9 um away, 172 um round the macro edge while removing overflow (0 overflow left; 32 fF on the dout pin at global route), and the first repair_design stopped on it (RSZ-3006: the kept buffer bars a buffer in front of it). 4571f22 keeps the 215 stubs out of the repairs (dont_touch) and gives a detoured stub a direct guide box after the last global routing.
- Second start (4571f22): the first antenna repair put a diode on that stub while it was dont_touch (ODB-0373). 28c8f3d frees the stubs around each antenna repair.
- Third start (28c8f3d): global routing passed (518 s, overflow 0, 122 hold buffers with the 60 ps margin, 3,403 + 59 + 11 + 1 diodes). The stub kept a diode 60 um off, and its guides span 90 x 14 um, within the direct-guide rule's bound for its pins, so no stub was given direct guides; its routed load stayed under the pin's limit (sign-off electrical passes).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synth
     - 58 s
     - 79,195 cells (sign-off synth_cells), 11,048 flops (10,868 before the change), no unnamed flop
   * - global_place
     - 3,259 s
     - CI's make ci ran beside it
   * - place
     - 990 s
     - setup +0.704 ns at ss on estimates (eighth run +0.639)
   * - scan, cts
     - 248 s, 459 s
     - eight chains; after the tree setup +0.255 ns and hold +0.030 ns on estimates
   * - route_global
     - 518 s
     - overflow 0; fast min +0.060 ns after repair
   * - route
     - 3,282 s
     - 0 violations; four antenna rounds on the routed wires
   * - finish
     - 148 s
     - extracted setup +0.519 ns, hold -0.005 ns at ff; stepping estimate 7 instances (0.01 %); hold buffers 371 (0.53 % of cell area)
   * - signoff
     - 2,733 s (longest check, drc)
     - SIGNOFF FAIL (slack: hold)

Sign-off figures (``build/signoff/stx/report.json`` of the run)
--------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Eighth run (7e060ab)
     - This run (28c8f3d)
   * - setup at ss
     - +0.603 ns
     - +0.544 ns
   * - hold, worst of both modes
     - +0.031 ns (ff), +0.100 (tt), +0.319 (ss)
     - -0.005 ns (ff), +0.020 (tt), +0.038 (ss): dp_best.token_spare[15]_reg/Q to dp_best.entry[7].value[19]_reg/SCD, one endpoint
   * - clock pin slew at tt
     - 128.4 ps
     - 124.7 ps
   * - port-register skew, clock skew
     - 0.416 ns, 0.710 ns
     - 0.460 ns, 0.936 ns
   * - mean latency at ss (clk_core, clk_ctrl)
     - 4.069 ns, 4.259 ns
     - 4.130 ns, 4.209 ns
   * - registers, placed cells, cell area
     - 10,868, 86,649, 696,848 um2
     - 11,048, 86,496, 702,960 um2
   * - power, IR drop
     - 137.7 mW, 0.034 %
     - 139.3 mW, 0.034 %
   * - rtl
     - passes; 351 of 33,832 points on random cycles
     - passes; 323 of 33,750 points on random cycles
   * - coverage, mutants
     - 98.2 / 96.6 %, 30 of 30 and 16 of 20
     - the same

Cause of the hold miss and its fix
----------------------------------

The failing endpoint is a scan path straight from one flop's Q to the next flop's SCD, with 263 ps of clock skew between the two at ff.
Hold repair at global route ran with a 60 ps margin and left +0.060 ns at ff on estimates; the extracted database read 65 ps less.
The eighth run lost 30 ps between the same two points, so a1f720a repairs hold at global route with a 100 ps margin.

Worst paths at sign-off (``flow/worst_paths.py``), func mode:

.. code-block:: text

   func   ss_100C_1v60   setup      0.544  axis_out.stixel_head[62]_reg/D  (m_axis_tready)
   func   ss_100C_1v60   setup      0.574  axis_out.stixel_head[39]_reg/D  (m_axis_tready)
   func   ss_100C_1v60   setup      0.598  axis_out.stixel_head[44]_reg/D  (m_axis_tready)
   func   ff_n40C_1v95   hold      -0.005  dp_best.entry[7].value[19]_reg/SCD  (dp_best.token_spare[15]_reg/Q)
   func   ff_n40C_1v95   hold       0.005  dp_best.entry[2].value[17]_reg/SCD  (dp_best.token_spare[26]_reg/Q)
   func   ff_n40C_1v95   hold       0.007  dp_best.add_total[29]_reg/D  (dp_best.cost_value[21]_reg/Q)
   func   tt_025C_1v80   hold       0.020  dp_best.entry[7].value[19]_reg/SCD  (dp_best.token_spare[15]_reg/Q)
   func   tt_025C_1v80   hold       0.041  dp_best.entry[2].value[17]_reg/SCD  (dp_best.token_spare[26]_reg/Q)
   func   tt_025C_1v80   hold       0.042  dp_best.add_total[29]_reg/D  (dp_best.cost_value[21]_reg/Q)

Shift mode has the same three hold paths with the same slack at each corner; its worst setup is +14.586 ns at ss (rst_core_n to merge.ungrouped_count[3]_reg/D).

The production stepping's ECO on this database
----------------------------------------------

``make eco`` (1,643 s), ``make eco_changes`` and ``make eco_views`` ran in the same ``make signoff``, then ``signoff run signoff/stx_eco.toml --record``.

**Verdict: SIGNOFF FAIL stx_eco**: 29 checks pass (frozen 8 of 8, rtl, equiv, DRC, LVS, slack with 60 ps among them); electrical fails on 11 pins over 1.0 ns at ss in both modes, worst axis_out.cell_4939/A1 at 1.278 ns.

- Changes (flow/eco_changes.py; ``runs/eco_changes_fourth.csv``, written by that script from the two databases): 62 cells added, 85 resized, none removed or moved, 147 of 86,496 (0.17 %, limit 3 %); sign-off's own count 0.200 % (45 added, 85 resized, 43 moved). Hold buffers 4,006 um2, 0.57 % of cell area (limit 8 %).
- The ECO's own timing (build/stx/eco/reports/eco_figures.txt): func hold at ff from +0.019 to +0.030 ns, shift hold at ff from -0.025 to +0.030 ns with 60 ps; setup at ss +0.519 before, +0.655 ns after; 11 pins over 1.0 ns before and after.
- Sign-off: setup +0.682 ns at ss; hold +0.030 ns (ff), +0.086 (tt), +0.226 (ss) in both modes with 60 ps; clock pin slew 124.7 ps at tt; power 139.3 mW.
- The 11 pins are the ten loads and the output of axis_out.cell_7 (clkbuf_1). The net carries merge's stixel_record[63], which a conb_1 ties low in merge, through axis_out.cell_6 into ten gates; synthesis maps each unit apart and could not fold the constant away in axis_out, and repair_design passes over a constant net, in the base flow and in the ECO alike. signoff/pending lists it. Not fixed in this session.
