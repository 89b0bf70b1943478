# bishkek-stx

`stx` is the stixel segmentation and object grouping block of the stereo-vision processor.
It takes 256-cell disparity columns on a 32-bit AXI4-Stream, splits each column into ground, object and sky stixels by dynamic programming over four DP lanes, joins object stixels across columns with union-find, and sends stixel, object and trailer records on a 64-bit AXI4-Stream.
Software sets it up over AXI4-Lite.
It is one flat level on sky130hd with nine SRAM macros, on `clk_core` (79 MHz) and `clk_ctrl` (39.5 MHz, divided from `clk_core`).

![Routed layout of the whole make signoff run of f3c5b84: DP filling the west region above the south macro row, keep-out in green](runs/release_fourth.png)

**State: not signed off.** RTL freeze is declared at commit 2e27f0d, which sets three DP lanes (specification, RTL freeze).
Three whole `make signoff` runs have reached the sign-off command's verdict, all **SIGNOFF FAIL**: a05e54d from a clean checkout (runs/release_second.rst), then da1a308 (runs/release_third.rst) and f3c5b84 (runs/release_fourth.rst), whose stages up to global placement were copied from the first as their inputs are the same.
The flow of main is f3c5b84's (reverted in 3655d16 and reinstated in ef8dc7d).
In its run, setup (+0.095 ns) and functional hold are met at every corner, the route has no violation, and grid, IR drop, DRC, LVS and the port-register skew pass.
Still failing: shift-mode hold at the reset synchronizer (-0.081 ns), the clk_core port net's slew and capacitance, clock pin slew at the typical corner (287 ps against 150), and antenna ratios at the SRAM inputs; the production stepping would touch 4.1 % of the cells against 3 %.
The scan ports' functional budgets were added to the sign-off configuration after these runs (4c67d98); with them the sdc check passed on the run of a05e54d.

## Targets and results

Figures are from the run named, on the commit given. "Sign-off" figures are the `signoff` command's own.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_core period, slow corner | 12.66 ns | sign-off worst setup slack +0.095 ns; finish's own +0.183 ns | runs/release_fourth.rst, f3c5b84 |
| Hold (base 40 ps) | met at every corner | functional mode met at ss, tt, ff; shift mode -0.081 ns (tt) at core_reset_sync.first_stage_reg/D | runs/release_fourth.rst, f3c5b84 |
| Clock trees | latencies matched | mean 4.881 ns (clk_core) and 4.766 ns (clk_ctrl) at the slow corner; skew 0.858 ns; port registers within 0.436 ns of the mean; clock pin slew 287 ps at tt (limit 150) | runs/release_fourth.rst, f3c5b84 |
| Scan | eight chains, none changing clock | 7 x 1,622-1,623 flops on clk_core, 250 on clk_ctrl; all flushed on the final netlist | runs/release_fourth.rst, f3c5b84 |
| Cycles per column, four lanes | at most 1,600 | 1,536 | sign-off bench, f3c5b84 |
| Utilization, core less keep-out (plan's definition) | 45 % in a 2:1 outline | 44.26 % placed, 45.28 % routed; die 3,748 x 1,874 um | floorplan check, f3c5b84 |
| Monitor keep-out | about 4 % of the outline, a third in from the west, no cells or met1-met3 | 529.9 x 530.4 um, 4.00 %, no cells, no met1-met3 shapes | floorplan check on the final database, f3c5b84 |
| Cells | about 37,000 (estimate) | 89,860 after synthesis; 95,347 standard cells without taps or fill after routing | runs/release_fourth.rst |
| Detailed route, met1-met4 | no violation | 0 | runs/release_fourth.rst, f3c5b84 |
| Maximum transition | 1.5 ns (1.0 ns at the production ECO) | 14 pins over at the slow corner, all on the clk_core port net (1.98 ns) | sign-off, f3c5b84 |
| Line and branch coverage | 90 % | 98.2 % lines, 96.6 % branches | `make ci`, a326be6; sign-off coverage passed on f3c5b84 |
| Mutants | 85 % of 30, 70 % of 20 control | 96.7 %, 80 % | `make ci`, a326be6; sign-off mutants passed on f3c5b84 |
| Power | | 146.9 mW (sign-off estimate; SRAMs from their Liberty only) | sign-off, f3c5b84 |
| Static IR drop | 3 % per rail | 0.036 % (ideal supplies on the met5 pins) | sign-off, f3c5b84 |
| DRC, LVS, antennas | SIGNOFF PASS | DRC clean (SRAMs as black boxes); LVS clean; 46 antenna nets, SRAM inputs among them | sign-off, f3c5b84 |
| Production ECO (60 ps hold, 1.0 ns transition) | at most 3 % of instances, hold buffers under 8 % of cell area | 3,916 instances (4.11 %), hold buffers 0.47 % | eco_estimate.txt, f3c5b84 |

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
It took 4,284 s in a clean clone with an empty HOME on commit ef8dc7d, most of it global placement and the detailed placement repair with the calibrated wire values (2,470 s on f751642, before the calibration).

Stages can be run one at a time: `make synth`, `make floorplan`, `make pdn`, `make global_place`, `make place`, `make check_floorplan`, `make early`, `make scan`, `make cts`, `make route`, `make finish`, `make scan_sim`, `make xcheck`, `make check_final`, `make picture`.
`make views` (or `make gds`, `lef`, `liberty`, `netlist`, `spef`, `sdc`) writes the hand-off views to `build/stx/views/`: GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF for both corners and the SDC.
`make signoff` rebuilds everything from the checkout, runs `signoff run signoff/stx.toml --record` (every check, both modes), and then the project's own checks: the scan shift simulation on the final netlist, the four-state reset check, the floorplan check on the final database (utilization, keep-out, pin sides, macro rows and orientation, routing layers, scan) and the hand-off views.
The clock skew and insertion delay over every register and macro clock pin are in `build/stx/reports/final_summary.txt`, and the production stepping's figures in `build/stx/reports/eco_estimate.txt`.
The SDC sets no slew limit on clock paths, so no clock-slew script is needed.
The wire parasitics of the estimates from detailed placement to global routing are set in `flow/rc.tcl`, calibrated against the extracted SPEF of runs/release_second.rst; global placement keeps the technology LEF's values.
Each stage is redone only when the content of its inputs changes.
Results go to `build/stx/`.
