Eleventh make signoff: whole run from an empty build folder (023cebc)
=====================================================================

``make signoff`` in a fresh clone under /work (so that the lock is compared), eight threads, on 2026-12-26 from 11:05, build folder empty at the start, one commit from start to end.
A first attempt at 935c173 stopped at the power grid (PDN-0179, below) and was discarded; 023cebc fixes that.
A ``make ci`` in a clean clone ran beside it during synthesis and placement.

This run tries three changes against the tenth run (runs/release_tenth.rst):

- late growth 1.45 points of utilization (3306af4): the tenth run's routed layout was at 45.53 % against the floorplan check's 45.0 % +/- 0.5;
- size-4 drivers on nets that carry a tie cell's constant from one unit into the next (935c173): the ninth run's ECO failed the stepping's 1.0 ns on one such net (axis_out.cell_7, 1.29 ns);
- one more core row (023cebc): with the larger outline the north macros' top edges snapped 5.24 um below the core edge, and pdngen could not fit the met4 straps in that strip (``[ERROR PDN-0179] Unable to repair all channels.``, after six ``PDN-0178 Remaining channel`` warnings at y = 1,837.88 to 1,841.68 um).

**Verdict: SIGNOFF FAIL stx**: 26 checks pass; routing, drc and lvs fail, all three on the same two spots; not applicable: frozen, rebuilt, levels, faults, record (written).
**ECO on it: SIGNOFF FAIL stx_eco**: 26 checks pass; routing, drc and lvs fail on the same two spots; electrical is open (listed in signoff/pending) and misses the stepping's 1.0 ns on one pin, the irq port (1.027 ns at ss).
The make target ran to its end and exited 2 (both sign-off verdicts). runs/signoff.csv holds this run's --record for stx and stx_eco.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synth
     - 91 s
     - 79,195 cells, 11,048 flops (as the tenth run)
   * - floorplan, pdn
     - 10 s, 23 s
     - die 3,731.84 x 1,865.92 um (6.963 mm2), keep-out 980.26 to 1,508.24 um x 669.12 to 1,196.80 um, planned 43.47 % placed and 44.92 % routed; no channel warning
   * - global_place
     - 3,323 s
     - ``make ci`` ran beside it
   * - place
     - 1,204 s
     - setup -0.120 ns at ss on estimates (dp_best.add_total[82]_reg/D from dp_best.cost_index[10]_reg through a four-level repair buffer tree); the tenth run had +0.704 ns here
   * - scan
     - 200 s
     - eight chains (7 x 1,542 to 1,543 flops on clk_core, 250 on clk_ctrl)
   * - cts
     - 576 s
     - setup +0.369 ns, hold +0.030 ns on estimates
   * - route_global
     - 563 s
     - four constant-net drivers resized (axis_out.cell_6, cell_7, cell_159, cell_160 to inv_4 and clkbuf_4); 3,510 + 35 + 2 diodes; 349 + 162 + 6 hold buffers; setup -0.030 ns at ss on estimates after repair (tenth run: -0.061 ns)
   * - route
     - 3,491 s
     - **violations left**: the first pass stopped at its 24-iteration cap with 3, each of the three antenna rounds that followed ended at the cap with more (6, 9, 12), and the reroute of the three nets of the last violations ended with 15 markers on two spots (below)
   * - finish
     - 157 s
     - extracted setup +0.075 ns at ss, hold +0.034 ns at ff; stepping estimate 1 instance (one pin over 1.0 ns, against 11 in the tenth run); hold buffers 517, 0.73 % of cell area
   * - signoff
     - about 2,450 s (longest check, drc)
     - SIGNOFF FAIL stx

The two spots
-------------

Both sign-off and the router's last report (``route_drc.rpt``) name them:

.. code-block:: text

   FAIL  routing      4 of 7 items passed, 1584 s
           fail rules/Metal_Spacing/met4: 2 in .../routing/violations.txt: net10888 at 2217.725 1426.505 um, net10888 at 2217.810 1426.505 um
           fail rules/Short/met4: 1 in .../routing/violations.txt: prof_write_data[2] and vssd1 at 983.710 817.700 um
   FAIL  lvs          11 of 12 items passed, 1319 s
           fail shorts: 1 shorts: vssd1 [axis_in.bank_reg/VNB (998.89, 575.28)] with prof_write_data[2] [place10157/A (977.96, 820.08)]
   FAIL  drc          3 of 4 items passed, 2450 s
           fail rule/m4.2: 1 of 'm4.2 : min. m4 spacing : 0.3um' at (2217.60, 1426.51) in stx

- prof_write_data[2] and vssd1, met4, inside the keep-out's west edge. The net runs from regs.prof_write_data[2]_reg (north of the keep-out) to the repair buffer place10157 at x = 977.04 um, just west of it. Its global-route guide runs on met4 in the routing cell column 979.80 to 986.70 um, which the keep-out (from 980.26 um) covers but for 0.46 um, and steps down to met3 at y = 817.7 um to reach the buffer. Global routing charges nothing for the change of layer, and the met3 edge from that column to the one west of it has capacity because the keep-out covers it only in part; the detailed router has no met3 inside the keep-out, so it jogged on met4 from x = 985.78 to 979.34 um, across the vssd1 strap at 982.91 to 984.51 um. A global route of this run's tree database (``4_cts.odb``) showed 20 such steps from met4 to met1-met3 in routing cells centred inside the keep-out, at both edges; a met4 region adjustment of the edge columns changed none of them, met1/met3 adjustments across the edges left congestion at the east edge (GRT-0116), and a met4 obstruction over the first column whose centre lies inside the keep-out, at each edge, left none and routed without congestion. Fix: d5087e7 (flow/keepout_edges.tcl, before the first global route).
- net10888, met4 spacing at merge.list[1].sram.macro's dout0[15]: the SRAM read stub to sram_read_buffer_10888. The wire steps 0.17 um sideways on met4 just below the macro's edge to reach the pin. The wider core moved the whole north row by 59 sites, half a met4 pitch, against the tenth run, where every macro but parents high lay with its west edge on a met4 track and the stubs routed cleanly. Fix: 0f0ad18 puts every macro's west edge on a met4 track.

Neither fix has been through a whole run yet.

Check of both fixes up to global routing (d5087e7): ``make route_global`` in a scratch clone, from the global placement of the ``make ci`` run on d5087e7 (the same stage with the same inputs), eight threads, on 2026-12-26 from 15:24. Placement: setup +0.954 ns at ss on estimates (this run: -0.120 ns). Tree: 189 + 4 hold buffers. Global routing: the two met4 obstructions (979.80 to 986.70 um and 1,504.20 to 1,511.10 um, over the keep-out's height), overflow 0 after the extra iterations, four constant-net drivers resized, 3,700 + 115 + 12 + 1 + 1 + 15 diodes, one hold buffer; after repair, setup +0.001 ns at ss and hold +0.093 ns at ff on estimates; and in the saved database no guide steps from met4 to met1-met3 in a routing cell centred inside the keep-out (this run's tree database: 20). Detailed routing, sign-off and the ECO were not run on it.

Sign-off figures (``build/signoff/stx/report.json`` of the run)
--------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tenth run (a1f720a)
     - This run (023cebc)
   * - setup at ss
     - +0.505 ns
     - +0.075 ns
   * - hold, worst of both modes
     - +0.040 ns (ff), +0.077 (tt), +0.166 (ss)
     - +0.034 ns (ff), +0.074 (tt), +0.159 (ss)
   * - clock pin slew at tt
     - 127.3 ps
     - 118.0 ps (limit 150)
   * - port-register skew, clock skew
     - 0.458 ns, 0.910 ns
     - 0.226 ns (limit 0.5; 0.202 in func), 0.786 ns
   * - mean latency at ss (clk_core, clk_ctrl)
     - 4.132 ns, 4.224 ns
     - 4.138 ns, 4.381 ns
   * - worst transition at ss (electrical)
     - 1.29 ns (axis_out's constant net; passes 1.5)
     - 0.681 ns (prefix.profile.macro/wmask0[2])
   * - standard cells without taps and fill (flow count after finish), cell area, die
     - 86,689, 704,615 um2, 6.862 mm2
     - 86,506, 704,030 um2, 6.963 mm2
   * - power, IR drop
     - 139.4 mW, 0.034 %
     - 139.0 mW, 0.034 % (0.614 mV)
   * - DRC, LVS, routing
     - clean
     - **one met4 short and one met4 spacing violation (above)**; antennas clean; 0 opens
   * - rtl, equiv, gatesim, coverage, mutants
     - pass
     - pass (coverage 98.2 / 96.6 %, mutants 30 of 30 and 16 of 20)

Worst paths at sign-off (``flow/worst_paths.py``):

.. code-block:: text

   func   ss_100C_1v60   setup      0.075  dp_best.add_total[25]_reg/D  (dp_best.cost_index[0]_reg/Q)
   func   ss_100C_1v60   setup      0.170  dp_best.add_total[24]_reg/D  (dp_best.cost_index[0]_reg/Q)
   func   ss_100C_1v60   setup      0.483  axis_out.frame_count[11]_reg/D  (m_axis_tready)
   func   ff_n40C_1v95   hold       0.034  dp_best.entry[15].value[12]_reg/SCD  (dp_best.token_spare[10]_reg/Q)
   func   ff_n40C_1v95   hold       0.046  dp_best.entry[15].value[23]_reg/SCD  (dp_best.token_column[4]_reg/Q)
   func   ff_n40C_1v95   hold       0.048  dp_best.entry[15].value[15]_reg/SCD  (dp_best.token_spare[6]_reg/Q)
   func   tt_025C_1v80   hold       0.074  dp_best.entry[15].value[12]_reg/SCD  (dp_best.token_spare[10]_reg/Q)
   func   tt_025C_1v80   hold       0.092  dp_best.entry[15].value[23]_reg/SCD  (dp_best.token_column[4]_reg/Q)
   func   tt_025C_1v80   hold       0.096  dp_best.entry[15].value[15]_reg/SCD  (dp_best.token_spare[6]_reg/Q)
   shift  ss_100C_1v60   setup     15.494  merge.in_use[100]_reg/D  (rst_core_n)
   shift  ss_100C_1v60   setup     15.496  merge.ungrouped_count[20]_reg/D  (rst_core_n)
   shift  ss_100C_1v60   setup     15.500  merge.in_use[119]_reg/D  (rst_core_n)
   shift  ff_n40C_1v95   hold       0.034  ctrl_reset_sync.first_stage_reg/D  (rst_ctrl_n)
   shift  ff_n40C_1v95   hold       0.034  dp_best.entry[15].value[12]_reg/SCD  (dp_best.token_spare[10]_reg/Q)
   shift  ff_n40C_1v95   hold       0.046  dp_best.entry[15].value[23]_reg/SCD  (dp_best.token_column[4]_reg/Q)

The setup margin is 0.43 ns below the tenth run's: the worst paths are the DP's adder from dp_best.cost_index through a repair buffer tree, which placement on the larger outline left 0.82 ns slower than in the tenth run (-0.120 against +0.704 ns after placement); it was not looked into further.

Layout picture: ``runs/release_eleventh.png`` (``flow/picture.tcl`` on the final database, run by hand after the sign-off).

The project's own checks (run by the make target)
-------------------------------------------------

- Scan shift simulation on the final netlist: passes, all eight chains flush (394 s).
- Four-state reset check: passes.
- Floorplan check on the final database: **passes**, utilization 44.86 % routed (target 45.0 % +/- 0.5), keep-out 527.6 x 527.7 um (4.00 %), no cells and no met1 to met3 shapes in it; pins, macro rows, routing layers and scan pass.
- Views: written (59 s).

Production stepping ECO on this run's final database
----------------------------------------------------

``make eco`` (flow/eco.tcl, 1,483 s), ``make eco_changes``, ``make eco_views`` and ``make eco_signoff``, run by the same make target.

- Changes: 98 of 86,506 standard cells (0.11 %; sign-off's own count eco_changed_pct 0.139 %, at most 3): 24 added (8 diodes, 4 delay cells, 12 buffers), 74 resized, none moved (``runs/eco_changes_fifth.csv``, written by flow/eco_changes.py from the two databases). Hold buffers 5,200 um2, 0.74 % of cell area (at most 8 %).
- The ECO's own figures (eco_figures.txt): func setup at ss from +0.075 to +0.543 ns (its setup repair took the DP adder paths), hold at ff +0.032 ns in both modes with 60 ps; one pin over 1.0 ns before and after.
- Sign-off (stx_eco.toml): setup +0.484 ns at ss; hold +0.032 ns at ff, +0.088 at tt, +0.198 at ss, both modes, with the stepping's 60 ps; frozen 8 of 8 (ports, pins, pin order, outline, clock tree, logic, met5, via4); goals pass (die 6.963 mm2, 2,048 cycles a column, 0.139 % changed).
- Electrical: the constant net that failed the ninth run's ECO (1.29 ns) is gone; sign-off's worst slew inside the block at ss is 0.681 ns (a macro pin). **One pin misses: the irq output port at 1.027 ns at ss (limit 1.0) in both modes.** irq is driven by place6476 (buf_12, a placement repair buffer at x = 1,373 um, beside axis_out.irq_reg at x = 1,363 um) across 2.36 mm to its pin on the east edge at x = 3,731 um; neither the base flow's slew repair (target 0.825 ns) nor the ECO's (0.8 ns) buffered it. The output buffer that buffer_ports gives irq is already gone in the global placement database (timing-driven placement's repair removes buffers); the tenth run had the same arrangement (place6154, buf_12). Why the later repairs leave the net over their targets was not found; a candidate fix, not tried, is to place the port buffers at their pins and keep them. The base passes at 1.5 ns.
- Routing, drc, lvs: the base's two spots are still there; the ECO rerouted prof_write_data[2], and it shorts to the same vssd1 strap at y = 855.1 um.
