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
    def placements(layout, top):
        return sorted(f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans}"
                      for instance in top.each_inst() if not layout.cell(instance.cell_index).name.startswith("VIA_"))

    def via_shapes(layout, top, key):
        region = db.Region()
        for instance in top.each_inst():
            cell = layout.cell(instance.cell_index)
            if cell.name.startswith("VIA_"):
                index = layout.find_layer(db.LayerInfo(*key))
                if index is not None:
                    region.insert(db.Region(cell.begin_shapes_rec(index)).transformed(instance.cplx_trans))
        return region

    faults = []
    before = placements(base, base_top)
    after = placements(changed, changed_top)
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
        if key[0] in METAL:
            old += via_shapes(base, base_top, key)
            new += via_shapes(changed, changed_top, key)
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
