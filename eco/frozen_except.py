#!/usr/bin/env python3
"""Writes or checks the list of removed cells in the ECO's sign-off configuration.

The cells that the patch removes are named in its summary. The configuration
holds them between two marker lines; --write replaces that part, and --check
fails where it differs from the summary.
"""

import argparse
import json
import sys

BEGIN = "  # removed gates: the old fan-in cones that the patch left without a load\n"
END = "  # end of removed gates\n"


def block(names):
    lines = [BEGIN]
    for name in sorted(names):
        lines.append(f'  "{name}",\n')
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("config")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true")
    action.add_argument("--check", action="store_true")
    options = parser.parse_args()

    with open(options.summary) as summary:
        removed = json.load(summary)["cells_removed"]
    with open(options.config) as config:
        lines = config.readlines()
    if BEGIN not in lines or END not in lines:
        sys.exit(f"error: {options.config} has no removed-gates block")
    start = lines.index(BEGIN)
    end = lines.index(END)
    wanted = block(removed)
    if options.check:
        if lines[start:end + 1] != wanted:
            listed = len(lines[start:end + 1]) - 2
            print(f"FAIL {options.config} lists {listed} removed gates, the patch removes {len(removed)}: "
                  f"run make eco-except and commit the configuration")
            return 1
        print(f"PASS {options.config} lists the {len(removed)} gates that the patch removes")
        return 0
    lines[start:end + 1] = wanted
    with open(options.config, "w") as config:
        config.writelines(lines)
    print(f"{options.config}: {len(removed)} removed gates written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
