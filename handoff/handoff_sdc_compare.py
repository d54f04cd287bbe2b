#!/usr/bin/env python3

import argparse
import math
import sys

# Both sides are read from the same netlist and parasitics, so any difference
# comes from the constraints. 1 ps leaves room for the written delays' digits.
TOLERANCE_PS = 1.0


def read_figures(path):
    figures = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("setup", "hold"):
                sys.exit(f"FAIL sdc: unread line {number} of {path}: {line.strip()}")
            try:
                value = float(fields[2])
            except ValueError:
                sys.exit(f"FAIL sdc: unread slack on line {number} of {path}: {line.strip()}")
            figures[(fields[0], fields[1])] = value
    if not figures:
        sys.exit(f"FAIL sdc: {path} holds no figures")
    return figures


def shown(value):
    return "none" if math.isinf(value) else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--project", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--case", required=True, help="mode and corner")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    project = read_figures(args.project)
    handoff = read_figures(args.handoff)

    rows = []
    failures = []
    worst = (0.0, "-")
    for key in sorted(set(project) | set(handoff)):
        port, quantity = key
        if key not in handoff or key not in project:
            side = "hand-off" if key not in handoff else "project"
            failures.append(f"FAIL sdc {args.case}: port {port} is missing from the {side} figures")
            rows.append((port, quantity, shown(project.get(key, math.inf)), shown(handoff.get(key, math.inf)), "-",
                         "FAIL"))
            continue
        mine, theirs = project[key], handoff[key]
        if math.isinf(mine) and math.isinf(theirs):
            rows.append((port, quantity, "none", "none", "-", "ok"))
            continue
        if math.isinf(mine) or math.isinf(theirs):
            side = "hand-off" if math.isinf(theirs) else "project"
            failures.append(f"FAIL sdc {args.case}: {port} {quantity} is unchecked by the {side} constraints")
            rows.append((port, quantity, shown(mine), shown(theirs), "-", "FAIL"))
            continue
        difference = theirs - mine
        verdict = "ok"
        if abs(difference) > TOLERANCE_PS:
            verdict = "FAIL"
            failures.append(f"FAIL sdc {args.case}: {port} {quantity} slack {theirs:.1f} ps with the hand-off "
                            f"constraints, {mine:.1f} ps with the project's, {difference:+.1f} ps")
        if abs(difference) >= abs(worst[0]):
            worst = (difference, f"{port} {quantity}")
        rows.append((port, quantity, shown(mine), shown(theirs), f"{difference:+.2f}", verdict))

    with open(args.table, "w") as table:
        table.write(f"# written by handoff/handoff_sdc_compare.py, {args.case}, slack in ps, "
                    f"tolerance {TOLERANCE_PS:.0f} ps\n")
        header = ("port", "check", "project", "hand-off", "diff", "verdict")
        widths = (20, 6, 9, 9, 7, 7)
        table.write("  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip() + "\n")
        for row in rows:
            table.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    for failure in failures[:20]:
        print(failure)
    if failures:
        print(f"FAIL sdc {args.case}: {len(failures)} differences")
        sys.exit(1)
    ports = len({port for port, _ in project})
    checked = sum(1 for row in rows if row[4] != "-")
    print(f"PASS sdc {args.case}: {ports} ports, {checked} slacks within {TOLERANCE_PS:.0f} ps of the project's "
          f"constraints, largest difference {worst[0]:+.2f} ps ({worst[1]})")


if __name__ == "__main__":
    main()
