#!/usr/bin/env python3
"""Draw a level's cells, banks or partitions and spare cells as a PNG."""
import argparse
import sys

from check_floorplan import read_def, read_lef, read_settings
from congestion_map import write_png

BACKGROUND = (255, 255, 255)
BLOCK = (170, 170, 170)
CELL = (215, 215, 215)
SPARE = (220, 30, 30)
USED = (20, 140, 40)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", default=[], help="a further LEF, such as a partition's abstract")
    parser.add_argument("--scale", type=float, default=8)
    parser.add_argument("--used", help="a file of spare instances that a patch took, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.setup)
    masters = read_lef([settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split() + args.lef)
    die, components, _, _, _, _ = read_def(args.layout)
    used = set(open(args.used).read().split()) if args.used else set()

    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(box, colour):
        left, bottom, right, top = [int(round(value * args.scale)) for value in box]
        for y in range(max(bottom, 0), min(top, height)):
            row = pixels[height - 1 - y]
            for x in range(max(left, 0), min(right, width)):
                row[x] = colour

    spares = 0
    for name, (master, status, x, y, _) in components.items():
        if master not in masters or status == "UNPLACED":
            continue
        kind = masters[master]["class"]
        if kind.startswith("CORE SPACER") or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        size = masters[master]["size"]
        box = [x, y, x + size[0], y + size[1]]
        if kind.startswith("BLOCK"):
            fill(box, BLOCK)
        elif name.startswith("spare_") or name in used:
            spares += 1
            fill([box[0] - 0.3, box[1] - 0.3, box[2] + 0.3, box[3] + 0.3], USED if name in used else SPARE)
        else:
            fill(box, CELL)
    if not spares:
        raise SystemExit("FAIL: no spare cell in %s" % args.layout)
    write_png(args.output, pixels, width, height)
    print("spare map: %d spare cells (%d used) in %s" % (spares, len(used), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
