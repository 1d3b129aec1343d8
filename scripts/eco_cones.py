"""Finds the registers whose input functions differ between two syntheses of a
level, and writes the patched cones as a Tcl list for the ECO steps.

A cone runs back from a register pin through combinational cells to its
anchors: registers, macros, input ports and the kit cells that the RTL
instantiates by name, which keep their names through the layout. Synthesis
maps the same logic differently after a small change, and may use states that
the registers never reach, so cones are compared by function over reachable
states. Both netlists run cycle by cycle on the frozen netlist's register
state, from its resets, on random inputs and with random resets, and a
register pin whose value differs in some cycle takes the patched cone. Equal
values are no proof, so the equivalence check of the ECO's netlist against the
patched RTL has the last word.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl)")
MACROS = re.compile(r"^(RM_IHPSG13_|hist_part$)")
# Names that synthesis makes up, as opposed to instances that the RTL names
GENERATED = re.compile(r"^_\d+_$|\$")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)


def read_outputs(paths):
    """Output pins of each cell, and their functions, from Liberty."""
    outputs = defaultdict(dict)
    cell = None
    pin = None
    for path in paths:
        for line in open(path):
            found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                outputs[cell]
                continue
            found = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                pin = found.group(2)
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
            if found and cell and pin and found.group(1) == "output":
                outputs[cell].setdefault(pin, None)
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin in outputs[cell]:
                outputs[cell][pin] = found.group(1)
    return outputs


WIDTH = 512
MASK = (1 << WIDTH) - 1


def compile_function(text):
    """A Liberty function as a Python expression on integers of WIDTH bits."""
    if text is None:
        return None
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(expression, text, "eval")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


def expand(text):
    """Bits of a concatenation, most significant first."""
    bits = []
    for part in text.split(","):
        part = part.strip()
        found = re.match(r"^(\\?\S+?)\s*\[(\d+):(\d+)\]$", part)
        if found:
            base, high, low = net_name(found.group(1)), int(found.group(2)), int(found.group(3))
            step = -1 if high >= low else 1
            bits.extend(f"{base}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(net_name(part))
    return bits


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    inputs = set()
    for direction, high, low, name in PORT.findall(module):
        bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        if direction == "input":
            inputs.update(bits)
    cells = {}
    for master, name, body in INSTANCE.findall(module):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net.startswith("{"):
                bits = expand(net[1:-1])
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net_name(net)
        cells[net_name(name)] = (master, pins)
    return inputs, cells


class Netlist:
    def __init__(self, path):
        self.inputs, self.cells = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        # Registers go by the RTL's name, without the suffix of the flop's kind.
        self.registers = {}
        self.register_name = {}
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master):
                self.registers[name.split("$")[0]] = name
                self.register_name[name] = name.split("$")[0]
        self.memo = {}

    @staticmethod
    def is_output(master, pin):
        if master not in OUTPUTS:
            raise SystemExit(f"ECO CONES FAIL: no Liberty for {master}")
        return pin in OUTPUTS[master] or re.sub(r"\[\d+\]$", "", pin) in OUTPUTS[master]

    def anchor(self, net, named):
        """The anchor that drives net, or None for a combinational gate."""
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if SEQUENTIAL.match(master):
            return ("register", f"{self.register_name[name]}/{pin}")
        if MACROS.match(master):
            return ("macro", f"{name}/{pin}")
        if not GENERATED.search(name) and name in named:
            return ("named", f"{name}/{pin}")
        return None

    def order(self):
        """Combinational cells in an order in which each one's inputs come first."""
        done = set()
        result = []
        for start in self.cells:
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in done:
                    continue
                master, pins = self.cells[name]
                if SEQUENTIAL.match(master) or MACROS.match(master):
                    done.add(name)
                    continue
                if expanded:
                    done.add(name)
                    result.append(name)
                    continue
                stack.append((name, True))
                for pin, net in pins.items():
                    if not self.is_output(master, pin) and net in self.driver:
                        driver = self.driver[net][0]
                        if driver not in done:
                            stack.append((driver, False))
        return result

    def evaluate(self, sources):
        """Every net's value, from the values that sources gives to anchors."""
        values = {"1'b0": 0, "1'b1": MASK}
        for net, (name, pin) in self.driver.items():
            master = self.cells[name][0]
            if SEQUENTIAL.match(master):
                value = sources(("register", self.register_name[name]))
                values[net] = value if pin == "Q" else MASK ^ value
            elif MACROS.match(master):
                values[net] = sources(("macro", f"{name}/{pin}"))
        for net in self.inputs:
            values[net] = sources(("port", net))
        for name in self.sequence:
            master, pins = self.cells[name]
            inputs = {pin: values.get(net, 0) for pin, net in pins.items() if not self.is_output(master, pin)}
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    function = FUNCTIONS.get((master, pin))
                    if function is None:
                        raise SystemExit(f"ECO CONES FAIL: no function for {master}/{pin}")
                    values[net] = eval(function, {"MASK": MASK}, {"v": inputs}) & MASK
        return values

    def cone(self, net, named, cells, anchors):
        """Collects the combinational cells and the anchors behind net."""
        found = self.anchor(net, named)
        if found is not None:
            anchors.add(found)
            return
        name = self.driver[net][0]
        if name in cells:
            return
        cells.add(name)
        master, pins = self.cells[name]
        for pin, input_net in pins.items():
            if not self.is_output(master, pin):
                self.cone(input_net, named, cells, anchors)


def tcl_word(text):
    return "{" + text + "}"


parser = argparse.ArgumentParser()
parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells and macros")
parser.add_argument("--output", required=True)
args = parser.parse_args()
OUTPUTS = read_outputs(args.lib)
FUNCTIONS = {(cell, pin): compile_function(text) for cell, pins in OUTPUTS.items() for pin, text in pins.items()}

frozen = Netlist(args.frozen)
patched = Netlist(args.patched)

# Only named instances that the frozen design has too can anchor a cone. A
# named instance that is new is built by the ECO like any other gate.
named = {name for name in frozen.cells if not GENERATED.search(name)}

missing = sorted(set(frozen.registers) - set(patched.registers))
added = sorted(set(patched.registers) - set(frozen.registers))
if missing or added:
    print(f"registers removed: {missing}")
    print(f"registers added: {added}")
    print("ECO CONES FAIL: the patch adds or removes registers, which this flow does not build")
    sys.exit(1)

# register pins whose functions changed
# The resets are held for the first cycles and then asserted at random, one
# stream in 16 in each cycle. Test inputs stay at 0 and clocks are left out,
# since every register takes one step a cycle.
CYCLES = 200
HELD = 8
RESETS = {"core_rst_n", "apb_presetn", "tap_trst_n"}
HELD_LOW = {"scan_en", "test_mode"}
CLOCKS = {"core_clk", "apb_pclk", "tap_tck"}
randoms = random.Random(1)
frozen.sequence = frozen.order()
patched.sequence = patched.order()
state = {name: randoms.getrandbits(WIDTH) for name in frozen.registers}
changed = {}
for cycle in range(CYCLES):
    drawn = {}

    def sources(anchor):
        kind, name = anchor
        if kind == "register":
            return state[name.split("/")[0]]
        if anchor not in drawn:
            if kind == "port" and name in RESETS:
                low = MASK if cycle < HELD else randoms.getrandbits(WIDTH) & randoms.getrandbits(WIDTH) \
                    & randoms.getrandbits(WIDTH) & randoms.getrandbits(WIDTH)
                drawn[anchor] = MASK ^ low
            elif kind == "port" and (name in HELD_LOW or name in CLOCKS):
                drawn[anchor] = 0
            else:
                drawn[anchor] = randoms.getrandbits(WIDTH)
        return drawn[anchor]

    frozen_values = frozen.evaluate(sources)
    patched_values = patched.evaluate(sources)
    for register, name in patched.registers.items():
        master, pins = patched.cells[name]
        frozen_pins = frozen.cells[frozen.registers[register]][1]
        for pin, net in pins.items():
            if Netlist.is_output(master, pin) or (register, pin) in changed:
                continue
            old = frozen_values.get(frozen_pins.get(pin), None)
            if patched_values.get(net) != old:
                changed[(register, pin)] = net
    for register, name in frozen.registers.items():
        pins = frozen.cells[name][1]
        reset = frozen_values.get(pins.get("RESET_B"), MASK)
        state[register] = frozen_values.get(pins["D"], 0) & reset
changed = [(register, pin, net) for (register, pin), net in sorted(changed.items())]
clock_changes = [register for register, pin, net in changed if pin == "CLK"]
if clock_changes:
    print(f"ECO CONES FAIL: clock pins changed on {clock_changes}")
    sys.exit(1)

# the patched cones, cell by cell
cells = set()
anchors = set()
for q_net, pin, net in changed:
    patched.cone(net, named, cells, anchors)
bad = sorted(anchor for anchor in anchors if anchor[0] in ("undriven",))
if bad:
    print(f"ECO CONES FAIL: cones reach undriven nets {bad}")
    sys.exit(1)


def source(net):
    found = patched.anchor(net, named)
    if found is None:
        return f"new {net}"
    return "%s %s" % found


lines = [f"# Written by scripts/eco_cones.py from {args.frozen} and {args.patched}",
         "# Each changed register pin, by the register's RTL name"]
lines.append("set eco_register_pins {")
for q_net, pin, net in changed:
    lines.append(f"  {{{tcl_word(q_net)} {pin} {{{source(net)}}}}}")
lines.append("}")
lines.append("# Cells of the patched cones, each pin with its source")
lines.append("set eco_cells {")
for name in sorted(cells):
    master, pins = patched.cells[name]
    connections = []
    for pin, net in sorted(pins.items()):
        if Netlist.is_output(master, pin):
            connections.append(f"{{{pin} {{output {net}}}}}")
        else:
            connections.append(f"{{{pin} {{{source(net)}}}}}")
    lines.append(f"  {{{tcl_word(name)} {master} {{{' '.join(connections)}}}}}")
lines.append("}")
open(args.output, "w").write("\n".join(lines) + "\n")

print(f"registers compared: {len(patched.registers)}")
for q_net, pin, net in changed:
    print(f"changed: {q_net} {pin} <- {source(net)}")
for name in sorted(cells):
    print(f"cone cell: {name} {patched.cells[name][0]}")
for kind, anchor in sorted(anchors):
    print(f"anchor: {kind} {anchor}")
print(f"ECO CONES: {len(changed)} register pins, {len(cells)} cells, {len(anchors)} anchors")
