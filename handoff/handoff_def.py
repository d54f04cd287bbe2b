#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
PIN_SHAPE = re.compile(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACE = re.compile(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
STRIPE = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)\s*$")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def read_def(path, above):
    design = {"pins": [], "straps": [], "name": None, "die": None, "dbu": None}
    section = None
    entry = []
    net = None
    with open(path) as lines:
        for line in lines:
            if section is None:
                if line.startswith("DESIGN "):
                    design["name"] = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(values) != 4:
                        sys.exit(f"FAIL def: die area is not a rectangle: {line.strip()}")
                    design["die"] = values
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith("SPECIALNETS "):
                    section = "special"
                elif line.startswith("NETS "):
                    break
                continue
            if line.startswith("END PINS") or line.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "pins":
                entry.append(line)
                if line.rstrip().endswith(";"):
                    design["pins"].append(pin_of(" ".join(entry), path))
                    entry = []
            elif section == "special":
                found = re.match(r"^\s*-\s+(\S+)", line)
                if found:
                    net = found.group(1)
                found = STRIPE.search(line.rstrip(" ;\n"))
                if found and level(found.group(1)) > above:
                    design["straps"].append((net, found.group(1), int(found.group(2))) + found.groups()[2:])
    for key in ("name", "die", "dbu"):
        if design[key] is None:
            sys.exit(f"FAIL def: {path} has no {key}")
    return design


def level(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    return int(found.group(1)) if found else 0


def pin_of(text, path):
    name = PIN_START.match(text)
    direction = re.search(r"DIRECTION (\w+)", text)
    use = re.search(r"USE (\w+)", text)
    place = PIN_PLACE.search(text)
    shapes = PIN_SHAPE.findall(text)
    if not (name and direction and place and shapes):
        sys.exit(f"FAIL def: unread pin in {path}: {text.strip()[:120]}")
    x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
    if orientation != "N":
        sys.exit(f"FAIL def: pin {name.group(1)} has orientation {orientation}, which this reader does not turn")
    rects = [(layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)) for layer, x1, y1, x2, y2 in shapes]
    return {"name": name.group(1), "direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
            "rects": rects}


def strap_rect(strap):
    net, layer, width, x1, y1, x2, y2 = strap
    x2 = x1 if x2 == "*" else x2
    y2 = y1 if y2 == "*" else y2
    x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
    half = width // 2
    if x1 == x2:
        return layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)
    return layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half


def write_reference(design, path):
    dbu = design["dbu"]
    with open(path, "w") as out:
        out.write("# written by handoff/handoff_def.py\n")
        x1, y1, x2, y2 = design["die"]
        out.write(f"design {design['name']}\n")
        out.write(f"die {x1 / dbu} {y1 / dbu} {x2 / dbu} {y2 / dbu}\n")
        for pin in design["pins"]:
            for layer, px1, py1, px2, py2 in pin["rects"]:
                out.write(f"pin {pin['name']} {pin['direction']} {pin['use']} {layer} "
                          f"{px1 / dbu} {py1 / dbu} {px2 / dbu} {py2 / dbu}\n")
        for strap in design["straps"]:
            layer, sx1, sy1, sx2, sy2 = strap_rect(strap)
            out.write(f"strap {strap[0]} {layer} {sx1 / dbu} {sy1 / dbu} {sx2 / dbu} {sy2 / dbu}\n")


def write_wrapper(design, path):
    ports = defaultdict(list)
    directions = {}
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        bit = BIT.match(pin["name"])
        base, index = (bit.group(1), int(bit.group(2))) if bit else (pin["name"], None)
        ports[base].append(index)
        directions[base] = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[pin["direction"]]
    declarations = []
    connections = []
    for base in sorted(ports):
        indices = ports[base]
        if indices == [None]:
            declarations.append(f"  {directions[base]} {base}")
        else:
            declarations.append(f"  {directions[base]} [{max(indices)}:{min(indices)}] {base}")
        connections.append(f"    .{base}({base})")
    with open(path, "w") as out:
        out.write("// written by handoff/handoff_def.py\n")
        out.write(f"module {design['name']}_wrapper (\n")
        out.write(",\n".join(declarations) + "\n);\n\n")
        out.write(f"  {design['name']} u_block (\n")
        out.write(",\n".join(connections) + "\n  );\n\nendmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--straps-above", required=True, help="top signal layer")
    parser.add_argument("--reference")
    parser.add_argument("--wrapper")
    args = parser.parse_args()
    design = read_def(args.def_file, level(args.straps_above))
    if not design["pins"]:
        sys.exit(f"FAIL def: {args.def_file} has no pins")
    if args.reference:
        write_reference(design, args.reference)
    if args.wrapper:
        write_wrapper(design, args.wrapper)
    print(f"{design['name']}: {len(design['pins'])} pins, {len(design['straps'])} straps above {args.straps_above}")


if __name__ == "__main__":
    main()
