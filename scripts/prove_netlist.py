#!/usr/bin/env python3
"""Prove a mapped netlist equal to the RTL, register by register, with an own SAT miter."""
import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_logic  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/bet_part.json", help="design file with the RTL list")
    parser.add_argument("--rtl-dir", help="folder that replaces rtl/ in the design's file list")
    parser.add_argument("--netlist", default="build/bet_part_eco/6_final.v")
    parser.add_argument("--work", default="build/prove_netlist")
    parser.add_argument("--seconds", type=int, default=3600, help="time limit of the SAT check")
    parser.add_argument("--black-box", action="append", default=[], metavar="MODULE=LIBERTY",
                        help="a hardened block taken at its pins, with its timing view")
    args = parser.parse_args()

    started = time.time()
    with open(args.design) as stream:
        design = json.load(stream)
    top = design["top"]
    files = [os.path.basename(path) for path in design["files"]]
    os.makedirs(args.work, exist_ok=True)
    black_boxes = dict(item.split("=", 1) for item in args.black_box)
    rtl_json = netlist_logic.synthesize_rtl(os.path.abspath(args.rtl_dir or "rtl"), files, top,
                                            os.path.abspath(args.work), black_boxes=black_boxes)
    rtl = netlist_logic.rtl_design(rtl_json, top)
    netlist = netlist_logic.read_netlist(args.netlist, netlist_logic.kit_liberty(black_boxes.values()))
    model = netlist_logic.Model(rtl, netlist)
    print("registers: %d paired, %d in the RTL only, %d in the netlist only, %d of those held constant"
          % (len(model.pairs), len(model.rtl_only), len(model.netlist_only), len(model.constant_registers)))
    points = model.compare_points()

    # a register that only one design has must be constant or read by nothing
    cone = set(model.aig.cone([literal for _, first, second in points for literal in (first, second)]))
    lone = [("rtl_reg:" + name, cell) for cell, name in model.rtl_only]
    lone += [("net_reg:" + instance, instance) for instance in model.netlist_only]
    read = []
    for variable, key in lone:
        if key in model.constant_registers:
            print("  %s holds %d" % (variable, model.constant_registers[key]))
        elif model.aig.names[variable] in cone:
            read.append(variable)
        else:
            print("  %s is read by nothing" % variable)
    if read:
        print("FAIL: registers without a twin are read: %s" % " ".join(read))
        return 1
    kinds = {}
    for name, _, _ in points:
        kind = name.split(":")[0]
        kinds[kind] = kinds.get(kind, 0) + 1
    print("compared: %s" % ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())))

    # random patterns first, for a readable counterexample
    values = model.aig.simulate(16, 1)
    differing = [name for name, first, second in points
                 if (netlist_logic.value_of(values, first) != netlist_logic.value_of(values, second)).any()]
    if differing:
        for name in differing[:40]:
            print("differs: %s" % name)
        print("FAIL: %d of %d points differ on random patterns" % (len(differing), len(points)))
        return 1

    folder = netlist_logic.scratch(args.work)
    model.aig.write_aiger(os.path.join(folder, "rtl.aig"), [(name, first) for name, first, _ in points],
                          every_input=True)
    model.aig.write_aiger(os.path.join(folder, "netlist.aig"), [(name, second) for name, _, second in points],
                          every_input=True)
    output = netlist_logic.run_abc(["cec -T %d -C 1000000 rtl.aig netlist.aig" % args.seconds], folder)
    verdict = re.search(r"^Networks are (equivalent|NOT EQUIVALENT|UNDECIDED)[^\n]*", output, re.M)
    print(verdict.group(0) if verdict else output[-2000:])
    print("%d points, %.0f s" % (len(points), time.time() - started))
    if not verdict or verdict.group(1) != "equivalent":
        print("FAIL: %s is not proven equal to the RTL of %s" % (args.netlist, args.rtl_dir or "rtl"))
        return 1
    print("PASS: %s equals the RTL of %s, %d registers paired" % (args.netlist, args.rtl_dir or "rtl",
                                                                 len(model.pairs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
