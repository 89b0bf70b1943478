Design review
=============

The plan was reviewed before design work by engineers who had no part in it, working concrete cases through it.
A second review of the plan followed and added five cases (R1 to R5 below), and the plan for release 1.1 had a review of its own (P1 to P5).
Each row gives the failing case, its severity, the fix that the specification now carries, and the test or run that covers it.
The last column says what has been run so far; a cover that has not run yet says so.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 24 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR1 The DP recurrence ran through the whole lane pipeline
     - ``C[r-L]`` entered the lanes through the window select, so row ``r``'s length-1 candidate waited for every lane stage of row ``r - 1``; six lanes could not reach 1,088 cycles a column.
     - serious
     - ``stx_dp_best`` keeps the last 24 best costs and selects ``C[r-L]`` at the add stage; the loop is two cycles at every lane count (specification, Schedule of a column).
     - bench run ``workload``: 2,048 cycles a column at three lanes (passed)
   * - DR2 The object table word could not hold a group's sums
     - First and last column, rows, an 11-bit count and full sums need 89 bits against 64.
     - serious
     - The entry holds first column, rows, a saturating count and dithered running means; the last column comes with the close (specification, Object accumulator).
     - the facade groups of the ``workload`` case match the model bit for bit (passed); the model's bound on the mean error (passed)
   * - DR3 Labels per stixel ran out in ordinary scenes
     - A facade 60 rows tall needs 1,152 labels a frame, and grouping stopped at column 341.
     - serious
     - Labels name groups, and only a new group takes one (specification, Merge).
     - the facade of the ``workload`` case forms three 384-column groups with no exhaustion (passed)
   * - DR4 Nothing produced a stixel's motion
     - The prefix unit had no flow sum, so merge had no motion to test.
     - serious
     - A signed flow prefix sum is kept and stored in the column bank.
     - two objects of the ``workload`` case that differ only in flow stay in separate groups (passed)
   * - DR5 No unit could place tlast, and the next frame could overtake the close-out
     - With the output stalled over column 383, the next frame's stixels left before the record with tlast.
     - serious
     - A trailer is the only record with tlast; an end-of-frame marker and the trailer form a barrier per frame (specification, Output order).
     - bench run ``stall``, 12,000-cycle stall from column 383 of each frame (passed)
   * - DR6 A frame cut short never ended
     - An early start of frame or a wrong column length left groups open, and two columns met on one bank.
     - serious
     - Both abort the frame with a trailer flagged aborted; bank pointers run free of the column index.
     - bench runs ``aborts`` and ``core_reset`` (passed)
   * - DR7 A profile write could race a frame start
     - A write and a start-of-frame beat taken at the same edge put the write inside the frame.
     - serious
     - The core decides each profile request from the same sampled ENABLE as the frame start (interface description, Profile access).
     - bench run ``registers`` sweeps a start-of-frame beat around a profile write (passed)
   * - DR8 A reset's assertion crossed domains unsynchronized
     - A reset falling just before an edge cleared registers inside the other domain's capture window.
     - serious
     - Both resets are synchronized on assertion and release and every register is reset synchronously (specification, Clocks, resets and modes).
     - bench reset runs, asserted in each cycle of a profile transfer (passed); sign-off crossings on the final netlist (passed, thirteenth run)
   * - DR9 A control reset alone stranded an accepted AXI4-Lite transfer
     - A write completed on AW and W lost its response to a control reset.
     - serious
     - ``rst_ctrl_n`` is the AXI4-Lite reset and the master is reset with it (interface description, Resets seen from the ports).
     - bench run ``ctrl_reset``, with the master model reset too (passed)
   * - DR10 Corner and edge macros had unreachable pins
     - A corner macro's port-0 pins lay on the core edge, and port-1 pins had no room for tie-offs.
     - serious
     - Core inset 20 um, south row MX and north row R0, end macros 60 um from the west and east core edges.
     - floorplan check in CI (passed); sign-off routing, no open (passed, thirteenth run)
   * - DR11 Traffic past the keep-out shared two strips with the lanes
     - About 900 nets had to pass the two 200 um strips beside the keep-out.
     - serious
     - Prefix, window, lanes and ``stx_dp_best`` all sit west of the keep-out; about 250 nets pass it.
     - global route after placement: no overflow on met1 to met4 (runs/place_first.rst)
   * - DR12 The production ECO's 3% budget had no plan
     - Every endpoint just above 40 ps of hold fails at 60 ps, and every net buffered to 1.5 ns may fail at 1.0 ns.
     - serious
     - The base flow carries a hold margin and a transition target for the ECO, and each base run counts the instances that the ECO would touch.
     - production-stepping ECO of the thirteenth run: 136 cells changed (0.16 %), hold and transition met (passed)
   * - DR13 Utilization differs from sign-off's utilisation_pct
     - The plan divides by the core less the keep-out, sign-off by the whole core.
     - not adopted
     - The specification's definition stands; the floorplan check measures it and the README gives both figures.
     - floorplan check in CI gives both figures (44.96% and 43.09%)
   * - DR14 The discarded-beat counter undercounted
     - Beats discarded once a core cycle and passed as two-cycle levels counted half.
     - minor
     - DISCARD_COUNT lives in the core domain and is read over the synchronous path.
     - bench run ``core_reset`` checks the count (passed)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 24 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1 The trailer could overtake its own frame's last stixels
     - With stixels of the last column queued and no group open, the trailer waited in the empty object queue and the arbiter let it out after one stixel.
     - serious
     - The stixel queue carries an end-of-frame marker, and the trailer leaves only when the marker heads the stixel queue (specification, Output order).
     - bench runs ``stall`` and ``aborts`` (passed)
   * - R2 No offered accumulator format gave a correct mean
     - A 15-bit running mean froze after 100 stixels, and a 15-bit reduced sum dropped values below 32.
     - serious
     - Running means with dithered rounding from an LFSR that the model copies; the model bounds the error against the exact mean.
     - the model's check when it writes the cases (passed, within the allowed 2); every object record against the model (passed)
   * - R3 Paths between the clocks had no allowance for pin skew
     - A 200 ps offset between the pins on the chip broke hold on paths that block sign-off passed.
     - serious
     - The chip must keep the two pins within 150 ps, and the block times every path between the clocks with that 150 ps added to setup and hold uncertainty (interface description, Clocks and resets).
     - placed timing with the skew in the SDC (runs/place_second.rst); sign-off timing (passed, thirteenth run)
   * - R4 Clocked reset on boundary registers alone did not protect them
     - An asynchronously cleared state register changed inside a boundary register's capture window.
     - serious
     - No register has an asynchronous reset; both resets are synchronized on assertion and release.
     - bench reset runs (passed); four-state check after reset (passed); sign-off crossings (passed, thirteenth run)
   * - R5 One parity bit could not separate frames N and N+2
     - With trailer N stalled and frame N+1 aborted after one beat, frame N+2's stixels carried N's parity.
     - serious
     - Queue entries carry no parity; the marker and trailer barrier keeps any number of frames apart.
     - bench run ``aborts`` holds the sink over trailer N, a one-beat aborted frame and the next frame's first column (passed)

Review of release 1.1
---------------------

The plan for release 1.1 (a hand-off that the chip top can read, and spare cells for metal-only fixes) was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 24 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1 The monitor could neither be placed nor wired through the abstract
     - The stock abstract puts one rectangle over the whole block on each of li1 to met5, so the keep-out is blocked on li1 to met3, and with met4 and met5 kept whole every monitor pin is enclosed. A top-level overlap check of bounding boxes also names any instance inside stx's outline.
     - serious
     - Over the keep-out no obstruction on li1 to met3, and met4 and met5 only where the block has shapes, with a met4 band held free by a routing blockage. met5 is obstructed only at its straps. OVERLAP rectangles leave the hole placeable. The integration notes say how the monitor is placed and connected.
     - the LEF check of the written abstract, which fails on the stock one; passed on both databases of the release 1.1 and 1.2 runs (seventeenth and nineteenth runs)
   * - P2 Spare flops with tied inputs stopped the flow
     - A tied clock fails the place stage's unclocked-pin check, a flop off the tree fails the scan stage's flop count, SCE tied breaks the chain in the scan shift simulation, and a plain flop fails the final floorplan check.
     - serious
     - Spare flops are scan flops on their unit's clock, sinks of the tree, stitched into the chains, with D tied.
     - scan shift simulation and final floorplan check on the release 1.1 database with the spare flops in the chains; both passed in the seventeenth and nineteenth runs (102 spare flops stitched)
   * - P3 dont_touch on spare gates broke tie repair and supply connection
     - The scan stage's tie-fanout repair disconnects each load of a tie cell and stops on a dont_touch load (ODB-0370), and global_connect skips dont_touch cells.
     - serious
     - One tie cell for each cluster, global_connect first, then dont_touch on the gates and the cluster's tie cell.
     - the scan stage runs, and sign-off grid and LVS pass with every spare's supply pins connected; all passed in the seventeenth and nineteenth runs
   * - P4 The sign-off compared views that the run had not built yet
     - make signoff ran the sign-off command before the views, so a rebuilt check of committed abstracts found no built file in a clean run, and eco_signoff depended only on the ECO.
     - serious
     - make signoff and eco_signoff depend on the views of their database.
     - whole make signoff from a clean checkout, rebuilt check on both configurations; passed in the seventeenth and nineteenth runs (3 of 3 items on each)
   * - P5 A metal-only fix had no way to meet the antenna rule
     - The flow fixes antennas only with new diodes (3,844 at global route in the thirteenth run, and 28 of the 53 cells that its ECO added), and a new cell breaks the base-layer freeze of a metal-only change.
     - serious
     - Every spare cluster carries a few unconnected diode_2 cells, which a metal-only fix connects.
     - a metal-only ECO that meets antenna with base layers frozen (not run: release 1.2 repairs its RTL by a new layout)
