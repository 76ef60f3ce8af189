#!/usr/bin/env python3
"""Draw a global route's overflowing gcells over a partition's floorplan as a PNG."""
import argparse
import re
import struct
import sys
import zlib

from check_floorplan import read_def, read_lef, read_settings

SCALE = 8
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
BANK = (170, 170, 170)
MOUTH = (200, 220, 255)
# overflow of one, two, three and more tracks on a gcell edge
HEAT = [(255, 200, 0), (255, 120, 0), (230, 30, 0), (140, 0, 0)]


def read_report(path):
    cells = []
    text = open(path).read()
    pattern = r"congestion:(\d+)[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)"
    for match in re.finditer(pattern, text):
        tracks = int(match.group(1))
        cells.append((tracks, [float(value) for value in match.groups()[1:]]))
    if text.count("violation type:") != len(cells):
        raise SystemExit("FAIL: %s: %d entries, %d read" % (path, text.count("violation type:"), len(cells)))
    return cells


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--report", required=True, help="a congestion report of the global route")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.setup)
    masters = read_lef([settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split())
    die, components, _, blockages, _, _ = read_def(args.layout)
    cells = read_report(args.report)

    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(box, colour):
        left, bottom, right, top = [int(round(value * SCALE)) for value in box]
        for y in range(max(bottom, 0), min(top, height)):
            row = pixels[height - 1 - y]
            for x in range(max(left, 0), min(right, width)):
                row[x] = colour

    for soft, box in blockages:
        if soft:
            fill(box, MOUTH)
    for master, _, x, y, _ in components.values():
        if masters[master]["class"].startswith("BLOCK"):
            size = masters[master]["size"]
            fill([x, y, x + size[0], y + size[1]], BANK)
    for tracks, box in cells:
        fill(box, HEAT[min(tracks, len(HEAT)) - 1])
    fill([die[0], die[1], die[2], die[1] + 1 / SCALE], OUTLINE)
    fill([die[0], die[3] - 1 / SCALE, die[2], die[3]], OUTLINE)
    fill([die[0], die[1], die[0] + 1 / SCALE, die[3]], OUTLINE)
    fill([die[2] - 1 / SCALE, die[1], die[2], die[3]], OUTLINE)
    write_png(args.output, pixels, width, height)
    print("congestion map: %d gcells over capacity by %d tracks in %s" % (len(cells), sum(t for t, _ in cells), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
