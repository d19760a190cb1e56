#!/usr/bin/env python3
"""Group top floorplan."""

import argparse
import json
import math
import pathlib
import re
import sys

# Outline around the tiles
# The channels carry no signal and no cell, only the grid, so they are kept narrow and their width goes to the
# tiles, which are lower for it, and so to the spine.
CHANNEL = 4.5            # um between the tiles of a row
# The spine carries about 3,300 nets across its centre on M2, M4 and M6. At 80 um its middle ran at the
# global router's capacity on average, so it takes what the narrower channels and margins give, up to the
# area goal.
SPINE = 102.14           # um between the rows
MIRROR_EAST = True       # the eastern tiles' request pins face the centre
MARGIN_WEST_EAST = 15.0  # um for the column channel and test pins beside the tiles
MARGIN_NORTH_SOUTH = 3.75  # um for the link port buffers
ASPECT_RANGE = (1.55, 1.65)  # width over height of the outline
DIE_AREA_LIMIT = 158000.0    # um2
CORE_INSET_SITES = 20    # core to die on the west and east edges
CORE_INSET_ROWS = 4      # core to die on the north and south edges
TRACK_M5 = 0.048         # pitch of the tile's edge pins, which must meet the top's tracks
TRACK_M5_OFFSET = 0.012  # first M5 track from the origin, in the tile and in the top

# Bumps and the top's grid
BUMP_PITCH = 50.0
BUMP_PAD = 16.0
STRAP_SPACING = 5.0      # um between a VDD and a VSS strap on M8 and M9
STRAP_WIDTH = 1.6
SOURCE_SPACING = 5.0     # um between feed points along a strap under a pad

# Pin groups of the west and east edges, from north to south
WEST_GROUPS = [
    ("column 0", ["col0_*"]),
    ("column 1", ["col1_*"]),
    ("ring, clocks and test", ["ring_in_*", "ring_out_*", "ring_up", "core_clk", "ring_clk", "scan_clk*", "core_rst_n",
                               "ring_rst_n", "scan_mode", "scan_en", "scan_in*", "scan_out*"]),
    ("column 2", ["col2_*"]),
    ("column 3", ["col3_*"]),
]
EAST_GROUPS = [
    ("column 4", ["col4_*"]),
    ("column 5", ["col5_*"]),
    ("column 6", ["col6_*"]),
    ("column 7", ["col7_*"]),
]
CORNER_KEEPOUT = 3.0     # um at each end of an edge that holds no pin
TILE_PIN_INSET = 1.0     # um kept free at each end of a tile's span on the north and south edges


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


def read_ports(path):
    """Ports of the netlist's top module with their widths."""
    text = pathlib.Path(path).read_text()
    start = re.search(r"^\s*module\s+spp_top\b", text, re.M)
    if start is None:
        sys.exit(f"floorplan: no module spp_top in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for _, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        ports[name] = abs(int(msb) - int(lsb)) + 1 if msb else 1
    return ports


def snap(value, step, origin=0.0):
    return origin + round((value - origin) / step) * step


def on_tracks(target, width, site_width, mirrored):
    """The site nearest the target from which the tile's M5 pins land on the top's M5 tracks."""
    # A pin stands at TRACK_M5_OFFSET plus whole pitches from the tile's origin, and a mirrored tile turns
    # that offset round from its east edge.
    unit = 0.001
    best = None
    for step in range(-20, 21):
        x = (round(target / site_width) + step) * site_width
        pin = x + (width - TRACK_M5_OFFSET if mirrored else TRACK_M5_OFFSET)
        if abs(round((pin - TRACK_M5_OFFSET) / TRACK_M5) * TRACK_M5 - (pin - TRACK_M5_OFFSET)) < unit / 2:
            if best is None or abs(x - target) < abs(best - target):
                best = x
    if best is None:
        sys.exit(f"floorplan: no site near {target:.3f} um puts the tile's pins on the M5 tracks")
    return round(best, 3)


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def share_edge(groups, ports, start, end, reverse):
    """Split an edge among pin groups by their pin counts, in order along the edge."""
    counts = []
    for label, patterns in groups:
        names = [name for name in ports if matches(name, patterns)]
        counts.append((label, patterns, sum(ports[name] for name in names), names))
    total = sum(count for _, _, count, _ in counts)
    spans = []
    position = end if reverse else start
    for label, patterns, count, names in counts:
        length = (end - start) * count / total
        low, high = (position - length, position) if reverse else (position, position + length)
        position = low if reverse else high
        spans.append({"group": label, "patterns": patterns, "pins": count, "names": names,
                      "from": round(low, 3), "to": round(high, 3)})
    return spans


def main():
    parser = argparse.ArgumentParser(description="Place the tiles, pins and grid of the group top.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    site, sizes = read_lef(arguments.lef + [arguments.tile_lef])
    if "spp_tile" not in sizes:
        sys.exit(f"floorplan: no macro spp_tile in {arguments.tile_lef}")
    tile_width, tile_height = sizes["spp_tile"]
    ports = read_ports(arguments.netlist)
    print(f"floorplan: tile {tile_width:.3f} x {tile_height:.3f} um from {arguments.tile_lef}, "
          f"{len(ports)} ports in {arguments.netlist}")

    # Size the die around two rows of four tiles
    inset_x = CORE_INSET_SITES * site[0]
    inset_y = CORE_INSET_ROWS * site[1]
    width = 2 * MARGIN_WEST_EAST + 4 * tile_width + 3 * CHANNEL
    height = 2 * MARGIN_NORTH_SOUTH + 2 * tile_height + SPINE
    core_width = math.ceil((width - 2 * inset_x) / site[0]) * site[0]
    core_height = math.ceil((height - 2 * inset_y) / site[1]) * site[1]
    die_width = core_width + 2 * inset_x
    die_height = core_height + 2 * inset_y
    core = (inset_x, inset_y, inset_x + core_width, inset_y + core_height)
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um ({die_width / die_height:.3f} to 1, "
          f"{die_width * die_height:.0f} um2), core {core_width:.3f} x {core_height:.3f} um")
    if not ASPECT_RANGE[0] <= die_width / die_height <= ASPECT_RANGE[1]:
        sys.exit(f"floorplan: the outline is {die_width / die_height:.3f} to 1, outside "
                 f"{ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    if die_width * die_height > DIE_AREA_LIMIT:
        sys.exit(f"floorplan: the die is {die_width * die_height:.0f} um2, over {DIE_AREA_LIMIT:.0f}")

    # Place tiles 0 to 3 west to east in the north row, and 4 to 7 below them mirrored
    # The eastern tiles are mirrored about the y axis too, so that every tile's request pins, which end its
    # inner edge, face the allocator at the spine's centre.
    north_y = snap(die_height - MARGIN_NORTH_SOUTH - tile_height, site[1], core[1])
    south_y = snap(MARGIN_NORTH_SOUTH, site[1], core[1])
    tiles = []
    for column in range(4):
        mirrored = MIRROR_EAST and column >= 2
        x = on_tracks(MARGIN_WEST_EAST + column * (tile_width + CHANNEL), tile_width, site[0], mirrored)
        for row, y, orient in ((0, north_y, "MY" if mirrored else "R0"), (1, south_y, "R180" if mirrored else "MX")):
            index = column + 4 * row
            tiles.append({"name": f"u_tile{index}", "x": round(x, 3), "y": round(y, 3), "orient": orient,
                          "box": [round(x, 3), round(y, 3), round(x + tile_width, 3), round(y + tile_height, 3)]})
    tiles.sort(key=lambda tile: tile["name"])
    spine = [core[0], round(south_y + tile_height, 3), core[2], round(north_y, 3)]
    channels = [round(tiles[i + 1]["x"] - tiles[i]["box"][2], 3) for i in range(3)]
    print(f"floorplan: channels {', '.join(f'{c:.3f}' for c in channels)} um, "
          f"spine {spine[3] - spine[1]:.3f} um from y {spine[1]:.3f} to {spine[3]:.3f}")
    if max(channels) > 12.0:
        sys.exit("floorplan: a channel between tiles is wider than 12 um")

    # Share the edges among pin groups
    # Each link port lies over its own tile, on the edge that the tile's link pins face.
    edges = {"top": [], "bottom": [], "left": [], "right": []}
    for tile in tiles:
        index = int(tile["name"][len("u_tile"):])
        patterns = [f"lnk{index}_*"]
        names = [name for name in ports if matches(name, patterns)]
        edges["top" if index < 4 else "bottom"].append({
            "group": f"link {index}", "patterns": patterns, "pins": sum(ports[n] for n in names),
            "names": names, "from": round(tile["box"][0] + TILE_PIN_INSET, 3),
            "to": round(tile["box"][2] - TILE_PIN_INSET, 3)})
    edges["left"] = share_edge(WEST_GROUPS, ports, CORNER_KEEPOUT, die_height - CORNER_KEEPOUT, True)
    edges["right"] = share_edge(EAST_GROUPS, ports, CORNER_KEEPOUT, die_height - CORNER_KEEPOUT, True)
    placed = set()
    for edge, spans in edges.items():
        for span in spans:
            placed.update(span["names"])
            pitch = (span["to"] - span["from"]) / max(span["pins"], 1)
            print(f"floorplan: {edge:6s} {span['group']:22s} {span['pins']:4d} pins "
                  f"from {span['from']:8.3f} to {span['to']:8.3f} um, {pitch:.3f} um apart")
    unplaced = sorted(set(ports) - placed)
    if unplaced:
        sys.exit(f"floorplan: ports in no pin group: {', '.join(unplaced)}")

    # Lay bumps over the whole outline, VDD and VSS alternating in both directions
    columns = int(die_width / BUMP_PITCH + 0.5)
    rows = int(die_height / BUMP_PITCH + 0.5)
    bump_x0 = (die_width - (columns - 1) * BUMP_PITCH) / 2
    bump_y0 = (die_height - (rows - 1) * BUMP_PITCH) / 2
    bumps = []
    for i in range(columns):
        for j in range(rows):
            bumps.append({"net": "VDD" if (i + j) % 2 == 0 else "VSS",
                          "x": round(bump_x0 + i * BUMP_PITCH, 3), "y": round(bump_y0 + j * BUMP_PITCH, 3)})

    # Align the M9 and M8 straps with the bumps
    # VDD straps sit 2.5 um before each bump line and every 10 um from there, VSS straps 5 um after
    # each VDD strap, so a 16 um pad covers two straps of its own net whichever net it carries.
    # The grid's offset places a strap's centre line, not its edge.
    strap_pitch = 2 * STRAP_SPACING
    m9_offset = (bump_x0 - STRAP_SPACING / 2 - core[0]) % strap_pitch
    m8_offset = (bump_y0 - STRAP_SPACING / 2 - core[1]) % strap_pitch

    # Feed each bump at points on its own net's M9 straps under its pad
    sources = {"VDD": [], "VSS": []}
    for bump in bumps:
        first = core[0] + m9_offset + (0 if bump["net"] == "VDD" else STRAP_SPACING)
        for k in range(int((core[2] - first) / strap_pitch) + 1):
            x = first + k * strap_pitch
            if abs(x - bump["x"]) > BUMP_PAD / 2:
                continue
            for step in (-1, 0, 1):
                sources[bump["net"]].append(["M9", round(x, 3), round(bump["y"] + step * SOURCE_SPACING, 3)])
    print(f"floorplan: {len(bumps)} bumps ({columns} x {rows}) at {BUMP_PITCH:.0f} um, "
          f"{len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")

    arguments.out.mkdir(parents=True, exist_ok=True)

    # Write the outline and placement for the flow
    placement = " ".join(f"{t['name']} {t['orient']} {t['x']:.3f} {t['y']:.3f}" for t in tiles)
    (arguments.out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n"
        f"export TILE_PLACEMENT = {placement}\n"
        f"export GRID_M9_OFFSET = {m9_offset:.3f}\n"
        f"export GRID_M8_OFFSET = {m8_offset:.3f}\n"
        f"export GRID_STRAP_PITCH = {strap_pitch:.3f}\n"
        f"export GRID_STRAP_SPACING = {STRAP_SPACING - STRAP_WIDTH:.3f}\n"
        f"export GRID_STRAP_WIDTH = {STRAP_WIDTH:.3f}\n")

    # Write the pin constraints
    lines = [
        "# Group top pin groups",
        "",
        "proc pin_group {patterns count} {",
        "    set found [get_ports $patterns]",
        "    if {[llength $found] != $count} {",
        "        error \"pin group $patterns holds [llength $found] ports, not $count\"",
        "    }",
        "    return $found",
        "}",
    ]
    sides = {"top": "north", "bottom": "south", "left": "west", "right": "east"}
    for edge, spans in edges.items():
        for span in spans:
            patterns = " ".join(span["patterns"])
            lines += [
                "",
                f"# Place {span['group']} on the {sides[edge]} edge",
                f"set_io_pin_constraint -pin_names [pin_group {{{patterns}}} {span['pins']}] "
                f"-region {edge}:{span['from']:.3f}-{span['to']:.3f}",
            ]
    (arguments.out / "pins.tcl").write_text("\n".join(lines) + "\n")

    # Write the supply sources for the sign-off configuration
    source_lines = ["[power]"]
    for net, points in sources.items():
        source_lines.append(f"sources.{net} = [")
        source_lines += [f'    ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in points]
        source_lines.append("]")
    (arguments.out / "power_sources.toml").write_text("\n".join(source_lines) + "\n")

    # Write the summary for reports and checks
    for spans in edges.values():
        for span in spans:
            del span["names"]
    summary = {
        "die": [0, 0, round(die_width, 3), round(die_height, 3)],
        "core": [round(value, 3) for value in core],
        "tile_size": [tile_width, tile_height],
        "tiles": tiles,
        "spine": spine,
        "channels": channels,
        "edges": edges,
        "bumps": bumps,
    }
    (arguments.out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"floorplan: wrote {arguments.out}/floorplan.mk, pins.tcl, power_sources.toml and floorplan.json")


if __name__ == "__main__":
    main()
