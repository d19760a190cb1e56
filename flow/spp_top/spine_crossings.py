#!/usr/bin/env python3
"""Wires across the spine's centre."""

import argparse
import json
import pathlib
import re
import sys

# Read the router's log and report as the layout checks do
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from layout_files import LayoutError, overflow_lines, route_overflow  # noqa: E402


def read_directions(lef_path):
    """Preferred direction of each routing layer."""
    directions = {}
    layer = None
    for line in pathlib.Path(lef_path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif words[:1] == ["DIRECTION"] and layer is not None:
            directions[layer] = words[1]
        elif words[:1] == ["END"]:
            layer = None
    return directions


def read_def(path):
    """Units, tracks and, if routed, the wire segments of every net."""
    units = None
    tracks = {}
    segments = {}
    in_nets = False
    net = None
    layer = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "TRACKS":
                # TRACKS Y start DO count STEP step LAYER name, several grids to a layer on M2
                tracks.setdefault(words[8], {}).setdefault(words[1], []).append(
                    (int(words[2]), int(words[4]), int(words[6])))
            elif words[0] == "NETS":
                in_nets = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                in_nets = False
            elif in_nets:
                if words[0] == "-":
                    net = words[1]
                    continue
                match = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(.*)", line)
                if match is None or net is None:
                    continue
                layer = match.group(1)
                points = []
                for x, y in point.findall(match.group(2)):
                    previous = points[-1] if points else (None, None)
                    points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                for start, end in zip(points, points[1:]):
                    segments.setdefault(layer, []).append((net, start, end))
    if units is None:
        sys.exit(f"spine: no UNITS in {path}")
    return units, tracks, segments


def read_guides(path):
    """Global route guides as (net, layer, box) in database units."""
    guides = []
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) == 1 and words[0] not in ("(", ")"):
                net = words[0]
            elif len(words) == 5 and net is not None and all(re.fullmatch(r"-?\d+", value) for value in words[:4]):
                guides.append((net, words[4], tuple(int(value) for value in words[:4])))
            elif words and words[0] not in ("(", ")"):
                raise LayoutError(f"unparsed line {number} in {path}")
    if not guides:
        raise LayoutError(f"no guides in {path}")
    return guides


def main():
    parser = argparse.ArgumentParser(description="Count the wires that cross the spine's centre on each layer.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--guides", required=True, help="route guides of the top's global route")
    parser.add_argument("--log", required=True, help="the log of the top's global route step")
    parser.add_argument("--written-pattern", required=True,
                        help="regular expression of the router\'s line for a written file, path and digest as groups")
    parser.add_argument("--congestion", help="where the router writes its congestion report, only on overflow")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    floorplan = json.loads(pathlib.Path(arguments.floorplan).read_text())
    directions = read_directions(arguments.tech_lef)
    units, tracks, segments = read_def(arguments.def_path)
    spine = [round(value * units) for value in floorplan["spine"]]
    centre = round((floorplan["die"][0] + floorplan["die"][2]) / 2 * units)
    low, high = spine[1], spine[3]
    print(f"spine: centre at x {centre / units:.3f} um, from y {low / units:.3f} to {high / units:.3f} um")

    # Count the tracks of each horizontal routing layer inside the spine
    capacity = {}
    for layer in arguments.layers:
        if directions.get(layer) != "HORIZONTAL" or "Y" not in tracks.get(layer, {}):
            continue
        rows = set()
        for start, count, step in tracks[layer]["Y"]:
            rows.update(start + k * step for k in range(count) if low <= start + k * step <= high)
        capacity[layer] = len(rows)

    # Judge the last global route by its log and the congestion report that it names
    try:
        print(f"spine: reading {arguments.log} and {arguments.guides}")
        route, edges = route_overflow(arguments.log, arguments.guides, arguments.congestion,
                                      arguments.written_pattern)
        guides = read_guides(arguments.guides)
    except (LayoutError, OSError) as error:
        pathlib.Path(arguments.report).write_text(f"cannot run: {error}\nSPINE FAIL\n")
        print(f"spine: cannot run: {error}")
        print(f"spine: FAIL, see {arguments.report}")
        return 1

    # Count the nets whose guides cross the centre inside the spine
    guided = {}
    for net, layer, (x1, y1, x2, y2) in guides:
        if layer in capacity and x1 <= centre < x2 and y2 > low and y1 < high:
            guided.setdefault(layer, set()).add(net)

    # Count the routed wires that cross the centre inside the spine
    routed = {}
    for layer, wires in segments.items():
        if layer not in capacity:
            continue
        for net, (x1, y1), (x2, y2) in wires:
            if y1 == y2 and low <= y1 <= high and min(x1, x2) <= centre < max(x1, x2):
                routed[layer] = routed.get(layer, 0) + 1

    lines = [f"Wires across the spine's centre (x {centre / units:.3f} um, y {low / units:.3f} to "
             f"{high / units:.3f} um) on the horizontal layers",
             f"{'layer':6s} {'tracks':>7s} {'guided nets':>12s} {'routed wires':>13s} {'use':>6s}"]
    total = {"tracks": 0, "guided": 0, "routed": 0}
    for layer in sorted(capacity, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        count = capacity[layer]
        nets = len(guided.get(layer, ()))
        wires = routed.get(layer, 0)
        used = wires if segments else nets
        lines.append(f"{layer:6s} {count:7d} {nets:12d} {wires:13d} {100.0 * used / max(count, 1):5.1f}%")
        total["tracks"] += count
        total["guided"] += nets
        total["routed"] += wires
    used = total["routed"] if segments else total["guided"]
    lines.append(f"{'all':6s} {total['tracks']:7d} {total['guided']:12d} {total['routed']:13d} "
                 f"{100.0 * used / max(total['tracks'], 1):5.1f}%")

    # Hold every gcell edge of the top to the router's capacity
    spine_box = floorplan["spine"]
    lines.append("")
    lines.append(f"Gcell edges over the global router's capacity, in the spine ({spine_box[0]:.1f} {spine_box[1]:.1f} "
                 f"{spine_box[2]:.1f} {spine_box[3]:.1f} um) and outside it")
    lines.extend(overflow_lines(route, edges, lambda edge: spine_box[0] <= edge["x"] <= spine_box[2]
                                and spine_box[1] <= edge["y"] <= spine_box[3], arguments.log)[0])
    passed = not edges and route["total"] == 0
    lines.append(f"congestion: {'pass' if passed else 'FAIL'}, gcell edges over capacity in the top {len(edges)}, "
                 f"total overflow {route['total']} in the log")
    verdict = "PASS" if passed else "FAIL"
    pathlib.Path(arguments.report).write_text("\n".join(lines) + f"\nSPINE {verdict}\n")
    for line in lines[1:]:
        print(f"spine: {line}")
    print(f"spine: {verdict}, see {arguments.report}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
