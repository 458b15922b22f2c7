#!/usr/bin/env python3
"""SLVT share of cells per level and over the unit, from the levels' cell counts."""
import argparse
import re
import sys

LINE = re.compile(r"^slvt level (\S+): (\d+) cells, RVT (\d+), LVT (\d+), SLVT (\d+); "
                  r"excluded (\d+) taps, (\d+) fill, (\d+) macros$")


def read_level(path):
    found = None
    with open(path) as report:
        for line in report:
            if line.startswith("slvt error:"):
                raise ValueError(f"{path}: {line.strip()}")
            match = LINE.match(line.strip())
            if match:
                found = match
    if found is None:
        raise ValueError(f"{path}: no 'slvt level' line")
    name = found.group(1)
    cells, rvt, lvt, slvt, taps, fill, macros = (int(value) for value in found.groups()[1:])
    if rvt + lvt + slvt != cells:
        raise ValueError(f"{path}: Vt counts do not add up to {cells}")
    return {"name": name, "cells": cells, "slvt": slvt, "taps": taps, "fill": fill, "macros": macros}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pipe", required=True, help="cell counts of the partition")
    parser.add_argument("--top", required=True, help="cell counts of the top")
    parser.add_argument("--copies", type=int, default=6)
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("--result", required=True)
    args = parser.parse_args()

    try:
        pipe = read_level(args.pipe)
        top = read_level(args.top)
    except (OSError, ValueError) as error:
        line = f"FAIL slvt: cannot run ({error})"
        print(line)
        open(args.result, "w").write(line + "\n")
        return 1

    unit = {"name": f"unit (top and {args.copies} x {pipe['name']})",
            "cells": top["cells"] + args.copies * pipe["cells"],
            "slvt": top["slvt"] + args.copies * pipe["slvt"]}
    rows = []
    failed = False
    for level in (pipe, top, unit):
        share = 100.0 * level["slvt"] / level["cells"]
        failed |= share > args.limit
        rows.append((level["name"], level["cells"], level["slvt"], share))
        excluded = ""
        if "taps" in level:
            excluded = f", excluded {level['taps']} taps, {level['fill']} fill, {level['macros']} macros"
        print(f"slvt {level['name']}: {level['slvt']} of {level['cells']} cells, "
              f"{share:.1f}% (at most {args.limit:g}%){excluded}")

    worst = max(rows, key=lambda row: row[3])
    verdict = "FAIL" if failed else "PASS"
    line = (f"{verdict} slvt: {worst[3]:.1f}% at worst ({worst[0]}), limit {args.limit:g}%; "
            + ", ".join(f"{name.split()[0]} {share:.1f}%" for name, _, _, share in rows))
    print(line)
    open(args.result, "w").write(line + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
