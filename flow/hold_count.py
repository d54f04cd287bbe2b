#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")

DEF_SECTION = re.compile(r"^(COMPONENTS|NETS)\s+(\d+)\s*;$")
DEF_COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*;$", re.S)
DEF_NET = re.compile(r"^-\s+(\S+)\s*(.*?)\s*;$", re.S)
DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

VERILOG_INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$", re.S)
VERILOG_PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
VERILOG_DECLARATION = ("input ", "output ", "inout ", "wire ", "reg ")


class ParseError(Exception):
    pass


def statements(lines, first_number):
    """Joins lines into statements that end with a semicolon."""
    text = []
    start = first_number
    for number, line in enumerate(lines, first_number):
        stripped = line.strip()
        if not stripped:
            continue
        if not text:
            start = number
        text.append(stripped)
        if stripped.endswith(";"):
            yield start, " ".join(text)
            text = []
    if text:
        raise ParseError(f"line {start}: statement without an end")


def read_def(lines):
    masters = {}
    connections = defaultdict(list)
    declared = {}
    section = None
    body = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        match = DEF_SECTION.match(stripped)
        if match and section is None:
            section = match.group(1)
            declared[section] = int(match.group(2))
            body = []
            first = number + 1
            continue
        if section and stripped == f"END {section}":
            count = 0
            for where, statement in statements(body, first):
                if section == "COMPONENTS":
                    found = DEF_COMPONENT.match(statement)
                    if not found:
                        raise ParseError(f"line {where}: unparsed component: {statement[:80]}")
                    masters[found.group(1)] = found.group(2)
                else:
                    found = DEF_NET.match(statement)
                    if not found:
                        raise ParseError(f"line {where}: unparsed net: {statement[:80]}")
                    net = found.group(1)
                    pins = found.group(2).split(" + ")[0]
                    for inst, pin in DEF_CONNECTION.findall(pins):
                        if inst == "PIN":
                            continue
                        connections[net].append((inst, pin))
                count += 1
            if count != declared[section]:
                raise ParseError(f"{section}: {count} read, {declared[section]} declared")
            section = None
            continue
        if section:
            body.append(line)
    if section:
        raise ParseError(f"no END {section}")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in declared:
            raise ParseError(f"no {needed} section")
    return masters, connections


def read_verilog(lines):
    masters = {}
    connections = defaultdict(list)
    modules = 0
    in_module = False
    in_header = False
    body = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if stripped.startswith("module "):
            if modules:
                raise ParseError(f"line {number}: second module")
            in_module = in_header = True
            modules += 1
        if in_header:
            in_header = not stripped.endswith(";")
            first = number + 1
            continue
        if stripped.startswith("endmodule"):
            in_module = False
            continue
        if in_module:
            body.append(line)
    if modules == 0:
        raise ParseError("no module")
    for where, statement in statements(body, first):
        if statement.startswith(VERILOG_DECLARATION):
            continue
        if statement.startswith("assign "):
            raise ParseError(f"line {where}: assign statements are not handled")
        found = VERILOG_INSTANCE.match(statement)
        if not found:
            raise ParseError(f"line {where}: unparsed statement: {statement[:80]}")
        master, name, pins = found.groups()
        masters[name] = master
        for pin, net in VERILOG_PIN.findall(pins):
            if net:
                connections[net].append((name, pin))
    return masters, connections


def reaches_scan_input(buffer, masters, pins_of, connections):
    """Follows a buffer's output through buffers alone to any scan input."""
    stack = [buffer]
    seen = set()
    while stack:
        inst = stack.pop()
        if inst in seen:
            continue
        seen.add(inst)
        net = pins_of[inst].get("Y")
        for load, pin in connections.get(net, []):
            master = masters.get(load, "")
            if SCAN_FLOP.match(master) and pin == "SI":
                return True
            if BUFFER.match(master) and pin == "A":
                stack.append(load)
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="final DEF or netlist")
    parser.add_argument("--max", type=int, required=True, help="most hold buffers allowed")
    args = parser.parse_args()

    try:
        with open(args.design) as source:
            lines = source.read().splitlines()
        if any(DEF_SECTION.match(line.strip()) for line in lines):
            masters, connections = read_def(lines)
        else:
            masters, connections = read_verilog(lines)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print(f"FAIL cannot read {args.design}: {error}")
        return 1

    pins_of = defaultdict(dict)
    for net, pins in connections.items():
        for inst, pin in pins:
            pins_of[inst][pin] = net

    holds = sorted(name for name in masters if HOLD_NAME.match(name))
    if not holds:
        print(f"FAIL no hold buffers (instances named hold<N>) in {args.design}")
        return 1
    others = [name for name in holds if not BUFFER.match(masters[name])]
    if others:
        print(f"FAIL {len(others)} instances named as hold buffers are no buffers, first {others[0]} ({masters[others[0]]})")
        return 1
    unconnected = [name for name in holds if "Y" not in pins_of[name]]
    if unconnected:
        print(f"FAIL {len(unconnected)} hold buffers drive no net, first {unconnected[0]}")
        return 1

    at_scan = sum(1 for name in holds if reaches_scan_input(name, masters, pins_of, connections))
    print(f"hold buffers {len(holds)}, {at_scan} of them at scan inputs, in {args.design}")
    if len(holds) > args.max:
        print(f"FAIL hold buffers {len(holds)} over {args.max}")
        return 1
    print(f"PASS hold buffers {len(holds)} within {args.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
