#!/usr/bin/env python3
"""Check that a layout's signal pins stand on the same edges, in the same order, as a reference layout's."""
import argparse
import sys

from check_frozen_layout import read_layout


def die_box(path):
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[:1] == ["DIEAREA"]:
                return [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
    raise SystemExit("FAIL: %s has no DIEAREA" % path)


def edges(path):
    left, bottom, right, top = die_box(path)
    layout = read_layout(path, ("PINS",))
    found = {"north": [], "south": [], "east": [], "west": []}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        location = pin["location"][0]
        if location is None:
            raise SystemExit("FAIL: %s: pin %s is not placed" % (path, name))
        x, y = location
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        edge = min(distances, key=distances.get)
        along = y if edge in ("west", "east") else x
        found[edge].append((along, name, pin["layer"][0]))
    return {edge: sorted(pins) for edge, pins in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("layout")
    args = parser.parse_args()

    reference = edges(args.reference)
    layout = edges(args.layout)
    faults = 0
    for edge in ("north", "east", "south", "west"):
        expected = [(name, layers) for _, name, layers in reference[edge]]
        placed = [(name, layers) for _, name, layers in layout[edge]]
        if expected == placed:
            print("%s edge: %d pins in the reference's order and layers" % (edge, len(placed)))
            continue
        faults += 1
        missing = sorted(set(name for name, _ in expected) - set(name for name, _ in placed))
        extra = sorted(set(name for name, _ in placed) - set(name for name, _ in expected))
        print("FAIL: %s edge: %d pins, reference %d; missing %s, extra %s" % (
            edge, len(placed), len(expected), " ".join(missing[:5]) or "none", " ".join(extra[:5]) or "none"))
        for index, (want, got) in enumerate(zip(expected, placed)):
            if want != got:
                print("  first difference at position %d: %s %s, reference %s %s" % (index, got[0], got[1], want[0], want[1]))
                break
    print("pin order: %d edges differ" % faults)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
