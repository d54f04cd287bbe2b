#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(L|R|SL)$")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    cells = {}
    loads = defaultdict(list)
    statement = []
    in_module = False
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if stripped.startswith("module "):
                in_module = True
                if stripped.endswith(";"):
                    statement = []
                continue
            if not in_module or not stripped:
                continue
            if stripped.startswith(("input ", "output ", "inout ", "wire ", "assign ", "endmodule")):
                if stripped.startswith("assign "):
                    raise SystemExit(f"error: assign statements are not handled: {stripped}")
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = INSTANCE.match(text)
            if not match:
                continue
            master, name, body = match.groups()
            pins = {pin: net for pin, net in PIN.findall(body) if net}
            cells[name] = (master, pins)
            for pin, net in pins.items():
                loads[net].append((name, pin))
    return cells, loads


def next_link(net, cells, loads, scan_outs):
    """Find the one chain element fed from net through buffers and inverters."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in scan_outs:
            found.append(("out", scan_outs[current], inversions))
        for name, pin in loads.get(current, []):
            master = cells[name][0]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversions))
            elif LOCKUP.match(master) and pin == "D":
                found.append(("lockup", name, inversions))
            elif BUFFER.match(master) and pin == "A":
                stack.append((cells[name][1].get("Y"), inversions))
            elif INVERTER.match(master) and pin == "A":
                stack.append((cells[name][1].get("Y"), inversions + 1))
    return found


def trace(chain, cells, loads, scan_outs):
    net = f"scan_in[{chain}]"
    flops = []
    lockups = 0
    inversions = 0
    while True:
        links = next_link(net, cells, loads, scan_outs)
        if len(links) != 1:
            where = flops[-1] if flops else net
            kinds = ", ".join(f"{kind} {name}" for kind, name, _ in links) or "nothing"
            return None, f"after {where}: {len(links)} successors ({kinds})"
        kind, name, link_inversions = links[0]
        inversions += link_inversions
        if kind == "out":
            if name != chain:
                return None, f"reaches scan_out[{name}]"
            return (flops, lockups, inversions % 2), None
        master, pins = cells[name]
        if kind == "flop":
            if name in flops:
                return None, f"loops at {name}"
            flops.append(name)
            inversions += 1
            net = pins.get("QN")
        else:
            lockups += 1
            net = pins.get("Q")
        if net is None:
            return None, f"{name} ({master}) has no output connected"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--plusargs", help="file for the testbench's plusargs")
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    scan_outs = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match:
                scan_outs[net] = int(match.group(1))

    errors = []
    lengths = []
    on_chain = set()
    plusargs = []
    for chain in range(args.chains):
        result, error = trace(chain, cells, loads, scan_outs)
        if error:
            errors.append(f"chain {chain}: {error}")
            print(f"chain {chain:2d} broken: {error}")
            continue
        flops, lockups, polarity = result
        duplicates = on_chain.intersection(flops)
        if duplicates:
            errors.append(f"chain {chain}: shares {len(duplicates)} flops with another chain")
        on_chain.update(flops)
        lengths.append(len(flops))
        plusargs.append(f"+chain_length_{chain}={len(flops)} +chain_invert_{chain}={polarity}")
        print(f"chain {chain:2d} length {len(flops)} lockups {lockups} "
              f"{'inverting' if polarity else 'non-inverting'}")

    # An unused spare flop drives nothing and stays off the chains until a metal-only
    # change takes it, and from then on it must be on one.
    spares = {name for name, (master, pins) in cells.items()
              if SCAN_FLOP.match(master) and name.startswith("spare_") and not pins.get("QN")}
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)} - spares
    missing = scan_flops - on_chain
    if missing:
        example = sorted(missing)[0]
        errors.append(f"{len(missing)} scan flops on no chain, for example {example}")
    if lengths and max(lengths) - min(lengths) > 1:
        errors.append(f"chains unbalanced: {min(lengths)} to {max(lengths)} flops")
    print(f"scan flops {len(scan_flops)}, on chains {len(on_chain)}, unused spare flops {len(spares)}")

    if args.plusargs:
        with open(args.plusargs, "w") as output:
            output.write(" ".join(plusargs) + "\n")

    for error in errors:
        print(f"FAIL {error}")
    if errors:
        return 1
    print("PASS scan chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
