"""Lists the spares that the metal-only router could not reach: each spare of
the edit list whose cell covers a short or spacing violation that the
router left. The assignment then runs again without them."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="the router's violation report")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True, help="the cells' LEF, for their sizes")
parser.add_argument("--edits", required=True)
parser.add_argument("--margin", type=float, default=0.3, help="um around each cell")
args = parser.parse_args()

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
places = {name: (master, int(x) / units, int(y) / units) for name, master, x, y in
          re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s[^;]*?\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M)}
sizes = {master: (float(width), float(height)) for master, width, height in
         re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(args.lef).read(), re.S | re.M)}
used = set(re.findall(r"\{\{(spare_\S+?)\}", open(args.edits).read()))
boxes = [tuple(map(float, found)) for found in re.findall(
    r"bbox = \(\s*([\d.]+),\s*([\d.]+)\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\)", open(args.report).read())]
if not boxes:
    sys.exit("SPARE BLOCKED FAIL: the report lists no violation")
blocked = set()
for x1, y1, x2, y2 in boxes:
    for name in used:
        master, x, y = places[name]
        width, height = sizes[master]
        if x - args.margin <= x2 and x + width + args.margin >= x1 and y - args.margin <= y2 \
                and y + height + args.margin >= y1:
            blocked.add(name)
if not blocked:
    sys.exit("SPARE BLOCKED FAIL: no spare of the edit list lies at a violation")
for name in sorted(blocked):
    print(name)
