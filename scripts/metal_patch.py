"""Finds a small rewiring of a routed netlist that gives it the next-state
functions of a patched synthesis, for a metal-only ECO.

Every register input, macro input and output port of the routed netlist is
compared with the patched synthesis by an SMT solver, over all register states
and inputs. The solver's patterns for the points that differ seed a set of
simulation patterns. We then look, among the nets that feed those points, for
a net whose loads can all take a new function that mends some of its points
and keeps every point that is right as it was (rectification); a point that
differs and cannot be mended with them is left to a later round. The new
function is an existing net or its complement, a gate of the old net and an
existing net, such a gate of a two-input gate, or a cone of the patched
synthesis cut where its nets equal existing ones. Where the routed top's
timing is given, a function that would make its net later than the net's
setup slack allows is taken only when no candidate stays within its slack,
and each rectification spends the delay it adds from the slack of the nets
behind it, so that two rectifications on one path do not both count on the
whole slack. Registers that only the patched RTL has become spare flops, with
their input cones from the patched synthesis. Nets with wires on held layers
are left alone. At the end the solver proves every point of the rectified
netlist equal to the patched synthesis. Where it finds a point that still
differs, its pattern seeds a further set of patterns and the search starts
again from the routed netlist, a few times at most. The equivalence check of
the ECO's layout against the patched RTL still has the last word.

The result is a small Verilog module of the new logic over existing nets,
which synthesis maps onto the spare cells' kinds, and a JSON file of the
loads that move to its outputs.
"""

import argparse
import ast
import json
import math
import os
import re
import subprocess
import sys
from collections import ChainMap, defaultdict

import numpy

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[lh])")
MACROS = re.compile(r"^(RM_IHPSG13_|hist_part$)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)

HELD_LOW = {"scan_en", "test_mode"}
CLOCKS = {"core_clk", "apb_pclk", "tap_tck"}
WIDTH = 2048
MASK = (1 << WIDTH) - 1
# pins that are compared at each register, latch and macro
SKIPPED_PINS = {"CLK", "GATE_N", "SCD", "SCE"}


def fail(message):
    print(f"METAL PATCH FAIL: {message}")
    sys.exit(1)


def read_outputs(paths):
    """Output pins of each cell, and their functions, from Liberty."""
    outputs = defaultdict(dict)
    cell = pin = None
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


def python_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|").replace("^", "^")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(expression, text, "eval")


def smt_expression(text):
    """A Liberty function as an SMT-LIB term over its pin names."""
    tree = ast.parse(text.replace("!", "~").replace("*", "&").replace("+", "|"), mode="eval").body

    def walk(node):
        if isinstance(node, ast.Name):
            return ("pin", node.id)
        if isinstance(node, ast.Constant):
            return "true" if node.value else "false"
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return ("not", walk(node.operand))
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return (operator, walk(node.left), walk(node.right))
        fail(f"can't read the Liberty function {text}")
    return walk(tree)


def smt_text(tree, names):
    if isinstance(tree, str):
        return tree
    if tree[0] == "pin":
        return names[tree[1]]
    return "(" + tree[0] + " " + " ".join(smt_text(child, names) for child in tree[1:]) + ")"


def verilog_function(text, names):
    expression = text.replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: names[m.group(1)], expression)
    return re.sub(r"\b([01])\b", r"1'b\1", expression)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


def expand(text):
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


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        module = text[text.index("module "):]
        self.inputs, self.outputs = set(), set()
        for direction, high, low, name in PORT.findall(module):
            bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        self.cells = {}
        for master, name, body in INSTANCE.findall(module):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    for index, bit in enumerate(reversed(expand(net[1:-1]))):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = net_name(net)
            self.cells[net_name(name)] = (master, pins)
        # assign statements join a port to a net
        self.aliases = {}
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", module, re.M):
            self.aliases[net_name(left)] = net_name(right)
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master):
                self.registers[name.split("$")[0]] = name
        self.sequence = self.order()
        self.position = {name: index for index, name in enumerate(self.sequence)}

    def kind(self, name):
        master = self.cells[name][0]
        if SEQUENTIAL.match(master):
            return "register"
        if MACROS.match(master):
            return "macro"
        return "gate"

    def order(self):
        done, result = set(), []
        for start in self.cells:
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in done:
                    continue
                if self.kind(name) != "gate":
                    done.add(name)
                    continue
                if expanded:
                    done.add(name)
                    result.append(name)
                    continue
                stack.append((name, True))
                master, pins = self.cells[name]
                for pin, net in pins.items():
                    if not is_output(master, pin) and net in self.driver:
                        driver = self.driver[net][0]
                        if driver not in done:
                            stack.append((driver, False))
        return result

    def source_key(self, net):
        """What drives net from outside the logic: a register, macro or port."""
        if net in self.inputs:
            return ("port", net)
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind == "register":
            return ("register", name.split("$")[0], pin)
        if kind == "macro":
            return ("macro", name, pin)
        return None

    def evaluate_cell(self, name, values):
        master, pins = self.cells[name]
        inputs = {pin: values.get(net, 0) for pin, net in pins.items() if not is_output(master, pin)}
        for pin, net in pins.items():
            if is_output(master, pin):
                values[net] = eval(FUNCTIONS[(master, pin)], {"MASK": MASK}, {"v": inputs}) & MASK

    def evaluate(self, draw):
        values = {"1'b0": 0, "1'b1": MASK}
        for net in list(self.driver) + list(self.inputs):
            key = self.source_key(net)
            if key is not None and key[0] != "constant":
                values[net] = draw(key)
        for name in self.sequence:
            self.evaluate_cell(name, values)
        for left, right in self.aliases.items():
            values[left] = values.get(right, 0)
        return values

    def fanout_cells(self, net):
        """Combinational cells behind net, in evaluation order."""
        found, queue = set(), [net]
        while queue:
            current = queue.pop()
            for name, pin in self.loads.get(current, ()):
                if name in found or self.kind(name) != "gate":
                    continue
                found.add(name)
                master, pins = self.cells[name]
                queue.extend(out for p, out in pins.items() if is_output(master, p))
        return sorted(found, key=self.position.get)

    def fanin_nets(self, net, depth):
        found, frontier = {net}, [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                if current not in self.driver:
                    continue
                name = self.driver[current][0]
                if self.kind(name) != "gate":
                    continue
                master, pins = self.cells[name]
                for pin, input_net in pins.items():
                    if not is_output(master, pin) and input_net not in found:
                        found.add(input_net)
                        following.append(input_net)
            frontier = following
        return found


def is_output(master, pin):
    if master not in OUTPUTS:
        fail(f"no Liberty for {master}")
    return pin in OUTPUTS[master] or re.sub(r"\[\d+\]$", "", pin) in OUTPUTS[master]


def endpoints(netlist):
    """Every compared pin, as (cell, pin) -> net, and output ports."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind == "gate":
            continue
        key = name.split("$")[0] if kind == "register" else name
        for pin, net in pins.items():
            if not is_output(master, pin) and pin not in SKIPPED_PINS:
                points[(key, pin)] = net
    for port in netlist.outputs:
        if not re.match(args.ignore, port):
            points[("port", port)] = netlist.aliases.get(port, port)
    return points


parser = argparse.ArgumentParser()
parser.add_argument("--frozen", required=True, help="netlist of the routed database")
parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--spare-prefix", default="spare_")
parser.add_argument("--words", type=int, default=4, help="words of random patterns, and as many grown")
parser.add_argument("--depth", type=int, default=10, help="levels searched behind a point to mend")
parser.add_argument("--verilog", required=True, help="the new logic, to be mapped onto spares")
parser.add_argument("--changes", required=True, help="JSON: moved loads, new registers, inputs")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timing", help="TSV of each net's arrival and setup slack in the routed top")
parser.add_argument("--retries", type=int, default=3, help="searches again with the final proof's patterns")
parser.add_argument("--proof-patterns", help="JSON of the patterns of earlier final proofs (written by a retry)")
parser.add_argument("--def", dest="def_file", help="routed DEF: nets with wires on held layers are left alone")
parser.add_argument("--held-layers", default="Metal5,Via4,TopVia1,TopMetal1,TopVia2,TopMetal2")
parser.add_argument("--ignore", default=r"^scan_out\[", help="output ports that only the layout drives")
args = parser.parse_args()

OUTPUTS = read_outputs(args.lib)
FUNCTIONS = {}
TREES = {}
for cell, pins in OUTPUTS.items():
    for pin, text in pins.items():
        if text is not None and not text.startswith("IQ"):
            FUNCTIONS[(cell, pin)] = python_function(text)
            TREES[(cell, pin)] = smt_expression(text)

frozen = Netlist(args.frozen)
patched = Netlist(args.patched)

# nets on held layers
# Such a net can neither gain nor lose a pin, since its new wires would change
# a held mask. An equal net below them serves instead.
HELD = set()
if args.def_file:
    text = open(args.def_file).read()
    section = text[text.index("\nNETS"):text.index("END NETS")]
    layers = set(args.held_layers.split(","))
    for entry in section.split(";\n"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if found and layers & set(re.findall(r"\b(\w+)\b", entry.partition("+ ROUTED")[2])):
            HELD.add(found.group(1).replace("\\", ""))
    print(f"nets with wires on held layers: {len(HELD)}")
print(f"frozen: {len(frozen.cells)} cells, patched: {len(patched.cells)} cells")

# registers
spare = re.compile("^" + re.escape(args.spare_prefix))
frozen_registers = {name for name in frozen.registers if not spare.match(name)}
missing = sorted(name for name in frozen_registers - set(patched.registers)
                 if not frozen.cells[frozen.registers[name]][0].startswith("sg13g2_dl"))
added = sorted(set(patched.registers) - frozen_registers)
if missing:
    fail(f"the patch removes registers {missing[:5]}, which a metal-only change does not do")
for name in added:
    master = patched.cells[patched.registers[name]][0]
    print(f"new register: {name} ({master})")

# points to compare
frozen_points = endpoints(frozen)
patched_points = endpoints(patched)
compared = {}
for key, net in patched_points.items():
    if key[0] in added:
        continue
    if key not in frozen_points:
        fail(f"the patched netlist has a point that the routed one lacks: {key}")
    compared[key] = (frozen_points[key], net)
print(f"points compared: {len(compared)}")


# patterns
# Each source, a register's output, a macro pin or an input port, gets a value
# for every pattern. Registers of both netlists share them by name, and a new
# register's output is a source of its own in both.
NEW_SOURCES = {}


def source_name(key):
    if key[0] == "register":
        return ("register", key[1])
    if key[0] == "port" and key[1] in NEW_SOURCES:
        return ("register", NEW_SOURCES[key[1]])
    return key


def collect_sources(netlist):
    names = set()
    for net in list(netlist.driver) + list(netlist.inputs):
        key = netlist.source_key(net)
        if key is not None and key[0] not in ("constant",):
            names.add(source_name(key))
    return names


sources = sorted(collect_sources(frozen) | collect_sources(patched) | {("register", name) for name in added})
held = {index for index, key in enumerate(sources)
        if key[0] == "port" and (key[1] in HELD_LOW or key[1] in CLOCKS)}
if any(key[0] == "undriven" for key in sources):
    undriven = [key[1] for key in sources if key[0] == "undriven"]
    print(f"note: {len(undriven)} undriven nets read as random, e.g. {undriven[:3]}")
generator = numpy.random.default_rng(args.seed)


def pack(bits):
    """A row of 0/1 values as an integer, pattern i in bit i."""
    return int.from_bytes(numpy.packbits(bits.astype(numpy.uint8), bitorder="little").tobytes(), "little")


def make_word(matrix):
    word = {}
    for index, key in enumerate(sources):
        word[key] = 0 if index in held else pack(matrix[index])
    return word


def draw_from(word):
    return lambda key: word.get(source_name(key), 0)


words = [make_word(generator.integers(0, 2, (len(sources), WIDTH))) for _ in range(args.words)]


# exact comparison
# Each compared point's two cones go to an SMT solver, which proves them equal
# or gives a pattern on which they differ. The patterns seed the search below.
def smt_symbol(text):
    return "|" + text.replace("|", "_").replace("\\", "_") + "|"


def smt_source(key):
    return smt_symbol("s:" + ":".join(key))


def smt_cone(netlist, prefix, nets, lines, defined, support):
    """Defines each net behind nets, drivers first."""
    stack = [(net, False) for net in nets]
    while stack:
        net, expanded = stack.pop()
        name = prefix + net
        if name in defined:
            continue
        key = netlist.source_key(net)
        if key is not None:
            if key[0] == "constant":
                value = "true" if net == "1'b1" else "false"
            else:
                value = smt_source(source_name(key))
                support.add(source_name(key))
            lines.append(f"(define-fun {smt_symbol(name)} () Bool {value})")
            defined.add(name)
            continue
        cell, pin = netlist.driver[net]
        master, pins = netlist.cells[cell]
        inputs = [input_net for input_pin, input_net in pins.items() if not is_output(master, input_pin)]
        if not expanded:
            stack.append((net, True))
            stack.extend((input_net, False) for input_net in inputs if prefix + input_net not in defined)
            continue
        names = {input_pin: smt_symbol(prefix + input_net) for input_pin, input_net in pins.items()
                 if not is_output(master, input_pin)}
        lines.append(f"(define-fun {smt_symbol(name)} () Bool {smt_text(TREES[(master, pin)], names)})")
        defined.add(name)


def cone_support(netlist, net):
    support, seen, stack = set(), set(), [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = netlist.source_key(current)
        if key is not None:
            if key[0] != "constant":
                support.add(source_name(key))
            continue
        cell, _ = netlist.driver[current]
        master, pins = netlist.cells[cell]
        stack.extend(input_net for input_pin, input_net in pins.items() if not is_output(master, input_pin))
    return support


def smt_compare(frozen_net_of, keys):
    """Which points differ, each with a pattern over its sources, or None."""
    lines = ["(set-option :produce-models true)"]
    body, defined, per_point = [], set(), {}
    declared = set()
    for key in keys:
        frozen_net, patched_net = frozen_net_of(key), compared[key][1]
        smt_cone(frozen, "a:", [frozen_net], body, defined, declared)
        smt_cone(patched, "b:", [patched_net], body, defined, declared)
        per_point[key] = sorted(cone_support(frozen, frozen_net) | cone_support(patched, patched_net))
    for key in sorted(declared):
        lines.append(f"(declare-const {smt_source(key)} Bool)")
    lines.extend(body)
    for key in keys:
        frozen_net, patched_net = frozen_net_of(key), compared[key][1]
        lines.append("(push 1)")
        lines.append(f"(assert (xor {smt_symbol('a:' + frozen_net)} {smt_symbol('b:' + patched_net)}))")
        lines.append("(check-sat)")
        lines.append("(get-value (" + " ".join(smt_source(source) for source in per_point[key]) + " true))")
        lines.append("(pop 1)")
    text = "\n".join(lines) + "\n"
    result = subprocess.run(["z3", "-in", "-smt2"], input=text, capture_output=True, text=True)
    answers = re.findall(r"^(sat|unsat|unknown)$", result.stdout, re.M)
    if len(answers) != len(keys):
        fail(f"the solver answered {len(answers)} of {len(keys)} points: {result.stderr[-400:]} {result.stdout[-400:]}")
    if "unknown" in answers:
        fail("the solver left a point undecided")
    found = {}
    model_iter = iter(re.split(r"\n(?=sat|unsat)", result.stdout.strip()))
    for key, block in zip(keys, model_iter):
        if block.startswith("unsat"):
            continue
        values = dict(re.findall(r"\(\|s:([^|]*)\| (true|false)\)", block))
        found[key] = {tuple(name.split(":", 1)) if name.count(":") == 1 else tuple(name.split(":")): value == "true"
                      for name, value in values.items()}
    return found


smt_keys = sorted(compared)
differ = smt_compare(lambda key: compared[key][0], smt_keys)
groups = defaultdict(int)
for key in differ:
    groups[re.sub(r"\[\d+\]", "[]", key[0]) + "/" + re.sub(r"\[\d+\]", "[]", key[1])] += 1
print(f"points proved equal: {len(smt_keys) - len(differ)}, differ: {len(differ)}")
for group, count in sorted(groups.items()):
    print(f"  differ: {group} x{count}")

# grown patterns
# Each point that differs seeds an equal share of the patterns: its solver
# pattern with one of its source bits in 16 flipped, other sources at random.
source_index = {key: index for index, key in enumerate(sources)}
seeds = list(differ.values())
if seeds:
    for _ in range(args.words):
        matrix = generator.integers(0, 2, (len(sources), WIDTH)).astype(numpy.uint8)
        chosen = generator.integers(0, len(seeds), WIDTH)
        for column, seed_index in enumerate(chosen):
            for key, value in seeds[seed_index].items():
                if key in source_index:
                    matrix[source_index[key], column] = value
        flips = generator.random((len(sources), WIDTH)) < 1 / 16
        keep_first = numpy.zeros(WIDTH, dtype=bool)
        keep_first[::4] = True
        matrix = numpy.where(flips & ~keep_first, 1 - matrix, matrix)
        words.append(make_word(matrix))
elif not added:
    fail("no point differs: the patch changes nothing that this search can see")
# A retry adds a word for each earlier final proof, grown the same way from the
# patterns on which its points still differed.
earlier = json.load(open(args.proof_patterns)) if args.proof_patterns else []
for proof in earlier:
    proof_seeds = [{tuple(key): value for key, value in pattern} for pattern in proof]
    matrix = generator.integers(0, 2, (len(sources), WIDTH)).astype(numpy.uint8)
    chosen = generator.integers(0, len(proof_seeds), WIDTH)
    for column, seed_index in enumerate(chosen):
        for key, value in proof_seeds[seed_index].items():
            if key in source_index:
                matrix[source_index[key], column] = value
    flips = generator.random((len(sources), WIDTH)) < 1 / 16
    keep_first = numpy.zeros(WIDTH, dtype=bool)
    keep_first[::4] = True
    words.append(make_word(numpy.where(flips & ~keep_first, 1 - matrix, matrix)))
print(f"patterns: {len(words)} words of {WIDTH}, seeded by {len(seeds)} points that differ"
      + (f" and {len(earlier)} earlier final proofs" if earlier else ""))

# netlist under repair
# New gates live in the routed netlist's model as cells named eco_*, so that
# every later search sees them.
frozen_base_cells = set(frozen.cells)
new_cells = {}
moves = []          # (net, new net): every load of net moves to new net
counter = [0]


def new_net():
    counter[0] += 1
    return f"eco_net_{counter[0]}"


def add_cell(master, pins):
    counter[0] += 1
    name = f"eco_cell_{counter[0]}"
    frozen.cells[name] = (master, pins)
    new_cells[name] = (master, pins)
    return name


def move_loads(net, replacement, keep=()):
    for name, pin in list(frozen.loads.get(net, ())):
        if name in keep:
            continue
        master, pins = frozen.cells[name]
        pins[pin] = replacement
    moves.append((net, replacement))
    # a point whose own pin moved is read from its new net
    points = endpoints(frozen)
    for key, (frozen_net, patched_net) in list(compared.items()):
        if key in points:
            compared[key] = (points[key], patched_net)


# new registers
# A new register is a spare flop in the layout. Its output is a source of its
# own in both netlists, and its input cone comes from the patched synthesis.
new_registers = {}
new_outputs = {}
for name in added:
    master, pins = patched.cells[patched.registers[name]]
    q_net = f"eco_q_{re.sub(r'[^A-Za-z0-9_]', '_', name)}"
    new_registers[name] = {"master": master, "q": q_net, "pins": dict(pins)}
    new_outputs[q_net] = name
    NEW_SOURCES[q_net] = name
    frozen.inputs.add(q_net)
frozen.index()


def evaluate_all():
    result = []
    for word in words:
        def frozen_draw(key, word=word):
            if key[0] == "port" and key[1] in new_outputs:
                return word.get(("register", new_outputs[key[1]]), 0)
            return word.get(source_name(key), 0)
        result.append(frozen.evaluate(frozen_draw))
    return result


patched_values = [patched.evaluate(draw_from(word)) for word in words]




# cone copy from the patched synthesis
# A patched net whose values equal an existing net's, or its complement's, is
# cut there. Everything behind the cut is built from new gates.
def copy_cone(net, frozen_values, table, complements, built):
    signature = tuple(values.get(net, 0) for values in patched_values)
    if net in built:
        return built[net]
    if all(value == MASK for value in signature):
        return "1'b1"
    if not any(signature):
        return "1'b0"
    if signature in table:
        built[net] = table[signature]
        return built[net]
    if signature in complements:
        inverted = new_net()
        add_cell("sg13g2_inv_1", {"A": complements[signature], "Y": inverted})
        built[net] = inverted
        return inverted
    key = patched.source_key(net)
    if key is not None:
        if key[0] == "register" and key[1] in new_registers:
            built[net] = new_registers[key[1]]["q"]
            return built[net]
        fail(f"the patched cone reaches {key}, which the routed netlist does not have")
    name, _ = patched.driver[net]
    master, pins = patched.cells[name]
    new_pins = {}
    for pin, input_net in pins.items():
        if is_output(master, pin):
            continue
        new_pins[pin] = copy_cone(input_net, frozen_values, table, complements, built)
    output = new_net()
    for pin, output_net in pins.items():
        if is_output(master, pin):
            new_pins[pin] = output if output_net == net else new_net()
    add_cell(master, new_pins)
    built[net] = output
    return output


# Timing of the routed top
# Each net's latest arrival and worst setup slack over every mode at the slow
# corner. A rectification that makes a net later than its slack allows is
# taken only where no other stays within its slack. A spare is far from the
# logic it joins, so each level of new gates is taken to cost SPARE_LEVEL ns,
# a tap on an existing net TAP ns and the slower edges behind a moved load
# SLEW ns, and a copied cone, which synthesis maps again, at most CONE_LEVELS
# levels after its latest input, as the first layouts of release 2.2 measured
# them (three spares of 0.50 to 0.69 ns after the latest input of a cone).
SPARE_LEVEL, TAP, SLEW, MARGIN = 0.65, 0.25, 0.3, 0.2
SEARCHED = 200
CONE_LEVELS = 3
ARRIVAL, SLACK = {}, {}
if args.timing:
    for line in open(args.timing):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            fail(f"timing line not understood: {line.strip()}")
        name = fields[0].replace("\\", "")
        ARRIVAL[name] = 0.0 if "inf" in fields[2].lower() else float(fields[2])
        SLACK[name] = math.inf if "inf" in fields[3].lower() else float(fields[3])
    missing = [net for net in frozen.driver if net not in ARRIVAL and not frozen.source_key(net)]
    print(f"timing: {len(ARRIVAL)} nets, {len(missing)} driven nets without timing")


def arrival_of(net):
    return ARRIVAL.get(net, 0.0)


class Lookup:
    """Nets by signature, leaving out those that a rectification changes, the
    earliest first."""

    def __init__(self, full, exclude):
        self.full, self.exclude = full, exclude

    def get(self, signature):
        found = [net for net in self.full.get(signature, ()) if net not in self.exclude]
        return min(found, key=lambda net: (arrival_of(net), net)) if found else None

    def __contains__(self, signature):
        return self.get(signature) is not None

    def __getitem__(self, signature):
        return self.get(signature)


ROUND_TABLES = {}


def build_tables(frozen_values):
    full, inverted = defaultdict(list), defaultdict(list)
    for net in frozen_values[0]:
        if net in ("1'b0", "1'b1"):
            continue
        signature = tuple(values[net] for values in frozen_values)
        full[signature].append(net)
        inverted[tuple(MASK ^ value for value in signature)].append(net)
    ROUND_TABLES["full"], ROUND_TABLES["inverted"] = full, inverted


def tables(frozen_values, exclude=frozenset()):
    exclude = set(exclude) | HELD
    return Lookup(ROUND_TABLES["full"], exclude), Lookup(ROUND_TABLES["inverted"], exclude)


# ORs of a rectified net with an existing one
OPERATIONS = {
    "and": (lambda old, x: old & x, "sg13g2_and2_1", ("A", "B", "X")),
    "or": (lambda old, x: old | x, "sg13g2_or2_1", ("A", "B", "X")),
    "xor": (lambda old, x: old ^ x, "sg13g2_xor2_1", ("A", "B", "X")),
}


def frozen_point_net(key):
    return compared[key][0]


def point_nets():
    """Which compared point each routed net reaches, for the fanout checks."""
    by_net = defaultdict(list)
    for key in compared:
        by_net[frozen_point_net(key)].append(key)
    return by_net


def try_point(net, values_list, points_by_net, differ_keys):
    """Can the loads of net take a new value that mends some of the points it
    reaches and keeps every point that is right now? A point that differs
    and cannot be mended together with those is left to a later round."""
    cells = frozen.fanout_cells(net)
    if len(cells) > 4000:
        return None
    reached = set(points_by_net.get(net, ()))
    for name in cells:
        master, pins = frozen.cells[name]
        for pin, out in pins.items():
            if is_output(master, pin):
                reached.update(points_by_net.get(out, ()))
    if not reached & differ_keys:
        return None
    good = defaultdict(list)
    for values, wanted in zip(values_list, patched_values):
        trials = []
        for forced in (0, MASK):
            trial = ChainMap({net: forced}, values)
            for name in cells:
                frozen.evaluate_cell(name, trial)
            trials.append(trial)
        for key in reached:
            frozen_net, patched_net = compared[key]
            target = wanted.get(patched_net, 0)
            good[key].append(tuple(MASK ^ (trial.get(frozen_net, 0) ^ target) for trial in trials))

    def allowed(keys):
        ok = [[MASK, MASK] for _ in values_list]
        for key in keys:
            for word, pair in enumerate(good[key]):
                ok[word][0] &= pair[0]
                ok[word][1] &= pair[1]
        return ok

    def fits(ok):
        return all((zero | one) == MASK for zero, one in ok)

    keep = reached - differ_keys
    kept = allowed(keep)
    if not fits(kept):
        return None
    mended = set()
    # the points that differ, those mended by most patterns' freedom first
    for key in sorted(reached & differ_keys, key=str):
        trial = allowed(keep | mended | {key})
        if fits(trial):
            mended.add(key)
    if not mended:
        return None
    behind = set()
    for name in cells:
        master, pins = frozen.cells[name]
        behind.update(out for pin, out in pins.items() if is_output(master, pin))

    def with_points(points):
        ok = allowed(keep | points)
        return {"net": net, "mended": set(points), "required": [MASK ^ zero for zero, one in ok],
                "care": [MASK ^ (zero & one) for zero, one in ok], "size": len(cells), "behind": behind,
                "narrow": with_points}

    return with_points(mended)


def narrowed(candidate):
    """The candidate with fewer points to mend, for when no function mends them
    all: first without the registers of one or two bits that it reaches, then
    without each of them in turn. The points left out wait for a later round."""
    groups = defaultdict(set)
    for key in candidate["mended"]:
        groups[re.sub(r"\[\d+\]", "[]", key[0])].add(key)
    small = sorted(group for group, keys in groups.items() if len(keys) <= 2)
    if len(groups) < 2 or not small:
        return
    rest = set().union(*(keys for group, keys in groups.items() if group not in small))
    if rest:
        yield candidate["narrow"](rest)
    for group in small:
        yield candidate["narrow"](candidate["mended"] - groups[group])


def matches(signature, required, care):
    return all(((value ^ want) & mask) == 0 for value, want, mask in zip(signature, required, care))


def find_function(candidate, values_list):
    """The cheapest new function for the candidate net. Nets behind it would
    change with it, so none of them may feed it."""
    net, required, care = candidate["net"], candidate["required"], candidate["care"]
    old = [values[net] for values in values_list]
    behind = candidate["behind"]
    table, complements = tables(values_list, behind | {net})
    candidate["tables"] = (table, complements)
    # nets that may feed it: those near the points it mends, in either netlist
    pool = set()
    for key in candidate["mended"]:
        pool |= frozen.fanin_nets(frozen_point_net(key), args.depth)
        for patched_net in patched.fanin_nets(compared[key][1], args.depth):
            signature = tuple(values.get(patched_net, 0) for values in patched_values)
            pool.update([name for name in ROUND_TABLES["full"].get(signature, ()) if name not in HELD][:4])
            pool.update([name for name in ROUND_TABLES["inverted"].get(signature, ()) if name not in HELD][:4])
    pool.update(name for name in values_list[0] if name.startswith("eco_"))
    nets = sorted(name for name in pool if name in values_list[0] and name not in ("1'b0", "1'b1")
                  and name != net and name not in behind and name not in HELD)
    # an existing net, or its complement
    for name in nets:
        signature = [values[name] for values in values_list]
        if matches(signature, required, care):
            return ("wire", name, 0)
    for name in nets:
        signature = [MASK ^ values[name] for values in values_list]
        if matches(signature, required, care):
            return ("inverted", name, 1)
    # one gate of the old value and an existing net, first from the nets near
    # the points and then from every net below the held layers
    everywhere = [name for name in values_list[0] if name not in ("1'b0", "1'b1") and name != net
                  and name not in behind and name not in HELD and name not in pool]
    for names in (nets, everywhere):
        for operation, (function, master, _) in OPERATIONS.items():
            for invert in (False, True):
                for name in names:
                    signature = [function(o, (MASK ^ values[name]) if invert else values[name])
                                 for o, values in zip(old, values_list)]
                    if matches(signature, required, care):
                        return (operation, name, 2 if invert else 1, invert)
    # the old value and a two-input gate of existing nets
    words_count = len(values_list)
    literals = []
    for name in nets:
        literals.append(((name, False), [values[name] for values in values_list]))
        literals.append(((name, True), [MASK ^ values[name] for values in values_list]))
    for outer in ("and", "or"):
        if outer == "and":
            on = [r & c for r, c in zip(required, care)]
            off = [~r & c & o & MASK for r, c, o in zip(required, care, old)]
            if any(value & ~o & MASK for value, o in zip(on, old)):
                continue
        else:
            on = [r & c & ~o & MASK for r, c, o in zip(required, care, old)]
            off = [~r & c & MASK for r, c in zip(required, care)]
            if any(value & o for value, o in zip(off, old)):
                continue
        # g = a | b: neither literal may be 1 where g must be 0
        quiet = [(literal, sig) for literal, sig in literals if not any(s & f for s, f in zip(sig, off))]
        for index, (first, first_sig) in enumerate(quiet):
            rest = [n & ~s & MASK for n, s in zip(on, first_sig)]
            for second, second_sig in quiet[index + 1:]:
                if not any(r & ~s & MASK for r, s in zip(rest, second_sig)):
                    return ("pair", (outer, "or", first, second), 3 + first[1] + second[1])
        # g = a & b: both literals must be 1 where g must be 1
        covering = [(literal, sig) for literal, sig in literals if not any(n & ~s & MASK for n, s in zip(on, sig))]
        for index, (first, first_sig) in enumerate(covering):
            for second, second_sig in covering[index + 1:]:
                if not any(a & b & f for a, b, f in zip(first_sig, second_sig, off)):
                    return ("pair", (outer, "and", first, second), 3 + first[1] + second[1])
    # a cone of the patched synthesis
    best = None
    for patched_net in patched_values[0]:
        signature = [values.get(patched_net, 0) for values in patched_values]
        if matches(signature, required, care):
            cells = patched_cone_size(patched_net, table, complements)
            if best is None or cells < best[2]:
                best = ("cone", patched_net, cells)
    return best


def patched_cone_arrival(net, table, complements, memo=None):
    """When a copy of the patched cone of net would arrive, in ns, with its
    latest input: synthesis maps the copy again, so no input is taken to pass
    more than CONE_LEVELS levels of it."""
    memo = {} if memo is None else memo
    if net in memo:
        return memo[net]
    signature = tuple(values.get(net, 0) for values in patched_values)
    if signature in table:
        start = arrival_of(table[signature]) + TAP
        memo[net] = (start, start)
    elif signature in complements:
        start = arrival_of(complements[signature]) + TAP
        memo[net] = (start + SPARE_LEVEL, start)
    elif net not in patched.driver or patched.source_key(net) is not None:
        memo[net] = (0.0, 0.0)
    else:
        name, _ = patched.driver[net]
        master, pins = patched.cells[name]
        inputs = [patched_cone_arrival(n, table, complements, memo)
                  for p, n in pins.items() if not is_output(master, p)] or [(0.0, 0.0)]
        latest = max(start for _, start in inputs)
        memo[net] = (min(SPARE_LEVEL + max(value for value, _ in inputs), latest + CONE_LEVELS * SPARE_LEVEL),
                     latest)
    return memo[net]


def new_arrival(candidate, function):
    """When the new function of the candidate net would arrive, in ns."""
    net = candidate["net"]
    kind = function[0]
    if kind == "wire":
        return arrival_of(function[1]) + TAP
    if kind == "inverted":
        return arrival_of(function[1]) + TAP + SPARE_LEVEL
    if kind == "pair":
        outer, inner, first, second = function[1]
        inner_arrival = SPARE_LEVEL + max(arrival_of(first[0]) + TAP + SPARE_LEVEL * first[1],
                                          arrival_of(second[0]) + TAP + SPARE_LEVEL * second[1])
        return SPARE_LEVEL + max(arrival_of(net) + TAP, inner_arrival)
    if kind == "cone":
        return patched_cone_arrival(function[1], *candidate["tables"])[0]
    operation, other, _, invert = function
    return SPARE_LEVEL + max(arrival_of(net) + TAP, arrival_of(other) + TAP + SPARE_LEVEL * invert)


def lateness(candidate, function):
    """How much later the candidate net's loads would see their signal, and
    whether that stays within the net's slack."""
    net = candidate["net"]
    late = max(0.0, new_arrival(candidate, function) - arrival_of(net) + SLEW)
    return late, late <= SLACK.get(net, math.inf) - MARGIN


def charge(net, replacement, late, before):
    """Books a rectification's delay: the new nets get their arrivals, and every
    net behind the moved loads loses the delay from its slack."""
    for name in [cell for cell in new_cells if cell not in before]:
        master, pins = new_cells[name]
        start = max((arrival_of(n) + (0.0 if n.startswith("eco_") else TAP)
                     for p, n in pins.items() if not is_output(master, p)), default=0.0)
        for p, n in pins.items():
            if is_output(master, p):
                ARRIVAL[n] = start + SPARE_LEVEL
                SLACK[n] = SLACK.get(net, math.inf) - late
    ARRIVAL[replacement] = arrival_of(net) + late
    SLACK[replacement] = SLACK.get(net, math.inf) - late
    for name in frozen.fanout_cells(replacement):
        master, pins = frozen.cells[name]
        for p, n in pins.items():
            if is_output(master, p):
                ARRIVAL[n] = arrival_of(n) + late
                SLACK[n] = SLACK.get(n, math.inf) - late


def patched_cone_size(net, table, complements, seen=None, limit=60):
    seen = set() if seen is None else seen
    signature = tuple(values.get(net, 0) for values in patched_values)
    if net in seen or signature in table:
        return 0
    if signature in complements:
        return 1
    seen.add(net)
    if patched.source_key(net) is not None or net not in patched.driver:
        key = patched.source_key(net)
        if key is not None and key[0] == "register" and key[1] in new_registers:
            return 0
        return 1000
    name, _ = patched.driver[net]
    master, pins = patched.cells[name]
    total = 1
    for pin, input_net in pins.items():
        if not is_output(master, pin):
            total += patched_cone_size(input_net, table, complements, seen, limit)
            if total > limit:
                return 1000
    return total


# rectification rounds
for round_number in range(1, 40):
    values_list = evaluate_all()
    masks = {}
    for key, (frozen_net, patched_net) in compared.items():
        row = [values.get(frozen_net, 0) ^ wanted.get(patched_net, 0)
               for values, wanted in zip(values_list, patched_values)]
        if any(row):
            masks[key] = row
    pending_registers = [name for name, register in new_registers.items() if "d_built" not in register]
    print(f"round {round_number}: {len(masks)} points differ, {len(pending_registers)} new registers to build")
    if not masks and not pending_registers:
        break
    if len(masks) <= 4:
        print(f"round {round_number}: left {sorted(masks)}")
    build_tables(values_list)
    table, complements = tables(values_list)

    if pending_registers and not masks:
        # new registers' inputs last, so that they may reuse the gates that
        # the rectifications added
        for name in pending_registers:
            register = new_registers[name]
            built = {}
            pins = {}
            for pin, net in register["pins"].items():
                if is_output(register["master"], pin):
                    continue
                if pin == "CLK":
                    pins[pin] = "clock"
                    continue
                pins[pin] = copy_cone(net, values_list, table, complements, built)
            register["d_built"] = pins
            print(f"new register {name}: inputs {pins}")
        frozen.index()
        continue

    points_by_net = point_nets()
    differ_keys = set(masks)
    candidates = set()
    for key in masks:
        candidates |= frozen.fanin_nets(frozen_point_net(key), args.depth)
    candidates = [net for net in candidates if (net in frozen.driver or net in frozen.inputs) and net not in HELD]
    found = []
    for net in candidates:
        result = try_point(net, values_list, points_by_net, differ_keys)
        if result is not None:
            found.append(result)
    if not found:
        fail(f"no net mends any of {sorted(differ_keys)[:8]}")
    found.sort(key=lambda c: (-len(c["mended"]), c["size"]))
    # The twelve that mend most, and further ones in the same order while none
    # of those stays within its slack
    best = None
    for index, candidate in enumerate(found[:SEARCHED]):
        if index >= 12 and best is not None and not best[0][0]:
            break
        function = find_function(candidate, values_list)
        if function is None or (function[0] == "cone" and function[2] >= 1000):
            function = None
            for variant in narrowed(candidate):
                function = find_function(variant, values_list)
                if function is not None and not (function[0] == "cone" and function[2] >= 1000):
                    candidate = variant
                    break
                function = None
        if function is None:
            continue
        cost = function[2]
        late, fits_slack = lateness(candidate, function)
        score = (not fits_slack, -len(candidate["mended"]), cost, late)
        if best is None or score < best[0]:
            best = (score, candidate, function)
    if best is None:
        fail(f"no function found for the nets that mend {sorted(differ_keys)[:8]}")
    score, candidate, function = best
    net = candidate["net"]
    late = score[3]
    before = set(new_cells)
    if score[0]:
        print(f"round {round_number}: {net} gets {late:.2f} ns later, over its slack of {SLACK.get(net, math.inf):.2f} ns")

    if function[0] == "wire":
        replacement = function[1]
    elif function[0] == "inverted":
        replacement = new_net()
        add_cell("sg13g2_inv_1", {"A": function[1], "Y": replacement})
    elif function[0] == "pair":
        outer, inner, first, second = function[1]
        terms = []
        for name, invert in (first, second):
            if invert:
                inverted = new_net()
                add_cell("sg13g2_inv_1", {"A": name, "Y": inverted})
                terms.append(inverted)
            else:
                terms.append(name)
        inner_net = new_net()
        add_cell(OPERATIONS[inner][1], {"A": terms[0], "B": terms[1], "X": inner_net})
        replacement = new_net()
        cell = add_cell(OPERATIONS[outer][1], {"A": net, "B": inner_net, "X": replacement})
        move_loads(net, replacement, {cell})
        frozen.index()
        charge(net, replacement, late, before)
        print(f"round {round_number}: {net} -> {outer}({net}, {inner}({'~' if first[1] else ''}{first[0]}, "
              f"{'~' if second[1] else ''}{second[0]})), mends {len(candidate['mended'])} points, {late:.2f} ns later")
        continue
    elif function[0] == "cone":
        replacement = copy_cone(function[1], values_list, *candidate["tables"], {})
        # the copied cone may read the old net, and keeps reading it
        move_loads(net, replacement, set(new_cells) - before)
        frozen.index()
        charge(net, replacement, late, before)
        print(f"round {round_number}: {net} -> cone {function[1]} as {replacement}, "
              f"mends {len(candidate['mended'])} points, {late:.2f} ns later")
        continue
    else:
        operation, other, _, invert = function
        source = other
        if invert:
            source = new_net()
            add_cell("sg13g2_inv_1", {"A": other, "Y": source})
        master, (first, second, output) = OPERATIONS[operation][1], OPERATIONS[operation][2]
        replacement = new_net()
        keep = set()
        # the new gate reads the old net, so its own input stays on it
        cell = add_cell(master, {first: net, second: source, output: replacement})
        keep.add(cell)
        move_loads(net, replacement, keep)
        frozen.index()
        charge(net, replacement, late, before)
        print(f"round {round_number}: {net} -> {operation}({net}, {'~' if invert else ''}{other}), "
              f"mends {len(candidate['mended'])} points, {late:.2f} ns later")
        continue
    move_loads(net, replacement)
    frozen.index()
    charge(net, replacement, late, before)
    print(f"round {round_number}: {net} -> {function[0]} {function[1]} as {replacement}, "
          f"mends {len(candidate['mended'])} points, {late:.2f} ns later")
else:
    fail("no convergence after 40 rounds")

# proof on the patched model
# Every compared point, and each new register's inputs, must now equal the
# patched synthesis for every register state and input.
for name, register in new_registers.items():
    for pin, net in register["d_built"].items():
        if pin == "CLK":
            continue
        key = (name, pin)
        compared[key] = (net, register["pins"][pin])
left = smt_compare(lambda key: compared[key][0], sorted(compared))
if left and len(earlier) < args.retries:
    print(f"proof: the patched netlist still differs at {sorted(left)[:8]}; searching again with its patterns")
    earlier.append([[[list(key), value] for key, value in pattern.items()] for pattern in left.values()])
    path = args.changes + ".proofs.json"
    with open(path, "w") as handle:
        json.dump(earlier, handle)
    sys.stdout.flush()
    argv = [arg for index, arg in enumerate(sys.argv) if arg != "--proof-patterns"
            and (index == 0 or sys.argv[index - 1] != "--proof-patterns")]
    os.execv(sys.executable, [sys.executable] + argv + ["--proof-patterns", path])
if left:
    fail(f"the patched netlist still differs at {sorted(left)[:8]} after {len(earlier)} retries")
print(f"proved: all {len(compared)} points equal the patched synthesis")

# the patch
# Inputs are existing nets, outputs the nets that take moved loads or feed a
# new register. Synthesis maps it onto the spares' kinds.
used = set()
produced = set()
for name, (master, pins) in new_cells.items():
    for pin, net in pins.items():
        (produced if is_output(master, pin) else used).add(net)
for register in new_registers.values():
    used.update(net for pin, net in register["d_built"].items() if net not in ("clock", "1'b0", "1'b1"))
outputs = sorted({replacement for _, replacement in moves} | {net for register in new_registers.values()
                  for pin, net in register["d_built"].items() if net in produced})
inputs = sorted((used - produced) | {net for _, net in moves if net not in produced})
ports = {}
for index, net in enumerate(inputs):
    ports[net] = f"in_{index}"
for index, net in enumerate(outputs):
    ports[net] = f"out_{index}"
lines = ["// Written by scripts/metal_patch.py: the new logic of the metal-only ECO",
         "module metal_patch (" + ", ".join(ports[net] for net in inputs + outputs) + ");"]
for net in inputs:
    lines.append(f"  input {ports[net]};")
for net in outputs:
    lines.append(f"  output {ports[net]};")
wires = {}
for net in sorted(produced):
    if net not in ports:
        wires[net] = f"w_{len(wires)}"
        lines.append(f"  wire {wires[net]};")
names = {**ports, **wires}
for name, (master, pins) in sorted(new_cells.items()):
    for pin, net in pins.items():
        if is_output(master, pin):
            text = OUTPUTS[master][pin]
            pin_names = {p: names[n] for p, n in pins.items() if not is_output(master, p)}
            lines.append(f"  assign {names[net]} = {verilog_function(text, pin_names)};")
for net in outputs:
    if net not in produced:
        fail(f"output {net} is not driven by the patch")
lines.append("endmodule")
open(args.verilog, "w").write("\n".join(lines) + "\n")

changes = {
    "inputs": {ports[net]: net for net in inputs},
    "outputs": {ports[net]: net for net in outputs},
    "moves": [{"from": net, "to": replacement, "loads": []} for net, replacement in moves],
    "registers": {name: {"master": register["master"],
                         "pins": {pin: (ports.get(net, net)) for pin, net in register["d_built"].items()}}
                  for name, register in new_registers.items()},
}
# the loads that move, as the routed database names them
for move in changes["moves"]:
    move["loads"] = sorted(f"{name}/{pin}" for name, (master, pins) in frozen.cells.items()
                           if name in frozen_base_cells
                           for pin, net in pins.items() if net == move["to"])
open(args.changes, "w").write(json.dumps(changes, indent=2) + "\n")
print(f"patch: {len(new_cells)} gates before mapping, {len(inputs)} inputs, {len(outputs)} outputs, "
      f"{len(moves)} nets rectified, {len(new_registers)} new registers")
print("METAL PATCH: found")
