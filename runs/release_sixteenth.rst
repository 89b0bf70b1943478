Sixteenth run: hold repaired on the routed wires, SIGNOFF PASS stx and stx_eco
=============================================================================

The sixteenth run was ``make signoff`` of 0161eb2 in a clean clone with an empty build folder, eight threads, started on 27 December 2026 at 17:51.
It was stopped by hand once detailed routing had ended (19:05), the clone was moved to 40319b9, and ``make signoff`` started again at 19:06.
Every stage up to detailed routing kept its stamp, because no input of those stages had changed, so the run went on from the new ``route_hold`` stage.
It ended at 20:08 with exit status 0.
Its databases from synthesis to the tree are byte-identical (md5) to the fifteenth run's.

Global routing and the repeated hold repair
-------------------------------------------

f2e0f7f repeats the hold repair after the last route of the global routing stage.
That repair reached +0.100 ns at ff, but its legalization stopped in the incremental route (GRT-0232), and the full route that took over moved the estimates again::

   [INFO RSZ-0032] Inserted 50 hold buffers.
   legalization's incremental route stopped (GRT-0232), so a full route follows
   global route, repaired, fast min    clk_core  -0.017
   global route, repaired, slow max    clk_core  -0.076

So any repair at global route is judged on estimates that the next full route can move, and the hold repair needs the extracted wires.

The route_hold stage
--------------------

40319b9 adds ``flow/route_hold.tcl`` between detailed routing and finish, in three sessions as in the production stepping's ECO: extraction of the routed database, a shift-mode repair and a functional repair, which routes the changed nets again.
Its first trial ran by hand on the fifteenth run's routed database.
There the first extraction read the hold slack at ss as -0.014 ns against finish's -0.106 ns, because the routed database still holds nets named like the leaf buffers that drive them, and a SPEF with such names is read wrongly (STA-1652).
The stage therefore renames them as finish does before it extracts.
With that, it put in 7 hold buffers and routed 18 nets again in 7.5 minutes, finish read +0.112 ns at ss and +0.050 ns at ff, and ``signoff run --only slack`` passed every hold item (hold_slack_ns 0.0439).

In this run (``build/stx/reports/route_hold_figures.txt``):

.. list-table::
   :header-rows: 1

   * - Point
     - ss setup
     - ss hold
     - ff hold
   * - routed, extracted, functional mode
     - +0.177 ns
     - +0.094 ns
     - +0.024 ns
   * - routed, shift mode
     - 
     - +0.094 ns
     - +0.014 ns
   * - after the stage (finish's extraction)
     - +0.177 ns
     - +0.094 ns
     - +0.052 ns

The stage took 399 s, put in 4 hold buffers (3 in shift mode, 1 in functional mode) and routed 12 nets again, with no antenna violation.
The detailed route left the same two markers on one same-net notch at ``merge.list[1].sram.macro/dout0[13]`` on met4 as earlier runs, which finish filled (``router markers: 2, filled as pin notches: 2 on 1 nets, left: 0``).

Sign-off and own checks
-----------------------

- ``SIGNOFF PASS stx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``: setup +0.177 ns, hold +0.052 ns (ff), 139.87 mW.
- ``SIGNOFF PASS stx_eco: 30 passed; not applicable: rebuilt, levels, faults, record``: setup +0.173 ns, hold +0.029 ns (ff) with 60 ps, 111 instances changed (0.13 %), no spare cell changed.
- Scan shift simulation on the final and on the ECO's netlist, four-state reset check, floorplan check, LEF checks and pin checks of both databases passed.

The base's sign-off and the stepping's branch ran side by side for the first time (make signoff of 40319b9), and the run from ``route_hold`` to the end took 62 minutes.
``rebuilt`` had nothing to judge, because 40319b9 has no committed views yet.
58ebccc commits this run's LEF and Liberty views of both databases as release views, and the seventeenth run (runs/release_seventeenth.rst) builds that commit from a clean checkout.
