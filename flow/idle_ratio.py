#!/usr/bin/env python3

import argparse
import json
import math
import sys

LIMIT_PCT = 15.0
WINDOWS = {"full": ("full_start_ns", "full_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


def figure(figures, name, where):
    value = figures.get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ValueError(f"{where}: figure {name} missing or not a number ({value!r})")
    return float(value)


def standard_cell_power(path, window):
    where = f"{window} window ({path})"
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        raise ValueError(f"{where}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise ValueError(f"{where}: no figures")

    power_check = report.get("checks", {}).get("power", {})
    if power_check.get("status") != "pass":
        raise ValueError(f"{where}: the power check did not pass ({power_check.get('status')!r})")

    figures = report["figures"]
    total = figure(figures, "power_mw", where)
    macro = figure(figures, "macro_power_mw", where)
    pad = figures.get("pad_power_mw", 0.0)
    if pad is None:
        pad = 0.0
    pad = figure({"pad_power_mw": pad}, "pad_power_mw", where)
    standard = total - macro - pad
    if standard <= 0.0:
        raise ValueError(f"{where}: standard-cell power {standard:.4f} mW is not positive")

    # the window's length, where the report also holds the bench's figures
    start_name, end_name = WINDOWS[window]
    start = figures.get(f"bench_{start_name}")
    end = figures.get(f"bench_{end_name}")
    length = figures.get("workload_ns")
    if all(isinstance(value, (int, float)) for value in (start, end, length)):
        if abs((end - start) - length) > 0.01 * (end - start):
            raise ValueError(f"{where}: workload_ns {length} is not the window {start} to {end} ns")

    print(f"{window:4s} power {total:.4f} mW, macros {macro:.4f} mW, pads {pad:.4f} mW, "
          f"standard cells {standard:.4f} mW")
    return standard


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("full", help="sign-off report.json of the full-load window")
    parser.add_argument("idle", help="sign-off report.json of the idle window")
    parser.add_argument("--target-pct", type=float, help="the release's own idle ratio target, below the limit")
    parser.add_argument("--full-max-mw", type=float, help="full-load standard-cell power to stay under, in mW")
    args = parser.parse_args()

    try:
        full = standard_cell_power(args.full, "full")
        idle = standard_cell_power(args.idle, "idle")
    except ValueError as error:
        print(f"FAIL idle ratio: {error}")
        return 1

    ratio = 100.0 * idle / full
    print(f"idle_ratio_pct {ratio:.2f}")
    failed = []
    if ratio > LIMIT_PCT:
        failed.append(f"idle ratio {ratio:.2f}% over {LIMIT_PCT:.0f}%")
    if args.target_pct is not None and ratio > args.target_pct:
        failed.append(f"idle ratio {ratio:.2f}% over the target {args.target_pct:.1f}%")
    if args.full_max_mw is not None and full >= args.full_max_mw:
        failed.append(f"full-load standard-cell power {full:.3f} mW not below {args.full_max_mw:.2f} mW")
    if failed:
        for text in failed:
            print(f"FAIL {text}")
        return 1
    targets = f"{LIMIT_PCT:.0f}%"
    if args.target_pct is not None:
        targets += f" and the target {args.target_pct:.1f}%"
    if args.full_max_mw is not None:
        targets += f", full load under {args.full_max_mw:.2f} mW"
    print(f"PASS idle ratio {ratio:.2f}% within {targets}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
