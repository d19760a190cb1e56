#!/usr/bin/env python3
"""Tile utilization, the channels between tiles and the group outline."""

import argparse
import pathlib
import sys

from layout_files import LayoutError, cell_area, described, read_def, read_lef

UTILIZATION_TARGET_PCT = 52.0
CHANNEL_LIMIT_UM = 12.0
OUTLINE_ASPECT = (1.55, 1.65)   # width over height of the group's die

# The tile's outline is set once from its first placed area, so later stages move the figure only by
# the cells they add. The band is the one that the placed-design check in CI holds the tile to, so
# that both checks agree on one DEF.
UTILIZATION_TOLERANCE_PCT = 1.0


def tile_utilization(path, macros, sites, lines):
    """Cell area over row area, taps counted and fill and decap cells left out."""
    print(f"utilization: reading the tile from {path}")
    layout = read_def(path, nets=False)
    units = layout["units"]
    rows = 0.0
    for site, x, y, count, step in layout["rows"]:
        if site not in sites:
            raise LayoutError(f"no LEF site {site}")
        rows += count * step / units * sites[site][1]
    if rows == 0.0:
        raise LayoutError(f"no rows in {path}")
    cells = 0.0
    for name, component in layout["components"].items():
        master = component["master"]
        if master not in macros:
            raise LayoutError(f"no LEF macro {master} ({name})")
        if macros[master]["class"] != "CORE SPACER":
            cells += cell_area(macros, master)
    utilization = 100.0 * cells / rows
    ok = abs(utilization - UTILIZATION_TARGET_PCT) <= UTILIZATION_TOLERANCE_PCT
    lines.append(f"tile: {described(path)}")
    lines.append(f"tile: {cells:.1f} um2 of cells in {rows:.1f} um2 of rows")
    lines.append(f"tile: utilization {utilization:.1f}% against {UTILIZATION_TARGET_PCT:.0f} +/- "
                 f"{UTILIZATION_TOLERANCE_PCT:.0f}%, {'pass' if ok else 'FAIL'}\n")
    return utilization, ok


def channels(path, macros, lines):
    """Gaps between neighbouring tiles of each row of the top."""
    print(f"utilization: reading the top from {path}")
    layout = read_def(path, nets=False)
    units = layout["units"]
    tiles = []
    for name, component in layout["components"].items():
        if component["master"] == "spp_tile":
            if component["x"] is None:
                raise LayoutError(f"{name} is not placed")
            if macros.get("spp_tile", {}).get("size") is None:
                raise LayoutError("no LEF size for spp_tile")
            width, height = macros["spp_tile"]["size"]
            tiles.append((component["y"] / units, component["x"] / units, width, name))
    if len(tiles) != 8:
        raise LayoutError(f"{len(tiles)} tiles in {path}, not 8")

    rows = {}
    for y, x, width, name in tiles:
        rows.setdefault(round(y, 3), []).append((x, width, name))
    if len(rows) != 2 or any(len(row) != 4 for row in rows.values()):
        raise LayoutError(f"the tiles are not in two rows of four: {sorted((y, len(row)) for y, row in rows.items())}")

    gaps = []
    ok = True
    lines.append(f"top: {described(path)}")
    for y, row in sorted(rows.items(), reverse=True):
        row.sort()
        for (x, width, name), (next_x, _, next_name) in zip(row, row[1:]):
            gap = next_x - (x + width)
            fits = 0.0 <= gap <= CHANNEL_LIMIT_UM
            ok &= fits
            gaps.append(gap)
            lines.append(f"top: channel {name} to {next_name} at y {y:.3f} um: {gap:.3f} um, "
                         f"{'pass' if fits else 'FAIL'}")
    lines.append(f"top: widest channel {max(gaps):.3f} um against at most {CHANNEL_LIMIT_UM:.0f} um, "
                 f"narrowest {min(gaps):.3f} um, {'pass' if ok else 'FAIL'}")

    # Hold the outline to its aspect
    die = [value / units for value in layout["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    if height <= 0.0:
        raise LayoutError(f"no die area in {path}")
    aspect = width / height
    fits = OUTLINE_ASPECT[0] <= aspect <= OUTLINE_ASPECT[1]
    ok &= fits
    lines.append(f"top: outline {width:.3f} x {height:.3f} um, {aspect:.3f} to 1 against {OUTLINE_ASPECT[0]} to "
                 f"{OUTLINE_ASPECT[1]}, {'pass' if fits else 'FAIL'}\n")
    return max(gaps), min(gaps), aspect, ok


def main():
    parser = argparse.ArgumentParser(description="Hold the tile to its utilization and the top to its channels.")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="kit LEFs and the tile's abstract")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    figures = {}
    passed = True
    try:
        macros, sites = read_lef(arguments.lef)
        utilization, ok = tile_utilization(arguments.tile_def, macros, sites, lines)
        figures["tile_utilization_pct"] = utilization
        passed &= ok
        widest, narrowest, aspect, ok = channels(arguments.top_def, macros, lines)
        figures["channel_max_um"] = widest
        figures["channel_min_um"] = narrowest
        figures["outline_aspect"] = aspect
        passed &= ok
    except (LayoutError, OSError) as error:
        lines.append(f"cannot run: {error}")
        passed = False

    verdict = "PASS" if passed else "FAIL"
    text = "\n".join(lines) + "\n" + "".join(f"figure {name} {value:.2f}\n" for name, value in figures.items())
    pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.report).write_text(text + f"UTILIZATION {verdict}\n")
    print(text.rstrip())
    print(f"utilization: {verdict}, see {arguments.report}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
