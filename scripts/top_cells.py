#!/usr/bin/env python3
"""Top cell split by fan-in cone."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
TILE_OUTPUTS = ("lnk_credit", "lnk_up", "xb_req_", "xb_flit", "xb_side", "ring_out_", "scan_out")

# Blocks with the patterns of their registers and endpoints, where the first match wins
BLOCKS = [
    ("crossbar multiplexers", [r"u_col\d\.(flit|side)_inverted"]),
    ("column registers and credits", [r"u_col\d\.", r"col\d_"]),
    ("allocator", [r"u_alloc\.", r"u_tile\d/xb_(gnt|ready)"]),
    ("ring node", [r"u_node\.", r"ring_out_", r"u_tile0/ring_in_"]),
    ("resets", [r"u_(core|ring)_reset\.", r"ring_up", r"u_tile\d/(core|ring)_rst"]),
    ("clock multiplexers", [r"u_(core|ring)_clock_mux\.", r"clock"]),
    ("scan outputs", [r"scan_out"]),
    ("tile inputs", [r"lnk\d_", r"u_tile\d/"]),
]


def block_of(name):
    for label, patterns in BLOCKS:
        if any(re.match(pattern, name) for pattern in patterns):
            return label
    return None


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net.strip() for net in expression[1:-1].split(",") if net.strip()]
    return [expression] if expression else []


def read_netlist(path):
    """Instances of the first module: name, cell and the nets on each pin."""
    text = open(path).read()
    ports = {}
    for direction, _, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: nets_of(expression) for pin, expression in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S)}
        instances.append((name.lstrip("\\").strip(), cell, pins))
    if not instances:
        sys.exit(f"top_cells: no instances in {path}")
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"top_cells: {path} has assign statements, which this script does not read")
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description="Split the top's own cells by the blocks that their fan-in cones feed.")
    parser.add_argument("netlist")
    parser.add_argument("--macro", default="spp_tile")
    arguments = parser.parse_args()

    print(f"top_cells: reading {arguments.netlist}")
    ports, instances = read_netlist(arguments.netlist)

    # Find each net's driver and the endpoints that close a cone
    driver = {}
    endpoints = []
    cells = {}
    for name, cell, pins in instances:
        if cell == arguments.macro:
            for pin, nets in pins.items():
                if pin.startswith(TILE_OUTPUTS):
                    for net in nets:
                        driver[net] = ("tile", name)
                else:
                    endpoints += [(f"{name}/{pin}", net) for net in nets]
            continue
        cells[name] = cell
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    driver[net] = ("cell", name)
    for name, cell, pins in instances:
        if cell == arguments.macro:
            continue
        sequential = cell.startswith(("DFF", "ICG"))
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                continue
            if pin in ("CLK", "SE"):
                endpoints += [("clock", net) for net in nets]
            elif sequential:
                endpoints += [(name, net) for net in nets]
    for net in driver:
        port = re.sub(r"\[.*", "", net)
        if ports.get(port) == "output":
            endpoints.append((port, net))

    # Walk each cone back to registers, inputs and tile outputs
    inputs_of = {name: [net for pin, nets in pins.items() if pin not in OUTPUT_PINS for net in nets]
                 for name, cell, pins in instances if cell != arguments.macro}
    owners = collections.defaultdict(set)
    unknown = set()
    for label, net in endpoints:
        block = block_of(label)
        if block is None:
            unknown.add(label)
            continue
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            kind, name = driver.get(current, ("port", None))
            if kind != "cell" or cells[name].startswith(("DFF", "ICG")):
                continue
            if block in owners[name]:
                continue
            owners[name].add(block)
            stack += inputs_of[name]
    if unknown:
        sys.exit(f"top_cells: endpoints in no block: {', '.join(sorted(unknown)[:10])}")

    # Count registers by name and logic by the blocks that it feeds
    counts = collections.Counter()
    kinds = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        if cell.startswith(("DFF", "ICG")):
            block = block_of(name)
            if block == "crossbar multiplexers":
                block = "column registers and credits"
            key = (block, "registers" if cell.startswith("DFF") else "clock gates")
        elif name.startswith(("u_core_clock_mux", "u_ring_clock_mux")):
            key = ("clock multiplexers", "logic")
        elif not owners[name]:
            key = ("unread", "logic")
        elif len(owners[name]) == 1:
            key = (next(iter(owners[name])), "logic")
        else:
            key = (" and ".join(sorted(owners[name])), "shared logic")
        counts[key] += 1
        kinds[key][re.sub(r"_ASAP7.*", "", cell)] += 1

    total = sum(counts.values())
    print(f"top_cells: {total} cells of the top's own, {sum(1 for c in cells.values() if c.startswith('DFF'))} registers")
    for (block, part), count in sorted(counts.items(), key=lambda item: -item[1]):
        common = ", ".join(f"{kind} {number}" for kind, number in kinds[(block, part)].most_common(4))
        print(f"{count:7d}  {block:32s} {part:13s} {common}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
