#!/usr/bin/env python3
"""Wires across the spine and its congestion."""

import argparse
import collections
import pathlib
import re
import sys

from layout_files import LayoutError, described, overflow_lines, placed_pin, read_def, read_lef, route_overflow

# The spine's own cells, their pins and the supply vias take about a third of the tracks at the
# centre, which leaves about 37 of the 58.7 tracks a micron on M2, M4 and M6 for wires that cross.
USABLE_SHARE = 37.0 / 58.7

ORIGINS = [("crossbar buses", re.compile(r"^xb_(flit|side)\[")),
           ("requests", re.compile(r"^xb_req_")),
           ("ring", re.compile(r"^ring_")),
           ("scan", re.compile(r"^scan_(in|out)\[")),
           ("clocks", re.compile(r"clk")),
           ("resets and test", re.compile(r"rst|scan_"))]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def read_directions(paths):
    """Preferred direction of each routing layer."""
    directions = {}
    for path in paths:
        layer = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["END"]:
                layer = None
            elif layer and words[:1] == ["DIRECTION"] and words[1] in ("HORIZONTAL", "VERTICAL"):
                directions[layer] = words[1]
    return directions


def spine_box(layout, macros):
    """The band between the two rows of tiles, across the die."""
    units = layout["units"]
    tiles = {name: component for name, component in layout["components"].items() if component["master"] == "spp_tile"}
    if len(tiles) != 8:
        raise LayoutError(f"{len(tiles)} tiles placed, not 8")
    if macros.get("spp_tile", {}).get("size") is None:
        raise LayoutError("no LEF size for spp_tile")
    height = macros["spp_tile"]["size"][1]
    bottoms = sorted({round(tile["y"] / units, 3) for tile in tiles.values()})
    if len(bottoms) != 2:
        raise LayoutError(f"the tiles stand in {len(bottoms)} rows, not 2")
    low, high = bottoms[0] + height, bottoms[1]
    if high <= low:
        raise LayoutError("the rows of tiles overlap")
    die = [value / units for value in layout["die"]]
    return tiles, (die[0] + die[2]) / 2, low, high


def origin(net, layout, macros, drivers, inputs):
    """What drives a net, traced back through buffers and inverters."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net not in drivers:
            raise LayoutError(f"net {net} has no driver")
        instance, pin = drivers[net]
        if instance == "PIN":
            return pin
        master = layout["components"][instance]["master"]
        if master == "spp_tile":
            return pin
        if not PASS_THROUGH.match(master) or (instance, "A") not in inputs:
            return None
        net = inputs[(instance, "A")]
    raise LayoutError(f"net {net} is driven through a loop of buffers")


def cut_count(layout, macros, tiles, centre):
    """Nets with pins on both sides of the centre line, by what drives them."""
    units = layout["units"]
    drivers = {}
    inputs = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = (instance, pin)
                continue
            master = layout["components"][instance]["master"]
            direction = macros[master]["directions"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            elif direction == "INPUT":
                inputs[(instance, pin)] = net

    crossing = collections.Counter()
    for net, connections in layout["nets"].items():
        xs = []
        for instance, pin in connections:
            if instance == "PIN":
                port = layout["pins"].get(pin)
                if port is None or port["x"] is None:
                    raise LayoutError(f"port {pin} of net {net} is not placed")
                xs.append(port["x"] / units)
                continue
            component = layout["components"].get(instance)
            if component is None or component["x"] is None:
                raise LayoutError(f"instance {instance} of net {net} is not placed")
            if instance in tiles:
                xs.append(placed_pin(component, macros, pin, units)[0])
            else:
                xs.append(component["x"] / units + macros[component["master"]]["size"][0] / 2)
        if xs and min(xs) < centre < max(xs):
            source = origin(net, layout, macros, drivers, inputs)
            kind = "top logic"
            if source is not None:
                kind = next((name for name, pattern in ORIGINS if pattern.search(source)), "other ports")
            crossing[kind] += 1
    return crossing


def horizontal_tracks(layout, layers, directions, low, high):
    """Tracks of each layer whose wires run along the spine, inside its band."""
    units = layout["units"]
    tracks = {}
    for layer in layers:
        if directions.get(layer) != "HORIZONTAL":
            raise LayoutError(f"{layer} is not a horizontal layer")
        grids = layout["tracks"].get((layer, "Y"))
        if not grids:
            raise LayoutError(f"no tracks on {layer}")
        rows = set()
        for start, count, step in grids:
            rows.update(start + k * step for k in range(count) if low * units < start + k * step < high * units)
        tracks[layer] = sorted(rows)
    return tracks


def read_guides(path, layers):
    """Route guide boxes on the given layers, by net, in database units."""
    guides = []
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) == 1 and words[0] not in ("(", ")"):
                net = words[0]
            elif len(words) == 5:
                if net is None:
                    raise LayoutError(f"guide without a net at line {number} of {path}")
                if words[4] in layers:
                    guides.append((net, words[4], *(int(value) for value in words[:4])))
            elif words and words[0] not in ("(", ")"):
                raise LayoutError(f"unparsed line {number} in {path}")
    return guides


def spine_use(guides, tracks, layout, low, high, lines):
    """Nets the router led across each gcell edge of the spine, against all tracks of that gcell row."""
    units = layout["units"]
    heights = collections.Counter(y2 - y1 for _, _, _, y1, _, y2 in guides)
    widths = collections.Counter(x2 - x1 for _, _, x1, _, x2, _ in guides)
    pitch = min(heights.most_common(1)[0][0], widths.most_common(1)[0][0])
    first_row = int(low * units) // pitch + 1
    last_row = int(high * units) // pitch - 1
    figures = {}
    for layer, track_list in tracks.items():
        capacity = collections.Counter(int(y) // pitch for y in track_list)
        demand = collections.defaultdict(collections.Counter)
        for _, guide_layer, x1, y1, x2, y2 in guides:
            if guide_layer != layer or x2 - x1 <= pitch:
                continue
            for row in range(max(y1 // pitch, first_row), min(y2 // pitch, last_row + 1)):
                for edge in range(x1 // pitch + 1, x2 // pitch):
                    demand[row][edge] += 1
        peak = 0.0
        for row in range(first_row, last_row + 1):
            if capacity[row] == 0:
                continue
            for used in demand[row].values():
                peak = max(peak, 100.0 * used / capacity[row])
        figures[f"spine_peak_use_{layer}_pct"] = peak
        lines.append(f"{layer}: peak use {peak:.1f}% of the tracks of a gcell row")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Count the wires across the spine's centre and, after a global "
                                                 "route, its congestion.")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="kit LEFs and the tile's abstract")
    parser.add_argument("--layers", nargs="+", default=["M2", "M4", "M6"])
    parser.add_argument("--guides", help="route guides of the top's global route")
    parser.add_argument("--log", help="the log of the top's global route step")
    parser.add_argument("--written-pattern", required=True,
                        help="regular expression of the router\'s line for a written file, path and digest as groups")
    parser.add_argument("--congestion-report", help="where the router writes its congestion report, only on overflow")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    figures = {}
    passed = True
    try:
        macros, _ = read_lef(arguments.lef)
        directions = read_directions(arguments.lef)
        print(f"spine: reading {arguments.def_path}")
        layout = read_def(arguments.def_path)
        tiles, centre, low, high = spine_box(layout, macros)
        lines.append(f"Spine of {described(arguments.def_path)}: centre line at x {centre:.3f} um, "
                     f"band from y {low:.3f} to {high:.3f} um ({high - low:.3f} um)\n")

        # Count the nets that cross the centre line
        crossing = cut_count(layout, macros, tiles, centre)
        total = sum(crossing.values())
        lines.append(f"{'nets across the centre, by driver':34s} {'count':>6s}")
        for kind, count in crossing.most_common():
            lines.append(f"{kind:34s} {count:6d}")
        lines.append(f"{'all':34s} {total:6d}\n")

        # Hold the count to the usable tracks
        tracks = horizontal_tracks(layout, arguments.layers, directions, low, high)
        raw = sum(len(rows) for rows in tracks.values())
        usable = raw * USABLE_SHARE
        for layer, rows in tracks.items():
            lines.append(f"{layer}: {len(rows)} tracks in the band")
        cut_ok = total <= usable
        passed &= cut_ok
        lines.append(f"cut: {total} nets against {usable:.0f} usable of {raw} tracks ({100 * total / usable:.1f}%), "
                     f"{'pass' if cut_ok else 'FAIL'}\n")
        figures.update({"spine_cut_count": total, "spine_usable_tracks": usable,
                        "spine_cut_use_pct": 100.0 * total / usable})

        # Judge congestion by the last global route's log and the report that it names
        print(f"spine: reading {arguments.log} and {arguments.guides}")
        route, edges = route_overflow(arguments.log, arguments.guides, arguments.congestion_report,
                                      arguments.written_pattern)
        guides = read_guides(arguments.guides, set(arguments.layers))
        if not guides:
            raise LayoutError(f"no guides on {', '.join(arguments.layers)} in {arguments.guides}")
        figures.update(spine_use(guides, tracks, layout, low, high, lines))
        report_lines, counts = overflow_lines(route, edges, lambda edge: low < edge["y"] < high, arguments.log)
        lines.extend(report_lines)
        congestion_ok = not edges and route["total"] == 0
        passed &= congestion_ok
        figures.update({"spine_overflow_edges": counts[("horizontal", True)], "top_overflow_edges": len(edges),
                        "route_overflow_tracks": route["total"]})
        lines.append(f"congestion: {'pass' if congestion_ok else 'FAIL'}, gcell edges over capacity in "
                     f"the top {len(edges)}, total overflow {route['total']} in the log\n")
    except (LayoutError, OSError) as error:
        lines.append(f"cannot run: {error}")
        passed = False

    verdict = "PASS" if passed else "FAIL"
    text = "\n".join(lines) + "\n" + "".join(f"figure {name} {value:.1f}\n" for name, value in figures.items())
    pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.report).write_text(text + f"SPINE {verdict}\n")
    print(text.rstrip())
    print(f"spine: {verdict}, see {arguments.report}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
