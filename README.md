# bishkek-stx

`stx` is the stixel segmentation and object grouping block of the stereo-vision processor.
It takes 256-cell disparity columns on a 32-bit AXI4-Stream, splits each column into ground, object and sky stixels by dynamic programming over three DP lanes, joins object stixels across columns with union-find, and sends stixel, object and trailer records on a 64-bit AXI4-Stream.
Software sets it up over AXI4-Lite.
It is one flat level on sky130hd with nine SRAM macros, on `clk_core` (79 MHz) and `clk_ctrl` (39.5 MHz, divided from `clk_core`).

![Routed layout of the twentieth run (release 1.3): DP west of the monitor keep-out (green), SRAM rows on the north and south edges, spare-cell clusters ringed](runs/release_twentieth.png)

**Release 1.3 is commit 5157ba6: `make signoff` of it in a fresh clone (the twentieth run, runs/release_twentieth.rst) gives SIGNOFF PASS stx (30 checks) for the engineering samples and SIGNOFF PASS stx_eco (31 checks) for the production stepping, against the production stepping's own locked limits, the committed views equal the ones rebuilt, the project's own checks pass, among them the antenna ratios measured on both GDS files, and `signoff run --release` on that build gives SIGNOFF PASS on both (stx 31 passed, stx_eco 32 passed).**
That build folder did not start empty: it held the twentieth run's stages, each stamped with 5157ba6's inputs, so `make signoff` rebuilt none of them (runs/release_twentieth.rst, How the run was made).
Release 1.2 was commit 7b42893 (the nineteenth run, runs/release_nineteenth.rst); its GDS breaks the antenna rule on 66 nets, so it is not to be taken. Release 1.1 was commit 58ebccc (the seventeenth run, runs/release_seventeenth.rst) and release 1.0 commit 0a07cea (the thirteenth run). RTL freeze is declared at commit 2e27f0d, which sets three DP lanes (specification, RTL freeze); 1.0 and 1.1 have that RTL, and 1.2 and 1.3 have the one change since, 9f71232.

What release 1.3 changes against 1.2:
- Release 1.2's layout breaks the antenna rule. Measured on its GDS by `flow/check_antenna_gds.py`, 66 nets are over the technology LEF's side-area limit (33 on met3 and 33 on met4, worst net9628 into `axis_in.s_axis_tready_reg` at 8,973 against 5,047 on met3; runs/antenna_gds_release_1.2.txt, on a rebuild of 86690a1). Sign-off's antenna check passes on it, because the kit's LEF gives the diode's pin 0.4347 um2 of gate area besides its diffusion, so check_antennas and the flow's repairs count every diode as a gate. The failing nets carry one real gate and 1 to 11 diodes.
- Global routing takes that gate area off the diode's pin before any antenna check or repair (4e6f6c1), so the flow repairs, and sign-off judges, the real ratios. The routed layout of 1.3 has 6,491 antenna diodes, against 3,773 in a rebuild of release 1.2 (spare clusters not counted), and the GDS antenna check finds 0 nets over the limit on both databases (worst 0.797 of the limit on met3 for stx, 0.700 for stx_eco).
- `make signoff` runs the GDS antenna check on both databases (`make check_antenna_gds`, `make eco_check_antenna_gds`). It stands in for what sign-off's antenna check can't see, the metal and gates inside the cells and SRAMs, and it reads no gate or diffusion area from a LEF.
- The bench's `dp_reset` test sweeps a core reset over the cycles of a DP row (doc/verification.rst, Core reset inside a DP row). With the add stage's last-candidate flag left out of the reset, every earlier bench run and the four-state check passed, and `dp_reset` fails.
- The layout is a new run of the same flow from global routing on; synthesis, placement and the clock tree are unchanged. The production stepping is the same scripted ECO on the new base: 101 instances (25 diodes added, 76 cells resized; sign-off `eco_changed_pct` 0.132 %), hold buffers 0.80 % of the cell area, no spare cell changed (runs/eco_changes_twentieth.csv).

What release 1.2 changes against 1.1:
- Three faults at the ports are repaired in the RTL (9f71232), each with a bench test that fails on 1.1's RTL and passes on 1.2's (doc/verification.rst). A frame's first cell no longer passes in the cycle in which an aborted frame's token is on its way into backtrack's token queue, which had lost the next frame's first column when the output was held (`held_abort`). A profile access is refused while a frame's last cell waits in the input for its DP slot, and STATUS.CORE_BUSY covers that cell, so a write just after a frame's last beat no longer changes that frame's last column (`profile_late`). The `irq` register has no core reset, so `rst_core_n` alone no longer drops `irq` (`irq_core_reset`).
- The layout is a new run of the same flow on the repaired RTL, not a metal-only change, so no ECO script or patch of 1.1 is left over. The production stepping is the same scripted ECO on the new base.
- The production stepping's sign-off includes its own locked limits (`signoff/stx_eco.limits.toml`: 60 ps hold uncertainty on every clock in both modes, 1.0 ns maximum transition and the 3 % change goal) instead of the base's.
- The specification and the interface description correct four statements (the spread of an object's mean, the rounding of a segment's mean, the input's beat spacing, the `irq` level) and settle thirteen points that a reader had to guess, with figures measured on 1.2's RTL.

Release 1.1 against 1.0 (unchanged in 1.2 and 1.3):
- The LEF abstract leaves the monitor keep-out open (li1 to met3 free over it, met4 only at the block's own shapes, met5 only at the straps, OVERLAP rectangles round the hole), checked by `flow/check_lef.py`, which fails on 1.0's stock abstract with 14 faults. A met4 band over the middle of the keep-out is obstructed between the straps, so the monitor's via stacks reach met4 and met5 there.
- Every delivered SDC is written by `write_sdc` in a session of its mode and read back against the views alone. doc/integration.rst takes its outline, pin, track, strap and insertion-delay figures from `flow/integration_figures.py` and says how the chip top places and connects the monitor.
- The LEF and Liberty abstracts of both databases are committed under `views/`, and both sign-off configurations compare them with the ones just built.
- The pins come from `flow/pins.csv`, written once by `flow/write_pins.tcl` from 1.0's routed database, so they are 1.0's. Every port's first cell is placed at its pin (the port buffers, the clock roots, the scan and test buffers), and `make check_ports` fails if one lies more than 50 um away (155 ports did in 1.0, irq's at 2,291 um).
- 51 clusters of spare cells (1 % of the cell area: gates with inputs tied and outputs open, two scan flops on the tree and in the chains, three unconnected diodes and a tie cell each) are put in after global placement (doc/spec.rst, Spare cells).
- Hold is repaired once more on the extracted wires after detailed routing (`flow/route_hold.tcl`), because every full route at global routing moves the estimates that the earlier repairs used: the fifteenth run failed sign-off hold by 0.106 ns at ss on one scan hop (runs/release_fifteenth.rst, runs/release_sixteenth.rst).
- Global placement takes about 4 to 6 minutes instead of 56 (runs/place_runtime.rst): the timing-driven passes had re-estimated the 22,125-pin scan enable after every flop change and counted the supply nets' 215,892 pins before each rebuffering.
- The reset exceptions end at the synchronizers' first stages; from the pins alone they also covered the test bypass and every antenna diode on the reset nets, which is why the excepted endpoints moved from 12 to 20 to 54 between runs (4 since 1.1).
- `make signoff` builds the views first, runs the base's sign-off and own checks beside the production stepping's ECO, checks and sign-off, runs the scan shift simulation, LEF check and pin check on the ECO's database as well, and `make -n signoff` only prints.

Open and known weaknesses:
- Release 1.3's `make signoff` reused the twentieth run's stages rather than starting from an empty build folder. No `make signoff` of 5157ba6 from an empty build folder has been run; on this machine it would take five to six hours.
- The twelve bench runs took 73 to 88 s together in the twentieth run's sign-offs, against sign-off's guideline of 40 s, on a machine on which the rebuild of 86690a1 took 1.4 times as long as the nineteenth run for global placement (508 s) and 2.6 times for detailed routing (5,408 s). `workload` and `stall` take most of it.
- The LEF abstract states no antenna data for the block's pins (no ANTENNAGATEAREA on inputs, no ANTENNADIFFAREA on outputs), so the chip top's check_antennas sees no gate behind an input of stx.
- The GDS antenna check takes 5 to 10 minutes a database and needs the klayout module in `$PYTHON_EXE` (or `python3`).
- The clock tree's spread at ss is wider than 1.0's: 3.978 to 5.036 ns over the clk_core pins (3.999 to 5.137 ns in 1.2, 3.874 to 4.942 ns in 1.1, 3.727 to 4.551 ns in 1.0). The port registers of clk_core lie within 0.380 ns of the mean at ss (limit 0.5 ns; 0.344 ns in 1.2, 0.426 ns in 1.1, 0.269 ns in 1.0). The spread was not traced to a cause. Setup margin at ss is +0.591 ns, on the output port's path from `m_axis_tready` (+0.673 ns in 1.2, +0.177 ns on the DP adder in 1.1).
- Global routing hands over to a full route wherever an incremental route (inside the antenna repair or a legalization) stops on overflow (GRT-0232). The sixteenth and seventeenth runs needed both hand-overs; the eighteenth, nineteenth and twentieth needed none and ended without overflow.
- The reference model aborts a frame on a start-of-frame beat that also carries `tlast`, while the RTL and the interface description start the frame and ignore `tlast`. No case has such a beat, so the bench does not see the difference; the model is not changed yet.
- backtrack's token queue has two entries and no guard against a third push. The repair of `held_abort` closes the one path found, and the others were traced by reading the RTL (9f71232's commit message), not proved.
- The bench's `profile_late` test plays one write, 3 cycles after a frame's last beat, and one after the frame has drained. The sweep over 0 to 12 cycles (`+offsets=0:12`, 53 s) runs by hand and passes on 1.2's RTL (doc/verification.rst).
- The sign-off rtl check rests 321 of 33,750 compare points (backtrack.depth_product_high and others, the multiplier products) on 20,000 random cycles rather than a proof, and its drc check does not check metal density (both as noted by the sign-off). Metal fill and density are left to the chip top (doc/integration.rst).
- Four control mutants survive sign-off's mutant run (16 of 20 caught, bar 70 %); `make mutant_proofs` proves with k-induction that none of them can change what its module's ports see (doc/verification.rst), so no test can catch them.
- Power (139.4 mW) and IR drop rest on the SRAMs' typical-only Liberty and are estimates, as are the paths that touch the macros.
- The placer reports the block's placement blockages (keep-out, macro channels and edge strips) as 0.47 mm2 of fixed area for the west region (GPL-0017), although none lies inside it. The region has rows over its whole area, so the figure is left as it is.
- The kit's technology LEF has no OVERLAP layer, so a tool reads the abstract's OVERLAP rectangles only where the chip top declares one; OpenROAD warns (ODB-0176) and reads the rest.

## Targets and results

Figures are from the twentieth run, `make signoff` of 5157ba6 (release 1.3; runs/release_twentieth.rst, with release 1.2's figures beside them), except where a cell names another run. "Sign-off" figures are the `signoff` command's own.
The base database is for engineering samples; the production stepping's database is the ECO on it, signed off against its own locked limits.

| Target | Specification | Base database (stx) | Production stepping (stx_eco, ECO on the base) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **PASS**, 30 checks; --release PASS | **PASS**, 31 checks; frozen 8 of 8; goals 4 of 4 (eco_changed_pct among them); --release PASS |
| clk_core period, slow corner | 12.66 ns | worst setup slack +0.591 ns (m_axis_tready to axis_out.stixel_storage[2][52]) | +0.590 ns |
| Hold | met at ss, tt, ff (40 ps base, 60 ps stepping) | +0.170 ns (ss), +0.090 ns (tt), +0.050 ns (ff), both modes | +0.148 ns (ss), +0.070 ns (tt), +0.030 ns (ff), both modes, with 60 ps |
| Maximum transition | 1.5 ns base, 1.0 ns stepping | passes at 1.5 ns; worst 0.686 ns at ss (merge.list[1].sram.macro/addr0[8]) | passes at 1.0 ns; worst 0.686 ns at ss, 0 pins over |
| Clock trees | tree built; clock pin slew at tt at most 150 ps; port registers within 0.5 ns of the mean | clock pin slew 108.8 ps at tt; mean latency 4.358 ns (clk_core) and 4.342 ns (clk_ctrl) at ss; port registers within 0.380 ns | frozen (sign-off frozen 8 of 8); port registers within 0.379 ns |
| Cycles per column, three lanes | at most 2,112 | 2,048 (sign-off bench) | same RTL |
| Outline | 45 % in a 2:1 rectangle, die 6.75 to 6.97 mm2 | die 3,731.84 x 1,865.92 um, 6.963 mm2 (goal passes); 45.18 % routed (floorplan check passes) | frozen |
| Monitor keep-out | about 4 % of the outline, a third in from the west, no cells or met1-met3 | 527.6 x 527.7 um, 4.00 %, no cells, no met1-met3 shapes (floorplan check on the final database); open in the LEF abstract on li1 to met3 (LEF check) | frozen; LEF check passes |
| Cells | about 37,000 (estimate) | 79,077 after synthesis (11,048 flops); 90,603 standard cells after routing (no taps or fill), 6,491 of them antenna diodes and 867 spare cells (6,317 um2) | 90,603 + 9 added, 76 resized, 35 moved (sign-off) |
| Scan | eight chains, none changing clock | 7 x 1,556-1,557 flops on clk_core, 252 on clk_ctrl, 102 spare flops among them; all eight flushed on the final netlist | chains unchanged; all eight flushed on the ECO netlist |
| Port cells | (integration) | every connected port's first cell within 43.3 um of its pin (check at 50 um) | same |
| DRC, LVS, antennas | SIGNOFF PASS | DRC and LVS clean (236 KLayout rules; 625,516 instances and 84,922 nets compared; 0 router violations); sign-off's antenna check passes, and on the GDS 0 nets are over the antenna limit (worst 0.797 of it, met3) | DRC and LVS clean (236 KLayout rules; 625,502 instances and 84,931 nets compared; 0 router violations); sign-off's antenna check passes, and on the GDS 0 nets are over the antenna limit (worst 0.700 of it, met3) |
| RTL against netlist | proved | sign-off rtl and equiv pass | sign-off rtl and equiv pass |
| Line and branch coverage | 90 % | 98.4 % lines, 96.9 % branches | same RTL |
| Mutants | 85 % of 30, 70 % of 20 control | 100 % (30 of 30), 80 % (16 of 20; the four survivors proved equivalent by `make mutant_proofs`) | same RTL |
| Power | | 139.4 mW (sign-off estimate; SRAMs from their Liberty) | 139.5 mW |
| Static IR drop | 3 % per rail | 0.034 % | 0.034 % |
| Production ECO | at most 3 % of instances, hold buffers under 8 % of cell area | estimate after finish: 0 instances; hold buffers 0.80 % of cell area | 0.132 % (sign-off eco_changed_pct; the flow counts 101 instances, 0.11 %); hold buffers 0.80 % of cell area; no spare cell changed |

`runs/signoff.csv` is the twentieth run's --record for stx and stx_eco, the ECO's change table is runs/eco_changes_twentieth.csv, and runs/runs.csv lists every run.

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
| `signoff/` | sign-off configurations of the base (`stx.toml`) and the production stepping (`stx_eco.toml`), the locked limits of each (`stx.limits.toml`; `stx_eco.limits.toml` with 60 ps hold uncertainty, 1.0 ns maximum transition and the 3 % change goal) and the pending list |
| `views/` | LEF and Liberty abstracts (slow and fast) of the base (`views/stx/`) and of the production stepping (`views/stx_eco/`), of the twentieth run's layout (release 1.3; release 1.2's are in 7b42893), copied by `make release_views`; sign-off compares each with the one just built |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, ImageMagick's `convert` for `make picture`, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).
Only a run that ends in SIGNOFF PASS is signed off.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It regenerates the cases and compares them with the committed ones, runs the four-state reset check in Icarus, runs `signoff run signoff/stx.toml --only lock,design,bench,coverage,mutants`, runs the flow through global placement, legalizes a copy of it (`flow/legalize.tcl`) for the floorplan check and `signoff run signoff/stx.toml --early`, and stitches the scan chains into that copy and flushes every chain in simulation.
CI passed on release 1.0's commit 0a07cea in 4,489 s, most of it global placement (3,336 s). With the faster global placement, `make ci` of 8676aa6 (release 1.1 with its records) in a clean clone with an empty HOME passed on the whole machine in 1,093 s, against the 20-minute aim, and `make ci` of 7b42893 (release 1.2), with its three longer bench tests, in 1,721 s beside the nineteenth run.

Stages can be run one at a time: `make synth`, `make floorplan`, `make pdn`, `make global_place`, `make place`, `make check_floorplan`, `make early`, `make scan`, `make cts`, `make route_global`, `make route`, `make route_hold`, `make finish`, `make scan_sim`, `make xcheck`, `make check_final`, `make check_antenna_gds`, `make picture`, `make eco`.
`make mutant_proofs` proves with SymbiYosys and Yices that the four surviving control mutants are equivalent at their modules' ports (a negative control for each module must fail), writes its results to `build/formal/`, and runs on its own, outside `make ci` and `make signoff`.
`make views` (or `make gds`, `lef`, `liberty`, `netlist`, `spef`, `sdc`) writes the hand-off views to `build/stx/views/`, and `make eco_views` those of the ECO database to `build/stx/eco/views/`: GDS, the LEF abstract (`flow/abstract_lef.py`, with the monitor keep-out open), Liberty at the slow and fast corners, netlist, SPEF for both corners and a stand-alone SDC for each mode, written by `write_sdc` in a session of that mode and read back against the views alone (`flow/check_views_sdc.tcl`).
`make release_views` copies the LEF and Liberty abstracts of both databases to `views/`, and `make doc_figures` writes the figures that doc/integration.rst includes (`flow/integration_figures.py`).
`make signoff` rebuilds everything from the checkout and writes the views, runs `signoff run signoff/stx.toml --record` (every check, both modes), and then the project's own checks: the scan shift simulation on the final netlist, the four-state reset check, the floorplan check on the final database (utilization, keep-out, pin sides, macro rows and orientation, routing layers, scan, spare clusters), the antenna ratios measured on the GDS with the cells' and SRAMs' own layouts (`make check_antenna_gds`, `flow/check_antenna_gds.py`, which stands in for what sign-off's antenna check can't see inside them), the LEF check of the abstract (`make check_lef`, `flow/check_lef.py`) and the distance from every pin to its first cell, at most 50 um (`make check_ports`).
It then runs the production stepping's ECO on the final database (`make eco`, `flow/eco.tcl`), writes its change table (`make eco_changes`, `flow/eco_changes.py`, which also fails if a spare cell changed) and its views (`make eco_views`), runs the scan shift simulation on the ECO's netlist, the GDS antenna check on its GDS and the LEF and pin checks on its database, and runs `signoff run signoff/stx_eco.toml` on it (`make eco_signoff`).
The base's branch (its sign-off and own checks) and the production stepping's branch (ECO, its checks and its sign-off) run side by side, each in order.
Each step is a recipe line of its own, so `make -n signoff` only prints them, and the target fails at the end if any step failed (`build/stx/signoff.failed` names them).
The clock skew, insertion delay and clock pin slew over every register and macro clock pin are in `build/stx/reports/final_summary.txt` and `final_clock_slew.txt`, shift-mode timing in `*_shift_timing.txt`, the production stepping's estimate in `eco_estimate.txt`, and the ECO's figures in `build/stx/eco/reports/`.
`python3 flow/worst_paths.py build/signoff/stx/timing` lists the three worst setup and hold paths of each mode and corner of a sign-off run.
`make route_hold` repairs the hold violations that are left on the extracted wires of the detailed route, as the production stepping's ECO does, and routes the changed nets again (`flow/route_hold.tcl`).
The wire parasitics of the estimates from global placement to global routing are set in `flow/rc.tcl`, calibrated against the extracted SPEF of runs/release_second.rst.
Each stage is redone only when the content of its inputs changes.
Results go to `build/stx/`.
