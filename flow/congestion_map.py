#!/usr/bin/env python3
"""Congestion map of a placed design: the global router's overflowing gcells drawn over the die and its macros."""

import re
import struct
import sys
import zlib

WIDTH = 640


def read_def(path):
    die = None
    macros = []
    text = open(path).read()
    match = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    die = tuple(int(value) for value in match.groups())
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (RM_\S+) .*?\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text):
        macros.append((master, int(x), int(y), orient))
    return die, units, macros


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_congestion(path):
    found = []
    for block in open(path).read().split("violation type:")[1:]:
        usage = re.search(r"capacity:(\d+) usage:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if usage and box:
            capacity, used = int(usage.group(1)), int(usage.group(2))
            found.append((tuple(float(value) for value in box.groups()), used - capacity))
    return found


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main(def_path, report_path, png_path, *lef_paths):
    die, units, macros = read_def(def_path)
    sizes = macro_sizes(lef_paths)
    scale = WIDTH / ((die[2] - die[0]) / units)
    height = int((die[3] - die[1]) / units * scale) + 1
    pixels = [[20, 20, 30] * WIDTH for _ in range(height)]

    def fill(x1, y1, x2, y2, colour):
        for row in range(max(0, int(height - y2 * scale)), min(height, int(height - y1 * scale) + 1)):
            for column in range(max(0, int(x1 * scale)), min(WIDTH, int(x2 * scale) + 1)):
                pixels[row][3 * column:3 * column + 3] = colour

    # Macros, turned ones with their sides swapped
    for master, x, y, orient in macros:
        width, high = sizes.get(master, (0.0, 0.0))
        if orient in ("W", "E", "FW", "FE"):
            width, high = high, width
        fill(x / units, y / units, x / units + width, y / units + high, [90, 110, 90])

    # Overflow, from yellow at one track to red at four and more
    congestion = read_congestion(report_path)
    for (x1, y1, x2, y2), overflow in congestion:
        level = min(max(overflow, 1), 4)
        fill(x1, y1, x2, y2, [255, 255 - 60 * level, 0])
    write_png(png_path, WIDTH, height, pixels)
    print(f"congestion map: {len(congestion)} gcells over capacity, drawn into {png_path}")


if __name__ == "__main__":
    main(*sys.argv[1:])
