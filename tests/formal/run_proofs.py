#!/usr/bin/env python3
"""Equivalence proofs of the control mutants that survive sign-off's mutants check."""

import argparse
import os
import re
import shutil
import signal
import string
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
TESTS = REPO / "tests/formal"
TOOLS = ("sby", "yosys", "yosys-smtbmc", "yices-smt2")

# Time-out of each task of a module in seconds
MODULES = {"objacc": 300, "merge": 900, "backtrack": 300}

# Every proof must pass, and every negative control must find a counterexample.
TASKS = (("proof", "PASS"), ("control", "FAIL"))

# sby exit code of each task status
CODES = {"PASS": 0, "FAIL": 2, "UNKNOWN": 4, "TIMEOUT": 8, "ERROR": 16}


def stop(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def build_shadow(module, build):
    top = f"stx_{module}"
    source = REPO / "rtl" / f"{top}.sv"
    block = TESTS / f"{module}_survivors.svh"
    for path in (source, block):
        if not path.is_file():
            stop(f"missing file {path}")

    # The block goes in front of the last line, which must close the file's one module.
    lines = source.read_text().splitlines()
    heads = [line for line in lines if re.match(r"\s*module\s", line)]
    ends = [index for index, line in enumerate(lines) if re.match(r"\s*endmodule\b", line)]
    last = max((index for index, line in enumerate(lines) if line.strip()), default=-1)
    if len(heads) != 1 or not re.match(rf"\s*module\s+{top}\b", heads[0]):
        stop(f"{source} does not hold module {top} alone")
    if ends != [last] or lines[last].strip() != "endmodule":
        stop(f"{source} does not end with the endmodule of {top}")

    shadow = lines[:last] + [f'`include "{block.name}"', ""] + lines[last:]
    (build / f"{top}_shadow.sv").write_text("\n".join(shadow) + "\n")


def write_config(module, build):
    template = TESTS / f"{module}.sby"
    if not template.is_file():
        stop(f"missing file {template}")
    text = string.Template(template.read_text()).substitute(
        rtl=REPO / "rtl", tests=TESTS, timeout=MODULES[module])
    config = build / f"{module}.sby"
    config.write_text(text)
    return config


def run_task(config, module, task, build):
    workdir = build / f"{module}_{task}"
    log = build / f"{module}_{task}.log"
    shutil.rmtree(workdir, ignore_errors=True)

    # sby stops the task at its own time-out. The wait below is a backstop for a hung tool.
    limit = MODULES[module] + 120
    start = time.time()
    with open(log, "w") as out:
        process = subprocess.Popen(["sby", "-f", "-d", workdir.name, config.name, task], cwd=build,
                                   stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "TIMEOUT", time.time() - start, f"killed after {limit} s"
    seconds = time.time() - start

    status_file = workdir / "status"
    if not status_file.is_file():
        return "ERROR", seconds, f"no status file, sby exit {code}"
    match = re.match(r"(PASS|FAIL|UNKNOWN|TIMEOUT|ERROR) (\d+)\b", status_file.read_text())
    if match is None:
        return "ERROR", seconds, f"unparsed status {status_file.read_text().strip()!r}"
    status = match.group(1)
    if code != CODES[status] or int(match.group(2)) != code:
        return "ERROR", seconds, f"status {status} but sby exit {code}"

    # A counterexample counts only when it breaks an assertion of the module's own block.
    if status == "FAIL":
        failed = re.findall(r"failed assertion \S+ at ([^:\s]+):", log.read_text())
        if not failed or any(Path(name).name != f"{module}_survivors.svh" for name in failed):
            return "ERROR", seconds, f"failed assertions outside the block: {failed}"
    return status, seconds, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=REPO / "build/formal")
    args = parser.parse_args()

    for tool in TOOLS:
        if shutil.which(tool) is None:
            stop(f"{tool} not found on PATH")
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Shadow modules and configurations
    configs = {}
    for module in MODULES:
        build_shadow(module, build)
        configs[module] = write_config(module, build)

    # Tasks, one at a time
    results = []
    for module in MODULES:
        for task, expected in TASKS:
            status, seconds, note = run_task(configs[module], module, task, build)
            results.append((module, task, expected, status, seconds, note))
            print(f"{module} {task}: {status} in {seconds:.1f} s {note}".rstrip(), flush=True)

    # Summary
    table = [f"{'module':10} {'task':8} {'expected':8} {'status':8} {'seconds':>8}"]
    for module, task, expected, status, seconds, note in results:
        table.append(f"{module:10} {task:8} {expected:8} {status:8} {seconds:8.1f} {note}".rstrip())
    (build / "summary.txt").write_text("\n".join(table) + "\n")
    print("\n".join(table))

    wrong = [f"{module} {task}" for module, task, expected, status, _, _ in results if status != expected]
    if wrong:
        stop(f"{', '.join(wrong)} did not end as expected, see the logs in {build}")
    print(f"mutant proofs passed, {len(results)} tasks, see {build}")


if __name__ == "__main__":
    main()
