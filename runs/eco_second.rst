Production stepping ECO on the sixth run
========================================

``make eco eco_changes eco_views`` and ``make eco_signoff`` on the final database of the sixth run (runs/release_sixth.rst), as part of its ``make signoff``, on dff35f4 with main's ``flow/eco.mk`` (which passes ``--record``).
The stage took 1,243 s.

Changes
-------

``flow/eco_changes.py`` counted 389 of 86,467 base cells (0.45 %): 106 buf_16, 6 buf_12 and 1 buf_2 added for slew, 70 hold delay cells, 42 antenna diodes, and 164 resized cells (72 buf_16 to clkbuf_16, 27 buf_2 to buf_4, 13 buf_4 to buf_6, 11 sdfxtp_1 to sdfxtp_2 and others).
All hold buffers take 3,949 um2, 0.56 % of the cell area.
The table itself stays in the run's folder; the committed one (``eco_changes.csv``) is the fifth run's.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure (flow's own, stepping SDCs)
     - Before
     - After
   * - functional setup, slow
     - +0.653 ns
     - +0.658 ns
   * - functional hold, fast
     - -0.015 ns (finish estimate)
     - +0.028 ns
   * - shift hold, fast (WNS, TNS)
     - -0.015 ns, -0.055 ns
     - +0.028 ns, 0
   * - pins over 1.0 ns
     - 3,017 on 55 nets
     - 0

Sign-off
--------

``signoff run signoff/stx_eco.toml --record`` gave **SIGNOFF FAIL**: 27 checks pass (electrical, antenna, DRC, LVS, routing, clocks, frozen 8 of 8, equivalence, gate-level simulation and mutants among them) and two fail.

- rtl: 1,171 registers not proved, as on the base.
- slack: hold on ``scan_in[6]`` to ``axis_in.beat_data[8]_reg/SCD``, -0.087 ns at ss, -0.102 ns at tt, -0.068 ns at ff, in both modes, the base's one miss made worse by the 20 ps more uncertainty.

The flow's own timing after the ECO read +0.028 ns at the fast corner on that path, while sign-off reads -0.068 ns.
The two disagree on this one input path by about 0.1 ns, and the ECO's repair, which trusts the flow's timing, stopped short.
The input delay counts from the mean clock arrival, which the flow's session computes with both corners loaded, and the help of the sign-off command warns that a session with several corners mixes their latencies; repairing this path in a session with one corner loaded is the next thing to try.
In the fifth run the same path, also the start of chain 6, met hold before and after its ECO (runs/eco_first.rst); its port registers were clocked 0.440 ns after the mean there, against 0.482 ns here.

runs/signoff.csv holds this run's ``stx`` and ``stx_eco`` rows.
