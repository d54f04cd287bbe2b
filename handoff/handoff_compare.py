#!/usr/bin/env python3

import argparse
import re
import sys

# Figures are read from reports with four significant digits, so each side
# rounds by up to 1 ps above 1 ns, and the model interpolates its tables in slew
# and load. 5 ps covers both and is half the hold uncertainty that every clock
# carries, so a model within it cannot hide a larger hold miss at the chip.
TOLERANCE_PS = 5.0

INTERFACES = {
    "func": [
        ("west probe", r"probe_data\[\d+\]|probe_valid", None),
        ("east links in", r"link_rx\d\[\d+\]", None),
        ("east links out", r"link_tx\d\[\d+\]", None),
        ("north packet in", r"pkt_in_data\[\d+\]|pkt_in_valid|pkt_in_last|pkt_out_ready", "pkt_clk"),
        ("north packet out", r"pkt_out_data\[\d+\]|pkt_out_valid|pkt_out_last|pkt_in_ready", "pkt_clk"),
        ("north trigger in", r"trig_in\[\d+\]", "trig_clk"),
        ("north trigger out", r"trig_out\[\d+\]", "trig_clk"),
        ("south reset", r"rst_fast_n", None),
    ],
    "shift": [
        ("south scan in", r"scan_in\[\d+\]", None),
        ("south scan out", r"scan_out\[\d+\]", None),
        ("south scan enable", r"scan_en", None),
    ],
}
FORWARDED = {"func": ["pkt_clk", "trig_clk"], "shift": []}
QUANTITIES = {"setup": max, "hold": max, "output_max": max, "output_min": min}


def read_figures(path):
    figures = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or fields[1] not in QUANTITIES:
                sys.exit(f"FAIL figures: unread line {number} of {path}: {line.strip()}")
            figures[(fields[0], fields[1])] = float(fields[2])
    return figures


def against_clock(figures, port, quantity, clock):
    # setup and late outputs count against the clock's early edge at its pin,
    # hold and early outputs against its late edge, so both spreads add
    value = figures.get((port, quantity))
    early = figures.get((clock, "output_min"))
    late = figures.get((clock, "output_max"))
    if value is None or early is None or late is None:
        return None
    return {"setup": value + late, "hold": value - early,
            "output_max": value - early, "output_min": value - late}[quantity]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--mode", choices=sorted(INTERFACES), required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    model = read_figures(args.model)
    flat = read_figures(args.flat)

    rows = []
    failures = []
    for clock in FORWARDED[args.mode]:
        for quantity in ("output_max", "output_min"):
            rows.append(compare(f"forwarded {clock}", quantity, [clock], flat, model, None, failures))
    for interface, pattern, clock in INTERFACES[args.mode]:
        ports = sorted({port for port, _ in flat} | {port for port, _ in model})
        ports = [port for port in ports if re.fullmatch(pattern, port)]
        if not ports:
            failures.append(f"FAIL {interface}: no port has a figure")
            continue
        for quantity in QUANTITIES:
            if not any((port, quantity) in flat or (port, quantity) in model for port in ports):
                continue
            rows.append(compare(interface, quantity, ports, flat, model, None, failures))
            if clock:
                rows.append(compare(f"{interface} at {clock}", quantity, ports, flat, model, clock, failures))

    with open(args.table, "w") as table:
        table.write(f"# written by handoff/handoff_compare.py, {args.mode} mode, corner {args.corner}, figures in ps, "
                    f"tolerance {TOLERANCE_PS:.0f} ps\n")
        header = ("interface", "figure", "block", "model", "worst diff", "at port", "verdict")
        widths = (32, 10, 9, 9, 10, 18, 7)
        table.write("  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip() + "\n")
        for row in rows:
            table.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    for failure in failures:
        print(failure.replace("FAIL ", f"FAIL {args.mode} {args.corner} ", 1))
    if failures:
        sys.exit(1)
    print(f"PASS {args.mode} {args.corner}: {len(rows)} rows within {TOLERANCE_PS:.0f} ps, largest difference "
          f"{max((abs(float(row[4])) for row in rows if row[4] != '-'), default=0.0):.1f} ps")


def compare(interface, quantity, ports, flat, model, clock, failures):
    pick = QUANTITIES[quantity]
    flat_values = {}
    model_values = {}
    for port in ports:
        if clock:
            flat_value = against_clock(flat, port, quantity, clock)
            model_value = against_clock(model, port, quantity, clock)
        else:
            flat_value = flat.get((port, quantity))
            model_value = model.get((port, quantity))
        if flat_value is None and model_value is None:
            continue
        if flat_value is None or model_value is None:
            side = "block" if flat_value is None else "model"
            failures.append(f"FAIL {interface} {quantity}: {port} has no figure on the {side} side")
            continue
        flat_values[port] = flat_value
        model_values[port] = model_value
    if not flat_values:
        failures.append(f"FAIL {interface} {quantity}: no port with figures on both sides")
        return (interface, quantity, "-", "-", "-", "-", "FAIL")
    worst_port = max(flat_values, key=lambda port: abs(flat_values[port] - model_values[port]))
    difference = model_values[worst_port] - flat_values[worst_port]
    verdict = "ok"
    if abs(difference) > TOLERANCE_PS:
        verdict = "FAIL"
        failures.append(f"FAIL {interface} {quantity}: model {model_values[worst_port]:.1f} ps against block "
                        f"{flat_values[worst_port]:.1f} ps at {worst_port}, {difference:+.1f} ps")
    return (interface, quantity, f"{pick(flat_values.values()):.1f}", f"{pick(model_values.values()):.1f}",
            f"{difference:+.1f}", worst_port, verdict)


if __name__ == "__main__":
    main()
