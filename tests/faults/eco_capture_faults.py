#!/usr/bin/env python3
# Stuck-at faults of the ECO cells in scan capture

import argparse
import fnmatch
import json
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist as gates  # noqa: E402

COUNTERS = ["LINK_CRC_ERRORS", "PACKET_CRC_ERRORS", "FRAMING_ERRORS", "ROUTE_DROPS", "TIMEOUT_CLOSES", "FLITS_IN"]
COUNTER_BIT = re.compile(r"u_regs\.g_counter\[(\d+)\]\.value\[\d+\]")


class Failure(Exception):
    pass


def say(message):
    print(f"faults: {message}", flush=True)


# Capture mode from the constraints

def read_capture_mode(path, netlist):
    text = Path(path).read_text()
    text = re.sub(r"\\\n", " ", text)
    fixed = {}
    clocks = []
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        case = re.match(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]", line)
        if case:
            value = {"0": 0, "1": 1, "zero": 0, "one": 1}.get(case.group(1))
            if value is None:
                raise Failure(f"{path}: unread case analysis {line!r}")
            for port in port_bits(case.group(2), netlist, path):
                fixed[port] = value
        clock = re.match(r"create_clock\b.*\[get_ports\s+(\{[^}]*\}|\S+)\]", line)
        if clock:
            clocks.extend(port_bits(clock.group(1), netlist, path))
    if len(clocks) != 1:
        raise Failure(f"{path}: {len(clocks)} clock ports, the capture cycle needs exactly one")
    if not fixed:
        raise Failure(f"{path}: no case analysis")
    return fixed, clocks[0]


def port_bits(pattern_text, netlist, path):
    bits = []
    for pattern in pattern_text.strip("{}").split():
        matched = [port for port in netlist.inputs
                   if fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(port.split("[")[0], pattern)]
        if not matched:
            raise Failure(f"{path}: {pattern} matches no input port")
        bits.extend(matched)
    return bits


# Patch against the netlist

def read_patch(path, netlist, library):
    try:
        patch = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"{path}: {error}")
    cells = patch.get("cells")
    if not isinstance(cells, list) or not cells:
        raise Failure(f"{path}: the patch lists no added cells, so the fault list would be empty")
    problems = []
    names = [entry.get("name") for entry in cells]
    problems.extend(f"{name} is listed twice" for name in sorted({name for name in names if names.count(name) > 1}))
    for entry in cells:
        name, master = entry.get("name"), entry.get("master")
        if name not in netlist.instances:
            problems.append(f"{name} is not in the netlist")
            continue
        placed_master, placed_pins = netlist.instances[name]
        if placed_master != master:
            problems.append(f"{name} is {placed_master} in the netlist, {master} in the patch")
        if placed_pins != entry.get("pins"):
            problems.append(f"{name} pins {placed_pins} in the netlist, {entry.get('pins')} in the patch")
        if master in library and set(entry.get("pins", {})) != set(library[master].directions):
            problems.append(f"{name} does not name every pin of {master}")
    for move in patch.get("rewire", []):
        placed = netlist.instances.get(move["instance"])
        if placed is None or placed[1].get(move["pin"]) != move["new_net"]:
            problems.append(f"{move['instance']}.{move['pin']} is not on {move['new_net']}")
    if problems:
        raise Failure(f"{path} disagrees with the netlist: " + "; ".join(problems[:5]))
    return [entry["name"] for entry in cells]


# Fault list and equivalence classes

def fault_list(added, netlist, library):
    sites = []
    for name in added:
        master, pins = netlist.instances[name]
        cell = library[master]
        if cell.kind() != "logic":
            raise Failure(f"{name} is a {master}, only logic cells are modelled as fault sites")
        for pin in cell.inputs + list(cell.outputs):
            if pins.get(pin) is None:
                raise Failure(f"{name}.{pin} is unconnected")
            sites.append({"cell": name, "master": master, "pin": pin, "net": pins[pin],
                          "direction": "input" if pin in cell.inputs else "output"})
    faults = [{"site": index, "value": value, **site} for index, site in enumerate(sites) for value in (0, 1)]
    if not faults:
        raise Failure("the fault list is empty")
    for index, fault in enumerate(faults):
        fault["id"] = index
        fault["name"] = f"{fault['cell']}/{fault['pin']} stuck-at-{fault['value']}"
    return sites, faults


def collapse(faults, netlist, library):
    """Union faults whose faulty cell functions agree, and both ends of a net with one driver and one load."""
    parent = list(range(len(faults)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def join(first, second):
        parent[find(first)] = find(second)

    by_cell = {}
    for fault in faults:
        by_cell.setdefault(fault["cell"], []).append(fault)
    for name, members in by_cell.items():
        cell = library[netlist.instances[name][0]]
        width = 1 << len(cell.inputs)
        mask = (1 << width) - 1
        words = [sum(1 << lane for lane in range(width) if lane >> index & 1) for index in range(len(cell.inputs))]
        functions = {pin: gates.compile_tree(gates.parse_function(text), cell.inputs)
                     for pin, text in cell.outputs.items()}
        tables = {}
        for fault in members:
            forced = list(words)
            if fault["direction"] == "input":
                forced[cell.inputs.index(fault["pin"])] = mask if fault["value"] else 0
            table = []
            for pin, function in functions.items():
                word = function(tuple(forced), mask)
                if pin == fault["pin"]:
                    word = mask if fault["value"] else 0
                table.append(word)
            tables.setdefault(tuple(table), []).append(fault["id"])
        for ids in tables.values():
            for other in ids[1:]:
                join(ids[0], other)

    ends = {}
    for fault in faults:
        ends[(fault["cell"], fault["pin"], fault["value"])] = fault["id"]
    for fault in faults:
        if fault["direction"] != "output":
            continue
        loads = netlist.loads.get(fault["net"], [])
        if len(loads) == 1 and (loads[0][0], loads[0][1], fault["value"]) in ends:
            join(fault["id"], ends[(loads[0][0], loads[0][1], fault["value"])])

    classes = {}
    for fault in faults:
        classes.setdefault(find(fault["id"]), []).append(fault["id"])
    for members in classes.values():
        for index in members:
            faults[index]["class"] = min(members)
    return sorted(classes.values())


# Clock paths of the registers

def clock_gates(netlist, library, constants, clock):
    """Map each flop to the clock gates on its path from the capture clock."""
    memo = {}

    def trace(net, depth):
        if net in memo:
            return memo[net]
        if depth > 200:
            raise Failure(f"clock path through {net} is too deep")
        source = netlist.driver.get(net)
        if source is None:
            raise Failure(f"clock net {net} has no driver")
        name, pin = source
        if name == "":
            if pin != clock:
                raise Failure(f"clock net {net} comes from port {pin}, not from {clock}")
            result = ((), False)
        else:
            master, pins = netlist.instances[name]
            cell = library[master]
            if cell.kind() == "gate":
                above, inverted = trace(pins[cell.gate["clock"]], depth + 1)
                result = (above + (name,), inverted)
            elif cell.kind() == "logic":
                free = [input_pin for input_pin in cell.inputs
                        if gates.constant_value(pins.get(input_pin), constants) is None]
                if len(free) != 1:
                    raise Failure(f"clock passes {name} ({master}) with {len(free)} free inputs")
                words = tuple(0b10 if input_pin == free[0] else
                              (0b11 if gates.constant_value(pins.get(input_pin), constants) else 0)
                              for input_pin in cell.inputs)
                word = gates.compile_tree(gates.parse_function(cell.outputs[pin]), cell.inputs)(words, 0b11)
                if word not in (0b10, 0b01):
                    raise Failure(f"clock does not pass {name} ({master}) as a buffer or an inverter")
                above, inverted = trace(pins[free[0]], depth + 1)
                result = (above, inverted ^ (word == 0b01))
            else:
                raise Failure(f"clock net {net} is driven by {name} ({master})")
        memo[net] = result
        return result

    paths = {}
    for name, (master, pins) in netlist.instances.items():
        cell = library[master]
        if cell.kind() == "flop":
            path, inverted = trace(pins[cell.flop["clocked_on"]], 0)
            if inverted:
                raise Failure(f"{name} is clocked on the falling edge of {clock}")
            paths[name] = path
    return paths


# Cone of the added cells

def forward_cone(netlist, library, start_cells, paths):
    cells = set(start_cells)
    flops = set()
    stack = []
    for name in start_cells:
        master, pins = netlist.instances[name]
        stack.extend(pins[pin] for pin in library[master].outputs if pins.get(pin) is not None)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "":
                raise Failure(f"added logic reaches output port {pin}, which the capture model does not observe")
            master, pins = netlist.instances[name]
            cell = library[master]
            if cell.kind() == "logic":
                cells.add(name)
                stack.extend(pins[output] for output in cell.outputs if pins.get(output) is not None)
            elif cell.kind() == "flop":
                if pin == cell.flop["clocked_on"]:
                    raise Failure(f"added logic reaches the clock of {name}")
                flops.add(name)
            elif cell.kind() == "gate":
                if pin == cell.gate["clock"]:
                    raise Failure(f"added logic reaches the clock of {name}")
                flops.update(flop for flop, path in paths.items() if name in path)
    return cells, flops


def backward_cone(netlist, library, roots, fixed, clock):
    cells = set()
    states = set()
    ports = set()
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net is None or gates.is_constant(net):
            continue
        seen.add(net)
        name, pin = netlist.driver[net]
        if name == "":
            if pin == clock:
                raise Failure(f"the capture clock reaches data net {net}")
            if pin not in fixed:
                ports.add(pin)
            continue
        master, pins = netlist.instances[name]
        cell = library[master]
        if cell.kind() == "flop":
            states.add(name)
        elif cell.kind() == "logic":
            cells.add(name)
            stack.extend(pins.get(input_pin) for input_pin in cell.inputs)
        else:
            raise Failure(f"a gated clock from {name} reaches data net {net}")
    return cells, states, ports


# Miter of good and faulty cones for the SAT solver

class Model:
    def __init__(self, netlist, library, sites, added, observed, paths, fixed, clock):
        self.netlist = netlist
        self.library = library
        self.observed = sorted(observed)
        self.gates = sorted({gate for flop in self.observed for gate in paths[flop]})
        self.paths = paths
        roots = []
        for flop in self.observed:
            master, pins = netlist.instances[flop]
            cell = library[master]
            roots.extend(pins.get(pin) for pin in cell.inputs if pin != cell.flop["clocked_on"])
        for gate in self.gates:
            master, pins = netlist.instances[gate]
            roots.extend(pins.get(library[master].gate[role]) for role in ("enable", "test"))
        for name in added:
            master, pins = netlist.instances[name]
            roots.extend(pins.get(pin) for pin in library[master].inputs)
        cells, states, ports = backward_cone(netlist, library, roots, fixed, clock)
        self.cells = sorted(cells | set(added))
        self.states = sorted(states | set(self.observed))
        self.ports = sorted(ports)
        self.fixed = fixed
        affected, _ = forward_cone(netlist, library, added, paths)
        self.faulty = sorted(set(self.cells) & affected)
        self.faulty_nets = set()
        for name in self.faulty:
            master, pins = netlist.instances[name]
            self.faulty_nets.update(pins[pin] for pin in library[master].outputs if pins.get(pin) is not None)
        self.sites = sites
        self.width = max(2, (2 * len(sites)).bit_length())
        self.no_fault = 2 * len(sites)
        self.ids = {}

    def wire(self, net, faulty):
        if net is None:
            return None
        if gates.is_constant(net):
            return net
        prefix = "f" if faulty and net in self.faulty_nets else "g"
        if net not in self.ids:
            self.ids[net] = len(self.ids)
        return f"{prefix}{self.ids[net]}"

    def verilog(self):
        lines = []
        body = []
        state_index = {flop: index for index, flop in enumerate(self.states)}
        port_index = {port: index for index, port in enumerate(self.ports)}

        # Cut points
        for flop in self.states:
            master, pins = self.netlist.instances[flop]
            cell = self.library[master]
            names = {cell.flop["states"][0]: f"state[{state_index[flop]}]"}
            if len(cell.flop["states"]) > 1:
                names[cell.flop["states"][1]] = f"~state[{state_index[flop]}]"
            for pin, text in cell.outputs.items():
                if pins.get(pin) is not None:
                    expression = gates.verilog_text(gates.parse_function(text), names)
                    body.append(f"  assign {self.wire(pins[pin], False)} = {expression};")
        for port in self.ports:
            body.append(f"  assign {self.wire(port, False)} = ports[{port_index[port]}];")
        for port, value in sorted(self.fixed.items()):
            if port in self.netlist.loads:
                body.append(f"  assign {self.wire(port, False)} = 1'b{value};")

        # Cells, twice where a fault can reach them
        site_index = {(site["cell"], site["pin"]): index for index, site in enumerate(self.sites)}
        for number, name in enumerate(self.cells):
            master, pins = self.netlist.instances[name]
            cell = self.library[master]
            for faulty in (False, True):
                if faulty and name not in self.faulty:
                    continue
                connections = []
                for pin in cell.inputs + list(cell.outputs):
                    net = pins.get(pin)
                    if net is None:
                        if pin in cell.inputs:
                            raise Failure(f"{name}.{pin} is unconnected")
                        continue
                    wire = self.wire(net, faulty)
                    site = site_index.get((name, pin)) if faulty else None
                    if site is not None:
                        tap = f"s{site}"
                        body.append(f"  wire {tap};")
                        selected = f"fault_index[{self.width - 1}:1] == {self.width - 1}'d{site}"
                        if pin in cell.inputs:
                            body.append(f"  assign {tap} = ({selected}) ? fault_index[0] : {wire};")
                        else:
                            body.append(f"  assign {wire} = ({selected}) ? fault_index[0] : {tap};")
                        wire = tap
                    connections.append(f".{pin}({wire})")
                prefix = "f" if faulty else "g"
                body.append(f"  {master} {prefix}_cell{number} ({', '.join(connections)});")

        # Next state of each observed register
        for faulty in (False, True):
            vector = "fault_next" if faulty else "good_next"
            enables = "fault_enable" if faulty else "good_enable"
            for index, gate in enumerate(self.gates):
                master, pins = self.netlist.instances[gate]
                roles = self.library[master].gate
                body.append(f"  assign {enables}[{index}] = {self.wire(pins[roles['enable']], faulty)} | "
                            f"{self.wire(pins[roles['test']], faulty)};")
            for index, flop in enumerate(self.observed):
                master, pins = self.netlist.instances[flop]
                cell = self.library[master]
                names = {pin: self.wire(pins[pin], faulty) for pin in cell.inputs if pin != cell.flop["clocked_on"]}
                next_state = gates.verilog_text(gates.parse_function(cell.flop["next_state"]), names)
                enable = " & ".join(f"{enables}[{self.gates.index(gate)}]" for gate in self.paths[flop]) or "1'b1"
                body.append(f"  assign {vector}[{index}] = ({enable}) ? {next_state} : state[{state_index[flop]}];")

        lines.append("module capture_cone (state, ports, fault_index, difference, opens, shuts, good_next, "
                     "fault_next);")
        lines.append(f"  input [{max(len(self.states), 1) - 1}:0] state;")
        lines.append(f"  input [{max(len(self.ports), 1) - 1}:0] ports;")
        lines.append(f"  input [{self.width - 1}:0] fault_index;")
        lines.append("  output difference, opens, shuts;")
        lines.append(f"  output [{len(self.observed) - 1}:0] good_next, fault_next;")
        gate_width = max(len(self.gates), 1)
        lines.append(f"  wire [{gate_width - 1}:0] good_enable, fault_enable;")
        if not self.gates:
            body.append("  assign good_enable = 1'b1;")
            body.append("  assign fault_enable = 1'b1;")
        declared = sorted(self.ids.items(), key=lambda item: item[1])
        for net, number in declared:
            lines.append(f"  wire g{number};")
            if net in self.faulty_nets:
                lines.append(f"  wire f{number};")
        lines.extend(body)
        lines.append("  assign difference = |(good_next ^ fault_next);")
        lines.append("  assign opens = |(fault_enable & ~good_enable);")
        lines.append("  assign shuts = |(good_enable & ~fault_enable);")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


# Yosys runs

def solve(yosys, libraries, cone, calls, stem, jobs, wall):
    """Run the SAT calls in up to jobs Yosys processes and read every call's verdict."""
    shares = [calls[index::jobs] for index in range(jobs) if calls[index::jobs]]
    running = []
    for number, share in enumerate(shares):
        script = stem.with_name(f"{stem.name}_{number}.ys")
        log = stem.with_name(f"{stem.name}_{number}.log")
        script.write_text(yosys_script(libraries, cone, share))
        errors = log.with_suffix(".err")
        log.unlink(missing_ok=True)
        with open(errors, "w") as handle:
            process = subprocess.Popen([yosys, "-q", "-l", str(log), "-s", str(script)], stdout=subprocess.DEVNULL,
                                       stderr=handle)
        running.append((process, log, errors))
    deadline = time.monotonic() + wall
    problems = []
    for process, log, errors in running:
        try:
            process.wait(timeout=max(deadline - time.monotonic(), 1))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            problems.append(f"Yosys ran out of time ({log})")
            continue
        if process.returncode != 0:
            problems.append(f"Yosys stopped with exit {process.returncode} ({log}): "
                            f"{errors.read_text().strip()[-300:]}")
    if problems:
        raise Failure("; ".join(problems))
    results = {}
    for _, log, _ in running:
        results.update(sat_results(log.read_text(), "CALL"))
    return results


def sat_results(text, marker):
    """Split a Yosys log at the marker lines and read each SAT call's verdict and shown values."""
    results = {}
    parts = re.split(rf"^{marker} (\S+)\s*$", text, flags=re.M)
    for key, chunk in zip(parts[1::2], parts[2::2]):
        if "SAT proof finished - no model found: SUCCESS!" in chunk:
            results[key] = ("proved", {})
        elif "SAT proof finished - model found: FAIL!" in chunk:
            values = {}
            for row in re.finditer(r"^\s+\\(\w+)\s+\S+\s+\S+\s+([01]+)\s*$", chunk, flags=re.M):
                values[row.group(1)] = row.group(2)[::-1]
            results[key] = ("model", values)
        else:
            results[key] = ("undecided", {})
    return results


def yosys_script(libraries, cone, calls):
    lines = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    lines += [f"read_verilog {cone}", "hierarchy -check -top capture_cone", "flatten", "opt -fast"]
    for key, arguments in calls:
        lines.append(f"log CALL {key}")
        lines.append(f"sat {arguments}")
    return "\n".join(lines) + "\n"


# Second evaluation

def resimulate(simulator, model, fixed, detected):
    """Apply each SAT pattern to the whole netlist, good and with its fault, and compare the registers."""
    say(f"simulating {len(detected)} patterns on the whole netlist, good and faulty")
    lanes = len(detected)
    everything = (1 << lanes) - 1
    ports = {port: everything if value else 0 for port, value in fixed.items()}
    state = {}
    injected = {}
    for lane, fault in enumerate(detected):
        bit = 1 << lane
        for index, port in enumerate(model.ports):
            if fault["pattern"]["ports"][index] == "1":
                ports[port] = ports.get(port, 0) | bit
        for index, flop in enumerate(model.states):
            if fault["pattern"]["state"][index] == "1":
                state[flop] = state.get(flop, 0) | bit
        forced, ones = injected.get((fault["cell"], fault["pin"]), (0, 0))
        injected[(fault["cell"], fault["pin"])] = (forced | bit, ones | (bit if fault["value"] else 0))
    good = simulator.run(lanes, ports, state, {}) if lanes else {}
    bad = simulator.run(lanes, ports, state, injected) if lanes else {}
    misses = []
    disagreements = []
    for lane, fault in enumerate(detected):
        differing = [flop for flop in simulator.flops if (good[flop] ^ bad[flop]) >> lane & 1]
        fault["observed_at"] = differing
        if not differing:
            misses.append(fault["name"])
        for index, flop in enumerate(model.observed):
            if (str(good[flop] >> lane & 1) != fault["pattern"]["good_next"][index]
                    or str(bad[flop] >> lane & 1) != fault["pattern"]["fault_next"][index]):
                disagreements.append(f"{fault['name']} at {flop}")
                break
        if any(flop not in model.observed for flop in differing):
            disagreements.append(f"{fault['name']} differs outside the observed registers")
    if misses:
        raise Failure(f"{len(misses)} patterns show no difference in simulation, such as {misses[:3]}")
    if disagreements:
        raise Failure(f"simulation and the SAT model disagree: {disagreements[:3]}")
    say("every pattern shows its fault in simulation, at the registers that the SAT model predicts")


def try_random(simulator, model, fixed, hidden):
    """Look for a difference that the proofs rule out, with biased random patterns on the whole netlist."""
    trials = 256
    lanes = trials * len(hidden)
    everything = (1 << lanes) - 1
    generator = random.Random(1)

    # Set nearly every register bit in a third of the lanes and nearly none in another third, so that full
    # and empty counters come up often.
    dense = sum(1 << lane for lane in range(lanes) if lane % 3 == 1)
    sparse = sum(1 << lane for lane in range(lanes) if lane % 3 == 2)
    even = everything & ~dense & ~sparse

    def word():
        draws = [generator.getrandbits(lanes) for _ in range(5)]
        high = draws[0] | draws[1] | draws[2] | draws[3] | draws[4]
        low = draws[0] & draws[1] & draws[2] & draws[3] & draws[4]
        return (draws[0] & even) | (high & dense) | (low & sparse)

    ports = {port: word() for port in model.ports}
    ports.update({port: everything if value else 0 for port, value in fixed.items()})
    state = {flop: word() for flop in model.states}
    injected = {}
    for block, fault in enumerate(hidden):
        lanes_of_fault = ((1 << trials) - 1) << (block * trials)
        forced, ones = injected.get((fault["cell"], fault["pin"]), (0, 0))
        injected[(fault["cell"], fault["pin"])] = (forced | lanes_of_fault,
                                                   ones | (lanes_of_fault if fault["value"] else 0))
    good = simulator.run(lanes, ports, state, {})
    bad = simulator.run(lanes, ports, state, injected)
    seen = 0
    for flop in simulator.flops:
        seen |= good[flop] ^ bad[flop]
    caught = [fault["name"] for block, fault in enumerate(hidden) if seen >> (block * trials) & ((1 << trials) - 1)]
    if caught:
        raise Failure(f"random patterns detect faults that were proved undetectable: {caught[:3]}")
    say(f"{trials} random patterns on each undetectable fault show no difference")


# Report

def counter_of(flops):
    names = set()
    for flop in flops:
        match = COUNTER_BIT.match(flop)
        names.add(f"{COUNTERS[int(match.group(1))]} (g_counter[{match.group(1)}])" if match else flop)
    return ", ".join(sorted(names))


def main():
    parser = argparse.ArgumentParser(description="Stuck-at fault coverage of a patch's added cells in one capture "
                                     "cycle")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--constraints", required=True, help="capture-mode SDC with the case analysis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--sat-timeout", type=int, default=60)
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    args = parser.parse_args()
    started = time.monotonic()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ["report.txt", "faults.json", "capture_cone.v"] + [path.name for path in out.glob("*_[0-9].*")]:
        (out / stale).unlink(missing_ok=True)

    # Check the tools and inputs
    yosys = shutil.which(args.yosys)
    if yosys is None:
        raise Failure(f"{args.yosys} is not installed")
    for path in [args.netlist, args.patch, args.constraints] + args.liberty:
        if not Path(path).is_file():
            raise Failure(f"{path} does not exist")

    # Read the netlist, cells, capture mode and patch
    say(f"reading {args.netlist}")
    netlist = gates.read_verilog(args.netlist)
    masters = {master for master, _ in netlist.instances.values()}
    library = gates.read_liberty(args.liberty, masters)
    missing = sorted(masters - set(library))
    if missing:
        raise Failure(f"no Liberty model of {missing[:5]}")
    netlist.connect(library)
    say(f"{len(netlist.instances)} cells, {len(masters)} masters")
    fixed, clock = read_capture_mode(args.constraints, netlist)
    say(f"capture clock {clock}, held ports " + ", ".join(f"{port}={value}" for port, value in sorted(fixed.items())))
    added = read_patch(args.patch, netlist, library)
    sites, faults = fault_list(added, netlist, library)
    classes = collapse(faults, netlist, library)
    say(f"{len(added)} added cells, {len(sites)} pins, {len(faults)} faults, {len(classes)} after collapsing")

    # Trace the clocks and cut the cone at the registers
    constants = gates.constant_nets(netlist, library, fixed)
    paths = clock_gates(netlist, library, constants, clock)
    gated = sum(1 for path in paths.values() if path)
    say(f"{len(paths)} registers on {clock}, {gated} of them behind clock gates")
    for fault in faults:
        reached = forward_cone(netlist, library, [fault["cell"]], paths)[1]
        fault["counter"] = counter_of(reached) if reached else "no register"
    _, observed = forward_cone(netlist, library, added, paths)
    model = Model(netlist, library, sites, added, observed, paths, fixed, clock)
    cone = out / "capture_cone.v"
    cone.write_text(model.verilog())
    say(f"cone of {len(model.cells)} cells ({len(model.faulty)} doubled for the faulty circuit), "
        f"{len(model.states)} registers and {len(model.ports)} ports as free inputs, "
        f"{len(model.observed)} registers observed behind {len(model.gates)} clock gates")

    # Solve the miter for every fault
    timeout = f"-timeout {args.sat_timeout}"
    calls = [("none", f"-set fault_index {model.no_fault} -prove difference 0 {timeout}")]
    for fault in faults:
        calls.append((str(fault["id"]), f"-set fault_index {fault['id']} -prove difference 0 {timeout} "
                      "-show state -show ports -show good_next -show fault_next"))
    say(f"solving {len(faults)} miters in {min(args.jobs, len(calls))} Yosys runs")
    remaining = args.wall - (time.monotonic() - started)
    results = solve(yosys, args.liberty, cone, calls, out / "miter", args.jobs, remaining)
    if results.get("none", ("",))[0] != "proved":
        raise Failure("the miter is not proved equal with no fault injected")
    for fault in faults:
        verdict, values = results.get(str(fault["id"]), ("undecided", {}))
        if verdict == "model":
            if any(len(values.get(name, "")) != width for name, width in
                   (("state", max(len(model.states), 1)), ("ports", max(len(model.ports), 1)),
                    ("good_next", len(model.observed)), ("fault_next", len(model.observed)))):
                raise Failure(f"unread model for {fault['name']} in the logs {out}/miter_*.log")
            fault["status"] = "detected"
            fault["pattern"] = values
        elif verdict == "proved":
            fault["status"] = "undetectable"
        else:
            fault["status"] = "undecided"

    # Say how each undetectable fault is masked
    hidden = [fault for fault in faults if fault["status"] == "undetectable"]
    if hidden:
        calls = []
        for fault in hidden:
            for output in ("opens", "shuts"):
                calls.append((f"{fault['id']}.{output}", f"-set fault_index {fault['id']} -prove {output} 0 {timeout}"))
        say(f"looking at the enables of {len(hidden)} undetectable faults")
        remaining = args.wall - (time.monotonic() - started)
        masking = solve(yosys, args.liberty, cone, calls, out / "masking", args.jobs, remaining)
        for fault in hidden:
            opens = masking.get(f"{fault['id']}.opens", ("undecided",))[0]
            shuts = masking.get(f"{fault['id']}.shuts", ("undecided",))[0]
            if "undecided" in (opens, shuts):
                fault["reason"] = "not known whether it changes a clock gate enable"
            elif opens == "proved" and shuts == "proved":
                fault["reason"] = "never changes a clock gate enable"
            elif shuts == "proved":
                fault["reason"] = "opens the clock gate only where the registers behind it would load their own values"
            elif opens == "proved":
                fault["reason"] = "shuts the clock gate only where the registers behind it would load their own values"
            else:
                fault["reason"] = "changes the clock gate enable only where the registers would load their own values"

    # Simulate every pattern again on the whole netlist
    detected = [fault for fault in faults if fault["status"] == "detected"]
    simulator = gates.Capture(netlist, library, clock)
    resimulate(simulator, model, fixed, detected)

    # Try random patterns on the undetectable faults
    if hidden:
        try_random(simulator, model, fixed, hidden)

    # Check that equivalent faults share a verdict
    for members in classes:
        verdicts = {faults[index]["status"] for index in members} - {"undecided"}
        if len(verdicts) > 1:
            raise Failure(f"equivalent faults {[faults[index]['name'] for index in members]} have verdicts {verdicts}")

    # Write the report
    undecided = [fault for fault in faults if fault["status"] == "undecided"]
    count = len(detected)

    def classes_with(status):
        return sum(1 for members in classes if any(faults[index]["status"] == status for index in members))

    class_detected = sum(1 for members in classes if all(faults[index]["status"] == "detected" for index in members))
    elapsed = time.monotonic() - started
    summary = {
        "faults": len(faults),
        "detected": count,
        "undetectable": len(hidden),
        "undecided": len(undecided),
        "coverage": 100.0 * count / len(faults),
        "classes": len(classes),
        "classes_detected": class_detected,
        "classes_undetectable": classes_with("undetectable"),
        "classes_undecided": classes_with("undecided"),
        "collapsed_coverage": 100.0 * class_detected / len(classes),
        "seconds": round(elapsed, 1),
    }
    lines = [
        "Stuck-at faults of the added cells, one capture cycle",
        "",
        f"Netlist: {args.netlist}",
        f"Patch: {args.patch}",
        f"Capture clock {clock}, held ports " + ", ".join(f"{port}={value}" for port, value in sorted(fixed.items())),
        "",
        f"{'':24}{'raw':>8}{'collapsed':>11}",
        f"{'faults':24}{len(faults):8d}{len(classes):11d}",
        f"{'detected':24}{count:8d}{class_detected:11d}",
        f"{'undetectable':24}{len(hidden):8d}{summary['classes_undetectable']:11d}",
        f"{'undecided':24}{len(undecided):8d}{summary['classes_undecided']:11d}",
        f"{'coverage (%)':24}{summary['coverage']:8.2f}{summary['collapsed_coverage']:11.2f}",
        "",
        "Each pin of each added cell is stuck at 0 and at 1. Faults are collapsed by equivalence only, where the",
        "faulty functions of a cell are the same, and at both ends of a net with one driver and one load. An",
        "undecided fault counts as not detected. The patterns in faults.json give the Liberty state (IQN, seen at",
        "QN) of every register in the cone and the value of every free input port.",
        "",
        "Undetectable faults",
    ]
    for fault in hidden:
        lines.append(f"  {fault['name']:34} {fault['master']:22} net {fault['net']:14} {fault['counter']}: "
                     f"{fault['reason']}")
    if not hidden:
        lines.append("  none")
    if undecided:
        lines.append("")
        lines.append("Undecided faults")
        lines.extend(f"  {fault['name']}" for fault in undecided)
    lines.append("")
    lines.append(f"Run time {elapsed:.0f} s")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    record = {
        "summary": summary,
        "pattern_bits": {"state": model.states, "ports": model.ports, "observed": model.observed},
        "faults": [{key: fault.get(key) for key in ("id", "name", "cell", "master", "pin", "net", "value", "counter",
                                                     "class", "status", "reason", "observed_at", "pattern")}
                   for fault in faults],
    }
    (out / "faults.json").write_text(json.dumps(record, indent=1) + "\n")
    print("\n".join(lines), flush=True)
    if undecided:
        say(f"FAIL, {len(undecided)} of {len(faults)} faults undecided")
        return 1
    say(f"PASS, {count} of {len(faults)} faults detected ({summary['coverage']:.2f}%), "
        f"{class_detected} of {len(classes)} collapsed ({summary['collapsed_coverage']:.2f}%)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, gates.NetlistError) as error:
        say(f"FAIL, {error}")
        sys.exit(1)
