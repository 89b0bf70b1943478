Twentieth run, release 1.3 (5157ba6): the diode without gate area, antenna ratios measured on the GDS
======================================================================================================

Release 1.2's routed GDS breaks the antenna rule on 66 nets, although sign-off's antenna check passed on it.
We measured it with ``flow/check_antenna_gds.py`` on a rebuild of 86690a1, whose RTL and flow are release 1.2's (runs/antenna_gds_release_1.2.txt).
Every failing net has one real gate, such as a flop's D or a buffer's input, a long met3 or met4 run, and 1 to 11 diodes.
The kit's LEF gives ``sky130_fd_sc_hd__diode_2``'s pin an ANTENNAGATEAREA of 0.4347 besides its ANTENNADIFFAREA, so check_antennas counted each diode as a gate and the net's ratio came out several times lower than it is.
The flow's repairs stopped adding diodes once that low ratio passed, and sign-off read the same model from the database.
On the global route of 86690a1, check_antennas finds 2 nets over the limit with the kit's model and 69 with the diode's gate area taken off.

.. image:: release_twentieth.png
   :alt: Routed layout of the twentieth run

Fix
---

``flow/route_global.tcl`` resets the antenna model of the antenna cells' input pins before any check or repair (4e6f6c1).
The diffusion area stays with the pin, and the change is kept in the database, so route, route_hold, finish, the ECO and sign-off all use it.
``make signoff`` now also runs the GDS check on both databases (f57b292).
The check extracts the stream with the cells' and SRAMs' own layouts, and takes gates and diffusion from the drawn layers rather than from a LEF.

How the run was made
--------------------

The run used the stages of a rebuild of 86690a1 from synthesis to the clock tree, in an empty build folder, eight threads.
Their inputs are unchanged at 4e6f6c1, so their stage hashes are the same.
Global routing, detailed routing, route_hold and finish then ran with 4e6f6c1's flow.
The views were written and committed (7b90110), and ``make signoff`` of 5157ba6, which holds them, ran in a fresh clone whose build folder was this run's (below).
This machine is slower than the one of the nineteenth run (in the rebuild of 86690a1, global placement took 508 s against 357 s and detailed routing 5,408 s against 2,109 s).

Stages (``build/stx/logs/times.txt``):

.. code-block:: text

   kit 0 s, synth 140 s, floorplan 18 s, pdn 42 s, global_place 508 s, place 1825 s, scan 376 s, cts 1145 s,
   route_global 1137 s, route 5148 s, route_hold 1042 s, finish 314 s, views 284 s,
   eco 3109 s, eco_changes 19 s, eco_views 364 s, eco_scan_sim 939 s, scan_sim 822 s

Antenna repair
--------------

With the diode's gate area gone, the first repair at global routing found 205 nets left after its first 3,117 diodes, where the kit's model had found 43.
It went on with jumpers and diodes and left 1 net, and the global route's last check found 3.
After detailed routing check_antennas found 48 nets, which two rounds of diodes on the routed wires cleared (260 and 30 diodes).
route_hold found none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rebuild of 86690a1 (release 1.2)
     - Twentieth run
   * - antenna diodes (spare clusters not counted)
     - 3,773
     - 6,491
   * - GDS check, nets over the limit
     - 66 (33 on met3, 33 on met4)
     - 0
   * - GDS check, worst ratio against its limit
     - 1.778 (met3), 1.436 (met4)
     - 0.797 (met3), 0.697 (met4), 0.699 (met2), 0.689 (met1)
   * - sign-off antenna check
     - passes (diode counted as a gate)
     - passes

Sign-off
--------

``make signoff`` of 5157ba6 ran in a fresh clone of it, with this run's build folder, eight threads for each sign-off, on 2026-12-29 from 14:42:50 to 16:19:38 (5,808 s), and exited 0 with no step in ``signoff.failed``.
Every stage's stamp matched the commit's inputs, so it rebuilt nothing: the ECO, its change table and views, and both scan shift simulations are the ones made from the same stamps before (the times above), and both passed.
It ran ``signoff run --record`` on both configurations and the project's own checks, the base's branch beside the production stepping's.
runs/signoff.csv is this run's ``--record``; its stx rows equal those of an earlier ``signoff run signoff/stx.toml --record`` by hand on the same build (SIGNOFF PASS, 30 checks).
The build folder did not start empty: the stages up to the clock tree are those of the rebuild of 86690a1, whose inputs and stage hashes are 5157ba6's, and the later stages ran once with 4e6f6c1's flow, whose inputs are also unchanged at 5157ba6.
``signoff run --release`` then ran on both configurations in the same clone, side by side, each with its own output folder, from 16:19:47 to 17:44:42 (base) and 17:44:31 (production stepping); its record check compared the figures with the runs/signoff.csv that ``make signoff`` had just written.

**Verdicts:**

- ``SIGNOFF PASS stx: 30 passed; not applicable: frozen, levels, faults, record``
- ``SIGNOFF PASS stx_eco: 31 passed; not applicable: levels, faults, record``
- ``signoff run --release``: ``SIGNOFF PASS stx: 31 passed; not applicable: frozen, levels, faults``
- ``signoff run --release``: ``SIGNOFF PASS stx_eco: 32 passed; not applicable: levels, faults``

Own checks in that ``make signoff``:

- four-state check (``tests/xcheck/run.py``): passed.
- floorplan check on final.odb: every item PASS, utilization 45.18 % routed (target 45.0 %, tolerance 0.5 points).
- GDS antenna check: ``0 violations on 0 nets`` on final.gds (424 s) and on eco.gds (547 s); worst ratios against their limits below.
- LEF check: each database's ``stx.lef`` matches it (``check_lef: ... matches``), base and production stepping.
- pin check: no port's first cell more than 50 um from its pin, base and production stepping.

The change table of the production stepping's ECO is runs/eco_changes_twentieth.csv (this run's ``build/stx/eco/reports/eco_changes.csv``, written by flow/eco_changes.py): 101 instances, 25 antenna diodes added and 76 cells resized, no spare cell.
Sign-off counts 9 cells added, 76 resized and 35 moved, ``eco_changed_pct`` 0.132 % against the goal of at most 3 %.

.. list-table:: Base (stx)
   :header-rows: 1

   * - Figure
     - 1.2 (nineteenth run)
     - Twentieth run
   * - setup at ss
     - +0.673 ns (axis_out.stixel_storage[2][52]_reg/D from m_axis_tready)
     - +0.591 ns (the same endpoint)
   * - hold at ss, tt, ff
     - +0.117, +0.080, +0.052 ns
     - +0.170, +0.090, +0.050 ns (tt and ff: window.row_column[7]_reg/SCD)
   * - worst transition (ss)
     - 0.703 ns
     - 0.686 ns (merge.list[1].sram.macro/addr0[8]; limit 1.5 ns)
   * - standard cells (no taps or fill), cell area
     - 87,868; 717,317 um2
     - 90,603; 724,729 um2 (sign-off; 725,254 um2 after the ECO)
   * - utilization of the routed layout
     - 45.07 %
     - 45.18 % (floorplan check, tolerance 0.5 points)
   * - clock pin slew at tt, port-register skew at ss
     - 104.7 ps; 0.344 ns
     - 108.8 ps; 0.380 ns (limits 150 ps and 0.5 ns)
   * - power (tt, workload), static IR drop
     - 139.4 mW; 0.034 %
     - 139.4 mW; 0.034 %
   * - DRC, LVS, routing
     - 0 violations; LVS 12 of 12
     - 0 violations (density not checked); LVS 12 of 12, 625,516 instances and 84,922 nets compared
   * - mutants, control mutants
     - 100 %, 80 %
     - 100 %, 80 %
   * - GDS antenna check
     - 66 nets over (rebuild of 86690a1)
     - 0 nets over, worst 0.797 of the limit (met3)

.. list-table:: Production stepping (stx_eco)
   :header-rows: 1

   * - Figure
     - 1.2 (nineteenth run)
     - Twentieth run
   * - setup at ss
     - +0.673 ns
     - +0.590 ns
   * - hold at ss, tt, ff (60 ps uncertainty)
     - +0.090, +0.056, +0.030 ns
     - +0.148, +0.070, +0.030 ns (ss: dp_best.entry[11].value[22]_reg/SCD; tt and ff: window.row_column[7]_reg/SCD)
   * - worst transition (ss)
     - 0.703 ns
     - 0.686 ns (limit 1.0 ns)
   * - ECO change table; sign-off ``eco_changed_pct``
     - 101 instances, 0.11 %; 0.154 %
     - 101 instances, 0.11 %; 0.132 % (goal at most 3 %)
   * - hold buffers, spare cells changed
     - 0.80 % of the cell area; 0 of 867
     - 0.80 % of the cell area; 0 of 867
   * - power (tt, workload)
     - 139.4 mW
     - 139.5 mW (139.457)
   * - DRC, LVS, frozen
     - 0 violations; 12 of 12; 8 of 8
     - 0 violations (density not checked); 12 of 12, 625,502 instances and 84,931 nets compared; 8 of 8
   * - GDS antenna check
     - not measured
     - 0 nets over, worst 0.700 of the limit (met3)

The worst setup path is the output port's budget on ``m_axis_tready`` again, with 82 ps less slack than in 1.2.
The sign-off bench runs took 76 s (base) and 73 s (production stepping) in this ``make signoff``, against sign-off's guideline of 40 s.
