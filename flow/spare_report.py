#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

import numpy

REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC)\w*_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L"}


def spare_table(path):
    text = open(path).read()
    block = re.search(r"set spare_kinds \{(.*?)\n\s*\}", text, re.S)
    if not block:
        raise SystemExit(f"FAIL no spare_kinds table in {path}")
    table = []
    for line in block.group(1).splitlines():
        fields = line.split()
        if fields:
            kind, master, count = fields
            table.append((kind, master, int(count)))
    hold = re.search(r"set hold_master (\S+)", text)
    if not table or not hold:
        raise SystemExit(f"FAIL spare table or tie cell not read from {path}")
    return table, hold.group(1)


def lef_sizes():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        master = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"MACRO (\S+)", line)
                if found:
                    master = found.group(1)
                found = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
                if found and master:
                    sizes[master] = float(found.group(1)) * float(found.group(2))
    return sizes


def read_def(path):
    components = {}
    nets = {}
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"FAIL no components in {path}")
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if found:
            name, master, x, y = found.groups()
            components[name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            raise SystemExit(f"FAIL unplaced component: {entry.strip()[:80]}")
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"FAIL no nets in {path}")
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            nets[name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("--table", required=True, help="flow script that holds the spare_kinds table")
    parser.add_argument("--bound", type=float, required=True, help="largest register-to-spare distance, um")
    parser.add_argument("--placed", action="store_true",
                        help="hold the bound over every spare as placed, used ones too, after a change")
    args = parser.parse_args()

    table, hold_master = spare_table(args.table)
    kinds = [kind for kind, _, _ in table]
    masters = {kind: master for kind, master, _ in table}
    per_cluster = {kind: count for kind, _, count in table}
    name_pattern = re.compile(r"^spare_(\d+)_(.+)_(%s)_(\d+)$" % "|".join(kinds))
    hold_pattern = re.compile(r"^spare_(\d+)_(.+)_hold$")

    components, nets = read_def(args.design)
    pins_of = defaultdict(dict)
    for net, connections in nets.items():
        for inst, pin in connections:
            pins_of[inst][pin] = net

    errors = []
    clusters = {}
    spares = defaultdict(list)
    used = defaultdict(list)
    for name, (master, x, y) in components.items():
        found = hold_pattern.match(name)
        if found:
            if master != hold_master:
                errors.append(f"{name} is {master}, not {hold_master}")
            clusters[int(found.group(1))] = found.group(2)
            continue
        found = name_pattern.match(name)
        if not found:
            if name.startswith("spare_"):
                errors.append(f"{name} is named as a spare but is of no kind in the table")
            continue
        cluster, unit, kind = int(found.group(1)), found.group(2), found.group(3)
        if master != masters[kind]:
            errors.append(f"{name} is {master}, not {masters[kind]}")
        pins = pins_of.get(name, {})
        outputs = [pin for pin in pins if pin in OUTPUT_PINS]
        inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS}
        tie = f"spare_{cluster}_{unit}_low"
        if outputs:
            used[kind].append((x, y))
        elif all(net == tie for net in inputs.values()):
            spares[kind].append((x, y))
        else:
            errors.append(f"{name} drives nothing and has inputs off its tie net {tie}")

    if not clusters:
        errors.append("no spare clusters in the design")
    registers = [(name, x, y) for name, (master, x, y) in components.items()
                 if REGISTER.match(master) and not name.startswith("spare_")]
    if not registers:
        errors.append("no registers in the design")
    register_places = numpy.array([(x, y) for _, x, y in registers]) if registers else numpy.zeros((0, 2))

    sizes = lef_sizes()
    print(f"{'kind':7s} {'cell':22s} {'spares':>6s} {'used':>5s} {'free':>5s} {'farthest um':>11s}  register")
    total = 0
    area = 0.0
    for kind in kinds:
        count = len(spares[kind]) + len(used[kind])
        expected = per_cluster[kind] * len(clusters)
        total += count
        area += count * sizes.get(masters[kind], 0.0)
        if count != expected:
            errors.append(f"{kind}: {count} spares, the table gives {expected} for {len(clusters)} clusters")
        if not spares[kind] and not args.placed:
            errors.append(f"{kind}: no free spare left")
            print(f"{kind:7s} {masters[kind]:22s} {count:6d} {len(used[kind]):5d} {0:5d} {'-':>11s}")
            continue

        def farthest_register(places):
            farthest = 0.0
            worst = "-"
            for start in range(0, len(register_places), 4096):
                chunk = register_places[start:start + 4096]
                distance = (numpy.abs(chunk[:, None, 0] - places[None, :, 0])
                            + numpy.abs(chunk[:, None, 1] - places[None, :, 1])).min(axis=1)
                index = int(distance.argmax())
                if distance[index] > farthest:
                    farthest = float(distance[index])
                    worst = registers[start + index][0]
            return farthest, worst

        free_far, free_worst = farthest_register(numpy.array(spares[kind])) if spares[kind] else (float("inf"), "-")
        line = f"{kind:7s} {masters[kind]:22s} {count:6d} {len(used[kind]):5d} {len(spares[kind]):5d} {free_far:11.1f}  {free_worst}"
        if args.placed:
            farthest, worst = farthest_register(numpy.array(spares[kind] + used[kind]))
            line += f"  (any spare {farthest:.1f} um)"
        else:
            farthest, worst = free_far, free_worst
        print(line)
        if farthest > args.bound:
            which = "spare" if args.placed else "free spare"
            errors.append(f"{kind}: register {worst} is {farthest:.1f} um from the nearest {which}, over {args.bound:.1f} um")

    cells = sum(1 for master, _, _ in components.values() if not PHYSICAL.match(master))
    cell_area = sum(sizes.get(master, 0.0) for master, _, _ in components.values()
                    if not PHYSICAL.match(master) and not master.startswith("fakeram"))
    holds = len(clusters)
    print(f"clusters {len(clusters)}, spares {total} and {holds} tie cells, "
          f"{100.0 * (total + holds) / max(cells, 1):.2f}% of {cells} cells, "
          f"{area:.1f} um2 of spares, {100.0 * area / max(cell_area, 1e-9):.2f}% of {cell_area:.1f} um2 of standard cells; "
          f"{len(registers)} registers, Manhattan distance between cell origins")
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        return 1
    which = "spare" if args.placed else "free spare"
    print(f"PASS spare cells: every register within {args.bound:.1f} um of a {which} of each kind")
    return 0


if __name__ == "__main__":
    sys.exit(main())
