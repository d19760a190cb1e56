#!/usr/bin/env python3
# Power and IR drop checks

import argparse
import json
import pathlib
import re
import sys
import tomllib

import numpy


def fail(message):
    print(f"power: FAIL: {message}", flush=True)
    sys.exit(1)


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


# Netlist sources of activity

CELL_PATTERN = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w.$\[\]]+)\s*\((.*?)\);", re.M | re.S)
PIN_PATTERN = re.compile(r"\.(\w+)\s*\(")
PORT_PATTERN = r"^\s*{direction}\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;"


def module_body(netlist, module):
    text = read_text(netlist)
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        fail(f"module {module} not found in {netlist}")
    end = text.find("\nendmodule", start.start())
    return text[start.start():end]


def module_ports(body, direction):
    """Bits of a module's ports of one direction."""
    bits = []
    for msb, lsb, name in re.findall(PORT_PATTERN.format(direction=direction), body, re.M):
        if msb == "":
            bits.append(name)
        else:
            bits += [f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
    return bits


def activity_sources(netlist, module, macros):
    """Register outputs, clock gate outputs, macro outputs and input ports of a netlist's module."""
    body = module_body(netlist, module)
    sources = [{"pin": bit, "signal": bit, "invert": False, "kind": "input port"}
               for bit in module_ports(body, "input")]
    macro_outputs = {}
    for macro in macros:
        name, _, macro_netlist = macro.partition("=")
        macro_outputs[name] = module_ports(module_body(macro_netlist, name), "output")

    for cell, instance, connections in CELL_PATTERN.findall(body):
        instance = instance.lstrip("\\")
        pins = set(PIN_PATTERN.findall(connections))
        if cell in macro_outputs:
            sources += [{"pin": f"{instance}/{bit}", "signal": f"{instance}.{bit}", "invert": False,
                         "kind": "macro output"} for bit in macro_outputs[cell]]
        elif cell.startswith("ICG"):
            sources.append({"pin": f"{instance}/GCLK", "signal": f"{instance}.GCLK", "invert": False,
                            "kind": "clock gate"})
        elif re.match(r"S?DFF|SDF|DHL|DLL|ASYNC", cell):
            register = instance.split("$")[0]
            output = "Q" if "Q" in pins else "QN"
            if output not in pins:
                fail(f"register {instance} of {netlist} has no output connected")
            sources.append({"pin": f"{instance}/{output}", "signal": register, "invert": output == "QN",
                            "kind": "register"})
    return sources


# Value change dump

LEAF_PATTERN = re.compile(r"^(\w+)((?:\[\d+\])*)$")


class Dump:
    """Header of a value change dump below one scope."""

    def __init__(self, path, scope):
        self.path = pathlib.Path(path)
        if not self.path.is_file():
            fail(f"{path} is missing")
        self.scope = scope.split(".")
        self.variables = {}
        self.timescale_ps = None
        self.header_lines = 0
        self.read_header()

    def read_header(self):
        stack = []
        timescale = ""
        in_timescale = False
        with self.path.open() as stream:
            for number, line in enumerate(stream):
                words = line.split()
                if not words:
                    continue
                if in_timescale or words[0] == "$timescale":
                    timescale += " ".join(w for w in words if w not in ("$timescale", "$end"))
                    in_timescale = "$end" not in words
                elif words[0] == "$scope":
                    stack.append(words[2])
                elif words[0] == "$upscope":
                    stack.pop()
                elif words[0] == "$var" and stack[:len(self.scope)] == self.scope:
                    width = int(words[2])
                    code = words[3]
                    reference = words[4]
                    msb, lsb = width - 1, 0
                    if len(words) > 5 and words[5].startswith("["):
                        bounds = words[5].strip("[]").split(":")
                        msb = int(bounds[0])
                        lsb = int(bounds[-1])
                    path = ".".join(stack[len(self.scope):] + [reference])
                    self.variables[path] = (code, width, msb, lsb)
                elif words[0] == "$enddefinitions":
                    self.header_lines = number + 1
                    break
        match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", timescale)
        if not match:
            fail(f"no timescale in {self.path}")
        scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
        self.timescale_ps = int(match.group(1)) * scale
        if not self.variables:
            fail(f"no signals under {'.'.join(self.scope)} in {self.path}")

    def locate(self, signal):
        """Code and bit position of one bit of an RTL signal, or None."""
        parts = signal.split(".")
        match = LEAF_PATTERN.match(parts[-1])
        if not match:
            return None
        prefix = ".".join(parts[:-1] + [match.group(1)])
        indices = re.findall(r"\[(\d+)\]", match.group(2))
        for split in range(len(indices), -1, -1):
            reference = prefix + "".join(f"[{i}]" for i in indices[:split])
            if reference not in self.variables:
                continue
            code, width, msb, lsb = self.variables[reference]
            rest = indices[split:]
            if len(rest) == 0 and width == 1:
                return code, 0
            if len(rest) != 1:
                return None
            bit = int(rest[0])
            position = msb - bit if msb >= lsb else bit - msb
            if 0 <= position < width:
                return code, position
        return None

    def toggles(self, codes, start_ps, end_ps):
        """Toggle counts and high time of each bit of the given codes within a window."""
        widths = {}
        for path, (code, width, _, _) in self.variables.items():
            if code in codes:
                widths[code] = width
        values = {code: numpy.zeros(width, dtype=numpy.int8) for code, width in widths.items()}
        counts = {code: numpy.zeros(width, dtype=numpy.int64) for code, width in widths.items()}
        high = {code: numpy.zeros(width, dtype=numpy.float64) for code, width in widths.items()}
        since = {code: start_ps for code in widths}
        time = 0.0

        def bits(text, width):
            text = text.lower()
            if len(text) < width:
                text = text.rjust(width, "x" if text[0] in "xz" else "0")
            return numpy.frombuffer(text[-width:].encode(), dtype=numpy.uint8) - 48

        # An unknown bit inside the window has no activity to give, so it stops the check.
        with self.path.open() as stream:
            for _ in range(self.header_lines):
                next(stream)
            for number, line in enumerate(stream, self.header_lines + 1):
                head = line[:1]
                if head == "#":
                    time = int(line[1:]) * self.timescale_ps
                    if time > end_ps:
                        break
                    continue
                if head in ("b", "B", "r", "R", "s", "S"):
                    words = line[1:].split()
                    if len(words) != 2:
                        fail(f"unreadable line {number} of {self.path}: {line.strip()}")
                    value, code = words
                    if head in "rRsS":
                        if code in widths:
                            fail(f"line {number} of {self.path} gives a register a non-logic value")
                        continue
                elif head in ("0", "1", "x", "z", "X", "Z"):
                    value, code = head, line[1:].strip()
                elif line.split()[:1] in (["$dumpvars"], ["$dumpall"], ["$dumpon"], ["$dumpoff"], ["$end"]):
                    continue
                elif line.startswith("$comment"):
                    while "$end" not in line:
                        line = next(stream)
                    continue
                elif not line.strip():
                    continue
                else:
                    fail(f"unreadable line {number} of {self.path}: {line.strip()[:60]}")
                if code not in widths:
                    continue
                if not re.fullmatch(r"[01xzXZ]+", value):
                    fail(f"unreadable value on line {number} of {self.path}: {line.strip()[:60]}")
                new = bits(value, widths[code])
                if time >= start_ps and (new > 1).any():
                    fail(f"unknown value at {time / 1000:.3f} ns, inside the window, on line {number} of {self.path}")
                new = numpy.where(new > 1, 0, new).astype(numpy.int8)
                if time >= start_ps:
                    high[code] += values[code] * (time - since[code])
                    since[code] = time
                    counts[code] += new != values[code]
                values[code] = new
        if time < end_ps:
            fail(f"{self.path} ends at {time / 1000:.3f} ns, before the window ends at {end_ps / 1000:.3f} ns")
        for code in widths:
            high[code] += values[code] * (end_ps - since[code])
        return counts, high


def read_window(log, name):
    text = read_text(log)
    if "BENCH PASS" not in text:
        fail(f"the bench run in {log} did not pass")
    figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)", text, re.M))
    try:
        return float(figures[f"{name}_start_ns"]), float(figures[f"{name}_end_ns"])
    except KeyError:
        fail(f"no {name} window in {log}")


def command_activity(arguments):
    start_ns, end_ns = read_window(arguments.log, arguments.window)
    if end_ns <= start_ns:
        fail(f"empty {arguments.window} window in {arguments.log}")
    print(f"power: {arguments.window} window {start_ns:.3f} to {end_ns:.3f} ns, scope {arguments.scope}", flush=True)

    sources = activity_sources(arguments.netlist, arguments.module, arguments.macro)
    dump = Dump(arguments.vcd, arguments.scope)
    located = []
    for source in sources:
        place = dump.locate(source["signal"])
        if place:
            located.append((source, place))
    for kind in ("register", "clock gate", "macro output", "input port"):
        total = sum(1 for s in sources if s["kind"] == kind)
        found = sum(1 for s, _ in located if s["kind"] == kind)
        print(f"power: {kind} pins found in the dump {found} of {total}", flush=True)
    missing = [s["signal"] for s in sources if not dump.locate(s["signal"])]
    for signal in missing[:10]:
        print(f"power: not in the dump: {signal}")
    if not sources or missing:
        fail(f"{len(missing)} of {len(sources)} activity sources not found in the dump")
    codes = {code for _, (code, _) in located}
    print(f"power: reading {len(codes)} signals of {arguments.vcd}", flush=True)
    counts, high = dump.toggles(codes, start_ns * 1000, end_ns * 1000)

    # Write each pin's activity per core clock period and duty
    window_ns = end_ns - start_ns
    lines = []
    for source, (code, position) in located:
        activity = counts[code][position] * arguments.period_ns / window_ns
        duty = high[code][position] / (window_ns * 1000)
        if source["invert"]:
            duty = 1.0 - duty
        lines.append(f"{source['pin']} {activity:.6f} {duty:.6f}")
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")

    # Count the sources of each kind
    summary = {"window_ns": window_ns, "sources": {}}
    for kind in ("register", "clock gate", "macro output", "input port"):
        summary["sources"][kind] = sum(1 for s in sources if s["kind"] == kind)
    pathlib.Path(arguments.out).with_suffix(".json").write_text(json.dumps(summary, indent=1) + "\n")


# Power reports

def read_power(report):
    """Total power in watts and annotation counts of a power report."""
    text = read_text(report)
    total = re.search(r"^Total\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)", text, re.M)
    if not total:
        fail(f"no total in {report}")
    annotated = re.search(r"^ANNOTATED (\d+) OF (\d+)", text, re.M)
    if not annotated:
        fail(f"no annotation count in {report}")
    return float(total.group(4)), int(annotated.group(1)), int(annotated.group(2))


def command_ratio(arguments):
    figures = {"idle": 0.0, "full": 0.0}
    for name, report in (("idle", arguments.idle), ("full", arguments.full)):
        power, annotated, pins = read_power(report)
        print(f"power: {arguments.design} {name} {power * 1e3:.3f} mW, {annotated} of {pins} activity sources "
              f"annotated ({report})", flush=True)
        if pins == 0 or annotated != pins:
            fail(f"{name} run of {arguments.design}: {pins - annotated} of {pins} activity sources have no activity")
        figures[name] += power

    # Add the hardened blocks, each copy at its own level's figure
    for block in arguments.block:
        count, idle, full = block.split(",")
        for name, report in (("idle", idle), ("full", full)):
            power, annotated, pins = read_power(report)
            if pins == 0 or annotated != pins:
                fail(f"{report}: {pins - annotated} of {pins} activity sources have no activity")
            figures[name] += int(count) * power
            print(f"power: {arguments.design} {name} adds {count} x {power * 1e3:.3f} mW ({report})", flush=True)

    if figures["full"] <= 0:
        fail(f"full load power of {arguments.design} is zero")
    ratio = 100.0 * figures["idle"] / figures["full"]
    verdict = "PASS" if ratio <= arguments.limit else "FAIL"
    print(f"power: {arguments.design} idle {figures['idle'] * 1e3:.3f} mW, full load {figures['full'] * 1e3:.3f} mW, "
          f"idle {ratio:.2f}% of full load, limit {arguments.limit:g}%: {verdict}")
    return 0 if verdict == "PASS" else 1


# Supply sources

def def_units(text):
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail("no units in DEF")
    return int(match.group(1))


def def_stripes(text, layer):
    """Supply stripes on a layer, as (net, x0, y0, x1, y1, width) in DEF units."""
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail("no SPECIALNETS in DEF")
    stripes = []
    for block in re.split(r"^\s*- ", section.group(0), flags=re.M)[1:]:
        net = block.split()[0]
        pattern = rf"(?:ROUTED|NEW)\s+{layer}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)"
        for width, x0, y0, x1, y1 in re.findall(pattern, block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            stripes.append((net, int(x0), int(y0), int(x1), int(y1), int(width)))
    return stripes


def supply_volts(settings, net):
    for setting in settings:
        name, _, value = setting.partition("=")
        if name == net:
            return float(value)
    fail(f"no voltage given for {net}")


def lef_size(text, macro):
    match = re.search(rf"^MACRO\s+{re.escape(macro)}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
    if not match:
        fail(f"no size of {macro} in its LEF")
    return float(match.group(1)), float(match.group(2))


def command_tile_sources(arguments):
    tile = read_text(arguments.tile_def)
    top = read_text(arguments.top_def)
    tile_units = def_units(tile)
    top_units = def_units(top)

    # Find the tile instance in the top
    placed = re.search(rf"^\s*- {re.escape(arguments.instance)}\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+"
                       rf"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", top, re.M)
    if not placed:
        fail(f"{arguments.instance} is not placed in {arguments.top_def}")
    master = placed.group(1)
    origin_x = int(placed.group(2)) / top_units
    origin_y = int(placed.group(3)) / top_units
    orientation = placed.group(4)
    if orientation not in ("N", "FS"):
        fail(f"{arguments.instance} has orientation {orientation}, only N and FS are handled")
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", tile)
    if not die:
        fail(f"no DIEAREA in {arguments.tile_def}")
    die_x = int(die.group(1)) / tile_units
    die_y = int(die.group(2)) / tile_units
    tile_width = int(die.group(3)) / tile_units - die_x
    tile_height = int(die.group(4)) / tile_units - die_y

    # Check that the top placed a tile of this outline
    # A larger tolerance lets an earlier top stand in for a tile that has changed size, and is reported.
    placed_width, placed_height = lef_size(read_text(arguments.top_tile_lef), master)
    change = max(abs(placed_width - tile_width), abs(placed_height - tile_height))
    outline = (f"the top placed {master} at {placed_width:.3f} x {placed_height:.3f} um, "
               f"and {arguments.tile_def} is {tile_width:.3f} x {tile_height:.3f} um")
    if change > arguments.outline_tolerance:
        fail(outline)
    if change > 0.001:
        print(f"power: note: {outline}, within the tolerance of {arguments.outline_tolerance:g} um", flush=True)

    def top_y(y):
        local = y / tile_units - die_y
        return origin_y + (tile_height - local if orientation == "FS" else local)

    # Feed each tile strap where a top strap of its net crosses it
    top_stripes = def_stripes(top, arguments.top_layer)
    tile_stripes = def_stripes(tile, arguments.tile_layer)
    lines = {}
    for net in arguments.nets:
        straps = [(x0 / top_units - origin_x, min(y0, y1) / top_units, max(y0, y1) / top_units, width)
                  for n, x0, y0, x1, y1, width in top_stripes
                  if n == net and x0 == x1 and 0 < x0 / top_units - origin_x < tile_width]
        points = set()
        for n, x0, y0, x1, y1, _ in tile_stripes:
            if n != net or y0 != y1:
                continue
            for x, low, high, _ in straps:
                if min(x0, x1) / tile_units - die_x <= x <= max(x0, x1) / tile_units - die_x \
                        and low <= top_y(y0) <= high:
                    points.add((x + die_x, y0 / tile_units))
        if not points:
            fail(f"no crossings of {net} straps between {arguments.top_def} and {arguments.tile_def}")
        size = max(width for *_, width in straps) / top_units
        volts = supply_volts(arguments.volts, net)
        lines[net] = [f"{x:.3f},{y:.3f},{size:.3f},{volts:g}" for x, y in sorted(points)]
        print(f"power: {net} fed at {len(points)} points of {arguments.tile_layer}, "
              f"{len(straps)} {arguments.top_layer} straps over {arguments.instance}", flush=True)
    for net, rows in lines.items():
        (pathlib.Path(arguments.out) / f"{net}.vsrc").write_text("\n".join(rows) + "\n")


def command_top_sources(arguments):
    config = tomllib.loads(read_text(arguments.sources))
    sources = config.get("power", {}).get("sources", {})
    for net in arguments.nets:
        points = sources.get(net)
        if not points:
            fail(f"no sources for {net} in {arguments.sources}")
        volts = supply_volts(arguments.volts, net)
        rows = [f"{x:.3f},{y:.3f},{arguments.size:.3f},{volts:g}" for layer, x, y in points]
        (pathlib.Path(arguments.out) / f"{net}.vsrc").write_text("\n".join(rows) + "\n")
        print(f"power: {net} fed at {len(points)} bump points", flush=True)


# IR drop reports

def read_drop(report):
    """Worst drop in percent of the supply for each net of an IR report."""
    text = read_text(report)
    drops = {}
    for net, percent in re.findall(r"^DROP (\S+) ([-\d.eE+]+)", text, re.M):
        drops[net] = float(percent)
    if not drops:
        fail(f"no drop figures in {report}")
    scale = re.search(r"^SCALE ([\d.]+) POWER ([-\d.eE+]+)", text, re.M)
    if not scale:
        fail(f"no power figure in {report}")
    return drops, float(scale.group(1)), float(scale.group(2))


def command_ir(arguments):
    # Read each level's share, which holds at the workload's own power
    levels = dict(level.split("=", 1) for level in arguments.levels)
    shares = {}
    for share in arguments.shares:
        name, _, limits = share.partition("=")
        percent = tomllib.loads(read_text(limits)).get("limits", {}).get("ir_drop_pct")
        if percent is None:
            fail(f"no ir_drop_pct in {limits}")
        shares[name] = float(percent)
    for name in levels:
        if name not in shares:
            fail(f"no share given for {name}")

    # Hold each level to its share, and the sum of the levels to the group limit
    status = 0
    for mode in arguments.modes:
        total = {net: 0.0 for net in arguments.nets}
        for name, folder in levels.items():
            report = pathlib.Path(folder) / f"ir_{mode}.txt"
            drops, scale, power = read_drop(report)
            if scale <= 0:
                fail(f"scale {scale:g} in {report}")
            for net in arguments.nets:
                if net not in drops:
                    fail(f"no drop of {net} in {report}")
                unscaled = drops[net] / scale
                verdict = "PASS" if unscaled <= shares[name] else "FAIL"
                print(f"power: {mode} {name} {net} {drops[net]:.3f}% at {power * 1e3:.3f} mW ({scale:g} x), "
                      f"{unscaled:.3f}% at 1 x against its share of {shares[name]:g}%: {verdict}", flush=True)
                status |= verdict == "FAIL"
                total[net] += drops[net]
        if arguments.limit is None:
            continue
        for net in arguments.nets:
            verdict = "PASS" if total[net] <= arguments.limit else "FAIL"
            print(f"power: {mode} {net} drop of {' + '.join(levels)} {total[net]:.3f}%, "
                  f"limit {arguments.limit:g}%: {verdict}", flush=True)
            status |= verdict == "FAIL"
    return int(status)


def read_worst(path, nets):
    """The worst instance of each rail from a drop map's list."""
    worst = {}
    net = None
    for line in read_text(path).splitlines():
        heading = re.match(r"^(\S+), report ", line)
        row = re.match(r"^\s*1\s+(\S+)\s+(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)$", line)
        if heading:
            net = heading.group(1)
        elif row and net:
            worst[net] = (row.group(1), row.group(2), float(row.group(3)), float(row.group(4)))
    for net in nets:
        if net not in worst:
            fail(f"no worst instance of {net} in {path}")
    return worst


def command_summary(arguments):
    levels = dict(level.split("=", 1) for level in arguments.levels)
    volts = float(arguments.supply)
    lines = [f"Static IR drop of {', '.join(levels)}, worst drop in percent and mV of {volts:g} V", ""]

    # Tabulate each level and mode, and the levels added
    status = "PASS"
    for mode in arguments.modes:
        total = {net: 0.0 for net in arguments.nets}
        lines.append(f"{'mode':<6} {'level':<10} {'rail':<5} {'scale':>6} {'power mW':>9} {'drop %':>7} "
                     f"{'drop mV':>8}  worst instance (x, y um)")
        for name, folder in levels.items():
            folder = pathlib.Path(folder)
            drops, scale, power = read_drop(folder / f"ir_{mode}.txt")
            worst = read_worst(folder / f"ir_{mode}.worst.txt", arguments.nets)
            for net in arguments.nets:
                if net not in drops:
                    fail(f"no drop of {net} in {folder / f'ir_{mode}.txt'}")
                instance, master, x, y = worst[net]
                lines.append(f"{mode:<6} {name:<10} {net:<5} {scale:>6g} {power * 1e3:>9.2f} {drops[net]:>7.3f} "
                             f"{drops[net] * volts * 10:>8.2f}  {instance} {master} ({x:.3f}, {y:.3f})")
                total[net] += drops[net]
        for net in arguments.nets:
            verdict = "PASS" if total[net] <= arguments.limit else "FAIL"
            status = "FAIL" if verdict == "FAIL" else status
            lines.append(f"{mode:<6} {'added':<10} {net:<5} {'':>6} {'':>9} {total[net]:>7.3f} "
                         f"{total[net] * volts * 10:>8.2f}  limit {arguments.limit:g}%: {verdict}")
        lines.append("")

    # Name the feed points of each level
    lines.append("Feed points")
    for name, folder in levels.items():
        for net in arguments.nets:
            path = pathlib.Path(folder) / "sources" / f"{net}.vsrc"
            count = len([line for line in read_text(path).splitlines() if line.strip()])
            lines.append(f"  {name} {net}: {count} points, {path}")
    lines.append("")
    lines.append(f"Against the group limit: {status}")
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    activity = commands.add_parser("activity")
    activity.add_argument("--vcd", required=True)
    activity.add_argument("--log", required=True)
    activity.add_argument("--window", required=True, choices=["peak", "idle"])
    activity.add_argument("--scope", required=True)
    activity.add_argument("--netlist", required=True)
    activity.add_argument("--module", required=True)
    activity.add_argument("--macro", nargs="*", default=[])
    activity.add_argument("--period-ns", type=float, required=True)
    activity.add_argument("--out", required=True)

    ratio = commands.add_parser("ratio")
    ratio.add_argument("--design", required=True)
    ratio.add_argument("--idle", required=True)
    ratio.add_argument("--full", required=True)
    ratio.add_argument("--block", nargs="*", default=[])
    ratio.add_argument("--limit", type=float, required=True)

    tile_sources = commands.add_parser("tile-sources")
    tile_sources.add_argument("--tile-def", required=True)
    tile_sources.add_argument("--top-def", required=True)
    tile_sources.add_argument("--top-tile-lef", required=True)
    tile_sources.add_argument("--outline-tolerance", type=float, default=0.001)
    tile_sources.add_argument("--instance", default="u_tile0")
    tile_sources.add_argument("--tile-layer", default="M6")
    tile_sources.add_argument("--top-layer", default="M7")
    tile_sources.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    tile_sources.add_argument("--volts", nargs="+", default=["VDD=0.7", "VSS=0"])
    tile_sources.add_argument("--out", required=True)

    top_sources = commands.add_parser("top-sources")
    top_sources.add_argument("--sources", required=True)
    top_sources.add_argument("--size", type=float, default=1.0)
    top_sources.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    top_sources.add_argument("--volts", nargs="+", default=["VDD=0.7", "VSS=0"])
    top_sources.add_argument("--out", required=True)

    ir = commands.add_parser("ir")
    ir.add_argument("--levels", nargs="+", required=True)
    ir.add_argument("--modes", nargs="+", default=["peak", "shift"])
    ir.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    ir.add_argument("--shares", nargs="+", required=True)
    ir.add_argument("--limit", type=float)

    summary = commands.add_parser("summary")
    summary.add_argument("--levels", nargs="+", required=True)
    summary.add_argument("--modes", nargs="+", default=["peak", "shift"])
    summary.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    summary.add_argument("--supply", default="0.7")
    summary.add_argument("--limit", type=float, required=True)
    summary.add_argument("--out", required=True)

    arguments = parser.parse_args()
    handlers = {"activity": command_activity, "ratio": command_ratio, "tile-sources": command_tile_sources,
                "top-sources": command_top_sources, "ir": command_ir, "summary": command_summary}
    sys.exit(handlers[arguments.command](arguments) or 0)


if __name__ == "__main__":
    main()
