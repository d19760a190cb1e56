# Gate netlists and their capture cycle

import gzip
import re


class NetlistError(Exception):
    pass


# Liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    leftover = re.sub(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^\s]", "", text)
    if leftover:
        raise NetlistError(f"unread Liberty function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise NetlistError(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise NetlistError(f"unread Liberty function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise NetlistError(f"unread Liberty function {text!r}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


def python_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "m" if tree[1] else "0"
    if kind == "not":
        return f"(m ^ {python_text(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(tree[1], names)} {operator} {python_text(tree[2], names)})"


def verilog_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_text(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_text(tree[1], names)} {operator} {verilog_text(tree[2], names)})"


def compile_tree(tree, order):
    """Return f(values, m) for a tuple of words in the given pin order, m being the all-lanes mask."""
    names = {pin: f"v[{index}]" for index, pin in enumerate(order)}
    return eval(f"lambda v, m: {python_text(tree, names)}")


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.directions = {}
        self.flop = None
        self.gate = None
        self.gating = None
        self.sequential = False

    def kind(self):
        if self.gating is not None:
            return "gate"
        if self.flop is not None:
            return "flop"
        if self.sequential:
            return "other"
        return "logic"


def _open(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")


def read_liberty(paths, wanted):
    """Read the named cells: pins, directions, output functions, flop groups and clock gate roles."""
    cells = {}
    for path in paths:
        with _open(path) as handle:
            stack = []
            skip = 0
            for line in handle:
                if skip:
                    skip += line.count("{") - line.count("}")
                    continue
                group = GROUP.match(line)
                if group:
                    kind = group.group(1)
                    argument = group.group(2).strip().strip('"')
                    if kind == "cell" and argument not in wanted:
                        skip = line.count("{") - line.count("}")
                        continue
                    if kind == "cell":
                        cells[argument] = Cell(argument)
                        stack = [("cell", cells[argument])]
                    elif stack:
                        stack.append((kind, argument))
                        cell = stack[0][1]
                        if kind == "pin" and len(stack) == 2:
                            cell.directions.setdefault(argument, None)
                        elif kind == "ff" and len(stack) == 2:
                            states = [name.strip() for name in argument.split(",")]
                            cell.flop = {"states": states}
                        elif kind in ("latch", "statetable", "ff_bank", "latch_bank") and len(stack) == 2:
                            cell.sequential = True
                    closes = line.count("}") - line.count("{") + 1
                    for _ in range(max(closes, 0)):
                        if stack:
                            stack.pop()
                    continue
                attribute = ATTRIBUTE.match(line)
                if attribute and stack:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    cell = stack[0][1]
                    if len(stack) == 1 and key == "clock_gating_integrated_cell":
                        cell.gating = value
                    elif len(stack) == 2 and stack[1][0] == "pin":
                        pin = stack[1][1]
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key in ("function", "state_function"):
                            cell.outputs[pin] = value
                        elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                            cell.gate = cell.gate or {}
                            cell.gate[key[len("clock_gate_"):-len("_pin")]] = pin
                    elif len(stack) == 2 and stack[1][0] == "ff":
                        cell.flop[key] = value
                for _ in range(line.count("}") - line.count("{")):
                    if stack:
                        stack.pop()
    for cell in cells.values():
        cell.inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        missing = [pin for pin in outputs if pin not in cell.outputs]
        if missing:
            raise NetlistError(f"{cell.name}: no function for {missing}")
        cell.outputs = {pin: cell.outputs[pin] for pin in outputs}
    return cells


# Verilog netlist

class Netlist:
    def __init__(self):
        self.name = None
        self.inputs = []
        self.outputs = []
        self.instances = {}

    def connect(self, library):
        self.driver = {port: ("", port) for port in self.inputs}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = library[master]
            for pin, net in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{name}: {master} has no pin {pin}")
                if net is None or is_constant(net):
                    continue
                if direction == "output":
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.outputs:
            self.loads.setdefault(port, []).append(("", port))
        floating = sorted(net for net in self.loads if net not in self.driver)
        if floating:
            raise NetlistError(f"{len(floating)} nets without a driver, such as {floating[:3]}")


def is_constant(net):
    return net in ("1'b0", "1'b1", "1'h0", "1'h1")


def _name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_verilog(path):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = 0
    for statement in text.split(";"):
        body = statement.strip()
        if not body:
            continue
        if body.startswith("module"):
            modules += 1
            netlist.name = body.split()[1].split("(")[0]
            continue
        if body == "endmodule":
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", body, flags=re.S)
        if declaration:
            names = [_name(name) for name in declaration.group(5).split(",")]
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                step = -1 if high >= low else 1
                bits = [f"{name}[{index}]" for name in names for index in range(high, low + step, step)]
            else:
                bits = names
            if declaration.group(1) == "input":
                netlist.inputs.extend(bits)
            elif declaration.group(1) == "output":
                netlist.outputs.extend(bits)
            elif declaration.group(1) == "inout":
                raise NetlistError(f"{path}: inout ports are not modelled")
            continue
        instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", body, flags=re.S)
        if not instance or body.startswith("assign"):
            raise NetlistError(f"{path}: unread statement {body[:100]!r}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", instance.group(3)):
            pins[pin] = _name(net) if net.strip() else None
        netlist.instances[_name(instance.group(2))] = (instance.group(1), pins)
    if modules != 1:
        raise NetlistError(f"{path}: {modules} modules, one flat module expected")
    return netlist


# Constant nets under fixed port values

def constant_nets(netlist, library, fixed):
    """Three-valued propagation: the nets that hold 0 or 1 whatever the free ports and the flops hold."""
    values = dict(fixed)
    for name in logic_order(netlist, library):
        master, pins = netlist.instances[name]
        cell = library[master]
        if cell.kind() != "logic":
            continue
        known = {}
        unknown = []
        for pin in cell.inputs:
            net = pins.get(pin)
            value = constant_value(net, values)
            if value is None:
                unknown.append(pin)
            else:
                known[pin] = value
        if len(unknown) > 14:
            continue
        width = 1 << len(unknown)
        mask = (1 << width) - 1
        words = {}
        for index, pin in enumerate(unknown):
            words[pin] = sum(1 << lane for lane in range(width) if lane >> index & 1)
        for pin, value in known.items():
            words[pin] = mask if value else 0
        for pin, function in cell.outputs.items():
            net = pins.get(pin)
            if net is None:
                continue
            tree = parse_function(function)
            word = compile_tree(tree, cell.inputs)(tuple(words[pin] for pin in cell.inputs), mask)
            if word == 0:
                values[net] = 0
            elif word == mask:
                values[net] = 1
    return values


def constant_value(net, values):
    if net in ("1'b0", "1'h0"):
        return 0
    if net in ("1'b1", "1'h1"):
        return 1
    return values.get(net)


def logic_order(netlist, library):
    """Logic cells and clock gates in an order in which every cell comes after the cells that drive it."""
    waiting = {}
    ready = []
    users = {}
    for name, (master, pins) in netlist.instances.items():
        cell = library[master]
        if cell.kind() not in ("logic", "gate"):
            continue
        count = 0
        for pin in cell.inputs:
            net = pins.get(pin)
            source = netlist.driver.get(net)
            if source is None or source[0] == "":
                continue
            if library[netlist.instances[source[0]][0]].kind() in ("logic", "gate"):
                count += 1
                users.setdefault(source[0], []).append(name)
        waiting[name] = count
        if count == 0:
            ready.append(name)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for user in users.get(name, ()):
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if len(order) != len(waiting):
        stuck = sorted(name for name, count in waiting.items() if count > 0)[:5]
        raise NetlistError(f"combinational loop through {stuck}")
    return order


# Capture cycle by bit-parallel words

class Capture:
    """One rising edge of the capture clock over every register of a flat netlist. Each bit of a word is one
    lane, with its own register state, port values and injected pin faults."""

    def __init__(self, netlist, library, clock):
        self.netlist = netlist
        self.library = library
        self.clock = clock
        self.order = logic_order(netlist, library)
        self.functions = {}
        for master in {master for master, _ in netlist.instances.values()}:
            cell = library[master]
            if cell.kind() == "logic":
                self.functions[master] = {pin: compile_tree(parse_function(text), cell.inputs)
                                          for pin, text in cell.outputs.items()}
            elif cell.kind() == "flop":
                if cell.flop.get("clear") or cell.flop.get("preset"):
                    raise NetlistError(f"{master}: flops with clear or preset are not modelled")
                if cell.flop.get("clocked_on") not in cell.inputs:
                    raise NetlistError(f"{master}: flop clocked on {cell.flop.get('clocked_on')!r}")
                states = cell.flop["states"]
                self.functions[master] = {
                    "next": compile_tree(parse_function(cell.flop["next_state"]), cell.inputs),
                    "outputs": {pin: compile_tree(parse_function(text), states[:1] + states[1:2])
                                for pin, text in cell.outputs.items()},
                }
            elif cell.kind() == "gate":
                if cell.gating != "latch_posedge_precontrol":
                    raise NetlistError(f"{master}: clock gate style {cell.gating} is not modelled")
            else:
                raise NetlistError(f"{master}: sequential cell that is not modelled")
        self.flops = sorted(name for name, (master, _) in netlist.instances.items()
                            if library[master].kind() == "flop")

    def _pin(self, values, name, pin, net, faults, mask):
        if net is None:
            raise NetlistError(f"{name}.{pin} is unconnected")
        value = constant_value(net, {})
        word = (mask if value else 0) if value is not None else values[net]
        fault = faults.get((name, pin))
        if fault:
            word = (word & ~fault[0]) | fault[1]
        return word

    def _settle(self, values, faults, mask, latches):
        for name in self.order:
            master, pins = self.netlist.instances[name]
            cell = self.library[master]
            words = tuple(self._pin(values, name, pin, pins.get(pin), faults, mask) for pin in cell.inputs)
            if cell.kind() == "gate":
                clock = words[cell.inputs.index(cell.gate["clock"])]
                enable = words[cell.inputs.index(cell.gate["enable"])]
                test = words[cell.inputs.index(cell.gate["test"])]
                held = latches.get(name, 0)
                if name not in latches and clock:
                    raise NetlistError(f"{name}: clock high while the capture clock is low")
                latches[name] = (held & clock) | ((enable | test) & ~clock & mask)
                outputs = {cell.gate["out"]: clock & latches[name]}
            else:
                outputs = {pin: function(words, mask) for pin, function in self.functions[master].items()}
            for pin, word in outputs.items():
                net = pins.get(pin)
                fault = faults.get((name, pin))
                if fault:
                    word = (word & ~fault[0]) | fault[1]
                if net is not None:
                    values[net] = word

    def run(self, lanes, ports, state, faults):
        """ports: {port: word}, state: {flop: word of its first state variable}, faults: {(instance, pin):
        (lanes forced, lanes forced to 1)}. Return {flop: word} after the edge."""
        mask = (1 << lanes) - 1
        values = {}
        for port in self.netlist.inputs:
            values[port] = ports.get(port, 0) & mask
        for name in self.flops:
            master, pins = self.netlist.instances[name]
            cell = self.library[master]
            word = state.get(name, 0) & mask
            for pin, function in self.functions[master]["outputs"].items():
                output = function((word, mask ^ word), mask)
                fault = faults.get((name, pin))
                if fault:
                    output = (output & ~fault[0]) | fault[1]
                if pins.get(pin) is not None:
                    values[pins[pin]] = output

        # Settle with the clock low, then raise it
        latches = {}
        values[self.clock] = 0
        self._settle(values, faults, mask, latches)
        before = {}
        for name in self.flops:
            master, pins = self.netlist.instances[name]
            cell = self.library[master]
            words = tuple(self._pin(values, name, pin, pins.get(pin), faults, mask) for pin in cell.inputs)
            clock = words[cell.inputs.index(cell.flop["clocked_on"])]
            before[name] = (clock, self.functions[master]["next"](words, mask))
        values[self.clock] = mask
        self._settle(values, faults, mask, latches)

        # Load the registers whose clock rose
        after = {}
        for name in self.flops:
            master, pins = self.netlist.instances[name]
            cell = self.library[master]
            clock = self._pin(values, name, cell.flop["clocked_on"], pins.get(cell.flop["clocked_on"]), faults, mask)
            rising = ~before[name][0] & clock & mask
            after[name] = (before[name][1] & rising) | (state.get(name, 0) & mask & ~rising)
        return after
