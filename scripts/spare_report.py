#!/usr/bin/env python3
"""Count the spare cells of each level by kind, and measure how near every cell stands to a group."""
import argparse
import collections
import os
import re
import sys

import numpy

from check_floorplan import read_lef, read_settings

SPARE = re.compile(r"^spare_(\d+)_([a-z]+\d*)(?:_\d+)?$")
PLACEMENTS = ("PLACED", "FIXED", "COVER")


def read_components(path):
    units = None
    components = []
    section = False
    item = []
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if text.startswith("COMPONENTS "):
                section = True
                continue
            if not section:
                continue
            if text.startswith("END COMPONENTS"):
                break
            if text.startswith("- "):
                item = text.split()
            elif item:
                item.extend(text.split())
            if item and text.endswith(";"):
                place = next((index for index, token in enumerate(item) if token in PLACEMENTS), None)
                if place is not None:
                    components.append((item[1], item[2], int(item[place + 2]), int(item[place + 3])))
                item = []
    return units, components


def level_report(label, setup, path):
    if not os.path.isfile(path):
        print("FAIL: %s: no layout %s" % (label, path))
        return None
    settings = read_settings(setup, ["tech_lef", "cell_lefs"])
    masters = read_lef(settings["cell_lefs"].split())
    units, components = read_components(path)
    if not units or not components:
        print("FAIL: %s: no placed components in %s" % (label, path))
        return None

    kinds = collections.Counter()
    groups = collections.defaultdict(list)
    cells = []
    for name, master, x, y in components:
        if master not in masters:
            continue
        kind = masters[master]["class"]
        if not kind.startswith("CORE") or kind.startswith(("CORE WELLTAP", "CORE SPACER")):
            continue
        width, height = masters[master]["size"]
        centre = (x / units + width / 2, y / units + height / 2)
        match = SPARE.match(name)
        if match:
            kinds[match.group(2)] += 1
            groups[int(match.group(1))].append(centre)
        else:
            cells.append(centre)
    if not groups:
        print("FAIL: %s: no spare cells in %s" % (label, path))
        return None

    places = numpy.array([numpy.mean(members, axis=0) for _, members in sorted(groups.items())])
    points = numpy.array(cells)
    nearest = numpy.full(len(points), numpy.inf)
    for place in places:
        nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - place[0], points[:, 1] - place[1]))
    spacing = []
    for index, place in enumerate(places):
        others = numpy.delete(places, index, axis=0)
        if len(others):
            spacing.append(numpy.hypot(others[:, 0] - place[0], others[:, 1] - place[1]).min())

    ties = sum(count for kind, count in kinds.items() if kind.startswith("tie"))
    spares = sum(kinds.values()) - ties
    print("%s: %d groups, %d spare cells and %d tie cells beside %d cells (%.2f%%, %.2f%% with the ties)" % (
        label, len(groups), spares, ties, len(cells), 100.0 * spares / len(cells),
        100.0 * (spares + ties) / len(cells)))
    print("%s: %s" % (label, ", ".join("%s %d" % item for item in sorted(kinds.items()))))
    if spacing:
        print("%s: pitch to the nearest group %.1f um median, %.1f to %.1f um" % (
            label, numpy.median(spacing), min(spacing), max(spacing)))
    print("%s: cell to nearest group %.1f um mean, %.1f um for 95%% of the cells, %.1f um max" % (
        label, nearest.mean(), numpy.percentile(nearest, 95), nearest.max()))
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "SETUP", "DEF"))
    args = parser.parse_args()

    failed = False
    totals = collections.Counter()
    for label, setup, path in args.level:
        kinds = level_report(label, setup, path)
        if kinds is None:
            failed = True
        else:
            totals.update(kinds)
    if len(args.level) > 1 and totals:
        print("all levels: %s" % ", ".join("%s %d" % item for item in sorted(totals.items())))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
