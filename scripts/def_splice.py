"""Puts the routing of a metal-only change's nets from the scratch DEF into the patched DEF."""

import argparse
import re
import sys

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
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--output", required=True)
args = parser.parse_args()

touched = [line.strip() for line in open(args.touched) if line.strip() and not line.startswith("#")]
if not touched:
    fail(f"{args.touched} lists no net")
patched_lines, patched_nets, patched_vias = read_def(args.patched)
scratch_lines, scratch_nets, scratch_vias = read_def(args.scratch)
lef_vias = read_lef_vias(args.lef)
if not lef_vias:
    fail("no via in the LEFs")
if not patched_nets:
    fail(f"no nets in {args.patched}")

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
print(f"DEF SPLICE: {len(replacements)} nets routed anew, {len(touched) - len(replacements)} without wires")
