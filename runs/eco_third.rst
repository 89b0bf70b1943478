Third production-stepping ECO: on the eighth run's database, SIGNOFF PASS on stx_eco
====================================================================================

``make signoff`` of the eighth run (runs/release_eighth.rst, tree of 7e060ab) went on to ``make eco`` (``flow/eco.tcl``, 1,289 s), ``make eco_changes`` (11 s), ``make eco_views`` (94 s) and ``make eco_signoff`` (``signoff run signoff/stx_eco.toml --record``), in the same clone, from 01:31 to 02:41 on 2026-12-26.
``runs/signoff.csv`` is that run's record for both stx and stx_eco.

**Verdict: SIGNOFF PASS stx_eco**: 29 checks pass, frozen (8 of 8), rtl (7 of 7) and the change allowance goal among them; not applicable: lock (no lock folder beside the clone), rebuilt, levels, faults, record.

The ECO
-------

Figures from ``build/stx/eco/reports/eco_figures.txt`` (the flow's own timing, both corners loaded, stepping constraints):

.. list-table::
   :header-rows: 1

   * - Point
     - Mode
     - Setup at ss
     - Hold at ss
     - Hold at ff
     - Pins over 1.0 ns
   * - start (base database)
     - shift
     - +15.058 ns
     - +0.299 ns
     - +0.011 ns
     - 0
   * - start (after the shift session)
     - func
     - +0.584 ns
     - +0.299 ns
     - +0.030 ns
     - 0
   * - after routing
     - func
     - +0.586 ns
     - +0.275 ns
     - +0.024 ns
     - 0
   * - after routing
     - shift
     - +15.058 ns
     - +0.275 ns
     - +0.024 ns
     - 0

TNS is 0.000 ns at every point. One round of diodes left no antenna violation.

Changes (``flow/eco_changes.py`` from the two databases; table in ``runs/eco_changes_third.csv``, whose first line says so): 23 cells added (7 dlygate4sd3_1, 6 buf_16, 4 buf_12, 5 diodes, others), 78 resized (24 to buf_4, 19 to buf_6, 17 flops to sdfxtp_2 or _4, others), none removed or moved by the script's count: 101 of 86,649 base standard cells, 0.12 % (limit 3 %).
Hold buffers of base and ECO together: 3,463 um2, 0.50 % of cell area (limit 8 %).
Sign-off's own count (``eco_changed_pct``): 0.133 % (18 added, 78 resized, 19 moved, 338 nets rerouted).

Sign-off (``build/stx/eco/signoff/report.json`` of the run)
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (eighth run)
     - ECO (this run)
   * - setup at ss
     - +0.603 ns
     - +0.618 ns
   * - hold at ss, tt, ff (40 ps base, 60 ps stepping)
     - +0.319, +0.100, +0.031 ns
     - +0.275, +0.086, +0.024 ns
   * - clock pin slew at tt
     - 128.4 ps
     - 128.5 ps
   * - port-register skew
     - 0.416 ns
     - 0.416 ns
   * - maximum transition
     - electrical passes (1.5 ns)
     - electrical passes (1.0 ns on core nets)
   * - cell area, placed cells
     - 696,848 um2, 86,649
     - 697,441 um2, 86,672
   * - power
     - 137.7 mW
     - 137.8 mW
   * - IR drop
     - 0.034 %
     - 0.034 %

Worst paths at sign-off (``flow/worst_paths.py``):

.. code-block:: text

   func   ss_100C_1v60   setup      0.618  axis_out.object_head[15]_reg/D  (m_axis_tready)
   func   ss_100C_1v60   setup      0.632  axis_out.object_head[14]_reg/D  (m_axis_tready)
   func   ss_100C_1v60   setup      0.642  dp_best.add_total[55]_reg/D  (dp_best.cost_index[6]_reg/Q)
   func   ff_n40C_1v95   hold       0.024  backtrack.product_class[0]_reg/D  (backtrack.entry_class[0]_reg/Q)
   func   ff_n40C_1v95   hold       0.026  regs.read_address[2]_reg/D  (s_axil_araddr[4])
   func   ff_n40C_1v95   hold       0.029  regs.write_address[9]_reg/D  (s_axil_awaddr[11])
   func   tt_025C_1v80   hold       0.086  backtrack.product_class[0]_reg/D  (backtrack.entry_class[0]_reg/Q)

The release bars
----------------

``signoff run signoff/stx.toml --release`` ran on the eighth run's base database from a checkout of 7e060ab with the lock folder beside it (its build folder a link to the run's), from 01:25 to 02:21 beside the ECO and its sign-off.
Verdict: **SIGNOFF FAIL stx**, on rtl alone (29 passed, lock among them): 1,189 of 10,960 registers unproved, with 11 netlist registers (axis_out.cell_7629 to cell_7635, dp_best.bank_busy[0] and [1], dp_best.cell_29942 and cell_29943) and 194 RTL registers without a partner.
The same database proved every register in the eighth run's ``make signoff`` (7 of 7 items).
The two runs differ in the proof effort that the check's ABC step used: 3,000 conflicts in the eighth run, 100 in the release run (``rtl/abc.log.cmd`` of each).
The 11 registers are the ones that synthesis left without a name of their own (``cell_*``) or merged across units (axis_in.bank_busy into dp_best.bank_busy), which the check can match only by proof; keeping every flop's name in synthesis, as the check's help advises, is the fix, and needs a new run.
``signoff run signoff/stx_eco.toml --release`` was not run.

Not covered here
----------------

- The scan shift simulation and the four-state check ran on the base netlist only, not on the ECO's.
- The base and the ECO come from one ``make signoff`` of 7e060ab that took synthesis to placement and the scan stage from earlier runs with the same inputs (runs/release_eighth.rst); it is not a run from an empty build folder, so this is not release 1.0.
