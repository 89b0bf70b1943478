Clock tree trials on the four-lane scan database
================================================

The whole run of f3c5b84 (runs/release_fourth.rst) failed sign-off on three clock items.
The ``clk_core`` pin drove 0.46 pF, because the tree builder had put its root buffer at the centre of the sinks, half the die away, so the port net showed a 1.98 ns edge at the root buffer's input.
At the typical corner 31 register clock pins were over the 150 ps clock pin limit, up to 287 ps, on a few leaves that the builder had left hundreds of microns across (``dp_best.token_last_reg`` sat on a leaf 622 x 174 um with seven sinks) and on the two leaves that also carried a merge parent SRAM's ``clk0`` pin 517 and 567 um away.
Mean insertion delay at the slow corner was 4.58 ns after the tree step, 1.5 ns of it in the port net and the root buffer's slow input.

We tried the tree step (``flow/cts.tcl``, through its timing repair) on that run's ``4_scan.odb`` with five variants.
The figures are the step's own, on placement parasitics with the calibrated wire values: mean latency at the slow corner, the spread of clock pin latencies (report_clock_latency, maximum less minimum), the register and macro clock pins whose slow-corner slew is over 150 ps, and the worst setup slack after the step's repair.

.. list-table::
   :header-rows: 1

   * - Variant
     - Mean latency, slow (clk_core)
     - Latency spread, slow
     - Clock pins over 150 ps, slow
     - Setup after repair
   * - f3c5b84 as run
     - 4.584 ns
     - 1.348 ns
     - not measured
     - -0.036 ns
   * - a: root buffers at the pins, trees built on named nets
     - 3.881 ns
     - 1.852 ns
     - not measured
     - -0.820 ns
   * - b: root buffers, clusters of 16 sinks within 50 um
     - 4.178 ns
     - 1.378 ns
     - 671 (worst 0.794 ns)
     - -0.086 ns
   * - c: root buffers, the builder's own clustering
     - 4.290 ns
     - 1.527 ns
     - 590 (worst 0.309 ns)
     - -0.005 ns
   * - d: root buffers, clusters within 100 um
     - 4.238 ns
     - 1.608 ns
     - 8,624 (worst 0.686 ns)
     - -0.029 ns
   * - e: as c, with leaf splitting
     - 4.302 ns
     - 1.798 ns
     - 7 (worst 0.151 ns)
     - not reached (stopped)

Variant a named the root buffers' nets and the gated nets to the builder (``-clk_nets``), because it skipped a net that a buffer from timing repair already drives (CTS-0105).
Built that way, the gated branches were no longer balanced against the free ones ("inserted 0 delay buffers"), and setup lost 0.8 ns.
Setting the root buffers' source type to the netlist's lets the builder trace the clock through them as before, and it balanced the branches with 16 delay buffers (variant b).
Fixed cluster sizes or diameters (b and d) left registers on upper-level buffers with long wires, up to 0.79 ns of slew.
The builder's own clustering (c) keeps every pin under 0.31 ns, and splitting each leaf with a pin over 150 ps in two, the far half on a copy of the leaf buffer hung on the same parent net (e), leaves 7 pins at 0.150 to 0.151 ns.
Variant e was stopped in its repair step to start the whole run, so its setup figure is missing.

The flow now uses variant e with a buffer of its own beside each SRAM's ``clk0`` pin.
The latency spread is larger than before, mostly between gated branches, and the port registers stay within the port-skew limit in the whole run (runs/release_fifth.rst).

Checked on the same run's routed and final databases, in sessions of their own:

- Antenna repair on the routed wires (``flow/route.tcl``'s loop on ``5_route.odb``): 46 nets before, 117 pins repaired in the first round and 6 in the second, then 0 nets, with 0 router violations after the second incremental route.
- Shift-mode timing (``flow/shift_timing.tcl``) on ``final.odb`` with its SPEF: worst hold -0.141 ns, clk_core -0.112 ns at the fast corner, which is what sign-off failed. With repair on variant b's tree database, 79 endpoints were repaired to +0.050 ns with 76 buffers at a margin of 0.05 ns; the flow uses the functional repair's 0.03 ns.
- The finish step's stepping estimate on ``5_route.odb``: 92 nets with pins over 1.0 ns (3,908 pins) and 8 hold endpoints under 20 ps, 100 instances or 0.10 % of 95,347, where counting pins had given 4.11 %.
- Clock pin slew from the extracted parasitics at the slow corner: 635 pins over 150 ps, worst 0.450 ns at ``dp_best.token_last_reg/CLK``, which sign-off read as 287 ps at the typical corner.
