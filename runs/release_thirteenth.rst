Thirteenth make signoff: release 1.0 from one commit (0a07cea), SIGNOFF PASS stx and stx_eco
============================================================================================

``make signoff`` of 0a07cea ran in a fresh clone with an empty build folder, eight threads, on 2026-12-27 from 00:20:37 to 04:22:46 (4 h 02 min), and exited 0.
It built every stage from synthesis to the ECO, ran ``signoff run`` with ``--record`` on both configurations, the project's own checks and the views of both databases.
``signoff run --release`` then ran on both configurations in the same clone, each with its own output folder.
runs/signoff.csv written by this run's ``--record`` is byte-identical to the committed one (the twelfth run's), and the clone's tree was clean afterwards.

0a07cea's flow is that of b3a5ea3 (later commits change records, documents and the README only).
Every database of this run is byte-identical (md5) to the twelfth run's: 1_synth.v, 2_floorplan.odb, 3_pdn.odb, 4_1_global.odb, 4_place.odb, 4_scan.odb, 4_cts.odb, 5_1_grt.odb and 5_route.odb to those of the clean clone of f567138, and final.odb, eco/eco.odb and eco/eco.v to those of b3a5ea3's clone.
The twelfth run's figures (runs/release_twelfth.rst) therefore hold unchanged, and are now from one build of a single commit from a clean checkout.

**Verdicts:**

- ``SIGNOFF PASS stx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
- ``SIGNOFF PASS stx_eco: 30 passed; not applicable: rebuilt, levels, faults, record``
- ``signoff run --release``: ``SIGNOFF PASS stx: 30 passed; not applicable: frozen, rebuilt, levels, faults``
- ``signoff run --release``: ``SIGNOFF PASS stx_eco: 31 passed; not applicable: rebuilt, levels, faults``

Stages (``build/stx/logs/times.txt``)
-------------------------------------

.. code-block:: text

   synth 57 s, floorplan 9 s, pdn 23 s, global_place 3336 s, place 998 s, scan 257 s, cts 480 s,
   route_global 450 s, route 2337 s, finish 171 s, signoff (stx) about 45 min, scan_sim 346 s,
   views 67 s, eco 1117 s, eco_changes 7 s, eco_views 63 s, signoff (stx_eco) about 40 min

Finish filled the same pin notch as the twelfth run (``notch filled: net10728 at merge.list\[1\].sram.macro/dout0[13] on met4``; ``router markers: 6, filled as pin notches: 6 on 1 nets, left: 0``).
The ECO buffered the same seven output ports (irq at 1.324 ns before it) and left ``router markers left after pin notches: 0``.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - stx (``build/signoff/stx/report.json``)
     - stx_eco (``build/stx/eco/signoff/report.json``)
   * - setup at ss
     - +0.340 ns (axis_out.frame_count[13]_reg/D from m_axis_tready)
     - +0.339 ns
   * - hold, worst of both modes
     - +0.050 ns (ff), +0.114 (tt), +0.226 (ss); 40 ps uncertainty
     - +0.034 ns (ff), +0.092 (tt), +0.213 (ss); 60 ps uncertainty
   * - clock pin slew at tt
     - 116.6 ps (limit 150)
     - 116.9 ps
   * - port-register skew at ss, clk_core
     - 0.269 ns (limit 0.5)
     - 0.270 ns
   * - worst transition at ss
     - passes at 1.5 ns
     - 0.792 ns at merge.parent_high.macro/addr0[2], 0 pins over 1.0 ns
   * - cell area, wire length, power
     - 703,572 um2, 3.545 m, 138.5 mW
     - 704,424 um2, 3.546 m, 138.6 mW
   * - routing, DRC, LVS
     - 0 violations, 0 opens, 0 shorts on 82,208 nets; 236 KLayout rules pass; LVS 12 of 12
     - 0 violations on 82,233 nets; 236 rules pass; LVS 12 of 12
   * - coverage, mutants
     - 98.21 % lines, 96.56 % branches; 30 of 30 and 16 of 20
     - same RTL, same figures
   * - ECO share
     -
     - 136 of 86,828 cells (0.16 %; sign-off eco_changed_pct 0.166 %); hold buffers 0.65 % of cell area

Worst paths at sign-off (``flow/worst_paths.py build/signoff/stx/timing``), the same as the twelfth run's:

.. code-block:: text

   func   ss_100C_1v60   setup      0.340  axis_out.frame_count[13]_reg/D  (m_axis_tready)
   func   ff_n40C_1v95   hold       0.050  dp_best.entry[11].value[18]_reg/SCD  (dp_best.token_spare[38]_reg/Q)
   func   tt_025C_1v80   hold       0.114  dp_best.entry[12].value[27]_reg/SCD  (dp_best.add_length[7]_reg/Q)
   shift  ss_100C_1v60   setup     14.606  merge.in_use[67]_reg/D  (rst_core_n)
   shift  ff_n40C_1v95   hold       0.050  dp_best.entry[11].value[18]_reg/SCD  (dp_best.token_spare[38]_reg/Q)

The project's own checks (run by the make target)
-------------------------------------------------

- Scan shift simulation on the final netlist: ``scan_shift: PASS, all eight chains flush`` (346 s).
- Four-state reset check: ``PASS: control outputs known from the third edge after reset, ID 0x53540003``.
- Floorplan check on the final database: all passed, 44.86 % routed (target 45.0 % +/- 0.5), keep-out 527.6 x 527.7 um (4.00 %) with no cells and no met1 to met3 shapes, 233 of 233 pins, 9 macros, routing layers, 11,048 scan flops stitched into 8 chains.
- Views of the base and of the ECO database written (``make views``, ``make eco_views``), each Liberty corner in an OpenROAD session of its own.

Run by hand after the make target, in the same clone, outside ``make signoff``:

- Scan shift simulation on the ECO's netlist: ``python3 tests/scan/scan_shift.py --netlist build/stx/eco/eco.v`` gave ``scan_shift: PASS, all eight chains flush`` (435 s; chains 1,542 to 1,543 flops on clk_core, 250 on clk_ctrl).
- Layout picture ``runs/release_thirteenth.png`` (``flow/picture.tcl`` on this run's final database, resized to 1,200 pixels as ``make picture`` does); it is pixel-identical to the twelfth run's.
- The change table ``runs/eco_changes_seventh.csv`` is this run's ``build/stx/eco/reports/eco_changes.csv`` (written by flow/eco_changes.py), identical to runs/eco_changes_sixth.csv.

Not run: ``make ci`` on 0a07cea in this session (its CI run passed in 4,489 s after the previous session).
