Production stepping ECO on the fifth whole run
==============================================

``make eco eco_changes eco_views`` and ``make eco_signoff`` on the final database of the fifth whole run (runs/release_fifth.rst), in the same folder, on the tree of main's dff35f4 for ``flow/eco.tcl`` (the ECO part of that commit was applied to the run's checkout before the ECO started; no base stage's input differs).
The stage took 1,754 s on eight threads, beside another run's detailed route: 90 s for the shift-mode session, most of the rest for the functional session's incremental route, two antenna rounds, fill, GDS and extraction.

The ECO repairs hold with the stepping's 60 ps of uncertainty (210 ps between the clocks) in each mode, in a session of its own, and slew and capacitance to 20 % inside the stepping's 1.0 ns, then routes the changed nets again.
It also routes again the two nets of the base route's last violation, a met4 short on ``token_column[1]``.

Instance changes
----------------

``flow/eco_changes.py`` wrote the change table from the two databases (``eco_changes.csv`` beside this record, whose first line says so).
A cell counts once when it is added, removed, resized or moved, over the base's 86,702 standard cells without taps and filler.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - buffers added for slew (buf_16 108, buf_12 7, buf_8 1, buf_2 1)
     - 117
   * - hold delay cells added (dlygate4sd3_1)
     - 75
   * - antenna diodes added
     - 11
   * - resized (buf_16 to clkbuf_16 72, buf_2 to buf_4 24, buf_4 to buf_6 17, others 48)
     - 161
   * - removed or moved
     - 0
   * - total
     - 364 (0.42 %, allowance 3 %)

All hold buffers, the base's and the ECO's, take 4,204 um2, 0.59 % of the cell area against 8 %.

Timing before and after
-----------------------

The flow's own figures, with the stepping's SDCs, from extracted parasitics at the slow and fast corners (``eco_figures.txt``).
"Before" is the base's final database under the stepping's constraints: its finish step's estimate for the functional mode, and the ECO's first session for shift mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - functional setup, slow (WNS, TNS)
     - +0.668 ns, 0
     - +0.616 ns, 0
   * - functional hold, slow
     - -0.121 ns
     - +0.103 ns, TNS 0
   * - functional hold, fast
     - -0.048 ns
     - +0.029 ns, TNS 0
   * - shift setup, slow
     - +15.082 ns
     - +15.173 ns
   * - shift hold, slow (WNS, TNS)
     - -0.121 ns, -0.140 ns
     - +0.103 ns, 0
   * - shift hold, fast (WNS, TNS)
     - -0.048 ns, -0.133 ns
     - +0.030 ns, 0
   * - pins over 1.0 ns
     - 2,767 on 52 nets
     - 0
   * - router violations
     - 1 (base)
     - 1 (a met4 short on token_column[1] at 976.4, 834.6 um)
   * - antenna nets
     - 0
     - 0 after two rounds (11 diodes)

Sign-off of the ECO database
----------------------------

``signoff run signoff/stx_eco.toml`` (the stepping's SDCs, the same locked limits, the [frozen] table against the base's final database) gave **SIGNOFF FAIL**, with 28 checks passing and two failing:

- rtl: 1,171 of 10,197 registers not proved, exactly as on the base, since the ECO changes no register (see runs/release_fifth.rst).
- record: runs/signoff.csv had no row for ``stx_eco``. ``make eco_signoff`` now records it beside the base; run again so (18:39), the sign-off failed on rtl alone, with record not applicable for a first row, and its rows are in runs/signoff.csv.

Passing on the ECO database: setup at every corner (+0.614 ns), hold in both modes at ss, tt and ff with 60 ps (+0.029 ns), electrical (no pin over 1.0 ns), clocks, antennas, DRC (the nwell gaps of the base are filled, since the ECO's fill runs without the keep-out strips), LVS, routing, grid, IR drop, frozen (8 of 8: ports, pins, pin order, outline, clock tree, logic, met5 and via4), equivalence, gate-level simulation, bench, coverage and mutants.
Sign-off's own change figure is 0.457 % (a resized cell that legalization moved counts twice).

Not checked: the stepping's typical corner in the flow's own figures (sign-off covers it).
