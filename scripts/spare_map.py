#!/usr/bin/env python3
"""Writes the hand-off's spare cell map from the final DEFs of both levels."""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_def, tcl_list
from check_spares import read_lef, read_settings, spare_name

PART = "hist_part"
TOP = "hist_top"
SETTINGS = ("lef_files", "spare_tie", "spare_pitch", "spare_flops", "spare_clock", "spare_clock_pin")

# DEF orientation as the matrix (a, b, c, d) taking (x, y) to (ax + by, cx + dy)
ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}
ORIENT_NAME = {matrix: name for name, matrix in ORIENT.items()}


def compose(outer, inner):
    a, b, c, d = ORIENT[outer]
    e, f, g, h = ORIENT[inner]
    return ORIENT_NAME[(a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)]


def place_box(box, orient, x, y):
    """The box moved as a placed instance of orientation orient at (x, y) moves its own outline."""
    a, b, c, d = ORIENT[orient]
    corners = [(a * px + b * py, c * px + d * py) for px in (box[0], box[2]) for py in (box[1], box[3])]
    return min(px for px, _ in corners) + x, min(py for _, py in corners) + y


def spare_rows(design, cells):
    """Spare cells of a level: name, master, lower-left, orientation, size and connected pins."""
    pins_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_of[instance][pin] = net
    rows = []
    for name, component in sorted(design["components"].items()):
        if not spare_name(name):
            continue
        if component["x"] is None:
            raise ValueError("%s is not placed" % name)
        width, height = cells[component["master"]]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        rows.append({"name": name.replace("\\", ""), "def_name": name, "master": component["master"],
                     "x": component["x"], "y": component["y"], "orient": component["orient"],
                     "size": (width, height), "pins": pins_of[name]})
    return rows


def pin_field(pins):
    return ",".join("%s=%s" % item for item in sorted(pins.items())) or "-"


def tie_net(spare, net):
    return re.fullmatch(r"%s_tie_\d+" % re.escape(spare_name(spare["name"])[0]), net) is not None


def net_fields(spare, settings):
    """The tie, clock and signal columns of a spare. Only a spare flop's clock pin goes under clock."""
    ties, clock, signals = {}, {}, {}
    flop = fnmatch.fnmatchcase(spare["master"], settings["spare_flops"])
    for pin, net in spare["pins"].items():
        if flop and pin == settings["spare_clock_pin"]:
            clock[pin] = net
        elif tie_net(spare, net):
            ties[pin] = net
        else:
            signals[pin] = net
    return [pin_field(ties), pin_field(clock), pin_field(signals)]


def used(spare, design, cells, settings):
    """Whether a change uses the spare: an output drives a load, or an input other than a
    flop's clock has left the group's tie nets. Only the DEF's connections are read."""
    directions = cells[spare["master"]]["pins"]
    flop = fnmatch.fnmatchcase(spare["master"], settings["spare_flops"])
    for pin, net in spare["pins"].items():
        if tie_net(spare, net):
            continue
        if directions.get(pin) == "INPUT" and not (flop and pin == settings["spare_clock_pin"]):
            return True
        if directions.get(pin) == "OUTPUT":
            loads = [(instance, other) for instance, other in design["nets"].get(net, [])
                     if (instance, other) != (spare["def_name"], pin) and not (
                         instance in design["components"]
                         and cells.get(design["components"][instance]["master"], {"pins": {}})["pins"].get(other)
                         == "OUTPUT")]
            if loads:
                return True
    return False


def write_table(path, level, source, columns, lines, frame):
    with open(path, "w") as file:
        file.write("# Spare cells of %s, written by scripts/spare_map.py from %s\n" % (level, source))
        file.write("# Lower-left corners in um, %s\n" % frame)
        file.write("# used is read from the DEF's connections alone: an output that drives a load, or an input "
                   "other than a flop's clock off the group's tie nets\n")
        file.write("\t".join(columns) + "\n")
        for line in lines:
            file.write("\t".join(line) + "\n")


def table(columns, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(columns, *rows)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(name.ljust(width) for name, width in zip(columns, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-def", required=True, help="final DEF of the partition")
    parser.add_argument("--top-def", required=True, help="final DEF of the top")
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("--part-settings", default="flow/%s.tcl" % PART)
    parser.add_argument("--top-settings", default="flow/%s.tcl" % TOP)
    args = parser.parse_args()

    levels = {}
    for level, def_file, settings_file in ((PART, args.part_def, args.part_settings),
                                           (TOP, args.top_def, args.top_settings)):
        settings = read_settings(settings_file, level)
        missing = [name for name in SETTINGS if name not in settings]
        if missing:
            print("%s: %s lacks %s" % (level, settings_file, ", ".join(missing)))
            return 1
        cells, _ = read_lef(tcl_list(settings["lef_files"]))
        design = read_def(def_file)
        rows = spare_rows(design, cells)
        if not rows:
            print("%s: no spare cells in %s" % (level, def_file))
            return 1
        for spare in rows:
            spare["used"] = used(spare, design, cells, settings)
        levels[level] = (design, rows, settings, def_file)

    # The partition's own frame starts at its die's lower-left corner.
    part_design, part_spares, part_settings = levels[PART][:3]
    die_x0, die_y0, die_x1, die_y1 = part_design["die"]
    outline = (0.0, 0.0, die_x1 - die_x0, die_y1 - die_y0)
    instances = sorted((name.replace("\\", ""), component) for name, component
                       in levels[TOP][0]["components"].items() if component["master"] == PART)
    if not instances:
        print("%s: no instance of %s in %s" % (TOP, PART, args.top_def))
        return 1

    os.makedirs(args.output_dir, exist_ok=True)
    columns = ["instance", "cell", "x_um", "y_um", "orient", "tie_nets", "clock", "signal_nets", "used"]
    lines = []
    for spare in part_spares:
        x, y = spare["x"] - die_x0, spare["y"] - die_y0
        line = [spare["name"], spare["master"], "%.3f" % x, "%.3f" % y, spare["orient"]]
        line += net_fields(spare, part_settings) + ["yes" if spare["used"] else "no"]
        for _, component in instances:
            # Where the instance's outline lands, and where the cell lands within it
            origin = place_box(outline, component["orient"], 0.0, 0.0)
            cell = place_box((x, y, x + spare["size"][0], y + spare["size"][1]), component["orient"], 0.0, 0.0)
            line += ["%.3f" % (component["x"] + cell[0] - origin[0]), "%.3f" % (component["y"] + cell[1] - origin[1]),
                     compose(component["orient"], spare["orient"])]
        lines.append(line)
    write_table(os.path.join(args.output_dir, "%s_spares.tsv" % PART), PART, args.part_def,
                columns + ["%s_%s" % (name, field) for name, _ in instances for field in ("x_um", "y_um", "orient")],
                lines, "in the partition's own frame and then in the top's for each of %s in %s"
                % (", ".join(name for name, _ in instances), args.top_def))

    top_spares, top_settings = levels[TOP][1:3]
    write_table(os.path.join(args.output_dir, "%s_spares.tsv" % TOP), TOP, args.top_def, columns,
                [[spare["name"], spare["master"], "%.3f" % spare["x"], "%.3f" % spare["y"], spare["orient"]]
                 + net_fields(spare, top_settings) + ["yes" if spare["used"] else "no"] for spare in top_spares],
                "in the top's frame")

    # summary
    counts = {level: Counter(spare["master"] for spare in rows) for level, (_, rows, _, _) in levels.items()}
    in_use = {level: Counter(spare["master"] for spare in rows if spare["used"])
              for level, (_, rows, _, _) in levels.items()}
    kinds = sorted(set(counts[PART]) | set(counts[TOP]))
    groups = {level: len({spare_name(spare["name"])[0] for spare in rows}) for level, (_, rows, _, _) in levels.items()}
    text = ["Spare cell map", "==============", "",
            "Spare cells stand in groups on a regular lattice over each level's rows, for changes made in the "
            "metal layers alone. The inputs of a group are held by the group's own tie cells (%s), except the "
            "clock pin (%s) of each spare flop, which hangs on the %s clock tree. Every output is left open "
            "until a change uses the cell. The cells are listed one per line in %s_spares.tsv and %s_spares.tsv, "
            "with the tied pins under tie_nets, a flop's clock net under clock and any other net under "
            "signal_nets, and the partition's table also places each cell in the top's frame for each of the "
            "%d instances." % (
                part_settings["spare_tie"], part_settings["spare_clock_pin"], part_settings["spare_clock"],
                PART, TOP, len(instances)), "",
            "A cell counts as used where one of its outputs drives a load, or an input other than a flop's "
            "clock is off the group's tie nets. This is read from the connections in each level's DEF alone, "
            "so a cell that a change wired up but left without a load counts as left.", "",
            "Spare cells", "-----------", ""]
    text += table(["cell", PART + " used", PART + " left", TOP + " used", TOP + " left"],
                  [[kind] + [figure for level in (PART, TOP)
                             for figure in (in_use[level][kind], counts[level][kind] - in_use[level][kind])]
                   for kind in kinds] +
                  [["total"] + [figure for level in (PART, TOP)
                                for figure in (sum(in_use[level].values()),
                                               sum(counts[level].values()) - sum(in_use[level].values()))]])
    text += ["", "Groups", "------", ""]
    text += ["The lattice pitch is the one set for the level. Placement rounds it so that a whole number of "
             "steps spans the rows.", ""]
    text += table(["level", "groups", "pitch set (um)", "layout"],
                  [[level, groups[level], " x ".join(tcl_list(settings["spare_pitch"])), def_file]
                   for level, (_, _, settings, def_file) in levels.items()])
    with open(os.path.join(args.output_dir, "spare_map.rst"), "w") as file:
        file.write("\n".join(text) + "\n")
    print("spare map: %s %d cells in %d groups, %d used, %s %d cells in %d groups, %d used, %d instances of %s" % (
        PART, len(part_spares), groups[PART], sum(in_use[PART].values()), TOP, len(top_spares), groups[TOP],
        sum(in_use[TOP].values()), len(instances), PART))
    return 0


if __name__ == "__main__":
    sys.exit(main())
