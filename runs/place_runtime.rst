Global placement run time
=========================

Global placement took 3,336 s of the 4,489 s whole run of release 1.0.
We timed the stage again in trial runs on the release 1.0 floorplan on 27 December 2026.
The pins of the trial database were copied from the release 1.0 final database (layer, box, FIRM), because they are now placed at the floorplan stage, so the stage no longer places pins and the first placement with ``-skip_io`` is gone.
Each log line was stamped with the time it was printed, and the slow parts were sampled with ``perf`` and ``gdb``.

Causes
------

Both causes sit in the timing-driven passes, where the placer calls the resizer's ``repair_design`` and a full rebuffering and keeps their changes.

Until the scan chains are stitched, ``scan_en`` drives SCE and SCD of every scan flop, 22,125 pins held constant by case analysis.
Every flop that ``repair_design`` resizes invalidates that net, which is then estimated and timed again on one core.
An estimate of all nets of the release 1.0 placement takes 8.6 s, and 4.9 s without ``scan_en``.
The samples were in the Steiner tree and the Elmore reduction of one very deep tree::

   sta::ReduceToPiElmore::reduceElmoreDfs   (recursion over the tree)
   est::EstimateParasitics::estimateWireParasiticSteiner
   rsz::RepairDesign::repairNet
   rsz::Resizer::findResizeSlacks
   gpl::TimingBase::executeTimingDriven

Marking the net special skips its estimate but not its delay calculation. In a trial with that change the first ``repair_design`` was still in delay calculation after 126 s when it was stopped, so it was not used.

The full rebuffering first picks its drivers, and for every buffer it counts the pins on the net of each of the buffer's pins, supply pins included.
The count walks the net's pin list, and vccd1 and vssd1 have 215,892 pins each::

   99.91 %  odb::dbNetITermItr::size
            rsz::Rebuffer::fullyRebuffer
            rsz::Resizer::findResizeSlacks

Fix
---

``flow/global_place.tcl`` takes the SCE and SCD pins off ``scan_en`` and the supply pins off vccd1 and vssd1 for global placement.
Afterwards the scan pins are connected again, ``global_connect`` restores the supply pins by the power grid's rules, and the stage stops if fewer supply pins are connected than before.
On the floorplan database the same pins came back to the same nets with the same special flag (431,784 pins).
The placer does not use the supply nets, and ``scan_en`` has no timing under case analysis and is rebuilt by the scan stage, so only its pull on the flops is lost.
Density (0.50), the timing-driven mode and the west region are unchanged.

The placer's GPL-0017 line for the region (471,911 um2 of fixed area in 1,258 dummy cells) counts the block's placement blockages wherever they lie: the keep-out (278,415 um2), the seven soft channel blockages between macros (175,256 um2) and nine thin strips along macro edges.
Snapped out to whole sites and rows they give 1,276 row pieces of 471,913 um2, and 18 pieces merge where blockages meet in a row.
None of them is inside the region, which has rows over its whole area, so nothing is changed for it.

Port cells
----------

Each port buffer is now fixed on the free site nearest its pin and kept out of repair (dont_touch).
The register behind an input buffer or in front of an output buffer is put on the free site nearest its buffer, fixed for global placement and movable after it.
The ten buffers driven by a tie cell (the eight ``scan_out`` ports, ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``) are left movable and free after global placement, because the scan stage's tie repair stops on a dont_touch load and its repair may resize them.
After a legalization as in ``flow/place.tcl`` none of these cells had moved and there was no placement violation.

.. list-table::
   :header-rows: 1

   * - Distance from pin centre
     - Release 1.0, final
     - Trial, legalized
   * - Port buffers (217)
     - median 166 um, up to 2,291 um (irq)
     - up to 28.5 um
   * - Port registers (140 ports with one)
     - up to 2,308 um (irq)
     - up to 47.4 um

The ports without a buffer at this stage are the clock, test and scan ports, which later stages buffer, and four address inputs without loads.

Results
-------

Run times are from the stamped logs, with 8 threads on cores 0 to 7.
The trial without the fix was the old stage without the pin placement and the first placement, and it was stopped in its first ``repair_design``.
A second trial with only the ``scan_en`` change gave the rebuffering time with the supply pins connected.

.. list-table::
   :header-rows: 1

   * - Part
     - Without the fix
     - With the fix
   * - Read, port buffers, port cells, region, pins off
     - 8 s
     - 8 s
   * - Initial placement and Nesterov to the first timing-driven pass
     - 57 s
     - 128 s
   * - First pass: ``repair_design``
     - over 515 s, stopped
     - 75 s
   * - First pass: rebuffering
     - 650 s (``scan_en`` change only)
     - 24 s
   * - Rest of the placement, with the second pass
     - not reached
     - 95 s
   * - Pins back, write
     - not reached
     - 7 s
   * - Whole stage
     - 3,336 s in release 1.0
     - 339 s

The committed script, run on its own, gave the same placement in 286 s.
The initial placement took between 7 s and 145 s in these trials, depending on the other jobs on the same cores.

Quality was compared on the global placement databases with ``estimate_parasitics -placement`` and the functional SDC.
HPWL is the sum of the net boxes over cell outlines and pins, and the placer's own figure is its last line.
Because the slack of an unrepaired placement moves by about 2 ns between runs with small changes, the same figures are also given after ``repair_design -slew_margin 45 -cap_margin 20`` as in ``flow/place.tcl``, without legalization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Fix, no port cells
     - Fix with port cells
   * - HPWL, net boxes
     - 3,464,841 um
     - 3,501,996 um (+1.1 %)
     - 3,513,102 um (+1.4 %)
   * - HPWL, placer
     - 2.531e6 um
     - 2.551e6 um
     - 2.573e6 um
   * - Setup WNS / TNS, slow
     - -0.266 / -0.523 ns
     - +0.102 / 0 ns
     - -2.252 / -5.703 ns
   * - Hold WNS
     - +0.063 ns
     - +0.062 ns
     - +0.053 ns
   * - Setup WNS / TNS after repair
     - +0.986 / 0 ns
     - +1.424 / 0 ns
     - +0.302 / 0 ns

The worst path with port cells runs inside ``dp_best`` to ``add_total[82]`` and is slow through unrepaired slews of up to 1.7 ns, which the repair takes to +0.302 ns.
A run that kept the first ``-skip_io`` placement as a start gave the same HPWL (3,502,431 um) and -1.633 ns (TNS -17.862 ns), so that placement is not needed.

Open points
-----------

The effect of ``scan_en`` alone on HPWL was not measured, because a trial with the net connected was stopped after 1,060 s in its first ``repair_design``.
The stages after placement were not run on the new global placement.
The clock roots are placed by ``flow/cts.tcl`` in steps of ten sites and six rows from the pin, so their distance is not bounded at 50 um (43.2 um for clk_core in release 1.0).

Clock and test ports
--------------------

The stages after placement put the first cell of the clock, scan and test pins at the pin, as global placement does for the port buffers.
We ran the changed scan and tree stages, with the shift-mode hold repair, on the placement of the whole run started on 27 December 2026 (``4_place.odb``).
Each pin's first cell was measured as ``flow/integration_figures.py`` measures it, from the pin's centre to the cell's centre with antenna diodes left out, on the tree database.

``flow/cts.tcl`` now searches the sites one by one in order of Manhattan distance, out to 100 sites and 15 rows, and only on rows.
Each clock root buffer and each ``clk_ctrl`` latency buffer goes on the site nearest its pin, fixed in its row's orientation.
Movable cells do not count as obstacles there, so the legalization moves them aside.
The stage stops if one of these buffers ends more than 50 um from its pin.
``flow/scan.tcl`` does the same for the ``scan_in`` buffers, the ``scan_out`` buffers after stitching and the ``scan_en`` and ``test_mode`` buffers (now ``buf_8``), and puts the two delay cells of each ``scan_in`` on the free sites nearest its buffer.
The ``scan_in`` pins lie above the core's north edge at the west end, so about 40 um is the least their buffers can reach.

.. list-table::
   :header-rows: 1

   * - Pins
     - First cell
     - Release 1.0, final
     - Trial, tree
   * - ``clk_core``
     - ``clk_core_root``
     - 43.2 um
     - 24.8 um
   * - ``clk_ctrl``
     - last ``clk_ctrl_delay`` buffer
     - 27.2 um
     - 33.6 um
   * - ``scan_in`` (8)
     - ``scan_in_buffer``
     - 37.5 to 59.2 um
     - 40.6 to 43.3 um
   * - ``scan_out`` (8)
     - ``scan_out`` buffer
     - 22.8 to 29.7 um
     - 24.6 to 30.8 um
   * - ``scan_en``
     - ``scan_en_buffer``
     - 26.8 um
     - 22.9 um
   * - ``test_mode``
     - ``test_mode_buffer``
     - 24.5 um
     - 25.5 um
   * - all 225 connected pins
     - 
     - 155 over 50 um, up to 2,291 um
     - none over 50 um, up to 43.3 um

The four unused address inputs (bits 0 and 1 of ``s_axil_araddr`` and ``s_axil_awaddr``) have no cell, and ``flow/integration_figures.py`` lists them apart and does not count them against the limit.

Kept port buffers and repair
----------------------------

The whole run stopped in the scan stage with the port buffers kept (dont_touch)::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output129/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net129

Stitching had hung the next flop's SCD pin on ``axis_out.m_axis_tdata[34]_reg``, whose Q also drives ``output129``, and ``repair_design`` could not buffer that net past a kept load.
Hold repair stops in the same way where a pin net's only load is kept.
The tree stage of the committed scripts, run on our scan database, stopped in its hold repair::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 's_axis_tdata[30]'.

Our first trial kept the pin nets only while the tree stage repaired, and kept the buffers again after, and it stopped the same way in the shift-mode hold repair that follows, on ``rst_ctrl_n``.
A kept port buffer alone therefore keeps hold buffers off the pin nets only by stopping the repair.
The scan and tree stages now keep the net between each fixed port buffer and its pin, and free the output buffers.
Repair passes over a kept net, so no cell can go in between and no repair removes the buffer, and it may buffer the nets in front of the output buffers.
The input buffers stay kept, because nothing but their pin net feeds them.
An output buffer that the stage's repair resizes gets its own cell back, because a larger cell could overlap its fixed neighbours.
In the trial no repair resized an output buffer, and no hold buffer went onto a pin net in either mode.

Timing
------

The committed tree stage ran on the scan database of our first trial, and the final scripts ran both stages afresh.
The two scan databases differ in the test pins' trees, because the first trial's repair could still resize the test buffers (233 against 360 repair buffers).
The worst slacks before repair differ by up to 17 ps, and the setup slack after repair by 26 ps.
Our first trial's tree stage, on the same scan database as the committed one, reached +0.064 ns after its setup repair against the committed +0.071 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed tree stage
     - Trial, final scripts
   * - Setup WNS / TNS at slow, before repair
     - -0.313 / -0.760 ns
     - -0.330 / -0.851 ns
   * - Hold WNS at fast, before repair
     - -0.173 ns
     - -0.179 ns
   * - Setup WNS at slow, after setup repair
     - +0.071 ns
     - +0.045 ns
   * - Hold WNS at fast, after hold repair
     - stopped (RSZ-3009)
     - +0.030 ns (206 hold buffers)
   * - Shift mode after its hold repair, setup at slow / hold at fast
     - not reached
     - +14.795 / +0.030 ns
   * - ``clk_ctrl`` latency buffers
     - 14
     - 13

Release 1.0's tree stage ended at +0.512 ns setup and +0.028 ns hold on its own placement.
The placement check passed in both stages of the trial, and the floorplan check passed its pin, scan and spare checks on both databases.
Its utilization check, which holds the placed database to its target, fails on both (44.07 % and 44.80 %) as on release 1.0's tree database (44.59 %), because repair, the clock trees and the hold buffers add cells after placement.
The scan shift simulation passed on the trial's stitched netlist.

Open points
-----------

The global route stage, the shift-mode hold repair and the ECO are unchanged and rely on the state that the tree stage writes: pin nets kept, output buffers free.
Their repairs can still resize an output buffer in place, and the antenna repair at global route cannot put a diode on a kept pin net (ODB-0373).
In release 1.0 a diode sat on the pin net of ``s_axil_wdata[16]``, whose first cell was 31 um from the pin, so the global route stage should free the pin nets around its antenna repair as it does the SRAM read stubs.
The trial stopped at the tree stage, so the distances were not measured on a routed database with ``flow/integration_figures.py``.
