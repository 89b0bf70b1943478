Integration notes
=================

``stx`` is delivered as one hard block with its GDS, netlist, parasitics, LEF and Liberty abstract, and SDC.
This page lists what the chip top must provide and what it can rely on.
Its measured figures (outline, pins, tracks and straps over the keep-out, clock insertion delay and port distances) are generated from the base routed database by ``flow/integration_figures.py``.

Clocks
------

``clk_ctrl`` must be ``clk_core`` divided by two, with every ``clk_ctrl`` rising edge on a ``clk_core`` rising edge at the block's pins.
The two pins may be at most 150 ps apart in either direction.
The block is timed with that 150 ps added to the uncertainty of every path between the clocks, so a larger offset is not covered.
Both clocks must run whenever either reset is asserted, because every register is reset synchronously.

The chip top balances its clock tree against the block's insertion delay, which is measured on the routed database at each corner:

.. include:: integration_figures.rst
   :start-after: .. figures: clocks
   :end-before: .. figures: first cells

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum assertion
     - Note
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - asynchronous to both clocks
   * - ``rst_ctrl_n``
     - 8 ``clk_ctrl`` cycles
     - the AXI4-Lite reset: assert it together with the AXI4-Lite master's reset

A control reset alone abandons an accepted AXI4-Lite transfer, which the AXI protocol allows only when the master is reset with it.
A core reset alone loses the frame in progress without a trailer, and software sees it as CORE_IN_RESET and through the frame number of the next trailer, which restarts at 0.

Test
----

``test_mode`` must be 0 in functional use.
In scan shift both clocks come from the tester at 25 MHz, ``test_mode`` and ``scan_en`` are 1, and both reset pins are held high.
Chains 0 to 6 are on ``clk_core`` and chain 7 on ``clk_ctrl``.
Each ``scan_in`` pin passes a buffer and two ``dlygate4sd3_1`` delay cells (about 1.0 ns at the typical corner, 0.7 ns at the fast one, from the cells' Liberty tables) before its chain's first flop, so that the first flop's hold holds against the spread of the port registers' clock arrivals; the shift-mode input budget of 16 ns is unchanged.

Ports
-----

The budgets below count from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - input stream
     - west
     - ``clk_core``
     - 5.1 ns
     - 6.3 ns
   * - output stream, ``irq``
     - east
     - ``clk_core``
     - 5.1 ns
     - 6.3 ns
   * - AXI4-Lite
     - north, west part
     - ``clk_ctrl``
     - 11.4 ns
     - 11.4 ns

Drivers are taken as sky130_fd_sc_hd__buf_4 and loads as 10 fF.
Pins on the west and east edges are on met3, and pins on the north edge on met2.
The AXI4-Lite pins and ``clk_ctrl`` and ``rst_ctrl_n`` stay in the west 30 % of the north edge, above the register block, and ``clk_core``, ``rst_core_n`` and the scan inputs are on the west edge with the input stream.
Each clock pin drives one clock buffer placed beside it (a clkbuf_16 on ``clk_core`` and a clkbuf_4 on ``clk_ctrl``), so the chip top sees a pin capacitance of a few femtofarads on each clock.

Each port's buffer is fixed on the site nearest its pin, and the register behind an input buffer or in front of an output buffer is placed beside it, so the chip top sees only a short wire of the block on each pin.
The clock roots, the ``clk_ctrl`` latency buffers and the scan and test buffers are placed at their pins in the same way, and the flow stops if any of them lies more than 50 um from its pin.
No repair puts a cell between a pin and its buffer.
The first cell behind each port in the routed database is as follows, and every port is listed under `Port distances`_:

.. include:: integration_figures.rst
   :start-after: .. figures: first cells
   :end-before: .. figures: every port

Outline and pins
----------------

.. include:: integration_figures.rst
   :start-after: .. figures: outline
   :end-before: .. figures: keep-out

The core is 20 um inside the die, and signals use met1 to met4 only.
The block's supply pins (``vccd1``, ``vssd1``) are its met5 straps, and its own grid runs on met1 rails, met4 and met5.
The static IR drop budget of 3 % per rail is for the block and the chip's grid together, so the chip top must keep its own share of the drop to the rail within what the block leaves.

Monitor
-------

The process and temperature monitor is placed by the chip top in the block's keep-out, a square hole centred a third of the way in from the west edge at half height (its size and place are in the outline table above).
The hole holds no cells and no li1 to met3 shapes of the block.
The block's met4 power straps and some of its met4 signal wires cross it from north to south, and its met5 straps cross it from west to east.

The LEF abstract describes the hole as follows:

.. list-table::
   :header-rows: 1

   * - Layer
     - Obstructed in the abstract
   * - nwell, pwell, li1, met1 to met3
     - the die less the keep-out, and the wells also where the n-well of the cells at the rows' ends reaches 0.19 um into the hole
   * - met4
     - the die less the keep-out, and inside the hole only the block's own met4 shapes (straps, signal wires and via landings)
   * - met5
     - only the block's met5 shapes, which are its supply straps across the whole block
   * - OVERLAP
     - the die less the keep-out, so that the hole stays open for placement

The monitor's cells and their wiring use li1 to met3 inside the hole.
Its signals climb to met5 through the met4 band that the floorplan keeps clear of the block's signal wires, and leave the hole on met5 between the block's met5 straps.
met4 is obstructed everywhere outside the hole, so no signal can leave the hole on met4 or below.
The monitor takes its supply from the straps that cross the hole.
The met5 straps are the block's ``vccd1`` and ``vssd1`` pins, so the chip top connects to them with via4 down to the monitor's own met4, placed between the block's met4 shapes.
The met4 straps are the same nets but appear in the abstract as obstructions only.

The tracks left free over the hole and the straps that cross it are counted from the routed database.
These figures, like the others on this page, are taken from the routed database of release 1.3 (the generated file's first line names the run).

.. include:: integration_figures.rst
   :start-after: .. figures: keep-out
   :end-before: .. figures: clocks

A top-level check that compares instance bounding boxes will report the monitor inside stx's outline.
This is expected, because the abstract's OVERLAP rectangles leave the hole open, so the chip top waives that report for the monitor.
The kit's technology LEF defines no OVERLAP layer, so a tool uses these rectangles only when the chip top's technology LEF declares one (``LAYER OVERLAP`` with ``TYPE OVERLAP``).
OpenROAD without it warns (ODB-0176) and reads the rest of the abstract.

Metal fill and density are left to the chip top, which fills the hole together with the monitor.
The block's database contains no fill.

Estimates
---------

The SRAMs have only a typical Liberty view, which stands in at the slow and fast corners with a 10 % derate on their own delays.
Every timing figure through an SRAM, the block's Liberty abstract at both corners, the power figure (each SRAM taken as 5 mW) and the static IR drop therefore rest on that model and are estimates.

Two databases
-------------

Two routed databases are delivered, with the same outline, pins, macros, power grid and clock tree.
The base database is for engineering samples and is timed with 40 ps of hold uncertainty and a 1.5 ns maximum transition.
The production stepping's database comes from an ECO on the base, timed with 60 ps of hold uncertainty and a 1.0 ns maximum transition on every net of the block, and differs only in the buffers and cell sizes that the ECO changed (listed in its change table).
In the twelfth run's ECO seven output ports (``irq`` and ``s_axil_rdata`` bits 5, 6, 8, 12, 14 and 15) gained a buf_8 at their pins, which changes their clock-to-output delay and output slew against the base, so the chip top must time each database with its own Liberty abstract.
Each database has its own GDS, netlist, SPEF at the slow and fast corners, SDC for each mode, LEF abstract and Liberty at the slow and fast corners, each corner's view written in a session of its own.
Each SDC is written by the timing tool from a session of its own mode and stands alone, so it sources no script and names no file.
It reads without a warning against the delivered netlist and the kit's and SRAMs' views.
Written from release 1.0's two databases, the abstracts have the same obstructions.

Port distances
--------------

The distance from each pin to the first cell behind it, farthest first:

.. include:: integration_figures.rst
   :start-after: .. figures: every port
