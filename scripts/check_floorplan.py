#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan, supply grid and scan targets."""

import argparse
import bisect
import fnmatch
import os
import re
import subprocess
import sys

# Starting utilization may sit this far from the target. Repair, the clock
# tree, hold buffers, the test pins' buffers and the diodes at the
# partitions' pins add about twelve points at the top, which routed without
# a violation at 74.95%, so the placed ceiling stands a point above that.
START_TOLERANCE = 1.0
PLACED_CEILING = 76.0
ROUTING_LIMIT = {"hist_part": "TopMetal1", "hist_top": "TopMetal2"}
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
              "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
EPSILON = 0.01


def read_settings(level):
    script = ("source flow/%s.tcl\n"
              "foreach name [info vars] {\n"
              "  if {![array exists $name]} {puts -nonewline \"$name\\x1f[set $name]\\x1e\"}\n"
              "}\n" % level)
    environment = dict(os.environ)
    environment.setdefault("BUILD_DIR", "build/" + level)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True,
                          env=environment).stdout
    settings = {}
    for record in text.split("\x1e"):
        if "\x1f" in record:
            name, value = record.split("\x1f", 1)
            settings[name] = value
    return settings


def tcl_list(text):
    """Splits a Tcl list of plain words and braced groups."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def tcl_dict(text):
    items = tcl_list(text)
    return dict(zip(items[0::2], items[1::2]))


def read_lef(paths):
    macros, layers, sites = {}, [], {}
    for path in paths:
        macro = pin = layer = site = None
        properties = False
        for line in open(path):
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            key = fields[0]
            if key == "PROPERTYDEFINITIONS" or properties:
                properties = fields[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif key == "LAYER" and macro is None and len(fields) > 1:
                layer = fields[1]
            elif key == "TYPE" and macro is None and layer and fields[1] == "ROUTING":
                layers.append(layer)
            elif key == "SITE":
                site = fields[1]
            elif key == "SIZE" and macro is None and site:
                sites[site] = (float(fields[1]), float(fields[3]))
                site = None
            elif key == "MACRO":
                macro = {"name": fields[1], "class": "", "pins": {}}
                macros[fields[1]] = macro
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macro["class"] = " ".join(fields[1:-1])
            elif key == "SIZE":
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif key == "PIN":
                pin = {"use": "SIGNAL", "rects": []}
                macro["pins"][fields[1]] = pin
            elif key == "USE" and pin is not None:
                pin["use"] = fields[1]
            elif key == "LAYER" and pin is not None:
                pin_layer = fields[1]
            elif key == "RECT" and pin is not None:
                pin["rects"].append((pin_layer, *map(float, fields[1:5])))
            elif key == "END" and pin is not None and len(fields) > 1 and fields[1] in macro["pins"]:
                pin = None
            elif key == "OBS":
                pin = None
            elif key == "END" and len(fields) > 1 and fields[1] == macro["name"]:
                macro = None
    return macros, layers, sites


def def_statements(text, section):
    start = re.search(r"^%s\b.*?;" % section, text, re.M)
    if not start:
        return []
    end = text.index("END " + section, start.end())
    body = text[start.end():end]
    return [statement.strip() for statement in body.split(";") if statement.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [float(value) / scale for value in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"die": numbers, "rows": [], "components": {}, "pins": {}, "supply_layers": set(),
              "nets": {}, "net_layers": {}}
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count, rows, step_x, step_y = match.groups()
        design["rows"].append([float(x) / scale, float(y) / scale, int(count) * float(step_x) / scale,
                               int(rows), site])
    for statement in def_statements(text, "COMPONENTS"):
        fields = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        design["components"][fields[1]] = {
            "master": fields[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": float(placed.group(2)) / scale if placed else None,
            "y": float(placed.group(3)) / scale if placed else None,
            "orient": placed.group(4) if placed else None}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\S+)", statement)
        ports = []
        for port in re.finditer(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \).*?\+ (?:PLACED|FIXED|FIRM|COVER) "
                                r"\( (\S+) (\S+) \) (\S+)", statement, re.S):
            layer, x1, y1, x2, y2, x, y, orient = port.groups()
            box = [float(value) / scale for value in (x1, y1, x2, y2)]
            if orient in ("W", "E", "FW", "FE"):
                box = [box[1], box[0], box[3], box[2]]
            x, y = float(x) / scale, float(y) / scale
            ports.append((layer, x + (box[0] + box[2]) / 2, y + (box[1] + box[3]) / 2))
        design["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "ports": ports}
    for statement in def_statements(text, "SPECIALNETS"):
        design["supply_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design["net_layers"][name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    return design


class Report:
    """Results by area. A miss whose key floorplan/LEVEL/AREA stands in the
    pending list is printed as open and does not fail the check."""

    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failed = []
        self.open = set()

    def check(self, area, ok, message):
        key = "floorplan/%s/%s" % (self.level, area)
        if ok:
            print("pass %-12s %s" % (area, message))
        elif key in self.pending:
            print("OPEN %-12s %s (listed as %s)" % (area, message, key))
            self.open.add(key)
        else:
            print("FAIL %-12s %s" % (area, message))
            self.failed.append(area)

    def stale(self, areas=None):
        """Pending rows of this level under which nothing failed."""
        mine = {key for key in self.pending if key.startswith("floorplan/%s/" % self.level)
                and (areas is None or key.split("/")[2] in areas)}
        return sorted(mine - self.open)

    def finish(self, areas=None):
        for key in self.stale(areas):
            print("FAIL pending     %s is listed but nothing under it fails" % key)
            self.failed.append("pending")
        print("%d checks failed" % len(self.failed) if self.failed else
              "all checks pass" + (", %d open" % len(self.open) if self.open else ""))
        return 1 if self.failed else 0


def read_pending(path):
    keys = set()
    if os.path.exists(path):
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys.add(words[0])
    return keys


def plain(name):
    return name.replace("\\", "")


def macro_box(component, macro):
    width, height = macro["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component, macro):
    """Edge of the placed macro nearest to the centre of its signal pins."""
    rects = [rect for pin in macro["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    x = sum((rect[1] + rect[3]) / 2 for rect in rects) / len(rects)
    y = sum((rect[2] + rect[4]) / 2 for rect in rects) / len(rects)
    width, height = macro["size"]
    x, y = x / width - 0.5, y / height - 0.5
    orient = component["orient"]
    if orient in ("S", "FN", "FW"):
        x = -x
    if orient in ("S", "FS", "FE"):
        y = -y
    if orient in ("W", "E", "FW", "FE"):
        x, y = (-y, x) if orient in ("W", "FW") else (y, -x)
    if abs(x) > abs(y):
        return "east" if x > 0 else "west"
    return "north" if y > 0 else "south"


def gap(a, b):
    """Free distance between two boxes that face each other, else None."""
    if a[1] < b[3] and b[1] < a[3]:
        return max(b[0] - a[2], a[0] - b[2])
    if a[0] < b[2] and b[0] < a[2]:
        return max(b[1] - a[3], a[1] - b[3])
    return None


def check_chains(report, level, settings, design, scan_flops, part_def):
    # Imported here, since chain_map reads this script's DEF parser.
    from chain_map import Layout, bit

    layout = Layout(design, settings)
    part_chains = {}
    if level == "hist_top":
        if not part_def:
            report.check("scan", False, "no partition DEF, so the chains can't be traced through it")
            return
        part = Layout(read_def(part_def), read_settings("hist_part"))
        part_chains = {bit(port): (elements, end) for port, elements, end in part.chains()}

    lengths, ends, unlatched, visited = [], [], [], []
    for port, elements, end in layout.chains():
        length, last, clock = 0, None, None
        for element in elements:
            if element[0] == "part":
                inner, exit_port = part_chains.get(element[2], ([], None))
                length += sum(1 for item in inner if item[0] == "flop")
                if exit_port != "scan_out[%d]" % element[2]:
                    end = "%s through %s" % (exit_port, element[1])
                clock, last = layout.clock(element[1], "core_clk"), inner[-1][0] if inner else None
                continue
            # A change of clock needs a lockup latch on the launching clock.
            kind, instance, _, here = element
            if kind == "flop":
                length += 1
                visited.append(instance)
                if clock is not None and here != clock and last != "latch":
                    unlatched.append(plain(instance))
                clock = here
            elif clock is not None and here != clock:
                unlatched.append(plain(instance))
            last = kind
        lengths.append(length)
        ends.append((port.replace("scan_in", "scan_out"), end, last))

    chains = int(settings["scan_chains"])
    report.check("scan", len(lengths) == chains, "%d chains, want %d" % (len(lengths), chains))
    wrong = ["%s ends at %s" % (want, end) for want, end, _ in ends if end != want]
    report.check("scan", not wrong, "chains that miss their own scan output: %s" % (wrong[:3] or "none"))
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths) * 100
        report.check("scan", spread <= 2.0 and len(visited) == len(set(visited)) == len(scan_flops),
                     "chain lengths %s, spread %.1f%%, %d of %d flops of the level" %
                     (lengths, spread, len(set(visited)), len(scan_flops)))
    if level == "hist_part":
        report.check("scan", all(last == "latch" for _, _, last in ends),
                     "chains end on %s" % sorted(set(str(last) for _, _, last in ends)))
    else:
        part_ends = sorted(set(str(elements[-1][0] if elements else None) for elements, _ in part_chains.values()))
        report.check("scan", part_ends == ["latch"], "partition chains end on %s" % part_ends)
    report.check("scan", not unlatched, "clock changes without a lockup latch: %d %s" %
                 (len(unlatched), unlatched[:3]))


# Power grid
# A full stack joins a Metal1 rail to a TopMetal1 strap at one point, and a
# rail must drain through at least this many of them.
STACK_BOTTOM, STACK_TOP = "Metal1", "TopMetal1"
RAIL_STACKS = 2
LISTED_MISSES = 5
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_VALUES = {"USE", "SOURCE", "WEIGHT", "VOLTAGE", "PATTERN", "ORIGINAL", "ESTCAP"}


def read_lef_vias(paths):
    """Routing and cut layers in stack order, and the layers and shapes (in
    microns) of every fixed via."""
    order, kinds, vias, shapes = [], {}, {}, {}
    for path in paths:
        tokens = []
        for line in open(path):
            tokens += line.split("#", 1)[0].replace(";", " ; ").split()
        at = 0
        while at < len(tokens):
            key = tokens[at].upper()
            if key in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE") and at + 1 < len(tokens):
                name = tokens[at + 1]
                end = at + 2
                while end + 1 < len(tokens) and not (tokens[end].upper() == "END" and tokens[end + 1] == name):
                    end += 1
                block = tokens[at + 2:end]
                if key == "LAYER":
                    kind = next((block[i + 1].upper() for i, word in enumerate(block[:-1])
                                 if word.upper() == "TYPE"), "")
                    if kind in ("ROUTING", "CUT") and name not in kinds:
                        order.append(name)
                        kinds[name] = kind
                elif key == "VIA":
                    vias[name] = via_layers(block)
                    shapes[name] = via_shapes(block)
                at = end + 2
            elif key in ("PROPERTYDEFINITIONS", "UNITS", "SPACING", "BEGINEXT"):
                closing = "ENDEXT" if key == "BEGINEXT" else "END"
                while at + 1 < len(tokens) and not (tokens[at].upper() == closing
                                                    and (key == "BEGINEXT" or tokens[at + 1].upper() == key)):
                    at += 1
                at += 2
            else:
                at += 1
    return order, kinds, vias, shapes


def via_layers(words):
    """Layers named by a via definition, from LAYERS or from its shapes."""
    upper = [word.upper() for word in words]
    if "LAYERS" in upper:
        start = upper.index("LAYERS") + 1
        return words[start:start + 3]
    layers = []
    for i, word in enumerate(upper[:-1]):
        if word in ("LAYER", "RECT", "POLYGON") and words[i + 1] not in layers and not words[i + 1].startswith(("(", "-")):
            if word == "LAYER" or (i and words[i - 1] == "+"):
                layers.append(words[i + 1])
    return layers


def is_number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


def via_shapes(words):
    """Shapes of a via definition, LEF or DEF, as (layer, box) around the
    via's origin in the definition's own units. A generated via gives its
    cut array as one box."""
    words = [word for word in re.findall(r"[^\s();]+", " ".join(words)) if word != "+"]
    upper = [word.upper() for word in words]

    def values(key, count, default):
        if key not in upper:
            return default
        at = upper.index(key) + 1
        found = [float(word) for word in words[at:at + count] if is_number(word)]
        if len(found) != count:
            raise ValueError("%s needs %d values" % (key, count))
        return found

    if "CUTSIZE" in upper:
        bottom, cut, top = via_layers(words)
        width, height = values("CUTSIZE", 2, None)
        space_x, space_y = values("CUTSPACING", 2, (0.0, 0.0))
        rows, columns = values("ROWCOL", 2, (1.0, 1.0))
        bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4, (0.0,) * 4)
        origin_x, origin_y = values("ORIGIN", 2, (0.0, 0.0))
        offsets = values("OFFSET", 4, (0.0,) * 4)
        half_x = (columns * width + (columns - 1) * space_x) / 2
        half_y = (rows * height + (rows - 1) * space_y) / 2
        shapes = [(cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y))]
        for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, *offsets[:2]),
                                                        (top, top_x, top_y, *offsets[2:])):
            x, y = origin_x + shift_x, origin_y + shift_y
            shapes.append((layer, (x - half_x - grow_x, y - half_y - grow_y, x + half_x + grow_x, y + half_y + grow_y)))
        return shapes

    shapes, layer, at = [], None, 0
    while at < len(words):
        if upper[at] == "LAYER":
            layer = words[at + 1]
            at += 2
        elif upper[at] in ("RECT", "POLYGON"):
            at += 1
            # DEF names the layer after RECT, LEF in a LAYER statement before it.
            if not is_number(words[at]) and upper[at] != "MASK":
                layer = words[at]
                at += 1
            if upper[at] == "MASK":
                at += 2
            points = []
            while at < len(words) and is_number(words[at]):
                points.append(float(words[at]))
                at += 1
            if layer is None or len(points) < 4 or len(points) % 2:
                raise ValueError("a via shape without a layer or with odd coordinates")
            shapes.append((layer, (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))))
        else:
            at += 1
    return shapes


def def_point(tokens, at, last):
    """One ( x y [extension] ) of a DEF path, with * for the last point's value."""
    end = tokens.index(")", at)
    values = tokens[at + 1:end]
    if tokens[at] != "(" or len(values) not in (2, 3):
        raise ValueError("bad point %s" % " ".join(tokens[at:end + 1]))
    if "*" in values[:2] and last is None:
        raise ValueError("* with no point before it")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y, int(values[2]) if len(values) == 3 else 0), end + 1


def path_box(width, start, end):
    """Rectangle of a path segment. Special wiring ends flush unless an
    extension is given."""
    (x0, y0, e0), (x1, y1, e1) = sorted([start, end])
    if y0 == y1 and x0 != x1:
        return (x0 - e0, y0 - width / 2, x1 + e1, y0 + width / 2)
    if x0 == x1 and y0 != y1:
        return (x0 - width / 2, y0 - e0, x0 + width / 2, y1 + e1)
    if (x0, y0) == (x1, y1):
        return None
    raise ValueError("diagonal segment ( %d %d ) ( %d %d )" % (x0, y0, x1, y1))


def special_wiring(tokens, at, vias, cuts, wires, placed):
    while True:
        layer, width = tokens[at], int(tokens[at + 1])
        at += 2
        shape, last = "", None
        while at < len(tokens):
            token = tokens[at]
            if token == "+" and tokens[at + 1].upper() in ("SHAPE", "STYLE", "MASK"):
                if tokens[at + 1].upper() == "SHAPE":
                    shape = tokens[at + 2].upper()
                at += 3
            elif token in ("NEW", "+"):
                break
            elif token == "MASK":
                at += 2
            elif token == "(":
                here, at = def_point(tokens, at, last)
                if last is not None and layer is not None:
                    box = path_box(width, last, here)
                    if box:
                        wires.append((layer, shape, box))
                last = here
            elif token == "DO":
                if not placed or tokens[at + 4].upper() != "STEP":
                    raise ValueError("via array without a via")
                name, x, y, orient = placed.pop()
                columns, rows, step_x, step_y = (int(tokens[at + i]) for i in (1, 3, 5, 6))
                placed += [(name, x + i * step_x, y + j * step_y, orient) for i in range(columns) for j in range(rows)]
                at += 7
            elif token.upper() in ORIENTS and placed:
                placed[-1] = placed[-1][:3] + (token.upper(),)
                at += 1
            else:
                if last is None:
                    raise ValueError("via %s before any point" % token)
                placed.append((token, last[0], last[1], "N"))
                # Later points of the path go on the via's other metal.
                metals = [name for name in vias.get(token, []) if name not in cuts]
                layer = metals[1 - metals.index(layer)] if len(metals) == 2 and layer in metals else None
                at += 1
        if at < len(tokens) and tokens[at] == "NEW":
            at += 1
            continue
        return at


def special_net(statement, vias, cuts):
    """Wires, vias and instance pins of one SPECIALNETS statement, in database units."""
    tokens = re.findall(r"[()]|[^\s()]+", statement)
    if len(tokens) < 2 or tokens[0] != "-":
        raise ValueError("not a net")
    wires, placed, pins = [], [], []
    at = 2
    while at < len(tokens) and tokens[at] == "(":
        end = tokens.index(")", at)
        if end - at >= 3:
            pins.append((tokens[at + 1], tokens[at + 2]))
        at = end + 1
    while at < len(tokens):
        if tokens[at] != "+" or at + 1 >= len(tokens):
            raise ValueError("unexpected %s" % tokens[at])
        key = tokens[at + 1].upper()
        at += 2
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            at = special_wiring(tokens, at + (key == "SHIELD"), vias, cuts, wires, placed)
        elif key == "RECT":
            layer = tokens[at]
            at += 4 if tokens[at + 1:at + 3] == ["+", "MASK"] else 1
            first, at = def_point(tokens, at, None)
            second, at = def_point(tokens, at, None)
            wires.append((layer, "RECT", (min(first[0], second[0]), min(first[1], second[1]),
                                          max(first[0], second[0]), max(first[1], second[1]))))
        elif key == "VIA":
            name, orient = tokens[at], "N"
            at += 1
            while at < len(tokens) and tokens[at] != "(":
                if tokens[at] == "+" and tokens[at + 1].upper() == "MASK":
                    at += 3
                elif tokens[at].upper() in ORIENTS:
                    orient = tokens[at].upper()
                    at += 1
                else:
                    raise ValueError("unexpected %s after + VIA" % tokens[at])
            while at < len(tokens) and tokens[at] == "(":
                point, at = def_point(tokens, at, None)
                placed.append((name, point[0], point[1], orient))
        elif key in NET_VALUES:
            at += 1
        elif key == "FIXEDBUMP":
            pass
        elif key == "PROPERTY":
            while at < len(tokens) and tokens[at] != "+":
                at += 1
        else:
            raise ValueError("+ %s" % key)
    return tokens[1], wires, placed, pins


def read_supply(path, lef_vias, lef_shapes, cuts, sites, blocks):
    """Rows, special wiring, via definitions and placed blocks of a DEF, in
    database units."""
    text = open(path).read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS")
    scale = int(units.group(1))

    rows = []
    row_pattern = (r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+"
                   r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?")
    for match in re.finditer(row_pattern, text, re.M):
        name, site, x, y, columns, lines, step_x, step_y = match.groups()
        if site not in sites:
            raise ValueError("row %s on site %s, which no LEF defines" % (name, site))
        width, height = (round(size * scale) for size in sites[site])
        columns, lines = int(columns or 1), int(lines or 1)
        step_x = int(step_x) if step_x else width
        step_y = int(step_y) if step_y else height
        for line in range(lines):
            bottom = int(y) + line * step_y
            rows.append((name if lines == 1 else "%s.%d" % (name, line),
                         int(x), bottom, int(x) + (columns - 1) * step_x + width if lines == 1 else int(x) + width,
                         bottom + height))

    vias = dict(lef_vias)
    shapes = {name: [(layer, tuple(round(value * scale) for value in box)) for layer, box in found]
              for name, found in lef_shapes.items()}
    for statement in def_statements(text, "VIAS"):
        words = statement.replace("(", " ( ").split()
        vias[words[1]] = via_layers(words)
        shapes[words[1]] = [(layer, tuple(round(value) for value in box)) for layer, box in via_shapes(words[2:])]

    placed_blocks = {}
    if blocks:
        pattern = (r"^\s*-\s+(\S+)\s+(%s)\s[^;]*?\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)"
                   % "|".join(re.escape(name) for name in sorted(blocks)))
        for match in re.finditer(pattern, text, re.M):
            name, master, x, y, orient = match.groups()
            placed_blocks[name] = (master, int(x), int(y), orient)

    section = re.search(r"^SPECIALNETS\s+(\d+)\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise ValueError("no SPECIALNETS section")
    nets, unparsed = {}, []
    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    for statement in statements:
        try:
            name, wires, placed, pins = special_net(statement, vias, cuts)
        except (ValueError, IndexError) as error:
            unparsed.append("%s: %s" % ((statement.split() + ["?", "?"])[1], error))
            continue
        net = nets.setdefault(name, {"wires": [], "vias": [], "pins": []})
        net["wires"] += wires
        net["vias"] += placed
        net["pins"] += pins
    if len(statements) != int(section.group(1)):
        unparsed.append("%d statements, header says %s" % (len(statements), section.group(1)))
    return {"scale": scale, "rows": rows, "vias": vias, "shapes": shapes, "nets": nets,
            "blocks": placed_blocks, "unparsed": unparsed}


def check_grid(report, def_path, lef_paths, sites, macros):
    try:
        order, kinds, lef_vias, lef_shapes = read_lef_vias(lef_paths)
        blocks = {name for name, macro in macros.items() if macro["class"].startswith("BLOCK")}
        supply = read_supply(def_path, lef_vias, lef_shapes, {name for name, kind in kinds.items() if kind == "CUT"},
                             sites, blocks)
    except (OSError, ValueError) as error:
        report.check("grid", False, "can't read the supply wiring of %s: %s" % (def_path, error))
        return
    scale, rows, vias, nets = supply["scale"], supply["rows"], supply["vias"], supply["nets"]

    def um(value):
        return "%.2f" % (value / scale)

    # stack definition
    if STACK_BOTTOM not in order or STACK_TOP not in order:
        report.check("grid", False, "%s or %s missing from the LEF layers" % (STACK_BOTTOM, STACK_TOP))
        return
    needed = {name for name in order[order.index(STACK_BOTTOM):order.index(STACK_TOP)] if kinds[name] == "CUT"}
    used = {name for net in nets.values() for name, _, _, _ in net["vias"]}
    unknown = sorted(name for name in used if name not in vias)
    undefined = sorted(name for name in used if name in vias
                       and (not vias[name] or any(layer not in kinds for layer in vias[name])))
    report.check("grid", needed and not supply["unparsed"] and not unknown and not undefined and nets,
                 "%d supply nets read, unparsed statements %s, vias in neither VIAS nor the LEF %s, "
                 "vias on unknown layers %s" % (len(nets), supply["unparsed"][:LISTED_MISSES] or "none",
                                                unknown[:LISTED_MISSES] or "none",
                                                undefined[:LISTED_MISSES] or "none"))

    # full stacks, and the straps and rails they join
    stacks, straps, metal1, top_metal = {}, [], [], {}
    for net, content in nets.items():
        cuts = {}
        for name, x, y, _ in content["vias"]:
            cuts.setdefault((x, y), set()).update(layer for layer in vias.get(name, []) if kinds.get(layer) == "CUT")
        top_metal[net] = [box for layer, _, box in content["wires"] if layer == STACK_TOP]
        for layer, shape, box in content["wires"]:
            if layer == STACK_BOTTOM:
                metal1.append((box, net))
            elif layer == STACK_TOP and shape == "STRIPE" and box[3] - box[1] > box[2] - box[0]:
                straps.append((box, net))
        points = {}
        for (x, y), found in cuts.items():
            if needed <= found and any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in top_metal[net]):
                points.setdefault(y, []).append(x)
        stacks[net] = (sorted(points), {y: sorted(xs) for y, xs in points.items()})

    def stacks_on(net, boxes):
        ys, xs = stacks.get(net, ([], {}))
        found = set()
        for box in boxes:
            for y in ys[bisect.bisect_left(ys, box[1]):bisect.bisect_right(ys, box[3])]:
                line = xs[y]
                found.update((x, y) for x in line[bisect.bisect_left(line, box[0]):bisect.bisect_right(line, box[2])])
        return sorted(found)

    # rails, one contiguous Metal1 run of one net along each row edge
    metal1.sort(key=lambda item: item[0][1])
    bottoms = [box[1] for box, _ in metal1]
    tallest = max((box[3] - box[1] for box, _ in metal1), default=0)
    runs_at = {}
    for y in sorted({edge for row in rows for edge in (row[2], row[4])}):
        pieces = {}
        for box, net in metal1[bisect.bisect_left(bottoms, y - tallest):bisect.bisect_right(bottoms, y)]:
            if box[1] <= y <= box[3]:
                pieces.setdefault(net, []).append(box)
        runs = []
        for net, boxes in sorted(pieces.items()):
            for box in sorted(boxes):
                if runs and runs[-1]["net"] == net and box[0] <= runs[-1]["x1"]:
                    runs[-1]["x1"] = max(runs[-1]["x1"], box[2])
                    runs[-1]["boxes"].append(box)
                else:
                    runs.append({"net": net, "y": y, "x0": box[0], "x1": box[2], "boxes": [box]})
        for run in runs:
            run["stacks"] = stacks_on(run["net"], run["boxes"])
        runs_at[y] = runs

    bare, broken, row_rails, short_rows = [], [], [], []
    for name, x0, y0, x1, y1 in rows:
        rails = []
        for edge, y in (("bottom", y0), ("top", y1)):
            place = "%s %s (%s, %s)" % (name, edge, um(x0), um(y))
            runs = [run for run in runs_at[y] if run["x0"] < x1 and x0 < run["x1"]]
            if not runs:
                bare.append(place)
            elif len({run["net"] for run in runs}) > 1:
                broken.append("%s on %s" % (place, "+".join(sorted({run["net"] for run in runs}))))
            elif len(runs) > 1 or runs[0]["x0"] > x0 or runs[0]["x1"] < x1:
                broken.append("%s %s covers %s" % (place, runs[0]["net"],
                                                   " ".join("%s-%s" % (um(run["x0"]), um(run["x1"])) for run in runs)))
            else:
                rails.append(runs[0])
        row_rails.append(rails)
        low = [run for run in rails if len(run["stacks"]) < RAIL_STACKS]
        if low:
            short_rows.append((name, x0, x1, low))
    report.check("grid", rows and not bare, "%d rows, rails without a Metal1 shape: %d %s"
                 % (len(rows), len(bare), bare[:LISTED_MISSES]))
    report.check("grid", not broken, "rails broken or shared within a row: %d %s"
                 % (len(broken), broken[:LISTED_MISSES]))

    # straps reach every rail of their own net that they cross
    crossings, missed = set(), []
    for box, net in straps:
        for (name, x0, y0, x1, y1), rails in zip(rows, row_rails):
            if not (box[0] < x1 and x0 < box[2]):
                continue
            for run in rails:
                key = (box, id(run))
                if run["net"] != net or not box[1] <= run["y"] <= box[3] or key in crossings:
                    continue
                crossings.add(key)
                if not any(box[0] <= x <= box[2] for x, _ in run["stacks"]):
                    missed.append("%s %s y %s strap x %s" % (name, net, um(run["y"]), um((box[0] + box[2]) / 2)))
    report.check("grid", straps and not missed, "%d straps, %d crossings of a strap and a rail of its own net, "
                 "%d without a stack %s" % (len(straps), len(crossings), len(missed), missed[:LISTED_MISSES]))

    # two stacks or more on every rail
    checked = {id(run): run for rails in row_rails for run in rails}
    least = {}
    for run in checked.values():
        least[run["net"]] = min(least.get(run["net"], len(run["stacks"])), len(run["stacks"]))
    listed = ["%s %s-%s %s y %s: %d" % (name, um(x0), um(x1), run["net"], um(run["y"]), len(run["stacks"]))
              for name, x0, x1, low in short_rows for run in low]
    report.check("grid", checked and not short_rows,
                 "%d rows, %d rails, least stacks on a rail %s, %d rows with a rail on fewer than %d stacks %s"
                 % (len(rows), len(checked), ", ".join("%s %d" % item for item in sorted(least.items())) or "none",
                    len(short_rows), RAIL_STACKS, listed[:LISTED_MISSES]))

    check_supply_shapes(report, supply, order, kinds, macros)


# Shapes of the supply nets
# Boxes are bucketed on squares of this side (um) to find the pairs that touch.
BUCKET = 10.0
TURNS = {"N": lambda x, y, w, h: (x, y), "S": lambda x, y, w, h: (w - x, h - y),
         "W": lambda x, y, w, h: (h - y, x), "E": lambda x, y, w, h: (y, w - x),
         "FN": lambda x, y, w, h: (w - x, y), "FS": lambda x, y, w, h: (x, h - y),
         "FW": lambda x, y, w, h: (y, x), "FE": lambda x, y, w, h: (h - y, w - x)}


def turned(box, orient, width=0, height=0):
    """Box under a DEF orientation. An instance's box, given its unturned
    width and height, stays above and right of its location, and a via's box
    turns about the via's origin."""
    turn = TURNS[orient]
    (ax, ay), (bx, by) = turn(box[0], box[1], width, height), turn(box[2], box[3], width, height)
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def moved(box, x, y):
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


class ShapeIndex:
    """Shape numbers by layer and square of a grid."""

    def __init__(self, step):
        self.step = step
        self.cells = {}

    def keys(self, layer, box):
        step = self.step
        return [(layer, i, j) for i in range(int(box[0] // step), int(box[2] // step) + 1)
                for j in range(int(box[1] // step), int(box[3] // step) + 1)]

    def add(self, layer, box, number):
        for key in self.keys(layer, box):
            self.cells.setdefault(key, []).append(number)

    def near(self, layer, box):
        for key in self.keys(layer, box):
            yield from self.cells.get(key, ())


def check_supply_shapes(report, supply, order, kinds, macros):
    scale, nets = supply["scale"], supply["nets"]

    def um(value):
        return "%.2f" % (value / scale)

    # every shape of the supply nets, with the block pins they join
    index = ShapeIndex(round(BUCKET * scale))
    shapes = []

    def add(layer, box, net, kind, label, via=None):
        index.add(layer, box, len(shapes))
        shapes.append({"layer": layer, "box": box, "net": net, "kind": kind, "label": label, "via": via})

    placed, malformed = [], []
    rank = {name: number for number, name in enumerate(order)}
    for net, content in sorted(nets.items()):
        for layer, shape, box in content["wires"]:
            add(layer, box, net, "wire", shape or "wire")
        for name, x, y, orient in content["vias"]:
            via = {"net": net, "name": name, "x": x, "y": y, "metals": {}}
            for layer, box in supply["shapes"].get(name, []):
                if kinds.get(layer) == "ROUTING":
                    via["metals"].setdefault(layer, []).append(len(shapes))
                add(layer, moved(turned(box, orient), x, y), net, "via", name, len(placed))
            metals = sorted(via["metals"], key=rank.get)
            if len(metals) != 2:
                malformed.append("%s %s (%s, %s)" % (net, name, um(x), um(y)))
                metals = [None, None]
            via["bottom"], via["top"] = metals
            placed.append(via)
    pin_nets = {}
    for net, content in nets.items():
        for owner, pin in content["pins"]:
            pin_nets[(owner, pin)] = net
    for instance, (master, x, y, orient) in sorted(supply["blocks"].items()):
        macro = macros[master]
        width, height = (round(size * scale) for size in macro["size"])
        for pin_name, pin in sorted(macro["pins"].items()):
            net = pin_nets.get((instance, pin_name), pin_nets.get(("*", pin_name)))
            if net is None:
                continue
            for layer, *rect in pin["rects"]:
                box = turned(tuple(round(value * scale) for value in rect), orient, width, height)
                add(layer, moved(box, x, y), net, "pin", "%s pin of %s" % (pin_name, plain(instance)))

    # no shape of one net touches a shape of another on the same layer
    shorts = set()
    for (layer, _, _), numbers in index.cells.items():
        by_net = {}
        for number in numbers:
            by_net.setdefault(shapes[number]["net"], []).append(number)
        if len(by_net) < 2:
            continue
        groups = sorted(by_net.items())
        for position, (_, first) in enumerate(groups):
            for _, second in groups[position + 1:]:
                for a in first:
                    for b in second:
                        if touch(shapes[a]["box"], shapes[b]["box"]) \
                                and not shapes[a]["kind"] == shapes[b]["kind"] == "pin":
                            shorts.add((a, b))
    places = []
    for a, b in shorts:
        one, other = shapes[a], shapes[b]
        box = (max(one["box"][0], other["box"][0]), max(one["box"][1], other["box"][1]),
               min(one["box"][2], other["box"][2]), min(one["box"][3], other["box"][3]))
        places.append((one["layer"], (box[1] + box[3]) // 2, (box[0] + box[2]) // 2, one, other))
    places.sort(key=lambda place: (rank.get(place[0], -1), place[1], place[2]))
    listed = ["%s (%s, %s) %s %s and %s %s" % (layer, um(x), um(y), one["net"], one["label"], other["net"], other["label"])
              for layer, y, x, one, other in places]
    report.check("grid", not shorts, "%d shapes of %d supply nets, overlaps of two nets on one layer: %d %s"
                 % (len(shapes), len(nets), len(shorts), listed[:LISTED_MISSES]))

    # every via lands on a wire of its own net at both ends, directly or
    # through the vias stacked on it
    def lands(number, layer, below, done):
        via = placed[number]
        for own in via["metals"][layer]:
            for other in index.near(layer, shapes[own]["box"]):
                shape = shapes[other]
                if shape["net"] != via["net"] or not touch(shape["box"], shapes[own]["box"]):
                    continue
                if shape["kind"] != "via":
                    return True
                neighbour = placed[shape["via"]]
                if shape["via"] != number and neighbour["top" if below else "bottom"] == layer and done[shape["via"]]:
                    return True
        return False

    def strangers(number, layer):
        via = placed[number]
        found = {shapes[other]["net"] for own in via["metals"][layer] for other in index.near(layer, shapes[own]["box"])
                 if shapes[other]["net"] != via["net"] and touch(shapes[other]["box"], shapes[own]["box"])}
        return " on " + "+".join(sorted(found)) if found else ""

    whole = [number for number, via in enumerate(placed) if via["bottom"]]
    down, up = [False] * len(placed), [False] * len(placed)
    for number in sorted(whole, key=lambda number: rank[placed[number]["bottom"]]):
        down[number] = lands(number, placed[number]["bottom"], True, down)
    for number in sorted(whole, key=lambda number: -rank[placed[number]["top"]]):
        up[number] = lands(number, placed[number]["top"], False, up)
    loose, ends = [], {"bottom": 0, "top": 0}
    for number in whole:
        via = placed[number]
        open_ends = [end for end, landed in (("bottom", down[number]), ("top", up[number])) if not landed]
        for end in open_ends:
            ends[end] += 1
        if open_ends:
            loose.append((via["y"], via["x"], "%s %s (%s, %s) %s" % (
                via["net"], via["name"], um(via["x"]), um(via["y"]),
                ", ".join("%s %s%s" % (end, via[end], strangers(number, via[end])) for end in open_ends))))
    loose.sort()
    report.check("grid", not loose and not malformed,
                 "%d supply vias, %d without a wire of their own net at an end (%d bottom, %d top) %s, "
                 "without two metal layers %d %s"
                 % (len(placed), len(loose), ends["bottom"], ends["top"], [place[2] for place in loose][:LISTED_MISSES],
                    len(malformed), malformed[:LISTED_MISSES]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["hist_part", "hist_top"])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--start", help="DEF of the scan-swapped netlist, before any repair")
    parser.add_argument("--pending", default="signoff/pending",
                        help="list of open items; rows floorplan/LEVEL/AREA excuse that area's misses")
    parser.add_argument("--part-def", help="placed DEF of the partition, for the top's chains")
    parser.add_argument("--before-stitch", action="store_true",
                        help="the chains are not stitched yet, so only the swap is checked")
    parser.add_argument("--only", choices=["grid"],
                        help="check this area alone, for example the supply grid of a small DEF without cells")
    args = parser.parse_args()

    level = args.level
    settings = read_settings(level)
    lef_paths = tcl_list(settings["lef_files"])
    lefs, layers, row_sites = read_lef(lef_paths)
    report = Report(level, read_pending(args.pending))
    if args.only:
        check_grid(report, args.def_file, lef_paths, row_sites, lefs)
        return report.finish([args.only])

    design = read_def(args.def_file)
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    rows = [(x, y, x + width, y + count * row_sites[site][1]) for x, y, width, count, site in design["rows"]]
    row_area = sum((row[2] - row[0]) * (row[3] - row[1]) for row in rows)
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    macros = {name: component for name, component in design["components"].items()
              if lefs[component["master"]]["class"].startswith("BLOCK")}
    halo = float(settings["macro_halo"])

    # outline
    width, height = die_x1 - die_x0, die_y1 - die_y0
    if level == "hist_part":
        report.check("outline", abs(width - float(settings["die_width"])) < EPSILON
                     and abs(height - float(settings["die_height"])) < EPSILON,
                     "die %.2f x %.2f um, settings %s x %s" % (width, height, settings["die_width"],
                                                              settings["die_height"]))
    else:
        report.check("outline", abs(width / height / 1.6 - 1.0) <= 0.01 and width * height <= 7.0e6,
                     "die %.2f x %.2f um, %.3f mm2, aspect %.3f (1.6:1 within 1%%, at most 7 mm2)"
                     % (width, height, width * height * 1e-6, width / height))

    # utilization
    def cell_area(components):
        area = 0.0
        for component in components.values():
            macro = lefs[component["master"]]
            if macro["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
                area += macro["size"][0] * macro["size"][1]
        return area

    placed = 100.0 * cell_area(design["components"]) / row_area
    report.check("utilization", placed <= PLACED_CEILING,
                 "placed %.2f%% of %.0f um2 of rows, ceiling %.0f%%" % (placed, row_area, PLACED_CEILING))
    if args.start:
        start = 100.0 * cell_area(read_def(args.start)["components"]) / row_area
        target = float(settings["core_utilization"])
        report.check("utilization", abs(start - target) <= START_TOLERANCE,
                     "starting %.2f%%, target %.1f%% +- %.0f" % (start, target, START_TOLERANCE))

    # keep-outs
    boxes = {name: macro_box(component, lefs[component["master"]]) for name, component in macros.items()}
    nearest = min((distance for box in boxes.values() for row in rows
                   for distance in [gap(box, row)] if distance is not None), default=None)
    report.check("keep-out", nearest is None or nearest >= halo - EPSILON,
                 "nearest row %.2f um from a macro, halo %.1f um" % (nearest if nearest is not None else -1, halo))
    overlaps = [(a, b) for a in boxes for b in boxes if a < b
                and boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    report.check("keep-out", not overlaps, "overlapping macros: %s" % (overlaps or "none"))
    outside = [name for name, box in boxes.items() if box[0] < die_x0 - EPSILON or box[1] < die_y0 - EPSILON
               or box[2] > die_x1 + EPSILON or box[3] > die_y1 + EPSILON]
    report.check("keep-out", not outside, "macros outside the die: %s" % (outside or "none"))

    # macros
    def expect_macro(name, sites, pattern, facing):
        found = re.search(pattern, plain(name))
        if not found:
            report.check("macro", False, "%s does not match %s" % (plain(name), pattern))
            return None
        side, half, orient = tcl_list(sites[found.group(1)])
        component = macros[name]
        pins = pin_side(component, lefs[component["master"]])
        want = facing(side, half)
        report.check("macro", component["orient"] == DEF_ORIENT[orient] and pins == want
                     and component["status"] in ("FIXED", "FIRM"),
                     "%s %s %s, pins face %s (want %s, %s)" % (plain(name), component["status"],
                                                              component["orient"], pins, DEF_ORIENT[orient], want))
        return side, half

    center_x, center_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
    if level == "hist_part":
        sites = tcl_dict(settings["bank_sites"])
        for name, component in sorted(macros.items()):
            where = expect_macro(name, sites, settings["bank_index_pattern"],
                                 lambda side, half: "north" if half == "south" else "south")
            if where:
                box = boxes[name]
                x_ok = box[0] < center_x if where[0] == "west" else box[2] > center_x
                y_ok = box[1] < center_y if where[1] == "south" else box[3] > center_y
                report.check("macro", x_ok and y_ok, "%s in the %s %s corner" % (plain(name), where[1], where[0]))
        band = (max(box[3] for box in boxes.values() if box[3] < center_y) + halo,
                min(box[1] for box in boxes.values() if box[1] > center_y) - halo)
    else:
        part_sites = tcl_dict(settings["part_sites"])
        code_sites = tcl_dict(settings["code_sites"])
        parts = {name: box for name, box in boxes.items()
                 if macros[name]["master"] == settings["part_master_name"]}
        for name in sorted(macros):
            if name in parts:
                where = expect_macro(name, part_sites, settings["part_index_pattern"],
                                     lambda side, half: "east" if side == "west" else "west")
            else:
                where = expect_macro(name, code_sites, settings["code_index_pattern"],
                                     lambda side, half: side)
            if where:
                box = boxes[name]
                x_ok = box[2] <= center_x + EPSILON if where[0] == "west" else box[0] >= center_x - EPSILON
                y_ok = box[3] <= center_y + EPSILON if where[1] == "south" else box[1] >= center_y - EPSILON
                report.check("macro", x_ok and y_ok, "%s %s of the centre, %s half" % (plain(name), where[0], where[1]))
        south = [box for box in parts.values() if box[1] < center_y]
        north = [box for box in parts.values() if box[1] > center_y]
        channel = min(n[1] for n in north) - max(s[3] for s in south)
        spine = (max(box[2] for box in parts.values() if box[0] < center_x),
                 min(box[0] for box in parts.values() if box[0] > center_x))
        report.check("outline", channel <= 40.0 + EPSILON,
                     "channel %.2f um between south and north partitions (at most 40)" % channel)
        print("note spine %.2f um wide" % (spine[1] - spine[0]))
        in_channel = [row for row in rows if row[1] >= max(s[3] for s in south) - EPSILON
                      and row[3] <= min(n[1] for n in north) + EPSILON
                      and (row[0] < spine[0] - EPSILON or row[2] > spine[1] + EPSILON)]
        report.check("keep-out", not in_channel, "rows in the channels: %d" % len(in_channel))

    # pins
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal_pins.items() if not pin["ports"]]
    report.check("pins", not unplaced, "unplaced pins: %s" % (unplaced[:5] or "none"))

    def edge_of(pin):
        layer, x, y = pin["ports"][0]
        distances = {"left": x - die_x0, "right": die_x1 - x, "bottom": y - die_y0, "top": die_y1 - y}
        return min(distances, key=distances.get), x, y

    def matching(patterns):
        return sorted(name for name in signal_pins
                      if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns))

    if level == "hist_part":
        edge = settings["pin_edge"]
        clock = settings["clock_port"]
        wrong = [name for name, pin in signal_pins.items() if pin["ports"] and edge_of(pin)[0] != edge]
        report.check("pins", not wrong, "%d pins off the %s edge %s" % (len(wrong), edge, wrong[:3]))
        out_of_band = [name for name, pin in signal_pins.items()
                       if pin["ports"] and not band[0] - EPSILON <= edge_of(pin)[2] <= band[1] + EPSILON]
        report.check("pins", not out_of_band, "%d pins outside the logic band %.2f-%.2f" %
                     (len(out_of_band), band[0], band[1]))
        middle = (die_y0 + die_y1) / 2
        clock_y = edge_of(signal_pins[clock])[2]
        report.check("pins", abs(clock_y - middle) <= float(settings["clock_clearance"]),
                     "%s at %.2f, middle of the edge %.2f" % (clock, clock_y, middle))
        groups = [group for part in ("pin_groups_south", "pin_groups_middle", "pin_groups_north")
                  for group in tcl_dict(settings[part]).items()]
        spans, empty = [], []
        for group, patterns in groups:
            ys = [edge_of(signal_pins[name])[2] for name in matching(tcl_list(patterns))]
            if ys:
                spans.append((group, min(ys), max(ys)))
            else:
                empty.append(group)
        report.check("pins", not empty, "groups without pins: %s" % (empty or "none"))
        ordered = all(a[2] <= b[1] + EPSILON for a, b in zip(spans, spans[1:]))
        report.check("pins", ordered, "groups south to north: " +
                     ", ".join("%s %.0f-%.0f" % span for span in spans))
        supply_layers = {port[0] for name in ("VDD", "VSS") for port in design["pins"].get(name, {"ports": []})["ports"]}
        report.check("pins", supply_layers == {"TopMetal1"}, "supply pins on %s" % sorted(supply_layers))
    else:
        spine_lo, spine_hi = spine
        clock_x = edge_of(signal_pins[settings["clock_port"]])[1]
        faults = []
        for name, pin in signal_pins.items():
            side, x, y = edge_of(pin)
            bit = re.search(r"\[(\d+)\]", name)
            if name.startswith("tdc_") or name in ("core_clk", "core_rst_n"):
                want = side == "bottom" and spine_lo <= x <= spine_hi
                if bit and name.startswith(("tdc_time", "tdc_valid", "tdc_mask")):
                    channel_number = int(bit.group(1)) // (14 if name.startswith("tdc_time") else 1)
                    want = want and (x < clock_x) == (channel_number < 16)
            elif name.startswith(("readout_", "apb_")):
                want = side == "top" and spine_lo <= x <= spine_hi
            elif name.startswith(("fire_", "scan_", "tap_")) or name == "test_mode":
                reach = float(settings["west_pin_reach"])
                want = side == "left" and max(s[3] for s in south) - reach <= y <= min(n[1] for n in north) + reach
            else:
                want = False
            if not want:
                faults.append(name)
        report.check("pins", not faults, "%d pins off their edge or stretch %s" % (len(faults), faults[:3]))
        taps = {}
        for name in ("VDD", "VSS"):
            ports = design["pins"].get(name, {"ports": []})["ports"]
            taps[name] = (sum(1 for port in ports if port[2] > center_y and port[0] == "TopMetal2"),
                          sum(1 for port in ports if port[2] < center_y and port[0] == "TopMetal2"))
        report.check("pins", all(count == (3, 2) for count in taps.values()),
                     "supply taps (north, south) on TopMetal2: %s" % taps)

    # routing layers
    limit = layers.index(ROUTING_LIMIT[level])
    for name in ("signal_layers", "clock_layers"):
        high = settings[name].split("-")[1]
        report.check("layers", layers.index(high) <= limit,
                     "%s %s, limit %s" % (name, settings[name], ROUTING_LIMIT[level]))
    signal_low, signal_high = (layers.index(name) for name in settings["signal_layers"].split("-"))
    top_supply = max(layers.index(name) for name in design["supply_layers"] if name in layers)
    report.check("layers", top_supply == limit, "highest supply layer %s, want %s"
                 % (layers[top_supply], ROUTING_LIMIT[level]))
    pin_layers = {port[0] for pin in signal_pins.values() for port in pin["ports"]}
    report.check("layers", all(signal_low <= layers.index(name) <= signal_high for name in pin_layers),
                 "signal pins on %s" % sorted(pin_layers))
    routed = {name for used in design["net_layers"].values() for name in used if name in layers}
    report.check("layers", all(layers.index(name) <= signal_high for name in routed),
                 "signal wires on %s" % (sorted(routed) or "nothing yet"))

    # power grid
    check_grid(report, args.def_file, lef_paths, row_sites, lefs)

    # scan
    twins = tcl_dict(settings["scan_twins"])
    excluded = tcl_list(settings["scan_exclude"])
    # Timing repair may pick a stronger size of a flop, so cells are matched
    # without their drive suffix.
    def family(master):
        return master.rsplit("_", 1)[0]

    plain_families = {family(master) for master in twins}
    scan_families = {family(master) for master in twins.values()}
    plain_flops = [name for name, component in design["components"].items()
                   if family(component["master"]) in plain_families
                   and not any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in excluded)]
    report.check("scan", not plain_flops, "flops left without scan: %d %s" % (len(plain_flops),
                                                                              [plain(n) for n in plain_flops[:3]]))
    pin_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net
    # The enable may reach the flops through buffers and pairs of inverters.
    enable_tree = {net: 0 for net, connections in design["nets"].items()
                   if ("PIN", settings["scan_enable_port"]) in connections}
    pending = list(enable_tree)
    while pending:
        net = pending.pop()
        for instance, pin in design["nets"][net]:
            master = design["components"].get(instance, {}).get("master", "")
            if pin != "A" or not master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                continue
            inverting = master.startswith("sg13g2_inv_")
            output = pin_nets.get((instance, "Y" if inverting else "X"))
            if output and output not in enable_tree:
                enable_tree[output] = enable_tree[net] ^ inverting
                pending.append(output)
    scan_flops = [name for name, component in design["components"].items()
                  if family(component["master"]) in scan_families]
    loose = [name for name in scan_flops if enable_tree.get(pin_nets.get((name, "SCE"))) != 0]
    report.check("scan", not loose, "%d scan flops, %d with SCE off the %s tree" %
                 (len(scan_flops), len(loose), settings["scan_enable_port"]))
    stitched = [name for name in scan_flops if (name, "SCD") in pin_nets]
    if not stitched:
        report.check("scan", args.before_stitch, "chains not stitched yet")
    else:
        check_chains(report, level, settings, design, scan_flops, args.part_def)

    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
