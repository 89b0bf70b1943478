Twelfth make signoff: SIGNOFF PASS stx (f567138 to route, b3a5ea3 from finish)
==============================================================================

The run was made in two clones under /work, eight threads, on 2026-12-26.
``make signoff`` of f567138 started at 17:25 in a fresh clone with an empty build folder and built synthesis to detailed routing (and finish) there.
Its route left one same-net notch at an SRAM pin, so c135a18 added the notch fill to finish and the ECO, and b3a5ea3 emptied the pending list.
``make signoff`` of b3a5ea3 then ran in a second clone whose ``build/stx`` was a copy of the first one's.
Every stage through detailed routing has the same content hash on both commits (their inputs are unchanged), so make took those stages as built and ran finish, the sign-off, the project's own checks, the ECO and the ECO's sign-off on b3a5ea3.
A clean checkout of b3a5ea3 rebuilds the same stages, because the threads are pinned at eight.
The first clone's own sign-off, on its finish without the fill, is reported below and recorded nowhere else.

Against the eleventh run (runs/release_eleventh.rst) the tree has:

- every macro's west edge on a met4 track (0f0ad18) and a met4 obstruction over the keep-out's edge columns before global routing (d5087e7);
- in the ECO, a buf_8 at the pin of each output port whose slew is over 0.8 ns before the slew repair (f567138);
- the pin notch fill in finish and in the ECO (c135a18, flow/pin_notches.tcl).

**Verdict: SIGNOFF PASS stx**, 29 checks passed; not applicable: frozen, rebuilt, levels, faults, record (written).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synth, floorplan, pdn
     - 90 s, 35 s, 60 s
     - 79,195 cells, 11,048 flops; die 3,731.84 x 1,865.92 um (6.963 mm2), planned 43.47 % placed and 44.92 % routed
   * - global_place
     - 3,679 s
     - ``make ci`` of f211ace ran beside it
   * - place
     - 950 s
     - setup +0.954 ns at ss on estimates (eleventh run: -0.120 ns)
   * - scan, cts
     - 243 s, 428 s
     - eight chains; 189 + 4 hold buffers after the tree
   * - route_global
     - 333 s
     - overflow 0 on every layer; 3,700 + 115 + 12 + 1 + 1 + 15 diodes; setup +0.001 ns and hold +0.093 ns at ff on estimates after repair
   * - route
     - 2,227 s
     - the first pass ended at 4 markers, one antenna round (39 nets, none left), and the reroute of the one net left ended at 6 markers, all on one notch (below)
   * - finish (b3a5ea3)
     - 179 s
     - ``notch filled: net10728 at merge.list\[1\].sram.macro/dout0[13] on met4, (2192.020, 1426.450) - (2192.360, 1426.560)``, ``router markers: 6, filled as pin notches: 6 on 1 nets, left: 0``; extracted setup +0.228 ns at ss, hold +0.050 ns at ff; 86,828 standard cells without taps and fill; stepping estimate 1 instance (one pin over 1.0 ns)
   * - signoff (b3a5ea3)
     - 2,700 s (longest check, power)
     - SIGNOFF PASS stx

The pin notch
-------------

The router's last report named one spot six times:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:net10728
           bbox = (2192.0200, 1426.4500) - (2192.3600, 1426.5600) on Layer met4

net10728 runs from merge.list[1].sram.macro's dout0[13] (a met4 pin at 2192.02 to 2192.40 um, from the macro's bottom edge at 1426.56 um) to sram_read_buffer_10728 below it.
The router comes up on the met4 track at x = 2191.90 um, jogs east at y = 1426.30 um to the pin's centre and enters the pin, which leaves a notch 0.11 um high between the jog's top edge and the pin's bottom edge.
The pin's centre is 0.31 um off the track, and the eleventh run left the same notch at dout0[15] of the same macro: the SRAM's data pins are not on the met4 pitch inside the macro, so putting the macro's edge on a track (0f0ad18) could not cure it, and routing the net again reproduced it in both runs.
The first clone's sign-off, on the database without the fill, failed routing (``rules/Metal_Spacing/met4: 2 ... net10728 at 2192.035 1426.505 um``) and drc (``rule/m4.2: 1 ... at (2191.90, 1426.51)``) on that spot alone, and passed lvs (12 of 12, the keep-out short of the eleventh run gone) and every other check; its verdict was FAIL, because the pending list still held the eleventh run's rows.
Finish now fills such a marker with a rectangle of the net's own metal between jog and pin (flow/pin_notches.tcl), and passes every other marker on; the DEF then carries ``NEW met4 ( 2192020 1426450 ) RECT ( 0 0 340 110 )`` on net10728.
With it, sign-off routing reads 0 violations and drc passes its 236 rules.

Sign-off figures (``build/signoff/stx/report.json`` of b3a5ea3's run)
--------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Eleventh run (023cebc)
     - This run
   * - setup at ss
     - +0.075 ns
     - +0.340 ns
   * - hold, worst of both modes
     - +0.034 ns (ff), +0.074 (tt), +0.159 (ss)
     - +0.050 ns (ff), +0.114 (tt), +0.226 (ss)
   * - clock pin slew at tt
     - 118.0 ps
     - 116.6 ps (limit 150)
   * - port-register skew at ss, func
     - 0.226 ns
     - 0.269 ns (limit 0.5)
   * - mean latency at ss (clk_core, clk_ctrl)
     - 4.138 ns, 4.381 ns
     - 4.187 ns, 4.354 ns
   * - worst transition at ss (electrical)
     - 0.681 ns
     - 0.857 ns (prefix.profile.macro/addr0[0], limit 1.5)
   * - cell area, wire length, die
     - 704,026 um2, 3.544 m, 6.963 mm2
     - 703,572 um2, 3.545 m, 6.963 mm2
   * - power, IR drop
     - 139.0 mW, 0.034 %
     - 138.5 mW, 0.034 % (0.614 mV)
   * - routing, DRC, LVS, antennas
     - one met4 short and one met4 spacing violation
     - 0 violations, 0 opens, 0 shorts; 236 KLayout rules pass; 624,258 instances and 83,543 nets compared; antennas clean
   * - rtl, equiv, gatesim, coverage, mutants
     - pass
     - pass (coverage 98.21 / 96.56 %, mutants 30 of 30 and 16 of 20)

Worst paths at sign-off (``flow/worst_paths.py``):

.. code-block:: text

   func   ss_100C_1v60   setup      0.340  axis_out.frame_count[13]_reg/D  (m_axis_tready)
   func   ss_100C_1v60   setup      0.421  axis_out.frame_count[18]_reg/D  (m_axis_tready)
   func   ss_100C_1v60   setup      0.449  axis_out.frame_count[14]_reg/D  (m_axis_tready)
   func   ff_n40C_1v95   hold       0.050  dp_best.entry[11].value[18]_reg/SCD  (dp_best.token_spare[38]_reg/Q)
   func   ff_n40C_1v95   hold       0.055  dp_best.entry[18].value[2]_reg/SCD  (dp_best.cost_value[55]_reg/Q)
   func   tt_025C_1v80   hold       0.114  dp_best.entry[12].value[27]_reg/SCD  (dp_best.add_length[7]_reg/Q)
   shift  ss_100C_1v60   setup     14.606  merge.in_use[67]_reg/D  (rst_core_n)
   shift  ff_n40C_1v95   hold       0.050  dp_best.entry[11].value[18]_reg/SCD  (dp_best.token_spare[38]_reg/Q)

The DP adder paths that limited the eleventh run are off the list; the worst path is now the input budget of m_axis_tready into axis_out's frame counter.

Layout picture: ``runs/release_twelfth.png`` (``flow/picture.tcl`` on the final database of b3a5ea3's run, run by hand).

The project's own checks (run by the make target of b3a5ea3)
------------------------------------------------------------

- Scan shift simulation on the final netlist: ``scan_shift: PASS, all eight chains flush`` (318 s).
- Four-state reset check: ``PASS: control outputs known from the third edge after reset, ID 0x53540003``.
- Floorplan check on the final database: ``floorplan check: all passed``, utilization 44.86 % routed (target 45.0 % +/- 0.5), keep-out 527.6 x 527.7 um (4.00 %) with no cells and no met1 to met3 shapes, 233 of 233 pins, macro rows, routing layers and scan.
- Views of the base and of the ECO database: written (GDS, LEF, Liberty at both corners, netlist, SPEF at both corners, SDC for both modes).

Production stepping ECO on this run's final database
----------------------------------------------------

``make eco`` (flow/eco.tcl, 1,121 s), ``make eco_changes``, ``make eco_views`` and ``make eco_signoff``, run by the same make target of b3a5ea3.
Before the ECO, irq read 1.324 ns at ss on the base's extracted parasitics (the base passes at 1.5 ns).

.. code-block:: text

   output port irq at 1.324 ns: buffer at (3701.3, 500.8)
   output port s_axil_rdata[15] at 0.872 ns: buffer at (1064.7, 1834.2)
   ...
   output ports buffered at their pins: 7
   router markers left after pin notches: 0

.. list-table:: The ECO's own figures (eco_figures.txt), worst slack, no negative slack anywhere
   :header-rows: 1

   * - Mode, corner, check
     - Base (start)
     - After the ECO (extracted)
   * - func, ss, setup
     - +0.228 ns
     - +0.230 ns
   * - func, ss, hold
     - +0.206 ns
     - +0.213 ns
   * - func, ff, hold (60 ps)
     - +0.035 ns
     - +0.034 ns
   * - shift, ff, hold (60 ps)
     - +0.030 ns
     - +0.034 ns
   * - pins over 1.0 ns, each mode
     - 1 (irq)
     - 0

- Changes: 136 of 86,828 standard cells (0.16 %; sign-off's own count eco_changed_pct 0.166 %, at most 3): 53 added (7 port buffers, 17 slew buffers, 28 diodes, 1 hold delay cell), 83 resized, none moved (``runs/eco_changes_sixth.csv``, written by flow/eco_changes.py from the two databases). Hold buffers 4,564 um2, 0.65 % of cell area (at most 8 %).
- Sign-off (stx_eco.toml): **SIGNOFF PASS stx_eco**, 30 checks passed; not applicable: rebuilt, levels, faults, record (written). Setup +0.339 ns at ss; hold +0.034 ns at ff, +0.092 at tt, +0.213 at ss, both modes, with the stepping's 60 ps; electrical passes at 1.0 ns with the worst pin at 0.792 ns at ss (merge.parent_high.macro/addr0[2]); frozen 8 of 8; routing 0 violations, DRC (236 rules) and LVS clean; rtl and equiv pass; power 138.6 mW, IR drop 0.034 %; goals pass (2,048 cycles, die 6.963 mm2, 0.166 % changed).

Release runs
------------

``signoff run --release`` in the clone of b3a5ea3, each with its own output folder, after the recorded sign-off of its configuration:

- stx: ``SIGNOFF PASS stx: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (goals and record compared with runs/signoff.csv).
- stx_eco: ``SIGNOFF PASS stx_eco: 31 passed; not applicable: rebuilt, levels, faults`` (goals and record compared with runs/signoff.csv).

Not run: a whole ``make signoff`` of a single commit from a clean checkout (the stages through routing come from f567138), and the scan shift simulation on the ECO's netlist.
