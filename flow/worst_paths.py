#!/usr/bin/env python3
"""Three worst setup and hold paths of each mode and corner, from a sign-off run's timing folder."""

import argparse
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=pathlib.Path, help="the sign-off run's timing folder")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    tables = sorted(args.timing.glob("*/*/sta.tsv"))
    if not tables:
        sys.exit(f"worst_paths: no sta.tsv under {args.timing}")

    print(f"{'mode':<6} {'corner':<14} {'check':<6} {'slack ns':>9}  endpoint  (startpoint)")
    for table in tables:
        mode = table.parent.parent.name
        corner = table.parent.name
        paths = {"setup": [], "hold": []}
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"worst_paths: short slack line in {table}: {line}")
            check = fields[2].split()[-1]
            if check in paths:
                paths[check].append((float(fields[4]), fields[5], fields[6]))
        for check, found in paths.items():
            if not found:
                sys.exit(f"worst_paths: no {check} paths in {table}")
            for slack, endpoint, startpoint in sorted(found)[: args.count]:
                print(f"{mode:<6} {corner:<14} {check:<6} {slack:>9.3f}  {endpoint}  ({startpoint})")


if __name__ == "__main__":
    main()
