#!/usr/bin/env python3
"""Functional patch of a routed database from two syntheses.

Nets of the old and new synthesized netlists are matched by structure, from the
registers, ports and macros down. A register, macro or output port whose input
cone has no match in the old netlist is a changed sink. The new netlist's cone
of each changed sink is copied into the database as far as it has no match, and
the old cone that no longer drives anything is removed. The result is a Tcl
file for eco/eco.tcl and a summary.
"""

import argparse
import fnmatch
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests" / "scan"))
import scan_chains  # noqa: E402

INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$")
CELL = re.compile(r"^(.*?)x(p?\d+(?:p\d+)?f?(?:DC)?)_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|fakeram)")
CLOCK_GATE = re.compile(r"^ICG")
TRANSPARENT = re.compile(r"^(BUF|HB\d)$")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")
TIE = re.compile(r"^TIE(HI|LO)x")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_lef_directions(paths):
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1] == "OUTPUT":
                        outputs[macro].add(pin)
                    elif words[1] == "INPUT":
                        inputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs, inputs


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        statement = []
        in_module = False
        with open(path) as netlist:
            for line in netlist:
                stripped = line.strip()
                if stripped.startswith("/*") or stripped.startswith("//"):
                    continue
                if stripped.startswith("module "):
                    in_module = True
                    statement = [] if stripped.endswith(";") else ["module"]
                    continue
                if not in_module or not stripped:
                    continue
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)[:-1].strip()
                statement = []
                if text.startswith("module"):
                    continue
                if text.startswith(("input ", "output ", "inout ")):
                    self.declare(text)
                    continue
                if text.startswith(("wire ", "endmodule")) or text == "endmodule":
                    continue
                if text.startswith("assign "):
                    sys.exit(f"error: assign statements are not handled: {text}")
                match = INSTANCE.match(text)
                if not match:
                    sys.exit(f"error: unread statement in {path}: {text[:120]}")
                cell_type, name, body = match.groups()
                pins = {}
                for pin, net in PIN.findall(body + " "):
                    net = net_name(net)
                    if net:
                        pins[pin] = net
                self.cells[net_name(name)] = (cell_type, pins)
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs[cell_type]:
                    if net in self.driver:
                        sys.exit(f"error: {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def declare(self, text):
        text = text.replace("endmodule", "").strip()
        for part in text.split(";"):
            part = part.strip()
            if not part:
                continue
            match = DECLARATION.match(part)
            if not match:
                sys.exit(f"error: unread port declaration: {part}")
            direction, high, low, name = match.groups()
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction


def base_type(cell_type):
    match = CELL.match(cell_type)
    return match.group(1) if match else cell_type


class Structure:
    """Structural signatures of every net, from the registers and ports down."""

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.outputs = outputs
        self.signature = {}
        self.inverted = {}

    def of(self, net):
        if net in self.signature:
            return self.signature[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            pending = self.pending_inputs(current)
            if pending:
                stack.extend(pending)
                continue
            self.signature[current] = self.compute(current)
            stack.pop()
        return self.signature[net]

    def inputs_of(self, net):
        if net in ("1'b0", "1'b1"):
            return None
        driver = self.netlist.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        cell_type, pins = self.netlist.cells[name]
        if SEQUENTIAL.match(cell_type) or TIE.match(cell_type):
            return None
        return [(p, n) for p, n in sorted(pins.items()) if p not in self.outputs[cell_type]]

    def pending_inputs(self, net):
        inputs = self.inputs_of(net)
        if not inputs:
            return []
        return [n for _, n in inputs if n not in self.signature]

    def compute(self, net):
        if net in ("1'b0", "1'b1"):
            return digest("const", net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            if self.netlist.ports.get(net) == "input":
                return digest("port", net)
            return digest("undriven", net)
        name, pin = driver
        cell_type, pins = self.netlist.cells[name]
        kind = base_type(cell_type)
        if SEQUENTIAL.match(cell_type):
            return digest("register", name, pin)
        if TIE.match(cell_type):
            return digest("tie", kind)
        inputs = [(p, self.signature[n]) for p, n in sorted(pins.items()) if p not in self.outputs[cell_type]]
        if TRANSPARENT.match(kind) and len(inputs) == 1:
            return inputs[0][1]
        if kind == "INV" and len(inputs) == 1:
            source = inputs[0][1]
            if source in self.inverted:
                return self.inverted[source]
            result = digest("INV", source)
            self.inverted[result] = source
            return result
        if SYMMETRIC.match(kind):
            return digest(kind, pin, *sorted(s for _, s in inputs))
        return digest(kind, pin, *[f"{p}={s}" for p, s in inputs])


def digest(*parts):
    return hashlib.blake2b("\x1f".join(parts).encode(), digest_size=12).hexdigest()


def sinks(netlist, outputs):
    """Input pins of registers, latches and macros, and output ports."""
    result = []
    for name, (cell_type, pins) in sorted(netlist.cells.items()):
        if SEQUENTIAL.match(cell_type):
            for pin, net in sorted(pins.items()):
                if pin not in outputs[cell_type]:
                    result.append((name, pin, net))
    for port, direction in sorted(netlist.ports.items()):
        if direction == "output":
            result.append(("port", port, port))
    return result


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the start database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--database", required=True, help="netlist written from the start database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--targets", required=True, help="registers whose function the change alters")
    options = parser.parse_args()

    outputs, _ = read_lef_directions(options.lef)
    targets = []
    with open(options.targets) as listing:
        for line in listing:
            line = line.split("#")[0].strip()
            if line:
                targets.append(line)
    old = Netlist(options.old, outputs)
    new = Netlist(options.new, outputs)
    database = Netlist(options.database, outputs)
    old_structure = Structure(old, outputs)
    new_structure = Structure(new, outputs)

    # changed sinks
    changed = []
    added_registers = []
    others = set()
    for name, pin, net in sinks(new, outputs):
        signature = new_structure.of(net)
        if name != "port" and name in old.cells and not any(fnmatch.fnmatchcase(name, t) for t in targets):
            old_net = old.cells[name][1].get(pin)
            if old_net is None or old_structure.of(old_net) != signature:
                others.add(name)
            continue
        if name == "port":
            old_net = pin if pin in old.ports else None
        elif name in old.cells:
            old_net = old.cells[name][1].get(pin)
        else:
            if name not in [r for r in added_registers]:
                added_registers.append(name)
            continue
        if old_net is None or old_structure.of(old_net) != signature:
            changed.append((name, pin, net))
    removed_registers = sorted(n for n, (t, _) in old.cells.items() if SEQUENTIAL.match(t) and n not in new.cells)
    if removed_registers:
        sys.exit(f"error: registers removed by the change are not handled: {removed_registers[:10]}")
    for name, pin, _ in changed:
        if name != "port" and pin in ("CLK",):
            sys.exit(f"error: the clock of {name} changed, which the patch does not handle")
        if name != "port" and name not in database.cells:
            sys.exit(f"error: register {name} is not in the database")

    # Database nets by their own structure. The layout flow's repair can rebuild
    # logic under old net names, so a name alone does not tell what a net carries.
    database_structure = Structure(database, outputs)
    by_signature = defaultdict(list)
    for net in sorted(set(database.driver) | {p for p, d in database.ports.items() if d == "input"}):
        by_signature[database_structure.of(net)].append(net)

    def database_net(net):
        return net

    created_cells = []
    created_nets = []
    connections = []
    resolved = {}
    counter = {"cell": 0, "net": 0}

    def new_net():
        counter["net"] += 1
        name = f"eco_net_{counter['net']}"
        created_nets.append(name)
        return name

    def register_output(name, pin):
        if name in database.cells:
            net = database.cells[name][1].get(pin)
            if net is None:
                sys.exit(f"error: {name}/{pin} is unconnected in the database")
            return net
        return None

    def resolve(net):
        """Database net carrying the new netlist's net, made where needed."""
        if net in resolved:
            return resolved[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in resolved:
                stack.pop()
                continue
            signature = new_structure.of(current)
            found = None
            tie = new.driver.get(current)
            if tie is not None and TIE.match(new.cells[tie[0]][0]):
                # constants come from tie cells of their own, beside their loads
                signature = None
            for candidate in by_signature.get(signature, []):
                found = database_net(candidate)
                if found:
                    break
            if found is None:
                driver = new.driver.get(current)
                if driver is not None:
                    name, pin = driver
                    cell_type, pins = new.cells[name]
                    if SEQUENTIAL.match(cell_type):
                        found = register_output(name, pin)
            if found is not None:
                resolved[current] = found
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                sys.exit(f"error: constant {current} in the new cone")
            driver = new.driver.get(current)
            if driver is None:
                sys.exit(f"error: new net {current} has no driver and no match")
            name, pin = driver
            cell_type, pins = new.cells[name]
            if SEQUENTIAL.match(cell_type):
                # a new register: its output net is made with it
                resolved[current] = new_net()
                stack.pop()
                continue
            pending = [n for p, n in sorted(pins.items()) if p not in outputs[cell_type] and n not in resolved]
            if pending:
                stack.extend(pending)
                continue
            counter["cell"] += 1
            cell = f"eco_cell_{counter['cell']}"
            created_cells.append((cell, cell_type, name))
            output_net = None
            for p, n in sorted(pins.items()):
                if p in outputs[cell_type]:
                    made = new_net()
                    connections.append((cell, p, made))
                    if n == current:
                        output_net = made
                    else:
                        resolved[n] = made
                else:
                    connections.append((cell, p, resolved[n]))
            resolved[current] = output_net
            stack.pop()
        return resolved[net]

    # new registers: their data, clock and outputs
    register_records = []
    for name in added_registers:
        cell_type, pins = new.cells[name]
        record = {"name": name, "synth_type": cell_type, "pins": {}}
        for pin, net in sorted(pins.items()):
            if pin in outputs[cell_type]:
                if net not in resolved:
                    resolved[net] = new_net()
                record["pins"][pin] = resolved[net]
        register_records.append(record)
    for record in register_records:
        cell_type, pins = new.cells[record["name"]]
        for pin, net in sorted(pins.items()):
            if pin not in outputs[cell_type]:
                record["pins"][pin] = resolve(net)

    # changed sinks of existing registers and ports
    rewired = []
    for name, pin, net in changed:
        target = resolve(net)
        if name == "port":
            sys.exit(f"error: output port {pin} changed, which the patch does not handle")
        old_net = database.cells[name][1].get(pin)
        rewired.append((name, pin, old_net, target))

    # dead cones in the database
    load_count = {net: len(loads) for net, loads in database.loads.items()}
    for _, _, net in connections:
        load_count[net] = load_count.get(net, 0) + 1
    for record in register_records:
        for pin, net in record["pins"].items():
            load_count[net] = load_count.get(net, 0) + 1
    removed = []
    work = []
    for name, pin, old_net, target in rewired:
        load_count[old_net] -= 1
        work.append(old_net)
    while work:
        net = work.pop()
        if load_count.get(net, 0) > 0 or net in database.ports:
            continue
        driver = database.driver.get(net)
        if driver is None:
            continue
        name, pin = driver
        cell_type, pins = database.cells[name]
        if SEQUENTIAL.match(cell_type) or CLOCK_GATE.match(cell_type) or name in removed:
            continue
        other_outputs = [n for p, n in pins.items() if p in outputs[cell_type] and n != net]
        if any(load_count.get(n, 0) > 0 for n in other_outputs):
            continue
        removed.append(name)
        for p, n in pins.items():
            if p not in outputs[cell_type]:
                load_count[n] -= 1
                work.append(n)

    # scan chains of the database: each flop's chain and the scan pin that follows it
    chain_of = {}
    chain_lengths = []
    scan_outs = {f"scan_out[{k}]": k for k in range(options.chains)}
    for chain in range(options.chains):
        result, error = scan_chains.trace(chain, database.cells, database.loads, scan_outs)
        if error:
            sys.exit(f"error: chain {chain} of the database: {error}")
        flops = result[0]
        chain_lengths.append(len(flops))
        for flop in flops:
            chain_of[flop] = chain
    successors = {}
    for flop, chain in chain_of.items():
        net = database.cells[flop][1].get("QN")
        scan_loads = [(n, p) for n, p in database.loads.get(net, [])
                      if (scan_chains.SCAN_FLOP.match(database.cells[n][0]) and p == "SI")
                      or (scan_chains.LOCKUP.match(database.cells[n][0]) and p == "D")]
        if len(scan_loads) == 1:
            successors[flop] = scan_loads[0]

    with open(options.tcl, "w") as tcl:
        tcl.write("# generated by eco/eco_patch.py\n")
        for chain, length in enumerate(chain_lengths):
            tcl.write(f"eco_chain_length {chain} {length}\n")
        for flop in sorted(successors):
            name, pin = successors[flop]
            tcl.write(f"eco_chain_member {tcl_quote(flop)} {chain_of[flop]} {tcl_quote(name)} {pin}\n")
        for net in created_nets:
            tcl.write(f"eco_net {tcl_quote(net)}\n")
        for cell, cell_type, origin in created_cells:
            tcl.write(f"eco_cell {tcl_quote(cell)} {cell_type} {tcl_quote(origin)}\n")
        for cell, pin, net in connections:
            tcl.write(f"eco_connect {tcl_quote(cell)} {pin} {tcl_quote(net)}\n")
        for record in register_records:
            tcl.write(f"eco_register {tcl_quote(record['name'])} {record['synth_type']}\n")
            for pin, net in sorted(record["pins"].items()):
                tcl.write(f"eco_connect {tcl_quote(record['name'])} {pin} {tcl_quote(net)}\n")
        for name, pin, old_net, target in rewired:
            tcl.write(f"eco_rewire {tcl_quote(name)} {pin} {tcl_quote(old_net)} {tcl_quote(target)}\n")
        for name in removed:
            tcl.write(f"eco_remove {tcl_quote(name)}\n")

    summary = {
        "changed_sinks": [f"{n}/{p}" for n, p, _ in changed],
        "added_registers": added_registers,
        "cells_created": len(created_cells),
        "cell_types_created": dict(sorted(defaultdict(int, {}).items())),
        "nets_created": len(created_nets),
        "cells_removed": removed,
        "other_registers_restructured": len(others),
    }
    types = defaultdict(int)
    for _, cell_type, _ in created_cells:
        types[cell_type] += 1
    summary["cell_types_created"] = dict(sorted(types.items()))
    with open(options.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"eco patch: {len(changed)} changed sinks, {len(added_registers)} new registers, "
          f"{len(created_cells)} new cells, {len(removed)} cells removed; "
          f"{len(others)} other registers differ in structure only and are kept")


if __name__ == "__main__":
    main()
