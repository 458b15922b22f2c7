#!/usr/bin/env python3
"""Verdict of the flat timing sessions, one log a mode and corner."""
import argparse
import os
import re
import sys

SUMMARY = re.compile(r"^flat (\S+) (\S+) (setup|hold): worst (-?[\d.]+) ps, total (-?[\d.]+) ps, (\d+) failing endpoints$")
CROSSING = re.compile(r"^flat (\S+) (\S+) (setup|hold) crossing (\d+): (-?[\d.]+) ps from (\S+) to (\S+) \((.*)\)$")
# setup is judged at the slow corner, hold at both
CHECKS = {"slow": ("setup", "hold"), "fast": ("hold",)}


def read_session(path, mode, corner):
    summaries = {}
    crossings = {}
    notes = []
    done = False
    errors = []
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("flat error:"):
                errors.append(line[len("flat error:"):].strip())
            elif line.startswith(("flat parasitics:", "flat clocks:", "flat inputs:", "flat constraints:")):
                notes.append(line[len("flat "):])
            elif line == f"flat done: {mode} {corner}":
                done = True
            match = SUMMARY.match(line)
            if match and match.group(1) == mode and match.group(2) == corner:
                summaries[match.group(3)] = (float(match.group(4)), float(match.group(5)), int(match.group(6)))
            if line == f"flat {mode} {corner} setup crossing: none":
                crossings["setup"] = []
            if line == f"flat {mode} {corner} hold crossing: none":
                crossings["hold"] = []
            match = CROSSING.match(line)
            if match and match.group(1) == mode and match.group(2) == corner:
                crossings.setdefault(match.group(3), []).append(
                    (float(match.group(5)), match.group(6), match.group(7), match.group(8)))
    if errors:
        raise ValueError("; ".join(errors))
    if not done:
        raise ValueError("the session did not finish")
    for check in CHECKS[corner]:
        if check not in summaries:
            raise ValueError(f"no {check} summary")
        if check not in crossings:
            raise ValueError(f"no {check} paths across a partition's ports were searched")
    return summaries, crossings, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder of MODE_CORNER.log")
    parser.add_argument("--modes", default="func_on func_off scan_shift")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--paths", type=int, default=3, help="crossing paths printed per check")
    parser.add_argument("--result", required=True)
    args = parser.parse_args()

    problems = []
    worst = {}
    notes = set()
    print(f"{'mode':<11} {'corner':<6} {'check':<6} {'worst ps':>9} {'total ps':>11} {'failing':>8} {'crossing ps':>12}")
    for mode in args.modes.split():
        for corner in args.corners.split():
            path = os.path.join(args.logs, f"{mode}_{corner}.log")
            try:
                summaries, crossings, session_notes = read_session(path, mode, corner)
            except (OSError, ValueError) as error:
                problems.append(f"{mode} {corner} cannot be judged ({error})")
                print(f"{mode:<11} {corner:<6} cannot be judged: {error}")
                continue
            notes.update(note for note in session_notes if not note.startswith(("inputs", "constraints")))
            for check in CHECKS[corner]:
                slack, total, failing = summaries[check]
                crossing = f"{crossings[check][0][0]:.1f}" if crossings[check] else "none"
                print(f"{mode:<11} {corner:<6} {check:<6} {slack:>9.1f} {total:>11.1f} {failing:>8d} {crossing:>12}")
                if check not in worst or slack < worst[check][0]:
                    worst[check] = (slack, total, f"{mode} {corner}")
                if slack < 0:
                    problems.append(f"{check} {slack:.1f} ps in {mode} {corner}")
                for rank, (path_slack, start, end, clocks) in enumerate(crossings[check][:args.paths], 1):
                    print(f"    crossing {rank}: {path_slack:.1f} ps {start} -> {end} ({clocks})")
    for note in sorted(notes):
        print(f"note: {note}")

    figures = ", ".join(f"{check} worst {worst[check][0]:.1f} ps TNS {worst[check][1]:.1f} ps ({worst[check][2]})"
                        for check in ("setup", "hold") if check in worst)
    verdict = "FAIL" if problems else "PASS"
    line = f"{verdict} flat_timing: {figures or 'no figures'}"
    if problems:
        line += "; " + "; ".join(problems)
    print(line)
    with open(args.result, "w") as result:
        result.write(line + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
