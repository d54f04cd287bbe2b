#!/usr/bin/env python3

import argparse
import sys

from def_file import DefError, DefFile, read_names


def splice(patched, routed, names):
    nets = patched.section("NETS")
    routed_nets = routed.section("NETS")
    if routed.section("VIAS").keys() != patched.section("VIAS").keys() or any(
            routed.section("VIAS")[name].lines != statement.lines
            for name, statement in patched.section("VIAS").items()):
        raise DefError("the routed design defines vias that the patched design lacks")
    # a net that a rewired pin left with its driver alone has no wire to carry
    wired = {name for name, statement in routed_nets.items() if statement.split()[1]}
    lone = {name for name in names if name in nets and len(nets[name].connections()) < 2}
    if wired != set(names) - lone:
        extra = sorted(wired - set(names))
        missing = sorted(set(names) - lone - wired)
        raise DefError(f"routed nets differ from the list: {len(extra)} more, first {extra[:1]}, "
                       f"{len(missing)} without wire, first {missing[:1]}")

    replace = {}
    for name in names:
        if name not in nets:
            raise DefError(f"{name} is not in {patched.path}")
        old = nets[name]
        new = routed_nets[name]
        if old.connections() != new.connections() or old.attributes() != new.attributes():
            raise DefError(f"{name} has other pins or attributes in {routed.path}")
        head, _ = old.split()
        head = list(head)
        if head[-1].rstrip().endswith(";"):
            head[-1] = head[-1].rstrip()[:-1].rstrip()
        wiring = new.split()[1]
        if not wiring:
            head[-1] = head[-1].rstrip("\n") + " ;\n"
        replace[old.first] = (len(old.lines), head + wiring)

    out = []
    number = 1
    while number <= len(patched.lines):
        if number in replace:
            count, lines = replace[number]
            out.extend(lines)
            number += count
        else:
            out.append(patched.lines[number - 1])
            number += 1
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", help="DEF with the edited connectivity")
    parser.add_argument("routed", help="DEF from the route of the changed nets")
    parser.add_argument("nets", help="nets that the route rewired, one a line")
    parser.add_argument("output", help="patched DEF with the new wires of those nets")
    args = parser.parse_args()

    try:
        names = read_names(args.nets)
        out = splice(DefFile(args.patched), DefFile(args.routed), names)
    except (OSError, UnicodeDecodeError, DefError) as error:
        print(f"FAIL splice: {error}")
        return 1
    with open(args.output, "w") as target:
        target.write("\n".join(out))
    print(f"spliced the wires of {len(names)} nets into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
