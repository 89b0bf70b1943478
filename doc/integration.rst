Integration notes
=================

``stx`` is delivered as one hard block with its GDS, netlist, parasitics, LEF and Liberty abstract, and SDC.
This page lists what the chip top must provide and what it can rely on.

Clocks
------

``clk_ctrl`` must be ``clk_core`` divided by two, with every ``clk_ctrl`` rising edge on a ``clk_core`` rising edge at the block's pins.
The two pins may be at most 150 ps apart in either direction.
The block is timed with that 150 ps added to the uncertainty of every path between the clocks, so a larger offset is not covered.
Both clocks must run whenever either reset is asserted, because every register is reset synchronously.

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

Every port has a register next to its pin.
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
Each clock pin drives one clkbuf_16 placed beside it, so the chip top sees a pin capacitance of a few femtofarads on each clock.

Outline, power and monitor
--------------------------

The die is 3,704.64 x 1,852.32 um with the core 20 um inside it, and signals use met1 to met4 only.
The block's supply pins (``vccd1``, ``vssd1``) are its met5 straps, and its own grid runs on met1 rails, met4 and met5.
The static IR drop budget of 3 % per rail is for the block and the chip's grid together, so the chip top must keep its own share of the drop to the rail within what the block leaves.
The process and temperature monitor's square keep-out is inside the block, from x = 972.90 to 1,496.84 um and y = 663.68 to 1,188.64 um (a 524 um square, 4.0 % of the outline), centred a third of the way in from the west edge at half height.
It holds no cells and no met1 to met3 shapes, so the monitor and its routing can be placed there at the chip level, and met4 and met5 cross it.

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
