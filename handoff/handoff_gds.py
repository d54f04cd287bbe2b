#!/usr/bin/env python3

import re
import sys

import klayout.db as db


def def_outline(path):
    name = dbu = die = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("DESIGN "):
                name = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            if name and dbu and die:
                break
    if not (name and dbu and die) or len(die) != 4:
        sys.exit(f"FAIL gds: {path} gives no design name, units and rectangular die area")
    return name, [value / dbu for value in die]


def main():
    gds_file, def_file = sys.argv[1:3]
    name, die = def_outline(def_file)
    layout = db.Layout()
    layout.read(gds_file)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        sys.exit(f"FAIL gds: top cell {' '.join(tops) or 'none'}, expected {name} alone")
    box = layout.top_cell().dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    # one database unit of either file
    tolerance = max(layout.dbu, 1e-3)
    if any(abs(value - expected) > tolerance for value, expected in zip(outline, die)):
        sys.exit(f"FAIL gds: outline {' '.join(f'{value:.3f}' for value in outline)}, "
                 f"die area {' '.join(f'{value:.3f}' for value in die)}")
    print(f"PASS gds: top cell {name} alone, outline {box.width():.3f} by {box.height():.3f} um as the die area, "
          f"{layout.cells()} cells")


if __name__ == "__main__":
    main()
