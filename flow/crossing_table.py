#!/usr/bin/env python3

import argparse
import os
import re
import sys
import textwrap

MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
DOMAINS = ("clk_fast", "clk_half", "clk_qtr")
TREE_DOMAINS = {"fast": "clk_fast", "probe": "clk_fast", "half_ctrl": "clk_half", "half_data": "clk_half",
                "qtr": "clk_qtr"}
TREE_ORDER = ("fast", "probe", "half_ctrl", "half_data", "qtr")
SKEW_LIMIT_PS = 60.0

NUMBER = r"(-?\d+(?:\.\d+)?)"
MISS = r"(?:  MISS (.+))?"
TITLE = re.compile(r"clock report, (\w+), (\w+), wires: (extracted, \S+|placement estimate)$")
INSERTION_TITLE = re.compile(r"insertion delay, (\w+), (\w+) \(ps from the clock port\)$")
INSERTION_HEAD = re.compile(r"  domain +registers +min +max +skew$")
DOMAIN_ROW = re.compile(rf"  (clk_\w+) +(\d+) +{NUMBER} +{NUMBER} +{NUMBER}{MISS}$")
MACRO_ROW = re.compile(rf"  macros +(\d+) +{NUMBER} +{NUMBER}{MISS}$")
CROSSING_TITLE = re.compile(r"crossing skew, (\w+), (\w+) \(launch minus capture, ps\)$")
CROSSING_HEAD = re.compile(r"  launch +capture +pairs +least +most +worst$")
CROSSING_ROW = re.compile(rf"  (\w+) +(\w+) +(\d+) +{NUMBER} +{NUMBER} +{NUMBER}{MISS}$")
INCOMPLETE = re.compile(r"  (\w+: \d+ registers without a clock edge.*|macros: no clock pin reached.*|no crossing found.*)$")


class ReportError(Exception):
    pass


def read_case(path):
    # one mode and corner, line by line in the report's fixed order
    case = {"domains": {}, "macros": None, "crossings": {}, "misses": [], "problems": []}
    section = None
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines:
        raise ReportError(f"{path}: empty")
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if number == 1:
            match = TITLE.match(line)
            if not match:
                raise ReportError(f"{where}: no title line: {line!r}")
            case["mode"], case["corner"], case["wires"] = match.groups()
            continue
        match = INSERTION_TITLE.match(line)
        if match:
            section = "insertion"
            if match.groups() != (case["mode"], case["corner"]):
                raise ReportError(f"{where}: section of another case: {line!r}")
            continue
        match = CROSSING_TITLE.match(line)
        if match:
            section = "crossing"
            if match.groups() != (case["mode"], case["corner"]):
                raise ReportError(f"{where}: section of another case: {line!r}")
            continue
        if section is None:
            raise ReportError(f"{where}: line outside a section: {line!r}")
        if INSERTION_HEAD.match(line) or CROSSING_HEAD.match(line):
            continue
        match = INCOMPLETE.match(line)
        if match:
            case["problems"].append(f"{where}: {match.group(1)}")
            continue
        match = section == "insertion" and DOMAIN_ROW.match(line)
        if match:
            domain, registers, low, high, skew, miss = match.groups()
            if domain not in DOMAINS or domain in case["domains"]:
                raise ReportError(f"{where}: unknown or repeated domain {domain}")
            case["domains"][domain] = (int(registers), float(low), float(high), float(skew))
            if miss:
                case["misses"].append((domain, miss))
            continue
        match = section == "insertion" and MACRO_ROW.match(line)
        if match:
            count, low, high, miss = match.groups()
            case["macros"] = (int(count), float(low), float(high))
            if miss:
                case["misses"].append(("SRAMs", miss))
            continue
        match = section == "crossing" and CROSSING_ROW.match(line)
        if match:
            launch, capture, pairs, least, most, worst, miss = match.groups()
            if launch not in TREE_DOMAINS or capture not in TREE_DOMAINS or (launch, capture) in case["crossings"]:
                raise ReportError(f"{where}: unknown or repeated crossing {launch} to {capture}")
            least, most, worst = float(least), float(most), float(worst)
            if abs(max(abs(least), abs(most)) - worst) > 0.05:
                raise ReportError(f"{where}: worst {worst} is not the larger of {least} and {most}")
            case["crossings"][(launch, capture)] = (int(pairs), least if abs(least) > abs(most) else most)
            if miss:
                case["misses"].append((f"{launch} to {capture}", miss))
            continue
        raise ReportError(f"{where}: line not understood: {line!r}")

    missing = [domain for domain in DOMAINS if domain not in case["domains"]]
    if missing:
        case["problems"].append(f"{path}: no row for {', '.join(missing)}")
    if case["macros"] is None:
        case["problems"].append(f"{path}: no row for the SRAMs")
    if not case["crossings"]:
        case["problems"].append(f"{path}: no crossing rows")
    return case


def read_cases(paths):
    cases = {}
    errors = []
    for path in paths:
        name = os.path.splitext(os.path.basename(path))[0]
        if name in cases:
            errors.append(f"{path}: case {name} given twice")
            continue
        if not os.path.exists(path):
            errors.append(f"case {name} missing, no file {path}")
            continue
        try:
            case = read_case(path)
        except (OSError, ReportError) as error:
            errors.append(str(error))
            continue
        if f"{case['mode']}-{case['corner']}" != name:
            errors.append(f"{path}: holds the case {case['mode']}-{case['corner']}")
            continue
        errors.extend(case["problems"])
        cases[name] = case
    for mode in MODES:
        for corner in CORNERS:
            if f"{mode}-{corner}" not in cases and not any(
                    os.path.basename(path) == f"{mode}-{corner}.txt" for path in paths):
                errors.append(f"case {mode}-{corner} missing")
    if errors:
        raise ReportError("\n".join(errors))

    # every crossing in every case, with one count of register pairs per mode
    crossings = set()
    for case in cases.values():
        crossings.update(case["crossings"])
    for key in sorted(crossings):
        for mode in MODES:
            counts = set()
            for corner in CORNERS:
                case = cases[f"{mode}-{corner}"]
                if key not in case["crossings"]:
                    errors.append(f"crossing {key[0]} to {key[1]} missing in case {mode}-{corner}")
                else:
                    counts.add(case["crossings"][key][0])
            if len(counts) > 1:
                errors.append(f"crossing {key[0]} to {key[1]}: register pairs differ between the corners of "
                              f"{mode} ({', '.join(str(count) for count in sorted(counts))})")
    if errors:
        raise ReportError("\n".join(errors))
    return cases, sorted(crossings, key=lambda key: (TREE_ORDER.index(key[0]), TREE_ORDER.index(key[1])))


def paragraph(text):
    return textwrap.wrap(text, 88) + [""]


def list_table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines


def wires_text(cases):
    sources = {}
    for mode in MODES:
        for corner in CORNERS:
            sources.setdefault(cases[f"{mode}-{corner}"]["wires"], []).append(f"{mode} {CORNER_NAMES[corner]}")
    sentences = []
    for wires, names in sources.items():
        if wires == "placement estimate":
            what = "wires estimated from the placement"
        else:
            what = f"wires extracted into ``{wires.split(', ', 1)[1]}``"
        which = "every case" if len(names) == len(MODES) * len(CORNERS) else ", ".join(names)
        sentences.append(f"{which[0].upper()}{which[1:]} reads {what}.")
    if len(sources) == 1 and "placement estimate" not in sources:
        sentences.append("The same extraction serves every corner, so the columns differ in the cells' corner "
                         "only.")
    return " ".join(sentences)


def write_table(cases, crossings, run, commit):
    out = [f".. generated by flow/crossing_table.py (make crossing-table) from the clock report of run {run} "
           f"on commit {commit}", ""]
    out += ["Napier-TSQ crossing skew", "========================", ""]
    out += paragraph(
        "Every crossing among clk_fast, clk_half and clk_qtr is timed as synchronous, so the clock edge must reach "
        "the launch and the capture register of each crossing within 60 ps of each other, in both modes and at "
        "every corner. The first table gives, for each pair of clock trees that a crossing joins, the number of "
        "register pairs and the worst skew over them, launch minus capture. Each arrival is taken midway between "
        "the early and the late edge at the register's clock pin. The second table gives the insertion delay and "
        "the skew within each domain.")
    out += paragraph(
        f"The figures come from the clock report of run {run} on commit {commit}. {wires_text(cases)} The cells "
        "take the kit's SS, TT and FF libraries. The SRAMs have abstract views with typical timing only, at "
        "every corner, so their clock pin arrivals are estimates.")
    header = ["launch tree", "capture tree", "register pairs"]
    header += [f"{mode} {CORNER_NAMES[corner]} (ps)" for mode in MODES for corner in CORNERS]
    rows = []
    worst = 0.0
    for launch, capture in crossings:
        pairs = [cases[f"{mode}-slow"]["crossings"][(launch, capture)][0] for mode in MODES]
        count = str(pairs[0]) if pairs[0] == pairs[1] else f"{pairs[0]} (func), {pairs[1]} (shift)"
        row = [f"{launch} ({TREE_DOMAINS[launch]})", f"{capture} ({TREE_DOMAINS[capture]})", count]
        for mode in MODES:
            for corner in CORNERS:
                skew = cases[f"{mode}-{corner}"]["crossings"][(launch, capture)][1]
                worst = max(worst, abs(skew))
                row.append(f"{skew:+.1f}")
        rows.append(row)
    out += list_table([12, 12, 10] + [7] * 6, header, rows)
    verdict = "within" if worst <= SKEW_LIMIT_PS else "over"
    out += [""] + paragraph(f"The worst crossing skew is {worst:.1f} ps, {verdict} the limit of {SKEW_LIMIT_PS:.0f} ps.")

    header = ["mode", "domain", "registers"] + [f"{CORNER_NAMES[corner]} (ps)" for corner in CORNERS]
    rows = []
    for mode in MODES:
        for domain in DOMAINS:
            figures = [cases[f"{mode}-{corner}"]["domains"][domain] for corner in CORNERS]
            rows.append([mode, domain, str(figures[0][0])] +
                        [f"{low:.1f} to {high:.1f}, skew {skew:.1f}" for _, low, high, skew in figures])
        figures = [cases[f"{mode}-{corner}"]["macros"] for corner in CORNERS]
        rows.append([mode, "SRAM clock pins (estimate)", str(figures[0][0])] +
                    [f"{low:.1f} to {high:.1f}" for _, low, high in figures])
    out += list_table([8, 22, 10, 20, 20, 20], header, rows)
    out += [""] + paragraph("Insertion delay is measured from the clock port, from the earliest to the latest register.")

    misses = [(mode, corner, row, miss) for mode in MODES for corner in CORNERS
              for row, miss in cases[f"{mode}-{corner}"]["misses"]]
    if misses:
        out += ["The clock report marks these rows as misses of their limits:", ""]
        out += list_table([10, 10, 20, 60], ["mode", "corner", "row", "miss"],
                          [[mode, CORNER_NAMES[corner], row, miss] for mode, corner, row, miss in misses])
    else:
        out += ["The clock report marks no row as a miss."]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the run whose layout was measured")
    parser.add_argument("--commit", required=True, help="commit of that run")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("cases", nargs="+", help="clock report tables, one per mode and corner (MODE-CORNER.txt)")
    args = parser.parse_args()

    if not args.run.strip() or not args.commit.strip():
        print("FAIL crossing table: the run and its commit must be named")
        return 1
    try:
        cases, crossings = read_cases(args.cases)
    except ReportError as error:
        for line in str(error).splitlines():
            print(f"FAIL crossing table: {line}")
        return 1

    text = write_table(cases, crossings, args.run.strip(), args.commit.strip())
    with open(args.out + ".new", "w") as table:
        table.write(text)
    os.replace(args.out + ".new", args.out)
    print(f"crossing table written to {args.out}: {len(crossings)} crossings, six cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
