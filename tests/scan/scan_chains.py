#!/usr/bin/env python3
"""Scan chain trace and shift setup."""

import argparse
import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
THRESHOLD_SUFFIX = re.compile(r"(_ASAP7_75t)_(L|SL)\b")
SCAN_CLOCK = re.compile(r"^scan_clk(\d*)$")
CLOCKED = re.compile(r"^(SDFH|DFF|ICG|DHL|DLL)")
POLARITY = ("true", "inverted")
TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/ | \(\*.*?\*\)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens(text):
    """Words of a structural Verilog netlist, without comments or attributes."""
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"unreadable text at '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "escaped":
            found.append(("name", match.group(kind)[1:]))
        elif kind:
            found.append((kind, match.group(kind)))
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a declared signal, most significant first."""
        bounds = self.ranges.get(name)
        if bounds is None:
            return [(name, None)]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.words[index] if index < len(self.words) else ("end", "")

    def take(self, value=None):
        word = self.peek()
        if value is not None and word[1] != value:
            raise NetlistError(f"expected '{value}', found '{word[1]}' near word {self.position}")
        self.position += 1
        return word[1]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word != ",":
                    module.port_order.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bounds = None
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self):
        """Terms of a connection: names with optional selects, constants and concatenations."""
        if self.peek()[1] == "{":
            self.take("{")
            parts = []
            while True:
                parts.extend(self.expression())
                if self.take() == "}":
                    return parts
        kind, word = self.peek()
        self.take()
        if kind == "number":
            return [("const", word)]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return [("select", word, high, low)]
        return [("whole", word)]


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])(.+)", text)
    if match is None:
        return [("const", c) for c in format(int(text), "032b")]
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return [("const", "x")] * width
    return [("const", c) for c in format(int(digits, base), f"0{width}b")[-width:]]


def expand(module, terms):
    """Bits of a connection, most significant first."""
    bits = []
    for term in terms:
        if term[0] == "const":
            bits.extend(constant_bits(term[1]))
        elif term[0] == "whole":
            bits.extend(module.bits(term[1]))
        else:
            _, name, high, low = term
            step = -1 if high >= low else 1
            bits.extend((name, index) for index in range(high, low + step, step))
    return bits


class Design:
    """Drivers of every net of every module, found through assigns."""

    def __init__(self, modules, cell_pins):
        self.modules = modules
        self.cell_pins = cell_pins
        self.nets = {}
        self.drivers = {}
        self.connections = {}
        self.fanin = {}
        for module in modules.values():
            self.index(module)

    def index(self, module):
        parent = {}

        def find(bit):
            parent.setdefault(bit, bit)
            while parent[bit] != bit:
                parent[bit] = parent[parent[bit]]
                bit = parent[bit]
            return bit

        for left, right in module.assigns:
            for left_bit, right_bit in zip(expand(module, left), expand(module, right)):
                parent[find(left_bit)] = find(right_bit)

        drivers = {}
        connections = {}

        def drive(bit, source):
            net = find(bit)
            if net in drivers and drivers[net] != source:
                raise NetlistError(f"{module.name}: net {name_of(bit)} has two drivers")
            drivers[net] = source

        for name, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(name):
                    drive(bit, ("port", bit))
        for left, right in module.assigns:
            for bit in expand(module, right):
                if bit[0] == "const":
                    drive(bit, ("const", bit[1]))
        for cell, instance, pins in module.instances:
            connections[instance] = (cell, {pin: expand(module, terms) for pin, terms in pins.items()})
            if cell in self.modules:
                child = self.modules[cell]
                for port, bits in connections[instance][1].items():
                    if child.directions.get(port) == "output":
                        for child_bit, bit in zip(child.bits(port), bits):
                            drive(bit, ("child", instance, child_bit))
                continue
            outputs = self.cell_pins.get(cell)
            if outputs is None:
                raise NetlistError(f"{module.name}: no model of cell {cell} ({instance})")
            for pin in outputs:
                for bit in connections[instance][1].get(pin, []):
                    drive(bit, ("cell", instance, pin))

        self.nets[module.name] = find
        self.drivers[module.name] = drivers
        self.connections[module.name] = connections

    def driver(self, module, bit):
        if bit[0] == "const":
            return ("const", bit[1])
        net = self.nets[module](bit)
        return self.drivers[module].get(net, ("none", bit))

    def trace(self, top, output_bit):
        """Flops from a scan input to a scan output, whether each holds the input's bit inverted, and the
        scan clock ports that reach them."""
        stack = [(top, None)]
        bit = output_bit
        flops = []
        after = []
        clocks = set()
        inversions = 0
        seen = set()
        while True:
            module, _ = stack[-1]
            path = "/".join(instance for _, instance in stack[1:])
            key = (path, module, bit)
            if key in seen:
                raise NetlistError(f"the chain closes on itself at {path_name(path, name_of(bit))}")
            seen.add(key)
            source = self.driver(module, bit)
            if source[0] == "const":
                raise NetlistError(f"tied to {source[1]} at {path_name(path, name_of(bit))}")
            if source[0] == "none":
                raise NetlistError(f"no driver of {path_name(path, name_of(bit))}")
            if source[0] == "port":
                if len(stack) == 1:
                    polarity = [(inversions - count - 1) % 2 for count in after[::-1]]
                    return source[1], flops[::-1], polarity, inversions, clocks
                parent = stack[-2][0]
                instance = stack[-1][1]
                port, index = source[1]
                child = self.modules[module]
                position = child.bits(port).index((port, index))
                bits = self.connections[parent][instance][1].get(port)
                if not bits:
                    raise NetlistError(f"port {port} of {path} is left open")
                bit = bits[position]
                stack.pop()
                continue
            if source[0] == "child":
                _, instance, child_bit = source
                stack.append((self.connections[module][instance][0], instance))
                bit = child_bit
                continue
            _, instance, pin = source
            cell, pins = self.connections[module][instance]
            full = path_name(path, instance)
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(full)
                after.append(inversions)
                inversions += 1
                ports = self.fanin_ports(tuple(stack), single(pins, "CLK", full))
                clocks.update(port for port in ports if SCAN_CLOCK.match(port))
                bit = single(pins, "SI", full)
            elif BUFFER.match(cell):
                bit = single(pins, "A", full)
            elif INVERTER.match(cell):
                inversions += 1
                bit = single(pins, "A", full)
            else:
                raise NetlistError(f"{full} ({cell}, pin {pin}) drives the chain")


    def fanin_ports(self, stack, bit):
        """Top-level input ports in the fan-in of a clock pin, through registers and clock gates by their
        clock pins alone."""
        module = stack[-1][0]
        if bit[0] == "const":
            return frozenset()
        path = "/".join(instance for _, instance in stack[1:])
        key = (path, self.nets[module](bit))
        if key in self.fanin:
            return self.fanin[key]
        self.fanin[key] = frozenset()
        source = self.driver(module, bit)
        found = frozenset()
        if source[0] == "port" and len(stack) == 1:
            found = frozenset([name_of(source[1])])
        elif source[0] == "port":
            instance = stack[-1][1]
            child = self.modules[module]
            port, index = source[1]
            bits = self.connections[stack[-2][0]][instance][1].get(port) or []
            position = child.bits(port).index((port, index))
            if position < len(bits):
                found = self.fanin_ports(stack[:-1], bits[position])
        elif source[0] == "child":
            _, instance, child_bit = source
            found = self.fanin_ports(stack + ((self.connections[module][instance][0], instance),), child_bit)
        elif source[0] == "cell":
            _, instance, pin = source
            cell, pins = self.connections[module][instance]
            inputs = ["CLK"] if CLOCKED.match(cell) else [name for name in pins if name not in self.cell_pins[cell]]
            for name in inputs:
                for input_bit in pins.get(name, []):
                    found = found | self.fanin_ports(stack, input_bit)
        self.fanin[key] = found
        return found


def single(pins, pin, instance):
    bits = pins.get(pin)
    if not bits or len(bits) != 1:
        raise NetlistError(f"pin {pin} of {instance} is not connected")
    return bits[0]


def name_of(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def path_name(path, name):
    return f"{path}/{name}" if path else name


def read_cell_outputs(paths):
    """Output pins of each cell, from the kit's behavioural models."""
    outputs = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
            pins = []
            for declaration in re.finditer(r"^\s*output\s+([^;]+);", match.group(3), re.M):
                pins.extend(name.strip() for name in declaration.group(1).split(","))
            outputs[match.group(1)] = pins
    for cell in list(outputs):
        if cell.endswith("_ASAP7_75t_R"):
            for threshold in ("L", "SL"):
                outputs.setdefault(cell[:-1] + threshold, outputs[cell])
    return outputs


def read_chain_lists(arguments):
    """Chains by instance path: first flop name to the chain's name, port bits and flops."""
    lists = {}
    for argument in arguments:
        prefix, _, path = argument.rpartition("=")
        chains = {}
        current = None
        for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                if len(words) != 5 or not words[4].isdigit():
                    raise NetlistError(f"{path}:{number}: unreadable chain line '{line}'")
                current = {"name": words[1], "in": words[2], "out": words[3], "length": int(words[4]),
                           "flops": []}
                chains[words[1]] = current
            elif current is not None and len(words) == 1:
                current["flops"].append(path_name(prefix, words[0].replace("\\", "")))
            else:
                raise NetlistError(f"{path}:{number}: unreadable line '{line}'")
        for chain in chains.values():
            if chain["length"] != len(chain["flops"]):
                raise NetlistError(f"{path}: chain {chain['name']} states {chain['length']} flops "
                                   f"and lists {len(chain['flops'])}")
        lists[prefix] = chains
    return lists


def compare(traced, ports, lists, top_name, problems):
    """Split a traced chain at instance boundaries and find each part in its chain list.

    Returns the listed chains that the parts match and the length that the lists give the whole chain.
    """
    parts = []
    for flop in traced:
        prefix = flop.rpartition("/")[0]
        if parts and parts[-1][0] == prefix:
            parts[-1][1].append(flop)
        else:
            parts.append((prefix, [flop]))
    used = []
    length = 0
    for prefix, flops in parts:
        chains = lists.get(prefix)
        where = prefix or top_name
        if chains is None:
            problems.append(f"no chain list for {where}")
            length += len(flops)
            continue
        match = [chain for chain in chains.values() if chain["flops"] and chain["flops"][0] == flops[0]]
        if not match:
            problems.append(f"{flops[0]} starts no chain of the list for {where}")
            length += len(flops)
            continue
        chain = match[0]
        used.append((prefix, chain["name"]))
        length += len(chain["flops"])
        if len(parts) == 1 and not prefix and (chain["in"], chain["out"]) != ports:
            problems.append(f"chain {chain['name']} is listed from {chain['in']} to {chain['out']}, "
                            f"the netlist links it from {ports[0]} to {ports[1]}")
        if chain["flops"] == flops:
            continue
        if len(chain["flops"]) != len(flops):
            problems.append(f"chain {chain['name']} of {where} lists {len(chain['flops'])} flops, "
                            f"the netlist links {len(flops)}")
        for position, (listed, linked) in enumerate(zip(chain["flops"], flops)):
            if listed != linked:
                problems.append(f"chain {chain['name']} of {where} differs at flop {position}: "
                                f"listed {listed}, linked {linked}")
                break
    return used, length


def instance_text(module):
    """The design under test, with every input not used by scan held low."""
    lines = [f"  {module.name} dut ("]
    connections = []
    for port in module.port_order:
        direction = module.directions.get(port)
        clock = SCAN_CLOCK.match(port)
        if clock:
            connections.append(f"    .{port} (scan_clk[{int(clock.group(1) or 0)}])")
        elif port in ("scan_in", "scan_out", "scan_en", "scan_mode"):
            connections.append(f"    .{port} ({port})")
        elif direction == "input":
            connections.append(f"    .{port} ('0)")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines)


def read_definition(path):
    """Chains of a definition file, by their scan output port."""
    chains = {}
    current = None
    level = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if words[0] == "design" and len(words) == 2 and level is None:
            level = words[1]
        elif words[0] == "chain" and current is None:
            fields = dict(zip(words[2::2], words[3::2]))
            if len(words) != 12 or set(fields) != {"scan_in", "scan_out", "clock", "length", "output"} \
                    or not fields["length"].isdigit() or fields["output"] not in POLARITY:
                raise NetlistError(f"{where}: unreadable chain line '{line}'")
            current = {"name": words[1], "in": fields["scan_in"], "out": fields["scan_out"],
                       "clock": fields["clock"], "length": int(fields["length"]),
                       "invert": POLARITY.index(fields["output"]), "flops": [], "polarity": []}
            if current["out"] in chains:
                raise NetlistError(f"{where}: a second chain ends at {current['out']}")
        elif words[0] == "end" and current is not None:
            if current["length"] != len(current["flops"]):
                raise NetlistError(f"{where}: chain {current['name']} states {current['length']} registers "
                                   f"and lists {len(current['flops'])}")
            chains[current["out"]] = current
            current = None
        elif current is not None and len(words) == 3 and words[0].isdigit() and words[1] in POLARITY:
            if int(words[0]) != len(current["flops"]) + 1:
                raise NetlistError(f"{where}: register {words[0]} out of order")
            current["polarity"].append(POLARITY.index(words[1]))
            current["flops"].append(words[2])
        else:
            raise NetlistError(f"{where}: unreadable line '{line}'")
    if current is not None:
        raise NetlistError(f"{path}: chain {current['name']} has no end")
    if level is None or not chains:
        raise NetlistError(f"{path}: no design line or no chain")
    return level, chains


def write_definition(path, level, chains):
    lines = [f"# Scan chains of {level}: registers from scan_in to scan_out, and whether each holds the bit",
             "# shifted in at scan_in as it is (true) or complemented (inverted)", f"design {level}"]
    for chain in chains:
        lines.append(f"chain {chain['name']} scan_in {chain['in']} scan_out {chain['out']} clock {chain['clock']} "
                     f"length {len(chain['flops'])} output {POLARITY[chain['invert']]}")
        for position, (flop, polarity) in enumerate(zip(chain["flops"], chain["polarity"]), 1):
            lines.append(f"{position} {POLARITY[polarity]} {flop}")
        lines.append("end")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def check_definition(traced, defined, problems):
    """Differences between a traced chain and its definition."""
    name = defined["name"]
    for key, text in (("in", "scan input"), ("clock", "scan clock"), ("invert", "output polarity")):
        if traced[key] != defined[key]:
            problems.append(f"chain {name}: {text} {describe(key, defined[key])} defined, "
                            f"{describe(key, traced[key])} in the netlist")
    if len(traced["flops"]) != len(defined["flops"]):
        problems.append(f"chain {name}: {len(defined['flops'])} registers defined, "
                        f"{len(traced['flops'])} linked in the netlist")
    for position, (listed, linked) in enumerate(zip(defined["flops"], traced["flops"]), 1):
        if listed != linked:
            problems.append(f"chain {name} differs at register {position}: defined {listed}, linked {linked}")
            break
    for position, (listed, linked) in enumerate(zip(defined["polarity"], traced["polarity"]), 1):
        if listed != linked:
            problems.append(f"chain {name}: register {position} defined {POLARITY[listed]}, "
                            f"{POLARITY[linked]} in the netlist")
            break


def describe(key, value):
    return POLARITY[value] if key == "invert" else value


def trace_chains(design, top, problems):
    """Every chain of the top, traced back from its scan output."""
    traced = []
    for bit in reversed(top.bits("scan_out")):
        try:
            source, flops, polarity, inversions, clocks = design.trace(top.name, bit)
            if source[0] != "scan_in":
                raise NetlistError(f"starts at input {name_of(source)}, not at scan_in")
            if not flops:
                raise NetlistError(f"reaches {name_of(source)} through no flop")
            if len(clocks) != 1:
                raise NetlistError(f"its registers take scan clocks {', '.join(sorted(clocks)) or 'none'}")
        except NetlistError as error:
            problems.append(f"{name_of(bit)}: {error}")
            continue
        traced.append({"name": str(bit[1] or 0), "in": name_of(source), "out": name_of(bit), "clock": clocks.pop(),
                       "flops": flops, "polarity": polarity, "invert": inversions % 2})
        print(f"scan: {name_of(source)} to {name_of(bit)}: {len(flops)} registers on {traced[-1]['clock']}, "
              f"{inversions - len(flops)} inverters between them, "
              f"{'inverting' if inversions % 2 else 'not inverting'}")
    return traced


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist, and write their definition "
                                     "or check it and write the shift setup.")
    parser.add_argument("--netlist", action="append", required=True, help="structural Verilog, repeatable")
    parser.add_argument("--cells", action="append", required=True, help="cell models, repeatable")
    parser.add_argument("--top", help="top module (default: the one that no other instantiates)")
    parser.add_argument("--chains", action="append", default=[],
                        help="the stitch's chain list, as FILE for the top or INSTANCE=FILE for an instance")
    parser.add_argument("--write-definition", type=pathlib.Path, help="chain definition to write")
    parser.add_argument("--definition", type=pathlib.Path, help="chain definition to check and shift")
    parser.add_argument("--margin", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--setup", type=pathlib.Path, help="SystemVerilog setup to write")
    parser.add_argument("--copy-dir", type=pathlib.Path,
                        help="folder for netlist copies with the RVT models' cell names")
    arguments = parser.parse_args()
    if bool(arguments.write_definition) == bool(arguments.definition):
        sys.exit("scan: give either --write-definition with --chains, or --definition with --setup and --copy-dir")
    if arguments.write_definition and not arguments.chains:
        sys.exit("scan: --write-definition needs the stitch's chain lists")
    if arguments.definition and not (arguments.setup and arguments.copy_dir):
        sys.exit("scan: --definition needs --setup and --copy-dir")
    sys.setrecursionlimit(100000)

    # Read the netlists and models
    inputs = arguments.netlist + [argument.rpartition("=")[2] for argument in arguments.chains] + arguments.cells
    inputs += [arguments.definition] if arguments.definition else []
    for path in inputs:
        if not pathlib.Path(path).is_file():
            sys.exit(f"scan: {path} is missing")
    modules = {}
    texts = []
    for path in dict.fromkeys(arguments.netlist):
        text = pathlib.Path(path).read_text()
        print(f"scan: reading {path}")
        try:
            found = Parser(tokens(text)).modules()
        except NetlistError as error:
            sys.exit(f"scan: {path}: {error}")
        for name in found:
            if name in modules:
                sys.exit(f"scan: module {name} is defined twice")
        modules.update(found)
        texts.append(text)
    cell_outputs = read_cell_outputs(arguments.cells)

    instantiated = {cell for module in modules.values() for cell, _, _ in module.instances}
    top_name = arguments.top or next((name for name in modules if name not in instantiated), None)
    if top_name not in modules:
        sys.exit(f"scan: no top module {top_name}")
    top = modules[top_name]
    if "scan_out" not in top.directions or "scan_in" not in top.directions:
        sys.exit(f"scan: {top_name} has no scan_in or scan_out port")
    try:
        design = Design(modules, cell_outputs)
        lists = read_chain_lists(arguments.chains)
        level, defined = read_definition(arguments.definition) if arguments.definition else (top_name, {})
    except NetlistError as error:
        sys.exit(f"scan: {error}")
    if level != top_name:
        sys.exit(f"scan: {arguments.definition} defines the chains of {level}, not of {top_name}")

    # Trace every scan output
    problems = []
    traced = trace_chains(design, top, problems)

    # Write the definition only when the stitch's lists agree with the netlist
    if arguments.write_definition:
        used = []
        for chain in traced:
            matched, length = compare(chain["flops"], (chain["in"], chain["out"]), lists, top_name, problems)
            used.extend(matched)
        for prefix, listed in lists.items():
            for name in listed:
                if used.count((prefix, name)) != 1:
                    problems.append(f"chain {name} of {prefix or top_name} is linked {used.count((prefix, name))} times")
        for problem in problems:
            print(f"scan: MISMATCH {problem}")
        if problems:
            sys.exit(f"scan: {len(problems)} mismatches between the netlist and the chain lists, no definition written")
        write_definition(arguments.write_definition, top_name, traced)
        print(f"scan: wrote {len(traced)} chains of {top_name} to {arguments.write_definition}")
        return

    # Check the definition against the netlist
    by_output = {chain["out"]: chain for chain in traced}
    for out, chain in defined.items():
        if out in by_output:
            check_definition(by_output[out], chain, problems)
        else:
            print(f"scan: {out}: not traced, shifted as chain {chain['name']} of the definition")
    for out in by_output:
        if out not in defined:
            problems.append(f"{out} ends a chain that is not defined")
    for problem in problems:
        print(f"scan: MISMATCH {problem}")
    chains = []
    for out, chain in defined.items():
        position = re.fullmatch(r"scan_in\[(\d+)\]", chain["in"])
        output = re.fullmatch(r"scan_out\[(\d+)\]", out)
        if position is None or output is None:
            sys.exit(f"scan: chain {chain['name']} runs from {chain['in']} to {out}, not between bits of "
                     "scan_in and scan_out")
        chains.append((int(position.group(1)), int(output.group(1)), chain["length"], chain["invert"]))

    # Write the setup of the shift testbench, with the definition's lengths and polarities
    arguments.copy_dir.mkdir(parents=True, exist_ok=True)
    copies = []
    for number, text in enumerate(texts):
        copy = arguments.copy_dir / f"netlist_{number}.v"
        copy.write_text(THRESHOLD_SUFFIX.sub(r"\1_R", text))
        copies.append(copy)
    clocks = sorted(int(SCAN_CLOCK.match(port).group(1) or 0) for port in top.port_order if SCAN_CLOCK.match(port))
    if not clocks or clocks != list(range(len(clocks))):
        sys.exit(f"scan: scan clock ports of {top_name} are not scan_clk or scan_clk0 to scan_clkN")
    longest = max(chain[2] for chain in chains)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int PHASES = {len(clocks)};",
        f"localparam int PATTERN = {longest + arguments.margin};",
        f"localparam int LONGEST = {longest};",
        "localparam int SCAN_IN [CHAINS] = '{" + ", ".join(str(chain[0]) for chain in chains) + "};",
        "localparam int SCAN_OUT [CHAINS] = '{" + ", ".join(str(chain[1]) for chain in chains) + "};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain[2]) for chain in chains) + "};",
        "localparam bit INVERT [CHAINS] = '{" + ", ".join(str(chain[3]) for chain in chains) + "};",
        "",
        f"logic [{len(clocks) - 1}:0] scan_clk;",
        f"logic [{len(top.bits('scan_in')) - 1}:0] scan_in;",
        f"logic [{len(top.bits('scan_out')) - 1}:0] scan_out;",
        "logic scan_en;",
        "logic scan_mode;",
        "",
        instance_text(top),
        "",
    ]
    arguments.setup.write_text("\n".join(lines))
    (arguments.copy_dir / "netlists.f").write_text("".join(f"{copy.resolve()}\n" for copy in copies))
    print(f"scan: {len(chains)} chains to shift, longest {longest}, pattern of {longest + arguments.margin} bits")

    # Exit 3 so that the chains are still shifted
    if problems:
        print(f"scan: {len(problems)} mismatches between the netlist and the definition")
        sys.exit(3)


if __name__ == "__main__":
    main()
