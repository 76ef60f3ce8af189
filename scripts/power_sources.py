#!/usr/bin/env python3
"""Write the top's supply feed points for sign-off from its floorplan and power grid settings."""
import argparse
import math
import os
import sys

from check_floorplan import read_def, read_lef, read_settings

SIZES = ["west_strip", "north_strip", "spine", "channel_width", "column_grid", "upper_strap_width",
         "bump_size", "bump_pitch", "m9_strap_pitch"]
COLUMNS = 4
BUMP_LAYER = "M9"


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def core_site(paths):
    sizes = set()
    for path in paths:
        name = None
        core = False
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "SITE":
                name = words[1]
                core = False
            elif name and words[:2] == ["CLASS", "CORE"]:
                core = True
            elif name and words[:1] == ["SIZE"] and core:
                sizes.add((float(words[1]), float(words[3])))
            elif name and words == ["END", name]:
                name = None
    if len(sizes) != 1:
        raise SystemExit("FAIL: %d core site sizes in %s" % (len(sizes), " ".join(paths)))
    return sizes.pop()


def bank_strip(partition_def, bank_lefs):
    """Lower edge and height of the partition's row of banks, and its outline."""
    die, components, _, _, _, _ = read_def(partition_def)
    masters = read_lef(bank_lefs)
    banks = [(master, y) for master, _, _, y, _ in components.values()
             if master in masters and masters[master]["class"].startswith("BLOCK")]
    if not banks:
        raise SystemExit("FAIL: %s places no bank" % partition_def)
    bottom = min(y for _, y in banks)
    top = max(y + masters[master]["size"][1] for master, y in banks)
    return bottom, top - bottom, die[2] - die[0], die[3] - die[1]


def staggered_rows(rows, die_height, half_pad):
    """Rows of the rail that keeps its rows, and of the rail that takes the offset ones."""
    # the offset rail takes the middle of every step and a row of pads flush
    # with each die edge; the kept rail's outer row at the tighter edge moves
    # inwards until it clears that edge row as far as the other edge allows
    low = half_pad
    high = die_height - half_pad
    clearance = max(rows[0] - low, high - rows[-1])
    kept = [max(rows[0], low + clearance)] + rows[1:-1] + [min(rows[-1], high - clearance)]
    offset = [low] + [(first + second) / 2 for first, second in zip(rows, rows[1:])] + [high]
    return kept, offset


def feed_points(settings, site, strip, bump_map="alternate", offset_rail="VDD"):
    site_width, row_height = site
    bank_bottom, bank_height, part_width, part_height = strip
    number = {name: float(settings[name]) for name in SIZES}
    bump_offsets = [float(value) for value in settings["m9_bump_offsets"].split()]

    # die, as the floorplan sizes it
    column_step = snap_up(part_width + number["channel_width"], number["column_grid"])
    west_edge = snap_up(number["west_strip"], number["column_grid"])
    north_row_y = snap_up(part_height + number["spine"], row_height)
    die_width = snap_up(west_edge + (COLUMNS - 1) * column_step + part_width, site_width)
    die_height = snap_up(north_row_y + part_height + number["north_strip"], row_height)

    # bump rows
    # from the south row's bank strip to the north row's, no further apart
    # than the bump pitch; the south row is mirrored, so its banks face the
    # die's south edge
    bank_centre = bank_bottom + bank_height / 2
    south = part_height - bank_centre
    north = north_row_y + bank_centre
    intervals = math.ceil((north - south) / number["bump_pitch"] - 1e-6)
    rows = [south + (north - south) * row / intervals for row in range(intervals + 1)]

    # M9 straps
    # each pitch starts with the ground net, and the power net follows half a
    # pitch later; a strap that would cross the die's east edge is left out
    width = number["upper_strap_width"]
    pitch = number["m9_strap_pitch"]
    straps = {"VSS": [], "VDD": []}
    for bump_offset in bump_offsets:
        offset = pitch / 4 + bump_offset
        for net, shift in (("VSS", 0.0), ("VDD", pitch / 2)):
            x = offset + shift
            while x + width / 2 <= die_width:
                straps[net].append(x)
                x += pitch

    # bump columns
    # straps of one rail closer than half a bump pitch stand under one bump
    columns = {}
    for net, centres in straps.items():
        columns[net] = []
        for x in sorted(centres):
            if columns[net] and x - columns[net][-1][-1] < number["bump_pitch"] / 2:
                columns[net][-1].append(x)
            else:
                columns[net].append([x])

    # staggered map
    # one rail keeps the rows and the other takes the offset ones, so pads of
    # the two rails in neighbouring columns stand apart in y as well as x; a
    # column whose pad would cross the die's edge gets no pad
    half_pad = number["bump_size"] / 2
    net_rows = {"VDD": rows, "VSS": rows}
    if bump_map == "staggered":
        kept_rail = "VSS" if offset_rail == "VDD" else "VDD"
        net_rows[kept_rail], net_rows[offset_rail] = staggered_rows(rows, die_height, half_pad)
        for net in columns:
            columns[net] = [column for column in columns[net]
                            if half_pad <= (min(column) + max(column)) / 2 <= die_width - half_pad]

    # points along each strap under a pad, one strap width apart, end to end
    half_span = (number["bump_size"] - width) / 2
    offsets = [-half_span + step * width for step in range(int(2 * half_span / width + 1e-6) + 1)]
    lines = {}
    for net in ("VDD", "VSS"):
        lines[net] = []
        for column in columns[net]:
            for y in net_rows[net]:
                for x in column:
                    lines[net].append(["[\"%s\", %.3f, %.3f]" % (BUMP_LAYER, x, y + offset) for offset in offsets])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", default="flow/bet_top/setup.tcl")
    parser.add_argument("--partition-setup", default="flow/bet_part/setup.tcl")
    parser.add_argument("--partition-def", required=True, help="any layout of the partition from its floorplan on")
    parser.add_argument("--output", required=True)
    parser.add_argument("--map", choices=["alternate", "staggered"], default="alternate",
                        help="alternate: the rails take turns along each row; staggered: one rail takes offset rows")
    parser.add_argument("--offset-rail", choices=["VDD", "VSS"], default="VDD",
                        help="the rail that takes the offset rows of the staggered map")
    args = parser.parse_args()

    settings = read_settings(args.setup, ["cell_lefs", "m9_bump_offsets"] + SIZES)
    bank_lefs = read_settings(args.partition_setup, ["macro_lefs"])["macro_lefs"].split()
    site = core_site(settings["cell_lefs"].split())
    lines = feed_points(settings, site, bank_strip(args.partition_def, bank_lefs), args.map, args.offset_rail)

    grade = os.environ.get("GRADE", "")
    derivative = os.environ.get("DERIVATIVE", "")
    target = "power-sources"
    source = args.setup
    if grade:
        target = "grade-power-sources"
        source = "%s with GRADE=%s" % (args.setup, grade)
    elif derivative:
        target = "%s-power-sources" % derivative
        source = "%s with DERIVATIVE=%s" % (args.setup, derivative)
    if args.map == "staggered":
        target = "spare-power-sources"
        source = "%s, staggered with %s on the offset rows," % (source, args.offset_rail)
    text = ["# generated by scripts/power_sources.py from %s and the partition's floorplan; "
            "run make %s after changing either" % (source, target), "[power]"]
    for net in ("VDD", "VSS"):
        text.append("sources.%s = [" % net)
        for points in lines[net]:
            text.append("  " + ", ".join(points) + ",")
        text.append("]")
    with open(args.output, "w") as output:
        output.write("\n".join(text) + "\n")
    print("power sources: %s, %s" % (args.output, ", ".join(
        "%s %d points" % (net, sum(len(points) for points in lines[net])) for net in ("VDD", "VSS"))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
