"""Judges the violation report of the metal-only routing step.

A tapped net keeps its wires, and its branch net in the routing session ends
on one straight wire of them, which the session cuts out of the net and
gives to a block as its pin. That leaves markers which no layout has: shorts
of the pin with the net's shapes at the wire's ends, and the minimum area of
the pieces left there. A marker is taken as one of these only if it names a
tapped net, alone or with its own branch, and lies on the anchor wire's layer
touching that wire. Every other marker counts, and is written to the output
report, which the blocked-spare search reads. The count of markers must equal
the router's own count in the step's log. The finish step's check of the
spliced layout, where net and branch are one net again, has the last word.
"""

import argparse
import re
import sys

MARKER = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s+srcs:(.*)$")
BOX = re.compile(r"^\s+bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s+on Layer (\S+)$")
COUNT = re.compile(r"^METAL ROUTE: router violations (\d+)$")


def fail(message):
    print(f"ROUTE MARKERS FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="the router's violation report")
parser.add_argument("--taps", required=True, help="branch nets and anchor wires, written by the routing step")
parser.add_argument("--log", required=True, help="the routing step's log")
parser.add_argument("--units", type=int, default=1000, help="database units a micron")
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
    anchors[net] = (branch, layer, *map(int, fields[3:]))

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


def at_anchor(sources, box):
    nets = []
    for source in sources:
        if not source.startswith("net:"):
            return False
        nets.append(source[4:])
    tapped = [net for net in nets if net in anchors]
    if len(tapped) != 1:
        return False
    branch, layer, x1, y1, x2, y2 = anchors[tapped[0]]
    if any(net not in (tapped[0], branch) for net in nets):
        return False
    bx1, by1, bx2, by2 = (round(float(value) * args.units) for value in box[:4])
    return box[4] == layer and bx1 <= x2 and bx2 >= x1 and by1 <= y2 and by2 >= y1


counted = [marker for marker in markers if not at_anchor(marker[1], marker[2])]
with open(args.output, "w") as output:
    for marker in counted:
        output.write("\n".join(marker[3]) + "\n")
print(f"ROUTE MARKERS: {len(markers) - len(counted)} markers at cut anchor wires of {len(anchors)} tapped nets, "
      f"{len(counted)} other violations")
for kind, sources, box, _ in counted[:20]:
    print(f"ROUTE MARKERS violation: {kind}: {' '.join(sources)} on {box[4]} ({box[0]} {box[1]}) ({box[2]} {box[3]})")
if counted:
    fail(f"{len(counted)} router violations left, see {args.output}")
