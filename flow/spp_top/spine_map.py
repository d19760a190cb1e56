#!/usr/bin/env python3
"""Horizontal route use in the spine."""

import argparse
import json
import struct
import zlib

import numpy


def read_use(guide_path, gcell, box):
    """Guides on M2, M4 and M6 that pass each vertical gcell edge, summed over the three layers."""
    x_low, y_low, x_high, y_high = box
    columns = (x_high - x_low) // gcell + 1
    rows = (y_high - y_low) // gcell + 1
    use = numpy.zeros((rows, columns))
    with open(guide_path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 5 or words[4] not in ("M2", "M4", "M6"):
                continue
            left, bottom, right, _ = (int(word) for word in words[:4])
            if right - left <= gcell:
                continue
            row = (bottom - y_low) // gcell
            if 0 <= row < rows:
                first = max((left - x_low) // gcell, 0)
                last = min((right - x_low) // gcell, columns - 1)
                use[row, first:last] += 1
    return use


def write_png(path, use, full):
    """Blue for an empty edge through green and red, white at or above the given use."""
    share = numpy.clip(use[::-1] / full, 0, 1)
    pixels = numpy.zeros(share.shape + (3,), dtype=numpy.uint8)
    pixels[..., 0] = share * 255
    pixels[..., 1] = (1 - abs(share - 0.5) * 2) * 255
    pixels[..., 2] = (1 - share) * 255
    pixels[use[::-1] >= full] = (255, 255, 255)
    height, width = share.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Map the global router's horizontal use over the spine.")
    parser.add_argument("--guides", required=True, help="route guides of the top")
    parser.add_argument("--floorplan", required=True, help="floorplan of the top, for the die and the spine")
    parser.add_argument("--gcell", type=int, default=570, help="gcell size in database units")
    parser.add_argument("--units", type=int, default=1000, help="database units per um")
    parser.add_argument("--full", type=float, default=26.0,
                        help="guides an edge that the picture shows as full (white)")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    # Read the guides over the spine and 10 um either side
    with open(arguments.floorplan) as stream:
        floorplan = json.load(stream)
    units = arguments.units
    low, high = floorplan["spine"][1], floorplan["spine"][3]
    box = (0, int((low - 10) * units), int(floorplan["die"][2] * units), int((high + 10) * units))
    use = read_use(arguments.guides, arguments.gcell, box)
    spine_rows = slice(int(10 * units) // arguments.gcell, int((high - low + 10) * units) // arguments.gcell)

    # Report the mean use by 10 um of x, and the span at or above the full mark
    step = max(int(10 * units) // arguments.gcell, 1)
    print("spine map: mean guides per horizontal gcell edge in the spine, by 10 um of x")
    for first in range(0, use.shape[1], step):
        block = use[spine_rows, first:first + step]
        print(f"spine map: x {first * arguments.gcell / units:6.1f} um  mean {block.mean():5.1f}  "
              f"at or above {arguments.full:.0f}: {100 * (block >= arguments.full).mean():5.1f}%")
    write_png(arguments.png, use, arguments.full)
    print(f"spine map: wrote {arguments.png}")


if __name__ == "__main__":
    main()
