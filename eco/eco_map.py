#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L"}
SPARE = re.compile(r"^spare_(\d+)_(.+)_([a-z0-9]+)_(\d+)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7_75t_(L|R|SL)$")
INPUTS = {"sdfh": ["D", "SI", "SE", "CLK"], "nand2": ["A", "B"], "nor2": ["A", "B"],
          "aoi21": ["A1", "A2", "B"], "oai21": ["A1", "A2", "B"], "xor2": ["A", "B"],
          "xnor2": ["A", "B"], "ao22": ["A1", "A2", "B1", "B2"], "inv": ["A"], "buf": ["A"],
          "hb": ["A"], "tiehi": [], "tielo": []}
OUTPUT = {"sdfh": "QN", "tiehi": "H", "tielo": "L"}


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    raw = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if found:
            name, master, x, y = found.groups()
            clean = name.replace("\\", "")
            components[clean] = (master, int(x) / dbu, int(y) / dbu)
            raw[clean] = name
    pins = defaultdict(dict)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        net = name.group(1)
        connections = [(inst.replace("\\", ""), pin) for inst, pin in
                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        nets[net.replace("\\", "")] = (net, connections)
        for inst, pin in connections:
            pins[inst][pin] = net.replace("\\", "")
    return components, raw, pins, nets


def find_cell(components, name):
    if name in components:
        return name
    matches = [cell for cell in components if cell.startswith(name + "$")]
    if len(matches) != 1:
        raise SystemExit(f"FAIL {name} matches {len(matches)} cells of the base database")
    return matches[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True, help="routed DEF of the base release")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--tcl", required=True, help="edits for the router's database")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--nets", required=True, help="nets whose pins change, one a line")
    args = parser.parse_args()

    components, raw, pins, nets = read_def(args.design)
    errors = []

    def driver_of(net):
        for inst, pin in nets[net][1]:
            if pin in OUTPUT_PINS and inst in components:
                return inst
        return None

    # free spares by kind, with their places
    free = defaultdict(dict)
    for name, (master, x, y) in components.items():
        found = SPARE.match(name)
        if not found or found.group(3) not in INPUTS:
            continue
        kind = found.group(3)
        connected = pins.get(name, {})
        tie = f"spare_{found.group(1)}_{found.group(2)}_low"
        if OUTPUT.get(kind, "Y") in connected:
            continue
        if all(connected.get(pin) == tie for pin in INPUTS[kind]):
            free[kind][name] = (x, y)

    gates = []
    rewires = []
    chains = []
    for number, line in enumerate(open(args.changes), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if fields[0] == "check":
            net, function = fields[1], fields[2]
            driver = driver_of(net) if net in nets else None
            if driver is None:
                errors.append(f"line {number}: base net {net} is missing or has no driver")
            elif not components[driver][0].startswith(function):
                errors.append(f"line {number}: base net {net} is driven by {components[driver][0]}, not {function}")
        elif fields[0] == "rewire":
            cell, pin = fields[1].rsplit("/", 1)
            rewires.append((find_cell(components, cell), pin, fields[2]))
        elif fields[0] == "chain_after":
            chains.append((find_cell(components, fields[1]), fields[2]))
        elif fields[0] in INPUTS:
            connections = dict(field.split("=", 1) for field in fields[2:])
            near = connections.pop("near", None)
            gates.append({"kind": fields[0], "name": fields[1], "pins": connections, "near": near, "line": number})
        else:
            errors.append(f"line {number}: unknown statement {fields[0]}")

    # net references
    def resolve(reference):
        if reference.startswith("pin:"):
            cell, pin = reference[4:].rsplit("/", 1)
            cell = find_cell(components, cell)
            net = pins.get(cell, {}).get(pin)
            if net is None:
                errors.append(f"{reference}: pin has no net")
            return ("pin", net, cell)
        if re.fullmatch(r"_\d+_", reference):
            if reference not in nets:
                errors.append(f"{reference}: no such net in the base database")
            return ("base", reference, None)
        return ("new", f"eco_{reference}", None)

    for gate in gates:
        gate["nets"] = {pin: resolve(net) for pin, net in gate["pins"].items()}
        if gate["near"]:
            kind, net, cell = resolve(gate["near"])
            gate["near_cell"] = cell if kind == "pin" else (driver_of(net) if kind == "base" else None)
            if gate["near_cell"] is None:
                errors.append(f"line {gate['line']}: near={gate['near']} names no base cell")
        expected = set(INPUTS[gate["kind"]]) | {OUTPUT.get(gate["kind"], "Y")}
        if set(gate["pins"]) != expected:
            errors.append(f"line {gate['line']}: {gate['kind']} takes pins {sorted(expected)}")
    new_nets = {net for gate in gates for kind, net, _ in gate["nets"].values() if kind == "new"}
    driven = defaultdict(int)
    for gate in gates:
        kind, net, _ = gate["nets"][OUTPUT.get(gate["kind"], "Y")]
        driven[net] += 1
        if kind != "new":
            errors.append(f"line {gate['line']}: output onto base net {net}")
    for net in sorted(new_nets):
        if driven[net] != 1:
            errors.append(f"new net {net} has {driven[net]} drivers")
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        return 1

    # place of each gate: the centre of the base cells on its nets, then of its
    # neighbouring gates, found again after each round of choices
    def centre(gate, chosen):
        places = []
        for pin, (kind, net, cell) in gate["nets"].items():
            if kind == "pin":
                places.append(components[cell][1:])
            elif kind == "base":
                driver = driver_of(net)
                if driver:
                    places.append(components[driver][1:])
            else:
                for other in gates:
                    if other is not gate and other["name"] in chosen and \
                       net in [value for _, value, _ in other["nets"].values()]:
                        places.append(chosen[other["name"]][1])
        for cell, pin, net in rewires:
            if net == gate["nets"][OUTPUT.get(gate["kind"], "Y")][1].removeprefix("eco_"):
                places.append(components[cell][1:])
        if not places:
            return None
        return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    chosen = {}
    for _ in range(4):
        taken = set()
        assignment = {}
        for gate in gates:
            if gate["near"]:
                target = components[gate["near_cell"]][1:]
            else:
                target = centre(gate, chosen) or centre(gate, assignment)
            if target is None:
                raise SystemExit(f"FAIL line {gate['line']}: no placed cell to put {gate['name']} near")
            candidates = [(abs(x - target[0]) + abs(y - target[1]), name, (x, y))
                          for name, (x, y) in free[gate["kind"]].items() if name not in taken]
            if not candidates:
                raise SystemExit(f"FAIL no free spare of kind {gate['kind']} left for {gate['name']}")
            distance, name, place = min(candidates)
            taken.add(name)
            assignment[gate["name"]] = (name, place, distance)
        chosen = assignment

    # Then each gate without a place of its own moves to the free spare of its kind that
    # gives its nets the least half-perimeter, over the places of the base cells and
    # spares on them, until no move helps.
    net_places = defaultdict(list)
    for net, (_, connections) in nets.items():
        for inst, pin in connections:
            if inst in components:
                net_places[net].append(components[inst][1:])
    for cell, pin, net in rewires:
        net_places[f"eco_{net}"].append(components[cell][1:])

    def gate_nets(gate):
        return [net for _, net, _ in gate["nets"].values()]

    # A new net that a small logic gate drives over a long wire misses the slew limit at
    # SS, so its length past 25 um counts nine times; buffers may drive long wires.
    weak = {}
    for gate in gates:
        kind, net, _ = gate["nets"][OUTPUT.get(gate["kind"], "Y")]
        weak[net] = gate["kind"] not in ("buf", "hb", "sdfh")

    def half_perimeter(net, moved, place):
        points = list(net_places.get(net, []))
        for other in gates:
            if net in gate_nets(other):
                points.append(place if other is moved else chosen[other["name"]][1])
        if len(points) < 2:
            return 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        if weak.get(net):
            length += 8 * max(0.0, length - 25.0)
        return length

    for _ in range(10):
        moved_any = False
        for gate in gates:
            if gate["near"]:
                continue
            taken = {spare for spare, _, _ in chosen.values()}
            current = chosen[gate["name"]]
            best = (sum(half_perimeter(net, gate, current[1]) for net in gate_nets(gate)), current[0], current[1])
            x0, y0 = current[1]
            for name, (x, y) in free[gate["kind"]].items():
                if name in taken or abs(x - x0) + abs(y - y0) > 60:
                    continue
                cost = sum(half_perimeter(net, gate, (x, y)) for net in gate_nets(gate))
                if cost < best[0] - 0.5:
                    best = (cost, name, (x, y))
            if best[1] != current[0]:
                target = centre(gate, chosen)
                distance = abs(best[2][0] - target[0]) + abs(best[2][1] - target[1])
                chosen[gate["name"]] = (best[1], best[2], distance)
                moved_any = True
        if not moved_any:
            break

    # scan chain hop after a register: the first load of its output on the chain
    def chain_next(cell):
        output = pins[cell].get("QN") or pins[cell].get("Q")
        for inst, pin in nets[output][1]:
            if inst == "PIN":
                continue
            master = components[inst][0]
            if (SCAN_FLOP.match(master) and pin == "SI") or (LOCKUP.match(master) and pin == "D"):
                return inst, pin
            if BUFFER.match(master) and pin == "A" and on_chain(pins[inst].get("Y"), 6):
                return inst, pin
        return None

    def on_chain(net, depth):
        if net is None or depth == 0:
            return False
        for inst, pin in nets[net][1]:
            if inst == "PIN":
                return nets[net][0].startswith("scan_out")
            master = components[inst][0]
            if (SCAN_FLOP.match(master) and pin == "SI") or (LOCKUP.match(master) and pin == "D"):
                return True
            if BUFFER.match(master) and pin == "A" and on_chain(pins[inst].get("Y"), depth - 1):
                return True
        return False

    # edits
    touched = set()
    lines = ["set block [ord::get_db_block]",
             "proc eco_net {name} {",
             "  set net [[ord::get_db_block] findNet $name]",
             "  if {$net eq \"NULL\"} {",
             "    set net [odb::dbNet_create [ord::get_db_block] $name]",
             "  }",
             "  return $net",
             "}",
             "# spares, their tie nets and some base cells are do-not-touch for repair, which",
             "# also bars the database edits, so the mark is lifted around each edit",
             "proc eco_connect {cell pin net} {",
             "  set inst [[ord::get_db_block] findInst $cell]",
             "  if {$inst eq \"NULL\"} {",
             "    error \"eco: no cell $cell\"",
             "  }",
             "  set iterm [$inst findITerm $pin]",
             "  set target [eco_net $net]",
             "  set marked {}",
             "  foreach object [list $inst [$iterm getNet] $target] {",
             "    if {$object ne \"NULL\" && [$object isDoNotTouch]} {",
             "      $object setDoNotTouch 0",
             "      lappend marked $object",
             "    }",
             "  }",
             "  $iterm disconnect",
             "  $iterm connect $target",
             "  foreach object $marked {",
             "    $object setDoNotTouch 1",
             "  }",
             "}",
             ""]
    report = []
    for gate in gates:
        spare, place, distance = chosen[gate["name"]]
        lines.append(f"# {gate['name']}")
        for pin, (kind, net, _) in sorted(gate["nets"].items()):
            old = pins[spare].get(pin)
            if old:
                touched.add(nets[old][0])
            raw_net = net if kind == "new" else nets[net][0]
            touched.add(raw_net)
            lines.append(f"eco_connect {{{raw[spare]}}} {pin} {{{raw_net}}}")
        report.append({"gate": gate["name"], "kind": gate["kind"], "spare": spare,
                       "x": place[0], "y": place[1], "distance_um": round(distance, 2)})
    for cell, pin, net in rewires:
        old = pins[cell].get(pin)
        touched.add(nets[old][0])
        touched.add(f"eco_{net}")
        lines.append(f"# {cell}/{pin} from {old}")
        lines.append(f"eco_connect {{{raw[cell]}}} {pin} {{eco_{net}}}")
    for cell, net in chains:
        hop = chain_next(cell)
        if hop is None:
            raise SystemExit(f"FAIL no scan chain hop found after {cell}")
        inst, pin = hop
        old = pins[inst][pin]
        touched.add(nets[old][0])
        touched.add(f"eco_{net}")
        lines.append(f"# chain after {cell}: {inst}/{pin} from {old}")
        lines.append(f"eco_connect {{{raw[inst]}}} {pin} {{eco_{net}}}")

    with open(args.tcl, "w") as output:
        output.write("\n".join(lines) + "\n")
    with open(args.nets, "w") as output:
        output.write("\n".join(sorted(touched)) + "\n")
    with open(args.summary, "w") as output:
        json.dump({"gates": report, "rewires": [list(item) for item in rewires],
                   "chains": [list(item) for item in chains], "touched_nets": sorted(touched)},
                  output, indent=1)
    for item in report:
        print(f"{item['gate']:8s} {item['kind']:6s} {item['spare']:32s} {item['x']:8.2f} {item['y']:8.2f} {item['distance_um']:7.2f}")
    print(f"gates {len(gates)}, rewired pins {len(rewires)}, chain hops {len(chains)}, nets touched {len(touched)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
