#!/usr/bin/env python3

import re
import sys

import klayout.db as db

from handoff_def import read_def

# ASAP7 GDS layer of each signal layer, drawn (0) and pin (251)
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
DATATYPES = (0, 251)


def lef_obstructions(path):
    obstructions = {}
    inside = False
    layer = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["OBS"]:
                inside = True
            elif inside and words[:1] == ["END"]:
                inside = False
            elif inside and words[:1] == ["LAYER"]:
                layer = words[1]
            elif inside and words[:1] == ["RECT"]:
                values = [float(value) for value in re.findall(r"-?[\d.]+", line)]
                if len(values) != 4 or layer is None:
                    sys.exit(f"FAIL channels: unread obstruction in {path}: {line.strip()}")
                obstructions.setdefault(layer, []).append(values)
    if not obstructions:
        sys.exit(f"FAIL channels: {path} has no obstructions")
    return obstructions


def main():
    gds_file, def_file, lef_file = sys.argv[1:4]
    design = read_def(def_file, 0)
    obstructions = lef_obstructions(lef_file)
    layout = db.Layout()
    layout.read(gds_file)
    top = layout.top_cell()
    scale = 1.0 / layout.dbu
    to_gds = design["dbu"] / scale

    def box(x1, y1, x2, y2):
        return db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale))

    die = db.Region(box(*[value / design["dbu"] for value in design["die"]]))
    pins = {}
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, x1, y1, x2, y2 in pin["rects"]:
            pins.setdefault(layer, db.Region()).insert(
                db.Box(round(x1 / to_gds), round(y1 / to_gds), round(x2 / to_gds), round(y2 / to_gds)))

    # Metal of the block where the abstract leaves its layer open must belong to
    # a pin there, or the chip could route into it.
    failures = []
    shapes = 0
    for layer in sorted(pins):
        if layer not in GDS_LAYERS:
            sys.exit(f"FAIL channels: no GDS layer known for {layer}")
        blocked = db.Region()
        for rect in obstructions.get(layer, []):
            blocked.insert(box(*rect))
        free = die - blocked
        metal = db.Region()
        for datatype in DATATYPES:
            index = layout.find_layer(GDS_LAYERS[layer], datatype)
            if index is None:
                continue
            for polygon in free.each():
                metal.insert(top.begin_shapes_rec_touching(index, polygon.bbox()))
        inside = metal.merged() & free
        shapes += inside.count()
        strays = inside.not_interacting(pins[layer])
        for stray in strays.each():
            failures.append(f"FAIL channels: {layer} metal at {stray.bbox().to_dtype(layout.dbu)} lies in the "
                            f"abstract's open area and touches no pin")
    for failure in failures[:20]:
        print(failure)
    if failures:
        sys.exit(1)
    print(f"PASS channels: the open areas of {' '.join(sorted(pins))} hold {shapes} pieces of metal of the layout, "
          f"each on a pin")


if __name__ == "__main__":
    main()
