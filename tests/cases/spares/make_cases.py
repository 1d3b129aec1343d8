#!/usr/bin/env python3
"""Small placed DEFs for the spare check: one that passes and one for each rule broken."""

import argparse
import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))
SITE = (0.48, 3.78)
ROWS = 10
SITES = 250
ORIGIN = (4.8, 5.04)
DIE = (129.6, 47.88)

# width (um), inputs, outputs
CELLS = {
    "sg13g2_inv_1": (1.44, ["A"], ["Y"]),
    "sg13g2_nand2_1": (1.92, ["A", "B"], ["Y"]),
    "sg13g2_mux2_1": (4.80, ["A0", "A1", "S"], ["X"]),
    "sg13g2_dfrbpq_1": (12.96, ["D", "CLK", "RESET_B"], ["Q"]),
    "sg13g2_sdfrbpq_1": (15.36, ["D", "CLK", "RESET_B", "SCD", "SCE"], ["Q"]),
    "sg13g2_a21oi_1": (2.40, ["A1", "A2", "B1"], ["Y"]),
    "sg13g2_buf_2": (2.40, ["A"], ["X"]),
    "sg13g2_xor2_1": (3.84, ["A", "B"], ["X"]),
    "sg13g2_tielo": (1.92, [], ["L_LO"]),
}
LOGIC = ["sg13g2_nand2_1", "sg13g2_dfrbpq_1", "sg13g2_a21oi_1", "sg13g2_buf_2", "sg13g2_xor2_1"]
LOGIC_STEP = 18.0
VARIANTS = ("good", "missing_group", "open_input", "crowded_tie", "scan_flop", "driven_output", "low_share",
            "unclocked_flop", "dangling_output", "half_freed", "moved_spare", "all_used")
CLOCK_PINS = {"sg13g2_dfrbpq_1": "CLK", "sg13g2_sdfrbpq_1": "CLK"}


def read_settings():
    """The case's spare settings, read from its settings file."""
    text = open(os.path.join(HERE, "settings.tcl")).read()
    values = dict(re.findall(r"^set (spare_\w+) \{?([^}\n]*)\}?", text, re.M))
    words = values["spare_mix"].split()
    mix = [(master, int(count)) for master, count in zip(words[0::2], words[1::2])]
    pitch = [float(value) for value in values["spare_pitch"].split()]
    return mix, values["spare_tie"], int(values["spare_tie_fanout"]), pitch


def row_y(row):
    return ORIGIN[1] + row * SITE[1]


def snap(x):
    return ORIGIN[0] + round((x - ORIGIN[0]) / SITE[0]) * SITE[0]


def build(variant):
    mix, tie, fanout, pitch = read_settings()
    components, nets = [], {}
    zones = []
    spare_clocks = []

    # spare groups, two rows each around the lattice point
    columns = round(SITES * SITE[0] / pitch[0])
    for column in range(columns):
        group = "spare_r00c%02d" % column
        if variant == "missing_group" and column == 1:
            continue
        centre_x = ORIGIN[0] + (column + 0.5) * pitch[0]
        row = round((0.5 * pitch[1]) / SITE[1]) - 1
        # The scan variant swaps a flop for its scan twin and keeps the name.
        members = []
        for master, count in mix:
            placed = master
            if variant == "scan_flop" and master == "sg13g2_dfrbpq_1" and column == 2:
                placed = "sg13g2_sdfrbpq_1"
            members += [("%s_%s_%d" % (group, master[len("sg13g2_"):], index), placed) for index in range(count)]
        # Spare flops hang on the clock tree; the unclocked variant ties one.
        clocks = [(name, CLOCK_PINS[master]) for name, master in members if master in CLOCK_PINS
                  and not (variant == "unclocked_flop" and column == 0)]
        spare_clocks += clocks
        inputs = [(name, pin) for name, master in members for pin in CELLS[master][1]
                  if pin not in ("SCD", "SCE") and (name, pin) not in clocks]
        ties = (len(inputs) + fanout - 1) // fanout
        members += [("%s_%s_%d" % (group, tie[len("sg13g2_"):], index), tie) for index in range(ties)]
        start = snap(centre_x - sum(CELLS[master][0] for _, master in members) / 4)
        cursor = [start, start]
        for name, master in members:
            lane = 0 if cursor[0] <= cursor[1] else 1
            # The moved variant is checked against the good case's places.
            shift = 2 * SITE[0] if variant == "moved_spare" and name == "spare_r00c01_mux2_1_0" else 0.0
            components.append((name, master, cursor[lane] + shift, row + lane))
            cursor[lane] = snap(cursor[lane] + CELLS[master][0])
        zones.append((row, start, max(cursor)))
        for number in range(ties):
            loads = inputs[number * fanout:(number + 1) * fanout]
            nets["%s_tie_%d" % (group, number)] = [("%s_tielo_%d" % (group, number), "L_LO")] + loads

    # logic, spread out or packed, kept clear of the groups
    logic = []
    for row in range(ROWS):
        x = ORIGIN[0]
        while True:
            master = LOGIC[len(logic) % len(LOGIC)]
            width = CELLS[master][0]
            if x + width > ORIGIN[0] + SITES * SITE[0]:
                break
            blocked = [zone for zone in zones if row in (zone[0], zone[0] + 1)
                       and x < zone[2] + SITE[0] and x + width > zone[1] - SITE[0]]
            if blocked:
                x = snap(blocked[0][2] + 2 * SITE[0])
                continue
            logic.append(("u_logic_%d" % len(logic), master, x, row))
            x = snap(x + (width + SITE[0] if variant == "low_share" else LOGIC_STEP))
    components += logic
    # one clock buffer, driven from the clock port
    components.append(("u_clock_buffer", "sg13g2_buf_2", ORIGIN[0], 0))
    nets["core_clk"] = [("PIN", "core_clk"), ("u_clock_buffer", "A")]
    nets["clock_leaf"] = [("u_clock_buffer", "X")] + spare_clocks
    for (name, master, _, _), (next_name, next_master, _, _) in zip(logic, logic[1:]):
        nets["n_%s" % name[8:]] = [(name, CELLS[master][2][0]), (next_name, CELLS[next_master][1][0])]

    if variant == "open_input":
        net = "spare_r00c00_tie_0"
        nets[net] = [load for load in nets[net] if load != ("spare_r00c00_nand2_1_1", "B")]
    if variant == "crowded_tie":
        moved = nets["spare_r00c01_tie_1"].pop()
        nets["spare_r00c01_tie_0"].append(moved)
    if variant == "driven_output":
        nets["n_0"].append(("spare_r00c02_inv_1_0", "Y"))
    if variant == "dangling_output":
        nets["n_stub"] = [("spare_r00c02_inv_1_1", "Y")]

    # A used spare that drives a load from one signal input and one tied input
    if variant == "half_freed":
        spare = "spare_r00c01_nand2_1_0"
        for connections in nets.values():
            if (spare, "B") in connections:
                connections.remove((spare, "B"))
        nets["n_5"].append((spare, "B"))
        load = nets["n_7"].pop()
        nets["n_change"] = [(spare, "Y"), load]

    # Every spare but the tie cells drives a logic input, its inputs left tied.
    if variant == "all_used":
        spares = [(name, master) for name, master, _, _ in components
                  if name.startswith("spare_") and master != tie]
        for number, (name, master) in enumerate(spares):
            load = nets["n_%d" % number].pop()
            nets["n_use_%d" % number] = [(name, CELLS[master][2][0]), load]
    return components, nets


def write_def(path, components, nets):
    def dbu(value):
        return int(round(value * 1000))

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( %d %d ) ;" % (dbu(DIE[0]), dbu(DIE[1]))]
    for row in range(ROWS):
        lines.append("ROW ROW_%d CoreSite %d %d %s DO %d BY 1 STEP %d 0 ;" % (
            row, dbu(ORIGIN[0]), dbu(row_y(row)), "FS" if row % 2 else "N", SITES, dbu(SITE[0])))
    lines.append("COMPONENTS %d ;" % len(components))
    for name, master, x, row in components:
        lines.append("    - %s %s + PLACED ( %d %d ) %s ;" % (name, master, dbu(x), dbu(row_y(row)),
                                                             "FS" if row % 2 else "N"))
    lines += ["END COMPONENTS", "NETS %d ;" % len(nets)]
    for net, connections in nets.items():
        lines.append("    - %s %s + USE SIGNAL ;" % (net, " ".join("( %s %s )" % pair for pair in connections)))
    lines += ["END NETS", "END DESIGN", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    for variant in VARIANTS:
        write_def(os.path.join(args.folder, variant + ".def"), *build(variant))
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
