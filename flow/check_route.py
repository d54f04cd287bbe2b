import argparse
import os
import re
import sys


def read_pending(path):
    keys = set()
    if not os.path.exists(path):
        return keys
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


# signal nets with two or more pins and no routed wire
def unrouted_nets(path):
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    unrouted = []
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", statement.split("+")[0])
        if len(pins) >= 2 and not re.search(r"\+\s*(ROUTED|FIXED|COVER)", statement):
            unrouted.append(name)
    return unrouted


def drc_violations(path):
    return sum(1 for line in open(path) if line.startswith("violation type:"))


# lines of flow/report_clocks.tcl: corner, check, clock, worst slack
def worst_slacks(path):
    worst = {}
    pattern = re.compile(r"^clocks:\s+(\S+)\s+(max|min)\s+(\S+)\s+worst\s+(-?[\d.]+) ps")
    for line in open(path):
        match = pattern.match(line)
        if match:
            corner, check, clock, slack = match.groups()
            slack = float(slack)
            if check not in worst or slack < worst[check][0]:
                worst[check] = (slack, f"{clock} at the {corner} corner")
    if set(worst) != {"max", "min"}:
        raise ValueError(f"{path} holds no setup and hold figures")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--timing", required=True, help="slack by clock after routing")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    pending = read_pending(args.pending)
    results = []

    try:
        nets = unrouted_nets(args.def_file)
        results.append(("flow_unrouted", not nets, f"{len(nets)} unrouted signal nets" + (f", first {nets[0]}" if nets else "")))
    except (OSError, ValueError) as error:
        results.append(("flow_unrouted", False, f"no routed design read: {error}"))

    try:
        count = drc_violations(args.drc)
        results.append(("flow_route_drc", count == 0, f"{count} router DRC violations"))
    except OSError as error:
        results.append(("flow_route_drc", False, f"no violation report read: {error}"))

    try:
        worst = worst_slacks(args.timing)
        for key, check, name in (("flow_setup_wns", "max", "setup"), ("flow_hold_wns", "min", "hold")):
            slack, where = worst[check]
            results.append((key, slack >= 0, f"worst {name} slack {slack:.1f} ps, {where}"))
    except (OSError, ValueError) as error:
        for key in ("flow_setup_wns", "flow_hold_wns"):
            results.append((key, False, f"no slack read: {error}"))

    failed = 0
    for key, passed, message in results:
        if passed:
            verdict = "PASS"
        elif key in pending:
            verdict = "PENDING"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict} {key}: {message}")

    # a pending row under which nothing fails must be removed
    for key, passed, message in results:
        if passed and key in pending:
            print(f"FAIL {key}: listed in {args.pending}, but nothing fails under it")
            failed += 1

    print("route check: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
