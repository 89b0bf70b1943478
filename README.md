# bishkek-stx

`stx` is the stixel segmentation and object grouping block of the stereo-vision processor.
It takes 256-cell disparity columns on a 32-bit AXI4-Stream, splits each column into ground, object and sky stixels by dynamic programming over three DP lanes, joins object stixels across columns with union-find, and sends stixel, object and trailer records on a 64-bit AXI4-Stream.
Software sets it up over AXI4-Lite.
It is one flat level on sky130hd with nine SRAM macros, on `clk_core` (79 MHz) and `clk_ctrl` (39.5 MHz, divided from `clk_core`).

![Routed layout of the thirteenth make signoff run (0a07cea): DP west of the monitor keep-out (green), SRAM rows on the north and south edges](runs/release_thirteenth.png)

**Release 1.0 is commit 0a07cea: one whole `make signoff` of it from a clean checkout with an empty build folder (the thirteenth run, runs/release_thirteenth.rst) gives SIGNOFF PASS stx (29 checks) for the engineering samples and SIGNOFF PASS stx_eco (30 checks) for the production stepping, and `signoff run --release` on that build gives SIGNOFF PASS on both (stx 30 passed, stx_eco 31 passed).**
The targets table below is release 1.0's. RTL freeze is declared at commit 2e27f0d, which sets three DP lanes (specification, RTL freeze).

**Release 1.1 is in progress on main and is not signed off.** The fifteenth run (runs/release_fifteenth.rst, picture runs/release_fifteenth.png with the spare clusters ringed) is `make signoff` of 91bbdae from a clean checkout, started again from global routing after each of five fixes to that stage, so its database comes from the flow of c46aaf7. Its base sign-off is **SIGNOFF FAIL on hold alone** (-0.106 ns at ss, -0.057 ns at ff, one scan hop with 0.40 ns of clock skew, both modes); the other 28 checks pass, among them LVS, DRC, grid, gatesim, rtl and equiv with the spare cells in, and setup is +0.149 ns. The project's own checks pass on its final database: floorplan check (45.09 % routed, 51 spare clusters), LEF check, pin check (every connected port's first cell within 43.3 um of its pin), scan shift simulation and four-state check. Its ECO changed 118 instances (0.13 %) and no spare cell, and its netlist passes the scan shift simulation; the ECO's sign-off had not ended when the session stopped.
What main changes against 1.0, with the RTL unchanged:
- The LEF abstract leaves the monitor keep-out open (li1 to met3 free over it, met4 only at the block's own shapes, met5 only at the straps, OVERLAP rectangles round the hole), checked by `flow/check_lef.py`, which fails on 1.0's stock abstract with 14 faults. A met4 band over the middle of the keep-out is obstructed between the straps, so the monitor's via stacks reach met4 and met5 there.
- Every delivered SDC is written by `write_sdc` in a session of its mode and read back against the views alone. doc/integration.rst takes its outline, pin, track, strap and insertion-delay figures from `flow/integration_figures.py` and says how the chip top places and connects the monitor.
- The pins come from `flow/pins.csv`, written once by `flow/write_pins.tcl` from 1.0's routed database, so they are 1.0's. Every port's first cell is placed at its pin (the port buffers, the clock roots, the scan and test buffers), and `make check_ports` fails if one lies more than 50 um away (155 ports did in 1.0, irq's at 2,291 um).
- 51 clusters of spare cells (1 % of the cell area: gates with inputs tied and outputs open, two scan flops on the tree and in the chains, three unconnected diodes and a tie cell each) are put in after global placement (doc/spec.rst, Spare cells).
- Global placement takes about 4 to 6 minutes instead of 56 (runs/place_runtime.rst): the timing-driven passes had re-estimated the 22,125-pin scan enable after every flop change and counted the supply nets' 215,892 pins before each rebuffering.
- The reset exceptions end at the synchronizers' first stages; from the pins alone they also covered the test bypass and every antenna diode on the reset nets, which is why the excepted endpoints moved from 12 to 20 to 54 between runs (4 in the fifteenth run).
- `make signoff` builds the views first, runs the scan shift simulation, LEF check and pin check on the ECO's database as well, and `make -n signoff` only prints.

Open and known weaknesses:
- Release 1.1: hold fails at sign-off in the fifteenth run (signoff/pending gives the figure and cause); the hold repair at global route came before the second antenna repair and its full route, and f2e0f7f repeats it after the last route (on the fifteenth run's global route it reached +0.100 ns at ff); that change has not been through a whole run. The release views are not committed yet, so signoff/*.toml have no [[rebuilt]] entry, and a whole run of one commit from a clean checkout is still to be made.
- Global routing hands over to a full route wherever an incremental route (inside the antenna repair or a legalization) stops on overflow (GRT-0232); the fifteenth run needed both hand-overs and ended with at most two congested gcells at dp_best bank 0's read data, which detailed routing cleared.
- The sign-off rtl check rests 321 of 33,750 compare points (backtrack.depth_product_high and others, the multiplier products) on 20,000 random cycles rather than a proof, and its drc check does not check metal density (both as noted by the thirteenth run's sign-off). Metal fill and density are left to the chip top (doc/integration.rst).
- Four control mutants survive sign-off's mutant run (16 of 20 caught, bar 70 %); `make mutant_proofs` proves with k-induction that none of them can change what its module's ports see (doc/verification.rst), so no test can catch them.
- Power (138.5 mW in 1.0) and IR drop rest on the SRAMs' typical-only Liberty and are estimates, as are the paths that touch the macros.
- The placer reports the block's placement blockages (keep-out, macro channels and edge strips) as 0.47 mm2 of fixed area for the west region (GPL-0017), although none lies inside it. The region has rows over its whole area, so the figure is left as it is.
- The kit's technology LEF has no OVERLAP layer, so a tool reads the abstract's OVERLAP rectangles only where the chip top declares one; OpenROAD warns (ODB-0176) and reads the rest.

## Targets and results

Figures are from the thirteenth run, `make signoff` of 0a07cea from a clean checkout (runs/release_thirteenth.rst, with the stage details in runs/release_twelfth.rst, whose databases it reproduced byte for byte). "Sign-off" figures are the `signoff` command's own.
The base database is for engineering samples; the production stepping's database is the ECO on it.

| Target | Specification | Base database (stx) | Production stepping (stx_eco, ECO on the base) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **PASS**, 29 checks; --release PASS | **PASS**, 30 checks; frozen 8 of 8; goals pass; --release PASS |
| clk_core period, slow corner | 12.66 ns | worst setup slack +0.340 ns (m_axis_tready into axis_out's frame counter) | +0.339 ns |
| Hold | met at ss, tt, ff (40 ps base, 60 ps stepping) | +0.226 ns (ss), +0.114 ns (tt), +0.050 ns (ff), both modes | +0.213 ns (ss), +0.092 ns (tt), +0.034 ns (ff), both modes, with 60 ps |
| Maximum transition | 1.5 ns base, 1.0 ns stepping | passes at 1.5 ns; worst 0.857 ns at ss (a macro address pin) | passes at 1.0 ns; worst 0.792 ns at ss (a macro address pin); irq 1.324 ns before the ECO, buffered at its pin |
| Clock trees | tree built; clock pin slew at tt at most 150 ps; port registers within 0.5 ns of the mean | clock pin slew 116.6 ps at tt; mean latency 4.187 ns (clk_core) and 4.354 ns (clk_ctrl) at ss; port registers within 0.269 ns | frozen (sign-off frozen 8 of 8) |
| Cycles per column, three lanes | at most 2,112 | 2,048 (sign-off bench) | same RTL |
| Outline | 45 % in a 2:1 rectangle, die 6.75 to 6.97 mm2 | die 3,731.84 x 1,865.92 um, 6.963 mm2 (goal passes); 44.86 % routed (floorplan check passes) | frozen |
| Monitor keep-out | about 4 % of the outline, a third in from the west, no cells or met1-met3 | 527.6 x 527.7 um, 4.00 %, no cells, no met1-met3 shapes (floorplan check on the final database) | frozen |
| Cells | about 37,000 (estimate) | 79,195 after synthesis (11,048 flops); 86,828 standard cells after routing (no taps or fill) | 86,828 + 53 added, 83 resized |
| Scan | eight chains, none changing clock | 7 x 1,542-1,543 flops on clk_core, 250 on clk_ctrl; all eight flushed on the final netlist | chains unchanged; all eight flushed on the ECO netlist (run by hand after the thirteenth run) |
| DRC, LVS, antennas | SIGNOFF PASS | clean (236 KLayout rules; 624,258 instances and 83,543 nets compared; 0 router violations) | clean (236 KLayout rules; LVS clean; 0 router violations) |
| RTL against netlist | proved | sign-off rtl and equiv pass | sign-off rtl and equiv pass |
| Line and branch coverage | 90 % | 98.2 % lines, 96.6 % branches | same RTL |
| Mutants | 85 % of 30, 70 % of 20 control | 100 % (30 of 30), 80 % (16 of 20; the four survivors proved equivalent by `make mutant_proofs`) | same RTL |
| Power | | 138.5 mW (sign-off estimate; SRAMs from their Liberty) | 138.6 mW |
| Static IR drop | 3 % per rail | 0.034 % | 0.034 % |
| Production ECO | at most 3 % of instances, hold buffers under 8 % of cell area | estimate after finish: 1 instance; hold buffers 0.65 % of cell area | 136 instances, 0.16 % (sign-off eco_changed_pct 0.166 %); hold buffers 0.65 % of cell area |

`runs/signoff.csv` is the thirteenth run's --record for stx and stx_eco (identical to the twelfth's), the ECO's change table is runs/eco_changes_seventh.csv, and runs/runs.csv lists every run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface description (`interface.rst`), verification plan, design review |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind `stx_*` wrappers |
| `model/` | bit-accurate Python reference model and the case generator |
| `tests/cases/` | generated stimulus and expected records, one folder per case |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes, and the production stepping's versions of both |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplan check |
| `signoff/` | sign-off configurations of the base (`stx.toml`) and the production stepping (`stx_eco.toml`), the locked limits and the pending list |
| `views/` | LEF and Liberty abstracts (slow and fast) of the base (`views/stx/`) and of the production stepping (`views/stx_eco/`), as released, copied by `make release_views`; sign-off compares each with the one just built |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, ImageMagick's `convert` for `make picture`, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).
Only a run that ends in SIGNOFF PASS is signed off.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It regenerates the cases and compares them with the committed ones, runs the four-state reset check in Icarus, runs `signoff run signoff/stx.toml --only lock,design,bench,coverage,mutants`, runs the flow through global placement, legalizes a copy of it (`flow/legalize.tcl`) for the floorplan check and `signoff run signoff/stx.toml --early`, and stitches the scan chains into that copy and flushes every chain in simulation.
CI passed on the release commit 0a07cea in 4,489 s, most of it global placement (3,336 s). With the faster global placement, `make ci` of 91bbdae in a clean clone with an empty HOME, on five cores beside a whole run, passed in 1,276 s (global placement 216 s), against the 20-minute aim; the CI of this landing is the first figure on the CI machine.

Stages can be run one at a time: `make synth`, `make floorplan`, `make pdn`, `make global_place`, `make place`, `make check_floorplan`, `make early`, `make scan`, `make cts`, `make route_global`, `make route`, `make route_hold`, `make finish`, `make scan_sim`, `make xcheck`, `make check_final`, `make picture`, `make eco`.
`make mutant_proofs` proves with SymbiYosys and Yices that the four surviving control mutants are equivalent at their modules' ports (a negative control for each module must fail), writes its results to `build/formal/`, and runs on its own, outside `make ci` and `make signoff`.
`make views` (or `make gds`, `lef`, `liberty`, `netlist`, `spef`, `sdc`) writes the hand-off views to `build/stx/views/`, and `make eco_views` those of the ECO database to `build/stx/eco/views/`: GDS, the LEF abstract (`flow/abstract_lef.py`, with the monitor keep-out open), Liberty at the slow and fast corners, netlist, SPEF for both corners and a stand-alone SDC for each mode, written by `write_sdc` in a session of that mode and read back against the views alone (`flow/check_views_sdc.tcl`).
`make release_views` copies the LEF and Liberty abstracts of both databases to `views/`, and `make doc_figures` writes the figures that doc/integration.rst includes (`flow/integration_figures.py`).
`make signoff` rebuilds everything from the checkout and writes the views, runs `signoff run signoff/stx.toml --record` (every check, both modes), and then the project's own checks: the scan shift simulation on the final netlist, the four-state reset check, the floorplan check on the final database (utilization, keep-out, pin sides, macro rows and orientation, routing layers, scan, spare clusters), the LEF check of the abstract (`make check_lef`, `flow/check_lef.py`) and the distance from every pin to its first cell, at most 50 um (`make check_ports`).
It then runs the production stepping's ECO on the final database (`make eco`, `flow/eco.tcl`), writes its change table (`make eco_changes`, `flow/eco_changes.py`, which also fails if a spare cell changed) and its views (`make eco_views`), runs the scan shift simulation on the ECO's netlist and the LEF and pin checks on its database, and runs `signoff run signoff/stx_eco.toml` on it (`make eco_signoff`).
The base's branch (its sign-off and own checks) and the production stepping's branch (ECO, its checks and its sign-off) run side by side, each in order.
Each step is a recipe line of its own, so `make -n signoff` only prints them, and the target fails at the end if any step failed (`build/stx/signoff.failed` names them).
The clock skew, insertion delay and clock pin slew over every register and macro clock pin are in `build/stx/reports/final_summary.txt` and `final_clock_slew.txt`, shift-mode timing in `*_shift_timing.txt`, the production stepping's estimate in `eco_estimate.txt`, and the ECO's figures in `build/stx/eco/reports/`.
`python3 flow/worst_paths.py build/signoff/stx/timing` lists the three worst setup and hold paths of each mode and corner of a sign-off run.
`make route_hold` repairs the hold violations that are left on the extracted wires of the detailed route, as the production stepping's ECO does, and routes the changed nets again (`flow/route_hold.tcl`).
The wire parasitics of the estimates from global placement to global routing are set in `flow/rc.tcl`, calibrated against the extracted SPEF of runs/release_second.rst.
Each stage is redone only when the content of its inputs changes.
Results go to `build/stx/`.
