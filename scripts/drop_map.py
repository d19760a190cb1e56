#!/usr/bin/env python3
# Static drop maps

import argparse
import pathlib
import re
import struct
import sys
import zlib

import klayout.db
import numpy

from layout_files import LayoutError, read_def, read_lef

CSV_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

# The analysis prints its worst drop to three digits, so the worst instance in the table may differ from it by
# up to half a unit of the last digit.
REPORT_TOLERANCE = 0.006

# Colour scale from low to high drop
COLOUR_NODES = [(0.0, (38, 70, 165)), (0.25, (35, 150, 215)), (0.5, (70, 185, 95)), (0.75, (245, 205, 45)),
                (1.0, (205, 35, 35))]
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
EMPTY = (222, 222, 222)


def fail(message):
    print(f"drop map: FAIL: {message}", flush=True)
    sys.exit(1)


# Drop tables and reports

def read_voltages(path, net):
    """Instance names, positions in microns and voltages of one rail, as the grid analysis wrote them."""
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    names = []
    values = []
    with open(path) as stream:
        header = stream.readline().strip()
        if header != CSV_HEADER:
            fail(f"unexpected header in {path}: {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.strip().split(",")
            if len(fields) != 6 or fields[1] != net:
                fail(f"unparsed line {number} in {path}: {line.strip()}")
            try:
                values.append((float(fields[3]), float(fields[4]), float(fields[5])))
            except ValueError:
                fail(f"unparsed line {number} in {path}: {line.strip()}")
            names.append(fields[0])
    if not names:
        fail(f"no instances in {path}")
    return names, numpy.array(values)


def read_report(path):
    """Scale and worst drop in percent of each rail from an IR report."""
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    scale = re.search(r"^SCALE ([\d.]+) POWER ([-\d.eE+]+)", text, re.M)
    drops = {net: float(percent) for net, percent in re.findall(r"^DROP (\S+) ([-\d.eE+]+)", text, re.M)}
    if not scale or not drops:
        fail(f"no scale or drop figures in {path}")
    return float(scale.group(1)), float(scale.group(2)), drops


def read_sources(folder, net):
    path = pathlib.Path(folder) / f"{net}.vsrc"
    if not path.is_file():
        fail(f"{path} is missing")
    points = []
    for line in path.read_text().splitlines():
        fields = line.split(",")
        if len(fields) != 4:
            fail(f"unparsed line in {path}: {line}")
        points.append((float(fields[0]), float(fields[1])))
    return points


# Picture primitives

def colour_of(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0)
    positions = [node[0] for node in COLOUR_NODES]
    channels = [numpy.interp(fraction, positions, [node[1][channel] for node in COLOUR_NODES]) for channel in range(3)]
    return numpy.stack(channels, axis=-1)


# Lower-case letters on the kit font's grid of 5 by 7 dots, with two rows below the baseline
LOWER_CASE = {
    "a": "..... ..... .###. ....# .#### #...# .####", "b": "#.... #.... #.##. ##..# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.", "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.", "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#", "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "j": "...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.", "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #.#.# #.#.#", "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.", "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....", "s": "..... ..... .#### #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.", "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..", "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
}
GLYPH_ROWS = 9
GLYPH_COLUMNS = 6
glyphs = {}


def glyph(character):
    """Coverage of one character cell, 6 dots wide and 9 high, the kit font's own for all but lower case."""
    if character not in glyphs:
        cell = numpy.zeros((GLYPH_ROWS, GLYPH_COLUMNS))
        if character in LOWER_CASE:
            for row, dots in enumerate(LOWER_CASE[character].split()):
                cell[row, :5] = [dot == "#" for dot in dots]
        elif character != " ":
            region = klayout.db.TextGenerator.default_generator().text(character, 0.001)
            if region.is_empty():
                fail(f"no glyph for {character!r}")
            coverage = region.rasterize(klayout.db.Point(0, 0), klayout.db.Vector(100, 100),
                                        klayout.db.Vector(100, 100), GLYPH_COLUMNS, 7)
            cell[:7] = numpy.array(coverage, dtype=float)[::-1] / 1e4
        glyphs[character] = numpy.clip(cell, 0.0, 1.0)
    return glyphs[character]


def text_mask(text, size):
    """Coverage of each pixel by the text, each dot drawn as size by size pixels."""
    cells = numpy.hstack([glyph(character) for character in text])
    return numpy.kron(cells, numpy.ones((size, size)))


class Canvas:
    def __init__(self, width, height):
        self.pixels = numpy.full((height, width, 3), 255.0)

    def blend(self, top, left, alpha, colour):
        height, width = self.pixels.shape[:2]
        bottom = min(height, top + alpha.shape[0])
        right = min(width, left + alpha.shape[1])
        if bottom <= top or right <= left or top < 0 or left < 0:
            return
        alpha = alpha[:bottom - top, :right - left, None]
        area = self.pixels[top:bottom, left:right]
        area[:] = area * (1 - alpha) + numpy.array(colour, dtype=float) * alpha

    def text(self, left, top, text, size=2, colour=BLACK, anchor="left"):
        mask = text_mask(text, size)
        if anchor == "right":
            left -= mask.shape[1]
        elif anchor == "centre":
            left -= mask.shape[1] // 2
        self.blend(top, left, mask, colour)
        return mask.shape[1]

    def box(self, left, top, right, bottom, colour):
        self.pixels[max(top, 0):bottom, max(left, 0):right] = colour

    def frame(self, left, top, right, bottom, colour, width=1):
        self.box(left, top, right, top + width, colour)
        self.box(left, bottom - width, right, bottom, colour)
        self.box(left, top, left + width, bottom, colour)
        self.box(right - width, top, right, bottom, colour)

    def ring(self, x, y, radius, colour, width=2):
        size = radius + width + 1
        offsets = numpy.arange(-size, size + 1)
        distance = numpy.hypot(*numpy.meshgrid(offsets, offsets))
        alpha = numpy.clip(width / 2 + 0.5 - numpy.abs(distance - radius), 0.0, 1.0)
        self.blend(y - size, x - size, alpha, colour)

    def write_png(self, path):
        image = numpy.clip(numpy.rint(self.pixels), 0, 255).astype(numpy.uint8)
        height, width = image.shape[:2]
        rows = numpy.hstack([numpy.zeros((height, 1), dtype=numpy.uint8), image.reshape(height, width * 3)])

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) \
            + chunk(b"IEND", b"")
        pathlib.Path(path).write_bytes(data)


def nice_step(span, count):
    """A 1, 2 or 5 step that splits span into about count parts."""
    raw = span / count
    power = 10 ** numpy.floor(numpy.log10(raw))
    for factor in (1, 2, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


# Drop maps

class Panel:
    def __init__(self, net, names, table, volts, die, scale_um):
        self.net = net
        self.names = names
        self.index = {name: index for index, name in enumerate(names)}
        self.positions = table[:, :2]
        self.drops = numpy.abs(table[:, 2] - volts) * 1e3
        self.die = die
        self.scale_um = scale_um
        self.width = int(round((die[2] - die[0]) * scale_um))
        self.height = int(round((die[3] - die[1]) * scale_um))

    def to_pixel(self, x, y):
        return (int(round((x - self.die[0]) * self.scale_um)), int(round((self.die[3] - y) * self.scale_um)))

    def raster(self, bin_um, full_scale, skip):
        """Worst drop in each bin, drawn as colour, with bins that hold no cell left grey."""
        columns = int(numpy.ceil((self.die[2] - self.die[0]) / bin_um))
        rows = int(numpy.ceil((self.die[3] - self.die[1]) / bin_um))
        keep = numpy.array([name not in skip for name in self.names])
        x = numpy.clip(((self.positions[keep, 0] - self.die[0]) / bin_um).astype(int), 0, columns - 1)
        y = numpy.clip(((self.die[3] - self.positions[keep, 1]) / bin_um).astype(int), 0, rows - 1)
        worst = numpy.full((rows, columns), -1.0)
        numpy.maximum.at(worst, (y, x), self.drops[keep])
        pixel_x = numpy.minimum((numpy.arange(self.width) / self.scale_um / bin_um).astype(int), columns - 1)
        pixel_y = numpy.minimum((numpy.arange(self.height) / self.scale_um / bin_um).astype(int), rows - 1)
        values = worst[numpy.ix_(pixel_y, pixel_x)]
        image = colour_of(values / full_scale)
        image[values < 0] = EMPTY
        return image

    def worst(self, count, skip):
        order = [index for index in numpy.argsort(-self.drops, kind="stable") if self.names[index] not in skip]
        return [(self.names[index], self.positions[index, 0], self.positions[index, 1], self.drops[index])
                for index in order[:count]]


def outlines(layout, macros, masters):
    """Placed outline and name of every instance of the given masters, in microns."""
    units = layout["units"]
    found = []
    for name, component in sorted(layout["components"].items()):
        master = component["master"]
        if master not in masters:
            continue
        if master not in macros or macros[master]["size"] is None:
            fail(f"no LEF size for {master}")
        if component["x"] is None:
            fail(f"{name} is not placed")
        width, height = macros[master]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = component["x"] / units, component["y"] / units
        found.append((name, (left, bottom, left + width, bottom + height)))
    if not found:
        fail(f"no instance of {', '.join(masters)} in the layout")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--folder", required=True, help="folder with ir_MODE.txt and ir_MODE.NET.csv")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--outline", nargs="*", default=[], help="MASTER=LEF of blocks to outline")
    parser.add_argument("--sources", help="folder with NET.vsrc feed points")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--volts", nargs="+", default=["VDD=0.7", "VSS=0"])
    parser.add_argument("--supply", type=float, default=0.7, help="volts that percentages refer to")
    parser.add_argument("--panel-width", type=int, default=600)
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in microns")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True)
    arguments = parser.parse_args()

    volts = {}
    for setting in arguments.volts:
        net, _, value = setting.partition("=")
        volts[net] = float(value)
    folder = pathlib.Path(arguments.folder)

    # Read the layout's outline, masters and blocks
    print(f"drop map: reading {arguments.def_path}", flush=True)
    try:
        layout = read_def(arguments.def_path, nets=False)
        macros, _ = read_lef([path for _, _, path in (item.partition("=") for item in arguments.outline)])
    except (LayoutError, OSError) as error:
        fail(str(error))
    units = layout["units"]
    die = tuple(value / units for value in layout["die"])
    blocks = outlines(layout, macros, {item.partition("=")[0] for item in arguments.outline}) \
        if arguments.outline else []
    block_names = {name for name, _ in blocks}

    # Leave fill, decap and tap cells out of the list, since they draw no current of their own
    physical = {name for name, component in layout["components"].items() if component["source"] == "DIST"}

    # Read each rail and hold its worst instance to the report
    scale, power, reported = read_report(folder / f"ir_{arguments.mode}.txt")
    scale_um = arguments.panel_width / (die[2] - die[0])
    panels = []
    for net in arguments.nets:
        if net not in volts or net not in reported:
            fail(f"no voltage or reported drop for {net}")
        path = folder / f"ir_{arguments.mode}.{net}.csv"
        print(f"drop map: reading {path}", flush=True)
        names, table = read_voltages(path, net)
        panel = Panel(net, names, table, volts[net], die, scale_um)
        worst = panel.drops.max() / (1e3 * arguments.supply) * 100
        if abs(worst - reported[net]) > REPORT_TOLERANCE * reported[net] + 1e-4:
            fail(f"{net} worst instance drop {worst:.4f}% differs from the report's {reported[net]:.4f}%")
        panels.append(panel)

    # Colour scale over both rails
    highest = max(panel.drops.max() for panel in panels)
    step = nice_step(highest, 5)
    full_scale = step * numpy.ceil(highest / step)

    # Lay out the panels, in a row for a square outline and in a column for a wide one
    margin = 20
    title_height = 74
    caption_height = 36
    bar_width = 250
    in_row = (die[2] - die[0]) / (die[3] - die[1]) < 1.3
    width_cell = panels[0].width + margin
    height_cell = panels[0].height + title_height + caption_height
    count = len(panels)
    canvas_width = margin + (width_cell * count if in_row else width_cell) + bar_width
    canvas_height = (height_cell if in_row else height_cell * count) + 10
    canvas = Canvas(canvas_width, canvas_height)
    mode_text = f"{scale:g} x peak" if arguments.mode == "peak" else arguments.mode
    canvas.text(margin, 12, f"{arguments.level} static drop, {mode_text}, {power * 1e3:.1f} mW", size=3)

    # Draw each rail
    listing = [f"Worst instances of {arguments.level}, {mode_text}, drop in mV and in percent of "
               f"{arguments.supply:g} V, without fill, decap and tap cells", ""]
    for index, panel in enumerate(panels):
        left = margin + (index * width_cell if in_row else 0)
        top = title_height + (0 if in_row else index * height_cell)
        worst = panel.worst(arguments.count, physical)
        canvas.text(left, top - 26, f"{panel.net}, worst {panel.drops.max():.2f} mV ({reported[panel.net]:.2f}%)")
        canvas.pixels[top:top + panel.height, left:left + panel.width] = panel.raster(arguments.bin, full_scale,
                                                                                       block_names)
        canvas.frame(left - 1, top - 1, left + panel.width + 1, top + panel.height + 1, BLACK)

        # Mark the feed points
        if arguments.sources:
            for x, y in read_sources(arguments.sources, panel.net):
                column, row = panel.to_pixel(x, y)
                canvas.box(left + column - 1, top + row - 1, left + column + 2, top + row + 2, BLACK)

        # Outline the blocks, each with the drop at its own entry
        for name, (x1, y1, x2, y2) in blocks:
            column1, row1 = panel.to_pixel(x1, y2)
            column2, row2 = panel.to_pixel(x2, y1)
            canvas.frame(left + column1, top + row1, left + column2, top + row2, BLACK, width=2)
            canvas.text(left + (column1 + column2) // 2, top + (row1 + row2) // 2 - 20, name, anchor="centre")
            if name in panel.index:
                drop = panel.drops[panel.index[name]]
                canvas.text(left + (column1 + column2) // 2, top + (row1 + row2) // 2 + 2, f"{drop:.2f} mV",
                            anchor="centre")

        # Mark the worst instances, the worst with its rank
        for rank, (name, x, y, drop) in reversed(list(enumerate(worst, start=1))):
            column, row = panel.to_pixel(x, y)
            canvas.ring(left + column, top + row, 7, WHITE, width=4)
            canvas.ring(left + column, top + row, 7, BLACK, width=2)
            if rank == 1:
                canvas.text(left + column + 8, top + row - 24, "1")

        # Draw a length scale under the panel
        length = nice_step(die[2] - die[0], 5)
        pixels = int(round(length * scale_um))
        row = top + panel.height + 14
        canvas.box(left, row, left + pixels, row + 4, BLACK)
        canvas.text(left + pixels + 8, row - 6, f"{length:g} um")

        # List the worst instances
        masters = layout["components"]
        listing.append(f"{panel.net}, report {reported[panel.net]:.4f}%")
        wide = max(len(name) for name, _, _, _ in worst) + 2
        listing.append(f"{'rank':>4}  {'instance':<{wide}} {'master':<24} {'x um':>9} {'y um':>9} {'mV':>7} {'%':>7}")
        for rank, (name, x, y, drop) in enumerate(worst, start=1):
            if name not in masters:
                fail(f"{name} of the {panel.net} table is not in {arguments.def_path}")
            master = masters[name]["master"]
            listing.append(f"{rank:>4}  {name:<{wide}} {master:<24} {x:>9.3f} {y:>9.3f} {drop:>7.3f} "
                           f"{drop / (1e3 * arguments.supply) * 100:>7.3f}")
        listing.append("")

    # Draw the colour scale
    bar_left = canvas_width - bar_width + 10
    bar_top = title_height
    bar_height = min(360, canvas_height - bar_top - margin - 10)
    fractions = 1.0 - (numpy.arange(bar_height) + 0.5) / bar_height
    strip = colour_of(fractions)[:, None, :].repeat(22, axis=1)
    canvas.pixels[bar_top:bar_top + bar_height, bar_left:bar_left + 22] = strip
    canvas.frame(bar_left - 1, bar_top - 1, bar_left + 23, bar_top + bar_height + 1, BLACK)
    canvas.text(bar_left, bar_top - 26, "drop")
    for tick in numpy.arange(0.0, full_scale + step / 2, step):
        row = bar_top + int(round((1 - tick / full_scale) * (bar_height - 1)))
        canvas.box(bar_left + 22, row, bar_left + 28, row + 1, BLACK)
        percent = tick / (1e3 * arguments.supply) * 100
        canvas.text(bar_left + 32, row - 6, f"{tick:g} mV  {percent:.2f}%")
    canvas.box(bar_left, bar_top + bar_height + 16, bar_left + 22, bar_top + bar_height + 30, EMPTY)
    canvas.text(bar_left + 32, bar_top + bar_height + 16, "no cell")
    canvas.ring(bar_left + 11, bar_top + bar_height + 54, 7, WHITE, width=4)
    canvas.ring(bar_left + 11, bar_top + bar_height + 54, 7, BLACK, width=2)
    canvas.text(bar_left + 32, bar_top + bar_height + 46, f"{arguments.count} worst")
    if arguments.sources:
        canvas.box(bar_left + 10, bar_top + bar_height + 83, bar_left + 13, bar_top + bar_height + 86, BLACK)
        canvas.text(bar_left + 32, bar_top + bar_height + 76, "feed point")

    # Write the picture and the list
    canvas.write_png(arguments.out)
    pathlib.Path(arguments.list).write_text("\n".join(listing))
    print("\n".join(listing), flush=True)
    print(f"drop map: wrote {arguments.out} and {arguments.list}", flush=True)


if __name__ == "__main__":
    main()
