#!/usr/bin/env python3
"""Writes the scan chain map of both levels from their stitched layouts."""

import argparse
import os
import re
import sys

from check_floorplan import plain, read_def, read_settings, tcl_dict

OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")

# Repair and hold fixing may put these in a chain. Repair drives a flop's far
# loads through pairs of inverters, so the chain may pass them too.
PASSING_CELLS = {"sg13g2_buf_": "X", "sg13g2_dlygate": "X", "sg13g2_inv_": "Y"}


def bit(name):
    return int(re.search(r"\[(\d+)\]", name).group(1))


class Layout:
    """A placed level, with the lookups that chain tracing needs."""

    def __init__(self, design, settings):
        self.design = design
        self.pin_nets = {(instance, pin): net for net, connections in self.design["nets"].items()
                         for instance, pin in connections}
        self.scan_masters = set(tcl_dict(settings["scan_twins"]).values())
        self.latch = settings["lockup_latch"]
        self.part_master = settings.get("part_master_name")

    def is_scan_flop(self, master):
        """A scan twin, or a stronger size of one that timing repair chose."""
        return master in self.scan_masters or any(
            master.rsplit("_", 1)[0] == twin.rsplit("_", 1)[0] for twin in self.scan_masters)

    def master(self, instance):
        return self.design["components"].get(instance, {}).get("master", "")

    def clock(self, instance, pin):
        """Port behind a clock pin, through buffers, inverters and clock gates."""
        net = self.pin_nets.get((instance, pin))
        for _ in range(32):
            driver = next(((name, driver_pin) for name, driver_pin in self.design["nets"].get(net, [])
                           if name == "PIN" or driver_pin in OUTPUT_PINS), None)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            net = self.pin_nets.get((driver[0], "CLK" if "lgcp" in self.master(driver[0]) else "A"))
        return None

    def next_sink(self, net):
        """The scan sinks that a net reaches directly or through buffers."""
        sinks, seen, pending = [], {net}, [net]
        while pending:
            for instance, pin in self.design["nets"].get(pending.pop(), []):
                master = self.master(instance)
                if instance == "PIN" and pin.startswith("scan_out"):
                    sinks.append(("port", pin))
                elif pin == "SCD" and self.is_scan_flop(master):
                    sinks.append(("flop", instance))
                elif pin == "D" and master == self.latch:
                    sinks.append(("latch", instance))
                elif master == self.part_master and pin.startswith("scan_in"):
                    sinks.append(("part", instance, bit(pin)))
                elif pin == "A" and master.startswith(tuple(PASSING_CELLS)):
                    output_pin = next(out for prefix, out in PASSING_CELLS.items() if master.startswith(prefix))
                    output = self.pin_nets.get((instance, output_pin))
                    if output and output not in seen:
                        seen.add(output)
                        pending.append(output)
        return sinks

    def chain(self, port):
        """Elements from a scan input, and the scan output that the chain
        reaches, or how it breaks off: fork, open or loop."""
        elements, net, seen = [], self.pin_nets.get(("PIN", port)), set()
        while net and net not in seen:
            seen.add(net)
            sinks = self.next_sink(net)
            if len(sinks) != 1:
                return elements, "fork" if sinks else "open"
            sink = sinks[0]
            if sink[0] == "port":
                return elements, sink[1]
            if sink[0] == "part":
                elements.append(sink)
                net = self.pin_nets.get((sink[1], "scan_out[%d]" % sink[2]))
            else:
                pin = "CLK" if sink[0] == "flop" else "GATE_N"
                elements.append((sink[0], sink[1], self.master(sink[1]), self.clock(sink[1], pin)))
                net = self.pin_nets.get((sink[1], "Q"))
        return elements, "loop" if net else "open"

    def chains(self):
        ports = sorted((name for name in self.design["pins"] if name.startswith("scan_in")), key=bit)
        return [(port,) + self.chain(port) for port in ports]


def flops(elements):
    return [element for element in elements if element[0] == "flop"]


def write_cells(file, level, chain, parts):
    """One line a cell, counting positions over the parts, each a prefix and its elements."""
    position = 0
    for prefix, elements in parts:
        for kind, name, master, clock in elements:
            position += kind == "flop"
            file.write("%s\t%d\t%s\t%s%s\t%s\t%s\n" % (level, chain, position if kind == "flop" else "-",
                                                      prefix, plain(name), master, clock))


def rst_table(header, rows):
    """A simple table, its columns as wide as their longest entry."""
    rows = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-def", required=True, help="stitched DEF of hist_part")
    parser.add_argument("--top-def", help="stitched DEF of hist_top")
    parser.add_argument("--output", help="the map, in reStructuredText")
    parser.add_argument("--lengths", nargs=2, action="append", default=[], metavar=("LEVEL", "FILE"),
                        help="write the level's chain lengths, one a line, for the shift simulation")
    parser.add_argument("--order", help="write every chain's cells in order, as tab-separated text")
    args = parser.parse_args()

    part = Layout(read_def(args.part_def), read_settings("hist_part"))
    part_chains = part.chains()
    for port, elements, end in part_chains:
        if end != port.replace("scan_in", "scan_out"):
            raise SystemExit("%s: hist_part chain from %s ends at %s" % (sys.argv[0], port, end))
    by_input = {bit(port): (elements, end) for port, elements, end in part_chains}

    top_chains = []
    if args.top_def:
        top = Layout(read_def(args.top_def), read_settings("hist_top"))
        for port, elements, end in top.chains():
            if end != port.replace("scan_in", "scan_out"):
                raise SystemExit("%s: hist_top chain from %s ends at %s" % (sys.argv[0], port, end))
            if not elements or elements[0][0] != "part":
                raise SystemExit("%s: hist_top chain from %s does not enter a partition first" % (sys.argv[0], port))
            top_chains.append((port, elements[0][1], elements[0][2], elements[1:], end))

    lengths = {"hist_part": [len(flops(elements)) for _, elements, _ in part_chains],
               "hist_top": [len(flops(by_input[local][0])) + len(flops(segment))
                            for _, _, local, segment, _ in top_chains]}
    for level, path in args.lengths:
        with open(path, "w") as file:
            file.write("".join("%d\n" % length for length in lengths[level]))

    if args.order:
        with open(args.order, "w") as file:
            file.write("level\tchain\tposition\tinstance\tcell\tclock\n")
            for port, elements, _ in part_chains:
                write_cells(file, "hist_part", bit(port), [("", elements)])
            for port, instance, local, segment, _ in top_chains:
                write_cells(file, "hist_top", bit(port), [(instance + "/", by_input[local][0]), ("", segment)])

    if not args.output:
        return 0
    lines = ["Scan chain map", "==============", "",
             "Generated by ``scripts/chain_map.py`` from the final layouts of both levels",
             "(``make chain-map``), so change the stitch and not this page.", ""]
    if top_chains:
        lines += [
            "In shift, ``test_mode`` and ``scan_en`` are 1, ``core_clk`` and ``apb_pclk`` take one",
            "50 MHz tester clock, ``tap_tck`` is free, and the three resets are held high. The",
            "chains shift on the rising edge. A lockup latch passes its bit in the low half of the",
            "same cycle and adds no cycle, so a chain's length L is its count of flops. A bit",
            "applied at ``scan_in[k]`` before edge n appears at ``scan_out[k]`` after edge n + L - 1.",
            "Position 1 is the flop next to ``scan_in``.", "",
            "Chains", "------", ""]
        rows = []
        for port, instance, local, segment, end in top_chains:
            part_elements = by_input[local][0]
            latches = [element[1] for element in part_elements if element[0] == "latch"]
            latches = ["%s/%s" % (instance, plain(name)) for name in latches]
            latches += [plain(element[1]) for element in segment if element[0] == "latch"]
            clocks = sorted({element[3] for element in flops(segment)})
            rows.append([port, "%s chain %d (%d)" % (instance, local, len(flops(part_elements))),
                         "%d, %s" % (len(flops(segment)), " and ".join(clocks)),
                         len(flops(part_elements)) + len(flops(segment)), end, ", ".join(latches)])
        lines += rst_table(["input", "partition segment (flops)", "top flops, clocks", "length", "output",
                            "lockup latches"], rows)
        shortest, longest = min(lengths["hist_top"]), max(lengths["hist_top"])
        if shortest == longest:
            lines += ["The %d chains hold %s flops, %d each." % (len(top_chains), f"{sum(lengths['hist_top']):,}",
                                                              longest), ""]
        else:
            lines += ["The %d chains hold %s flops, %d to %d a chain, a spread of %.1f%%." %
                      (len(top_chains), f"{sum(lengths['hist_top']):,}", shortest, longest,
                       100.0 * (longest - shortest) / longest), ""]
        if args.order:
            lines += ["The same command writes every chain cell by cell, with positions and clocks, to",
                      "``%s``, which goes out in the hand-off set." % os.path.basename(args.order), ""]

    lines += ["Partition chains", "----------------", "",
              "Every instance of ``hist_part`` holds the same six chains.", ""]
    rows = []
    for port, elements, end in part_chains:
        chain_flops = flops(elements)
        rows.append([port, len(chain_flops), plain(chain_flops[0][1]), plain(chain_flops[-1][1]),
                     ", ".join(plain(element[1]) for element in elements if element[0] == "latch"), end])
    lines += rst_table(["input", "flops", "first flop", "last flop", "lockup latch", "output"], rows)

    if top_chains:
        lines += ["Top segments", "------------", "",
                  "A top segment starts after its partition's lockup latch. Where it changes clock,",
                  "a lockup latch on the launching clock stands between the two flops.", ""]
        rows = []
        for port, instance, local, segment, end in top_chains:
            chain_flops = flops(segment)
            runs = []
            for element in segment:
                if element[0] == "flop" and (not runs or runs[-1][0] != element[3]):
                    runs.append([element[3], 0])
                if element[0] == "flop":
                    runs[-1][1] += 1
            rows.append([bit(port), plain(chain_flops[0][1]), plain(chain_flops[-1][1]),
                         ", then ".join("%d on %s" % (count, clock) for clock, count in runs)])
        lines += rst_table(["chain", "first flop", "last flop", "flops by clock, in order"], rows)

    with open(args.output, "w") as file:
        file.write("\n".join(lines).rstrip() + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
