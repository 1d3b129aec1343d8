"""Picture of a metal-only change of the top, from its DEF files.

It draws the wires that the change's routing step made, as the scratch DEF
holds them: the nets routed again in blue and the tapped nets' branches in
red, each over its layer's width, with the used spare cells in green, the
other cells' outlines of the region in grey, and the macros' outlines in
black. The view is the change's bounding box with a margin.

Run with the Python that has the klayout module ($PYTHON_EXE).
"""

import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_geometry  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="the change's layout DEF, for cells and the die")
parser.add_argument("--scratch", required=True, help="the routing step's scratch DEF")
parser.add_argument("--edits", required=True, help="the edit list, for the used spares")
parser.add_argument("--lef", action="append", default=[], help="technology and cell LEFs")
parser.add_argument("--margin", type=float, default=40.0, help="um around the change")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--output", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
widths, lef_vias = def_geometry.read_lef(args.lef, units)
sizes = {}
for lef in args.lef:
    for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[name] = (round(float(width) * units), round(float(height) * units))

layout = kdb.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("change")
layers = {kind: layout.layer(kdb.LayerInfo(number, 0, kind))
          for number, kind in enumerate(["rerouted", "branch", "spare", "macro"], 1)}

# wires of the change
scratch = open(args.scratch).read()
section = scratch[scratch.index("\nNETS"):scratch.index("END NETS")]
def_vias = def_geometry.read_def_via_layers(scratch)
box = None
nets = {"rerouted": 0, "branch": 0}
for entry in section.split(";\n"):
    found = re.match(r"\s*-\s+(\S+)", entry)
    routed = re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", entry)
    if not found or not routed:
        continue
    kind = "branch" if found.group(1).startswith("eco_tap_") else "rerouted"
    nets[kind] += 1
    for layer, (x1, y1, x2, y2) in def_geometry.routing_shapes(entry[routed.start():] + ";", widths, lef_vias, def_vias):
        if not layer.startswith("Metal"):
            continue
        shape = kdb.Box(x1, y1, x2, y2)
        top.shapes(layers[kind]).insert(shape)
        box = shape if box is None else box + shape
if box is None:
    sys.exit("CHANGE PICTURE FAIL: the scratch DEF routes no net")

# cells
used = set(re.findall(r"\{\{?(spare_[^\s}]+)\}?\s", open(args.edits).read()))
view_box = box.enlarged(round(args.margin * units), round(args.margin * units))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s[^;]*?\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", re.M)
found_used = set()
for name, master, x, y, orientation in pattern.findall(components):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    cell = kdb.Box(int(x), int(y), int(x) + width, int(y) + height)
    if name in used:
        kind = "spare"
        found_used.add(name)
    elif master.startswith(("hist_part", "RM_IHPSG13")):
        kind = "macro"
    else:
        kind = "cell"
    if kind != "cell":
        top.shapes(layers[kind]).insert(cell)
missing = used - found_used
if missing:
    sys.exit(f"CHANGE PICTURE FAIL: used spares not placed in the DEF: {sorted(missing)[:5]}")

# picture
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
colors = {"rerouted": (0x2050d0, 0), "branch": (0xd02020, 0), "spare": (0x20a040, 0),
          "macro": (0x000000, 1)}
for kind, index in layers.items():
    node = klay.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    color, hollow = colors[kind]
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if hollow else 0
    node.width = 2
    view.insert_layer(view.end_layers(), node)
view.zoom_box(kdb.DBox(view_box.left / units, view_box.bottom / units, view_box.right / units, view_box.top / units))
height = round(args.width * view_box.height() / view_box.width())
view.save_image(args.output, args.width, height)
print(f"CHANGE PICTURE: {nets['rerouted']} nets routed again, {nets['branch']} branches, {len(used)} spares, "
      f"view ({view_box.left / units:.1f} {view_box.bottom / units:.1f}) ({view_box.right / units:.1f} {view_box.top / units:.1f}) um")
