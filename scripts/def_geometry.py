"""Shapes of a DEF net's regular routing, for the metal-only change's checks.

A wire runs between two points of a path with its layer's default width from
the technology LEF and half that width past each end, the DEF default. A
RECT patch counts from the point before it. A via takes its boxes from the
LEF; a via that only the DEF defines, by a via rule, stands as its point on
each of its layers. A VIRTUAL point starts a new piece without metal between.
"""

import re

ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NEW"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
# words whose next token is a value
VALUED_WORDS = {"MASK", "TAPERRULE", "STYLE", "SHAPE"}
BARE_WORDS = {"TAPER", "+", ";"}


class GeometryError(Exception):
    pass


def read_lef(paths, units):
    """Default widths of the routing layers and the boxes of each via, in
    database units."""
    widths = {}
    vias = {}
    for path in paths:
        section = name = None
        layer = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0].upper()
            # A section starts at the line's start; the same words inside
            # other sections are indented.
            if section is None and keyword in ("LAYER", "VIA") and len(words) > 1 and not line[0].isspace():
                section, name = keyword, words[1]
                if section == "VIA":
                    vias[name] = []
                continue
            if section is not None and keyword == "END" and len(words) > 1 and words[1] == name:
                section = name = None
                continue
            if section == "LAYER" and keyword == "WIDTH" and len(words) > 1 and name not in widths:
                widths[name] = round(float(words[1]) * units)
            elif section == "VIA" and keyword == "LAYER":
                layer = words[1]
            elif section == "VIA" and keyword == "RECT":
                values = [round(float(value) * units) for value in words[1:5]]
                vias[name].append((layer, tuple(values)))
    return widths, vias


def read_def_via_layers(text):
    """Layers of each via that a DEF's VIAS section defines."""
    vias = {}
    start = text.find("\nVIAS ")
    if start < 0:
        return vias
    end = text.index("END VIAS", start)
    for entry in text[start:end].split(";"):
        found = re.search(r"-\s+(\S+)", entry)
        if not found:
            continue
        layers = set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", entry))
        rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if rule:
            layers.update(rule.groups())
        vias[found.group(1)] = layers
    return vias


def routing_shapes(routing, widths, lef_vias, def_vias):
    """(layer, (x1, y1, x2, y2)) of every wire, patch and via box of a
    routing part."""
    tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
    shapes = []
    layer = None
    point = None
    index = 0

    def take_point(position):
        if position + 3 >= len(tokens) or tokens[position + 3] != ")" and tokens[position + 4] != ")":
            raise GeometryError(f"unreadable point near '{' '.join(tokens[position:position + 5])}'")
        x, y = tokens[position + 1], tokens[position + 2]
        end = position + 3 if tokens[position + 3] == ")" else position + 4
        extension = None if end == position + 3 else int(tokens[position + 3])
        return x, y, extension, end

    while index < len(tokens):
        token = tokens[index]
        if token in ROUTING_KEYWORDS:
            if index + 1 >= len(tokens):
                raise GeometryError(f"{token} without a layer")
            layer = tokens[index + 1]
            if layer not in widths:
                raise GeometryError(f"layer {layer} has no width in the LEF")
            point = None
            index += 2
            continue
        if token == "VIRTUAL":
            if index + 1 >= len(tokens) or tokens[index + 1] != "(":
                raise GeometryError("VIRTUAL without a point")
            x, y, _, end = take_point(index + 1)
            point = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
            index = end + 1
            continue
        if token == "(":
            x, y, extension, end = take_point(index)
            if point is None and "*" in (x, y):
                raise GeometryError("a path starts with '*'")
            new = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
            if point is not None:
                half = widths[layer] // 2
                shapes.append((layer, (min(point[0], new[0]) - half, min(point[1], new[1]) - half,
                                       max(point[0], new[0]) + half, max(point[1], new[1]) + half)))
            point = new
            index = end + 1
            continue
        if token == "RECT":
            if point is None or index + 6 >= len(tokens) or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise GeometryError("RECT without a point before it or four values")
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            shapes.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
            index += 7
            continue
        if token in VALUED_WORDS:
            index += 2
            continue
        if token in BARE_WORDS or token in ORIENTATIONS:
            index += 1
            continue
        if token in lef_vias:
            if point is None:
                raise GeometryError(f"via {token} without a point")
            for via_layer, (x1, y1, x2, y2) in lef_vias[token]:
                shapes.append((via_layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)))
            index += 1
            continue
        if token in def_vias:
            if point is None:
                raise GeometryError(f"via {token} without a point")
            for via_layer in def_vias[token]:
                shapes.append((via_layer, (point[0], point[1], point[0], point[1])))
            index += 1
            continue
        raise GeometryError(f"unread word '{token}'")
    return shapes


def touching(a, b):
    """Whether two rectangles share an area or an edge, not only a corner."""
    x1, y1 = max(a[0], b[0]), max(a[1], b[1])
    x2, y2 = min(a[2], b[2]), min(a[3], b[3])
    return x1 <= x2 and y1 <= y2 and (x2 > x1 or y2 > y1)


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]
