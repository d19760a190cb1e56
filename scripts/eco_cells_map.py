#!/usr/bin/env python3
# Picture of an ECO's added cells on the routed tile
# Every placed cell is drawn as grey density, each added cell as a red ring and each named clock gate as a
# labelled blue square, so that the picture shows where the ECO put its logic against the gates it drives.

import argparse
import json
import sys

import numpy

from drop_map import BLACK, Canvas, nice_step
from layout_files import LayoutError, read_def

RED = (205, 35, 35)
BLUE = (38, 70, 165)


def fail(message):
    print(f"eco map: FAIL: {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--patch", required=True, help="the ECO's patch, whose cells are the added ones")
    parser.add_argument("--mark", nargs="*", default=[], help="LABEL=INSTANCE of cells to mark and label")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--bin", type=float, default=1.0, help="density bin in microns")
    parser.add_argument("--pad", type=float, default=3.0, help="microns around the added cells in the window")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"eco map: reading {arguments.def_path}", flush=True)
    try:
        layout = read_def(arguments.def_path, nets=False)
    except (LayoutError, OSError) as error:
        fail(str(error))
    units = layout["units"]
    die = tuple(value / units for value in layout["die"])
    components = layout["components"]

    # Cells with a place, the ECO's among them
    try:
        names = [cell["name"] for cell in json.load(open(arguments.patch))["cells"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"can't read the added cells of {arguments.patch}: {error}")
    if not names:
        fail(f"{arguments.patch} adds no cell")
    positions = []
    for name, component in components.items():
        if component["x"] is None:
            fail(f"{name} is not placed")
        if component["source"] != "DIST":
            positions.append((component["x"] / units, component["y"] / units))
    added = []
    for name in names:
        if name not in components:
            fail(f"{name} of the patch is not in {arguments.def_path}")
        added.append((components[name]["x"] / units, components[name]["y"] / units))
    marks = []
    for item in arguments.mark:
        label, _, instance = item.partition("=")
        if instance not in components:
            fail(f"{instance} is not in {arguments.def_path}")
        marks.append((label, components[instance]["x"] / units, components[instance]["y"] / units))

    # Two panels: the whole die, and a window around the added cells and the marks
    points = numpy.array(positions)
    near = numpy.array(added + [(px, py) for _, px, py in marks])
    pad = arguments.pad
    window = (max(die[0], near[:, 0].min() - pad), max(die[1], near[:, 1].min() - pad),
              min(die[2], near[:, 0].max() + pad), min(die[3], near[:, 1].max() + pad))
    margin = 20
    top = 60
    whole_scale = arguments.width / (die[2] - die[0])
    window_scale = arguments.width / (window[2] - window[0])
    heights = [int(round((area[3] - area[1]) * scale)) for area, scale in ((die, whole_scale), (window, window_scale))]
    key_width = 280
    canvas = Canvas(3 * margin + 2 * arguments.width + key_width, top + max(heights) + 60)
    canvas.text(margin, 12, arguments.title, size=3)

    def panel(left, area, scale_um, labels):
        width = arguments.width
        height = int(round((area[3] - area[1]) * scale_um))
        columns = max(1, int(numpy.ceil((area[2] - area[0]) / arguments.bin)))
        rows = max(1, int(numpy.ceil((area[3] - area[1]) / arguments.bin)))
        inside = (points[:, 0] >= area[0]) & (points[:, 0] < area[2]) & (points[:, 1] >= area[1]) \
            & (points[:, 1] < area[3])
        x = numpy.clip(((points[inside, 0] - area[0]) / arguments.bin).astype(int), 0, columns - 1)
        y = numpy.clip(((area[3] - points[inside, 1]) / arguments.bin).astype(int), 0, rows - 1)
        density = numpy.zeros((rows, columns))
        numpy.add.at(density, (y, x), 1.0)
        density /= max(density.max(), 1.0)
        pixel_x = numpy.minimum((numpy.arange(width) / scale_um / arguments.bin).astype(int), columns - 1)
        pixel_y = numpy.minimum((numpy.arange(height) / scale_um / arguments.bin).astype(int), rows - 1)
        shade = density[numpy.ix_(pixel_y, pixel_x)][:, :, None]
        canvas.pixels[top:top + height, left:left + width] = 255.0 * (1 - 0.45 * shade)
        canvas.frame(left - 1, top - 1, left + width + 1, top + height + 1, BLACK)

        def to_pixel(px, py):
            return left + int(round((px - area[0]) * scale_um)), top + int(round((area[3] - py) * scale_um))

        for px, py in added:
            column, row = to_pixel(px, py)
            canvas.ring(column, row, 4, RED, width=2)
        for number, (label, px, py) in enumerate(marks, start=1):
            column, row = to_pixel(px, py)
            canvas.box(column - 4, row - 4, column + 5, row + 5, BLUE)
            if labels:
                canvas.text(column + 8, row - 6, str(number), colour=BLUE)

        # Length scale
        length = nice_step(area[2] - area[0], 5)
        pixels = int(round(length * scale_um))
        row = top + height + 16
        canvas.box(left, row, left + pixels, row + 4, BLACK)
        canvas.text(left + pixels + 8, row - 6, f"{length:g} um")
        return to_pixel

    to_whole = panel(margin, die, whole_scale, False)
    corner1 = to_whole(window[0], window[3])
    corner2 = to_whole(window[2], window[1])
    canvas.frame(corner1[0], corner1[1], corner2[0] + 1, corner2[1] + 1, BLUE, width=2)
    panel(2 * margin + arguments.width, window, window_scale, True)

    # Key
    key = 3 * margin + 2 * arguments.width
    canvas.ring(key + 6, top + 10, 4, RED, width=2)
    canvas.text(key + 18, top + 4, f"{len(added)} added cells")
    canvas.box(key + 2, top + 36, key + 11, top + 45, BLUE)
    canvas.text(key + 18, top + 34, "clock gate")
    canvas.text(key, top + 64, "grey: cell density")
    canvas.text(key, top + 94, "right: the blue frame")
    for number, (label, _, _) in enumerate(marks, start=1):
        canvas.text(key, top + 124 + 24 * number, f"{number} {label}", colour=BLUE)

    canvas.write_png(arguments.out)
    print(f"eco map: {len(added)} added cells, {len(marks)} marked, wrote {arguments.out}", flush=True)


if __name__ == "__main__":
    main()
