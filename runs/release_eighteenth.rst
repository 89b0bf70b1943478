Eighteenth make signoff: first layout of the repaired RTL, views for release 1.2
==============================================================================

``make signoff`` ran in a fresh clone with an empty build folder, eight threads, on 2026-12-28 from 04:48:13 to 07:35:42 (make exited 2, as it had to).
The clone held a working commit whose ``rtl/``, ``flow/``, ``constraints/``, ``signoff/`` and ``Makefile`` equal those of 9f71232 (the RTL repair) and whose bench and four-state check were still release 1.1's.
Its purpose was the layout of the repaired RTL and the views that release 1.2 commits, so that the nineteenth run, from one commit, could compare them (runs/release_nineteenth.rst).

**Verdicts:**

- ``SIGNOFF FAIL stx (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record``
- ``SIGNOFF FAIL stx_eco (not signed off): 30 passed; failed: rebuilt; not applicable: levels, faults, record``
- four-state reset check: ``FAIL: 63.30 ns: unknown output(s): irq``

The rebuilt check compared release 1.1's committed views with the new ones (``views/stx/stx_slow.lib: 850 entries differ``), which is the failure it exists for.
The four-state check was 1.1's, which required ``irq`` known from the third clock edge after both resets; with the core reset taken off the ``irq`` register, ``irq`` is known only from the first ``clk_core`` edge after the control reset, and the check that release 1.2 commits waits for that edge and holds every output known through a core reset alone.
Every other check passed, the stepping's against its own locked limits (``slew/func/ss_100C_1v60: 0 pins over; worst dp_best.bank[0].memory.macro/addr0[3] 0.7031 ns (at most 1)``).

Stages (``build/stx/logs/times.txt``):

.. code-block:: text

   kit 1 s, synth 63 s, floorplan 11 s, pdn 18 s, global_place 253 s, place 981 s, scan 244 s,
   cts 598 s, route_global 690 s, route 2250 s, route_hold 451 s, finish 159 s, views 111 s,
   eco 1146 s, eco_changes 9 s, eco_views 162 s, eco_scan_sim 486 s, scan_sim 412 s

The eco and scan simulation stages ran beside both sign-off runs and two simulation jobs, so their times are longer than the seventeenth run's.
Global routing needed no full-route hand-over (no GRT-0232) and ended without overflow.
Detailed routing left 8 markers of one same-net notch at ``merge.list[1].sram.macro/dout0[13]``, the same pin as in the twelfth run, which ``route_hold`` kept and finish filled (``router markers: 2, filled as pin notches: 2 on 1 nets, left: 0``).
``route_hold`` put in 5 hold buffers.

The views of both databases (``make views``, ``make eco_views``) were copied to ``views/`` and ``doc/integration_figures.rst`` was written from this run's final database, in 7b42893.
The sign-off figures equal the nineteenth run's, whose databases are the same; they are given there.
