#!/usr/bin/env python3
"""Apply a gate-level patch of spare kinds to a flat netlist, as a Verilog edit."""
import argparse
import re
import sys

# the spare groups' masters; a patch line names the kind only
MASTERS = {
    "inverter": "INVx1_ASAP7_75t_L",
    "buffer": "BUFx4_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "ao22": "AO22x2_ASAP7_75t_L",
    "oa22": "OA22x2_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "xor2": "XOR2x2_ASAP7_75t_L",
    "xnor2": "XNOR2x2_ASAP7_75t_L",
}
PINS = {
    "inverter": ("A", "Y"),
    "buffer": ("A", "Y"),
    "nand2": ("A", "B", "Y"),
    "nor2": ("A", "B", "Y"),
    "ao22": ("A1", "A2", "B1", "B2", "Y"),
    "oa22": ("A1", "A2", "B1", "B2", "Y"),
    "aoi22": ("A1", "A2", "B1", "B2", "Y"),
    "oai22": ("A1", "A2", "B1", "B2", "Y"),
    "xor2": ("A", "B", "Y"),
    "xnor2": ("A", "B", "Y"),
}
TIE_LOW = "tie_low"


def read_mix(path):
    """Kind -> master of a level's spare mix, the first master listed for each kind."""
    masters = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split("#")[0].split()
            if len(fields) >= 2 and fields[0] in PINS:
                masters.setdefault(fields[0], fields[1])
    return masters


def read_patch(path):
    cells, moves, flops = [], [], []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            where = "%s:%d" % (path, number)
            if fields[0] == "cell" and len(fields) >= 3:
                kind, name = fields[1], fields[2]
                if kind not in PINS:
                    sys.exit("%s: %s is no spare kind" % (where, kind))
                # at=SPARE names the spare that the layout keeps for the cell
                pins = dict(field.split("=", 1) for field in fields[3:] if not field.startswith("at="))
                if sorted(pins) != sorted(PINS[kind]):
                    sys.exit("%s: %s takes pins %s" % (where, kind, " ".join(PINS[kind])))
                cells.append((kind, name, pins))
            elif fields[0] == "move" and len(fields) == 5:
                moves.append(tuple(fields[1:]))
            elif fields[0] == "flop" and len(fields) == 4 and fields[3].startswith("D="):
                flops.append((fields[1], fields[2], fields[3][2:]))
            else:
                sys.exit("%s: cannot read %r" % (where, line.strip()))
    return cells, moves, flops


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\%s " % name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="patch file: cell and move lines")
    parser.add_argument("netlist", help="flat netlist to patch")
    parser.add_argument("output", help="patched netlist")
    parser.add_argument("--mix", help="the level's spare mix, for the masters of each kind")
    args = parser.parse_args()

    masters = dict(MASTERS)
    if args.mix:
        masters.update(read_mix(args.mix))
    cells, moves, flops = read_patch(args.patch)
    with open(args.netlist) as stream:
        text = stream.read()
    nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^]]*\]\s*)?(\S+?)\s*;", text, re.M))

    # new nets: each driven by exactly one new cell, and named apart from the base
    driven = {}
    for kind, name, pins in cells:
        output = pins["Y"]
        if output in nets or output in driven or output == TIE_LOW:
            sys.exit("%s: net %s of %s is already driven" % (args.patch, output, name))
        driven[output] = name
        if re.search(r"^\s*\S+\s+%s\s*\(" % re.escape(escaped(name)), text, re.M):
            sys.exit("%s: instance %s is already in %s" % (args.patch, name, args.netlist))
    for kind, name, pins in cells:
        for pin, net in pins.items():
            if pin != "Y" and net != TIE_LOW and net not in nets and net not in driven:
                sys.exit("%s: %s/%s reads net %s, which nothing drives" % (args.patch, name, pin, net))

    # spare flops renamed to their registers, with D off the tie
    for instance, register, data in flops:
        if data not in driven and data not in nets:
            sys.exit("%s: flop %s reads net %s, which nothing drives" % (args.patch, instance, data))
        start = re.search(r"^\s*(SDFH\S*)\s+%s\s*\(" % re.escape(escaped(instance)), text, re.M)
        if not start:
            sys.exit("%s: no spare flop %s in %s" % (args.patch, instance, args.netlist))
        if re.search(r"^\s*\S+\s+%s\s*\(" % re.escape(escaped(register)), text, re.M):
            sys.exit("%s: register %s is already in %s" % (args.patch, register, args.netlist))
        end = text.index(";", start.end())
        body, count = re.subn(r"\.D\((\S+?)\)", ".D(%s)" % escaped(data).strip(), text[start.end():end])
        if count != 1:
            sys.exit("%s: %s has no D pin" % (args.patch, instance))
        text = text[:start.start(1)] + "%s %s (" % (start.group(1), escaped(register)) + body + text[end:]

    # moved loads, each found once on its old net
    for instance, pin, old, new in moves:
        if new not in driven and new not in nets:
            sys.exit("%s: %s/%s moves to net %s, which nothing drives" % (args.patch, instance, pin, new))
        start = re.search(r"^\s*\S+\s+%s\s*\(" % re.escape(escaped(instance)), text, re.M)
        if not start:
            sys.exit("%s: no instance %s in %s" % (args.patch, instance, args.netlist))
        end = text.index(";", start.end())
        body = text[start.end():end]
        body, count = re.subn(r"\.%s\(%s\)" % (re.escape(pin), re.escape(escaped(old).strip())),
                              ".%s(%s)" % (pin, escaped(new).strip()), body)
        if count != 1:
            sys.exit("%s: %s/%s is not on net %s" % (args.patch, instance, pin, old))
        text = text[:start.end()] + body + text[end:]

    # declarations after the base's own, cells before the end of the module
    declarations = "".join(" wire %s;\n" % escaped(net).strip() for net in driven)
    last = list(re.finditer(r"^\s*(?:wire|input|output)\b[^;]*;\n", text, re.M))[-1]
    text = text[:last.end()] + declarations + text[last.end():]
    lines = []
    for kind, name, pins in cells:
        connections = ",\n    ".join(".%s(%s)" % (pin, "1'b0" if net == TIE_LOW else escaped(net).strip())
                                    for pin, net in sorted(pins.items()))
        lines.append(" %s %s (%s);" % (masters[kind], escaped(name), connections))
    position = text.rindex("endmodule")
    text = text[:position] + "\n".join(lines) + "\n" + text[position:]
    with open(args.output, "w") as stream:
        stream.write(text)
    print("%s: %d cells, %d moved pins, %d spare flops" % (args.output, len(cells), len(moves), len(flops)))


if __name__ == "__main__":
    main()
