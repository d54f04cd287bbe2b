#!/usr/bin/env python3

import argparse
import sys

from def_file import DefError, DefFile, read_names


def differing(base, result, section):
    old = base.section(section)
    new = result.section(section)
    return sorted(name for name in old.keys() | new.keys()
                  if name not in old or name not in new or old[name].lines != new[name].lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("result", help="DEF after the metal-only change")
    parser.add_argument("nets", help="nets that may differ, one a line")
    args = parser.parse_args()

    try:
        listed = read_names(args.nets)
        base = DefFile(args.base)
        result = DefFile(args.result)
    except (OSError, UnicodeDecodeError, DefError) as error:
        print(f"FAIL cannot read: {error}")
        return 1

    faults = []
    other = [number for (number, old), (_, new) in zip(base.other, result.other) if old != new]
    if len(base.other) != len(result.other):
        faults.append(f"lines outside the sections: {len(base.other)} in the base, {len(result.other)} in the result")
    elif other:
        faults.append(f"lines outside the sections differ, first at base line {other[0]}")
    for section in sorted(base.sections.keys() | result.sections.keys()):
        if section == "NETS":
            continue
        names = differing(base, result, section)
        print(f"{section.lower()} differing: {len(names)}")
        if names:
            faults.append(f"{section.lower()} differ: {len(names)}, first {names[0]}")

    nets = differing(base, result, "NETS")
    old_nets = base.section("NETS")
    new_nets = result.section("NETS")
    # a net that only the result has is new, and routed there
    rewired = [name for name in nets if name in new_nets and
               (name not in old_nets or old_nets[name].split()[1] != new_nets[name].split()[1])]
    reconnected = [name for name in nets if name not in old_nets or name not in new_nets
                   or old_nets[name].split()[0] != new_nets[name].split()[0]]
    print(f"nets differing: {len(nets)}, {len(rewired)} in wiring, {len(reconnected)} in pins or attributes")
    for name in nets:
        print(f"  {name}")
    unlisted = sorted(set(nets) - set(listed))
    if unlisted:
        faults.append(f"unlisted nets differ: {len(unlisted)}, first {unlisted[0]}")
    unchanged = sorted(set(listed) - set(rewired))
    if unchanged:
        faults.append(f"listed nets keep their wiring: {len(unchanged)}, first {unchanged[0]}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS route diff: {len(nets)} nets differ, exactly the {len(listed)} listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
