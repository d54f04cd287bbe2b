#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db

# M1 and up, with the vias above M1, may change in a metal-only change; every layer
# below (wells, fins, gates, active, local interconnect and V0) is a base layer
METAL = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
         21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS of the base release")
    parser.add_argument("changed", help="GDS after the metal-only change")
    args = parser.parse_args()

    base, base_top = load(args.base)
    changed, changed_top = load(args.changed)
    if base_top.name != changed_top.name:
        print(f"FAIL top cells differ: {base_top.name} and {changed_top.name}")
        return 1

    # The cells come from one library and keep their places in a metal-only change, so
    # the placed cells are compared as a list, the cells' own shapes cell by cell, and the
    # routing, which is the top cell's own shapes, layer by layer.
    # vias are placed as cells of their own, and belong to the routing
    def placements(layout, top, vias):
        return sorted(f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans}"
                      for instance in top.each_inst()
                      if layout.cell(instance.cell_index).name.startswith("VIA_") == vias)

    faults = []
    before = placements(base, base_top, False)
    after = placements(changed, changed_top, False)
    if before != after:
        faults.append(f"placed cells differ: {len(before)} in the base, {len(after)} after the change, "
                      f"{len(set(before) ^ set(after))} placements in one only")

    def keys(layout):
        return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
                for index in layout.layer_indexes()}

    base_layers = keys(base)
    changed_layers = keys(changed)
    for cell in base.each_cell():
        if cell.cell_index() == base_top.cell_index():
            continue
        other = changed.cell(cell.name)
        if other is None:
            continue
        for key in base_layers.keys() | changed_layers.keys():
            old = db.Region(cell.shapes(base_layers[key])) if key in base_layers else db.Region()
            new = db.Region(other.shapes(changed_layers[key])) if key in changed_layers else db.Region()
            if not (old ^ new).is_empty():
                faults.append(f"cell {cell.name} differs on layer {key[0]}/{key[1]}")

    differing = []
    for key in sorted(base_layers.keys() | changed_layers.keys()):
        old = db.Region(base_top.shapes(base_layers[key])) if key in base_layers else db.Region()
        new = db.Region(changed_top.shapes(changed_layers[key])) if key in changed_layers else db.Region()
        difference = old ^ new
        if difference.is_empty():
            continue
        area = difference.area() * base.dbu * base.dbu
        name = METAL.get(key[0], "base")
        differing.append((key, name, area))
        print(f"layer {key[0]}/{key[1]} ({name}): {area:.4f} um2 differ")
        if key[0] not in METAL:
            faults.append(f"base layer {key[0]}/{key[1]} differs by {area:.4f} um2")
    layers = base_layers.keys() | changed_layers.keys()

    # a via cell VIA_VIAnm joins Mn and Mm through Vn
    before = set(placements(base, base_top, True))
    after = set(placements(changed, changed_top, True))
    via_layers = {21: "VIA_VIA12", 25: "VIA_VIA23", 35: "VIA_VIA34", 45: "VIA_VIA45", 55: "VIA_VIA56",
                  65: "VIA_VIA67", 75: "VIA_VIA78", 85: "VIA_VIA89"}
    changed_vias = {placement.split()[0] for placement in before ^ after}
    for layer, cell in via_layers.items():
        count = sum(1 for placement in before ^ after if placement.split()[0].startswith(cell))
        if count:
            differing.append(((layer, 0), METAL[layer], 0.0))
            print(f"layer {layer}/0 ({METAL[layer]}): {count} vias placed or removed")
    unknown = {cell for cell in changed_vias if not any(cell.startswith(name) for name in via_layers.values())}
    for cell in sorted(unknown):
        faults.append(f"via cell {cell} changed, of no known layer")
    print(f"layers compared {len(layers)}, differing {len(differing)}: "
          + (", ".join(f"{name} {layer}/{datatype}" for (layer, datatype), name, _ in differing) or "none"))
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("PASS layer comparison: only metal and via layers from M1 up differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
