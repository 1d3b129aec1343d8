"""Gives each gate of a mapped patch a free spare cell of its kind in the
routed top, nearest to the pins that it drives and reads, and writes the
connection edits for the metal-only ECO with a report of every assignment.

A gate that reads an existing net may tap it at any of its pins, so its
place is judged against the nearest one. A first placement from the moved
loads backwards is improved by annealing, which weighs each net by the length
of the patch's longest chain through it. New registers take spare flops, and
a flop's reset pin, which the patch holds high, is driven by a spare inverter
of the flop's own group whose input already sits on the group's tie-low net.
"""

import argparse
import functools
import json
import math
import random
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SPARE = re.compile(r"^spare_(r\d+c\d+)_")
OUTPUT_PINS = {"Y", "X", "Q"}


def fail(message):
    print(f"SPARE ASSIGN FAIL: {message}")
    sys.exit(1)


def database_name(name):
    """The netlist's name as the database spells it, brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s[^;]*?\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M):
        places[name] = (master, int(x) / units, int(y) / units)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";\n"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if not found:
            continue
        head = entry.split("+")[0]
        nets[found.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return places, nets


def read_mapped(path):
    text = open(path).read()
    module = text[text.index("module "):]
    gates = {}
    for master, name, body in INSTANCE.findall(module):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in CONNECTION.findall(body)}
        gates[name.lstrip("\\")] = (master, pins)
    assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", module, re.M))
    return gates, assigns


parser = argparse.ArgumentParser()
parser.add_argument("--mapped", required=True, help="the patch as synthesis mapped it onto the spares' kinds")
parser.add_argument("--changes", required=True, help="JSON written by metal_patch.py")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed top")
parser.add_argument("--max-distance", type=float, default=150.0, help="um from a spare to each of its pins")
parser.add_argument("--relaxed", default="", help="loads on a slow clock, whose nets yield near spares to others")
parser.add_argument("--attempts", type=int, default=400, help="orders tried before giving up")
parser.add_argument("--swaps", type=int, default=60000, help="trial moves that may shorten the wiring")
parser.add_argument("--exclude", default="", help="file of spare instances not to use")
parser.add_argument("--max-fanout", type=int, default=8, help="the kit's fanout limit, which taps must keep")
parser.add_argument("--buffered-loads", type=int, default=4, help="moved loads above which a buffer drives them")
parser.add_argument("--timing", help="TSV of each net's arrival and setup slack in the routed top")
parser.add_argument("--edits", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

places, nets = read_def(args.def_file)
changes = json.load(open(args.changes))
gates, assigns = read_mapped(args.mapped)
excluded = set(open(args.exclude).read().split()) if args.exclude else set()

# spares by kind, with their group's tie nets
free = defaultdict(list)
group_inverters = defaultdict(list)
for name, (master, x, y) in places.items():
    found = SPARE.match(name)
    if found and name not in excluded and not master.startswith("sg13g2_tie"):
        free[master].append((name, x, y))
        if master == "sg13g2_inv_1":
            group_inverters[found.group(1)].append(name)
if not free:
    fail("the DEF has no spare cells")
spare_nets = {}
for net, pins in nets.items():
    for instance, pin in pins:
        if SPARE.match(instance):
            spare_nets[(instance, pin)] = net


def pin_places(net):
    result = []
    for instance, pin in nets.get(net, ()):
        if instance in places:
            result.append(places[instance][1:])
    return result


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


# ports of the patch and the nets behind them
inputs = {port: database_name(net) for port, net in changes["inputs"].items()}
outputs = {port: database_name(net) for port, net in changes["outputs"].items()}
moves_by_output = {}
for move in changes["moves"]:
    moves_by_output[database_name(move["to"])] = [
        tuple(load.rsplit("/", 1)) for load in move["loads"]]
for port, net in inputs.items():
    if net.startswith("eco_q_"):
        continue
    if net not in nets:
        fail(f"patch input {port} reads {net}, which the DEF does not have")

# loads that move, by the patch output that takes them
output_loads = {}
for port, net in outputs.items():
    loads = [(database_name(instance), pin) for instance, pin in moves_by_output.get(net, [])]
    for instance, pin in loads:
        if instance not in places:
            fail(f"load {instance}/{pin} is not in the DEF")
    output_loads[port] = loads

all_loads = [places[instance][1:] for loads in output_loads.values() for instance, _ in loads]
if not all_loads:
    fail("the patch moves no load")
centre = (sum(x for x, _ in all_loads) / len(all_loads), sum(y for _, y in all_loads) / len(all_loads))

# Taps within the fanout limit
# An existing net that the patch reads from several gates would take a load
# for each. Where that goes over the limit, one spare buffer taps the net and
# drives the gates instead.
def drivers_on(net):
    return sum(1 for instance, pin in nets.get(net, ()) if instance != "PIN" and pin in OUTPUT_PINS)


moved_away = defaultdict(int)
for move in changes["moves"]:
    moved_away[database_name(move["from"])] += len(move["loads"])
for port, net in sorted(inputs.items()):
    if net.startswith("eco_q_"):
        continue
    readers = [(gate, pin) for gate, (master, pins) in gates.items() for pin, signal in pins.items()
               if signal == port and pin not in OUTPUT_PINS]
    loads = len(nets.get(net, ())) - drivers_on(net) - moved_away[net] + len(readers)
    if len(readers) > 1 and loads > args.max_fanout:
        buffered = f"{port}_tap"
        for gate, pin in readers:
            gates[gate][1][pin] = buffered
        gates[f"tap_{port}"] = ("sg13g2_buf_2", {"A": port, "X": buffered})
        print(f"tap buffer on {net}: {loads} loads with {len(readers)} patch gates, {args.max_fanout} at most")

# Outputs with many loads
# Every spare gate is of the weakest size, so an output that takes more than
# four loads is driven through a spare buffer.
for port, net in sorted(outputs.items()):
    loads = moves_by_output.get(net, [])
    drivers = [gate for gate, (master, pins) in gates.items()
               if any(pin in OUTPUT_PINS and signal == port for pin, signal in pins.items())]
    if len(loads) > args.buffered_loads and len(drivers) == 1 and gates[drivers[0]][0] != "sg13g2_buf_2":
        master, pins = gates[drivers[0]]
        inner = f"{port}_drive"
        for pin, signal in pins.items():
            if pin in OUTPUT_PINS and signal == port:
                pins[pin] = inner
        for gate, (other_master, other_pins) in gates.items():
            for pin, signal in other_pins.items():
                if gate != drivers[0] and pin not in OUTPUT_PINS and signal == port:
                    other_pins[pin] = inner
        gates[f"drive_{port}"] = ("sg13g2_buf_2", {"A": inner, "X": port})
        print(f"output buffer for {net}: {len(loads)} loads")

# Setup slack of the existing nets, by which the wiring of gates on tight
# paths weighs more
slack = {}
if args.timing:
    for line in open(args.timing):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            fail(f"timing line not understood: {line.strip()}")
        slack[fields[0]] = math.inf if "inf" in fields[3].lower() else float(fields[3])

# net of each patch signal in the layout
layout_net = {}
for port, net in inputs.items():
    layout_net[port] = net
for port, net in outputs.items():
    layout_net[port] = net
wire_count = 0
for name, (master, pins) in gates.items():
    for pin, signal in pins.items():
        if signal not in layout_net:
            wire_count += 1
            layout_net[signal] = f"eco_{wire_count}"
for left, right in assigns.items():
    left, right = left.lstrip("\\"), right.lstrip("\\")
    if left in outputs and right in inputs:
        fail(f"patch output {left} is a wire from {right}: move the loads to {inputs[right]} instead")
    fail(f"unexpected assignment {left} = {right} in the mapped patch")

# new registers take spare flops near the centre of the moved loads
assignments = []
edits = []
used = set()


def take(kind, target, anchors):
    best = None
    for entry in free.get(kind, ()):
        name, x, y = entry
        if name in used:
            continue
        reach = max([distance((x, y), anchor) for anchor in anchors] or [0.0])
        score = (reach > args.max_distance, distance((x, y), target) + reach)
        if best is None or score < best[0]:
            best = (score, entry, reach)
    if best is None or best[0][0]:
        count = len([entry for entry in free.get(kind, ()) if entry[0] not in used])
        fail(f"no free {kind} within {args.max_distance:.0f} um of {target[0]:.1f}, {target[1]:.1f} "
             f"({count} free in all)")
    used.add(best[1][0])
    return best[1], best[2]


register_places = {}
for name, register in changes["registers"].items():
    master = register["master"]
    q_net = database_name("eco_q_" + re.sub(r"[^A-Za-z0-9_]", "_", name))
    readers = [gate for gate, (_, pins) in gates.items() if any(layout_net.get(s) == q_net for s in pins.values())]
    (spare, x, y), reach = take(master, centre, [])
    register_places[q_net] = (x, y)
    group = SPARE.match(spare).group(1)
    assignments.append((f"register {name}", master, spare, x, y, reach))
    edits.append((spare, "Q", q_net))
    for pin, signal in register["pins"].items():
        if pin == "CLK":
            continue
        if signal == "1'b1":
            inverters = [inverter for inverter in group_inverters[group] if inverter not in used]
            if not inverters:
                fail(f"no free inverter in group {group} to hold {spare}/{pin} high")
            used.add(inverters[0])
            tie_net = f"eco_high_{len(edits)}"
            edits.append((inverters[0], "Y", tie_net))
            edits.append((spare, pin, tie_net))
            assignments.append((f"{spare}/{pin} high", "sg13g2_inv_1", inverters[0], *places[inverters[0]][1:], 0.0))
        elif signal == "1'b0":
            continue
        else:
            edits.append((spare, pin, layout_net.get(signal, database_name(signal))))

# gates
# Each gate's place is the mean of its anchors: the nearest pin of each net
# that it reads, the loads that it takes and the other gates that it meets.
target = {gate: centre for gate in gates}
for _ in range(4):
    for gate, (master, pins) in gates.items():
        anchors = []
        for pin, signal in pins.items():
            net = layout_net[signal]
            if signal in inputs:
                if net in register_places:
                    anchors.append(register_places[net])
                else:
                    places_of_net = pin_places(net)
                    if places_of_net:
                        anchors.append(min(places_of_net, key=lambda p: distance(p, target[gate])))
            if signal in outputs:
                anchors.extend(places[instance][1:] for instance, _ in output_loads[signal])
            for other, (_, other_pins) in gates.items():
                if other != gate and signal in other_pins.values():
                    anchors.append(target[other])
        if anchors:
            target[gate] = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))

# Gates are placed from the moved loads backwards, each on the free spare of
# its kind that is nearest to all that it meets: its loads, the gates already
# placed beside it, and the nearest pin of each net that it reads.
def anchors_of(gate, spot):
    master, pins = gates[gate]
    found = []
    for signal in pins.values():
        net = layout_net[signal]
        if signal in outputs:
            found.extend(places[instance][1:] for instance, _ in output_loads[signal])
        if signal in inputs:
            if net in register_places:
                found.append(register_places[net])
            else:
                taps = pin_places(net)
                if taps:
                    found.append(min(taps, key=lambda p: distance(p, spot)))
        for other, (_, other_pins) in gates.items():
            if other != gate and other in placed and signal in other_pins.values():
                found.append(placed[other][1:])
    return found


def place_gate(gate):
    master = gates[gate][0]
    best = None
    for entry in free.get(master, ()):
        if entry[0] in used:
            continue
        spot = entry[1:]
        lengths = [distance(spot, anchor) for anchor in anchors_of(gate, spot)]
        reach = max(lengths or [0.0])
        score = (reach > args.max_distance, sum(lengths) + distance(spot, target[gate]))
        if best is None or score < best[0]:
            best = (score, entry, reach)
    if best is None or best[0][0]:
        count = len([entry for entry in free.get(master, ()) if entry[0] not in used])
        raise Shortage(f"no free {master} within {args.max_distance:.0f} um of all that {gate} meets "
                       f"(near {target[gate][0]:.1f}, {target[gate][1]:.1f}; {count} free in all)")
    used.add(best[1][0])
    return best[1], best[2]


class Shortage(Exception):
    pass


driven_by = {}
for gate, (master, pins) in gates.items():
    for pin, signal in pins.items():
        if pin in OUTPUT_PINS:
            driven_by[signal] = gate
order = []
queue = [gate for gate, (_, pins) in gates.items() if any(s in outputs for s in pins.values())]
while queue:
    gate = queue.pop(0)
    if gate in order:
        continue
    order.append(gate)
    for pin, signal in gates[gate][1].items():
        if pin not in OUTPUT_PINS and signal in driven_by:
            queue.append(driven_by[signal])
order.extend(gate for gate in gates if gate not in order)
# The order decides which gate gets a scarce spare. The order from the loads
# goes first, then seeded shuffles of it, and the first order that places
# every gate within reach wins.
shuffler = random.Random(1)
taken_before = set(used)
shortage = None
for attempt in range(args.attempts):
    used = set(taken_before)
    placed = {}
    chosen = []
    try:
        for gate in order:
            (spare, x, y), reach = place_gate(gate)
            placed[gate] = (spare, x, y)
            chosen.append((gate, spare, x, y, reach))
    except Shortage as error:
        shortage = shortage or str(error)
        order = order[:]
        shuffler.shuffle(order)
        continue
    print(f"spares placed on attempt {attempt + 1}")
    break
else:
    fail(f"{shortage}, and in {args.attempts} other orders")
# Improvement by swaps
# Each patch net is judged by the half perimeter of its pins: the spares on
# it, the loads it takes and, for an existing net, its pin nearest to the
# spares that read it. A gate moves to another free spare of its kind, or two
# gates of one kind trade places, whenever that shortens the wiring and keeps
# every pin within reach. Short nets keep the spares' weak drivers fast.
signal_gates = defaultdict(list)
for gate, (master, pins) in gates.items():
    for pin, signal in pins.items():
        signal_gates[signal].append(gate)


# Nets on long chains of the patch weigh more, since their delays add up.
levels_in, levels_out = {}, {}


def level_in(gate):
    if gate not in levels_in:
        levels_in[gate] = 1 + max((level_in(driven_by[s]) for p, s in gates[gate][1].items()
                                   if p not in OUTPUT_PINS and s in driven_by), default=0)
    return levels_in[gate]


def level_out(gate):
    if gate not in levels_out:
        outs = [s for p, s in gates[gate][1].items() if p in OUTPUT_PINS]
        readers = [g for s in outs for g in signal_gates[s] if g != gate]
        levels_out[gate] = 1 + max((level_out(g) for g in readers), default=0)
    return levels_out[gate]


def reached_outputs(gate, seen=None):
    seen = set() if seen is None else seen
    found = set()
    for pin, signal in gates[gate][1].items():
        if pin not in OUTPUT_PINS:
            continue
        if signal in outputs:
            found.add(signal)
        for reader in signal_gates[signal]:
            if reader != gate and reader not in seen:
                seen.add(reader)
                found |= reached_outputs(reader, seen)
    return found


def relaxed(signal):
    """A net whose every path ends at loads on a slow clock, such as the TAP's."""
    ends = set()
    for gate in signal_gates[signal]:
        ends |= reached_outputs(gate)
    if signal in outputs:
        ends.add(signal)
    loads = [instance for end in ends for instance, _ in output_loads.get(end, ())]
    return bool(args.relaxed) and bool(loads) and all(re.match(args.relaxed, load) for load in loads)


def signal_slack(signal):
    """The least slack of the existing nets at the ends of the gates on signal:
    the nets they read and the nets whose loads they take."""
    found = math.inf
    for gate in signal_gates[signal]:
        for pin, other in gates[gate][1].items():
            if other in inputs:
                found = min(found, slack.get(inputs[other], math.inf))
            if other in outputs:
                for move in changes["moves"]:
                    if database_name(move["to"]) == outputs[other]:
                        found = min(found, slack.get(database_name(move["from"]), math.inf))
    return found


@functools.lru_cache(maxsize=None)
def signal_weight(signal):
    weight = max((level_in(g) + level_out(g) - 1 for g in signal_gates[signal]), default=1) ** 2
    # A net on a path with little slack left weighs up to nine times more.
    weight *= 1.0 + 4.0 * min(2.0, max(0.0, TIGHT - signal_slack(signal)))
    return weight / 20.0 if relaxed(signal) else weight


TIGHT = 4.0


def signal_points(signal, where):
    points = [where[gate] for gate in signal_gates[signal]]
    net = layout_net[signal]
    if signal in outputs:
        points.extend(places[instance][1:] for instance, _ in output_loads[signal])
    if signal in inputs:
        if net in register_places:
            points.append(register_places[net])
        elif points:
            taps = pin_places(net)
            centre_x = sum(x for x, _ in points) / len(points)
            centre_y = sum(y for _, y in points) / len(points)
            points.append(min(taps, key=lambda p: distance(p, (centre_x, centre_y))))
    return points


def signal_cost(signal, where):
    points = signal_points(signal, where)
    xs, ys = [x for x, _ in points], [y for _, y in points]
    length = max(xs) - min(xs) + max(ys) - min(ys)
    far = max((distance(where[gate], point) for gate in signal_gates[signal] for point in points), default=0.0)
    # Long hops cost more than their length, since a spare's weak driver
    # slows with the square of its wire.
    spread = sum(distance(where[gate], point) ** 2 for gate in signal_gates[signal] for point in points) / 25.0
    return signal_weight(signal) * (length + spread) + (1e6 if far > args.max_distance else 0.0)


where = {gate: (x, y) for gate, spare, x, y, reach in chosen}
owner = {gate: spare for gate, spare, x, y, reach in chosen}
spot_of = {entry[0]: entry[1:] for entries in free.values() for entry in entries}


def total(where):
    return sum(signal_cost(signal, where) for signal in signal_gates)


cost = total(where)
start_cost = cost
best = (cost, dict(where), dict(owner))
improver = random.Random(2)
for step in range(args.swaps):
    gate = improver.choice(sorted(gates))
    master = gates[gate][0]
    candidates = [entry[0] for entry in free[master] if entry[0] not in used or entry[0] == owner[gate]]
    others = [other for other in gates if other != gate and gates[other][0] == master]
    trial_where, trial_owner = dict(where), dict(owner)
    if others and improver.random() < 0.3:
        other = improver.choice(others)
        trial_owner[gate], trial_owner[other] = owner[other], owner[gate]
        trial_where[gate], trial_where[other] = where[other], where[gate]
        touched = {gate, other}
    else:
        spare = improver.choice(candidates)
        if spare == owner[gate]:
            continue
        trial_owner[gate] = spare
        trial_where[gate] = spot_of[spare]
        touched = {gate}
    signals = {signal for moved in touched for signal in gates[moved][1].values()}
    before = sum(signal_cost(signal, where) for signal in signals)
    after = sum(signal_cost(signal, trial_where) for signal in signals)
    # Annealing: a worse move passes now and then while the temperature is
    # high, so that gates can trade places in rings of three or more.
    temperature = 2e5 * (1.0 - step / args.swaps) ** 3 + 1e-9
    if after < before or improver.random() < math.exp(-(after - before) / temperature):
        for moved in touched:
            if trial_owner[moved] != owner[moved] and owner[moved] not in trial_owner.values():
                used.discard(owner[moved])
        used.update(trial_owner.values())
        where, owner = trial_where, trial_owner
        cost += after - before
        if cost < best[0]:
            best = (cost, dict(where), dict(owner))
cost, where, owner = best
used = set(taken_before) | set(owner.values())
print(f"patch wiring cost: {start_cost:.0f} after placement, {cost:.0f} after {args.swaps} trial moves")
chosen = []
for gate in order:
    x, y = where[gate]
    loads = [p for signal in gates[gate][1].values() for p in signal_points(signal, where)]
    chosen.append((gate, owner[gate], x, y, max((distance((x, y), p) for p in loads), default=0.0)))

for gate, spare, x, y, reach in chosen:
    master, pins = gates[gate]
    for pin, signal in pins.items():
        edits.append((spare, pin, layout_net[signal]))
    assignments.append((gate, master, spare, x, y, reach))
for signal, loads in output_loads.items():
    for instance, pin in loads:
        edits.append((instance, pin, layout_net[signal]))

# reach between gates, and to the nets that they read
worst = 0.0
lines = []
for gate, (master, pins) in gates.items():
    spare, x, y = placed[gate]
    reach = 0.0
    for pin, signal in pins.items():
        net = layout_net[signal]
        if signal in inputs and net not in register_places:
            reach = max(reach, min(distance((x, y), p) for p in pin_places(net)))
        for other, (_, other_pins) in gates.items():
            if other != gate and signal in other_pins.values():
                reach = max(reach, distance((x, y), placed[other][1:]))
    worst = max(worst, reach)
    if reach > args.max_distance:
        fail(f"{spare} for {gate} is {reach:.1f} um from a net it reads or a gate it meets")

report = [f"# Written by scripts/spare_assign.py from {args.mapped} and {args.def_file}",
          f"# {len(assignments)} spares, at most {args.max_distance:.0f} um from each pin they drive or read",
          "role\tkind\tspare\tx_um\ty_um\tfarthest_load_um"]
for role, master, spare, x, y, reach in assignments:
    report.append(f"{role}\t{master}\t{spare}\t{x:.2f}\t{y:.2f}\t{reach:.1f}")
kinds = defaultdict(int)
for _, master, _, _, _, _ in assignments:
    kinds[master] += 1
for master in sorted(free):
    left = len([entry for entry in free[master] if entry[0] not in used])
    report.append(f"# {master}: {kinds.get(master, 0)} used, {left} left")
open(args.report, "w").write("\n".join(report) + "\n")

# the edits: every new or changed pin with its net
seen = set()
lines = [f"# Written by scripts/spare_assign.py: connections of the metal-only ECO",
         "set metal_connect {"]
for instance, pin, net in edits:
    if (instance, pin) in seen:
        fail(f"{instance}/{pin} is connected twice")
    seen.add((instance, pin))
    lines.append(f"  {{{{{instance}}} {pin} {{{net}}}}}")
lines.append("}")
open(args.edits, "w").write("\n".join(lines) + "\n")
print("\n".join(report))
print(f"SPARE ASSIGN: {len(assignments)} spares, {len(edits)} pin edits, widest reach {worst:.1f} um")
