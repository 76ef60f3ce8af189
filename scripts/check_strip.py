#!/usr/bin/env python3
"""Hold the registers on the top's dump port to the west strip beside its pins."""
import argparse
import fnmatch
import math
import sys

from check_floorplan import read_def, read_lef, read_settings

# a pin's stretch of the west edge, and the strip's reach beyond its ends
REACH = 2.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", default="flow/bet_top/setup.tcl")
    parser.add_argument("--def", dest="layout", required=True)
    args = parser.parse_args()

    settings = read_settings(args.setup, ["tech_lef", "cell_lefs", "macro_lefs", "strip_ports",
                                          "west_strip", "column_grid"])
    masters = read_lef([settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split())
    _, components, pins, _, nets, _ = read_def(args.layout)
    patterns = settings["strip_ports"].split()
    grid = float(settings["column_grid"])
    west_edge = math.ceil(float(settings["west_strip"]) / grid - 1e-6) * grid

    # connectivity: each net's driver and loads, by the cells' pin directions
    drivers = {}
    loads = {}
    outputs = {}
    for net, terminals in nets.items():
        for owner, pin in terminals:
            # a routed net's wiring points parse as terminals too
            if owner not in components:
                continue
            master = components[owner][0]
            direction = masters[master]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = owner
                outputs.setdefault(owner, []).append(net)
            elif direction == "INPUT":
                loads.setdefault(net, []).append((owner, pin))
    inputs = {}
    for net, sinks in loads.items():
        for owner, _ in sinks:
            inputs.setdefault(owner, []).append(net)

    def is_register(name):
        return "CLK" in masters[components[name][0]]["pins"]

    def is_block(name):
        return masters[components[name][0]]["class"].startswith("BLOCK")

    # registers behind each output pin and ahead of each input pin
    ports = [name for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    if not ports:
        print("FAIL: no port matches %s" % " ".join(patterns))
        return 1
    port_nets = {}
    for net, terminals in nets.items():
        for owner, pin in terminals:
            if owner == "PIN" and pin in ports:
                port_nets[pin] = net
    registers = {}
    for port in ports:
        net = port_nets.get(port)
        if net is None:
            print("FAIL: %s has no net" % port)
            return 1
        # an output is traced back through its drivers, an input forward
        # through its loads, both up to the first register
        backward = net in drivers or not loads.get(net)
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            cells = [drivers[net]] if backward and net in drivers else \
                [] if backward else [owner for owner, _ in loads.get(net, [])]
            for cell in cells:
                if is_block(cell):
                    continue
                if is_register(cell):
                    registers.setdefault(cell, set()).add(port)
                else:
                    stack.extend(inputs.get(cell, []) if backward else outputs.get(cell, []))
        if not any(port in owners for owners in registers.values()):
            print("FAIL: no register found on %s" % port)
            return 1

    # the strip: west of the partitions, over the dump pins' stretch of the edge
    low = min(pins[port][2] for port in ports if pins[port]) - REACH
    high = max(pins[port][2] for port in ports if pins[port]) + REACH
    faults = []
    for name in sorted(registers):
        master, status, x, y, _ = components[name]
        width, height = masters[master]["size"]
        if status == "UNPLACED" or x + width > west_edge + 1e-6 or y < low or y + height > high:
            faults.append("%s (%s) at %.3f %.3f is outside the strip x <= %.3f, y %.3f to %.3f"
                          % (name, ", ".join(sorted(registers[name]))[:40], x, y, west_edge, low, high))
    print("strip: %d registers on %d ports, %d outside x <= %.3f um, y %.3f to %.3f um"
          % (len(registers), len(ports), len(faults), west_edge, low, high))
    for fault in faults:
        print("FAIL: " + fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
