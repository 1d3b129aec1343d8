#!/usr/bin/env python3
"""Checks a placed level's spare cell groups against its flow settings."""

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

from check_floorplan import read_def, tcl_dict, tcl_list

PREFIX = "sg13g2_"
SPARE_NAME = re.compile(r"^(spare_r(\d\d)c(\d\d))_(\w+?)_(\d+)$")
FILL = re.compile(r"^sg13g2_(fill|decap)_")
SCAN_PINS = {"SCD", "SCE"}
SCAN_NET = re.compile(r"scan|test_mode")
LISTED = 5
SETTINGS = ("lef_files", "antenna_cell", "spare_mix", "spare_tie", "spare_tie_fanout", "spare_pitch",
            "spare_max_distance", "spare_area_range")


def read_settings(path, level):
    """Variables of a flow settings file, each as its Tcl string."""
    script = ("if {[catch {source {%s}} message]} {puts stderr $message; exit 1}\n"
              "foreach name [info vars] {\n"
              "  if {![array exists $name]} {puts -nonewline \"$name\\x1f[set $name]\\x1e\"}\n"
              "}\n" % path)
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


def read_lef(paths):
    """Class, size and signal pin directions of every macro, and the site sizes."""
    cells, sites = {}, {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for site in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", site.group(2))
            if size:
                sites[site.group(1)] = (float(size.group(1)), float(size.group(2)))
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            body = macro.group(2)
            kind = re.search(r"^\s*CLASS\s+([^;]*?)\s*;", body, re.M)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if not size:
                raise ValueError("%s: macro %s has no SIZE" % (path, macro.group(1)))
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                if not use or use.group(1) not in ("POWER", "GROUND"):
                    pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            cells[macro.group(1)] = {"class": " ".join(kind.group(1).split()) if kind else "",
                                     "size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return cells, sites


def spare_name(name):
    """Group, lattice row and column, kind and index of a spare instance name, else None."""
    match = SPARE_NAME.match(name.replace("\\", ""))
    if not match:
        return None
    group, row, column, kind, index = match.groups()
    return group, int(row), int(column), kind, int(index)


class Report:
    def __init__(self):
        self.faults = {}

    def figure(self, text):
        print("SPARES " + text)

    def fault(self, kind, text):
        count = self.faults.get(kind, 0)
        self.faults[kind] = count + 1
        if count < LISTED:
            print("SPARES fault %s: %s" % (kind, text))

    def finish(self):
        for kind, count in self.faults.items():
            if count > LISTED:
                print("SPARES fault %s: %d more" % (kind, count - LISTED))
        if not self.faults:
            print("SPARES PASS")
            return 0
        print("SPARES FAIL: " + ", ".join("%s (%d)" % item for item in self.faults.items()))
        return 1


def box_centre(component, cell):
    width, height = cell["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def check_level(report, settings, cells, sites, design):
    mix = {master: int(count) for master, count in tcl_dict(settings["spare_mix"]).items()}
    tie_master = settings["spare_tie"]
    fanout = int(settings["spare_tie_fanout"])
    pitch = [float(value) for value in tcl_list(settings["spare_pitch"])]
    limit = float(settings["spare_max_distance"])
    low, high = (float(value) for value in tcl_list(settings["spare_area_range"]))
    diode = settings["antenna_cell"]
    components = design["components"]

    unknown = sorted({component["master"] for component in components.values()} - set(cells))
    if unknown:
        report.fault("unknown cells", "%s not in the LEFs" % ", ".join(unknown[:5]))
        return
    if any(site not in sites for *_, site in design["rows"]):
        report.fault("unknown sites", "rows on sites the LEFs lack")
        return

    # spare instances by group
    groups = defaultdict(list)
    spares = {}
    for name, component in components.items():
        if not name.replace("\\", "").startswith("spare_"):
            continue
        parsed = spare_name(name)
        if not parsed:
            report.fault("names", "%s is not named spare_rRRcCC_<cell>_<k>" % name)
            continue
        group, _, _, kind, index = parsed
        if component["master"] != PREFIX + kind:
            report.fault("names", "%s is a %s" % (name, component["master"]))
        if component["x"] is None:
            report.fault("unplaced", "%s is %s" % (name, component["status"]))
            continue
        groups[group].append(name)
        spares[name] = parsed

    if not spares:
        report.fault("no spare cells", "the DEF holds no instance named spare_rRRcCC_*")
    kinds = Counter(components[name]["master"] for name in spares)
    for master in sorted(set(mix) | set(kinds) | {tie_master}):
        report.figure("kind %-18s %6d%s" % (master, kinds.get(master, 0),
                                             " (tie cells)" if master == tie_master else ""))
    report.figure("groups %d on a lattice of %s x %s um" % (len(groups), *pitch))

    # group contents
    for group, names in sorted(groups.items()):
        found = Counter(components[name]["master"] for name in names if components[name]["master"] != tie_master)
        if found != Counter(mix):
            differ = ["%s %d of %d" % (master, found.get(master, 0), mix.get(master, 0))
                      for master in sorted(set(found) | set(mix)) if found.get(master, 0) != mix.get(master, 0)]
            report.fault("group mix", "%s has %s" % (group, ", ".join(differ)))
        if not any(components[name]["master"] == tie_master for name in names):
            report.fault("tie cells", "%s has no %s" % (group, tie_master))

    # connections of the spares
    pins_of = defaultdict(dict)
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in spares:
                pins_of[instance][pin] = net
            loads[net].append((instance, pin))

    # A spare flop's clock pin hangs on the clock port's net or, once the tree
    # is built, on a net that single-input cells lead back to that port.
    flops = settings["spare_flops"]
    clock = settings["spare_clock"]
    clock_pin = settings["spare_clock_pin"]
    drivers = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            master = components.get(instance, {}).get("master")
            if master and cells[master]["pins"].get(pin) == "OUTPUT":
                drivers[net] = instance

    def clocked_from(net):
        for _ in range(64):
            if ("PIN", clock) in design["nets"].get(net, []):
                return True
            instance = drivers.get(net)
            if instance is None:
                return False
            master = components[instance]["master"]
            inputs = [pin for pin, direction in cells[master]["pins"].items() if direction == "INPUT"]
            if len(inputs) != 1:
                return False
            net = pin_net.get((instance, inputs[0]))
            if net is None:
                return False
        return False

    tie_nets = {}
    for name, (group, _, _, kind, index) in spares.items():
        master = components[name]["master"]
        if master != tie_master:
            continue
        outputs = [pin for pin, direction in cells[master]["pins"].items() if direction == "OUTPUT"]
        nets = [pins_of[name].get(pin) for pin in outputs if pins_of[name].get(pin)]
        want = "%s_tie_%d" % (group, index)
        if not nets:
            report.fault("tie nets", "%s drives no net" % name)
            continue
        if nets != [want]:
            report.fault("tie nets", "%s drives %s, not %s" % (name, ", ".join(nets), want))
        for net in nets:
            tie_nets[net] = group
            others = [(instance, pin) for instance, pin in loads[net] if instance != name]
            strangers = [instance for instance, pin in others
                         if instance not in spares or spares[instance][0] != group]
            if strangers:
                report.fault("tie nets", "%s reaches %s outside %s" % (net, strangers[0], group))
            if not others or len(others) > fanout:
                report.fault("tie nets", "%s has %d loads (1 to %d)" % (net, len(others), fanout))

    for name, (group, *_) in sorted(spares.items()):
        master = components[name]["master"]
        if master == tie_master:
            continue
        pins = cells[master]["pins"]
        if SCAN_PINS & set(pins):
            report.fault("scan spares", "%s is a scan flop (%s)" % (name, master))
        for pin, net in sorted(pins_of[name].items()):
            if SCAN_NET.search(net):
                report.fault("scan spares", "%s %s is on %s" % (name, pin, net))
        for pin, direction in sorted(pins.items()):
            net = pins_of[name].get(pin)
            if fnmatch.fnmatchcase(master, flops) and pin == clock_pin:
                if not net:
                    report.fault("spare clocks", "%s %s has no net" % (name, pin))
                elif not clocked_from(net):
                    report.fault("spare clocks", "%s %s is on %s, not on the %s tree" % (name, pin, net, clock))
                continue
            if direction == "OUTPUT" and net:
                report.fault("driven outputs", "%s %s drives %s" % (name, pin, net))
            elif direction == "INPUT" and not net:
                report.fault("open inputs", "%s %s has no net" % (name, pin))
            elif direction == "INPUT" and tie_nets.get(net) != group:
                report.fault("foreign inputs", "%s %s is on %s, no tie net of %s" % (name, pin, net, group))

    # areas
    def area(component):
        width, height = cells[component["master"]]["size"]
        return width * height

    placed = {name: component for name, component in components.items() if component["x"] is not None
              and cells[component["master"]]["class"].startswith("CORE") and not FILL.match(component["master"])}
    spare_area = sum(area(components[name]) for name in spares)
    other_area = sum(area(component) for name, component in placed.items() if name not in spares)
    share = 100.0 * spare_area / other_area if other_area else 0.0
    report.figure("area %.2f um2 of spare and spare tie cells, %.3f%% of %.2f um2 of the other placed standard "
                  "cells (fill and decap left out, diodes and logic ties counted), range %s-%s%%"
                  % (spare_area, share, other_area, low, high))
    if not low <= share <= high:
        report.fault("spare area", "%.3f%% outside %s-%s%%" % (share, low, high))

    # distance to the nearest group
    centres = {}
    for group, names in groups.items():
        points = [box_centre(components[name], cells[components[name]["master"]]) for name in names]
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    logic = [name for name, component in placed.items() if name not in spares and component["master"] != diode]
    worst = (0.0, None, None)
    lattice = sorted(centres.items())
    for name in logic if lattice else []:
        x, y = box_centre(components[name], cells[components[name]["master"]])
        nearest = min(lattice, key=lambda item: (item[1][0] - x) ** 2 + (item[1][1] - y) ** 2)
        distance = math.hypot(nearest[1][0] - x, nearest[1][1] - y)
        if distance > worst[0]:
            worst = (distance, name, nearest[0])
    if not lattice:
        report.figure("distance not measured, no spare groups")
    else:
        distance, name, group = worst
        report.figure("distance %.2f um from %s (%s) to %s, the largest over %d logic cells, limit %.1f um"
                      % (distance, name, components[name]["master"] if name else "-", group, len(logic), limit))
        if distance > limit:
            report.fault("distance", "%s is %.2f um from the nearest group %s, over %.1f um"
                         % (name, distance, group, limit))

    # utilization
    # A row's width is its site count times the step, so a column of single
    # sites (step 0) is counted as one site wide.
    row_area = 0.0
    for _, _, width, rows, site in design["rows"]:
        site_width, site_height = sites[site]
        row_area += max(width, site_width) * rows * site_height
    if not row_area:
        report.fault("rows", "the DEF has no rows")
        return
    report.figure("utilization %.2f%% with the spares, %.2f%% without, of %.2f um2 of rows (placed standard "
                  "cells but fill and decap)" % (100.0 * (spare_area + other_area) / row_area,
                                                 100.0 * other_area / row_area, row_area))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["hist_part", "hist_top"])
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--settings", help="settings file read in place of flow/LEVEL.tcl")
    args = parser.parse_args()
    report = Report()

    settings_path = args.settings or "flow/%s.tcl" % args.level
    report.figure("level %s, settings %s, DEF %s" % (args.level, settings_path, args.def_file))
    step = "settings " + settings_path
    try:
        settings = read_settings(settings_path, args.level)
        missing = [name for name in SETTINGS if name not in settings]
        if missing:
            report.fault("settings", "%s lacks %s" % (settings_path, ", ".join(missing)))
            return report.finish()
        step = "LEF files"
        cells, sites = read_lef(tcl_list(settings["lef_files"]))
        step = "DEF " + args.def_file
        design = read_def(args.def_file)
        step = "settings " + settings_path
        check_level(report, settings, cells, sites, design)
    except subprocess.CalledProcessError as error:
        report.fault("unreadable", "%s: %s" % (step, " ".join(error.stderr.split()[:20])))
    except (OSError, ValueError, AttributeError, IndexError, KeyError, TypeError) as error:
        report.fault("unreadable", "%s: %s %s" % (step, type(error).__name__, error))
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
