#!/usr/bin/env python3

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
FLAVOURS = (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# the state-independent leakage to VDD of each cell, in pW
def library_leakage(paths):
    leakage = {}
    for path in paths:
        text = read_text(path)
        units = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        if not units or units.group(1) != "pW":
            raise ValueError(f"{path}: leakage unit is not 1pW")
        for cell in re.finditer(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            values = []
            for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", body, re.S):
                fields = group.group(1)
                if "when" in fields or not re.search(r"related_pg_pin\s*:\s*VDD", fields):
                    continue
                values.append(float(re.search(r"value\s*:\s*([-\d.eE+]+)", fields).group(1)))
            if len(values) == 1:
                leakage[cell.group(1)] = values[0]
    return leakage


def def_masters(path):
    masters = []
    inside = False
    with open(path) as design:
        for line in design:
            if re.match(r"^\s*COMPONENTS\s+\d+\s*;", line):
                inside = True
                continue
            if re.match(r"^\s*END\s+COMPONENTS", line):
                return masters
            if inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    masters.append(match.group(2))
    raise ValueError(f"{path}: no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("--libraries", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lib", "NLDM"),
                        help="folder of the kit's typical Liberty files")
    args = parser.parse_args()

    paths = [path for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ") for vt in ("LVT", "RVT", "SLVT")
             for path in glob.glob(os.path.join(args.libraries, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))]
    if len(paths) != 15:
        print(f"FAIL cell leakage: {len(paths)} of 15 typical Liberty files in {args.libraries}")
        return 1
    try:
        leakage = library_leakage(paths)
        masters = def_masters(args.design)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL cell leakage: {error}")
        return 1

    cells = Counter()
    power = defaultdict(float)
    all_regular = 0.0
    physical = Counter()
    missing = Counter()
    for master in masters:
        match = STANDARD_CELL.match(master)
        if not match:
            continue
        base, flavour = match.groups()
        if PHYSICAL_ONLY.match(base):
            physical[flavour] += 1
            continue
        if master not in leakage or f"{base}_ASAP7_75t_R" not in leakage:
            missing[master] += 1
            continue
        cells[flavour] += 1
        power[flavour] += leakage[master]
        all_regular += leakage[f"{base}_ASAP7_75t_R"]
    if missing:
        names = ", ".join(f"{name} ({count})" for name, count in missing.most_common(5))
        print(f"FAIL cell leakage: no typical leakage for {sum(missing.values())} cells: {names}")
        return 1
    total = sum(cells.values())
    if total == 0:
        print(f"FAIL cell leakage: no standard cells in {args.design}")
        return 1

    print(f"standard cells {total} (taps, fill and decap {sum(physical.values())} not counted)")
    print("flavour    cells   share   leakage uW")
    for flavour, name in FLAVOURS:
        print(f"{name:5s} {cells[flavour]:10d} {100.0 * cells[flavour] / total:6.2f}%  {power[flavour] * 1e-6:10.2f}")
    print(f"leakage_tt_uw {sum(power.values()) * 1e-6:.2f}")
    print(f"leakage_tt_all_rvt_uw {all_regular * 1e-6:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
