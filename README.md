# bishkek-stx

`stx` is the stixel segmentation and object grouping block of the stereo-vision processor.
It takes 256-cell disparity columns on a 32-bit AXI4-Stream, splits each column into ground, object and sky stixels by dynamic programming over four DP lanes, joins object stixels across columns with union-find, and sends stixel, object and trailer records on a 64-bit AXI4-Stream.
Software sets it up over AXI4-Lite.
It is one flat level on sky130hd with nine SRAM macros, on `clk_core` (79 MHz) and `clk_ctrl` (39.5 MHz, divided from `clk_core`).

![Placed layout of the first whole make signoff run: DP west of the monitor keep-out, macros in two rows](runs/release_place.png)

**State: not signed off.** RTL freeze is declared at commit 6b92256 (specification, RTL freeze).
The first whole `make signoff` from a clean checkout (runs/release_first.rst, commit 29ab490) ran through scan stitching, the clock trees and global routing with repair, with timing met at every step.
Its detailed route still had 66 violations after iteration 35 and was stopped during iteration 36, 3 h 14 min in, so there is no final database, GDS or sign-off verdict yet.

## Targets and results

Figures are from the run named, on the commit given. Figures before the detailed route rest on placement or global-route parasitics and the typical-only SRAM model, so they are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_core period, slow corner | 12.66 ns | placed, ideal clocks: WNS +1.793 ns; after the tree +1.473 ns; global route with repair +0.906 ns, TNS 0 | runs/release_first.rst, 29ab490 |
| clk_ctrl period | 25.32 ns | global route with repair: WNS +4.667 ns | runs/release_first.rst, 29ab490 |
| Hold (base 40 ps, fast corner) | met | +0.028 ns after the tree, +0.030 ns at global route with repair (30 ps margin kept for the production stepping) | runs/release_first.rst, 29ab490 |
| Clock trees | latencies matched | mean 3.337 ns (clk_core) and 3.411 ns (clk_ctrl) at the slow corner; clk_core skew 0.926 ns | runs/release_first.rst, 29ab490 |
| Scan | eight chains, none changing clock | 7 x 1,622-1,623 flops on clk_core, 250 on clk_ctrl; all flushed on the stitched netlist | `make ci`, a326be6 |
| Cycles per column, four lanes | at most 1,600 | 1,536 | bench run `workload` in `make ci`, a326be6 |
| Utilization, core less keep-out (plan's definition) | 45 % in a 2:1 outline | 44.08 % placed, against 44.1 % placed and 45 % routed planned; die 3,748 x 1,874 um | floorplan check, runs/release_first.rst, 29ab490 |
| Monitor keep-out | about 4 % of the outline, a third in from the west | 529.9 x 530.4 um, 4.00 %, no cells or met1-met3 shapes | floorplan check, 29ab490 |
| Cells | about 37,000 (estimate) | 89,860 after synthesis; 95,794 standard cells without taps at global route, 5,171 of them diodes | runs/release_first.rst, runs/lane_count.rst |
| Global route overflow, met1-met4 | none | 0 | runs/release_first.rst, 29ab490 |
| Detailed route, met1-met4 | no violation | 66 after iteration 35, stopped | runs/release_first.rst, 29ab490 |
| Maximum transition | 1.5 ns (1.0 ns at the production ECO) | one net (10 pins) at 1.57 ns at global route after repair | runs/release_first.rst, 29ab490 |
| Line and branch coverage | 90 % | 98.2 % lines, 96.6 % branches | `make ci`, a326be6 |
| Mutants | 85 % of 30, 70 % of 20 control | 96.7 %, 80 % (29 of 30, 16 of 20) | `make ci`, a326be6 |
| Static IR drop | 3 % per rail | not run | |
| Setup and hold with parasitics, both modes, DRC, LVS | SIGNOFF PASS | not run: detailed route unfinished | runs/release_first.rst |
| Production ECO (60 ps hold, 1.0 ns transition) | at most 3 % of instances, hold buffers under 8 % of cell area | not counted on a routed database | |

The open items with their figures are listed in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface description (`interface.rst`), verification plan, design review |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind `stx_*` wrappers |
| `model/` | bit-accurate Python reference model and the case generator |
| `tests/cases/` | generated stimulus and expected records, one folder per case |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplan check |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, ImageMagick's `convert` for `make picture`, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).
Only a run that ends in SIGNOFF PASS is signed off.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It regenerates the cases and compares them with the committed ones, runs the four-state reset check in Icarus, runs `signoff run signoff/stx.toml --only lock,design,bench,coverage,mutants`, runs the flow through detailed placement with the floorplan check, runs `signoff run signoff/stx.toml --early` on the placed database, and stitches the scan chains and flushes every chain in simulation.
It took 50 minutes on seven cores (commit a326be6), most of it global placement.

Stages can be run one at a time: `make synth`, `make floorplan`, `make pdn`, `make global_place`, `make place`, `make check_floorplan`, `make early`, `make scan`, `make cts`, `make route`, `make finish`, `make scan_sim`, `make xcheck`, `make check_final`, `make picture`.
`make views` (or `make gds`, `lef`, `liberty`, `netlist`, `spef`, `sdc`) writes the hand-off views to `build/stx/views/`: GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF for both corners and the SDC.
`make signoff` rebuilds everything from the checkout, runs `signoff run signoff/stx.toml --record` (every check, both modes), and then the project's own checks: the scan shift simulation on the final netlist, the four-state reset check, the floorplan check on the final database (utilization, keep-out, pin sides, macro rows and orientation, routing layers, scan) and the hand-off views.
The clock skew and insertion delay over every register and macro clock pin are in `build/stx/reports/final_summary.txt`, and the production stepping's figures in `build/stx/reports/eco_estimate.txt`.
The SDC sets no slew limit on clock paths, so no clock-slew script is needed.
Each stage is redone only when the content of its inputs changes.
Results go to `build/stx/`.
