#!/usr/bin/env python3
"""Two small layouts for the stricter antenna check.

Both hold one gate under a Metal1 plate of twice the plain limit's area and a
diffusion that protects it. In good.gds the diffusion joins the plate on
Metal1; in bad.gds only through Metal2, so the plate is etched unprotected.
"""

import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def build(path, diode_on_metal1):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")

    # gate of 0.5 um2, contacted on field poly
    box(cell, layout, ACTIV, 0.0, 0.0, 1.0, 2.0)
    box(cell, layout, GATPOLY, 0.0, 0.75, 3.0, 1.25)
    box(cell, layout, CONT, 2.0, 0.92, 2.16, 1.08)

    # Metal1 plate of 200 um2, a ratio of 400
    box(cell, layout, METAL1, 1.9, 0.8, 21.9, 10.8)

    # diffusion beside the gate
    box(cell, layout, ACTIV, 30.0, 0.0, 31.0, 1.0)
    box(cell, layout, CONT, 30.42, 0.42, 30.58, 0.58)
    box(cell, layout, METAL1, 30.3, 0.3, 30.7, 0.7)
    if diode_on_metal1:
        box(cell, layout, METAL1, 21.0, 0.3, 30.7, 0.9)
    else:
        box(cell, layout, VIA1, 21.0, 1.0, 21.19, 1.19)
        box(cell, layout, VIA1, 30.41, 0.41, 30.6, 0.6)
        box(cell, layout, METAL2, 20.9, 0.3, 30.7, 1.3)

    layout.write(path)


if __name__ == "__main__":
    folder = sys.argv[1]
    build(f"{folder}/good.gds", True)
    build(f"{folder}/bad.gds", False)
