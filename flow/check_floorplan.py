#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

CAPTURE = "fakeram_256x64"
PROGRAM = "fakeram7_64x256"
UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 1.5
MAX_ASPECT = 1.3
MIN_HALO = 1.0
MIN_CHANNEL = 10.0
CHAINS = 16
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
M4_OFFSET = 0.012
MACRO_PIN_Y = 0.060

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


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
                    sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}}
    text = open(path).read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = row.groups()
        height = round(ROW_HEIGHT * design["dbu"])
        design["rows"].append((int(x), int(y), int(x) + int(count_x) * int(step_x), int(y) + int(count_y) * height))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if found:
                name, master, x, y, orientation = found.groups()
                design["components"][name.replace("\\", "")] = (master, int(x), int(y), orientation)
            else:
                found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
                if found:
                    design["components"][found.group(1).replace("\\", "")] = (found.group(2), None, None, None)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if name and layer and place and "USE SIGNAL" in entry or name and layer and place and "USE CLOCK" in entry:
                x, y = int(place.group(1)), int(place.group(2))
                x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
                design["pins"][name.group(1)] = (layer.group(1), (x + x1, y + y1, x + x2, y + y2))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                if box:
                    design["blockages"].append([int(value) for value in box.groups()])
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
                design["nets"][name.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
    return design


def flow_settings(path):
    settings = {}
    if os.path.exists(path):
        for line in open(path):
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if found:
                settings[found.group(1)] = found.group(2).strip()
    return settings


def boxes(design, sizes, master_name):
    placed = []
    for name, (master, x, y, orientation) in design["components"].items():
        if master == master_name and x is not None:
            width, height = sizes[master]
            dbu = design["dbu"]
            placed.append((name, x, y, x + round(width * dbu), y + round(height * dbu), orientation))
    return placed


def check_outline_and_utilization(design, sizes):
    dbu = design["dbu"]
    if not check(design["rows"], "no rows in the floorplan"):
        return
    core = [min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"])]
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    check(max(width, height) / min(width, height) <= MAX_ASPECT, f"core {width:.2f} x {height:.2f} um exceeds aspect {MAX_ASPECT}")
    used = sum(sizes[master][0] * sizes[master][1] for master, *_ in design["components"].values()
               if master in sizes and not master.startswith(("FILLER", "DECAP")))
    utilization = 100.0 * used / (width * height)
    print(f"outline: core {width:.3f} x {height:.3f} um, utilization {utilization:.2f}%")
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization {utilization:.2f}% is not within {UTILIZATION_TOLERANCE} of {UTILIZATION}%")
    return core


def check_keepouts(design, sizes, core):
    halo = round(MIN_HALO * design["dbu"])
    for name, x1, y1, x2, y2, _ in boxes(design, sizes, CAPTURE) + boxes(design, sizes, PROGRAM):
        for row in design["rows"]:
            if row[0] < x2 + halo and row[2] > x1 - halo and row[1] < y2 + halo and row[3] > y1 - halo:
                failures.append(f"keep-out: a row comes within {MIN_HALO} um of {name}")
                break
    check(len(design["blockages"]) >= 5, f"keep-out: {len(design['blockages'])} channel blockages, expected one per pin channel (5)")


def check_macros(design, sizes, core):
    dbu = design["dbu"]
    capture = boxes(design, sizes, CAPTURE)
    program = boxes(design, sizes, PROGRAM)
    if not check(len(capture) == 16 and len(program) == 4, f"macros: {len(capture)} capture and {len(program)} program placed, expected 16 and 4"):
        return
    for name, x1, y1, x2, y2, orientation in capture + program:
        check(orientation in ("N", "FN"), f"macro orientation: {name} is {orientation}, expected R0 or MY so that its pins stay on M4 tracks")
        pin_y = y1 + round((MACRO_PIN_Y - M4_OFFSET) * dbu)
        check(pin_y % round(M4_PITCH * dbu) == 0, f"macro track: {name} at y {y1 / dbu} puts its pins off the M4 tracks")

    rows = defaultdict(list)
    for macro in capture:
        rows[macro[2]].append(macro)
    row_heights = sorted(rows)
    check(len(rows) == 2 and all(len(row) == 8 for row in rows.values()), "capture macros: not two rows of eight")
    check(core is None or row_heights[0] == core[1], "capture macros: the lower row is not on the south edge of the core")
    centre = (design["die"][0] + design["die"][2]) / 2
    for height, row in rows.items():
        ordered = sorted(row, key=lambda macro: macro[1])
        pattern = [macro[5] for macro in ordered]
        check(pattern == ["FN", "N"] * 4, f"macro orientation: capture row at {height / dbu} um is {' '.join(pattern)}, expected mirrored pairs MY R0")
        for west, east in zip(ordered[0::2], ordered[1::2]):
            channel = (east[1] - west[3]) / dbu
            check(channel >= MIN_CHANNEL, f"capture channel between {west[0]} and {east[0]} is {channel:.2f} um")
        clock_channels = [(west[3], east[1]) for west, east in zip(ordered, ordered[1:])
                          if west[5] == "N" and east[5] == "FN" and east[1] - west[3] >= MIN_CHANNEL * dbu]
        check(any(low < centre < high for low, high in clock_channels),
              f"capture row at {height / dbu} um has no clock channel at the die centre")

    columns = defaultdict(list)
    for macro in program:
        columns[macro[1]].append(macro)
    check(len(columns) == 2 and all(len(column) == 2 for column in columns.values()), "program macros: not a 2 x 2 group")
    west_x, east_x = sorted(columns)
    check(all(macro[5] == "FN" for macro in columns[west_x]) and all(macro[5] == "N" for macro in columns[east_x]),
          "macro orientation: program group is not a mirrored pair of columns facing one channel")
    channel = (min(macro[1] for macro in columns[east_x]) - max(macro[3] for macro in columns[west_x])) / dbu
    check(channel >= MIN_CHANNEL, f"program channel is {channel:.2f} um")
    if core:
        check(max(macro[3] for macro in program) == core[2] and max(macro[4] for macro in program) == core[3],
              "program group is not in the north-east corner of the core")


def check_pins(design, sizes):
    lx, ly, ux, uy = design["die"]
    dbu = design["dbu"]
    horizontal = {"M2", "M4", "M6", "M8"}
    program = boxes(design, sizes, PROGRAM)
    program_west = min(macro[1] for macro in program) if program else ux
    program_south = min(macro[2] for macro in program) if program else uy
    centre = (lx + ux) / 2
    expected = [("probe_", "west"), ("link_", "east"), ("pkt_", "north"), ("trig_", "north"), ("clk_", "south"),
                ("scan_", "south"), ("rst_", "south"), ("test_", "south")]
    check(design["pins"], "pins: none placed")
    for name, (layer, shape) in design["pins"].items():
        x = (shape[0] + shape[2]) / 2
        y = (shape[1] + shape[3]) / 2
        side = ("west" if shape[0] == lx else "east" if shape[2] == ux else "south" if shape[1] == ly
                else "north" if shape[3] == uy else "inside")
        wanted = next((edge for prefix, edge in expected if name.startswith(prefix)), None)
        if not check(side == wanted, f"pin side: {name} is on the {side} edge, expected {wanted}"):
            continue
        on_horizontal = layer in horizontal
        check(on_horizontal == (side in ("west", "east")), f"pin layer: {name} on {layer} on the {side} edge")
        if name.startswith("link_"):
            check(y < program_south, f"pin place: {name} is not below the program group")
        if name.startswith("trig_"):
            check(program_west - 20 * dbu <= x < program_west, f"pin place: {name} is not just west of the program group")
        if name.startswith("pkt_"):
            check(x < centre, f"pin place: {name} is not west of centre")
        if name == "clk_fast":
            check(abs(x - centre) <= 5 * dbu, f"pin place: clk_fast is {abs(x - centre) / dbu:.2f} um from the centre")


def check_chains(design):
    components = design["components"]
    loads = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))
    flops = {name for name, value in components.items() if value[0].startswith("SDFH")}
    if not check(flops, "scan: no scan flops in the placed design"):
        return
    # each hop may pass buffers, inverters and a lockup latch, and the nets on
    # the way also feed functional logic
    def next_hop(net, end):
        frontier = [net]
        visited = set()
        for _ in range(8):
            for hop_net in frontier:
                if end in loads[hop_net]:
                    return end
                for inst, pin in loads[hop_net]:
                    if pin == "SI" and components.get(inst, ("",))[0].startswith("SDFH"):
                        return inst
            following = []
            for hop_net in frontier:
                visited.add(hop_net)
                for inst, pin in loads[hop_net]:
                    master = components.get(inst, ("",))[0]
                    output = None
                    if master.startswith("DLL") and pin == "D":
                        output = net_of.get((inst, "Q"))
                    elif master.startswith(("BUF", "HB", "INV")) and pin == "A":
                        output = net_of.get((inst, "Y"))
                    if output and output not in visited:
                        following.append(output)
            frontier = following
        return None

    seen = set()
    lengths = []
    for chain in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        end = ("PIN", f"scan_out[{chain}]")
        length = 0
        reached = False
        for _ in range(len(flops) + 100):
            hop = next_hop(net, end) if net else None
            if hop == end:
                reached = True
                break
            if hop is None or hop in seen:
                break
            length += 1
            seen.add(hop)
            net = net_of.get((hop, "QN"))
        check(reached, f"scan: chain {chain} does not reach scan_out[{chain}]")
        lengths.append(length)
    print(f"scan: chain lengths {lengths}")
    check(max(lengths) - min(lengths) <= 1, f"scan: chain lengths differ by {max(lengths) - min(lengths)}")
    check(seen == flops, f"scan: {len(flops - seen)} scan flops are on no chain")
    # the enable may pass buffers and pairs of inverters, clock inverters among them,
    # which the repair of the test nets may choose
    enable_nets = {net_of.get((flop, "SE")) for flop in flops}
    driven = set()
    frontier = [(net_of.get(("PIN", "scan_en")), 0)]
    while frontier:
        net, inverted = frontier.pop()
        if net is None or (net, inverted) in driven:
            continue
        driven.add((net, inverted))
        for inst, pin in loads[net]:
            master = components.get(inst, ("",))[0]
            if pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINV")):
                frontier.append((net_of.get((inst, "Y")), inverted ^ master.startswith(("INV", "CKINV"))))
    check(enable_nets <= {net for net, inverted in driven if not inverted},
          "scan: some scan enables are not driven from scan_en")


def check_settings(settings):
    layer_number = lambda name: int(name[1:]) if re.fullmatch(r"M\d", name or "") else None
    low = layer_number(settings.get("MIN_ROUTING_LAYER"))
    high = layer_number(settings.get("MAX_ROUTING_LAYER"))
    check(low is not None and low >= 1, f"settings: MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, expected M1 or above")
    check(high == 7, f"settings: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, expected M7")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan", help="DEF of the floorplan, with taps and the grid")
    parser.add_argument("placed", nargs="?", help="DEF after scan stitching")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "flow.mk"))
    args = parser.parse_args()
    sizes = lef_sizes()
    floorplan = read_def(args.floorplan)
    core = check_outline_and_utilization(floorplan, sizes)
    check_keepouts(floorplan, sizes, core)
    check_macros(floorplan, sizes, core)
    check_pins(floorplan, sizes)
    check_settings(flow_settings(args.settings))
    if args.placed:
        check_chains(read_def(args.placed))
    else:
        failures.append("scan: no placed design given")
    shown = defaultdict(int)
    for failure in failures:
        kind = failure.split(":")[0]
        shown[kind] += 1
        if shown[kind] <= 5:
            print(f"FAIL {failure}")
    for kind, count in shown.items():
        if count > 5:
            print(f"FAIL {kind}: {count - 5} more")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
