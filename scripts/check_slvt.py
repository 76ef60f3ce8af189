#!/usr/bin/env python3
"""Hold the SLVT share of a layout's standard cells to the specification's 25%."""
import argparse
import collections
import re
import sys

from check_floorplan import read_def, read_lef, read_settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--limit", type=float, default=25.0, help="percent")
    args = parser.parse_args()

    settings = read_settings(args.setup, ["tech_lef", "cell_lefs", "macro_lefs"])
    masters = read_lef([settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split())
    _, components, _, _, _, _ = read_def(args.layout)

    # cells as the specification counts them, without taps, fill or decap
    flavours = collections.Counter()
    for master, *_ in components.values():
        kind = masters[master]["class"]
        if not kind.startswith("CORE") or kind.startswith(("CORE WELLTAP", "CORE SPACER")):
            continue
        flavour = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if not flavour:
            print("FAIL: %s is no kit cell with a threshold flavour" % master)
            return 1
        flavours[flavour.group(1)] += 1
    cells = sum(flavours.values())
    share = 100 * flavours["SL"] / cells
    print("SLVT %.1f%% of %d cells (%s)" % (share, cells, ", ".join(
        "%s %d" % item for item in sorted(flavours.items()))))
    if share > args.limit:
        print("FAIL: over %.0f%%" % args.limit)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
