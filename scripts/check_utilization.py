#!/usr/bin/env python3
"""Hold the partition's utilization at floorplan to the specification's 54%."""
import argparse
import sys

from check_floorplan import read_def, read_lef, read_settings

NOT_COUNTED = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the floorplan, after scan replacement")
    parser.add_argument("--plan", type=float, default=54.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="points either way")
    args = parser.parse_args()

    settings = read_settings(args.setup)
    masters = read_lef([settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split())
    die, components, _, _, _, _ = read_def(args.layout)
    margin = float(settings["core_margin"])
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)

    cell_area = 0.0
    macro_area = 0.0
    for master, *_ in components.values():
        kind = masters[master]["class"]
        width, height = masters[master]["size"]
        if kind.startswith("BLOCK"):
            macro_area += width * height
        elif kind.startswith("CORE") and not kind.startswith(NOT_COUNTED):
            cell_area += width * height
    utilization = 100 * (cell_area + macro_area) / core_area
    print("utilization %.1f%%: cells %.1f um2 and macros %.1f um2 over a core of %.1f um2 (plan %.1f%%)"
          % (utilization, cell_area, macro_area, core_area, args.plan))
    if abs(utilization - args.plan) > args.tolerance:
        print("FAIL: more than %.1f points from the plan" % args.tolerance)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
