#!/usr/bin/env python3

import argparse
import csv
import json
import math
import os
import re
import sys
import textwrap

from idle_ratio import LIMIT_PCT, figure, standard_cell_power

TREES = (("fast", "clk_fast", "clk_fast tree"), ("probe", "clk_fast", "probe ingress tree"),
         ("half_ctrl", "clk_half", "clk_half control tree"), ("half_data", "clk_half", "clk_half data tree"),
         ("qtr", "clk_qtr", "clk_qtr tree"), ("root", "all", "clock controller root cells"))
RUN_TEXT = re.compile(r"[\d.]+ mW on the run (\S+), mode (\w+), corner (\w+)$")
SINK_TREES = ("fast", "probe", "half_ctrl", "half_data", "qtr", "root", "none")
SINK_KINDS = ("register", "latch", "sram")
TOTAL_TOLERANCE = 0.001
HOLD_NAME = re.compile(r"hold\d+$")
PORT_BUFFER_NAME = re.compile(r"(input\d+|output\d+|scan_out_buffer_\d+)$")
REPAIR_NAME = re.compile(r"(rebuffer\d+|load_slew\d+)$")
LOCKUP_NAME = re.compile(r"scan_lockup_")
REGISTER_MASTER = re.compile(r"(DFF|SDF|ASYNC)")
LATCH_MASTER = re.compile(r"(DHL|DLL)")
CLASSES = (("register", "registers"), ("lockup", "lockup latches"), ("latch", "other latches"),
           ("clock_buffer", "clock buffers and the clock multiplexer"), ("clock_gate", "clock gates"),
           ("hold", "hold buffers"), ("port", "port buffers"), ("repair", "timing and slew repair buffers"),
           ("logic", "other logic"), ("physical", "fill, decap and tap cells"))
FLAT_UNITS = ("clock tree cells with tool-made names", "other tool-made names, not assignable",
              "fill, decap and tap cells")


class TableError(Exception):
    pass


def read_report(path, window):
    where = f"{window} window ({path})"
    try:
        standard = standard_cell_power(path, window)
    except ValueError as error:
        raise TableError(str(error))
    with open(path) as report_file:
        report = json.load(report_file)
    figures = report["figures"]
    result = {"standard": standard}
    for name in ("power_mw", "macro_power_mw", "clock_power_mw", "workload_ns"):
        try:
            result[name] = figure(figures, name, where)
        except ValueError as error:
            raise TableError(str(error))
    totals = [item.get("text", "") for item in report["checks"]["power"].get("items", [])
              if item.get("name") == "total"]
    match = len(totals) == 1 and RUN_TEXT.match(totals[0])
    if not match:
        raise TableError(f"{where}: no workload, mode and corner in the power check's total item ({totals!r})")
    result["workload"], result["mode"], result["corner"] = match.groups()
    return result


def read_clock_cells(path):
    trees = {}
    known = {tree for tree, _, _ in TREES}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or fields[1] not in known:
                raise TableError(f"{path}:{number}: line not understood: {line.rstrip()!r}")
            trees[fields[0]] = fields[1]
    if not trees:
        raise TableError(f"{path}: no clock cells")
    return trees


def read_table(path, columns):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != list(columns):
            raise TableError(f"{path}:1: header {header!r}, expected {list(columns)!r}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns) or not all(fields):
                raise TableError(f"{path}:{number}: line not understood: {line.rstrip()!r}")
            yield number, dict(zip(columns, fields))


def read_clock_sinks(path, clock_cells):
    sinks = {}
    placed = {}
    for number, row in read_table(path, ("instance", "kind", "tree", "gate", "driver")):
        if row["kind"] == "clock":
            if row["tree"] not in {tree for tree, _, _ in TREES}:
                raise TableError(f"{path}:{number}: clock cell {row['instance']} on no known tree ({row['tree']})")
            placed[row["instance"]] = row
        elif row["kind"] in SINK_KINDS:
            if row["tree"] not in SINK_TREES:
                raise TableError(f"{path}:{number}: sink {row['instance']} on no known tree ({row['tree']})")
            sinks[row["instance"]] = row
        else:
            raise TableError(f"{path}:{number}: kind {row['kind']!r} not known")
    if set(placed) != set(clock_cells):
        odd = sorted(set(placed) ^ set(clock_cells))
        raise TableError(f"{path}: {len(odd)} clock cells are in one of the two clock tables only, first {odd[0]}")
    if not sinks:
        raise TableError(f"{path}: no sinks")
    return placed, sinks


def read_cell_units(path):
    cells = {}
    for number, row in read_table(path, ("instance", "type", "unit", "fanout", "fanin", "scan")):
        if row["type"] not in ("cell", "block", "physical") or row["scan"] not in ("-", "no", "part", "only"):
            raise TableError(f"{path}:{number}: line not understood: {row!r}")
        cells[row["instance"]] = row
    if not cells:
        raise TableError(f"{path}: no cells")
    return cells


def read_instances(path):
    instances = {}
    with open(path) as table:
        rows = csv.DictReader(table, delimiter="\t")
        columns = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
        if rows.fieldnames is None or not set(columns) <= set(rows.fieldnames):
            raise TableError(f"{path}: no instance and total_w columns")
        for number, row in enumerate(rows, 2):
            values = []
            for column in columns[2:]:
                try:
                    watts = float(row[column])
                except (TypeError, ValueError):
                    raise TableError(f"{path}:{number}: power not a number ({row[column]!r})")
                if not math.isfinite(watts) or watts < 0.0:
                    raise TableError(f"{path}:{number}: power {watts} not valid")
                values.append(1000.0 * watts)
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-9:
                raise TableError(f"{path}:{number}: total {total} mW is not the sum of its parts")
            if row["instance"] in instances:
                raise TableError(f"{path}:{number}: instance {row['instance']} listed twice")
            instances[row["instance"]] = {"cell": row["cell"], "leakage": leakage, "total": total}
    return instances


def clock_tree_power(path, instances, clock_cells):
    power = {tree: 0.0 for tree, _, _ in TREES}
    for name, tree in clock_cells.items():
        if name in instances:
            power[tree] += instances[name]["total"]
    missing = sorted(set(clock_cells) - set(instances))
    if missing:
        raise TableError(f"{path}: {len(missing)} clock cells not in the instance list, first {missing[0]}")
    return power


def cell_class(name, cell, unit_row, clock_cells):
    if unit_row["type"] == "physical":
        return "physical"
    if cell.startswith("ICG"):
        return "clock_gate"
    if name in clock_cells:
        return "clock_buffer"
    if LATCH_MASTER.match(cell):
        return "lockup" if LOCKUP_NAME.match(name) else "latch"
    if REGISTER_MASTER.match(cell):
        return "register"
    if HOLD_NAME.match(name):
        return "hold"
    if PORT_BUFFER_NAME.match(name):
        return "port"
    if REPAIR_NAME.match(name):
        return "repair"
    return "logic"


def cell_unit(name, unit_row, clock_cells):
    """unit of a cell, and how it was found"""
    if unit_row["type"] == "physical":
        return FLAT_UNITS[2], "physical"
    if unit_row["unit"] != "-":
        return unit_row["unit"], "name"
    if name in clock_cells:
        return FLAT_UNITS[0], "clock"
    for basis in ("fanout", "fanin"):
        units = unit_row[basis].split(",")
        if len(units) == 1 and units[0] not in ("port", "none"):
            return units[0], basis
    return FLAT_UNITS[1], "none"


def register_stem(name):
    unit, _, local = name.partition("/")
    if not local:
        return re.sub(r"\d+", "*", name)
    local = re.sub(r"\$.*", "", local)
    local = re.sub(r"\[\d+\]$", "", local)
    return re.sub(r"\[\d+\]", "[*]", unit) + "/" + re.sub(r"\[\d+\]", "[*]", local)


def check_total(window, what, total, reported):
    if abs(total - reported) > TOTAL_TOLERANCE * reported:
        raise TableError(f"{window} window: the {what} add up to {total:.4f} mW, and the report's standard-cell "
                         f"power is {reported:.4f} mW")


def breakdown(window, path, instances, units, placed, sinks, clock_cells, reported):
    """power by tree, unit and class of one window, each adding up to the report's standard cells"""
    missing = sorted(set(units) - set(instances))
    if missing:
        raise TableError(f"{path}: {len(missing)} cells of the layout not in the instance list, first {missing[0]}")
    unknown = sorted(set(instances) - set(units))
    if unknown:
        raise TableError(f"{path}: {len(unknown)} instances not in the cell table, first {unknown[0]}")

    result = {"tree": {}, "split": {}, "unit": {}, "class": {}, "stems": {}, "basis": {}}
    total = 0.0
    for name, power in instances.items():
        row = units[name]
        if row["type"] == "block":
            continue
        total += power["total"]

        kind = cell_class(name, power["cell"], row, clock_cells)
        entry = result["class"].setdefault(kind, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += power["total"]
        entry[2] += power["leakage"]
        if kind == "hold":
            scan = "scan" if row["scan"] in ("only", "part") else "other"
            entry = result["class"].setdefault(f"hold_{scan}", [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += power["total"]
            entry[2] += power["leakage"]

        unit, basis = cell_unit(name, row, clock_cells)
        entry = result["unit"].setdefault(unit, [0, 0.0])
        entry[0] += 1
        entry[1] += power["total"]
        if row["unit"] == "-" and row["type"] != "physical":
            result["basis"][basis] = result["basis"].get(basis, 0) + 1

        if name in placed:
            tree = placed[name]["tree"]
            column = "clock"
            if power["cell"].startswith("ICG") and tree != "root":
                stage = "gate"
            else:
                stage = "after" if placed[name]["gate"] != "-" else "before"
            split = result["split"].setdefault(tree, {"before": 0.0, "gate": 0.0, "after": 0.0})
            split[stage] += power["total"]
        elif kind in ("register", "lockup", "latch"):
            sink = sinks.get(name)
            if sink is None:
                raise TableError(f"{path}: {name} ({power['cell']}) is not in the clock sink table")
            tree = sink["tree"]
            column = "gated" if sink["gate"] != "-" else "ungated"
            if tree in ("fast", "half_ctrl") and column == "ungated":
                stem = register_stem(name)
                entry = result["stems"].setdefault((tree, stem), [0, 0.0])
                entry[0] += 1
                entry[1] += power["total"]
        else:
            continue
        entry = result["tree"].setdefault(tree, {}).setdefault(column, [0, 0.0])
        entry[0] += 1
        entry[1] += power["total"]

    check_total(window, "standard cells in the instance list", total, reported)
    check_total(window, "cell classes", sum(entry[1] for kind, entry in result["class"].items()
                                            if not kind.startswith("hold_")), reported)
    check_total(window, "units", sum(entry[1] for entry in result["unit"].values()), reported)
    result["standard"] = total
    return result


def paragraph(text):
    return textwrap.wrap(text, 88) + [""]


def list_table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines


def write_table(windows, trees, parts, ratio, run, commit):
    full, idle = windows["full"], windows["idle"]
    out = [f".. generated by flow/power_table.py (make power-table) from the power windows of run {run} "
           f"on commit {commit}", ""]
    out += ["Napier-TSQ power figures", "========================", ""]
    mode = "the functional mode" if full["mode"] == "func" else f"mode {full['mode']}"
    out += paragraph(
        f"The figures are the power of the final netlist of run {run} on commit {commit}, with extracted wires, "
        f"in {mode} at the {full['corner']} corner. The activity comes from the testbench's workload run "
        f"({full['workload']}) on that netlist. Full load is the window in which the workload measures the "
        "stated throughput, and idle is its idle phase, with the links up and all else stopped. Each window "
        f"is {full['workload_ns']:,.0f} ns long.")
    rows = []
    for name, window in (("full load", full), ("idle", idle)):
        rows.append([name, f"{window['power_mw']:.2f}", f"{window['macro_power_mw']:.2f}",
                     f"{window['standard']:.2f}", f"{window['clock_power_mw']:.2f}"])
    out += list_table([16, 21, 21, 21, 21],
                      ["window", "total, mW (estimate)", "SRAMs, mW (estimate)", "standard cells, mW (estimate)",
                       "of which clock network, mW (estimate)"], rows)
    verdict = "within" if ratio <= LIMIT_PCT else "over"
    out += [""]
    out += paragraph(f"Idle standard-cell power is {ratio:.2f}% of full load, {verdict} the specification's limit of "
                     f"{LIMIT_PCT:.0f}%.")
    out += paragraph("The SRAMs have abstract views with typical power and timing only. Their power is what these "
                     "views give, and the standard cells that the SRAM outputs drive take their slews from the "
                     "same views, so every figure here is an estimate.")
    out += paragraph("The clock network is split by tree below. Each tree is the buffers and gates from its root "
                     "gate to the register and SRAM clock pins. The root cells are the clock controller's cells on "
                     "the clock network, which are the port multiplexer, the probe gate, the three root gates that "
                     "divide clk_half and clk_qtr, and the gates and buffers that forward pkt_clk and trig_clk.")
    rows = [[label, domain, f"{trees['full'][tree]:.3f}", f"{trees['idle'][tree]:.3f}"]
            for tree, domain, label in TREES]
    rows.append(["clock network", "", f"{sum(trees['full'].values()):.3f}", f"{sum(trees['idle'].values()):.3f}"])
    out += list_table([40, 16, 22, 22], ["tree", "domain", "full load, mW (estimate)", "idle, mW (estimate)"], rows)
    out += [""]
    out += write_breakdown(windows, parts)
    return "\n".join(out) + "\n"


def tree_label(tree):
    labels = {name: label for name, _, label in TREES}
    return labels.get(tree, "registers on no clock tree")


def write_breakdown(windows, parts):
    out = ["Power by clock tree", "-------------------", ""]
    out += paragraph(
        "Each tree below carries its clock cells and the registers and latches on its clock pins. A register is "
        "gated when a clock gate below the tree's root gate lies between the root and its clock pin, which is an "
        "inferred gate or a gate wrapper in the RTL. Here the root cells are only the input buffers of clk_fast "
        "and scan_clk, the port multiplexer and the four root gates. The clock controller's own inferred gates "
        "and the forwarding gates and buffers go with the tree that drives them, so the clock cells differ "
        "slightly from the table above. The SRAM clock pins draw their power in the SRAM figure.")
    order = [tree for tree, _, _ in TREES[:-1]] + ["root", "none"]
    for window, title in (("full", "full load"), ("idle", "idle")):
        table = parts[window]["tree"]
        rows = []
        for tree in order:
            if tree not in table:
                continue
            cells = table[tree]
            clock = cells.get("clock", [0, 0.0])
            ungated = cells.get("ungated", [0, 0.0])
            gated = cells.get("gated", [0, 0.0])
            rows.append([tree_label(tree), f"{clock[1]:.3f}", f"{ungated[0]:,}", f"{ungated[1]:.3f}",
                         f"{gated[0]:,}", f"{gated[1]:.3f}", f"{clock[1] + ungated[1] + gated[1]:.3f}"])
        sums = [sum(table[tree].get(column, [0, 0.0])[index] for tree in table)
                for column, index in (("clock", 1), ("ungated", 0), ("ungated", 1), ("gated", 0), ("gated", 1))]
        rows.append(["all trees", f"{sums[0]:.3f}", f"{sums[1]:,}", f"{sums[2]:.3f}", f"{sums[3]:,}", f"{sums[4]:.3f}",
                     f"{sums[0] + sums[2] + sums[4]:.3f}"])
        out += paragraph(f"In the {title} window (mW, estimate):")
        out += list_table([28, 12, 12, 12, 12, 12, 12],
                          ["tree", "clock cells", "ungated registers", "ungated, mW", "gated registers", "gated, mW",
                           "total, mW"], rows)
        out += [""]

    out += paragraph(
        "The clock cells of each tree split at its clock gates. Before the gates are the buffers between the root "
        "gate and the first gate below it, or the leaf buffers of registers without one, and after the gates "
        "are the buffers that a gate below the root drives.")
    rows = []
    for tree in order:
        if tree not in parts["full"]["split"]:
            continue
        row = [tree_label(tree)]
        for window in ("full", "idle"):
            split = parts[window]["split"][tree]
            row += [f"{split['before']:.3f}", f"{split['gate']:.3f}", f"{split['after']:.3f}"]
        rows.append(row)
    out += list_table([28, 12, 12, 12, 12, 12, 12],
                      ["tree", "full load, before the gates, mW", "full load, gates, mW",
                       "full load, after the gates, mW", "idle, before the gates, mW", "idle, gates, mW",
                       "idle, after the gates, mW"], rows)
    out += [""]

    out += ["Power by unit", "-------------", ""]
    basis = parts["full"]["basis"]
    flat = sum(basis.values())
    out += paragraph(
        "Each cell with a hierarchical name belongs to the unit at its first level, with the generate indices "
        f"folded. The other {flat:,} standard cells have names that synthesis, scan insertion or the layout gave "
        "them. The clock tree cells among them are listed on their own. Each of the rest goes to the one unit "
        "whose named cells its output reaches through other such cells, or else to the one unit whose named "
        f"cells reach its inputs. Of them, {basis.get('fanout', 0):,} were placed by their fanout, "
        f"{basis.get('fanin', 0):,} by their fanin, {basis.get('clock', 0):,} are clock tree cells and "
        f"{basis.get('none', 0):,} reach several units or only ports both ways.")
    named = sorted((unit for unit in parts["full"]["unit"] if unit not in FLAT_UNITS),
                   key=lambda unit: -parts["full"]["unit"][unit][1])
    rows = []
    for unit in named + [unit for unit in FLAT_UNITS if unit in parts["full"]["unit"]]:
        count, full = parts["full"]["unit"][unit]
        rows.append([unit, f"{count:,}", f"{full:.3f}", f"{parts['idle']['unit'][unit][1]:.3f}"])
    rows.append(["standard cells", f"{sum(entry[0] for entry in parts['full']['unit'].values()):,}",
                 f"{parts['full']['standard']:.3f}", f"{parts['idle']['standard']:.3f}"])
    out += list_table([46, 14, 20, 20], ["unit", "cells", "full load, mW (estimate)", "idle, mW (estimate)"], rows)
    out += [""]

    out += ["Power by cell class", "-------------------", ""]
    out += paragraph(
        "Clock cells are the cells of the clock table above, and clock gates are every integrated clock gate. Hold "
        "buffers are the buffers that hold repair inserted, and those on scan paths reach a scan input (SI) "
        "through further buffers or a lockup latch. Port buffers are the input, output and scan-out buffers. "
        "Each figure includes the class's leakage, which is also given alone.")
    rows = []
    for kind, label in CLASSES:
        if kind not in parts["full"]["class"]:
            continue
        rows.append(class_row(label, parts, kind))
        if kind == "hold":
            rows.append(class_row("hold buffers on scan paths", parts, "hold_scan"))
    classes = [kind for kind, _ in CLASSES if kind in parts["full"]["class"]]
    count = sum(parts["full"]["class"][kind][0] for kind in classes)
    leakage = {window: sum(parts[window]["class"][kind][2] for kind in classes) for window in ("full", "idle")}
    rows.append(["all standard cells", f"{count:,}", f"{parts['full']['standard']:.3f}", f"{leakage['full']:.3f}",
                 f"{parts['idle']['standard']:.3f}", f"{leakage['idle']:.3f}"])
    out += list_table([34, 11, 14, 14, 14, 14],
                      ["class", "cells", "full load, mW", "of which leakage, mW", "idle, mW", "of which leakage, mW"],
                      rows)
    out += [""]

    out += ["Registers on the trees that run in idle", "---------------------------------------", ""]
    out += paragraph(
        "The clk_fast and clk_half control trees run in idle. Their registers and latches without a gate below "
        "the root are grouped below by unit and name, with the bit and generate indices folded, in the order of "
        "their idle power.")
    stems = parts["idle"]["stems"]
    rows = []
    for tree, stem in sorted(stems, key=lambda key: (-stems[key][1], key)):
        rows.append([tree_label(tree), stem, f"{stems[(tree, stem)][0]:,}", f"{stems[(tree, stem)][1]:.4f}",
                     f"{parts['full']['stems'][(tree, stem)][1]:.4f}"])
    out += list_table([20, 44, 12, 12, 12], ["tree", "registers", "count", "idle, mW", "full load, mW"], rows)
    return out


def class_row(label, parts, kind):
    full = parts["full"]["class"].get(kind, [0, 0.0, 0.0])
    idle = parts["idle"]["class"].get(kind, [0, 0.0, 0.0])
    return [label, f"{full[0]:,}", f"{full[1]:.3f}", f"{full[2]:.3f}", f"{idle[1]:.3f}", f"{idle[2]:.3f}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the run whose layout was measured")
    parser.add_argument("--commit", required=True, help="commit of that run")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--clock-cells", required=True, help="clock cells and their trees")
    parser.add_argument("--clock-sinks", required=True, help="clock cells and sinks with their tree, gate and driver")
    parser.add_argument("--cell-units", required=True, help="cells with their unit, fanout, fanin and scan ends")
    parser.add_argument("full", help="sign-off report.json of the full-load window")
    parser.add_argument("idle", help="sign-off report.json of the idle window")
    args = parser.parse_args()

    if not args.run.strip() or not args.commit.strip():
        print("FAIL power table: the run and its commit must be named")
        return 1
    try:
        windows = {"full": read_report(args.full, "full"), "idle": read_report(args.idle, "idle")}
        for key in ("workload", "mode", "corner", "workload_ns"):
            if windows["full"][key] != windows["idle"][key]:
                raise TableError(f"the windows differ in {key}: {windows['full'][key]} and {windows['idle'][key]}")
        clock_cells = read_clock_cells(args.clock_cells)
        placed, sinks = read_clock_sinks(args.clock_sinks, clock_cells)
        units = read_cell_units(args.cell_units)
        trees = {}
        lists = {}
        for window, report in (("full", args.full), ("idle", args.idle)):
            path = os.path.join(os.path.dirname(report), "power", "instances.tsv")
            lists[window] = (path, read_instances(path))
            trees[window] = clock_tree_power(path, lists[window][1], clock_cells)
            total = sum(trees[window].values())
            reported = windows[window]["clock_power_mw"]
            if abs(total - reported) > 0.01 * reported:
                raise TableError(f"{window} window: the clock trees add up to {total:.4f} mW, and the report's "
                                 f"clock network is {reported:.4f} mW")
        parts = {}
        for window, (path, instances) in lists.items():
            parts[window] = breakdown(window, path, instances, units, placed, sinks, clock_cells,
                                      windows[window]["standard"])
    except (OSError, TableError) as error:
        print(f"FAIL power table: {error}")
        return 1

    ratio = 100.0 * windows["idle"]["standard"] / windows["full"]["standard"]
    text = write_table(windows, trees, parts, ratio, args.run.strip(), args.commit.strip())
    with open(args.out + ".new", "w") as table:
        table.write(text)
    os.replace(args.out + ".new", args.out)
    print(f"power table written to {args.out}: idle {ratio:.2f}% of full load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
