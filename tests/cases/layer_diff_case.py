#!/usr/bin/env python3
# Writes the layouts for the layer comparison's cases: a base, a change on M2 and V1 only,
# a change on the gate layer, and a moved cell.

import sys

import klayout.db as db


def layout(wire_end=2000, gate_end=600, cell_x=0, via_x=1000):
    design = db.Layout()
    design.dbu = 0.001
    top = design.create_cell("case_top")
    inverter = design.create_cell("INVx1_ASAP7_75t_R")
    inverter.shapes(design.layer(7, 0)).insert(db.Box(0, 0, 100, 270))
    inverter.shapes(design.layer(19, 0)).insert(db.Box(0, 100, 160, 130))
    via = design.create_cell("VIA_VIA12")
    via.shapes(design.layer(21, 0)).insert(db.Box(0, 0, 18, 18))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(cell_x, 0)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(via_x, 500)))
    top.shapes(design.layer(20, 0)).insert(db.Box(0, 500, wire_end, 518))
    top.shapes(design.layer(7, 0)).insert(db.Box(400, 0, gate_end, 270))
    return design


folder = sys.argv[1]
layout().write(f"{folder}/layer_base.gds")
layout(wire_end=2400, via_x=1200).write(f"{folder}/layer_metal.gds")
layout(gate_end=700).write(f"{folder}/layer_gate.gds")
layout(cell_x=54).write(f"{folder}/layer_moved.gds")
