#!/usr/bin/env python3
"""Count the standard-cell instances that an ECO layout adds, removes, resizes or moves."""
import argparse
import sys

from check_frozen_layout import is_macro, layout_faults, read_layout

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def standard_cells(layout):
    return {name: item for name, item in layout["components"].items()
            if not is_macro(item[0]) and not item[0].startswith(PHYSICAL)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", help="frozen routed DEF")
    parser.add_argument("eco", help="ECO routed DEF")
    parser.add_argument("--banned", required=True, help="banned masters, one a line")
    parser.add_argument("--limit", type=float, default=5.0, help="percent of the frozen standard cells")
    parser.add_argument("--replacement-prefix", default="eco_banned_",
                        help="name prefix of the cells added in place of banned ones")
    parser.add_argument("--list", action="store_true", help="name every changed instance")
    args = parser.parse_args()

    try:
        banned = set(open(args.banned).read().split())
    except OSError as error:
        print("FAIL: %s" % error)
        return 1
    if not banned:
        print("FAIL: no banned masters in %s" % args.banned)
        return 1
    frozen = read_layout(args.frozen, wanted=("COMPONENTS",))
    eco = read_layout(args.eco, wanted=("COMPONENTS",))
    faults = (layout_faults(frozen, args.frozen, wanted=("COMPONENTS",)) +
              layout_faults(eco, args.eco, wanted=("COMPONENTS",)))
    if frozen["units"] != eco["units"]:
        faults.append("units differ (%s and %s)" % (frozen["units"], eco["units"]))
    frozen_cells = standard_cells(frozen)
    eco_cells = standard_cells(eco)
    if not frozen_cells:
        faults.append("no standard cells in %s" % args.frozen)
    if faults:
        for fault in faults:
            print("FAIL: %s" % fault)
        return 1

    # an instance that is resized and moved counts once, as resized, and a banned
    # cell swapped for another banned cell is no replacement
    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    replaced = {"resized": [], "removed": [], "added": []}
    for name, (master, _, location, orientation) in frozen_cells.items():
        if name not in eco_cells:
            kind = "removed"
        elif eco_cells[name][0] != master:
            kind = "resized"
        elif eco_cells[name][2:] != (location, orientation):
            kind = "moved"
        else:
            continue
        swapped_out = kind == "removed" or (kind == "resized" and eco_cells[name][0] not in banned)
        if master in banned and swapped_out:
            replaced[kind].append(name)
        else:
            changes[kind].append(name)
    for name in eco_cells:
        if name in frozen_cells:
            continue
        if name.startswith(args.replacement_prefix) and eco_cells[name][0] not in banned:
            replaced["added"].append(name)
        else:
            changes["added"].append(name)

    # report
    total = len(frozen_cells)
    print("frozen standard cells: %d" % total)
    for kind, names in changes.items():
        print("%s: %d" % (kind, len(names)))
        if args.list:
            for name in sorted(names):
                print("  %s" % name)
    print("replaced banned cells: %d resized, %d removed, %d added (%s*)" % (
        len(replaced["resized"]), len(replaced["removed"]), len(replaced["added"]), args.replacement_prefix))
    if args.list:
        for kind, names in replaced.items():
            for name in sorted(names):
                print("  %s %s" % (kind, name))
    changed = sum(len(names) for names in changes.values())
    share = 100.0 * changed / total
    print("changed: %d of %d standard cells, %.2f%% (limit %g%%)" % (changed, total, share, args.limit))
    if share > args.limit:
        print("FAIL: over %g%%" % args.limit)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
