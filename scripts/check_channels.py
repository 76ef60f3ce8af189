#!/usr/bin/env python3
"""Hold the channels between neighbouring partitions of a top layout to the specification's width."""
import argparse
import collections
import sys

from check_floorplan import read_def, read_lef, read_settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--limit", type=float, default=10.0, help="um")
    args = parser.parse_args()

    settings = read_settings(args.setup, ["partition", "macro_lefs"])
    masters = read_lef(settings["macro_lefs"].split())
    partition = settings["partition"]
    if partition not in masters:
        print("FAIL: no LEF view of %s" % partition)
        return 1
    width, height = masters[partition]["size"]
    _, components, _, _, _, _ = read_def(args.layout)

    # outlines by row, from each placed copy's origin; mirrored copies keep their box
    rows = collections.defaultdict(list)
    for name, (master, status, x, y, orient) in components.items():
        if master != partition:
            continue
        if status not in ("PLACED", "FIXED"):
            print("FAIL: %s is not placed" % name)
            return 1
        if orient in ("E", "W", "FE", "FW"):
            print("FAIL: %s is turned (%s)" % (name, orient))
            return 1
        rows[round(y, 3)].append((x, x + width, name))
    if sum(len(row) for row in rows.values()) < 2:
        print("FAIL: fewer than two partitions in %s" % args.layout)
        return 1

    failed = 0
    widest = 0.0
    for y in sorted(rows):
        row = sorted(rows[y])
        for (_, east, west_name), (west, _, east_name) in zip(row, row[1:]):
            channel = west - east
            widest = max(widest, channel)
            verdict = "over" if channel > args.limit + 1e-6 or channel < 0 else "ok"
            if verdict == "over":
                failed += 1
            print("channel %s | %s: %.3f um %s" % (west_name, east_name, channel, verdict))

    # the spine between the rows is the top's logic area, not a channel
    edges = sorted(rows)
    for south, north in zip(edges, edges[1:]):
        print("spine between rows at y %.3f and %.3f: %.3f um" % (south, north, north - south - height))

    print("widest channel %.3f um (at most %.1f)" % (widest, args.limit))
    if failed:
        print("FAIL: %d channels over %.1f um" % (failed, args.limit))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
