"""Puts the routing of a metal-only change's nets from the scratch DEF into the patched DEF.

A net routed again takes its wires from the scratch DEF. A tapped net keeps
its wires and gains those of its branch net, which must join exactly its new
pins and have a wire or via on its anchor wire's layer that meets that wire.
The check of the whole net's connection is sign-off's LVS."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_geometry  # noqa: E402

ALLOWED_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"}
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NEW"}
SKIPPED_WORDS = {"RECT", "VIRTUAL", "+", ";", "*", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}
# words whose next token is a value, not a via
VALUED_WORDS = {"MASK", "TAPERRULE", "STYLE"}
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"DEF SPLICE FAIL: {message}")
    sys.exit(1)


def read_lef_vias(paths):
    """Layers of each via that the LEFs define."""
    vias = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if name is None and keyword == "VIA" and len(words) > 1:
                name = words[1]
                vias[name] = set()
            elif name is not None and keyword == "LAYER" and len(words) > 1:
                vias[name].add(words[1])
            elif name is not None and keyword == "END" and len(words) > 1 and words[1] == name:
                name = None
    return vias


def read_def(path):
    """Lines of a DEF, its NETS statements by net, and the layers of its own vias."""
    lines = open(path).readlines()
    nets = {}
    vias = {}
    section = None
    start = name = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("NETS", "VIAS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        if words[0] == "-" and name is None:
            name = words[1]
            start = index
            if section == "VIAS":
                vias[name] = set()
        if section == "VIAS" and name is not None:
            found = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if found:
                vias[name].update(found.groups())
            for found in re.finditer(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", line):
                vias[name].add(found.group(1))
        if name is not None and line.rstrip().endswith(";"):
            if section == "NETS":
                nets[name] = (start, index + 1)
            name = None
    return lines, nets, vias


def split_routing(text):
    """Header and routing part of a NETS statement; the routing is empty if there is none."""
    found = re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", text)
    if not found:
        return text, ""
    line_start = text.rfind("\n", 0, found.start()) + 1
    if text[line_start:found.start()].strip() == "":
        return text[:line_start], text[line_start:]
    return text[:found.start()], "      " + text[found.start():]


def routing_layers(routing, vias, net):
    """Metal and cut layers that a routing part uses."""
    layers = set()
    tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ROUTING_KEYWORDS:
            if index + 1 < len(tokens) and tokens[index + 1] not in ("(", "+"):
                layers.add(tokens[index + 1])
                index += 1
        elif token == "(":
            while index < len(tokens) and tokens[index] != ")":
                index += 1
        elif token in VALUED_WORDS:
            index += 1
        elif token in SKIPPED_WORDS or re.fullmatch(r"-?\d+", token):
            pass
        elif token in vias:
            layers.update(vias[token])
        else:
            fail(f"net {net} uses via {token}, which no LEF or DEF defines")
        index += 1
    return layers


parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True)
parser.add_argument("--scratch", required=True)
parser.add_argument("--touched", required=True)
parser.add_argument("--taps", required=True, help="branch nets of the tapped nets, written by the routing step")
parser.add_argument("--tapped", required=True, help="new pins of the tapped nets, written by the edit step")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--output", required=True)
args = parser.parse_args()

touched = [line.strip() for line in open(args.touched) if line.strip() and not line.startswith("#")]
# A tapped net keeps its wires and gains those of its branch net, which joins
# its new pins and ends on one of its kept wires, the anchor.
taps = {}
tapped = {}
for line in open(args.tapped):
    if line.strip() and not line.startswith("#"):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            fail(f"tapped line '{line.strip()}' is not NET INSTANCE PIN")
        tapped.setdefault(fields[0], []).append((fields[1], fields[2]))
for line in open(args.taps):
    if line.strip() and not line.startswith("#"):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7 or not all(re.fullmatch(r"-?\d+", field) for field in fields[3:]):
            fail(f"tap line '{line.strip()}' is not BRANCH NET LAYER X1 Y1 X2 Y2")
        if fields[1] in [tap[0] for tap in taps.values()]:
            fail(f"net {fields[1]} has two branches")
        taps[fields[0]] = (fields[1], (fields[2], *map(int, fields[3:])))
if sorted(tap[0] for tap in taps.values()) != sorted(tapped):
    fail("the branches do not match the tapped nets")
if not touched and not taps:
    fail(f"{args.touched} lists no net")
patched_lines, patched_nets, patched_vias = read_def(args.patched)
scratch_lines, scratch_nets, scratch_vias = read_def(args.scratch)
lef_vias = read_lef_vias(args.lef)
if not lef_vias:
    fail("no via in the LEFs")
if not patched_nets:
    fail(f"no nets in {args.patched}")
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(scratch_lines[:200]))
if not units:
    fail(f"{args.scratch} gives no units")
widths, lef_geometry = def_geometry.read_lef(args.lef, int(units.group(1)))
scratch_via_layers = def_geometry.read_def_via_layers("".join(scratch_lines))
branches = {net for net in scratch_nets if net.startswith("eco_tap_")}
if branches != set(taps):
    fail(f"the scratch DEF's branch nets {sorted(branches)} are not the listed ones {sorted(taps)}")

replacements = {}
for net in touched:
    if net not in patched_nets:
        fail(f"net {net} is not in the patched DEF")
    if net not in scratch_nets:
        fail(f"net {net} is missing from the scratch DEF")
    start, end = patched_nets[net]
    patched_text = "".join(patched_lines[start:end])
    start, end = scratch_nets[net]
    scratch_text = "".join(scratch_lines[start:end])
    patched_header, patched_routing = split_routing(patched_text)
    scratch_header, routing = split_routing(scratch_text)
    if patched_routing:
        fail(f"net {net} still has wires in the patched DEF")
    pins = sorted(PIN.findall(patched_header))
    if pins != sorted(PIN.findall(scratch_header)):
        fail(f"net {net} joins other pins in the scratch DEF")
    if not routing:
        if len(pins) > 1:
            fail(f"net {net} is not routed in the scratch DEF")
        print(f"DEF SPLICE: net {net} has {len(pins)} pin and no wire")
        continue
    for via in set(re.findall(r"\)\s+(\S+)", routing)) & set(scratch_vias):
        if scratch_vias[via] != patched_vias.get(via):
            fail(f"net {net} uses via {via}, which only the scratch DEF defines")
    layers = routing_layers(routing, {**lef_vias, **scratch_vias}, net)
    outside = layers - ALLOWED_LAYERS
    if outside:
        fail(f"net {net} is routed on {' '.join(sorted(outside))}, outside Metal1 to Metal4")
    body = patched_text.rstrip()
    if not body.endswith(";"):
        fail(f"net {net} has no end in the patched DEF")
    replacements[net] = body[:-1].rstrip() + "\n" + routing
    print(f"DEF SPLICE: net {net} on {' '.join(sorted(layers))}")

def reaches(routing, widths, lef_geometry, def_vias, anchor):
    """Whether a wire, patch or via box of a routing part on the anchor
    wire's layer meets that wire, by an area or an edge."""
    layer, *rect = anchor
    shapes = def_geometry.routing_shapes(routing, widths, lef_geometry, def_vias)
    return any(shape_layer == layer and def_geometry.touching(box, tuple(rect)) for shape_layer, box in shapes)


for branch, (net, anchor) in sorted(taps.items()):
    if net not in patched_nets:
        fail(f"tapped net {net} is not in the patched DEF")
    if branch not in scratch_nets:
        fail(f"branch {branch} of {net} is missing from the scratch DEF")
    start, end = patched_nets[net]
    patched_text = "".join(patched_lines[start:end])
    start, end = scratch_nets[branch]
    scratch_text = "".join(scratch_lines[start:end])
    patched_header, patched_routing = split_routing(patched_text)
    scratch_header, routing = split_routing(scratch_text)
    if not patched_routing:
        fail(f"tapped net {net} has lost its wires in the patched DEF")
    new_pins = sorted(tapped[net])
    pins = PIN.findall(patched_header)
    branch_pins = sorted(PIN.findall(scratch_header))
    if branch_pins != new_pins:
        fail(f"branch {branch} joins {branch_pins}, not the new pins of {net}")
    missing = set(branch_pins) - set(pins)
    if missing:
        fail(f"branch {branch} joins {sorted(missing)}, which are not on {net} in the patched DEF")
    if not routing:
        fail(f"branch {branch} of {net} is not routed in the scratch DEF")
    for via in set(re.findall(r"\)\s+(\S+)", routing)) & set(scratch_vias):
        if scratch_vias[via] != patched_vias.get(via):
            fail(f"branch {branch} uses via {via}, which only the scratch DEF defines")
    layers = routing_layers(routing, {**lef_vias, **scratch_vias}, branch)
    outside = layers - ALLOWED_LAYERS
    if outside:
        fail(f"branch {branch} of {net} is routed on {' '.join(sorted(outside))}, outside Metal1 to Metal4")
    try:
        reached = reaches(routing, widths, lef_geometry, scratch_via_layers, anchor)
    except def_geometry.GeometryError as error:
        fail(f"branch {branch} of {net}: {error}")
    if not reached:
        fail(f"branch {branch} of {net} does not reach its anchor wire on {anchor[0]}")
    kept = patched_routing.rstrip()
    if not kept.endswith(";"):
        fail(f"net {net} has no end in the patched DEF")
    branch_routing = re.sub(r"^\s*\+\s*(ROUTED|FIXED|COVER)\b", "NEW", routing, count=1)
    if branch_routing == routing:
        fail(f"branch {branch} has no routing statement")
    replacements[net] = patched_header + kept[:-1].rstrip() + "\n      " + branch_routing.lstrip()
    print(f"DEF SPLICE: net {net} keeps its wires and gains a branch on {' '.join(sorted(layers))}")

with open(args.output, "w") as output:
    skip_until = None
    starts = {patched_nets[net][0]: net for net in replacements}
    for index, line in enumerate(patched_lines):
        if skip_until is not None and index < skip_until:
            continue
        skip_until = None
        if index in starts:
            net = starts[index]
            output.write(replacements[net])
            skip_until = patched_nets[net][1]
            continue
        output.write(line)
print(f"DEF SPLICE: {len(replacements) - len(taps)} nets routed anew, {len(touched) + len(taps) - len(replacements)} without wires, "
      f"{len(taps)} tapped")
