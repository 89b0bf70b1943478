# bishkek-stx

`stx` is the stixel segmentation and object grouping block of the stereo-vision processor.
It takes 256-cell disparity columns on a 32-bit AXI4-Stream, splits each column into ground, object and sky stixels by dynamic programming over four DP lanes, joins object stixels across columns with union-find, and sends stixel, object and trailer records on a 64-bit AXI4-Stream.
Software sets it up over AXI4-Lite.
It is one flat level on sky130hd with nine SRAM macros, on `clk_core` (79 MHz) and `clk_ctrl` (39.5 MHz, divided from `clk_core`).

![Placed layout: DP west of the monitor keep-out, macros in two rows](runs/place_first.png)

**State: not signed off.** The RTL, testbench, model, constraints and the flow through placement, scan stitching, clock trees and global routing are in and run. The first detailed route had not converged (19,087 router violations after iteration 3), so there is no final database, GDS or whole sign-off run yet. RTL freeze has not been declared.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_core period, slow corner | 12.66 ns | placed, ideal clocks: WNS +1.238 ns, TNS 0 | runs/place_second.rst, 7a77bb5 |
| clk_ctrl period | 25.32 ns | placed, ideal clocks: WNS +6.19 ns | runs/place_first.rst, RTL 6b92256 |
| Hold (base 40 ps, fast corner) | met | +0.030 ns after the tree, at global route with repair (30 ps margin kept for the ECO) | runs/backend_first.rst, fadc208 |
| Setup after the tree, slow corner | met | +0.929 ns after the tree, +0.289 ns at global route with repair | runs/backend_first.rst, fadc208 |
| Clock trees | latencies matched | clk_core 3.338 ns, clk_ctrl 3.403 ns mean at the slow corner; clk_core skew 0.840 ns | runs/backend_first.rst |
| Scan | eight chains, none changing clock | 7 x 1,622-1,623 flops on clk_core, 250 on clk_ctrl; all flushed by tests/scan/scan_shift.py on the post-tree netlist | runs/backend_first.rst |
| Cycles per column, four lanes | at most 1,600 | 1,536 | bench run `workload`, 31df75c |
| Utilization, core less keep-out (plan's definition) | 45 % in a 2:1 outline | 44.96 % (sign-off's utilisation_pct definition, whole core: 43.09 %), die 3,710 x 1,855 um | runs/place_first.rst |
| Monitor keep-out | about 4 % of the outline, a third in from the west | 524.9 x 525.0 um, 4.00 %, no cells or met1-met3 shapes | `make check_floorplan`, runs/place_first.rst |
| Cells | about 37,000 (estimate) | 89,869 after synthesis, 77,086 without buffers and ties | runs/lane_count.rst |
| Global route overflow, met1-met4 | none | 0 | runs/place_first.rst |
| Maximum transition | 1.5 ns (1.0 ns at the production ECO) | 312 pins over 1.5 ns after antenna repair at global route | runs/backend_first.rst |
| Line and branch coverage | 90 % | 97.4 % lines, 94.8 % branches | `signoff --only coverage`, 31df75c |
| Mutants | 85 % of 30, 70 % of 20 control | 96.7 %, 80 % (29 of 30, 16 of 20) | `signoff --only mutants`, 922d338 |
| Static IR drop | 3 % per rail | not run | |
| Routing, setup and hold with parasitics, both modes, DRC, LVS | SIGNOFF PASS | not run: detailed routing unfinished | runs/backend_first.rst |
| Production ECO (60 ps hold, 1.0 ns transition) | at most 3 % of instances, hold buffers under 8 % of cell area | not run | |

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
