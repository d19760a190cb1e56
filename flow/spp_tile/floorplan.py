#!/usr/bin/env python3
"""Port tile floorplan."""

import argparse
import json
import math
import pathlib
import re
import sys

# Tile outline
UTILIZATION = 0.52       # of the routed tile
# Clock trees, the scan enable tree, hold buffers, scan flops and repair grow the routed tile's cell area
# over the synthesized logic. With the chains stitched by place the growth was 1.135, 7.0% of the cell area
# being hold buffers on scan shift hops between two clock gates. A trial that stitched the chains by clock
# gate routed at 49.5% where that growth gave 51.9%, and cut the hold buffers to 2.6% of the cell area, so
# the growth with chains stitched by clock gate is 1.135 x 49.5 / 51.9 = 1.083.
GROWTH = 1.083
# Timing-driven global placement buffers and resizes as it goes, which added 2.4% to the logic area.
PLACED_GROWTH = 1.024
# The tile keeps the width of releases 1.2 and 1.3, 2,074 sites, so that the pin order and pitch of its
# outer and inner edges and the group's width stay; the core's height is sized for UTILIZATION, and the
# tile is lower than the 389 rows of those releases.
CORE_SITES = 2074
# The tile keeps the 373 rows of release 1.4, so that the group's outline, bumps and grid stay. The routed
# utilization that GROWTH gives for them must stay within a point of UTILIZATION.
CORE_ROWS = 373
UTILIZATION_BAND = 0.01
MARGIN_SITES = 20        # core to die on the east and west edges
MARGIN_ROWS = 4          # core to die on the north and south edges
TAP_DISTANCE = 20.0      # um between taps in the tap script's checkerboard
CORNER_KEEPOUT = 2.0     # um at each end of an edge that holds no pin
PIN_PITCH = 0.048        # M5 track pitch, the layer of the north and south pins
MIN_PIN_TRACKS = 2       # pins of one group stand at least this many tracks apart
PIN_SLICE = 4            # pin bits that share one slice of their group's span

# Pin groups in the order in which they sit along their edge, from west to east
NORTH_GROUPS = [
    ("link", ["lnk_*"]),
]
# The clock, reset and test pins stand at the middle of the inner edge, inside the crossbar data, so that a
# tile mirrored about the y axis keeps them where an unmirrored one has them. The top's clock trunk and its
# scan paths from the west edge then stay as short as in an unmirrored row.
SOUTH_GROUPS = [
    ("ring", ["ring_in_*", "ring_out_*"]),
    ("crossbar_data", ["xb_flit*", "xb_side*"]),
    ("control", ["core_clk", "ring_clk", "scan_clk", "core_rst", "ring_rst",
                 "scan_mode", "scan_en", "scan_in*", "scan_out*", "tile_id*"]),
    ("request", ["xb_req_*", "xb_gnt", "xb_ready*"]),
]
CENTRED_GROUP = "control"


def read_lef(paths):
    """Site size and the size of every macro."""
    site = None
    sizes = {}
    for path in paths:
        name = None
        kind = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                kind, name = words[0], words[1]
            elif words[:1] == ["SIZE"] and name is not None:
                width, height = float(words[1]), float(words[3])
                if kind == "SITE" and name == "asap7sc7p5t":
                    site = (width, height)
                elif kind == "MACRO":
                    sizes[name] = (width, height)
                name = None
    if site is None:
        sys.exit("floorplan: no core site in the LEF files")
    return site, sizes


def read_netlist(path):
    """Ports with their widths, and the cell count by master."""
    text = pathlib.Path(path).read_text()
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    cells = {}
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M):
        cells[master] = cells.get(master, 0) + 1
    return ports, cells


def bit_names(names, ports):
    """Bit names of the ports, in name and then bit order."""
    bits = []
    for name in sorted(names):
        width = ports[name][1]
        bits += [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]
    return bits


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description="Size the tile and place its pin groups.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    site, sizes = read_lef(arguments.lef)
    ports, cells = read_netlist(arguments.netlist)
    print(f"floorplan: {sum(cells.values())} cells, {len(ports)} ports in {arguments.netlist}")

    # Sum the cell area
    missing = sorted(master for master in cells if master not in sizes)
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing)}")
    cell_area = sum(count * sizes[m][0] * sizes[m][1] for m, count in cells.items())

    # Add the growth of the scan swap
    scan_growth = 0.0
    flops = 0
    for master, count in cells.items():
        found = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master)
        if found:
            scan = f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}"
            flops += count
            scan_growth += count * (sizes[scan][0] - sizes[master][0]) * sizes[master][1]

    # Add one buffer for each port bit
    buffer = sizes["BUFx2_ASAP7_75t_R"]
    port_bits = sum(width for _, width in ports.values())
    buffer_area = port_bits * buffer[0] * buffer[1]

    # Size the core's height at the kept width, with the taps that it needs
    logic_area = cell_area + scan_growth + buffer_area
    tap = sizes["TAPCELL_ASAP7_75t_R"]
    sites = CORE_SITES
    core_width = sites * site[0]
    taps_per_row = 2 + math.floor(core_width / TAP_DISTANCE)
    tap_row_area = taps_per_row * tap[0] * tap[1]
    rows = CORE_ROWS
    core_height = rows * site[1]
    tap_area = rows * tap_row_area
    utilization = (logic_area * PLACED_GROWTH + tap_area) / (core_width * core_height)
    final_utilization = (logic_area * GROWTH + tap_area) / (core_width * core_height)
    print(f"floorplan: core of {sites} sites by {rows} rows, {100 * final_utilization:.1f}% routed at a growth of {GROWTH}")
    if abs(final_utilization - UTILIZATION) > UTILIZATION_BAND:
        sys.exit(f"floorplan: {100 * final_utilization:.1f}% routed in {rows} rows is more than "
                 f"{100 * UTILIZATION_BAND:.0f} point from {100 * UTILIZATION:.0f}%")

    # Add the die margin
    margin_x = MARGIN_SITES * site[0]
    margin_y = MARGIN_ROWS * site[1]
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
    print(f"floorplan: cells {cell_area:.1f} um2, scan {scan_growth:.1f} um2 for {flops} flops, "
          f"port buffers {buffer_area:.1f} um2, taps {tap_area:.1f} um2")
    print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um at {100 * utilization:.1f}% placed "
          f"and {100 * final_utilization:.1f}% routed, die {die_width:.3f} x {die_height:.3f} um")

    # Share each edge among its groups by pin count
    # Each group's span is cut into slices of a few bits each, so the pin placer spreads the pins along
    # the whole span rather than packing them where the logic is, which bunched the link logic and its
    # supply current at the middle of the north edge.
    unplaced = {name for name in ports}
    edges = {}
    for edge, groups in (("top", NORTH_GROUPS), ("bottom", SOUTH_GROUPS)):
        counts = []
        for group, patterns in groups:
            names = sorted(n for n in ports if matches(n, patterns))
            unplaced -= set(names)
            counts.append((group, patterns, bit_names(names, ports)))
        # Split the group ahead of the centred one, so that the centred group stands at the edge's middle
        names = [group for group, _, _ in counts]
        if CENTRED_GROUP in names:
            index = names.index(CENTRED_GROUP)
            total = sum(len(bits) for _, _, bits in counts)
            before = sum(len(bits) for _, _, bits in counts[:index - 1])
            group, _, bits = counts[index - 1]
            split = (total - len(counts[index][2])) // 2 - before
            if not 0 < split < len(bits):
                sys.exit(f"floorplan: {CENTRED_GROUP} pins cannot stand at the middle of the {edge} edge")
            counts[index - 1:index] = [(f"{group}_west", bits[:split], bits[:split])]
            counts[index + 1:index + 1] = [(f"{group}_east", bits[split:], bits[split:])]
        length = die_width - 2 * CORNER_KEEPOUT
        total = sum(len(bits) for _, _, bits in counts)
        start = CORNER_KEEPOUT
        edges[edge] = []
        for group, patterns, bits in counts:
            span = length * len(bits) / total
            if len(bits) * MIN_PIN_TRACKS * PIN_PITCH > span:
                sys.exit(f"floorplan: {len(bits)} pins of {group} do not fit in {span:.2f} um")
            slices = []
            for first in range(0, len(bits), PIN_SLICE):
                chunk = bits[first:first + PIN_SLICE]
                low = start + span * first / len(bits)
                high = start + span * (first + len(chunk)) / len(bits)
                slices.append({"bits": chunk, "from": round(low, 3), "to": round(high, 3)})
            edges[edge].append({"group": group, "patterns": patterns, "pins": len(bits),
                                "from": round(start, 3), "to": round(start + span, 3), "slices": slices})
            start += span
    if unplaced:
        sys.exit(f"floorplan: ports in no pin group: {', '.join(sorted(unplaced))}")

    arguments.out.mkdir(parents=True, exist_ok=True)

    # Write the outline for the flow
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    (arguments.out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")

    # Write the pin constraints
    lines = [
        "# Tile pin groups",
        "",
        "proc pin_group {patterns count} {",
        "    set found [get_ports $patterns]",
        "    if {[llength $found] != $count} {",
        "        error \"pin group $patterns holds [llength $found] ports, not $count\"",
        "    }",
        "    return $found",
        "}",
    ]
    for edge, groups in edges.items():
        for entry in groups:
            patterns = " ".join(name.replace("[", "\\[").replace("]", "\\]") for name in entry["patterns"])
            side = "north" if edge == "top" else "south"
            lines += [
                "",
                f"# Spread {entry['group']} pins along the {side} edge",
                f"pin_group {{{patterns}}} {entry['pins']}",
            ]
            for piece in entry["slices"]:
                names = " ".join(bit.replace("[", "\\[").replace("]", "\\]") for bit in piece["bits"])
                lines.append(f"set_io_pin_constraint -pin_names [pin_group {{{names}}} {len(piece['bits'])}] "
                             f"-region {edge}:{piece['from']:.3f}-{piece['to']:.3f}")
    (arguments.out / "pins.tcl").write_text("\n".join(lines) + "\n")

    # Write the targets for the floorplan check
    summary = {
        "die": [0, 0, round(die_width, 3), round(die_height, 3)],
        "core": [round(value, 3) for value in core],
        "utilization": round(utilization, 4),
        "final_utilization": round(final_utilization, 4),
        "cells": sum(cells.values()),
        "flops": flops,
        "cell_area": round(cell_area, 3),
        "pin_layer": "M5",
        "corner_keepout": CORNER_KEEPOUT,
        "edges": edges,
    }
    (arguments.out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"floorplan: wrote {arguments.out}/floorplan.mk, pins.tcl and floorplan.json")


if __name__ == "__main__":
    main()
