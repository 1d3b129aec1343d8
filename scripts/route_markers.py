"""Judges the violation report of the metal-only routing step.

A tapped net keeps its wires, and its branch net in the routing session ends
on one straight wire of them, which the session cuts out of the net and
gives to a block as its pin. That leaves markers which no layout has: shorts
of the pin with the net's own shapes beside the wire, and the minimum area of
the pieces that the cut leaves there. A marker is taken as one of these only
if it is a short or a minimum-area marker, names the tapped net, alone or
with its own branch, lies on the anchor wire's layer, and falls within the
net's kept shapes on that layer that adjoin the wire, as the patched DEF has
them (the wire itself left out). Every other marker counts, and is written
to the output report, which the blocked-spare search reads. The count of
markers must equal the router's own count in the step's log. The finish
step's check of the spliced layout, where net and branch are one net again,
has the last word.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_geometry  # noqa: E402

MARKER = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s+srcs:(.*)$")
BOX = re.compile(r"^\s+bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s+on Layer (\S+)$")
COUNT = re.compile(r"^METAL ROUTE: router violations (\d+)$")
ACCEPTED_KINDS = {"Short", "Min Area"}


def fail(message):
    print(f"ROUTE MARKERS FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="the router's violation report")
parser.add_argument("--taps", required=True, help="branch nets and anchor wires, written by the routing step")
parser.add_argument("--log", required=True, help="the routing step's log")
parser.add_argument("--def", dest="def_file", required=True, help="the patched DEF, with the tapped nets' kept wires")
parser.add_argument("--lef", action="append", default=[], help="technology and cell LEFs")
parser.add_argument("--output", required=True, help="report of the markers that count")
args = parser.parse_args()

counts = [int(found.group(1)) for found in map(COUNT.match, open(args.log).read().splitlines()) if found]
if len(counts) != 1:
    fail(f"{args.log} gives the router's count {len(counts)} times")
count = counts[0]

anchors = {}
for line in open(args.taps):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 7 or not all(re.fullmatch(r"-?\d+", field) for field in fields[3:]):
        fail(f"tap line '{line.strip()}' is not BRANCH NET LAYER X1 Y1 X2 Y2")
    branch, net, layer = fields[:3]
    anchors[net] = (branch, layer, tuple(map(int, fields[3:])))

# the kept shapes beside each anchor wire: those on its layer that touch it,
# and those that touch them, the wire itself left out
text = open(args.def_file).read()
units_found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units_found:
    fail(f"{args.def_file} gives no units")
units = int(units_found.group(1))
widths, lef_vias = def_geometry.read_lef(args.lef, units)
def_vias = def_geometry.read_def_via_layers(text)
if not widths or not lef_vias:
    fail("the LEFs give no layer widths or no vias")
section = text[text.index("\nNETS"):text.index("END NETS")]
beside = {}
for entry in section.split(";\n"):
    found = re.match(r"\s*-\s+(\S+)", entry)
    if not found or found.group(1) not in anchors:
        continue
    net = found.group(1)
    _, layer, anchor = anchors[net]
    routed = re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", entry)
    if not routed:
        fail(f"tapped net {net} has no wires in {args.def_file}")
    try:
        shapes = def_geometry.routing_shapes(entry[routed.start():] + ";", widths, lef_vias, def_vias)
    except def_geometry.GeometryError as error:
        fail(f"net {net} in {args.def_file}: {error}")
    same = [rect for shape_layer, rect in shapes if shape_layer == layer and rect != anchor]
    if len(same) + 1 != len([1 for shape_layer, _ in shapes if shape_layer == layer]):
        fail(f"the anchor wire of {net} is not among its shapes in {args.def_file}, or stands twice")
    group = [rect for rect in same if def_geometry.touching(rect, anchor)]
    grown = True
    while grown:
        grown = False
        for rect in same:
            if rect not in group and any(def_geometry.touching(rect, other) for other in group):
                group.append(rect)
                grown = True
    beside[net] = group
missing = set(anchors) - set(beside)
if missing:
    fail(f"tapped nets {sorted(missing)} are not in {args.def_file}")

# markers
lines = open(args.report).read().splitlines()
markers = []
index = 0
while index < len(lines):
    line = lines[index]
    found = MARKER.match(line)
    if not found:
        if line.strip():
            fail(f"unparsed line '{line}' in {args.report}")
        index += 1
        continue
    kind = found.group(1)
    block = [line]
    sources = box = None
    index += 1
    while index < len(lines) and lines[index].startswith(("\t", " ")):
        block.append(lines[index])
        if SOURCES.match(lines[index]):
            sources = SOURCES.match(lines[index]).group(1).split()
        elif BOX.match(lines[index]):
            box = BOX.match(lines[index]).groups()
        elif not re.match(r"^\s+(comment|cell|net|layer)\b", lines[index]):
            fail(f"unparsed line '{lines[index]}' in {args.report}")
        index += 1
    if sources is None or box is None:
        fail(f"marker '{kind}' at line {index} of {args.report} has no sources or no box")
    markers.append((kind, sources, box, block))
if len(markers) != count:
    fail(f"the router counts {count} violations and its report lists {len(markers)}")


def at_anchor(kind, sources, box):
    if kind not in ACCEPTED_KINDS:
        return False
    nets = []
    for source in sources:
        if not source.startswith("net:"):
            return False
        nets.append(source[4:])
    tapped = [net for net in nets if net in anchors]
    if len(tapped) != 1:
        return False
    net = tapped[0]
    branch, layer, _ = anchors[net]
    if any(other not in (net, branch) for other in nets) or box[4] != layer:
        return False
    rect = tuple(round(float(value) * units) for value in box[:4])
    hit = [shape for shape in beside[net] if def_geometry.touching(shape, rect) or def_geometry.inside(rect, shape)]
    if not hit:
        return False
    bound = (min(shape[0] for shape in hit), min(shape[1] for shape in hit),
             max(shape[2] for shape in hit), max(shape[3] for shape in hit))
    return def_geometry.inside(rect, bound)


counted = [marker for marker in markers if not at_anchor(marker[0], marker[1], marker[2])]
with open(args.output, "w") as output:
    for marker in counted:
        output.write("\n".join(marker[3]) + "\n")
print(f"ROUTE MARKERS: {len(markers) - len(counted)} markers at cut anchor wires of {len(anchors)} tapped nets, "
      f"{len(counted)} other violations")
for kind, sources, box, _ in counted[:20]:
    print(f"ROUTE MARKERS violation: {kind}: {' '.join(sources)} on {box[4]} ({box[0]} {box[1]}) ({box[2]} {box[3]})")
if counted:
    fail(f"{len(counted)} router violations left, see {args.output}")
