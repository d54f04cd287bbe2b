#!/usr/bin/env python3

import argparse
import os
import subprocess

DESCRIPTIONS = {
    ".odb": "routed database of the final layout",
    ".gds": "layout",
    ".def": "routed layout as DEF",
    ".lef": "abstract: outline, signal pins with a channel to their edge, supply pins on the top straps, "
            "obstructions on the signal layers",
    "_physical.v": "netlist with fill, decap and tap cells and supply pins",
    ".v": "netlist without fill, decap and tap cells",
    ".spef": "parasitics from the kit's only extraction rules, which have one RC corner; "
             "sign-off times SS, TT and FF with this same file",
    "_SS.lib": "timing model at SS, 0.63 V, 100 C, functional mode",
    "_FF.lib": "timing model at FF, functional mode",
    "_shift_SS.lib": "timing model at SS, shift mode",
    "_shift_FF.lib": "timing model at FF, shift mode",
    "_func_SS.sdc": "constraints of the functional mode at SS, standing alone",
    "_func_FF.sdc": "constraints of the functional mode at FF, standing alone",
    "_shift_SS.sdc": "constraints of the scan shift mode at SS, standing alone",
    "_shift_FF.sdc": "constraints of the scan shift mode at FF, standing alone",
}


def describe(name):
    for suffix in sorted(DESCRIPTIONS, key=len, reverse=True):
        if name.endswith(suffix):
            return DESCRIPTIONS[suffix]
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    print("napier_tsq hand-off views\n")
    print(f"Layout: {args.run}.")
    print(f"README written at commit {head}.\n")
    print(f"{'file':<24} {'commit':<9} {'tree':<9} contents")
    for view in args.views:
        with open(view + ".origin") as origin:
            commit, state = origin.read().split()
        name = os.path.basename(view)
        print(f"{name:<24} {commit[:7]:<9} {state:<9} {describe(name)}")
    print("\nRead-back results (make handoff-check):\n")
    for name in sorted(os.listdir(args.check)):
        if name.endswith(".pass"):
            with open(os.path.join(args.check, name)) as result:
                print(result.read().strip())
    for name in sorted(os.listdir(args.check)):
        if name.startswith("table_") and name.endswith(".txt"):
            with open(os.path.join(args.check, name)) as table:
                print("\n" + table.read().rstrip())


if __name__ == "__main__":
    main()
