#!/usr/bin/env python3
"""Checks that the hand-off set is complete and that its files agree."""

import argparse
import fnmatch
import hashlib
import os
import re
import subprocess
import sys
from collections import Counter

import klayout.db as kdb

from check_floorplan import tcl_list
from check_spares import read_lef as read_cell_lefs
from check_spares import read_settings

TOP = "hist_top"
PART = "hist_part"
CORNERS = ("slow", "typ", "fast")
SPEF_CORNERS = ("slow", "fast")
BOUNDARY_LAYER = (189, 4)

# Mode: core clock period (ns), test_mode, scan_en, BIST enable held
MODES = {
    "func": (7.8125, 0, 0, False),
    "shift": (20.0, 1, 1, False),
    "capture": (7.8125, 1, 0, False),
    "mbist": (7.8125, 0, 0, True),
    "tap": (7.8125, 0, 0, False),
}
CLOCK_PORTS = {"core_clk": "core_clk", "pclk": "apb_pclk", "tck": "tap_tck"}

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
SPARE_NAME = re.compile(r"^(spare_r\d\dc\d\d)_(\w+?)_\d+$")
SPARE_COLUMNS = ["instance", "cell", "x_um", "y_um", "orient", "tie_nets", "clock", "signal_nets", "used"]
MASK_COLUMNS = ["kind", "layer", "gds", "before_shapes", "after_shapes", "changed", "differing_polygons",
                "differing_area_um2"]
METAL_MASKS = "Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3"
SPARE_SETTINGS = ("lef_files", "spare_flops", "spare_clock", "spare_clock_pin")
NOT_CELLS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
CELL_PREFIX = "sg13g2_"
LISTED = 5


def expected_files():
    files = ["%s.gds" % TOP, "%s.gds" % PART, "%s.lef" % TOP, "%s.lef" % PART, "%s.v" % TOP, "%s.v" % PART,
             "chain_map.rst", "%s_scan_order.tsv" % TOP, "%s_spares.tsv" % TOP, "%s_spares.tsv" % PART,
             "spare_map.rst", "mask_changes.tsv"]
    files += ["%s_%s.lib" % (TOP, corner) for corner in CORNERS]
    files += ["%s_%s.sdc" % (TOP, mode) for mode in MODES]
    files += ["%s_%s.spef" % (level, corner) for level in (TOP, PART) for corner in SPEF_CORNERS]
    return sorted(files)


class Report:
    def __init__(self):
        self.faults = []

    def fault(self, text):
        self.faults.append(text)
        print("FAULT " + text)


def read(path):
    with open(path, errors="replace") as file:
        return file.read()


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


# Views

def read_lef(path):
    """Macro name, size and pins ({name: (direction, use)}) of the first macro."""
    text = read(path)
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S)
    if not macro:
        raise ValueError("%s: no MACRO" % path)
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        pins[pin.group(1)] = (direction.group(1).lower() if direction else None,
                              use.group(1).upper() if use else "SIGNAL")
    if not size:
        raise ValueError("%s: no SIZE" % path)
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


def read_liberty(path):
    """Cell name, signal pins ({name: direction}) and pg pins of the one cell."""
    text = read(path)
    cell = re.search(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    if not cell:
        raise ValueError("%s: no cell" % path)
    pins, pg_pins = {}, set()
    for pin in re.finditer(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text[cell.end():], re.M):
        pins[pin.group(1)] = pin.group(2)
    for pin in re.finditer(r'^\s*pg_pin\s*\(\s*"?([^")\s]+)"?\s*\)', text[cell.end():], re.M):
        pg_pins.add(pin.group(1))
    return cell.group(1), pins, pg_pins


def verilog_modules(path):
    """{module: (ports {bit: direction}, instances [(master, name, {pin base names})])}"""
    text = read(path)
    modules = {}
    for module in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        ports = {}
        body = module.group(3)
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            msb = int(declaration.group(2)) if declaration.group(2) else None
            lsb = int(declaration.group(3)) if declaration.group(3) else None
            for name in declaration.group(4).split(","):
                for bit in bits(name.strip().lstrip("\\"), msb, lsb):
                    ports[bit] = declaration.group(1)
        instances = []
        for instance in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", body, re.M | re.S):
            if instance.group(1) in ("input", "output", "inout", "wire", "assign"):
                continue
            pins = set(re.findall(r"\.(\w+)\s*\(", instance.group(3)))
            instances.append((instance.group(1), instance.group(2).lstrip("\\"), pins))
        modules[module.group(1)] = (ports, instances)
    return modules


def compare_pins(report, level, first_name, first, second_name, second):
    missing = sorted(set(first) - set(second))
    extra = sorted(set(second) - set(first))
    for name in missing[:5]:
        report.fault("%s: pin %s of the %s is not in the %s" % (level, name, first_name, second_name))
    for name in extra[:5]:
        report.fault("%s: pin %s of the %s is not in the %s" % (level, name, second_name, first_name))
    if len(missing) + len(extra) > 10:
        report.fault("%s: %d pins differ between the %s and the %s" % (level, len(missing) + len(extra),
                                                                     first_name, second_name))
    for name in sorted(set(first) & set(second)):
        if first[name] != second[name]:
            report.fault("%s: pin %s is %s in the %s but %s in the %s" % (level, name, first[name], first_name,
                                                                          second[name], second_name))
            break


def check_views(report, folder):
    """Names, pins and directions of each level across LEF, Liberty and netlist."""
    netlists = {level: verilog_modules(os.path.join(folder, level + ".v")) for level in (TOP, PART)}
    lefs = {}
    for level in (TOP, PART):
        macro, size, pins = read_lef(os.path.join(folder, level + ".lef"))
        if macro != level:
            report.fault("%s.lef: macro is %s" % (level, macro))
        if level not in netlists[level]:
            report.fault("%s.v: no module %s" % (level, level))
            continue
        ports = netlists[level][level][0]
        lef_signals = {name: direction for name, (direction, use) in pins.items() if use in ("SIGNAL", "CLOCK")}
        compare_pins(report, level, "LEF", lef_signals, "netlist", ports)
        lefs[level] = (size, pins)
        print("%s: LEF %s x %s um, %d signal pins, netlist %d ports" % (level, size[0], size[1], len(lef_signals),
                                                                     len(ports)))

    # Top timing views
    if TOP in lefs and TOP in netlists[TOP]:
        ports = netlists[TOP][TOP][0]
        supplies = {name for name, (direction, use) in lefs[TOP][1].items() if use in ("POWER", "GROUND")}
        for corner in CORNERS:
            name = "%s_%s.lib" % (TOP, corner)
            cell, pins, pg_pins = read_liberty(os.path.join(folder, name))
            if cell != TOP:
                report.fault("%s: cell is %s" % (name, cell))
            compare_pins(report, TOP, "netlist", ports, name, pins)
            if pg_pins != supplies:
                report.fault("%s: supply pins %s, LEF has %s" % (name, sorted(pg_pins), sorted(supplies)))
        print("%s: Liberty at %s agrees with the netlist" % (TOP, ", ".join(CORNERS)))

    # Partition instances in the top's netlist
    if TOP in netlists[TOP] and PART in netlists[PART]:
        part_ports = {re.sub(r"\[\d+\]$", "", name) for name in netlists[PART][PART][0]}
        instances = [instance for instance in netlists[TOP][TOP][1] if instance[0] == PART]
        for master, name, pins in instances:
            if pins != part_ports:
                report.fault("%s.v: %s connects %s, the partition has %s" % (
                    TOP, name, ", ".join(sorted(pins ^ part_ports)[:5]), "these differ"))
        print("%s: %d instances of %s" % (TOP, len(instances), PART))
    return netlists, lefs


def check_layout(report, folder, netlists, lefs):
    """Die size against the LEF, and the partitions and macros merged in."""
    masters = set()
    for level in (TOP, PART):
        if level in netlists[level]:
            masters |= {instance[0] for instance in netlists[level][level][1] if instance[0].startswith("RM_")}
    for level in (TOP, PART):
        layout = kdb.Layout()
        layout.read(os.path.join(folder, level + ".gds"))
        cell = layout.cell(level)
        if cell is None:
            report.fault("%s.gds: no cell %s" % (level, level))
            continue
        layer = layout.find_layer(*BOUNDARY_LAYER)
        box = cell.dbbox_per_layer(layer) if layer is not None else kdb.DBox()
        if level in lefs:
            width, height = lefs[level][0]
            if box.empty() or abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 \
                    or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
                report.fault("%s.gds: boundary %s, LEF size %s x %s" % (level, box, width, height))
        if cell.dbbox() != box:
            report.fault("%s.gds: shapes reach beyond the boundary (%s)" % (level, cell.dbbox()))
        print("%s.gds: boundary %.2f x %.2f um" % (level, box.width(), box.height()))
        if level != TOP:
            continue

        # The merged top holds the partition's layout and every macro's.
        part = layout.cell(PART)
        placed = sum(1 for instance in cell.each_inst() if instance.cell.name == PART)
        wanted = sum(1 for instance in netlists[TOP][TOP][1] if instance[0] == PART) if TOP in netlists[TOP] else 0
        if part is None or part.is_empty() or placed != wanted:
            report.fault("%s.gds: %d placements of a filled %s, the netlist has %d" % (level, placed, PART, wanted))
        elif PART in lefs:
            width, height = lefs[PART][0]
            if abs(part.dbbox().width() - width) > 1e-3 or abs(part.dbbox().height() - height) > 1e-3:
                report.fault("%s.gds: %s is %s, its LEF %s x %s" % (level, PART, part.dbbox(), width, height))
        for master in sorted(masters):
            macro = layout.cell(master)
            if macro is None or macro.is_empty() or macro.child_cells() + sum(
                    macro.shapes(index).size() for index in layout.layer_indexes()) == 0:
                report.fault("%s.gds: macro %s is missing or empty" % (level, master))
        print("%s.gds: %d of %s and %d macro masters merged in" % (level, placed, PART, len(masters)))


def check_modes(report, folder, netlists):
    """Each mode's constraints: the clocks, the test pins and only real ports."""
    ports = netlists[TOP][TOP][0] if TOP in netlists[TOP] else {}
    names = set(ports) | {re.sub(r"\[\d+\]$", "", name) for name in ports}
    for mode, (core_period, test_mode, scan_en, bist) in MODES.items():
        name = "%s_%s.sdc" % (TOP, mode)
        text = read(os.path.join(folder, name)).replace("\\\n", " ")
        clocks = {match.group(1): (float(match.group(2)), match.group(3))
                  for match in re.finditer(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+"
                                           r"\[get_ports\s+\{?([^}\]\s]+)\}?\]", text)}
        for clock, port in CLOCK_PORTS.items():
            if clock not in clocks or clocks[clock][1] != port:
                report.fault("%s: no clock %s on %s" % (name, clock, port))
        if "core_clk" in clocks and abs(clocks["core_clk"][0] - core_period) > 1e-4:
            report.fault("%s: core_clk period %s, the mode has %s" % (name, clocks["core_clk"][0], core_period))
        for port, value in (("test_mode", test_mode), ("scan_en", scan_en)):
            if not re.search(r"set_case_analysis\s+%d\s+\[get_ports\s+\{?%s\}?\]" % (value, port), text):
                report.fault("%s: %s is not held at %d" % (name, port, value))
        if bist != bool(re.search(r"set_case_analysis\s+1\s+\[get_pins\s+\{?\S*/(A_BIST_EN|bist_en)\}?\]", text)):
            report.fault("%s: BIST enable %s" % (name, "not held" if bist else "held outside mbist"))
        for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+)\]", text):
            for port in group.strip("{}").split():
                if port not in names and not ("*" in port and any(re.fullmatch(
                        re.escape(port).replace(r"\*", ".*"), known) for known in names)):
                    report.fault("%s: port %s is not in the netlist" % (name, port))
                    break
    print("modes: %s" % ", ".join(MODES))


def check_parasitics(report, folder):
    for level in (TOP, PART):
        for corner in SPEF_CORNERS:
            name = "%s_%s.spef" % (level, corner)
            with open(os.path.join(folder, name), errors="replace") as file:
                head = file.read(4096)
            design = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
            if not design or design.group(1) != level:
                report.fault("%s: design is %s" % (name, design.group(1) if design else "not given"))
    print("parasitics: %s at %s" % (" and ".join((TOP, PART)), " and ".join(SPEF_CORNERS)))


def rst_rows(text, heading):
    """Rows of the first simple table after a heading, split at the rule's gaps."""
    lines = text.split("\n")
    start = next(index for index, line in enumerate(lines) if line.strip() == heading)
    rules = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)*", lines[index].strip())][:3]
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        cells = [line[begin:(spans[number + 1][0] if number + 1 < len(spans) else len(line))].strip()
                 for number, (begin, _) in enumerate(spans)]
        rows.append(cells)
    return rows


def check_chains(report, folder, netlists):
    """The map's chains against the cell order and the netlists."""
    if TOP not in netlists[TOP] or PART not in netlists[PART]:
        return
    rows = rst_rows(read(os.path.join(folder, "chain_map.rst")), "Chains")
    ports = netlists[TOP][TOP][0]
    chain_count = sum(1 for name in ports if name.startswith("scan_in["))
    if len(rows) != chain_count:
        report.fault("chain_map.rst: %d chains, the netlist has %d scan inputs" % (len(rows), chain_count))
    lengths = {}
    for row in rows:
        chain = int(re.search(r"\[(\d+)\]", row[0]).group(1))
        if row[0] not in ports or row[4] not in ports or row[4] != "scan_out[%d]" % chain:
            report.fault("chain_map.rst: chain from %s to %s" % (row[0], row[4]))
        lengths[chain] = int(row[3])

    top_cells = {instance[1]: instance[0] for instance in netlists[TOP][TOP][1]}
    part_cells = {instance[1]: instance[0] for instance in netlists[PART][PART][1]}
    parts = {name for name, master in top_cells.items() if master == PART}
    counted = {}
    with open(os.path.join(folder, "%s_scan_order.tsv" % TOP)) as file:
        header = file.readline().rstrip("\n").split("\t")
        for line in file:
            entry = dict(zip(header, line.rstrip("\n").split("\t")))
            if entry.get("level") != TOP:
                continue
            chain = int(entry["chain"])
            prefix, _, local = entry["instance"].partition("/")
            master = part_cells.get(local) if prefix in parts else top_cells.get(entry["instance"])
            if master != entry["cell"]:
                report.fault("%s_scan_order.tsv: %s is %s in the netlist, %s in the order" % (
                    TOP, entry["instance"], master or "missing", entry["cell"]))
                break
            if entry["position"] != "-":
                counted[chain] = counted.get(chain, 0) + 1
                if int(entry["position"]) != counted[chain]:
                    report.fault("%s_scan_order.tsv: chain %d skips to position %s" % (TOP, chain, entry["position"]))
                    break
    for chain, length in sorted(lengths.items()):
        if counted.get(chain) != length:
            report.fault("chain %d: length %d in the map, %s flops in the order" % (chain, length, counted.get(chain)))

    # Every scan flop of the netlists sits on exactly one chain.
    flops = len(parts) * sum(1 for master in part_cells.values() if SCAN_FLOP.match(master)) \
        + sum(1 for master in top_cells.values() if SCAN_FLOP.match(master))
    if flops != sum(counted.values()):
        report.fault("chains hold %d flops, the netlists %d scan flops" % (sum(counted.values()), flops))
    print("chains: %d, %d flops, %d to %d a chain" % (len(lengths), sum(counted.values()),
                                                     min(lengths.values(), default=0),
                                                     max(lengths.values(), default=0)))


# Spare cells

def netlist_cells(path):
    """{instance: (cell, {pin: net})} of every cell of a netlist, open pins left out."""
    cells = {}
    pattern = r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s+|[A-Za-z_]\w*\s*)\((.*?)\);"
    for instance in re.finditer(pattern, read(path), re.M | re.S):
        if instance.group(1) in NOT_CELLS:
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3))
                if net.strip()}
        cells[instance.group(2).strip().lstrip("\\")] = (instance.group(1), pins)
    return cells


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def pin_pairs(field):
    """{pin: net} of a PIN=NET,... field, "-" for none; None where a pair is malformed."""
    if field == "-":
        return {}
    pairs = [pair.partition("=") for pair in field.split(",")]
    if any(not pin or not sign or not net for pin, sign, net in pairs) or len({pin for pin, _, _ in pairs}) < len(pairs):
        return None
    return {pin: net for pin, _, net in pairs}


def clock_tracer(cells, library, clock, ports):
    """A test of whether a net leads back to the clock port through single-input cells of the netlist."""
    drivers = {}
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            if master in library and library[master]["pins"].get(pin) == "OUTPUT":
                drivers[net] = instance

    def leads_back(net):
        seen = set()
        while net not in seen:
            if net == clock:
                return ports.get(clock) == "input"
            seen.add(net)
            instance = drivers.get(net)
            if instance is None:
                return False
            master, pins = cells[instance]
            inputs = [pin for pin, direction in library[master]["pins"].items() if direction == "INPUT"]
            if len(inputs) != 1 or inputs[0] not in pins:
                return False
            net = pins[inputs[0]]
        return False

    return leads_back


def level_library(report, path, level, folder):
    """The level's flow settings and the cells of its LEFs, or None where they can't be read.
    A LEF that the set carries, such as the partition's abstract, is read from the set."""
    try:
        settings = read_settings(path, level)
        missing = [name for name in SPARE_SETTINGS if name not in settings]
        if missing:
            report.fault("%s: settings %s lack %s" % (level, path, ", ".join(missing)))
            return None
        lefs = [os.path.join(folder, os.path.basename(lef))
                if os.path.isfile(os.path.join(folder, os.path.basename(lef))) else lef
                for lef in tcl_list(settings["lef_files"])]
        cells, _ = read_cell_lefs(lefs)
    except subprocess.CalledProcessError as error:
        report.fault("%s: settings %s unreadable: %s" % (level, path, " ".join(error.stderr.split()[:20])))
        return None
    except OSError as error:
        report.fault("%s: cell LEFs of %s unreadable: %s" % (level, path, error))
        return None
    return settings, cells


def check_spare_table(report, folder, level, netlists, lefs, library):
    """One level's spare map: its header, its columns and its rows against the netlists."""
    name = "%s_spares.tsv" % level
    lines = read(os.path.join(folder, name)).splitlines()
    comments = [line for line in lines if line.startswith("#")]
    rows = [line.split("\t") for line in lines if line and not line.startswith("#")]
    if not comments or "spare_map.py" not in comments[0] or not lines[0].startswith("#"):
        report.fault("%s: no header naming the script that wrote it" % name)
    if not rows:
        report.fault("%s: no columns" % name)
        return None

    # Partition cells are placed once more for each instance in the top.
    instances = []
    if level == PART and TOP in netlists[TOP]:
        instances = sorted(instance[1] for instance in netlists[TOP][TOP][1] if instance[0] == PART)
    columns = SPARE_COLUMNS + ["%s_%s" % (instance, field) for instance in instances
                               for field in ("x_um", "y_um", "orient")]
    if "used" not in rows[0]:
        report.fault("%s: no column used" % name)
        return None
    if rows[0] != columns:
        report.fault("%s: columns %s, want %s" % (name, " ".join(rows[0]), " ".join(columns)))
        return None

    settings, cells = library
    flops, clock, clock_pin = settings["spare_flops"], settings["spare_clock"], settings["spare_clock_pin"]
    netlist = netlist_cells(os.path.join(folder, level + ".v"))
    ports = netlists[level][level][0] if level in netlists[level] else {}
    if ports.get(clock) != "input":
        report.fault("%s.v: no input port %s for the spare flops' clock" % (level, clock))
    leads_back = clock_tracer(netlist, cells, clock, ports)

    # Loads of each net, an output port counted as one
    loads = Counter(net for master, pins in netlist.values() for pin, net in pins.items()
                    if cells.get(master, {"pins": {}})["pins"].get(pin) != "OUTPUT")
    loads.update(port for port, direction in ports.items() if direction == "output")

    frames = [(level, 2)] + [(TOP, len(SPARE_COLUMNS) + 3 * index) for index in range(len(instances))]
    found = {}
    in_use = Counter()
    faults = []
    for row in rows[1:]:
        entry = dict(zip(columns, row))
        instance = entry["instance"]
        match = SPARE_NAME.match(instance)
        if len(row) != len(columns):
            faults.append("%s has %d fields, want %d" % (instance, len(row), len(columns)))
            continue
        if not match or entry["cell"] != CELL_PREFIX + match.group(2):
            faults.append("%s is not a spare name for a %s" % (instance, entry["cell"]))
            continue
        found[instance] = entry["cell"]
        for frame, first in frames:
            x, y, orient = number(row[first]), number(row[first + 1]), row[first + 2]
            width, height = lefs[frame][0] if frame in lefs else (float("inf"), float("inf"))
            if x is None or y is None or not (0 <= x <= width and 0 <= y <= height) or orient not in ORIENTS:
                faults.append("%s at %s %s %s is no place in %s" % (instance, *row[first:first + 3], frame))

        # Tie, clock and signal columns
        ties, clocked, signals = (pin_pairs(entry[column]) for column in ("tie_nets", "clock", "signal_nets"))
        flop = fnmatch.fnmatchcase(entry["cell"], flops)
        if ties is None or clocked is None or signals is None:
            faults.append("%s has tie nets %s, clock %s and signal nets %s, not PIN=NET pairs" % (
                instance, entry["tie_nets"], entry["clock"], entry["signal_nets"]))
            continue
        if entry["used"] not in ("yes", "no"):
            faults.append("%s has used %s, not yes or no" % (instance, entry["used"]))
            continue
        if flop and set(clocked) != {clock_pin}:
            faults.append("%s has clock %s, want %s=<net>" % (instance, entry["clock"], clock_pin))
        elif not flop and clocked:
            faults.append("%s is no spare flop but has clock %s" % (instance, entry["clock"]))
        tie_net = re.compile(r"%s_tie_\d+" % match.group(1))
        strays = [net for net in ties.values() if not tie_net.fullmatch(net)]
        twice = (set(ties) & set(clocked)) | (set(ties) & set(signals)) | (set(clocked) & set(signals))
        if not ties and not signals:
            faults.append("%s has no tie nets" % instance)
        elif twice:
            faults.append("%s lists %s under two columns" % (instance, sorted(twice)[0]))
        elif strays:
            faults.append("%s is on %s, no tie net of %s" % (instance, strays[0], match.group(1)))

        # Against the netlist
        cell, pins = netlist.get(instance, (None, {}))
        if cell is None:
            faults.append("%s is not in %s.v" % (instance, level))
            continue
        if cell != entry["cell"]:
            faults.append("%s is a %s in the netlist" % (instance, cell))
            continue
        if cell not in cells:
            faults.append("%s is not in the cell LEFs" % cell)
            continue
        mapped = {**ties, **clocked, **signals}
        for pin in sorted(set(pins) | set(mapped)):
            if pins.get(pin) != mapped.get(pin):
                faults.append("%s %s is on %s in the netlist and on %s in the map"
                              % (instance, pin, pins.get(pin, "nothing"), mapped.get(pin, "nothing")))
        for pin, direction in sorted(cells[cell]["pins"].items()):
            if direction == "INPUT" and pin not in pins:
                faults.append("%s %s is open in the netlist" % (instance, pin))
        if flop and pins.get(clock_pin) and not leads_back(pins[clock_pin]):
            faults.append("%s %s is on %s, which does not lead back to %s through single-input cells"
                          % (instance, clock_pin, pins[clock_pin], clock))

        # Use, as the netlist shows it
        directions = cells[cell]["pins"]
        wired = any(not tie_net.fullmatch(net) and (
            (directions.get(pin) == "INPUT" and not (flop and pin == clock_pin))
            or (directions.get(pin) == "OUTPUT" and loads[net] > 0)) for pin, net in pins.items())
        if wired != (entry["used"] == "yes"):
            faults.append("%s is marked used=%s, but the netlist has it %s" % (
                instance, entry["used"], "wired into the logic" if wired else "on its tie nets alone"))
        if entry["used"] == "yes":
            in_use[cell] += 1
    spares = {instance for instance in netlist if instance.startswith("spare_")}
    for instance in sorted(spares - set(found)):
        faults.append("%s of %s.v is not in the map" % (instance, level))
    if not found:
        faults.append("no spare cells")
    for fault in faults[:LISTED]:
        report.fault("%s: %s" % (name, fault))
    if len(faults) > LISTED:
        report.fault("%s: %d more" % (name, len(faults) - LISTED))
    clocked_count = sum(1 for cell in found.values() if fnmatch.fnmatchcase(cell, flops))
    print("%s: %d spare cells%s, %d clocked from %s, %d used" % (
        name, len(found), ", each placed in %d instances" % len(instances) if instances else "", clocked_count, clock,
        sum(in_use.values())))
    return Counter(found.values()), in_use


def check_spares(report, folder, netlists, lefs, settings_files):
    """The spare maps, and their summary's counts."""
    counts = {}
    for level in (PART, TOP):
        library = level_library(report, settings_files[level], level, folder)
        counts[level] = check_spare_table(report, folder, level, netlists, lefs, library) if library else None
    if None in counts.values():
        return
    listed = {row[0]: row[1:] for row in rst_rows(read(os.path.join(folder, "spare_map.rst")), "Spare cells")}
    for kind in sorted(set(counts[PART][0]) | set(counts[TOP][0]) | set(listed) - {"total"}):
        want = [str(figure) for level in (PART, TOP)
                for figure in (counts[level][1][kind], counts[level][0][kind] - counts[level][1][kind])]
        if listed.get(kind) != want:
            report.fault("spare_map.rst: %s used and left %s, the maps have %s" % (
                kind, " ".join(listed.get(kind, ["none"])), " ".join(want)))


# Mask list

def check_masks(report, folder, allowed):
    """The masks that differ from the released layout, which must all be among the allowed."""
    name = "mask_changes.tsv"
    lines = read(os.path.join(folder, name)).splitlines()
    if not lines or not lines[0].startswith("#") or "mask_changes.py" not in lines[0]:
        report.fault("%s: no header naming the script that wrote it" % name)
    after = [re.fullmatch(r"# after \S+ \(sha256 ([0-9a-f]{64})\)", line)
             for line in lines if line.startswith("# after ")]
    with open(os.path.join(folder, TOP + ".gds"), "rb") as file:
        digest = hashlib.file_digest(file, "sha256").hexdigest()
    if len(after) != 1 or not after[0] or after[0].group(1) != digest:
        report.fault("%s: its revised layout is not the set's %s.gds" % (name, TOP))
    rows = [line.split("\t") for line in lines if line and not line.startswith("#")]
    if not rows or rows[0] != MASK_COLUMNS:
        report.fault("%s: columns %s, want %s" % (name, " ".join(rows[0]) if rows else "none", " ".join(MASK_COLUMNS)))
        return
    masks, changed, others = set(), [], []
    for row in rows[1:]:
        entry = dict(zip(MASK_COLUMNS, row))
        if len(row) != len(MASK_COLUMNS) or entry["changed"] not in ("yes", "no") \
                or not entry["differing_polygons"].isdigit() or number(entry["differing_area_um2"]) is None:
            report.fault("%s: malformed row %s" % (name, " ".join(row)))
            return
        if entry["changed"] == "no" and int(entry["differing_polygons"]) > 0:
            report.fault("%s: %s has %s differing polygons but is marked unchanged" % (
                name, entry["layer"], entry["differing_polygons"]))
        if entry["kind"] == "mask":
            masks.add(entry["layer"])
            if entry["changed"] == "yes":
                changed.append(entry["layer"])
        elif entry["changed"] == "yes":
            others.append(entry["layer"])
    missing = [layer for layer in allowed if layer not in masks]
    if missing:
        report.fault("%s: no row for %s" % (name, " ".join(missing)))
    for layer in changed:
        if layer not in allowed:
            report.fault("%s: %s changed, only %s may change" % (name, layer, " ".join(allowed)))
    print("mask list: %d masks, %s changed%s" % (len(masks), " ".join(changed) or "none",
                                                 ", and not masks: %s" % " ".join(others) if others else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the hand-off set")
    parser.add_argument("--doc-chain-map", help="the map in the documents, which must equal the set's")
    parser.add_argument("--part-settings", default="flow/%s.tcl" % PART)
    parser.add_argument("--top-settings", default="flow/%s.tcl" % TOP)
    parser.add_argument("--allowed-masks", default=METAL_MASKS,
                        help="masks that may differ from the released layout, comma-separated (default: %(default)s)")
    args = parser.parse_args()
    report = Report()

    # Completeness
    present = sorted(os.listdir(args.folder)) if os.path.isdir(args.folder) else []
    for name in expected_files():
        if name not in present:
            report.fault("%s is missing" % name)
        elif os.path.getsize(os.path.join(args.folder, name)) == 0:
            report.fault("%s is empty" % name)
    for name in sorted(set(present) - set(expected_files()) - {"SHA256SUMS"}):
        report.fault("%s does not belong to the set" % name)
    if "SHA256SUMS" not in present:
        report.fault("SHA256SUMS is missing")
    else:
        listed = {}
        for line in read(os.path.join(args.folder, "SHA256SUMS")).splitlines():
            digest, _, name = line.partition("  ")
            listed[name] = digest
        for name in set(present) - {"SHA256SUMS"}:
            with open(os.path.join(args.folder, name), "rb") as file:
                if hashlib.file_digest(file, "sha256").hexdigest() != listed.get(name):
                    report.fault("SHA256SUMS does not match %s" % name)
    if report.faults:
        print("HANDOFF FAIL: %d faults, the set is incomplete" % len(report.faults))
        return 1

    # Agreement
    try:
        netlists, lefs = check_views(report, args.folder)
        check_layout(report, args.folder, netlists, lefs)
        check_modes(report, args.folder, netlists)
        check_parasitics(report, args.folder)
        check_chains(report, args.folder, netlists)
        check_spares(report, args.folder, netlists, lefs, {PART: args.part_settings, TOP: args.top_settings})
        check_masks(report, args.folder, [layer for layer in args.allowed_masks.split(",") if layer])
    except (ValueError, StopIteration, IndexError, AttributeError, RuntimeError) as error:
        report.fault("unreadable: %s" % (error or type(error).__name__))
    if args.doc_chain_map and read(args.doc_chain_map) != read(os.path.join(args.folder, "chain_map.rst")):
        report.fault("%s differs from the set's chain map, so run make chain-map" % args.doc_chain_map)

    if report.faults:
        print("HANDOFF FAIL: %d faults" % len(report.faults))
        return 1
    print("HANDOFF PASS: %d files" % len(expected_files()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
