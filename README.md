# bishkek-stx

`stx` is the stixel segmentation and object grouping block of the stereo-vision processor.
It takes 256-cell disparity columns on a 32-bit AXI4-Stream, splits each column into ground, object and sky stixels by dynamic programming over three DP lanes, joins object stixels across columns with union-find, and sends stixel, object and trailer records on a 64-bit AXI4-Stream.
Software sets it up over AXI4-Lite.
It is one flat level on sky130hd with nine SRAM macros, on `clk_core` (79 MHz) and `clk_ctrl` (39.5 MHz, divided from `clk_core`).

![Routed layout of the eighth make signoff run (7e060ab): DP west of the monitor keep-out (green), SRAM rows on the north and south edges](runs/release_eighth.png)

**State: stx (base database) SIGNOFF PASS and stx_eco (production stepping) SIGNOFF PASS, in one `make signoff` of commit 7e060ab; release 1.0 not declared.**
RTL freeze is declared at commit 2e27f0d, which sets three DP lanes (specification, RTL freeze).
The eighth `make signoff` (runs/release_eighth.rst) ends in **SIGNOFF PASS stx** on the tree of 7e060ab: 28 checks pass, among them setup (+0.603 ns at ss), hold at ss, tt and ff in both modes (+0.031 ns at ff), clock pin slew (128.4 ps at tt), port-register skew (0.416 ns), electrical, antennas, DRC, LVS, routing, grid, IR drop, the register proof against the RTL, equivalence, gate-level simulation, coverage and mutants; the scan shift simulation, the four-state check and the floorplan check pass on its final database.
The same run's production-stepping ECO (runs/eco_third.rst) changed 101 of 86,649 cells (0.12 %) and ends in **SIGNOFF PASS stx_eco** (29 checks, frozen and rtl among them).
`runs/signoff.csv` is that run's record for both, and `signoff/pending` is empty.

Open:
- That run took synthesis to placement from the seventh run (runs/release_seventh.rst, a clean clone of 3db8735 with an empty build folder) and its scan stage from 3845e3c, all on the same input files; a whole `make signoff` of 7e060ab from an empty build folder, the condition for release 1.0, has not been run.
- `signoff run signoff/stx.toml --release` on the same database failed on rtl alone: at the 100 conflicts that its proof used there (3,000 in the passing run), 11 flops that synthesis left unnamed (`cell_*`) or merged across units found no partner and 1,189 registers went unproved. Keeping every flop's name in synthesis is the fix; it needs a new run. `--release` on stx_eco was not run.

## Targets and results

Figures are from the run named, on the commit given. "Sign-off" figures are the `signoff` command's own.
The base database is for engineering samples; the production stepping's database is the ECO on it.

| Target | Specification | Base database (eighth run, 7e060ab) | Production stepping (ECO on the eighth run, 7e060ab) |
|---|---|---|---|
| clk_core period, slow corner | 12.66 ns | sign-off worst setup slack +0.603 ns | sign-off worst setup slack +0.618 ns |
| Hold | met at ss, tt, ff (40 ps base, 60 ps stepping) | +0.319 ns (ss), +0.100 ns (tt), +0.031 ns (ff), both modes | +0.275 ns (ss), +0.086 ns (tt), +0.024 ns (ff), both modes, with 60 ps |
| Maximum transition | 1.5 ns base, 1.0 ns stepping | sign-off electrical passes; flow count 0 pins over 1.0 ns after finish | sign-off electrical passes (1.0 ns on core nets); flow count 0 pins over 1.0 ns |
| Clock trees | tree built; clock pin slew at tt at most 150 ps; port registers within 0.5 ns of the mean | clock pin slew 128.4 ps at tt; mean latency 4.069 ns (clk_core) and 4.259 ns (clk_ctrl) at ss; port registers within 0.416 ns; skew 0.710 ns | frozen (sign-off frozen 8 of 8); clock pin slew 128.5 ps at tt |
| Cycles per column, three lanes | at most 2,112 | 2,048 (sign-off bench) | same RTL |
| Outline | 45 % in a 2:1 rectangle, die 6.75 to 6.97 mm2 | die 3,704.64 x 1,852.32 um, 6.862 mm2 (goal passes); 45.40 % routed (floorplan check passes) | frozen |
| Monitor keep-out | about 4 % of the outline, a third in from the west, no cells or met1-met3 | 523.9 x 525.0 um, 4.01 %, no cells, no met1-met3 shapes (floorplan check on the final database) | frozen |
| Cells | about 37,000 (estimate) | 79,696 after synthesis; 86,649 placed standard cells after routing | 86,649 + 23 added, 78 resized |
| Scan | eight chains, none changing clock | 7 x 1,516-1,517 flops on clk_core, 250 on clk_ctrl, each scan input behind two delay cells; all eight flushed on the final netlist | chains unchanged (scan flush not run on the ECO netlist) |
| DRC, LVS, antennas | SIGNOFF PASS | all clean | all clean |
| RTL against netlist | proved | sign-off rtl passes (351 of 33,832 compare points, multiplier products, rest on random cycles); the `--release` run of the same database failed it at 100 conflicts (11 flops without a partner) | sign-off rtl passes |
| Line and branch coverage | 90 % | 98.2 % lines, 96.6 % branches | same RTL |
| Mutants | 85 % of 30, 70 % of 20 control | 100 % (30 of 30), 80 % (16 of 20) | same RTL |
| Power | | 137.7 mW (sign-off estimate; SRAMs from their Liberty) | 137.8 mW |
| Static IR drop | 3 % per rail | 0.034 % (vssd1), 0.032 % (vccd1) | 0.034 % |
| Production ECO | at most 3 % of instances, hold buffers under 8 % of cell area | estimate after finish: 0 instances; hold buffers 0.49 % of cell area | 101 instances, 0.12 % (sign-off's own count 0.133 %); hold buffers 0.50 % of cell area |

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
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, ImageMagick's `convert` for `make picture`, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).
Only a run that ends in SIGNOFF PASS is signed off.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It regenerates the cases and compares them with the committed ones, runs the four-state reset check in Icarus, runs `signoff run signoff/stx.toml --only lock,design,bench,coverage,mutants`, runs the flow through global placement, legalizes a copy of it (`flow/legalize.tcl`) for the floorplan check and `signoff run signoff/stx.toml --early`, and stitches the scan chains into that copy and flushes every chain in simulation.
It passed in 3,423 s in a clean clone with an empty HOME on commit 3db8735, with a whole `make signoff` running beside it. Of the flow scripts that `make ci` runs, later commits change only `flow/scan.tcl` (the pending list, which its sign-off steps read, was emptied; it held no row for their checks), and `make ci_scan` of 4ce1720 passed in that clone with an empty HOME (1,024 s, its earlier stages kept, since their inputs are unchanged); alone on the machine it took 2,810 s on e23fa97, 2,128 s of that global placement, whose timing-driven repair uses the calibrated wire values.

Stages can be run one at a time: `make synth`, `make floorplan`, `make pdn`, `make global_place`, `make place`, `make check_floorplan`, `make early`, `make scan`, `make cts`, `make route`, `make finish`, `make scan_sim`, `make xcheck`, `make check_final`, `make picture`, `make eco`.
`make views` (or `make gds`, `lef`, `liberty`, `netlist`, `spef`, `sdc`) writes the hand-off views to `build/stx/views/`, and `make eco_views` those of the ECO database to `build/stx/eco/views/`: GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF for both corners and the SDC.
`make signoff` rebuilds everything from the checkout, runs `signoff run signoff/stx.toml --record` (every check, both modes), and then the project's own checks: the scan shift simulation on the final netlist, the four-state reset check, the floorplan check on the final database (utilization, keep-out, pin sides, macro rows and orientation, routing layers, scan) and the hand-off views.
It then runs the production stepping's ECO on the final database (`make eco`, `flow/eco.tcl`), writes its change table (`make eco_changes`, `flow/eco_changes.py`) and its views (`make eco_views`), and runs `signoff run signoff/stx_eco.toml` on it (`make eco_signoff`).
The clock skew, insertion delay and clock pin slew over every register and macro clock pin are in `build/stx/reports/final_summary.txt` and `final_clock_slew.txt`, shift-mode timing in `*_shift_timing.txt`, the production stepping's estimate in `eco_estimate.txt`, and the ECO's figures in `build/stx/eco/reports/`.
`python3 flow/worst_paths.py build/signoff/stx/timing` lists the three worst setup and hold paths of each mode and corner of a sign-off run.
The wire parasitics of the estimates from global placement to global routing are set in `flow/rc.tcl`, calibrated against the extracted SPEF of runs/release_second.rst.
Each stage is redone only when the content of its inputs changes.
Results go to `build/stx/`.
