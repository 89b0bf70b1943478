#!/usr/bin/env python3
"""Run-time copies of the SRAM views that the flow reads instead of the kit's own."""

import argparse
import os
import pathlib
import re
import sys

MACROS = [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
]

# Pins whose Liberty limit of 0.04 ns no standard cell can drive.
TIGHT_BUSES = ["addr0", "wmask0", "addr1"]


def liberty_copy(text, name):
    removed = 0
    lines = []
    bus = None
    for line in text.splitlines(keepends=True):
        opened = re.match(r"\s*(?:bus|pin)\((\w+)\)", line)
        if opened:
            bus = opened.group(1)
        if bus in TIGHT_BUSES and re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            removed += 1
            continue
        lines.append(line)
    if removed != len(TIGHT_BUSES):
        sys.exit(f"kit_views: expected {len(TIGHT_BUSES)} pin limits of 0.04 ns in {name}, found {removed}")
    return "".join(lines)


# The macros' LEFs carry no antenna data, so the router would not protect nets into them.
def lef_copy(text, name):
    added = 0

    def annotate(match):
        nonlocal added
        added += 1
        return match.group(0) + "\n      ANTENNAGATEAREA 0.06 ;"

    text = re.sub(r"^(\s*PIN \S+\s*\n\s*DIRECTION INPUT ;)", annotate, text, flags=re.M)
    if added == 0:
        sys.exit(f"kit_views: no input pins found in {name}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros"
    args.output.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        liberty = kit / "lib" / f"{macro}_TT_1p8V_25C.lib"
        lef = kit / "lef" / f"{macro}.lef"
        (args.output / liberty.name).write_text(liberty_copy(liberty.read_text(), liberty.name))
        (args.output / lef.name).write_text(lef_copy(lef.read_text(), lef.name))


if __name__ == "__main__":
    main()
