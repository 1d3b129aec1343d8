#!/usr/bin/env python3
"""Writes small GDS pairs for the mask comparison's cases, with layer numbers from the kit."""

import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from mask_changes import read_layer_table  # noqa: E402

TOP = "case_top"
CELL = "case_gate"
CELL_SHAPES = [("Activ", "drawing", (0.0, 0.0, 2.0, 1.0)), ("GatPoly", "drawing", (0.9, -0.2, 1.1, 1.2)),
               ("Cont", "drawing", (0.2, 0.4, 0.36, 0.56)), ("Metal1", "drawing", (0.1, 0.3, 0.5, 0.7)),
               ("Metal1", "pin", (0.1, 0.3, 0.5, 0.7)), ("NWell", "drawing", (-0.3, -0.3, 2.3, 1.3))]
WIRES = [("Metal2", (0.2, 0.3, 0.4, 8.0)), ("Via1", (0.23, 0.42, 0.42, 0.61)), ("Metal3", (0.2, 7.6, 9.0, 7.9)),
         ("Via2", (0.23, 7.65, 0.42, 7.84)), ("Metal5", (4.0, 2.0, 4.4, 9.0)), ("TopMetal1", (0.0, 9.5, 9.0, 11.0))]


def build(path, numbers, gate_at=(0.0, 0.0), metal5_at=(4.0, 2.0), added=None, stray=None):
    layout = kdb.Layout()
    layout.dbu = 0.001
    gate = layout.create_cell(CELL)
    for layer, purpose, box in CELL_SHAPES:
        gate.shapes(layout.layer(*numbers[(layer, purpose)])).insert(kdb.DBox(*box))
    gate.shapes(layout.layer(*numbers[("Metal1", "text")])).insert(kdb.DText("A", 0.3, 0.5))
    top = layout.create_cell(TOP)
    top.shapes(layout.layer(*numbers[("prBoundary", "boundary")])).insert(kdb.DBox(-1.0, -1.0, 12.0, 12.0))
    top.insert(kdb.DCellInstArray(gate.cell_index(), kdb.DTrans(kdb.DVector(*gate_at))))
    for layer, box in WIRES:
        if layer == "Metal5":
            box = (metal5_at[0], metal5_at[1], metal5_at[0] + box[2] - box[0], metal5_at[1] + box[3] - box[1])
        top.shapes(layout.layer(*numbers[(layer, "drawing")])).insert(kdb.DBox(*box))
    if added:
        top.shapes(layout.layer(*numbers[(added[0], "drawing")])).insert(kdb.DBox(*added[1]))
    if stray:
        top.shapes(layout.layer(*stray)).insert(kdb.DBox(10.0, 10.0, 11.0, 11.0))
    layout.write(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    table, _ = read_layer_table(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech",
                                             "sg13g2.lyp"))
    numbers = {entry: spec for spec, entry in table.items()}

    # A layer number that the kit does not use, for the unknown layer
    stray = next((number, 0) for number in range(255, 0, -1) if (number, 0) not in table)

    build(os.path.join(folder, "base.gds"), numbers)
    build(os.path.join(folder, "unchanged.gds"), numbers)
    build(os.path.join(folder, "metal_edit.gds"), numbers, metal5_at=(6.0, 2.0),
          added=("Metal2", (3.0, 3.0, 3.2, 6.0)))
    build(os.path.join(folder, "moved_instance.gds"), numbers, gate_at=(0.48, 0.0))
    build(os.path.join(folder, "new_layer.gds"), numbers, added=("Via3", (4.05, 2.05, 4.24, 2.24)))
    build(os.path.join(folder, "unknown_layer.gds"), numbers, stray=stray)
    with open(os.path.join(folder, "base.gds"), "rb") as file:
        data = file.read()
    with open(os.path.join(folder, "truncated.gds"), "wb") as file:
        file.write(data[:len(data) // 2])
    return 0


if __name__ == "__main__":
    sys.exit(main())
