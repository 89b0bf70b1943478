#!/usr/bin/env python3
"""Scan shift simulation of the final stx netlist with the kit's cell models in Icarus."""

import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

CHAINS = 8
CORE_CHAINS = 7
PERIOD_NS = 40
COMPARED_BITS = 160

# Cells that pass a clock on, with their input and output pins.
CLOCK_CELLS = [
    (re.compile(r"sky130_fd_sc_hd__(clkbuf|buf|clkdlybuf4s\d+)_\d+$"), "A", "X"),
    (re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$"), "CLK", "GCLK"),
]

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def parse_ports(text):
    header = re.search(r"^module\s+stx\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail("no module stx in the netlist")
    body_end = text.index("endmodule", header.end())
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text[header.end():body_end], re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    return ports


def parse_instances(text):
    instances = []
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net for pin, net in CONNECTION.findall(body)}
        instances.append((master, name, pins))
    return instances


def clock_counts(instances):
    """Scan flops per clock port, traced back through buffers and clock gates."""
    source = {}
    for master, name, pins in instances:
        for pattern, input_pin, output_pin in CLOCK_CELLS:
            if pattern.match(master) and output_pin in pins:
                source[pins[output_pin]] = pins.get(input_pin)
    counts = {}
    for master, name, pins in instances:
        if not master.startswith("sky130_fd_sc_hd__sdfxtp_"):
            continue
        net = pins.get("CLK")
        for _ in range(100):
            if net not in source:
                break
            net = source[net]
        counts[net] = counts.get(net, 0) + 1
    return counts


def expected_lengths(counts):
    core = counts.get("clk_core", 0)
    ctrl = counts.get("clk_ctrl", 0)
    others = {net: count for net, count in counts.items() if net not in ("clk_core", "clk_ctrl")}
    if others:
        fail(f"scan flops on no clock port: {others}")
    return [core // CORE_CHAINS, (core + CORE_CHAINS - 1) // CORE_CHAINS], ctrl, core


def testbench(ports, phases, seed):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, width) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
        connections.append(f"    .{name}({name})")
    lines.append("  stx dut (\n" + ",\n".join(connections) + "\n  );")
    lines.append("  integer cycle, seed, log;")
    lines.append("  initial begin")
    lines.append(f"    seed = {seed};")
    lines.append('    log = $fopen("shift.txt", "w");')
    for name, (direction, width) in ports.items():
        if direction != "input":
            continue
        value = {"test_mode": 1, "scan_en": 1, "rst_core_n": 1, "rst_ctrl_n": 1}.get(name, 0)
        lines.append(f"    {name} = {value};")
    half = PERIOD_NS // 2
    for phase, (cycles, core_on, ctrl_on) in enumerate(phases):
        lines += [
            f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
            "      scan_in = $random(seed);",
            f"      #{half - 1};",
            f'      $fwrite(log, "{phase} %b %b\\n", scan_in, scan_out);',
            "      #1;",
            f"      clk_core = {core_on};",
            f"      clk_ctrl = {ctrl_on};",
            f"      #{half};",
            "      clk_core = 0;",
            "      clk_ctrl = 0;",
            "    end",
        ]
    lines += ["    $fclose(log);", "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def sram_ports(folder):
    """The kit's SRAM models cut after their port declarations. Icarus can't elaborate their
    memory accesses, and shift mode needs nothing from the macros."""
    modules = []
    for path in sorted(folder.glob("sky130_sram_*.v")):
        text = path.read_text()
        body = re.search(r"^module.*?(?=^\s*reg\b)", text, re.S | re.M)
        if not body:
            fail(f"no port declarations found in {path}")
        modules.append(body.group(0) + "endmodule\n")
    return "\n".join(modules)


def measured_delay(pairs):
    """Smallest d with out[t] == in[t - d] over the phase; None if there is none."""
    inputs = [bit_in for bit_in, _ in pairs]
    outputs = [bit_out for _, bit_out in pairs]
    for delay in range(1, len(pairs) - COMPARED_BITS + 1):
        if all(outputs[t] == inputs[t - delay] for t in range(delay, len(pairs))):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--cut", help="tie the SCD pin of this scan flop low, to show that a cut chain fails")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    text = args.netlist.read_text()
    ports = parse_ports(text)
    for name in ("clk_core", "clk_ctrl", "test_mode", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"port {name} missing from the netlist")
    instances = parse_instances(text)
    (shortest, longest), ctrl, core = expected_lengths(clock_counts(instances))
    print(f"scan flops: {core} on clk_core, {ctrl} on clk_ctrl")

    if args.cut:
        escaped = r"\\?" + re.escape(args.cut.lstrip("\\"))
        pattern = re.compile(r"(sky130_fd_sc_hd__sdfxtp_\d+\s+" + escaped + r"\s*\(.*?\.SCD\()\s*[^)]*?\s*(\))", re.S)
        text, found = pattern.subn(r"\g<1>1'b0\g<2>", text, count=1)
        if not found:
            fail(f"no scan flop {args.cut} to cut")
        print(f"cut: SCD of {args.cut} tied low")

    args.work.mkdir(parents=True, exist_ok=True)
    netlist = args.work / "netlist.v"
    netlist.write_text(text)
    # Three phases: both clocks, clk_core alone and clk_ctrl alone. A chain that mixes
    # clocks stops shifting in the phase where one of its clocks is held low.
    phases = [(longest + COMPARED_BITS + 8, 1, 1), (longest + COMPARED_BITS + 8, 1, 0), (ctrl + COMPARED_BITS + 8, 0, 1)]
    bench = args.work / "scan_shift_tb.v"
    bench.write_text(testbench(ports, phases, args.seed))

    # UNIT_DELAY gives each flop a 1 ns clock-to-Q. With zero delay, a flop on a deeper clock
    # buffer would sample its neighbour's new value and the chain would skip bits.
    models = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref"
    sources = [models / "sky130_fd_sc_hd/verilog/primitives.v", models / "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"]
    sources.append(args.work / "sram_ports.v")
    (args.work / "sram_ports.v").write_text(sram_ports(models / "sky130_sram_macros/verilog"))
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", str(args.work / "scan_shift.vvp"),
               "-s", "scan_shift_tb", *map(str, sources), str(netlist), str(bench)]
    compiled = subprocess.run(command, capture_output=True, text=True)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        fail("iverilog could not compile the netlist")
    run = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=args.work, capture_output=True, text=True)
    if run.returncode != 0:
        print(run.stdout[-3000:] + run.stderr[-3000:])
        fail("vvp stopped")

    records = {}
    for line in (args.work / "shift.txt").read_text().splitlines():
        phase, scan_in, scan_out = line.split()
        records.setdefault(int(phase), []).append((scan_in, scan_out))
    if sorted(records) != [0, 1, 2]:
        fail("the simulation wrote no record for some phase")

    failures = 0
    print(f"{'chain':<6} {'clock':<9} {'expected':>9} {'both':>6} {'alone':>6}  result")
    core_total = 0
    for chain in range(CHAINS):
        bit = CHAINS - 1 - chain
        clock = "clk_core" if chain < CORE_CHAINS else "clk_ctrl"
        alone_phase = 1 if chain < CORE_CHAINS else 2
        both = measured_delay([(a[bit], b[bit]) for a, b in records[0]])
        alone = measured_delay([(a[bit], b[bit]) for a, b in records[alone_phase]])
        if chain < CORE_CHAINS:
            expected = f"{shortest}-{longest}" if shortest != longest else str(longest)
            right = both is not None and shortest <= both <= longest
            core_total += both or 0
        else:
            expected = str(ctrl)
            right = both == ctrl
        problems = []
        if both is None:
            problems.append("broken")
        elif not right:
            problems.append("wrong length")
        if alone != both:
            problems.append(f"does not shift on {clock} alone")
        result = "PASS" if not problems else "FAIL " + ", ".join(problems)
        failures += bool(problems)
        print(f"{chain:<6} {clock:<9} {expected:>9} {str(both):>6} {str(alone):>6}  {result}")
    if failures == 0 and core_total != core:
        print(f"chains 0 to 6 hold {core_total} of {core} clk_core flops")
        failures += 1
    if failures:
        fail(f"{failures} chains")
    print("scan_shift: PASS, all eight chains flush")


if __name__ == "__main__":
    main()
