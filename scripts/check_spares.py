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


def output_pins(design, cells, net, source):
    """Output pins of cells on a net, but source."""
    components = design["components"]
    return [(instance, pin) for instance, pin in design["nets"].get(net, []) if (instance, pin) != source
            and instance in components
            and cells.get(components[instance]["master"], {"pins": {}})["pins"].get(pin) == "OUTPUT"]


def net_loads(design, cells, net, source):
    """Connections on a net, but source and the outputs of cells."""
    drivers = output_pins(design, cells, net, source)
    return [(instance, pin) for instance, pin in design["nets"].get(net, [])
            if (instance, pin) != source and (instance, pin) not in drivers]


def in_use(name, group, master, pins, design, cells, settings):
    """Whether a change uses the spare: an output drives a load, or an input other than a
    flop's clock has left the group's tie nets. spare_map.py reads the DEF the same way."""
    directions = cells[master]["pins"]
    flop = fnmatch.fnmatchcase(master, settings["spare_flops"])
    tie = re.compile(r"%s_tie_\d+" % re.escape(group))
    for pin, net in pins.items():
        if tie.fullmatch(net):
            continue
        if directions.get(pin) == "INPUT" and not (flop and pin == settings["spare_clock_pin"]):
            return True
        if directions.get(pin) == "OUTPUT" and net_loads(design, cells, net, (name, pin)):
            return True
    return False


def check_places(report, design, start, start_path):
    """Spares of the DEF against those of the start DEF, which a metal-only change keeps in place."""
    def where(component):
        if component["x"] is None:
            return component["status"]
        return "(%.3f, %.3f) %s" % (component["x"], component["y"], component["orient"])

    before = {name: component for name, component in start["components"].items() if spare_name(name)}
    after = {name: component for name, component in design["components"].items() if spare_name(name)}
    for name in sorted(set(before) - set(after)):
        report.fault("spare places", "%s of %s is missing" % (name, start_path))
    for name in sorted(set(after) - set(before)):
        report.fault("spare places", "%s is not in %s" % (name, start_path))
    kept = 0
    for name in sorted(set(before) & set(after)):
        if where(before[name]) != where(after[name]):
            report.fault("spare places", "%s is at %s, was at %s" % (name, where(after[name]), where(before[name])))
        else:
            kept += 1
    report.figure("places %d of %d spares as in %s" % (kept, len(before), start_path))


def check_level(report, settings, cells, sites, design, start=None, start_path=None):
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
    if start is not None:
        check_places(report, design, start, start_path)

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

    # spares that a change has used
    used = {name for name, (group, *_) in spares.items()
            if in_use(name, group, components[name]["master"], pins_of[name], design, cells, settings)}
    left = {name: parsed for name, parsed in spares.items() if name not in used}
    kinds = Counter(components[name]["master"] for name in spares)
    kinds_left = Counter(components[name]["master"] for name in left)
    for master in sorted(set(mix) | set(kinds) | {tie_master}):
        report.figure("kind %-18s %6d placed %6d left%s" % (master, kinds.get(master, 0), kinds_left.get(master, 0),
                                                           " (tie cells)" if master == tie_master else ""))
    kinds_used = Counter(components[name]["master"] for name in used)
    report.figure("used %d of %d spare cells" % (len(used), len(spares)))
    for master, count in sorted(kinds_used.items()):
        report.figure("used %-18s %6d: %s" % (master, count, ", ".join(
            sorted(name for name in used if components[name]["master"] == master))))
    groups_used = {spares[name][0] for name in used}
    groups_left = {group for group, names in groups.items()
                   if any(name in left and components[name]["master"] != tie_master for name in names)}
    report.figure("groups %d on a lattice of %s x %s um, %d with spare cells left"
                  % (len(groups), *pitch, len(groups_left)))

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
        if master != tie_master or name in used:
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
            # The change may have taken every load off a tie net, and the tie cell stays.
            if not others and group in groups_used:
                report.figure("tie net %s has no loads left, %s has used spares" % (net, group))
            elif not others or len(others) > fanout:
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
        tied, wired = [], []
        for pin, direction in sorted(pins.items()):
            net = pins_of[name].get(pin)
            if fnmatch.fnmatchcase(master, flops) and pin == clock_pin:
                if not net:
                    report.fault("spare clocks", "%s %s has no net" % (name, pin))
                elif not clocked_from(net):
                    report.fault("spare clocks", "%s %s is on %s, not on the %s tree" % (name, pin, net, clock))
                continue
            if name in used:
                if direction == "INPUT" and not net:
                    report.fault("open inputs", "%s %s has no net" % (name, pin))
                elif direction == "INPUT":
                    (tied if tie_nets.get(net) == group else wired).append("%s on %s" % (pin, net))
                elif direction == "OUTPUT" and net:
                    for other, other_pin in output_pins(design, cells, net, (name, pin)):
                        report.fault("contention", "%s %s drives %s together with %s %s"
                                     % (name, pin, net, other, other_pin))
                continue
            if direction == "OUTPUT" and net:
                report.fault("driven outputs", "%s %s drives %s" % (name, pin, net))
            elif direction == "INPUT" and not net:
                report.fault("open inputs", "%s %s has no net" % (name, pin))
            elif direction == "INPUT" and tie_nets.get(net) != group:
                report.fault("foreign inputs", "%s %s is on %s, no tie net of %s" % (name, pin, net, group))
        # A used cell whose inputs are partly tied was left half wired.
        if tied and wired:
            report.fault("half-freed spares", "%s is used with inputs on its tie nets (%s) and on signal nets (%s)"
                         % (name, ", ".join(tied), ", ".join(wired)))

    # areas
    def area(component):
        width, height = cells[component["master"]]["size"]
        return width * height

    placed = {name: component for name, component in components.items() if component["x"] is not None
              and cells[component["master"]]["class"].startswith("CORE") and not FILL.match(component["master"])}
    spare_area = sum(area(components[name]) for name in spares)
    other_area = sum(area(component) for name, component in placed.items() if name not in spares)
    share = 100.0 * spare_area / other_area if other_area else 0.0
    report.figure("area %.2f um2 of spare and spare tie cells placed, %.3f%% of %.2f um2 of the other placed "
                  "standard cells (fill and decap left out, diodes and logic ties counted)"
                  % (spare_area, share, other_area))

    # Used spares are logic now, so the share left is over the logic they joined.
    left_area = sum(area(components[name]) for name in left)
    logic_area = other_area + spare_area - left_area
    share_left = 100.0 * left_area / logic_area if logic_area else 0.0
    report.figure("area %.2f um2 of spare and spare tie cells left, %.3f%% of %.2f um2 of the other placed "
                  "standard cells with the used spares, range %s-%s%% (judged on the cells left)"
                  % (left_area, share_left, logic_area, low, high))
    if not low <= share_left <= high:
        report.fault("spare area", "%.3f%% of spare cells left, outside %s-%s%%" % (share_left, low, high))

    # distance to the nearest group
    centres = {}
    for group in groups_left:
        points = [box_centre(components[name], cells[components[name]["master"]]) for name in groups[group]
                  if name in left]
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    logic = [name for name, component in placed.items() if name not in left and component["master"] != diode]
    worst = (0.0, None, None)
    lattice = sorted(centres.items())
    for name in logic if lattice else []:
        x, y = box_centre(components[name], cells[components[name]["master"]])
        nearest = min(lattice, key=lambda item: (item[1][0] - x) ** 2 + (item[1][1] - y) ** 2)
        distance = math.hypot(nearest[1][0] - x, nearest[1][1] - y)
        if distance > worst[0]:
            worst = (distance, name, nearest[0])
    if not lattice and spares:
        report.fault("distance", "no group has spare cells left")
    elif not lattice:
        report.figure("distance not measured, no spare groups")
    else:
        distance, name, group = worst
        report.figure("distance %.2f um from %s (%s) to %s, the largest over %d logic cells, limit %.1f um "
                      "(judged on the groups' cells left)"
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
    report.figure("utilization %.2f%% with the spares, %.2f%% without the spares left, of %.2f um2 of rows "
                  "(placed standard cells but fill and decap)" % (100.0 * (spare_area + other_area) / row_area,
                                                                  100.0 * logic_area / row_area, row_area))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["hist_part", "hist_top"])
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--settings", help="settings file read in place of flow/LEVEL.tcl")
    parser.add_argument("--start", help="DEF before a metal-only change, whose spare places must be kept")
    args = parser.parse_args()
    report = Report()

    settings_path = args.settings or "flow/%s.tcl" % args.level
    report.figure("level %s, settings %s, DEF %s%s" % (args.level, settings_path, args.def_file,
                                                      ", start DEF " + args.start if args.start else ""))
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
        start = None
        if args.start:
            step = "start DEF " + args.start
            start = read_def(args.start)
        step = "settings " + settings_path
        check_level(report, settings, cells, sites, design, start, args.start)
    except subprocess.CalledProcessError as error:
        report.fault("unreadable", "%s: %s" % (step, " ".join(error.stderr.split()[:20])))
    except (OSError, ValueError, AttributeError, IndexError, KeyError, TypeError) as error:
        report.fault("unreadable", "%s: %s %s" % (step, type(error).__name__, error))
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
