#!/usr/bin/env python3
"""Four-state reset check of stx in Icarus."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
CELL = "sky130_fd_sc_hd__sdlclkp_4"
TOP = "stx_xcheck_tb"


def stop(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def strip_sram_model(source, target):
    # Icarus rejects $display arguments that index the memory with a register. We drop those
    # lines and the VERBOSE conditions that guard them, and keep the rest of the model as is.
    kept = []
    removed = 0
    for line in source.read_text().splitlines():
        if "$display" in line and "mem[" in line:
            if kept and kept[-1].strip().startswith("if") and not kept[-1].rstrip().endswith(";"):
                kept.pop()
            removed += 1
            continue
        kept.append(line)
    if removed == 0:
        stop(f"no memory $display line found in {source}, check the kit model")
    target.write_text("\n".join(kept) + "\n")


def run(command, log, timeout):
    with open(log, "w") as out:
        out.write(" ".join(str(part) for part in command) + "\n")
        out.flush()
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            stop(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=REPO / "build/xcheck")
    parser.add_argument("--root", type=Path, default=REPO,
                        help="folder in which the design.json file list is resolved")
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()
    start = time.time()

    # Tools and kit
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"{tool} not found on PATH")
    if "PDK_ROOT" not in os.environ:
        stop("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref"
    cells = kit / "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
    primitives = kit / "sky130_fd_sc_hd/verilog/primitives.v"
    for path in (cells, primitives):
        if not path.is_file():
            stop(f"missing kit file {path}")

    design = json.loads((REPO / "design.json").read_text())
    rtl = [args.root / name for name in design["files"]]
    for path in rtl:
        if not path.is_file():
            stop(f"missing RTL file {path}")

    args.build.mkdir(parents=True, exist_ok=True)

    # SRAM models
    models = []
    for macro in design["macros"]:
        source = kit / "sky130_sram_macros/verilog" / f"{macro}.v"
        if not source.is_file():
            stop(f"missing kit file {source}")
        target = args.build / f"{macro}.v"
        strip_sram_model(source, target)
        models.append(target)

    # Compile
    # The testbench goes first so that its timescale also covers the RTL, which has none.
    binary = args.build / f"{TOP}.vvp"
    compile_log = args.build / "compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", TOP, "-o", binary,
               REPO / "tests/xcheck/stx_xcheck_tb.sv", *rtl, primitives, cells, *models]
    if run(command, compile_log, args.timeout) != 0 or not binary.is_file():
        print(compile_log.read_text(), end="")
        stop(f"compile failed, see {compile_log}")

    # Simulate
    sim_log = args.build / "sim.log"
    code = run(["vvp", "-n", binary], sim_log, args.timeout)
    lines = sim_log.read_text().splitlines()[1:]
    for line in lines:
        if not line.startswith("VCD info"):
            print(line)
    passed = code == 0 and any(line.startswith("PASS") for line in lines) \
        and not any("FAIL" in line for line in lines)
    seconds = time.time() - start
    if not passed:
        stop(f"xcheck failed (vvp exit {code}) after {seconds:.1f} s, see {sim_log}")
    print(f"xcheck passed in {seconds:.1f} s")


if __name__ == "__main__":
    main()
