#!/usr/bin/env python3
"""Check that a metal-only layout keeps every net's wiring but for the changed nets, and holds M1."""
import argparse
import re
import sys


def statements(path, section):
    """Statements of one DEF section, each as a list of tokens."""
    inside = False
    tokens = []
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if not inside:
                if text.startswith(section + " ") and text.endswith(";"):
                    inside = True
                continue
            if text == "END " + section:
                return
            tokens.extend(text.split())
            if text.endswith(";"):
                yield tokens
                tokens = []
    raise SystemExit("%s has no %s section" % (path, section))


def unescape(name):
    """A DEF name as the netlist and the patch files write it."""
    return name.replace("\\", "")


def read_nets(path, section):
    """name -> (pins, wiring) of each net; wiring is a sorted tuple of pieces."""
    nets = {}
    for tokens in statements(path, section):
        if tokens[-1] == ";":
            tokens = tokens[:-1]
        elif tokens[-1].endswith(";"):
            tokens[-1] = tokens[-1][:-1]
        name = unescape(tokens[1])
        index = 2
        pins = []
        while index < len(tokens) and tokens[index] == "(":
            pins.append((unescape(tokens[index + 1]), tokens[index + 2]))
            index += 4
        nets[name] = (pins, wiring(tokens[index:]))
    return nets


def wiring(tokens):
    """Pieces of ROUTED, FIXED, COVER and NEW, with '*' resolved, as tuples."""
    pieces = []
    piece = None
    for token in tokens:
        if token in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            piece = [token if token != "NEW" else "+"]
            pieces.append(piece)
        elif token == "+":
            piece = None
        elif piece is not None:
            piece.append(token)
    resolved = []
    for piece in pieces:
        items = []
        last = None
        index = 1
        while index < len(piece):
            if piece[index] == "(":
                end = piece.index(")", index)
                values = piece[index + 1:end]
                if len(values) >= 2 and last is not None:
                    values = [last[axis] if value == "*" else value for axis, value in enumerate(values[:2])] + values[2:]
                last = values[:2] if len(values) >= 2 else last
                items.append("(" + " ".join(values) + ")")
                index = end + 1
            else:
                items.append(piece[index])
                index += 1
        resolved.append(tuple(items))
    return tuple(sorted(resolved))


def m1_pieces(pieces, layer="M1"):
    """Wire pieces that run on the layer or are drawn on it as a patch; a via
    written at the layer lies on the layer above too and is counted apart."""
    wires = []
    vias = 0
    for piece in pieces:
        if not piece or piece[0] != layer:
            continue
        points = [item for item in piece if item.startswith("(")]
        rest = [item for item in piece[1:] if not item.startswith("(")]
        if len(points) >= 2 or "RECT" in rest:
            wires.append(piece)
        elif rest and not re.fullmatch(r"(MASK|TAPER|TAPERRULE|STYLE)", rest[0]):
            vias += 1
    return wires, vias


def read_list(path):
    with open(path) as stream:
        return {line.split("#")[0].strip() for line in stream if line.split("#")[0].strip()}


def renamed_instances(gates):
    """Spare flops renamed to the registers they became, from a gate file's flop lines."""
    names = {}
    if gates:
        with open(gates) as stream:
            for line in stream:
                fields = line.split("#")[0].split()
                if len(fields) == 4 and fields[0] == "flop":
                    names[fields[1]] = fields[2]
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="routed DEF of the base")
    parser.add_argument("after", help="routed DEF of the metal-only layout")
    parser.add_argument("--changed", required=True, help="file of the changed nets, one a line")
    parser.add_argument("--gates", help="gate file whose flop lines rename spare flops")
    parser.add_argument("--layer", default="M1", help="layer that must hold no new wire")
    parser.add_argument("--show", type=int, default=20, help="differences to list")
    args = parser.parse_args()

    changed = read_list(args.changed)
    renames = renamed_instances(args.gates)
    before = read_nets(args.before, "NETS")
    after = read_nets(args.after, "NETS")
    faults = []

    # nets outside the changed set
    same = 0
    for name in sorted(before):
        if name in changed:
            continue
        if name not in after:
            faults.append("net %s: missing" % name)
            continue
        old_pins, old_wiring = before[name]
        new_pins, new_wiring = after[name]
        old_pins = sorted((renames.get(instance, instance), pin) for instance, pin in old_pins)
        if old_pins != sorted(new_pins):
            faults.append("net %s: pins differ" % name)
        elif old_wiring != new_wiring:
            lost = len(set(old_wiring) - set(new_wiring))
            gained = len(set(new_wiring) - set(old_wiring))
            faults.append("net %s: wiring differs (%d pieces gone, %d new)" % (name, lost, gained))
        else:
            same += 1
    for name in sorted(set(after) - set(before) - changed):
        faults.append("net %s: added outside the changed set" % name)
    for name in sorted(changed - set(before) - set(after)):
        faults.append("net %s: in the changed set but in neither layout" % name)
    held = len([name for name in before if name not in changed])
    print("nets: %d in the base, %d in the metal-only layout, %d changed; %d of %d others keep their wiring"
          % (len(before), len(after), len(changed & set(after)), same, held))

    # the layer's own wires, over every net and the supply nets
    counts = []
    for nets in (before, after):
        wires = 0
        vias = 0
        for pins, pieces in nets.values():
            found, drops = m1_pieces(pieces, args.layer)
            wires += len(found)
            vias += drops
        counts.append((wires, vias))
    print("%s: %d wire pieces in the base, %d in the metal-only layout; vias from %s: %d and %d"
          % (args.layer, counts[0][0], counts[1][0], args.layer, counts[0][1], counts[1][1]))
    if counts[1][0]:
        faults.append("%s carries %d wire pieces of signal nets" % (args.layer, counts[1][0]))
    special_before = read_nets(args.before, "SPECIALNETS")
    special_after = read_nets(args.after, "SPECIALNETS")
    if special_before != special_after:
        differing = sorted(name for name in set(special_before) | set(special_after)
                           if special_before.get(name) != special_after.get(name))
        faults.append("special nets differ: %s" % " ".join(differing))
    else:
        print("special nets: %d, all unchanged" % len(special_before))

    for fault in faults[:args.show]:
        print("  %s" % fault)
    if len(faults) > args.show:
        print("  ... %d more" % (len(faults) - args.show))
    if faults:
        print("FAIL: %d faults" % len(faults))
        return 1
    print("PASS: only the %d changed nets differ, and %s holds no signal wire" % (len(changed), args.layer))
    return 0


if __name__ == "__main__":
    sys.exit(main())
