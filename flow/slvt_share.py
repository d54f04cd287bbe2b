#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def def_masters(lines):
    masters = []
    inside = False
    for line in lines:
        if re.match(r"^\s*COMPONENTS\s+\d+\s*;", line):
            inside = True
            continue
        if re.match(r"^\s*END\s+COMPONENTS", line):
            return masters, True
        if inside:
            match = DEF_COMPONENT.match(line)
            if match:
                masters.append(match.group(2))
    return masters, False


def verilog_masters(lines):
    masters = []
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    for line in lines:
        match = VERILOG_INSTANCE.match(line)
        if match and match.group(1) not in keywords:
            masters.append(match.group(1))
    return masters, any(line.startswith("endmodule") for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed DEF, or a flat netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        with open(args.design) as design:
            lines = design.readlines()
    except OSError as error:
        print(f"FAIL slvt share: {error}")
        return 1

    if any(line.startswith("DESIGN ") for line in lines):
        masters, complete = def_masters(lines)
    else:
        masters, complete = verilog_masters(lines)
    if not complete:
        print(f"FAIL slvt share: no complete COMPONENTS section or module in {args.design}")
        return 1

    cells = Counter(master for master in masters
                    if STANDARD_CELL.match(master) and not PHYSICAL_ONLY.match(master))
    physical = sum(1 for master in masters if PHYSICAL_ONLY.match(master))
    total = sum(cells.values())
    if total == 0:
        print(f"FAIL slvt share: no standard cells in {args.design}")
        return 1

    flavours = Counter()
    for master, count in cells.items():
        flavours[master.rsplit("_", 1)[1]] += count
    share = 100.0 * flavours["SL"] / total
    share_with_physical = 100.0 * flavours["SL"] / (total + physical)

    print(f"standard cells {total} (taps, fill and decap {physical} not counted)")
    for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"{name:5s} {flavours[flavour]:7d} {100.0 * flavours[flavour] / total:6.2f}%")
    print(f"slvt_share_pct {share:.2f}")
    print(f"slvt_share_with_physical_pct {share_with_physical:.2f}")
    if share > args.limit:
        print(f"FAIL slvt share {share:.2f}% over {args.limit:.0f}%")
        return 1
    print(f"PASS slvt share {share:.2f}% within {args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
