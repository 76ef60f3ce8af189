#!/usr/bin/env python3
"""Count the instances of banned masters in a layout."""
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("banned", help="banned masters, one a line")
    parser.add_argument("layout", help="DEF")
    args = parser.parse_args()

    banned = set(open(args.banned).read().split())
    if not banned:
        print("FAIL: no banned masters in %s" % args.banned)
        return 1
    text = open(args.layout).read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print("FAIL: no components in %s" % args.layout)
        return 1
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        print("FAIL: read %d of %s components" % (len(masters), section.group(1)))
        return 1

    counts = collections.Counter(master for master in masters if master in banned)
    for master, count in sorted(counts.items()):
        print("%s %d" % (master, count))
    print("total %d banned of %d instances" % (sum(counts.values()), len(masters)))
    return 1 if counts else 0


if __name__ == "__main__":
    sys.exit(main())
