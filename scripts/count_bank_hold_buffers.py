#!/usr/bin/env python3
"""Count the buffers between the bank registers and the data inputs of the banks."""
import argparse
import collections
import gzip
import re
import sys

from check_floorplan import SETTINGS, read_def, read_lef, read_settings


def clock_pins(libs):
    pins = set()
    for path in libs:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for pin, body in re.findall(r"pin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
            if re.search(r"clock\s*:\s*true", body):
                pins.add(pin)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--per-input", type=float, default=5.0,
                        help="buffers an input that the rows at the channel mouths are kept for")
    args = parser.parse_args()

    settings = read_settings(args.setup, SETTINGS + ["macro_libs"])
    masters = read_lef([settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split())
    _, components, _, _, nets, _ = read_def(args.layout)
    clocks = clock_pins(settings["macro_libs"].split())

    net_of = {}
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst not in components:
                continue
            net_of[inst, pin] = net
            if masters[components[inst][0]]["pins"].get(pin) == "OUTPUT":
                driver[net] = inst

    counts = collections.Counter()
    for inst, (master, *_) in components.items():
        if not masters[master]["class"].startswith("BLOCK"):
            continue
        for pin, direction in masters[master]["pins"].items():
            net = net_of.get((inst, pin))
            if direction != "INPUT" or pin in clocks or net is None:
                continue
            source = driver.get(net)
            if source is None or components[source][0].startswith("TIE"):
                continue
            found = 0
            while source is not None and re.match(r"(BUF|HB|INV)", components[source][0]):
                if not components[source][0].startswith("INV"):
                    found += 1
                source = driver.get(net_of.get((source, "A")))
            counts[inst, pin] = found

    inputs = len(counts)
    total = sum(counts.values())
    spread = collections.Counter(counts.values())
    print("hold buffers: %d on %d of %d bank inputs, at most %d on one (%s)" % (
        total, sum(1 for value in counts.values() if value), inputs, max(counts.values(), default=0),
        ", ".join("%d inputs with %d" % (spread[key], key) for key in sorted(spread))))
    if total > args.per_input * inputs:
        print("FAIL: more than %.0f an input" % args.per_input)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
