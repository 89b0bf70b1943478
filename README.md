# bishkek-stx

`stx` is the stixel segmentation and object grouping block of the stereo-vision processor.
It takes 256-cell disparity columns on a 32-bit AXI4-Stream, splits each column into ground, object and sky stixels by dynamic programming over three DP lanes, joins object stixels across columns with union-find, and sends stixel, object and trailer records on a 64-bit AXI4-Stream.
Software sets it up over AXI4-Lite.
It is one flat level on sky130hd with nine SRAM macros, on `clk_core` (79 MHz) and `clk_ctrl` (39.5 MHz, divided from `clk_core`).

![Routed layout of the thirteenth make signoff run (0a07cea): DP west of the monitor keep-out (green), SRAM rows on the north and south edges](runs/release_thirteenth.png)

**Release 1.0 is commit 0a07cea: one whole `make signoff` of it from a clean checkout with an empty build folder (the thirteenth run, runs/release_thirteenth.rst) gives SIGNOFF PASS stx (29 checks) for the engineering samples and SIGNOFF PASS stx_eco (30 checks) for the production stepping, and `signoff run --release` on that build gives SIGNOFF PASS on both (stx 30 passed, stx_eco 31 passed). signoff/pending is empty.**
The run took 4 h 02 min at eight threads; every database it wrote is byte-identical to the twelfth run's (runs/release_twelfth.rst), and its --record left runs/signoff.csv unchanged. Later commits change only records, documents and the README.
RTL freeze is declared at commit 2e27f0d, which sets three DP lanes (specification, RTL freeze).

Closed by the twelfth run, against the eleventh: the met4 short inside the keep-out's west edge (d5087e7, a met4 obstruction over the keep-out's edge columns before global routing), the met4 notch at a stixel list's read pin (c135a18, finish fills a same-net notch between a router jog and an SRAM pin), and the irq port's 1.027 ns at ss in the stepping (f567138, the ECO puts a buffer at each output port over 0.8 ns before its slew repair; 7 ports, none over 1.0 ns after).

Open and known weaknesses:
- Four control mutants survive sign-off's mutant run (16 of 20 caught, bar 70 %); `make mutant_proofs` proves with k-induction that none of them can change what its module's ports see (doc/verification.rst), so no test can catch them.
- Power (138.5 mW) and IR drop rest on the SRAMs' typical-only Liberty and are estimates, as are the paths that touch the macros.
- The floorplan check passes at 44.86 % routed utilization against 45.0 % +/- 0.5.
- `make ci` takes 4,489 s against the 20-minute aim, most of it global placement.
- `make -n signoff` runs the sign-off for real, since the recipe puts `$(MAKE)` on the signoff command's line: don't dry-run that target.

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
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, ImageMagick's `convert` for `make picture`, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).
Only a run that ends in SIGNOFF PASS is signed off.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It regenerates the cases and compares them with the committed ones, runs the four-state reset check in Icarus, runs `signoff run signoff/stx.toml --only lock,design,bench,coverage,mutants`, runs the flow through global placement, legalizes a copy of it (`flow/legalize.tcl`) for the floorplan check and `signoff run signoff/stx.toml --early`, and stitches the scan chains into that copy and flushes every chain in simulation.
CI passed on the release commit 0a07cea in 4,489 s, against the 20-minute aim; global placement alone takes about 56 minutes (3,336 s in the thirteenth run) and is the open part of that aim.

Stages can be run one at a time: `make synth`, `make floorplan`, `make pdn`, `make global_place`, `make place`, `make check_floorplan`, `make early`, `make scan`, `make cts`, `make route`, `make finish`, `make scan_sim`, `make xcheck`, `make check_final`, `make picture`, `make eco`.
`make mutant_proofs` proves with SymbiYosys and Yices that the four surviving control mutants are equivalent at their modules' ports (a negative control for each module must fail), writes its results to `build/formal/`, and runs on its own, outside `make ci` and `make signoff`.
`make views` (or `make gds`, `lef`, `liberty`, `netlist`, `spef`, `sdc`) writes the hand-off views to `build/stx/views/`, and `make eco_views` those of the ECO database to `build/stx/eco/views/`: GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF for both corners and the SDC.
`make signoff` rebuilds everything from the checkout, runs `signoff run signoff/stx.toml --record` (every check, both modes), and then the project's own checks: the scan shift simulation on the final netlist, the four-state reset check, the floorplan check on the final database (utilization, keep-out, pin sides, macro rows and orientation, routing layers, scan) and the hand-off views.
It then runs the production stepping's ECO on the final database (`make eco`, `flow/eco.tcl`), writes its change table (`make eco_changes`, `flow/eco_changes.py`) and its views (`make eco_views`), and runs `signoff run signoff/stx_eco.toml` on it (`make eco_signoff`).
The clock skew, insertion delay and clock pin slew over every register and macro clock pin are in `build/stx/reports/final_summary.txt` and `final_clock_slew.txt`, shift-mode timing in `*_shift_timing.txt`, the production stepping's estimate in `eco_estimate.txt`, and the ECO's figures in `build/stx/eco/reports/`.
`python3 flow/worst_paths.py build/signoff/stx/timing` lists the three worst setup and hold paths of each mode and corner of a sign-off run.
The wire parasitics of the estimates from global placement to global routing are set in `flow/rc.tcl`, calibrated against the extracted SPEF of runs/release_second.rst.
Each stage is redone only when the content of its inputs changes.
Results go to `build/stx/`.
