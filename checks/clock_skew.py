#!/usr/bin/env python3
"""Clock arrival, insertion delay and skew at each level and in flat timing."""
import argparse
import os
import re
import sys

ARRIVAL = re.compile(r"^(flat|level) clock (\S+) (\S+)(?: (\S+))? (\S+) (\S+): (\d+) registers, "
                     r"min (-?[\d.]+), mean (-?[\d.]+), max (-?[\d.]+) ps$")
PIN = re.compile(r"^level partition pin (\S+) (\S+): (-?[\d.]+) ps$")
LEVEL_PATH = re.compile(r"^level path (\S+) (\S+) (setup|hold) (\d+): slack (-?[\d.]+) ps, launch (-?[\d.]+), "
                        r"capture (-?[\d.]+), skew (-?[\d.]+) ps")
CROSSING = re.compile(r"^flat func_on (\S+) (setup|hold) crossing (\d+): (-?[\d.]+) ps from (\S+) to (\S+) "
                      r"\((\S+) to (\S+), clock skew (\S+) ps\)$")
TREE = re.compile(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\(\"(-?[\d.]+)\"\)")
KIT_CORNERS = {"slow": "SS", "fast": "FF"}


def read_lines(path, finished):
    with open(path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    errors = [line for line in lines if line.startswith(("flat error:", "level error:"))]
    if errors:
        raise ValueError(errors[0])
    if finished not in lines:
        raise ValueError("the session did not finish")
    return lines


def arrivals(lines):
    found = {}
    for line in lines:
        match = ARRIVAL.match(line)
        if match:
            clock, group = match.group(5), match.group(6)
            found[(clock, group)] = (int(match.group(7)), float(match.group(8)), float(match.group(9)),
                                     float(match.group(10)))
    return found


def abstract_tree(path):
    with open(path, errors="replace") as liberty:
        text = liberty.read()
    found = {kind: float(value) for kind, value in TREE.findall(text)}
    if set(found) != {"min", "max"}:
        raise ValueError(f"{path}: no clock tree path on the clock pin")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat-logs", required=True)
    parser.add_argument("--level-logs", required=True)
    parser.add_argument("--abstract", required=True, help="partition Liberty, CORNER for SS or FF")
    parser.add_argument("--budget", type=float, default=50.0,
                        help="clock skew between the levels kept in the partition's port budget, ps")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--result", required=True)
    args = parser.parse_args()

    problems = []
    figures = []
    for corner in args.corners.split():
        print(f"== {corner} corner ({KIT_CORNERS[corner]})")

        # each level alone
        level_means = {}
        for level in ("ipr_pipe", "ipr_top"):
            path = os.path.join(args.level_logs, f"{level}_{corner}.log")
            try:
                lines = read_lines(path, f"level done: {level} {corner}")
            except (OSError, ValueError) as error:
                problems.append(f"{level} {corner} cannot be judged ({error})")
                print(f"{level}: cannot be judged: {error}")
                continue
            found = arrivals(lines)
            if ("clk", "top") not in found:
                problems.append(f"{level} {corner}: no register arrival for clk")
            for (clock, group), (count, low, mean, high) in sorted(found.items()):
                if group.startswith("u_pipe"):
                    continue
                where = f"{count} registers" if group == "top" else f"{count} clock pins of {group}"
                print(f"{level} alone, {clock}: {where}, min {low:.1f}, mean {mean:.1f}, max {high:.1f} ps, "
                      f"spread {high - low:.1f} ps")
                if group == "top":
                    level_means[(level, clock)] = mean
            pins = [float(match.group(3)) for match in map(PIN.match, lines) if match]
            if level == "ipr_top":
                if len(pins) != 6:
                    problems.append(f"ipr_top {corner}: {len(pins)} partition clock pins, not 6")
                else:
                    print(f"ipr_top alone, clk at the six partition pins: min {min(pins):.1f}, "
                          f"max {max(pins):.1f} ps")
                    try:
                        tree = abstract_tree(args.abstract.replace("CORNER", KIT_CORNERS[corner]))
                        inside = (tree["min"] + tree["max"]) / 2
                        print(f"abstract clock tree path: min {tree['min']:.1f}, max {tree['max']:.1f} ps; "
                              f"partition flops at the top's pins plus the middle of those: "
                              f"{sum(pins) / 6 + inside:.1f} ps against the top's flops at "
                              f"{level_means.get(('ipr_top', 'clk'), float('nan')):.1f} ps")
                    except (OSError, ValueError) as error:
                        problems.append(f"abstract {corner} cannot be read ({error})")
            for check in ("setup", "hold"):
                paths = [match for match in map(LEVEL_PATH.match, lines) if match and match.group(3) == check]
                if not paths:
                    problems.append(f"{level} {corner}: no {check} path between registers")
                    continue
                worst = min(paths, key=lambda match: float(match.group(5)))
                print(f"{level} alone, worst {check} path between registers: slack {float(worst.group(5)):.1f} ps, "
                      f"launch {float(worst.group(6)):.1f}, capture {float(worst.group(7)):.1f}, "
                      f"skew {float(worst.group(8)):.1f} ps")

        # flat, partition flops against the top's
        path = os.path.join(args.flat_logs, f"func_on_{corner}.log")
        try:
            lines = read_lines(path, f"flat done: func_on {corner}")
        except (OSError, ValueError) as error:
            problems.append(f"flat func_on {corner} cannot be judged ({error})")
            print(f"flat: cannot be judged: {error}")
            continue
        found = arrivals(lines)
        if ("clk", "top") not in found or ("clk", "partitions") not in found:
            problems.append(f"flat {corner}: no register arrivals (clocks not propagated)")
            print("flat: no register arrivals (clocks not propagated)")
            continue
        for (clock, group), (count, low, mean, high) in sorted(found.items()):
            print(f"flat {clock} {group}: {count} registers, min {low:.1f}, mean {mean:.1f}, max {high:.1f} ps")
        top_mean = found[("clk", "top")][2]
        offsets = {group: values[2] - top_mean for (clock, group), values in found.items()
                   if clock == "clk" and group.startswith("u_pipe")}
        if len(offsets) != 6:
            problems.append(f"flat {corner}: {len(offsets)} pipes with registers, not 6")
        worst_group = max(offsets, key=lambda group: abs(offsets[group]))
        offset = offsets[worst_group]
        print(f"flat: partition flops against the top's, mean to mean: {offset:+.1f} ps at worst ({worst_group}), "
              f"judged against the {args.budget:g} ps of skew between the levels")
        figures.append(f"{corner} {offset:+.1f} ps")
        for group in sorted(offsets):
            if abs(offsets[group]) > args.budget:
                problems.append(f"flat {corner}: {group} flops {offsets[group]:+.1f} ps from the top's")

        # worst paths across the ports, judged by hold met in flat timing
        for check in ("setup", "hold"):
            paths = [match for match in map(CROSSING.match, lines) if match and match.group(1) == corner
                     and match.group(2) == check]
            if corner == "fast" and check == "setup":
                continue
            if not paths:
                problems.append(f"flat {corner}: no {check} path across the ports")
                continue
            for match in paths[:3]:
                print(f"flat worst {check} across the ports: {float(match.group(4)):.1f} ps, clock skew "
                      f"{match.group(9)} ps, {match.group(5)} -> {match.group(6)}")
            if check == "hold" and float(paths[0].group(4)) < 0:
                problems.append(f"flat {corner}: hold across the ports {float(paths[0].group(4)):.1f} ps")

    verdict = "FAIL" if problems else "PASS"
    line = f"{verdict} clock_skew: partition flops against the top's {', '.join(figures) or 'not measured'} " \
           f"(at most {args.budget:g} ps), hold across the ports met in flat timing"
    if problems:
        line = f"{verdict} clock_skew: " + "; ".join(problems)
    print(line)
    with open(args.result, "w") as result:
        result.write(line + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
