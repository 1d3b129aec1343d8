#!/usr/bin/env python3
"""Writes a small hand-off set whose files agree, for the hand-off check's case."""

import argparse
import hashlib
import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from mask_changes import read_layer_table  # noqa: E402

CORNERS = ("slow", "typ", "fast")
MODES = {"func": (7.8125, 0, 0), "shift": (20.0, 1, 1), "capture": (7.8125, 1, 0), "mbist": (7.8125, 0, 0),
         "tap": (7.8125, 0, 0)}
MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
FLOP = "sg13g2_sdfrbpq_1"
LATCH = "sg13g2_dllrq_1"

PART_PINS = [("core_clk", "input"), ("scan_in[0]", "input"), ("scan_out[0]", "output"),
             ("hit", "input"), ("count", "output")]
TOP_PINS = [("core_clk", "input"), ("apb_pclk", "input"), ("tap_tck", "input"), ("test_mode", "input"),
            ("scan_en", "input"), ("scan_in[0]", "input"), ("scan_in[1]", "input"),
            ("scan_out[0]", "output"), ("scan_out[1]", "output"), ("tdc_valid", "input"),
            ("readout_valid", "output")]
PART_SIZE = (20.0, 10.0)
TOP_SIZE = (60.0, 30.0)
PART_ORIGINS = [(5.0, 5.0), (30.0, 5.0)]

# One spare group a level: instance, cell, lower-left (um), orientation, tied pins, clock pin,
# signal pins. The partition's spare flop hangs on a leaf of the core clock tree. One top
# inverter is used, as a metal-only change would use it: it drives the D pin of top_q[1].
TIE = "spare_r00c00_tie_0"
CLOCK_LEAF = "clknet_leaf_0_core_clk"
CHANGED_NET = "top_q_1_next"
PART_SPARES = [
    ("spare_r00c00_dfrbpq_1_0", "sg13g2_dfrbpq_1", 6.0, 5.78, "FS", {"D": TIE, "RESET_B": TIE}, {"CLK": CLOCK_LEAF},
     {}),
    ("spare_r00c00_inv_1_0", "sg13g2_inv_1", 8.0, 2.0, "N", {"A": TIE}, {}, {}),
    ("spare_r00c00_tielo_0", "sg13g2_tielo", 9.44, 2.0, "N", {"L_LO": TIE}, {}, {}),
]
TOP_SPARES = [
    ("spare_r00c00_inv_1_0", "sg13g2_inv_1", 40.0, 22.0, "N", {"A": TIE}, {}, {}),
    ("spare_r00c00_inv_1_1", "sg13g2_inv_1", 43.0, 22.0, "N", {}, {}, {"A": "tdc_valid", "Y": CHANGED_NET}),
    ("spare_r00c00_tielo_0", "sg13g2_tielo", 41.44, 22.0, "N", {"L_LO": TIE}, {}, {}),
]
OPEN_OUTPUTS = {"sg13g2_dfrbpq_1": "Q", "sg13g2_inv_1": "Y"}

# Mask list rows, and the masks that a metal-only change touches with their differing shapes
MASK_LAYERS = ["Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
               "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
CHANGED_MASKS = {"Metal1": 12, "Via1": 6, "Metal2": 9, "Via2": 4, "Metal3": 3}
PIN_LAYERS = ["Metal2", "Metal3", "TopMetal2"]


def write(folder, name, text):
    with open(os.path.join(folder, name), "w") as file:
        file.write(text)


def lef(name, size, pins):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "MACRO %s" % name, "  CLASS BLOCK ;",
             "  SIZE %.2f BY %.2f ;" % size]
    for number, (pin, direction) in enumerate(pins):
        lines += ["  PIN %s" % pin, "    DIRECTION %s ;" % direction.upper(), "    USE SIGNAL ;", "    PORT",
                  "      LAYER Metal2 ;", "        RECT %.2f 0.00 %.2f 0.50 ;" % (number + 1, number + 1.2),
                  "    END", "  END %s" % pin]
    for pin, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += ["  PIN %s" % pin, "    DIRECTION INOUT ;", "    USE %s ;" % use, "  END %s" % pin]
    lines += ["END %s" % name, "END LIBRARY", ""]
    return "\n".join(lines)


def liberty(name, corner, pins):
    lines = ["library (%s_%s) {" % (name, corner), '  cell ("%s") {' % name,
             '    pg_pin("VDD") {', "      pg_type : primary_power;", "    }",
             '    pg_pin("VSS") {', "      pg_type : primary_ground;", "    }"]
    scalars = [(pin, direction) for pin, direction in pins if "[" not in pin]
    for pin, direction in scalars:
        lines += ['    pin("%s") {' % pin, "      direction : %s;" % direction, "    }"]
    for bus in ("scan_in", "scan_out"):
        members = [(pin, direction) for pin, direction in pins if pin.startswith(bus + "[")]
        lines += ['    bus("%s") {' % bus, "      bus_type : %s;" % bus, "      direction : %s;" % members[0][1]]
        for pin, direction in members:
            lines += ['    pin("%s") {' % pin, "      direction : %s;" % direction, "    }"]
        lines += ["    }"]
    lines += ["  }", "}", ""]
    return "\n".join(lines)


def ports(pins):
    """Verilog port declarations, buses folded."""
    names, declarations = [], []
    for pin, direction in pins:
        base = pin.split("[")[0]
        if base in names:
            continue
        names.append(base)
        width = sum(1 for other, _ in pins if other.split("[")[0] == base and "[" in other)
        declarations.append(" %s %s%s;" % (direction, "[%d:0] " % (width - 1) if width else "", base))
    return names, declarations


def spare_instances(spares):
    lines = [" wire %s;" % TIE]
    for name, cell, _, _, _, ties, clock, signals in spares:
        pins = {**ties, **clock, **signals}
        connections = [".%s(%s)" % item for item in sorted(pins.items())]
        if cell in OPEN_OUTPUTS and OPEN_OUTPUTS[cell] not in pins:
            connections.append(".%s()" % OPEN_OUTPUTS[cell])
        lines.append(" %s %s (%s);" % (cell, name, ", ".join(connections)))
    return lines


def part_netlist(spares):
    names, declarations = ports(PART_PINS)
    return "\n".join(["module hist_part (%s);" % ", ".join(names)] + declarations + [
        " wire %s;" % CLOCK_LEAF,
        " sg13g2_buf_2 clkbuf_leaf_0_core_clk (.A(core_clk), .X(%s));" % CLOCK_LEAF] + spare_instances(spares) + [
        " wire link;",
        " %s \\chain_q[0]$_DFF_P_  (.CLK(core_clk), .D(hit), .SCD(scan_in[0]), .Q(link));" % FLOP,
        " %s \\chain_q[1]$_DFF_P_  (.CLK(core_clk), .D(link), .SCD(link), .Q(count));" % FLOP,
        " %s scan_lockup_0 (.GATE_N(core_clk), .D(count), .Q(scan_out[0]));" % LATCH,
        " %s u_macro (.A_CLK(core_clk));" % MACRO,
        "endmodule", ""])


def top_netlist():
    names, declarations = ports(TOP_PINS)
    lines = ["module hist_top (%s);" % ", ".join(names)] + declarations + [" wire %s;" % CHANGED_NET]
    for part in range(2):
        lines += [" wire part_out_%d;" % part,
                  " hist_part u_part%d (.core_clk(core_clk), .scan_in(scan_in[%d]), .scan_out(part_out_%d),"
                  " .hit(tdc_valid), .count());" % (part, part, part),
                  " %s \\top_q[%d]$_DFF_P_  (.CLK(core_clk), .D(%s), .SCD(part_out_%d),"
                  " .Q(scan_out[%d]));" % (FLOP, part, CHANGED_NET if part else "tdc_valid", part, part)]
    lines += spare_instances(TOP_SPARES)
    lines += [" %s \\u_code_table.u_macro  (.A_CLK(core_clk));" % MACRO, "endmodule", ""]
    return "\n".join(lines)


def sdc(mode):
    period, test_mode, scan_en = MODES[mode]
    lines = ["current_design hist_top",
             "create_clock -name core_clk -period %.4f [get_ports {core_clk}]" % period,
             "create_clock -name pclk -period 20.0000 [get_ports {apb_pclk}]",
             "create_clock -name tck -period 50.0000 [get_ports {tap_tck}]",
             "set_case_analysis %d [get_ports {test_mode}]" % test_mode,
             "set_case_analysis %d [get_ports {scan_en}]" % scan_en,
             "set_input_delay 5.0781 -clock [get_clocks {core_clk}] -max [get_ports {tdc_valid}]",
             "set_output_delay 3.5156 -clock [get_clocks {core_clk}] -max [get_ports {readout_valid}]"]
    if mode == "mbist":
        lines.append("set_case_analysis 1 [get_pins {u_code_table.u_macro/A_BIST_EN}]")
    return "\n".join(lines + [""])


def chain_map():
    rule = "===========  =========================  ==========================  ======  ============  =============="
    lines = ["Scan chain map", "==============", "", "Chains", "------", "", rule,
             "input        partition segment (flops)  top flops, clocks           length  output        lockup latches",
             rule]
    for chain in range(2):
        lines.append("scan_in[%d]   u_part%d chain 0 (2)        1, core_clk                 3       scan_out[%d]"
                     "   u_part%d/scan_lockup_0" % (chain, chain, chain, chain))
    return "\n".join(lines + [rule, ""])


def scan_order():
    lines = ["level\tchain\tposition\tinstance\tcell\tclock",
             "hist_part\t0\t1\tchain_q[0]$_DFF_P_\t%s\tcore_clk" % FLOP,
             "hist_part\t0\t2\tchain_q[1]$_DFF_P_\t%s\tcore_clk" % FLOP,
             "hist_part\t0\t-\tscan_lockup_0\t%s\tcore_clk" % LATCH]
    for chain in range(2):
        lines += ["hist_top\t%d\t1\tu_part%d/chain_q[0]$_DFF_P_\t%s\tcore_clk" % (chain, chain, FLOP),
                  "hist_top\t%d\t2\tu_part%d/chain_q[1]$_DFF_P_\t%s\tcore_clk" % (chain, chain, FLOP),
                  "hist_top\t%d\t-\tu_part%d/scan_lockup_0\t%s\tcore_clk" % (chain, chain, LATCH),
                  "hist_top\t%d\t3\ttop_q[%d]$_DFF_P_\t%s\tcore_clk" % (chain, chain, FLOP)]
    return "\n".join(lines + [""])


def spare_table(level, spares, untie, unmark=None, drop_column=None):
    columns = ["instance", "cell", "x_um", "y_um", "orient", "tie_nets", "clock", "signal_nets", "used"]
    if level == "hist_part":
        columns += ["u_part%d_%s" % (part, field) for part in range(len(PART_ORIGINS))
                    for field in ("x_um", "y_um", "orient")]
    rows = [columns]
    for name, cell, x, y, orient, ties, clock, signals in spares:
        tied = ",".join("%s=%s" % item for item in sorted(ties.items()) if [name, item[0]] != untie)
        clocked = ",".join("%s=%s" % item for item in sorted(clock.items()) if [name, item[0]] != untie)
        wired = ",".join("%s=%s" % item for item in sorted(signals.items()))
        used = "yes" if signals and name != unmark else "no"
        fields = [name, cell, "%.3f" % x, "%.3f" % y, orient, tied or "-", clocked or "-", wired or "-", used]
        if level == "hist_part":
            for origin_x, origin_y in PART_ORIGINS:
                fields += ["%.3f" % (origin_x + x), "%.3f" % (origin_y + y), orient]
        rows.append(fields)
    if drop_column in columns:
        index = columns.index(drop_column)
        rows = [row[:index] + row[index + 1:] for row in rows]
    lines = ["# Spare cells of %s, written by scripts/spare_map.py from build/%s/final.def" % (level, level),
             "# Lower-left corners in um"] + ["\t".join(row) for row in rows]
    return "\n".join(lines + [""])


def spare_summary():
    cells = sorted({cell for _, cell, *_ in PART_SPARES + TOP_SPARES})
    rule = "===============  ==============  ==============  =============  ============="
    lines = ["Spare cell map", "==============", "", "Spare cells", "-----------", "", rule,
             "cell             hist_part used  hist_part left  hist_top used  hist_top left", rule]
    totals = [0, 0, 0, 0]
    for cell in cells:
        counts = []
        for spares in (PART_SPARES, TOP_SPARES):
            kind = [spare for spare in spares if spare[1] == cell]
            used = sum(1 for spare in kind if spare[7])
            counts += [used, len(kind) - used]
        totals = [total + count for total, count in zip(totals, counts)]
        lines.append("%-15s  %-14d  %-14d  %-13d  %d" % (cell, *counts))
    lines.append("%-15s  %-14d  %-14d  %-13d  %d" % ("total", *totals))
    return "\n".join(lines + [rule, ""])


def mask_list(extra, digest):
    """The top's mask list as a metal-only change gives it, with one more mask marked changed."""
    table, _ = read_layer_table(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech",
                                             "sg13g2.lyp"))
    gds = {entry: "%d/%d" % spec for spec, entry in table.items()}
    changed = dict(CHANGED_MASKS)
    if extra:
        changed[extra] = 2
    lines = ["# Masks of hist_top that differ, written by scripts/mask_changes.py",
             "# before build/hist_top/final.gds (sha256 %s)" % ("0" * 64),
             "# after build/hist_top_metal/final.gds (sha256 %s)" % digest,
             "kind\tlayer\tgds\tbefore_shapes\tafter_shapes\tchanged\tdiffering_polygons\tdiffering_area_um2"]
    for kind, layers, purpose in (("mask", MASK_LAYERS, "drawing"), ("pin", PIN_LAYERS, "pin")):
        for layer in layers:
            count = changed.get(layer, 0) if kind == "mask" else 0
            name = layer if kind == "mask" else "%s.%s" % (layer, purpose)
            lines.append("\t".join([kind, name, gds[(layer, purpose)], "100", "100", "yes" if count else "no",
                                    str(count), "%.3f" % (0.25 * count)]))
    return "\n".join(lines + [""])


def layouts(folder):
    """The partition alone, and the top with two partitions and a macro merged in."""
    for level in ("hist_part", "hist_top"):
        layout = kdb.Layout()
        layout.dbu = 0.001
        boundary = layout.layer(189, 4)
        metal = layout.layer(8, 0)
        macro = layout.create_cell(MACRO)
        macro.shapes(metal).insert(kdb.DBox(0, 0, 4, 2))
        part = layout.create_cell("hist_part")
        part.shapes(boundary).insert(kdb.DBox(0, 0, *PART_SIZE))
        part.insert(kdb.DCellInstArray(macro.cell_index(), kdb.DTrans(kdb.DVector(2, 2))))
        top = part
        if level == "hist_top":
            top = layout.create_cell("hist_top")
            top.shapes(boundary).insert(kdb.DBox(0, 0, *TOP_SIZE))
            for origin in PART_ORIGINS:
                top.insert(kdb.DCellInstArray(part.cell_index(), kdb.DTrans(kdb.DVector(*origin))))
            top.insert(kdb.DCellInstArray(macro.cell_index(), kdb.DTrans(kdb.DVector(5, 20))))
        layout.write(os.path.join(folder, level + ".gds"))


def changed_spares(tie_clock, open_pin):
    """The partition's spares with a flop's clock pin moved onto the tie net, or with a pin left open."""
    spares = []
    for name, cell, x, y, orient, ties, clock, signals in PART_SPARES:
        ties, clock = dict(ties), dict(clock)
        if name == tie_clock:
            clock = {pin: TIE for pin in clock}
        if open_pin and name == open_pin[0]:
            ties.pop(open_pin[1], None)
            clock.pop(open_pin[1], None)
        spares.append((name, cell, x, y, orient, ties, clock, signals))
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--drop", help="leave this file out of the set")
    parser.add_argument("--rename-pin", nargs=2, metavar=("OLD", "NEW"), help="rename a pin in the top's LEF")
    parser.add_argument("--untie", nargs=2, metavar=("INSTANCE", "PIN"),
                        help="leave this pin's net out of the partition's spare map")
    parser.add_argument("--tie-clock", metavar="INSTANCE",
                        help="put this spare flop's clock pin on its tie net in the netlist and the map")
    parser.add_argument("--open", nargs=2, metavar=("INSTANCE", "PIN"),
                        help="leave this pin of a partition spare open in the netlist and the map")
    parser.add_argument("--mask-change", metavar="LAYER", help="mark this mask changed in the mask list too")
    parser.add_argument("--drop-column", metavar="COLUMN", help="leave this column out of the top's spare map")
    parser.add_argument("--unmark", metavar="INSTANCE", help="mark this used top spare as left in the top's spare map")
    parser.add_argument("--stale-masks", action="store_true",
                        help="give the mask list another revised layout than the set's")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    top_pins = TOP_PINS
    if args.rename_pin:
        top_pins = [(args.rename_pin[1] if pin == args.rename_pin[0] else pin, direction)
                    for pin, direction in TOP_PINS]
    write(args.folder, "hist_part.lef", lef("hist_part", PART_SIZE, PART_PINS))
    write(args.folder, "hist_top.lef", lef("hist_top", TOP_SIZE, top_pins))
    for corner in CORNERS:
        write(args.folder, "hist_top_%s.lib" % corner, liberty("hist_top", corner, TOP_PINS))
    part_spares = changed_spares(args.tie_clock, args.open)
    write(args.folder, "hist_part.v", part_netlist(part_spares))
    write(args.folder, "hist_top.v", top_netlist())
    for mode in MODES:
        write(args.folder, "hist_top_%s.sdc" % mode, sdc(mode))
    for level in ("hist_top", "hist_part"):
        for corner in ("slow", "fast"):
            write(args.folder, "%s_%s.spef" % (level, corner),
                  '*SPEF "IEEE 1481-1998"\n*DESIGN "%s"\n*T_UNIT 1 NS\n' % level)
    write(args.folder, "chain_map.rst", chain_map())
    write(args.folder, "hist_top_scan_order.tsv", scan_order())
    write(args.folder, "hist_part_spares.tsv", spare_table("hist_part", part_spares, args.untie or []))
    write(args.folder, "hist_top_spares.tsv", spare_table("hist_top", TOP_SPARES, [], args.unmark, args.drop_column))
    write(args.folder, "spare_map.rst", spare_summary())
    layouts(args.folder)
    with open(os.path.join(args.folder, "hist_top.gds"), "rb") as file:
        digest = hashlib.sha256(file.read() + (b"stale" if args.stale_masks else b"")).hexdigest()
    write(args.folder, "mask_changes.tsv", mask_list(args.mask_change, digest))

    if args.drop:
        os.remove(os.path.join(args.folder, args.drop))
    with open(os.path.join(args.folder, "SHA256SUMS"), "w") as sums:
        for name in sorted(os.listdir(args.folder)):
            if name != "SHA256SUMS":
                with open(os.path.join(args.folder, name), "rb") as file:
                    sums.write("%s  %s\n" % (hashlib.sha256(file.read()).hexdigest(), name))
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
