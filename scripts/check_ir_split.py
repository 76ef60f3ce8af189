#!/usr/bin/env python3
"""Add each rail's static drop over the levels and hold the sum to the specification's 2.5%.

The partition's drop is taken from its own supply pins, and the top's at the
partitions' pins, so a cell inside a partition sees the sum of the two.
"""
import argparse
import json
import re
import sys


def level_drops(report_path):
    report = json.load(open(report_path))
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") != "pass":
        raise SystemExit("FAIL: %s has no passed ir check" % report_path)
    drops = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\S+)", item["name"])
        if not match:
            continue
        value = re.match(r"([0-9.]+) %", item["text"])
        if not value:
            raise SystemExit("FAIL: unparsed ir line in %s: %s" % (report_path, item["text"]))
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise SystemExit("FAIL: %s lists no rail's drop" % report_path)
    return report["name"], drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="each level's sign-off report.json")
    parser.add_argument("--limit", type=float, default=2.5, help="percent per rail")
    args = parser.parse_args()

    levels = [level_drops(path) for path in args.reports]
    rails = set(levels[0][1])
    for name, drops in levels:
        if set(drops) != rails:
            print("FAIL: %s reports rails %s, against %s" % (name, sorted(drops), sorted(rails)))
            return 1

    failed = 0
    for rail in sorted(rails):
        parts = " + ".join("%s %.3f%%" % (name, drops[rail]) for name, drops in levels)
        total = sum(drops[rail] for _, drops in levels)
        verdict = "ok" if total <= args.limit else "over"
        failed += verdict == "over"
        print("ir %s: %s = %.3f%% (at most %.1f%%) %s" % (rail, parts, total, args.limit, verdict))
    if failed:
        print("FAIL: %d rails over %.1f%%" % (failed, args.limit))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
