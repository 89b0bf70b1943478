# bishkek-stx

`stx` is the stixel segmentation and object grouping block of the stereo-vision processor.
It takes 256-cell disparity columns on a 32-bit AXI4-Stream, splits each column into ground, object and sky stixels by dynamic programming over three DP lanes, joins object stixels across columns with union-find, and sends stixel, object and trailer records on a 64-bit AXI4-Stream.
Software sets it up over AXI4-Lite.
It is one flat level on sky130hd with nine SRAM macros, on `clk_core` (79 MHz) and `clk_ctrl` (39.5 MHz, divided from `clk_core`).

![Routed layout of the tenth make signoff run (a1f720a): DP west of the monitor keep-out (green), SRAM rows on the north and south edges](runs/release_tenth.png)

**State: stx (base database) SIGNOFF PASS in a whole `make signoff` of a1f720a from an empty build folder; the project's floorplan check fails on that database by 0.03 points of utilization; stx_eco (production stepping) SIGNOFF FAIL on electrical in the run before it; release 1.0 not declared.**
RTL freeze is declared at commit 2e27f0d, which sets three DP lanes (specification, RTL freeze).
On the eighth run's database `signoff run --release` failed rtl: its proof ran at 100 conflicts, where make signoff's had run at 3,000, and could not pair the registers that synthesis had merged or left unnamed. Synthesis now keeps every RTL register as a flop of its own under its RTL name (295b192); in the rtl checks of the ninth and tenth runs no netlist flop is without an RTL partner. The release bars themselves have not been run on the new synthesis.

- The tenth `make signoff` (runs/release_tenth.rst) started from a clean clone with an empty build folder; its checkout was fast-forwarded from 28c8f3d to a1f720a during placement, before global routing, the only stage that a1f720a changes. It ends in **SIGNOFF PASS stx**: 29 checks, lock among them; setup +0.505 ns at ss, hold +0.040 ns at ff (+0.077 tt, +0.166 ss) in both modes, clock pin slew 127.3 ps at tt, port-register skew 0.458 ns, electrical, antennas, DRC, LVS, routing, grid, IR drop, the register proof against the RTL, equivalence, gate-level simulation, coverage and mutants. `runs/signoff.csv` holds its record for stx.
- Its make target stopped after the sign-off command: the first sub-make computed the global-route stage's hash from the fast-forwarded script and started that stage again, and it was stopped 31 s in, before it wrote anything. The project's own checks were then run by hand on the final database: the four-state check passes, the scan shift simulation flushes all eight chains on the final netlist, and the floorplan check **fails on utilization, 45.53 % routed against 45.0 % within half a point** (the tree, hold buffers, diodes and repair add 1.44 points after placement, against the 0.9 points that the outline allows for).
- The ninth `make signoff` (runs/release_ninth.rst, 28c8f3d, whole run from an empty build folder, resumed at global routing after two fixes there) failed stx on one hold endpoint at ff by 0.005 ns; a1f720a raises the global-route hold margin from 60 to 100 ps, which the tenth run confirms. Its production-stepping ECO changed 147 of 86,496 cells (0.17 %) and ends in **SIGNOFF FAIL stx_eco** on electrical alone: 11 pins over 1.0 ns (1.278 ns) behind a constant that crosses from merge into axis_out, over which repair_design passes (signoff/pending). `runs/signoff.csv` holds that run's record for stx_eco.
- The eighth run (runs/release_eighth.rst, 7e060ab) signed off both databases on the earlier synthesis, with its synthesis to placement copied from the seventh run.

Open:
- The floorplan's late-growth allowance (flow/setup.tcl) is 0.9 points against 1.44 measured, so the routed layout lands 0.03 points over the floorplan check's bound; it needs the measured figure and a new whole run.
- The constant net in axis_out (stixel_record[63] through axis_out.cell_6 and cell_7) stays at 1.29 ns at ss on the base, which fails the production stepping's 1.0 ns.
- The tenth run's ECO, its sign-off and views, and `signoff run --release` on either configuration, were not run; release 1.0 needs them from one whole `make signoff` of a single commit.

## Targets and results

Figures are from the run named, on the commit given. "Sign-off" figures are the `signoff` command's own.
The base database is for engineering samples; the production stepping's database is the ECO on it.

| Target | Specification | Base database (tenth run, a1f720a) | Production stepping (ECO on the ninth run, 28c8f3d) |
|---|---|---|---|
| clk_core period, slow corner | 12.66 ns | sign-off worst setup slack +0.505 ns | sign-off worst setup slack +0.682 ns |
| Hold | met at ss, tt, ff (40 ps base, 60 ps stepping) | +0.166 ns (ss), +0.077 ns (tt), +0.040 ns (ff), both modes | +0.226 ns (ss), +0.086 ns (tt), +0.030 ns (ff), both modes, with 60 ps |
| Maximum transition | 1.5 ns base, 1.0 ns stepping | sign-off electrical passes at 1.5 ns; 11 pins over 1.0 ns (1.292 ns, flow count after finish) | **fails**: 11 pins over 1.0 ns, worst 1.278 ns (sign-off electrical) |
| Clock trees | tree built; clock pin slew at tt at most 150 ps; port registers within 0.5 ns of the mean | clock pin slew 127.3 ps at tt; mean latency 4.132 ns (clk_core) and 4.224 ns (clk_ctrl) at ss; port registers within 0.458 ns; skew 0.910 ns | frozen (sign-off frozen 8 of 8); clock pin slew 124.7 ps at tt |
| Cycles per column, three lanes | at most 2,112 | 2,048 (sign-off bench) | same RTL |
| Outline | 45 % in a 2:1 rectangle, die 6.75 to 6.97 mm2 | die 3,704.64 x 1,852.32 um, 6.862 mm2 (goal passes); **45.53 % routed, over the floorplan check's 45.5 %** | frozen |
| Monitor keep-out | about 4 % of the outline, a third in from the west, no cells or met1-met3 | 523.9 x 525.0 um, 4.01 %, no cells, no met1-met3 shapes (floorplan check, by hand, on the final database) | frozen |
| Cells | about 37,000 (estimate) | 79,195 after synthesis (11,048 flops); 86,689 placed standard cells after routing | 86,496 + 62 added, 85 resized |
| Scan | eight chains, none changing clock | 7 x 1,542-1,543 flops on clk_core, 250 on clk_ctrl, each scan input behind two delay cells; all eight flushed on the final netlist (by hand) | chains unchanged (scan flush not run on the ECO netlist) |
| DRC, LVS, antennas | SIGNOFF PASS | all clean | all clean |
| RTL against netlist | proved | sign-off rtl passes; no netlist register without an RTL partner | sign-off rtl passes |
| Line and branch coverage | 90 % | 98.2 % lines, 96.6 % branches | same RTL |
| Mutants | 85 % of 30, 70 % of 20 control | 100 % (30 of 30), 80 % (16 of 20) | same RTL |
| Power | | 139.4 mW (sign-off estimate; SRAMs from their Liberty) | 139.3 mW |
| Static IR drop | 3 % per rail | 0.034 % | 0.034 % |
| Production ECO | at most 3 % of instances, hold buffers under 8 % of cell area | estimate after finish: 1 instance; hold buffers 0.74 % of cell area | 147 instances, 0.17 % (sign-off's own count 0.200 %); hold buffers 0.57 % of cell area (ninth run's base) |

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
It passed in 4,566 s in a clean clone with an empty HOME on commit 295b192, with a whole `make signoff` running beside it. Later commits change only `flow/route_global.tcl`, which `make ci` does not run, the specification, the records and the pending list, which its sign-off steps read but which holds no row for their checks.

Stages can be run one at a time: `make synth`, `make floorplan`, `make pdn`, `make global_place`, `make place`, `make check_floorplan`, `make early`, `make scan`, `make cts`, `make route`, `make finish`, `make scan_sim`, `make xcheck`, `make check_final`, `make picture`, `make eco`.
`make views` (or `make gds`, `lef`, `liberty`, `netlist`, `spef`, `sdc`) writes the hand-off views to `build/stx/views/`, and `make eco_views` those of the ECO database to `build/stx/eco/views/`: GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF for both corners and the SDC.
`make signoff` rebuilds everything from the checkout, runs `signoff run signoff/stx.toml --record` (every check, both modes), and then the project's own checks: the scan shift simulation on the final netlist, the four-state reset check, the floorplan check on the final database (utilization, keep-out, pin sides, macro rows and orientation, routing layers, scan) and the hand-off views.
It then runs the production stepping's ECO on the final database (`make eco`, `flow/eco.tcl`), writes its change table (`make eco_changes`, `flow/eco_changes.py`) and its views (`make eco_views`), and runs `signoff run signoff/stx_eco.toml` on it (`make eco_signoff`).
The clock skew, insertion delay and clock pin slew over every register and macro clock pin are in `build/stx/reports/final_summary.txt` and `final_clock_slew.txt`, shift-mode timing in `*_shift_timing.txt`, the production stepping's estimate in `eco_estimate.txt`, and the ECO's figures in `build/stx/eco/reports/`.
`python3 flow/worst_paths.py build/signoff/stx/timing` lists the three worst setup and hold paths of each mode and corner of a sign-off run.
The wire parasitics of the estimates from global placement to global routing are set in `flow/rc.tcl`, calibrated against the extracted SPEF of runs/release_second.rst.
Each stage is redone only when the content of its inputs changes.
Results go to `build/stx/`.
