#!/usr/bin/env python3
"""Functional patch of the tile: the cells that turn release 1.2's routed netlist into the patched RTL's function.

Both netlists are simulated from the same values at their cut points (ports and registers, paired by name). The
register inputs that differ mark the changed logic. For each group of changed registers, the script looks for one
net of the old netlist whose loads, moved to a net of the new synthesis, make every register input and output
port equal again, and copies the smallest such cone of new cells. The result is checked by a second simulation
from other values, and the equivalence check of the sign-off proves it in full.
"""

import argparse
import itertools
import json
import pathlib
import random
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist import Simulator, compile_function, logic_levels, read_liberty, read_verilog  # noqa: E402

CONSTANTS = {"1'b0": 0, "1'h0": 0}
ONES = {"1'b1", "1'h1"}


def log(message):
    print(f"derive_patch: {message}", flush=True)


class Values:
    """Random values of the cut points. Whole buses are often all ones or all zeros, all ones or zeros but
    one bit, or a number below 128, so that wide detectors, carries and register addresses are reached, and
    detectors are told apart from their partial terms."""

    def __init__(self, bits, seed):
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.random = random.Random(seed)
        self.buses = {}
        self.points = {}

    def _bus(self, name):
        if name not in self.buses:
            modes = [0] * 7
            single = {}
            small = {}
            for index in range(self.bits):
                draw = self.random.randrange(16)
                if draw >= 11:
                    # Registers hold Q or its complement, so a number is drawn in either polarity
                    number = self.random.randrange(128) ^ (-1 if draw >= 14 else 0)
                    small[number] = small.get(number, 0) | 1 << index
                    continue
                mode = (0 if draw < 3 else 1 if draw < 5 else 2 if draw < 7 else 3 if draw < 8 else
                        4 if draw < 9 else 5 if draw < 10 else 6)
                modes[mode] |= 1 << index
                if mode >= 5:
                    position = self.random.randrange(32)
                    single[position] = single.get(position, 0) | 1 << index
            self.buses[name] = (modes, single, small)
        return self.buses[name]

    def point(self, key):
        if key not in self.points:
            match = re.match(r"(.*)\[(\d+)\](.*)$", key)
            modes, single, small = self._bus(match.group(1) + match.group(3) if match else key)
            free, ones, _, high, low, ones_but_one, zeros_but_one = modes
            position = int(match.group(2)) if match else 0
            hit = single.get(position, 0)
            numbers = 0
            for number, patterns in small.items():
                if number >> position & 1:
                    numbers |= patterns
            words = [self.random.getrandbits(self.bits) for _ in range(3)]
            self.points[key] = ((words[0] & free) | ones | ((words[0] | words[1] | words[2]) & high)
                                | (words[0] & words[1] & words[2] & low)
                                | (ones_but_one & (self.mask ^ hit)) | (zeros_but_one & hit) | numbers)
        return self.points[key]


def cut_key(source):
    instance, pin = source
    return f"port:{pin}" if instance == "" else f"register:{instance}.{pin}"


def simulate(simulator, values, held):
    result = {}
    for net, source in simulator.cut_points().items():
        key = cut_key(source)
        result[net] = held[key] if key in held else values.point(key)
    simulator.run(result, values.mask)
    return result


def value(values, net, mask):
    if net in CONSTANTS:
        return 0
    if net in ONES:
        return mask
    return values[net]


def clock_gate(netlist, library, drivers, instance):
    """The clock gate that drives a register's clock through buffers, or None."""
    net = netlist.cells[instance][1].get("CLK")
    while net is not None:
        source = drivers.get(net)
        if source is None or source[0] == "":
            return None
        kind, pins = netlist.cells[source[0]]
        if kind.startswith("ICG"):
            return source[0]
        cell = library[kind]
        if cell["sequential"] or cell["inputs"] != ["A"] or cell["outputs"].get(source[1]) not in ("A", "(A)"):
            return None
        net = pins["A"]
    return None


class Point:
    """A register's next state, or an output port. A register behind a clock gate takes D only while the
    gate's enable is high, so its next state is ENA ? D : Q. Pins are read at each evaluation, so that moved
    loads count."""

    def __init__(self, label, old_pins, new_pins):
        self.label = label
        self.old_pins = old_pins
        self.new_pins = new_pins

    @staticmethod
    def _evaluate(netlist, pins, values, mask):
        def read(reference):
            instance, pin = reference
            return value(values, pin if instance == "" else netlist.cells[instance][1][pin], mask)
        if "port" in pins:
            return read(pins["port"])
        data = read(pins["D"])
        if "ENA" not in pins:
            return data
        enable = read(pins["ENA"])
        return (enable & data) | ((mask ^ enable) & (mask ^ read(pins["QN"])))

    def old_value(self, old, values, mask):
        return self._evaluate(old, self.old_pins, values, mask)

    def new_value(self, new, values, mask):
        return self._evaluate(new, self.new_pins, values, mask)

    @staticmethod
    def _nets(netlist, pins):
        return [netlist.cells[instance][1][pin] if instance else pin
                for role, (instance, pin) in pins.items() if role != "QN"]

    def old_nets(self, old):
        return self._nets(old, self.old_pins)

    def new_nets(self, new):
        return self._nets(new, self.new_pins)


def compare_points(old, new, library, skip_ports):
    """Register next states and output ports that must agree in both netlists."""
    old_drivers = old.drivers(library)
    new_drivers = new.drivers(library)
    points = []
    for instance, (kind, pins) in new.cells.items():
        if not library[kind]["sequential"] or kind.startswith("ICG"):
            continue
        if instance not in old.cells:
            sys.exit(f"derive_patch: register {instance} of the new netlist is not in the old one")
        old_pins = {"D": (instance, "D"), "QN": (instance, "QN")}
        new_pins = {"D": (instance, "D"), "QN": (instance, "QN")}
        new_gate = clock_gate(new, library, new_drivers, instance)
        old_gate = clock_gate(old, library, old_drivers, instance)
        if (new_gate is None) != (old_gate is None):
            sys.exit(f"derive_patch: register {instance} has a clock gate in only one netlist")
        if new_gate is not None:
            old_pins["ENA"] = (old_gate, "ENA")
            new_pins["ENA"] = (new_gate, "ENA")
        points.append(Point(instance, old_pins, new_pins))
    for port in new.outputs:
        if not any(re.fullmatch(pattern, port) for pattern in skip_ports):
            points.append(Point(port, {"port": ("", port)}, {"port": ("", port)}))
    return points


def fan_in(netlist, library, drivers, nets):
    """Combinational cells in the fan-in of the nets, and the nets they drive."""
    cells = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = drivers.get(net)
        if source is None or source[0] == "":
            continue
        kind, pins = netlist.cells[source[0]]
        if library[kind]["sequential"]:
            continue
        cells.add(source[0])
        for pin in library[kind]["inputs"]:
            stack.append(pins[pin])
    return cells, seen


def tree(operands, kind):
    """An AND or OR of the operands, as a tree of cells of up to five inputs."""
    gates = {"AND": {2: "AND2x2", 3: "AND3x1", 4: "AND4x1", 5: "AND5x1"},
             "OR": {2: "OR2x2", 3: "OR3x1", 4: "OR4x1", 5: "OR5x1"}}[kind]
    level = list(operands)
    while len(level) > 1:
        following = []
        for start in range(0, len(level), 5):
            chunk = level[start:start + 5]
            if len(chunk) == 1:
                following.append(chunk[0])
            else:
                pins = ("A", "B", "C", "D", "E")[:len(chunk)]
                following.append(("cell", gates[len(chunk)] + "_ASAP7_75t_R", tuple(zip(pins, chunk))))
        level = following
    return level[0]


def truth_sets(words, need_one, need_zero, mask):
    """Minterms of the support that must be 1 and 0, or (None, None) where one minterm needs both."""
    on = set()
    off = set()
    for minterm in range(1 << len(words)):
        selected = mask
        for index, word in enumerate(words):
            selected &= word if minterm >> index & 1 else mask ^ word
        ones = selected & need_one
        zeros = selected & need_zero
        if ones and zeros:
            return None, None
        if ones:
            on.add(minterm)
        if zeros:
            off.add(minterm)
    return on, off


class CellTable:
    """Truth tables of the cells that the patch may add, for every order of their inputs, with inverted inputs
    priced as one inverter each."""

    def __init__(self, library, pattern):
        self.library = library
        self.functions = {}
        self.outputs = {}
        self.tables = {1: [], 2: [], 3: [], 4: []}
        for name, cell in sorted(library.items()):
            if cell["sequential"] or len(cell["outputs"]) != 1 or not re.match(pattern, name):
                continue
            size = len(cell["inputs"])
            output, function = next(iter(cell["outputs"].items()))
            compiled = compile_function(function)
            self.functions[name] = compiled
            self.outputs[name] = output
            if size not in self.tables:
                continue
            for order in itertools.permutations(cell["inputs"]):
                for inverted in itertools.product((False, True), repeat=size):
                    table = set()
                    for minterm in range(1 << size):
                        words = {pin: (minterm >> index & 1) ^ flip for index, (pin, flip)
                                 in enumerate(zip(order, inverted))}
                        if compiled(words, 1):
                            table.add(minterm)
                    self.tables[size].append((sum(inverted), name, order, inverted, frozenset(table)))
        for size in self.tables:
            self.tables[size].sort(key=lambda entry: (entry[0], entry[1]))

    def cheapest(self, size, on, off):
        for _, name, order, inverted, table in self.tables[size]:
            if on <= table and not off & table:
                return name, order, inverted
        return None

    def evaluate(self, name, words, mask):
        return self.functions[name](words, mask)

    def output(self, name):
        return self.outputs[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="release 1.2's netlist, written from the routed database")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", action="append", default=["scan_en=0"], help="PORT=0|1 held in both")
    parser.add_argument("--skip-port", action="append", default=["scan_out.*"],
                        help="output ports that the new netlist does not drive yet")
    parser.add_argument("--prefix", default="eco13_")
    parser.add_argument("--bits", type=int, default=32768)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--added-cells", default=r"^(AND|OR|NAND|NOR|AO|OA|AOI|OAI)\d+x[12]_ASAP7_75t_R$",
                        help="cells that the patch may add, besides copies of the new synthesis")
    parser.add_argument("--depth", type=int, default=4, help="the most logic levels from a changed register "
                        "to an input of the added cell")
    parser.add_argument("--final-cells", default=r"^(AND|OR|AO|OA)\d+x2_ASAP7_75t_R$",
                        help="cells that may drive a moved pin: the strong ones, since the pin may be a clock "
                        "gate's enable, whose setup grows with a slow edge")
    parser.add_argument("--data-penalty", type=int, default=4,
                        help="cells that a change on a data path, not a clock gate's enable, counts extra")
    parser.add_argument("--literals", type=int, default=40, help="the most literals in an added term")
    parser.add_argument("--levels", type=int, default=6,
                        help="the most cells between a register or port and an input of the added logic, so that "
                        "the patch does not hang on a long path such as an incrementer's carry")
    parser.add_argument("--largest", type=int, default=60, help="the most new cells that one signal may need")
    arguments = parser.parse_args()
    start = time.time()

    # Read both netlists
    library = read_liberty(arguments.liberty)
    old = read_verilog(arguments.old)
    new = read_verilog(arguments.new)
    log(f"old {len(old.cells)} cells, new {len(new.cells)} cells, {len(library)} library cells")
    cells = CellTable(library, arguments.added_cells)
    final_cells = CellTable(library, arguments.final_cells)
    old_simulator = Simulator(old, library)
    new_simulator = Simulator(new, library)
    old_drivers = old.drivers(library)
    new_drivers = new.drivers(library)
    old_loads = old.loads(library)
    old_levels = logic_levels(old_simulator)
    old_cut_points = old_simulator.cut_points()
    new_levels = logic_levels(new_simulator)

    # Simulate both from the same cut-point values
    values = Values(arguments.bits, arguments.seed)
    held = {}
    for setting in arguments.hold:
        port, level = setting.split("=")
        held[f"port:{port}"] = values.mask if level == "1" else 0
    old_values = simulate(old_simulator, values, held)
    new_values = simulate(new_simulator, values, held)
    points = compare_points(old, new, library, arguments.skip_port)
    mask = values.mask
    differing = [point for point in points
                 if point.old_value(old, old_values, mask) != point.new_value(new, new_values, mask)]
    log(f"{len(points)} compared points, {len(differing)} differ ({time.time() - start:.0f} s)")
    if not differing:
        sys.exit("derive_patch: the netlists agree on every point, so there is nothing to patch")

    # Reach rare conditions in the changed logic more often
    # A decode such as one register address is true on a handful of random patterns, too few to meet the
    # other conditions of a write. Half the patterns copy the inputs of one such rare net from a pattern where
    # it is true, and keep their other inputs.
    cones = []
    for netlist, simulator, drivers, nets in (
            (old, old_simulator, old_drivers, [net for point in differing for net in point.old_nets(old)]),
            (new, new_simulator, new_drivers, [net for point in differing for net in point.new_nets(new)])):
        cones.append((netlist, simulator, drivers, fan_in(netlist, library, drivers, nets)[1]))

    def enrich(values, old_values, new_values, simulators=None):
        rare = []
        for index, ((netlist, simulator, drivers, nets), simulated) in enumerate(zip(cones, (old_values, new_values))):
            if simulators is not None:
                simulator = simulators[index]
                drivers = netlist.drivers(library)
            cut = simulator.cut_points()
            for net in sorted(nets):
                word = simulated.get(net)
                if word is None or net in cut:
                    continue
                ones = bin(word).count("1")
                if 0 < ones < values.bits // 100 or 0 < values.bits - ones < values.bits // 100:
                    witness = word if ones < values.bits // 2 else values.mask ^ word
                    support = {cut_key(cut[point]) for point in fan_in(netlist, library, drivers, [net])[1]
                               if point in cut}
                    support = {key for key in support if key not in held}
                    rare.append((sorted(support), [index for index in range(values.bits) if witness >> index & 1]))
        generator = random.Random(arguments.seed + 7)
        for index in range(values.bits // 2, values.bits):
            support, witnesses = rare[generator.randrange(len(rare))]
            source = witnesses[generator.randrange(len(witnesses))]
            for key in support:
                word = values.point(key)
                if (word >> source & 1) != (word >> index & 1):
                    values.points[key] = word ^ (1 << index)
        return len(rare)

    rare_count = enrich(values, old_values, new_values)
    old_values = simulate(old_simulator, values, held)
    new_values = simulate(new_simulator, values, held)
    differing = [point for point in points
                 if point.old_value(old, old_values, mask) != point.new_value(new, new_values, mask)]
    log(f"{rare_count} rare nets reached more often; {len(differing)} points differ ({time.time() - start:.0f} s)")

    # Group the differing points by register bus
    groups = {}
    for point in differing:
        match = re.match(r"(.*)\[\d+\][^.\[]*$", point.label)
        key = (match.group(1), "") if match else (point.label, "")
        groups.setdefault(key, []).append(point)
    log("groups: " + ", ".join(f"{name[0]} ({len(members)})" for name, members in sorted(groups.items())))

    # Nets of the old netlist by value, for reuse as the patch's inputs
    by_value = {}
    for net, word in old_values.items():
        by_value.setdefault(word, net)

    def reused(net):
        """The old net with the same value as a new net, if any."""
        if net in CONSTANTS or net in ONES:
            return net
        return by_value.get(new_values[net])

    def patch_cone(root):
        """New cells that must be copied to build root from reused nets, or None past a register."""
        cells = []
        seen = set()
        stack = [root]
        while stack:
            net = stack.pop()
            if net in seen or reused(net) is not None:
                continue
            seen.add(net)
            instance = new_drivers[net][0]
            if instance == "":
                return None
            kind, pins = new.cells[instance]
            if library[kind]["sequential"]:
                return None
            cells.append(instance)
            stack.extend(pins[pin] for pin in library[kind]["inputs"])
        return cells

    def reach(netlist, drivers, points_of_group):
        """Nets in the fan-in of the group's points, with the set of points that each reaches."""
        sets = {}
        for index, reference in enumerate(points_of_group):
            _, nets = fan_in(netlist, library, drivers, reference.old_nets(old) if netlist is old
                             else reference.new_nets(new))
            for net in nets:
                sets.setdefault(net, set()).add(index)
        return sets

    def depths(netlist, drivers, nets, limit):
        """Logic levels from the given nets back to each net of their fan-in, up to limit."""
        result = {net: 0 for net in nets}
        frontier = list(nets)
        for level in range(1, limit + 1):
            following = []
            for net in frontier:
                source = drivers.get(net)
                if source is None or source[0] == "":
                    continue
                kind, pins = netlist.cells[source[0]]
                if library[kind]["sequential"]:
                    continue
                for pin in library[kind]["inputs"]:
                    if pins[pin] not in result:
                        result[pins[pin]] = level
                        following.append(pins[pin])
            frontier = following
        return result

    # Nets whose every path ends in one group's register inputs
    old_sequential = {instance for instance, (kind, _) in old.cells.items() if library[kind]["sequential"]}
    old_outputs = set(old.outputs)

    def exclusive_nets(group_pins):
        memo = {}

        def exclusive(net):
            if net in memo:
                return memo[net]
            memo[net] = False
            if net in old_outputs:
                return False
            result = True
            for instance, pin in old_loads.get(net, []):
                if instance in old_sequential:
                    if (instance, pin) not in group_pins:
                        result = False
                        break
                    continue
                kind, pins = old.cells[instance]
                outputs = [pins[name] for name in library[kind]["outputs"] if pins.get(name)]
                if not outputs or not all(exclusive(output) for output in outputs):
                    result = False
                    break
            memo[net] = result
            return result
        return exclusive

    # Expressions of the patch: ("old", net), ("new", net), ("not", e), ("and", a, b), ("or", a, b)
    def evaluate(expression):
        kind = expression[0]
        if kind == "old":
            return value(old_values, expression[1], mask)
        if kind == "new":
            return new_values[expression[1]]
        if kind == "not":
            return mask ^ evaluate(expression[1])
        if kind == "cell":
            words = {pin: evaluate(operand) for pin, operand in expression[2]}
            return cells.evaluate(expression[1], words, mask)
        left, right = evaluate(expression[1]), evaluate(expression[2])
        return left & right if kind == "and" else left | right

    def cost(expression, copied):
        kind = expression[0]
        if kind == "old":
            return 0
        if kind == "new":
            return sum(1 for cell in patch_cone(expression[1]) if cell not in copied)
        if kind == "not":
            if complement(expression[1]) is not None:
                return 0
            return 1 + cost(expression[1], copied)
        if kind == "cell":
            return 1 + sum(cost(operand, copied) for _, operand in expression[2])
        return 1 + cost(expression[1], copied) + cost(expression[2], copied)

    barrier = [len(old_simulator.order)]

    def complement(expression):
        """An old net that already carries the complement of an old net, as an inverter's output does. It must
        come ahead of the class being changed, so that it can't lie behind a moved pin."""
        if expression[0] != "old" or expression[1] not in old_values:
            return None
        net = by_value.get(mask ^ old_values[expression[1]])
        if net is None or "@" in net:
            return None
        source = old_drivers.get(net)
        if source is None:
            return None
        if source[0] != "" and (source[0] not in old_position or old_position[source[0]] >= barrier[0]):
            return None
        return net

    old_order = old_simulator.order
    old_position = {instance: index for index, instance in enumerate(old_order)}
    chosen = []
    copied = set()
    for key, members in sorted(groups.items()):
        group_pins = {reference for point in members for role, reference in point.old_pins.items()
                      if role in ("D", "ENA")}

        def correct(trial):
            good = mask
            for point in members:
                good &= mask ^ (point.old_value(old, trial, mask) ^ point.new_value(new, new_values, mask))
            return good

        # Target classes: nets of one value or its complement whose loads inside the group's own logic,
        # taken together, reach every register of the group
        old_reach = reach(old, old_drivers, members)
        exclusive = exclusive_nets(group_pins)

        def own_loads(net):
            loads = []
            for instance, pin in old_loads.get(net, []):
                if instance in old_sequential:
                    if (instance, pin) in group_pins:
                        loads.append((instance, pin))
                    continue
                kind, pins = old.cells[instance]
                outputs = [pins[name] for name in library[kind]["outputs"] if pins.get(name)]
                if outputs and all(exclusive(output) for output in outputs):
                    loads.append((instance, pin))
            return loads

        enable_pins = {reference for reference in group_pins if reference[1] == "ENA"}

        def exclusive_to_enable(net, seen=None):
            """True where every path from the net ends at a clock gate's enable of the group."""
            seen = seen if seen is not None else set()
            if net in seen:
                return True
            seen.add(net)
            loads = old_loads.get(net, [])
            if not loads:
                return False
            for instance, pin in loads:
                if (instance, pin) in enable_pins:
                    continue
                if instance in old_sequential:
                    return False
                kind, pins = old.cells[instance]
                outputs = [pins[name] for name in library[kind]["outputs"] if pins.get(name)]
                if not outputs or not all(exclusive_to_enable(output, seen) for output in outputs):
                    return False
            return True

        classes = {}
        for net, points_reached in old_reach.items():
            source = old_drivers.get(net)
            if net not in old_values or source is None or source[0] == "" or source[0] in old_sequential:
                continue
            loads = own_loads(net)
            if not loads:
                continue
            word = old_values[net]
            canonical = min(word, mask ^ word)

            # Keep a clock gate's enable apart from data nets of the same value, so that a change of the
            # enable leaves the data paths as they are
            gating = exclusive_to_enable(net)
            enable_loads = [load for load in loads if load in enable_pins]
            shares = [(gating, loads)]
            if not gating and enable_loads:
                shares = [(True, enable_loads), (False, [load for load in loads if load not in enable_pins])]
            for share, share_loads in shares:
                entry = classes.setdefault((canonical, share), {"members": [], "reach": set()})
                entry["members"].append((net, word == canonical, share_loads))
                entry["reach"] |= points_reached
        targets = []
        for (canonical, gating), entry in classes.items():
            entry["gating"] = gating
            if len(entry["reach"]) < len(members):
                continue
            entry["members"].sort(key=lambda member: old_position[old_drivers[member[0]][0]])
            first, positive, _ = entry["members"][0]
            entry["expression"] = ("old", first) if positive else ("not", ("old", first))
            entry["value"] = canonical
            targets.append(entry)
        targets.sort(key=lambda entry: entry["members"][0][0])

        # Split each member's own loads onto a net of their own, so that forcing it leaves other logic alone
        splits = []
        for index, entry in enumerate(targets):
            entry["index"] = index
            for net, positive, loads in entry["members"]:
                name = f"{net}@split{index}"
                for instance, pin in loads:
                    old.cells[instance][1][pin] = name
                old_values[name] = old_values[net]
                splits.append((net, name, loads))

        def forced(entry, level):
            return {f"{net}@split{entry['index']}": (level if positive else mask ^ level)
                    for net, positive, _ in entry["members"]}

        if arguments.verbose:
            for entry in targets:
                log(f"  target class of {entry['expression']}: " + ", ".join(
                    f"{'' if positive else '~'}{net} ({len(loads)} loads)"
                    for net, positive, loads in entry["members"]))

        # Signals of the new synthesis that the old netlist lacks, shared by the whole group
        new_reach = reach(new, new_drivers, members)
        fresh = {}
        near_new = depths(new, new_drivers, [net for point in members for net in point.new_nets(new)],
                          arguments.depth)
        for net, points_reached in new_reach.items():
            if len(points_reached) < len(members) or net not in new_values or reused(net) is not None \
                    or net not in near_new:
                continue
            cone = patch_cone(net)
            if cone is None or len(cone) > arguments.largest or new_levels.get(net, 0) > arguments.levels:
                continue
            word = new_values[net]
            if word not in fresh or len(cone) < len(patch_cone(fresh[word])):
                fresh[word] = net
        signals = [("new", net) for net in sorted(fresh.values())]

        # Old nets that reach the whole group, as further inputs of the added cell
        near_old = depths(old, old_drivers, [net for point in members for net in point.old_nets(old)],
                          arguments.depth)
        inputs = {}
        for net, points_reached in old_reach.items():
            if len(points_reached) == len(members) and net in old_values and net in near_old \
                    and old_levels.get(net, 0) <= arguments.levels:
                inputs.setdefault(old_values[net], net)
        for net in near_new:
            if net in new_values and net not in CONSTANTS and net not in ONES and reused(net) is not None \
                    and old_levels.get(reused(net), 0) <= arguments.levels:
                inputs.setdefault(new_values[net], reused(net))
        shared_old = [("old", net) for net in sorted(inputs.values())]
        log(f"{key[0]}: {len(targets)} target classes, {len(signals)} new signals, {len(shared_old)} old inputs")
        if arguments.verbose:
            log("  new signals: " + ", ".join(f"{net} ({len(patch_cone(net))} cells, level {near_new[net]})"
                                              for _, net in signals))

        # Force each class to 0 and 1, and look for one cell over the class, one new signal and at most one
        # other net that gives a correct group everywhere
        base = dict(old_values)
        found = None
        for entry in targets:
            masks = []
            for level in (0, mask):
                trial = dict(base)
                old_simulator.run(trial, mask, old_order, forced(entry, level))
                masks.append(correct(trial))
            if masks[0] | masks[1] != mask:
                continue
            need_one = masks[1] & (mask ^ masks[0])
            need_zero = masks[0] & (mask ^ masks[1])
            own = entry["expression"]
            own_word = entry["value"]
            barrier[0] = min(old_position[old_drivers[net][0]] for net, _, _ in entry["members"])

            # Open no clock gate where release 1.2 kept it shut, so that the change costs no idle power
            # A gate that also opened there would still be correct, since its registers load their own value,
            # but they would be clocked in idle.
            if entry["gating"]:
                direct = [positive for _, positive, loads in entry["members"]
                          if any(pin == "ENA" for _, pin in loads)]
                if len(set(direct)) != 1:
                    continue
                if direct[0]:
                    need_zero |= mask ^ own_word
                else:
                    need_one |= own_word
                if need_one & need_zero:
                    continue

            # Prefer a clock gate's enable, which is early and off the data path: the packet CRC count, for
            # one, settles late in the cycle
            penalty = 0 if any(pin == "ENA" for _, _, loads in entry["members"] for _, pin in loads) \
                else arguments.data_penalty
            for signal in signals:
                signal_word = evaluate(signal)
                pool = shared_old + [other for other in signals if other != signal]
                others = [()] + [(other,) for other in pool] + list(itertools.combinations(pool, 2))
                for extra in others:
                    support = [own, signal] + list(extra)
                    words = [own_word, signal_word] + [evaluate(other) for other in extra]
                    on, off = truth_sets(words, need_one, need_zero, mask)
                    if on is None:
                        continue
                    match = final_cells.cheapest(len(support), on, off)
                    if match is None:
                        continue
                    master, pins, inverted = match
                    expression = ("cell", master, tuple(
                        (pin, ("not", operand) if flip else operand)
                        for pin, operand, flip in zip(pins, support, inverted)))
                    price = cost(expression, copied) + penalty
                    if found is None or price < found[0]:
                        found = (price, [(entry, expression)])
            # Else terms of literals that turn the class off and on where it must change, so that it becomes
            # (class AND NOT off) OR on. The literals come from the nets near the group, its registers and the
            # new signals, and are chosen greedily, each ruling out the most patterns where its term must stay
            # low.
            def from_ports(operand):
                if operand[0] != "old":
                    return False
                cut = old_cut_points
                sources = [net for net in fan_in(old, library, old_drivers, [operand[1]])[1] if net in cut]
                return bool(sources) and all(cut[net][0] == "" for net in sources)

            def make_term(must_one, must_zero, keep_late=False):
                literals = {}
                register_nets = [("old", old.cells[point.label][1]["QN"]) for point in members]
                for operand in shared_old + register_nets + signals:
                    word = evaluate(operand)
                    for literal, literal_word in ((operand, word), (("not", operand), mask ^ word)):
                        if literal_word & must_one == must_one:
                            price = cost(literal, copied)
                            if literal_word not in literals or price < literals[literal_word][0]:
                                literals[literal_word] = (price, literal)
                term = []
                remaining = must_zero
                while remaining and len(term) < arguments.literals and literals:
                    best = min(literals.items(), key=lambda item: (bin(item[0] & remaining).count("1"), item[1][0]))
                    if best[0] & remaining == remaining:
                        if arguments.verbose:
                            log(f"    term stops with {bin(remaining).count('1')} patterns left after {term}")
                        return None
                    term.append(best[1][1])
                    remaining &= best[0]
                if remaining or not term:
                    return None

                # Drop literals that the others make needless
                for literal in list(term):
                    rest = [other for other in term if other != literal]
                    word = mask
                    for other in rest:
                        word &= evaluate(other)
                    if rest and word & must_zero == 0:
                        term = rest

                # Keep back one literal that comes from input ports alone, such as the reset, for the last cell
                # Ports have the largest input delays of the tile, so their literal should pass one cell only.
                late = None
                if keep_late:
                    for literal in term:
                        if from_ports(literal[1] if literal[0] == "not" else literal):
                            late = literal
                            break
                    if late is not None and len(term) > 1:
                        term = [literal for literal in term if literal is not late]
                    else:
                        late = None

                # Build it as AND(plain literals) and NOR(inverted ones), in trees of up to five inputs
                positive = [literal for literal in term if literal[0] != "not"]
                negative = [literal[1] for literal in term if literal[0] == "not"]
                parts = []
                if positive:
                    parts.append(tree(positive, "AND"))
                if negative:
                    parts.append(("not", tree(negative, "OR")))
                expression = parts[0] if len(parts) == 1 else \
                    ("cell", "AND2x2_ASAP7_75t_R", (("A", parts[0]), ("B", parts[1])))
                return (expression, late) if keep_late else expression

            off_one, off_zero = own_word & need_zero, own_word & need_one
            on_one, on_zero = need_one & (mask ^ own_word), need_zero
            if arguments.verbose:
                log(f"    off term: 1 on {bin(off_one).count('1')}, 0 on {bin(off_zero).count('1')}; on term: 1 on "
                    f"{bin(on_one).count('1')}, 0 on {bin(on_zero).count('1')}")
            off_split = make_term(off_one, off_zero, keep_late=True) if off_one else None
            off_term, off_late = off_split if off_split is not None else (None, None)
            on_term = make_term(on_one, on_zero) if on_one else None
            if (off_term is not None or not off_one) and (on_term is not None or not on_one):
                # Join the class and the terms in one cell, so that a late class passes a single gate
                atoms = []
                for operand in (own, off_term, off_late, on_term):
                    if operand is None:
                        atoms.append(None)
                    elif operand[0] == "not":
                        atoms.append((operand[1], True))
                    else:
                        atoms.append((operand, False))
                support = [atom for atom in atoms if atom is not None]
                table = set()
                for minterm in range(1 << len(support)):
                    bits = iter(minterm >> index & 1 for index in range(len(support)))
                    own_bit, off_bit, late_bit, on_bit = (None if atom is None else next(bits) ^ atom[1]
                                                          for atom in atoms)
                    off_value = off_bit and (late_bit if late_bit is not None else True)
                    if (own_bit and not off_value) or on_bit:
                        table.add(minterm)
                match = final_cells.cheapest(len(support), table, set(range(1 << len(support))) - table)
                if match is None and off_late is not None:
                    off_term = ("cell", "AND2x2_ASAP7_75t_R", (("A", off_term), ("B", off_late)))
                if match is not None:
                    master, pins, inverted = match
                    final = ("cell", master, tuple(
                        (pin, ("not", atom[0]) if flip else atom[0])
                        for pin, atom, flip in zip(pins, support, inverted)))
                else:
                    final = own
                    if off_term is not None:
                        final = ("cell", "AND2x2_ASAP7_75t_R", (("A", final), ("B", ("not", off_term))))
                    if on_term is not None:
                        final = ("cell", "OR2x2_ASAP7_75t_R", (("A", final), ("B", on_term)))
                word = evaluate(final)
                if final != own and word & need_one == need_one and not word & need_zero:
                    price = cost(final, copied) + penalty
                    if found is None or price < found[0]:
                        found = (price, [(entry, final)])
            if arguments.verbose:
                log(f"  {own}: needs 1 on {bin(need_one).count('1')}, 0 on {bin(need_zero).count('1')}; "
                    f"best so far {found[1][0][1] if found else None}")

        # Join the split loads again
        for net, name, loads in splits:
            for instance, pin in loads:
                old.cells[instance][1][pin] = net
            del old_values[name]
        if found is None:
            sys.exit(f"derive_patch: no rectification of one or two net classes found for {key[0]}")
        price, changes = found
        for entry, expression in changes:
            log(f"{key[0]}: {entry['expression']} becomes {expression} (cost {price})")
            stack = [expression]
            while stack:
                node = stack.pop()
                if node[0] == "new":
                    copied.update(patch_cone(node[1]))
                elif node[0] in ("not", "and", "or"):
                    stack.extend(node[1:])
                elif node[0] == "cell":
                    stack.extend(operand for _, operand in node[2])
        chosen.append({"group": key[0], "changes": changes, "cost": price})

    # Write the patch: copied cells, added gates, and the classes' loads moved to the new nets
    patch = {"cells": [], "nets": [], "rewire": [], "groups": []}
    net_names = {}

    def new_net_name():
        name = f"{arguments.prefix}net{len(patch['nets'])}"
        patch["nets"].append(name)
        return name

    def add_cell(master, source, connections):
        patch["cells"].append({"name": f"{arguments.prefix}cell{len(patch['cells'])}", "master": master,
                               "from": source, "pins": connections})

    def copy_net(net):
        """An old net with the new net's value, copying the new net's cone where none exists."""
        old_name = reused(net)
        if old_name is not None:
            return old_name
        if net in net_names:
            return net_names[net]
        instance, pin = new_drivers[net]
        kind, pins = new.cells[instance]
        output = new_net_name()
        net_names[net] = output
        connections = {}
        for name, connected in pins.items():
            if connected is None:
                continue
            if name == pin:
                connections[name] = output
            elif name in library[kind]["inputs"]:
                connections[name] = copy_net(connected)
        add_cell(kind, instance, connections)
        return output

    gates = {"and": ("AND2x2_ASAP7_75t_R", ["A", "B"]), "or": ("OR2x2_ASAP7_75t_R", ["A", "B"]),
             "not": ("INVx1_ASAP7_75t_R", ["A"])}
    built = {}

    def build(expression):
        if expression in built:
            return built[expression]
        kind = expression[0]
        if kind == "old":
            result = expression[1]
        elif kind == "new":
            result = copy_net(expression[1])
        elif kind == "not" and expression[1][0] == "not":
            result = build(expression[1][1])
        elif kind == "not" and complement(expression[1]) is not None:
            result = complement(expression[1])
        elif kind == "cell":
            result = new_net_name()
            connections = {pin: build(operand) for pin, operand in expression[2]}
            connections[cells.output(expression[1])] = result
            add_cell(expression[1], "added cell", connections)
        else:
            master, inputs = gates[kind]
            result = new_net_name()
            connections = {pin: build(operand) for pin, operand in zip(inputs, expression[1:])}
            connections["Y"] = result
            add_cell(master, f"{kind} gate", connections)
        built[expression] = result
        return result

    # Move the loads of each member, in order from the source, unless a member moved before already gives it
    # the new value
    patched_simulator = None
    for choice in chosen:
        for entry, expression in choice["changes"]:
            barrier[0] = min(old_position[old_drivers[net][0]] for net, _, _ in entry["members"])
            required = evaluate(expression)
            positive_net = build(expression)
            moved = 0
            for net, positive, loads in entry["members"]:
                for cell in patch["cells"]:
                    old.cells.setdefault(cell["name"], (cell["master"], dict(cell["pins"])))
                patched_simulator = Simulator(old, library)
                trial = simulate(patched_simulator, values, held)
                if trial[net] == (required if positive else mask ^ required):
                    continue
                target_net = positive_net if positive else build(("not", expression))
                for cell in patch["cells"]:
                    old.cells.setdefault(cell["name"], (cell["master"], dict(cell["pins"])))
                for instance, pin in loads:
                    patch["rewire"].append({"instance": instance, "pin": pin, "old_net": net, "new_net": target_net})
                    old.cells[instance][1][pin] = target_net
                moved += len(loads)
            patch["groups"].append({"group": choice["group"], "class": repr(entry["expression"]),
                                    "function": repr(expression), "net": positive_net, "loads": moved})
    for cell in patch["cells"]:
        old.cells.setdefault(cell["name"], (cell["master"], dict(cell["pins"])))

    # Check the patched netlist from other values
    check_values = Values(arguments.bits, arguments.seed + 1)
    held = {key: (check_values.mask if word else 0) for key, word in held.items()}
    patched_simulator = Simulator(old, library)
    patched_values = simulate(patched_simulator, check_values, held)
    new_check = simulate(new_simulator, check_values, held)
    enrich(check_values, patched_values, new_check, (patched_simulator, new_simulator))
    patched_values = simulate(patched_simulator, check_values, held)
    new_check = simulate(new_simulator, check_values, held)
    left = [point.label for point in points
            if point.old_value(old, patched_values, check_values.mask)
            != point.new_value(new, new_check, check_values.mask)]
    if left:
        sys.exit(f"derive_patch: the patched netlist still differs at {len(left)} points, such as {left[:3]}")
    log(f"patched netlist agrees at all {len(points)} points on {arguments.bits} other patterns")

    # Check that no clock gate opens where release 1.2's stayed shut
    original = read_verilog(arguments.old)
    original_values = simulate(Simulator(original, library), check_values, held)
    opened = []
    for instance, (kind, pins) in original.cells.items():
        if not kind.startswith("ICG"):
            continue
        before = value(original_values, pins["ENA"], check_values.mask)
        after = value(patched_values, old.cells[instance][1]["ENA"], check_values.mask)
        if after & (check_values.mask ^ before):
            opened.append(instance)
    if opened:
        sys.exit(f"derive_patch: the patch opens {len(opened)} clock gates where release 1.2 kept them shut, "
                 f"such as {opened[:3]}")
    log("no clock gate opens where release 1.2 kept it shut")

    patch["summary"] = {"cells": len(patch["cells"]), "nets": len(patch["nets"]),
                        "rewired_pins": len(patch["rewire"]), "compared_points": len(points),
                        "differing_points": len(differing)}
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(json.dumps(patch, indent=1) + "\n")

    # Write the same patch as Tcl lists for the layout script
    def word(text):
        if re.search(r"[{}\\]", text):
            sys.exit(f"derive_patch: name {text!r} can't be written as a Tcl word")
        return "{" + text + "}"

    lines = ["# Generated by eco/derive_patch.py from the netlists that patch.json names"]
    lines.append("set patch_nets [list " + " ".join(word(net) for net in patch["nets"]) + "]")
    lines.append("set patch_cells [list \\")
    for cell in patch["cells"]:
        pins = " ".join(f"{word(pin)} {word(net)}" for pin, net in cell["pins"].items())
        lines.append(f"    [list {word(cell['name'])} {word(cell['master'])} [list {pins}]] \\")
    lines.append("]")
    lines.append("set patch_rewire [list \\")
    for rewire in patch["rewire"]:
        lines.append("    [list " + " ".join(word(rewire[field]) for field in ("instance", "pin", "old_net", "new_net"))
                     + "] \\")
    lines.append("]")
    arguments.out.with_suffix(".tcl").write_text("\n".join(lines) + "\n")
    log(f"wrote {arguments.out}: {len(patch['cells'])} cells, {len(patch['rewire'])} pins moved "
        f"({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
