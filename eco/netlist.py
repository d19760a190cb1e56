"""Gate-level netlists of the tile: reading, cell functions from Liberty, and simulation by bit-parallel words.

Used by the ECO's patch derivation. A netlist is one flat module of library cells, as synthesis and the layout
write it. Each net's value is a Python integer that holds one bit for each of N random patterns.
"""

import gzip
import random
import re

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|SRAM)")


# Liberty: the output functions of combinational cells, and the pins of every cell

def _open(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_liberty(paths):
    """Return {cell: {"inputs": [...], "outputs": {pin: function}, "sequential": bool}}."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        direction = None
        depth = 0
        pin_depth = None
        with _open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match:
                    cell = {"inputs": [], "outputs": {}, "sequential": False}
                    cells[match.group(1)] = cell
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match and cell is not None:
                    pin = match.group(1)
                    direction = None
                    pin_depth = depth
                if re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", stripped) and cell is not None:
                    cell["sequential"] = True
                match = re.match(r"direction\s*:\s*(\w+)", stripped)
                if match and pin is not None:
                    direction = match.group(1)
                    if direction == "input":
                        cell["inputs"].append(pin)
                    elif direction == "output":
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match and pin is not None and direction == "output":
                    cell["outputs"][pin] = match.group(1)
                depth += stripped.count("{") - stripped.count("}")
                if pin is not None and pin_depth is not None and depth <= pin_depth:
                    pin = None
                    pin_depth = None
    return cells


def compile_function(text):
    """Turn a Liberty function into a Python expression over a dict v of input values and a mask m."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def starts_factor(token):
        return token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token))

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or starts_factor(peek()):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(m ^ {parse_not()})"
        value = parse_atom()
        while peek() == "'":
            take()
            value = f"(m ^ {value})"
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "m"
        return f"v[{token!r}]"

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return eval(f"lambda v, m: {expression}")


# Verilog netlists

class Netlist:
    def __init__(self):
        self.name = None
        self.inputs = []
        self.outputs = []
        self.cells = {}      # instance: (cell type, {pin: net})
        self.widths = {}

    def drivers(self, library):
        """Map each net to (instance, pin) of its driver; ports in are ('', port)."""
        result = {}
        for port in self.inputs:
            result[port] = ("", port)
        for instance, (kind, pins) in self.cells.items():
            outputs = library[kind]["outputs"]
            for pin, net in pins.items():
                if pin in outputs and net is not None:
                    result[net] = (instance, pin)
        return result

    def loads(self, library):
        result = {}
        for instance, (kind, pins) in self.cells.items():
            inputs = library[kind]["inputs"]
            for pin, net in pins.items():
                if pin in inputs and net is not None:
                    result.setdefault(net, []).append((instance, pin))
        return result


def _bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def _net(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_verilog(path):
    """Read one flat module of cells. Escaped names lose their backslash and trailing space."""
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statements = text.split(";")
    for statement in statements:
        body = statement.strip()
        if not body:
            continue
        match = re.match(r"module\s+(\S+)", body)
        if match:
            netlist.name = match.group(1)
            continue
        match = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", body, flags=re.S)
        if match:
            width = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
            for name in match.group(5).split(","):
                name = _net(name)
                if not name:
                    continue
                netlist.widths[name] = width
                if match.group(1) == "input":
                    netlist.inputs.extend(_bits(name, width))
                elif match.group(1) == "output":
                    netlist.outputs.extend(_bits(name, width))
            continue
        if body.startswith("endmodule"):
            continue
        if body.startswith("assign"):
            raise ValueError(f"{path}: assign statements are not read: {body[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", body, flags=re.S)
        if not match:
            raise ValueError(f"{path}: unread statement {body[:80]!r}")
        kind = match.group(1)
        instance = _net(match.group(2))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match.group(3)):
            pins[pin] = _net(net) if net.strip() else None
        netlist.cells[instance] = (kind, pins)
    return netlist


# Simulation

class Simulator:
    """Evaluates every combinational net of a netlist from values given to its cut points: input ports and the
    outputs of sequential cells."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.functions = {}
        for kind, _ in netlist.cells.values():
            if kind in self.functions:
                continue
            cell = library.get(kind)
            if cell is None:
                raise KeyError(f"cell {kind} is in no Liberty file")
            if cell["sequential"]:
                self.functions[kind] = None
                continue
            compiled = {}
            for pin, function in cell["outputs"].items():
                if function is None:
                    raise ValueError(f"cell {kind} pin {pin} has no function")
                compiled[pin] = compile_function(function)
            self.functions[kind] = compiled
        self.order = self._order()

    def cut_points(self):
        """Nets driven by ports or sequential cells: {net: (instance or '', pin)}."""
        points = {}
        for port in self.netlist.inputs:
            points[port] = ("", port)
        for instance, (kind, pins) in self.netlist.cells.items():
            if self.functions[kind] is None:
                for pin, net in pins.items():
                    if pin in self.library[kind]["outputs"] and net is not None:
                        points[net] = (instance, pin)
        return points

    def _order(self):
        drivers = {}
        for instance, (kind, pins) in self.netlist.cells.items():
            if self.functions[kind] is None:
                continue
            for pin, net in pins.items():
                if pin in self.functions[kind] and net is not None:
                    drivers[net] = instance
        order = []
        state = {}
        for start in self.netlist.cells:
            if self.functions[self.netlist.cells[start][0]] is None or start in state:
                continue
            stack = [(start, False)]
            while stack:
                instance, done = stack.pop()
                if done:
                    state[instance] = 2
                    order.append(instance)
                    continue
                if state.get(instance) == 2:
                    continue
                if state.get(instance) == 1:
                    raise ValueError(f"combinational loop through {instance}")
                state[instance] = 1
                stack.append((instance, True))
                kind, pins = self.netlist.cells[instance]
                for pin in self.library[kind]["inputs"]:
                    net = pins.get(pin)
                    source = drivers.get(net)
                    if source is not None and state.get(source) != 2:
                        if state.get(source) == 1:
                            raise ValueError(f"combinational loop through {source}")
                        stack.append((source, False))
        return order

    def run(self, values, mask, order=None, forced=None):
        """Fill values (a dict of net values that holds every cut point) for every combinational net. Nets in
        forced keep the value given there, whatever drives them."""
        forced = forced or {}
        values.update(forced)
        for instance in order if order is not None else self.order:
            kind, pins = self.netlist.cells[instance]
            inputs = {}
            for pin in self.library[kind]["inputs"]:
                net = pins.get(pin)
                if net is None:
                    raise ValueError(f"{instance}.{pin} is unconnected")
                if net in ("1'b0", "1'h0"):
                    inputs[pin] = 0
                elif net in ("1'b1", "1'h1"):
                    inputs[pin] = mask
                else:
                    inputs[pin] = values[net]
            for pin, function in self.functions[kind].items():
                net = pins.get(pin)
                if net is not None and net not in forced:
                    values[net] = function(inputs, mask)
        return values


def logic_levels(simulator):
    """The number of cells between each net and the nearest cut point behind its slowest input."""
    levels = {net: 0 for net in simulator.cut_points()}
    netlist = simulator.netlist
    for instance in simulator.order:
        kind, pins = netlist.cells[instance]
        level = 1 + max((levels.get(pins.get(pin), 0) for pin in simulator.library[kind]["inputs"]), default=0)
        for pin in simulator.functions[kind]:
            net = pins.get(pin)
            if net is not None:
                levels[net] = level
    return levels


def random_words(names, bits, seed):
    generator = random.Random(seed)
    return {name: generator.getrandbits(bits) for name in names}
