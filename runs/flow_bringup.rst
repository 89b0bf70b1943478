Flow bring-up before the full RTL
=================================

The stage scripts were first run while the units were still being written, on a temporary netlist with the real ports, the real SRAM wrappers and all nine macros, and stand-in logic of about 28,000 cells.
That netlist lived in the scratch build folder only.
Its timing figures mean nothing, but the runs fixed five points of the flow, listed here in the order in which they came up.

Scan flop swap
--------------

``dbInst swapMaster`` refuses to turn a plain flop into a scan flop, because the masters have different pin counts::

   [WARNING ODB-0045] Failed(termSize) to swap: sky130_fd_sc_hd__dfxtp_1 -> sky130_fd_sc_hd__sdfxtp_1

``flow/floorplan.tcl`` therefore rebuilds each flop under its own name and reconnects CLK, D and Q.
The new SCE and SCD pins were left open at first, and ``check_setup`` then reported every one of them as an unconstrained endpoint (2,092 on the temporary netlist).
Both pins now take ``scan_en`` until the chains are stitched, which holds them constant in both modes.

Keep-out rows
-------------

``tapcell`` cuts rows at macros but not at placement blockages, so the first floorplan had 2,958 tap cells inside the monitor keep-out.
The floorplan now splits every row that overlaps the keep-out.
After that, ``check_power_grid`` still found unconnected tap pins along both horizontal edges of the keep-out::

   [WARNING PSM-0038] Unconnected shape on net vccd1 at (889.640um, 600.880um) - (890.100um, 601.360um), layer: met1.

The rail on the row boundary that coincides with the keep-out edge is 0.48 um wide, so half of it would lie inside, and pdngen had cut it at the met1 obstruction.
The rows that touch the keep-out are now split as well, which moves those taps out of its span.

SRAM supplies
-------------

A macro grid with its own met5 straps over each SRAM connected to the macro's met4 rings but to nothing else, because the core grid stops at the macro halo::

   [WARNING PSM-0039] Unconnected instance u_profile.macro/vccd1 at location (...).
   [ERROR PSM-0069] Check connectivity failed on vccd1.

The core met5 straps now run over the macros, and the macro grid only adds the met4 to met5 vias.
``check_power_grid`` passes on both nets.

West region
-----------

The prefix, window and DP units are held west of the keep-out by a region during global placement.
With the region kept for detailed placement, 271 cells of other units that global placement had left inside it could not be legalized (``DPL-0036``), because the detailed placer treats every region as a fence.
The region is now removed after global placement, and detailed placement then moves cells only locally.

Unused SRAM clocks
------------------

``check_setup`` reports the tied-off ``clk1`` pin of every SRAM as an unclocked register pin, and neither case analysis nor ``set_disable_timing`` on that pin removes the warning.
The flow accepts exactly these nine pins and stops on any other unclocked pin.
The early sign-off run on the temporary floorplan passed its ``constrained`` check with the same SDC.

What was not checked
--------------------

Timing, congestion and cell counts of these runs were not used for anything, because the logic was not the design's.
