#!/usr/bin/env python3
"""Hold the bumps behind a top's feed points to the pad spacing, the die edge and the bank strips."""
import argparse
import itertools
import math
import re
import sys

from check_floorplan import read_def, read_lef, read_settings


def read_pads(path, pad_size):
    """Each rail's pads, as the boxes around groups of its feed points."""
    pads = {}
    net = None
    for line in open(path):
        start = re.match(r"sources\.(\w+)\s*=", line)
        if start:
            net = start.group(1)
            pads[net] = []
        if net:
            pads[net] += [(float(x), float(y)) for x, y in re.findall(r'\[\s*"\w+"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]', line)]
        if net and line.rstrip().endswith("]") and not line.rstrip().endswith("],"):
            net = None
    if not pads:
        raise SystemExit("FAIL: no sources in %s" % path)

    # points of one pad lie within half a pad of each other, along one or more straps
    link = pad_size / 2 + 1e-3
    for net, points in pads.items():
        if not points:
            raise SystemExit("FAIL: no feed points for %s in %s" % (net, path))
        group = list(range(len(points)))

        def root(index):
            while group[index] != index:
                group[index] = group[group[index]]
                index = group[index]
            return index

        order = sorted(range(len(points)), key=lambda index: points[index])
        for position, first in enumerate(order):
            for second in order[position + 1:]:
                if points[second][0] - points[first][0] > link:
                    break
                if abs(points[second][1] - points[first][1]) <= link:
                    group[root(second)] = root(first)
        members = {}
        for index in range(len(points)):
            members.setdefault(root(index), []).append(points[index])
        centres = []
        for box_points in members.values():
            xs = [x for x, _ in box_points]
            ys = [y for _, y in box_points]
            if max(xs) - min(xs) > pad_size or max(ys) - min(ys) > pad_size:
                raise SystemExit("FAIL: %s feed points around (%.3f, %.3f) span more than one %.1f um pad"
                                 % (net, min(xs), min(ys), pad_size))
            centres.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
        pads[net] = sorted(centres, key=lambda centre: (centre[1], centre[0]))
    return pads


def top_frame(path, master):
    """The die and the partitions' places, read from the top's layout up to its nets."""
    units = None
    die = None
    places = []
    in_components = False
    for line in open(path):
        if units is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        if die is None:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (\S+) %s\b.*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)" % master, line)
            if match:
                places.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    if units is None or die is None:
        raise SystemExit("FAIL: no die in %s" % path)
    if not places:
        raise SystemExit("FAIL: %s places no %s" % (path, master))
    return ([value / units for value in die],
            [(name, x / units, y / units, orient) for name, x, y, orient in places])


def bank_strips(top_def, partition_def, bank_lefs, partition):
    """The bank rows of the partitions, joined into one strip for each row of partitions."""
    die, places = top_frame(top_def, partition)
    part_die, components, _, _, _, _ = read_def(partition_def)
    width, height = part_die[2] - part_die[0], part_die[3] - part_die[1]
    masters = read_lef(bank_lefs)
    banks = [(x, y, masters[master]["size"]) for master, _, x, y, _ in components.values()
             if master in masters and masters[master]["class"].startswith("BLOCK")]
    if not banks:
        raise SystemExit("FAIL: %s places no bank" % partition_def)

    boxes = []
    for name, origin_x, origin_y, orient in places:
        if orient not in ("N", "S", "FN", "FS"):
            raise SystemExit("FAIL: %s stands in orientation %s" % (name, orient))
        flip_x = orient in ("S", "FN")
        flip_y = orient in ("S", "FS")
        for x, y, (bank_width, bank_height) in banks:
            low_x = width - x - bank_width if flip_x else x
            low_y = height - y - bank_height if flip_y else y
            boxes.append([origin_x + low_x, origin_y + low_y, origin_x + low_x + bank_width,
                          origin_y + low_y + bank_height])

    strips = []
    for box in sorted(boxes, key=lambda box: box[1]):
        if strips and box[1] < strips[-1][3]:
            strip = strips[-1]
            strips[-1] = [min(strip[0], box[0]), min(strip[1], box[1]), max(strip[2], box[2]), max(strip[3], box[3])]
        else:
            strips.append(box)
    return die, strips


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", help="a power.toml with sources.VDD and sources.VSS")
    parser.add_argument("--top-def", required=True, help="the top's layout, for the die and the partitions' places")
    parser.add_argument("--partition-def", required=True, help="any layout of the partition from its floorplan on")
    parser.add_argument("--partition-setup", default="flow/bet_part/setup.tcl")
    parser.add_argument("--partition", default="bet_part")
    parser.add_argument("--pad-size", type=float, default=16.0, help="um, square")
    parser.add_argument("--spacing", type=float, default=24.0, help="um, least distance between pad centres")
    args = parser.parse_args()

    bank_lefs = read_settings(args.partition_setup, ["macro_lefs"])["macro_lefs"].split()
    die, strips = bank_strips(args.top_def, args.partition_def, bank_lefs, args.partition)
    pads = read_pads(args.sources, args.pad_size)
    half = args.pad_size / 2
    faults = []

    print("die %.3f x %.3f um, %.1f um pads centred on their feed points" % (die[2] - die[0], die[3] - die[1], args.pad_size))
    for number, strip in enumerate(strips):
        print("bank strip %d: x %.3f to %.3f, y %.3f to %.3f um" % (number, strip[0], strip[2], strip[1], strip[3]))

    # pads over each bank strip
    for net in sorted(pads):
        counts = [sum(1 for x, y in pads[net] if strip[0] <= x <= strip[2] and strip[1] <= y <= strip[3])
                  for strip in strips]
        rows = sorted(set(round(y, 3) for _, y in pads[net]))
        columns = sorted(set(round(x, 3) for x, _ in pads[net]))
        print("%s: %d pads, %d rows, %d columns, over the bank strips %s" % (
            net, len(pads[net]), len(rows), len(columns), " and ".join(str(count) for count in counts)))
        for number, count in enumerate(counts):
            if not count:
                faults.append("%s has no pad over bank strip %d" % (net, number))

    # die edge
    overhanging = [(net, x, y, max(die[0] - (x - half), (x + half) - die[2], die[1] - (y - half), (y + half) - die[3]))
                   for net in sorted(pads) for x, y in pads[net]]
    overhanging = [pad for pad in overhanging if pad[3] > 1e-6]
    print("pads over the die's edge: %d" % len(overhanging))
    if overhanging:
        net, x, y, overhang = max(overhanging, key=lambda pad: pad[3])
        faults.append("%d pads over the die's edge, the furthest %s (%.3f, %.3f) by %.3f um"
                      % (len(overhanging), net, x, y, overhang))

    # centre spacing, within and between the rails
    every = [(net, x, y) for net in sorted(pads) for x, y in pads[net]]
    pairs = [(math.hypot(first[1] - second[1], first[2] - second[2]), first, second)
             for first, second in itertools.combinations(every, 2)]
    distance, first, second = min(pairs)
    close = sum(1 for pair in pairs if pair[0] < args.spacing - 1e-6)
    gap_x = abs(first[1] - second[1]) - args.pad_size
    gap_y = abs(first[2] - second[2]) - args.pad_size
    if gap_x < 0 and gap_y < 0:
        between = "the square pads overlap"
    else:
        between = "%.3f um between the square pads" % math.hypot(max(0.0, gap_x), max(0.0, gap_y))
    print("closest centres: %s (%.3f, %.3f) and %s (%.3f, %.3f), %.3f um apart, %s"
          % (first[0], first[1], first[2], second[0], second[1], second[2], distance, between))
    print("pairs closer than %.1f um: %d of %d" % (args.spacing, close, len(pairs)))
    if close:
        faults.append("%d pairs of pad centres closer than %.1f um, the closest %.3f um" % (close, args.spacing, distance))

    for fault in faults:
        print("FAIL: %s" % fault)
    if faults:
        return 1
    print("pads pass: %s" % args.sources)
    return 0


if __name__ == "__main__":
    sys.exit(main())
