#!/usr/bin/env python3
"""Write the top's metal-only patch (eco/bet_top.gates) from the spare top's placement.

The patch is the revision's DUMP_MASK register, its read-back at 0x01C, the
dump sequence's scan over the selected partitions and the mask test on DUMP,
as cells of the spare kinds with the spare that each should take. The nets
named here are those of the spare top's netlist. Each cell is put on the
nearest free spare of its kind to a point chosen beside the logic that it
reads, the cells of the one-cycle dump loop first. Positions are read from
the spare top's DEF, so the file is written again whenever that placement
changes; `make top-gates` compares the committed file with a fresh one.
"""
import argparse
import math
import re
import sys

from spare_report import read_components

KINDS = {"INVx1": "inverter", "INVx2": "inverter", "BUFx2": "buffer", "BUFx4": "buffer",
         "NAND2x1": "nand2", "NOR2x1": "nor2", "AO22x1": "ao22", "OA22x2": "oa22",
         "AOI22x1": "aoi22", "OAI22x1": "oai22", "XOR2x2": "xor2", "XNOR2x2": "xnor2",
         "SDFHx1": "flop"}
STRONG = ("BUFx4", "INVx2")
WEAK = ("BUFx2", "INVx1")

# Spares that no mapping may take: two buffers of group 14 stand under a
# crowded patch of M2, where the router stopped (DRT-0073) on every mapping
# of the earlier spare base that used them; group 15's logic gates there left
# 103 markers on the base whose spare pins hold their vias.
CROWDED = {"spare_14_buffer_1", "spare_14_buffer_2"}

# Group 15's spares serve only as repeaters of a run, whose two pins the
# crowded M2 there leaves room for; its flop holds mask bit 5
CHAIN_ONLY = ("spare_15_",)

# Spares at which the metal-only route left markers on every mapping of the
# generated forms that used them, which the flow then mapped again without;
# on the spare base of the reset ECO the router found the output of
# spare_16_buffer_0 walled in by held wires
ROUTE_AVOID = {"spare_20_oa22_0", "spare_20_aoi22_0", "spare_20_inverter_0", "spare_12_xnor2_0",
               "spare_16_buffer_0"}

# Cells that keep the spare named here, which no other cell may take: the
# repeater of clear_below_4 on the path from the mask flops to the select
# registers, which on group 19's buffer left that path 49.5 ps short in the
# flat timing of the metal-only top built on the reset ECO's spare base
PINNED = {"eco_clear_below_4_repeat": "spare_18_buffer_0"}

# an alternative form of a cell (a NOR2 as an AOI22 with paired inputs) is
# taken only when it stands this much nearer than the nearest spare of the
# cell's own kind, since paired inputs load the nets that they read twice
ALTERNATIVE_GAIN = 10.0

# a weak spare (INVx1, BUFx2) counts as this much further away, in um, where
# a strong one is preferred; a repeater of the write data is never an INVx1,
# which broke the slew limit over 120 um of wire there
WEAK_PENALTY = 15.0

# run of wire, in um, that a repeater's output may reach, 1.3 times as far
# where no driver is nearer: BUFx4, INVx2, the x2 gates (BUFx2, XOR2, XNOR2,
# OA22) and INVx1. Over the slew limit of 320 ps at the slow corner were an
# INVx2 over 124 um and an INVx1 over 81 um; a BUFx4 over 175 um and an XOR2
# over 103 um were not.
STRONG_REACH = 130.0
WEAK_REACH = 80.0
INVX1_REACH = 50.0
INVX2_REACH = 95.0
END_SHARE = 0.6

# a run's repeaters: buffers and inverters, XOR2 and XNOR2 spares with one
# input on the group's tie-low net, which pass or invert the other, and OA22
# spares with one input of each pair on it, which pass the other (all x2)
DRIVERS = ("buffer", "inverter", "xor2", "xnor2", "oa22")

# longest run of read-back wire, in um, that one spare buffer drives
SEGMENT = 85.0

# longest run of write wire, in um, from one spare buffer to a single flop
WRITE_SEGMENT = 90.0


class Patch:
    def __init__(self, spares):
        self.spares = spares
        self.used = set()
        self.lines = []
        self.specs = []
        self.priority = 0
        self.parity = {}

    def kind_of(self, name):
        return KINDS[self.spares[name][0].split("_ASAP7")[0]]

    def nearest(self, kind, target, drive):
        best = None
        for name, (master, x, y) in self.spares.items():
            if name in self.used or self.kind_of(name) != kind or name.startswith(CHAIN_ONLY) or name in PINNED.values():
                continue
            penalty = 0.0
            if drive == "strong" and not master.startswith(STRONG):
                continue
            if drive == "weak" and not master.startswith(WEAK):
                continue
            if drive == "repeat" and master.startswith("INVx1"):
                continue
            if drive in ("prefer", "repeat") and not master.startswith(STRONG):
                penalty = WEAK_PENALTY
            distance = abs(x - target[0]) + abs(y - target[1])
            if best is None or distance + penalty < best[0]:
                best = (distance + penalty, distance, name)
        return best

    def alternatives(self, kind, pins):
        d = dict(pins)
        if kind == "nor2":
            return [("nor2", pins), ("aoi22", [("A1", d["A"]), ("A2", d["A"]), ("B1", d["B"]), ("B2", d["B"]), ("Y", d["Y"])])]
        if kind == "nand2":
            return [("nand2", pins), ("oai22", [("A1", d["A"]), ("A2", d["A"]), ("B1", d["B"]), ("B2", d["B"]), ("Y", d["Y"])])]
        if kind == "and2":
            return [("oa22", [("A1", d["A"]), ("A2", TIE), ("B1", d["B"]), ("B2", TIE), ("Y", d["Y"])]),
                    ("ao22", [("A1", d["A"]), ("A2", d["B"]), ("B1", TIE), ("B2", TIE), ("Y", d["Y"])])]
        if kind == "ao22" and d["B1"] == d["B2"] and d["B1"] != TIE:
            # (a & b) | c as (c | a) & (c | b)
            x = d["B1"]
            return [("ao22", pins), ("oa22", [("A1", x), ("A2", d["A1"]), ("B1", x), ("B2", d["A2"]), ("Y", d["Y"])])]
        return [(kind, pins)]

    def cell(self, kind, name, pins, target=None, drive="any"):
        index = len(self.lines)
        self.lines.append(None)
        self.specs.append((self.priority, index, kind, name, pins, target, drive))

    def chain(self, prefix, source, start, end, out, first=1.0):
        """A run of repeaters from the output net `start` of cell `source` to
        the net `out` near the point `end`, resolved at this priority."""
        index = len(self.lines)
        self.lines.append(None)
        self.specs.append((self.priority, index, "chain", prefix, (source, start, out, first), end, "chain"))

    def reach(self, master):
        if master.startswith("INVx1"):
            return INVX1_REACH
        if master.startswith("INVx2"):
            return INVX2_REACH
        return STRONG_REACH if master.startswith(STRONG) else WEAK_REACH

    def resolve_chain(self, prefix, source, start, out, first, end, placed, masters):
        """Repeaters placed by reach: from the last driver, the free buffer or
        inverter (never an INVx1) that gets furthest towards the end within the
        driver's reach; the last one chosen so that the run inverts an even
        number of times."""
        point, master = placed[source], masters[source]
        stages = []
        odd = False
        while True:
            # the source's first step is shorter where it also drives loads
            # of its own round it
            reach = self.reach(master) * (first if not stages else 1.0)
            distance = abs(end[0] - point[0]) + abs(end[1] - point[1])
            # the run ends close enough to its end point that the last driver
            # also reaches the loads spread round it
            if distance <= END_SHARE * reach and not odd and stages:
                break
            best = None
            # a longer step only where no driver is in reach, and an INVx1,
            # which broke the slew limit over 60 to 120 um of wire, only where
            # no other driver is, with a reach of its own of 40 um
            for tier, stretch, weakest in ((0, 1.0, False), (1, 1.3, False), (2, 1.0, True), (3, 1.3, True)):
                if best is not None:
                    break
                best = self.chain_step(point, end, reach * stretch, distance, odd, weakest)
            if best is None:
                free = sorted(round(x) for name, (cmaster, x, y) in self.spares.items()
                              if name not in self.used and KINDS[cmaster.split("_ASAP7")[0]] in ("buffer", "inverter")
                              and abs(y - end[1]) <= 25)
                sys.exit("%s: no buffer or inverter within %.0f um of (%.1f, %.1f) towards (%.1f, %.1f); free drivers at x %s"
                         % (prefix, 1.6 * reach, point[0], point[1], end[0], end[1], free))
            _, name, kind, master, point = best
            self.used.add(name)
            stages.append((kind, name))
            odd ^= kind in ("inverter", "xnor2")
            if len(stages) > 12:
                sys.exit("%s: the run does not converge" % prefix)
        lines = []
        net = start
        for number, (kind, name) in enumerate(stages, 1):
            following = out if number == len(stages) else "%s_%d" % (out, number)
            if kind == "oa22":
                pins = "A1=%s A2=tie_low B1=%s B2=tie_low" % (net, net)
            elif kind in ("xor2", "xnor2"):
                pins = "A=%s B=tie_low" % net
            else:
                pins = "A=%s" % net
            lines.append("cell %s %s_%d %s Y=%s at=%s" % (kind, prefix, number, pins, following, name))
            net = following
        return "\n".join(lines)

    def chain_step(self, point, end, reach, distance, odd, weakest):
            best = None
            for name, (cmaster, x, y) in self.spares.items():
                kind = KINDS[cmaster.split("_ASAP7")[0]]
                if name in self.used or kind not in DRIVERS or (cmaster.startswith("INVx1") and not weakest) \
                        or name in PINNED.values():
                    continue
                step = abs(x - point[0]) + abs(y - point[1])
                # an OA22 repeater loads its driver with two input pins
                if step > reach * (0.85 if kind == "oa22" else 1.0) or abs(y - end[1]) > 25:
                    continue
                left = abs(end[0] - x) + abs(end[1] - y)
                if left >= distance - 10 and distance > 30:
                    continue
                inverts = kind in ("inverter", "xnor2")
                if distance <= reach or left <= END_SHARE * self.reach(cmaster):
                    # a stage that can reach the end: it must leave the run even
                    if odd != inverts:
                        continue
                    score = (0, left)
                else:
                    # strong drivers first; XOR2, XNOR2 and OA22 before
                    # buffers and inverters, which the rest of the patch needs
                    score = (1, left + (0 if cmaster.startswith(STRONG) else 10) + (8 if kind in ("buffer", "inverter") else 0))
                if best is None or score < best[0]:
                    best = (score, name, kind, cmaster, (x, y))
            return best

    def text(self, line=""):
        self.lines.append(line)

    def move(self, inst, pin, old, new):
        self.lines.append("move %s %s %s %s" % (inst, pin, old, new))

    def resolve(self):
        placed = {}
        masters = {}
        for _, index, kind, name, pins, target, drive in sorted(self.specs, key=lambda s: (s[0], s[1])):
            if kind == "chain":
                source, start, out, first = pins
                self.lines[index] = self.resolve_chain(name, source, start, out, first, target, placed, masters)
                continue
            if isinstance(target, str):
                target = placed[target]
            if target is None:
                alt_kind, alt_pins = self.alternatives(kind, pins)[0]
                self.lines[index] = "cell %s %s %s" % (alt_kind, name, " ".join("%s=%s" % kv for kv in alt_pins))
                continue
            if kind == "repeater":
                # buffer or inverter, whichever is nearer; the run's last one
                # restores the polarity
                role, run, mode = drive
                odd = self.parity.get(run, 0)
                choices = [("inverter" if odd else "buffer", pins)] if role == "last" else \
                    [("buffer", pins), ("inverter", pins)]
                found = [(self.nearest(choice, target, mode), choice) for choice, _ in choices]
                found = [item for item in found if item[0] is not None]
                if not found:
                    sys.exit("no free spare for %s (repeater)" % name)
                (score, distance, spare), chosen = min(found)
                self.parity[run] = odd ^ (chosen == "inverter")
                self.used.add(spare)
                placed[name] = self.spares[spare][1:]
                masters[name] = self.spares[spare][0]
                self.lines[index] = "cell %s %s %s at=%s" % (chosen, name, " ".join("%s=%s" % kv for kv in pins), spare)
                continue
            if name in PINNED:
                spare = PINNED[name]
                if spare in self.used or self.kind_of(spare) != kind:
                    sys.exit("%s cannot take its pinned spare %s" % (name, spare))
                self.used.add(spare)
                placed[name] = self.spares[spare][1:]
                masters[name] = self.spares[spare][0]
                self.lines[index] = "cell %s %s %s at=%s" % (kind, name, " ".join("%s=%s" % kv for kv in pins), spare)
                continue
            best = None
            for number, (alt_kind, alt_pins) in enumerate(self.alternatives(kind, pins)):
                found = self.nearest(alt_kind, target, drive)
                if found is None:
                    continue
                score = found[0] + (ALTERNATIVE_GAIN if number and kind in ("nor2", "nand2") else 0.0)
                if best is None or score < best[0]:
                    best = (score, found[2], alt_kind, alt_pins)
            if best is None:
                sys.exit("no free spare for %s (%s)" % (name, kind))
            self.used.add(best[1])
            placed[name] = self.spares[best[1]][1:]
            masters[name] = self.spares[best[1]][0]
            self.lines[index] = "cell %s %s %s at=%s" % (best[2], name, " ".join("%s=%s" % kv for kv in best[3]), best[1])


TIE = "tie_low"

# half-perimeter of a net, in um, above which its driver is listed: a weak
# output (x1 gates, BUFx2, INVx1) broke the slew limit of 320 ps over some
# 120 um of wire at the slow corner, a strong one (BUFx4, INVx2) over 220 um
WEAK_SPAN = 110.0
STRONG_SPAN = 180.0


def report_spans(patch, pos):
    """List the new nets whose spread exceeds what their driver can drive."""
    places = {}
    drivers = {}
    loads = {}
    text = "\n".join(line for line in patch.lines if line is not None).split("\n")
    for line in text:
        if not line or not line.startswith("cell "):
            continue
        fields = line.split()
        name = fields[2]
        spare = next((field[3:] for field in fields if field.startswith("at=")), None)
        pins = dict(field.split("=", 1) for field in fields[3:] if not field.startswith("at="))
        if spare:
            places[name] = pos[spare][1:]
            drivers[pins["Y"]] = (name, pos[spare][0])
        for pin, net in pins.items():
            if pin != "Y":
                loads.setdefault(net, []).append(name)
    for line in text:
        if line and line.startswith("move "):
            _, inst, pin, old, new = line.split()
            if inst in pos:
                places[inst] = pos[inst][1:]
                loads.setdefault(new, []).append(inst)
        elif line and line.startswith("flop "):
            _, spare, register, data = line.split()
            places[register] = pos[spare][1:]
            loads.setdefault(data[2:], []).append(register)
    listed = 0
    for net, (name, master) in sorted(drivers.items()):
        points = [places[name]] + [places[load] for load in loads.get(net, []) if load in places]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        span = max(xs) - min(xs) + max(ys) - min(ys)
        limit = STRONG_SPAN if master.startswith(STRONG) else WEAK_SPAN
        if span > limit:
            print("span: %s drives %s over %.0f um (%s, at most %.0f)" % (name, net, span, master.split("_ASAP7")[0], limit))
            listed += 1
    print("span: %d new nets beyond their driver's reach" % listed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="the spare top's DEF")
    parser.add_argument("--avoid", help="spares that the patch must not use, one a line (those left without an output via)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    units, components = read_components(args.layout)
    pos = {name.replace("\\", ""): (master, x / units, y / units) for name, master, x, y in components}
    spares = {name: item for name, item in pos.items()
              if name.startswith("spare_") and not name.endswith("tielo") and name not in CROWDED
              and name not in ROUTE_AVOID}
    if args.avoid:
        with open(args.avoid) as stream:
            for name in stream.read().split():
                spares.pop(name, None)
    if not spares:
        sys.exit("no spare cells in %s" % args.layout)
    patch = Patch(spares)
    cell, move, say = patch.cell, patch.move, patch.text

    def group_xy(group):
        master, x, y = pos["spare_%d_tielo" % group]
        return x, y

    T = TIE
    # select registers' outputs, their held values, and the write data, as
    # named in the spare top's netlist
    s = ["_19988_", "_19999_", "_20001_", "_20003_", "_20005_", "_20007_", "_20009_", "_19996_"]
    q = ["_06012_", "_06013_", "_06014_", "_06015_", "_06016_", "_06017_", "_06018_", "_06019_"]
    wd_n = ["_04395_", "_04396_", "_04397_", "_04398_", "_04399_", "_04400_", "_04401_", "_04402_"]
    # the spare flop of each mask bit: bits 4 to 7 in the group beside their
    # select registers, bits 0 to 3 in the groups on either side of the cluster
    # round select registers 0 to 3 (groups 8 to 11), whose NOR2 and AOI22
    # spares the dump sequence needs
    flop_group = [6, 7, 12, 13, 14, 15, 20, 21]
    n = ["spare_%d_flop_0_qn" % g for g in flop_group]
    for g in flop_group:
        patch.used.add("spare_%d_flop_0" % g)
    A = (165.0, 148.0)
    B = (266.0, 148.0)
    C = (348.0, 148.0)
    mw = ["mask_west_n_%d" % k for k in range(8)]

    say("# Generated by scripts/top_patch_gates.py from the spare top's placement;")
    say("# do not edit. make top-gates writes it again and compares.")
    say("#")
    say("# cell KIND NAME PIN=NET ... at=SPARE: a new cell of a spare kind on the named spare;")
    say("# tie_low is the group's tie-low net")
    say("# move INSTANCE PIN OLD NEW: a base pin taken from net OLD to net NEW")
    say("# flop SPARE REGISTER D=NET: a spare flop renamed to the revised register, D taken off its tie")
    say()
    say("# the mask flops are SDFH spares, which have only QN, so the patch reads the mask")
    say("# inverted. Each mask flop stands near the select bit of its partition, so the")
    say("# write data and the read-back cross the spine instead of the one-cycle dump loop.")
    say()

    say("# scan of the select and mask bits")
    say("# open_k: mask bit k set, select bit k clear. search_k: a select bit lies below k")
    say("# and no open bit between it and k. none_below_k: no select bit below k. These")
    say("# combine as a prefix of (search, pass, none) in three levels, one group of bits")
    say("# beside each pair of select registers, so only two wires cross the spine.")
    # the first level of the loop takes its spares ahead of every other cell,
    # since it reads the select bits, whose nets are loaded already
    patch.priority = -2
    cell("ao22", "eco_search_2", [("A1", n[1]), ("A2", s[0]), ("B1", s[1]), ("B2", s[1]), ("Y", "search_2")], A)
    cell("nor2", "eco_none_01", [("A", s[0]), ("B", s[1]), ("Y", "none_below_2")], A)
    patch.priority = 0
    cell("ao22", "eco_search_23", [("A1", n[3]), ("A2", s[2]), ("B1", s[3]), ("B2", s[3]), ("Y", "search_23")], A)
    cell("oa22", "eco_pass_23", [("A1", n[2]), ("A2", s[2]), ("B1", n[3]), ("B2", s[3]), ("Y", "pass_23")], A)
    cell("nor2", "eco_none_23", [("A", s[2]), ("B", s[3]), ("Y", "none_23")], A)
    cell("ao22", "eco_search_4", [("A1", "search_23"), ("A2", "none_below_2"), ("B1", "pass_23"), ("B2", "search_2"), ("Y", "search_4")], (185, 148))
    cell("oa22", "eco_none_below_4", [("A1", "none_below_2"), ("A2", T), ("B1", "none_23"), ("B2", T), ("Y", "none_below_4")], (185, 148))
    cell("buffer", "eco_search_4_drive", [("A", "search_4"), ("Y", "search_4_far")], (195, 148), "strong")
    cell("buffer", "eco_none_below_4_drive", [("A", "none_below_4"), ("Y", "none_below_4_far")], (195, 148), "strong")

    cell("nor2", "eco_open_4", [("A", n[4]), ("B", s[4]), ("Y", "open_4")], B)
    cell("nor2", "eco_open_5", [("A", n[5]), ("B", s[5]), ("Y", "open_5")], B)
    # select bit 4's net comes from an INVx1 that the base loads already; the two
    # readers that may stand furthest off take it through a buffer of their own
    cell("buffer", "eco_select_4_copy", [("A", s[4]), ("Y", "select_4_copy")], (264, 150), "prefer")
    cell("ao22", "eco_search_45", [("A1", n[5]), ("A2", "select_4_copy"), ("B1", s[5]), ("B2", s[5]), ("Y", "search_45")], B)
    cell("nor2", "eco_pass_45", [("A", "open_4"), ("B", "open_5"), ("Y", "pass_45")], B)
    cell("nor2", "eco_none_45", [("A", "select_4_copy"), ("B", s[5]), ("Y", "none_45")], B)
    cell("ao22", "eco_search_6", [("A1", "none_below_4_far"), ("A2", "search_45"), ("B1", "search_4_far"), ("B2", "pass_45"), ("Y", "search_6")], (285, 148))
    cell("oa22", "eco_none_below_6", [("A1", "none_below_4_far"), ("A2", T), ("B1", "none_45"), ("B2", T), ("Y", "none_below_6")], (285, 148))
    cell("buffer", "eco_search_6_drive", [("A", "search_6"), ("Y", "search_6_far")], (295, 148), "strong")
    cell("buffer", "eco_none_below_6_drive", [("A", "none_below_6"), ("Y", "none_below_6_far")], (295, 148))

    cell("nor2", "eco_open_6", [("A", "mask_n_6"), ("B", "net3486"), ("Y", "open_6")], C)
    cell("nor2", "eco_open_7", [("A", n[7]), ("B", s[7]), ("Y", "open_7")], C)
    cell("oa22", "eco_enter_7", [("A1", s[6]), ("A2", T), ("B1", "open_7"), ("B2", T), ("Y", "enter_7")], C)
    cell("oa22", "eco_keep_7", [("A1", n[6]), ("A2", s[6]), ("B1", "open_7"), ("B2", T), ("Y", "keep_7")], C)
    cell("nand2", "eco_unblocked_67", [("A", s[6]), ("B", "open_7"), ("Y", "unblocked_67")], C)
    cell("nor2", "eco_pass_67", [("A", "open_6"), ("B", "open_7"), ("Y", "pass_67")], C)
    say()
    say("# select_last: no open bit above the lowest select bit")
    cell("ao22", "eco_select_last", [("A1", "none_below_6_far"), ("A2", "unblocked_67"), ("B1", "search_6_far"), ("B2", "pass_67"), ("Y", "select_last")], (334, 148))
    cell("aoi22", "eco_select_last_n", [("A1", "none_below_6_far"), ("A2", "unblocked_67"), ("B1", "search_6_far"), ("B2", "pass_67"), ("Y", "select_last_n")], (350, 148))
    move("_43997_", "A2", "net10978", "select_last")
    move("_51742_", "B3", "_06019_", "select_last_n")
    move("_51783_", "C", "_19996_", "select_last")
    say()
    say("# next partition, inverted: open bit k with the scan searching at k")
    cell("nand2", "eco_next_n_6", [("A", "search_6_far"), ("B", "open_6"), ("Y", "next_n_6")], C)
    cell("aoi22", "eco_next_n_7", [("A1", "none_below_6_far"), ("A2", "enter_7"), ("B1", "search_6_far"), ("B2", "keep_7"), ("Y", "next_n_7")], C)
    cell("nand2", "eco_next_n_4", [("A", "search_4_far"), ("B", "open_4"), ("Y", "next_n_4")], B)
    cell("oa22", "eco_enter_5", [("A1", "net3482"), ("A2", T), ("B1", "open_5"), ("B2", T), ("Y", "enter_5")], B)
    # open_5 reaches the hold term of bit 5 through a buffer of its own, since
    # that OA22 may stand some 60 um off and a NOR2x1 broke the slew limit there
    cell("buffer", "eco_open_5_drive", [("A", "open_5"), ("Y", "open_5_far")], (270, 148), "prefer")
    patch.priority = -1
    cell("oa22", "eco_keep_5", [("A1", "mask_n_4"), ("A2", "net3482"), ("B1", "open_5_far"), ("B2", T), ("Y", "keep_5")], B)
    patch.priority = 0
    cell("ao22", "eco_next_5", [("A1", "none_below_4_far"), ("A2", "enter_5"), ("B1", "search_4_far"), ("B2", "keep_5"), ("Y", "next_5")], B)
    cell("nor2", "eco_open_1", [("A", "mask_n_1"), ("B", s[1]), ("Y", "open_1")], A)
    cell("nand2", "eco_next_n_1", [("A", s[0]), ("B", "open_1"), ("Y", "next_n_1")], A)
    cell("nor2", "eco_open_2", [("A", "mask_n_2"), ("B", "net3478"), ("Y", "open_2")], A)
    cell("nand2", "eco_next_n_2", [("A", "search_2"), ("B", "open_2"), ("Y", "next_n_2")], A)
    cell("ao22", "eco_search_3", [("A1", "net3478"), ("A2", "next_n_1"), ("B1", "mask_n_2"), ("B2", "search_2"), ("Y", "search_3")], A)
    cell("nor2", "eco_open_3", [("A", "mask_n_3"), ("B", "net3480"), ("Y", "open_3")], A)
    cell("nand2", "eco_next_n_3", [("A", "search_3"), ("B", "open_3"), ("Y", "next_n_3")], A)
    say()
    say("# lowest mask bit as a prefix of clear_below_k, no mask bit below k, with")
    say("# mask_below_k its complement. Bits 0 to 3 read their flops directly, and")
    say("# clear_below_4 crosses to the east groups, which form their own products with it.")
    cell("nand2", "eco_mask_below_2", [("A", n[0]), ("B", n[1]), ("Y", "mask_below_2")], (140, 148))
    cell("nand2", "eco_mask_23", [("A", n[2]), ("B", "mask_n_3"), ("Y", "mask_23")], (185, 148))
    cell("buffer", "eco_mask_below_2_drive", [("A", "mask_below_2"), ("Y", "mask_below_2_far")], (150, 148))
    cell("nor2", "eco_clear_below_4", [("A", "mask_below_2_far"), ("B", "mask_23"), ("Y", "clear_below_4")], (205, 148))
    cell("buffer", "eco_clear_below_4_drive", [("A", "clear_below_4"), ("Y", "clear_below_4_far")], (212, 148), "strong")
    cell("buffer", "eco_clear_below_4_repeat", [("A", "clear_below_4_far"), ("Y", "clear_below_4_east")], (305, 148), "strong")
    cell("and2", "eco_clear_45", [("A", n[4]), ("B", "mask_n_5"), ("Y", "clear_45")], (266, 148))
    cell("buffer", "eco_clear_45_drive", [("A", "clear_45"), ("Y", "clear_45_far")], (300, 148), "prefer")
    cell("and2", "eco_clear_456", [("A", "clear_45_far"), ("B", n[6]), ("Y", "clear_456")], (342, 148))
    cell("and2", "eco_clear_below_6", [("A", "clear_below_4_east"), ("B", "clear_45_far"), ("Y", "clear_below_6")], (345, 148))
    cell("and2", "eco_clear_below_7", [("A", "clear_below_4_east"), ("B", "clear_456"), ("Y", "clear_below_7")], (350, 148))
    cell("inverter", "eco_mask_6", [("A", "mask_n_6"), ("Y", "mask_6")], (342, 152))
    cell("inverter", "eco_mask_7", [("A", n[7]), ("Y", "mask_7")], (352, 142))
    cell("nand2", "eco_first_n_6", [("A", "clear_below_6"), ("B", "mask_6"), ("Y", "first_n_6")], (355, 150))
    cell("nand2", "eco_first_n_7", [("A", "clear_below_7"), ("B", "mask_7"), ("Y", "first_n_7")], (355, 142))
    cell("inverter", "eco_mask_4", [("A", "mask_n_4"), ("Y", "mask_4")], (256, 148), "strong")
    cell("nor2", "eco_first_above_4", [("A", "mask_4"), ("B", "mask_n_5"), ("Y", "first_above_4")], (270, 148))
    cell("nand2", "eco_first_n_4", [("A", "clear_below_4_far"), ("B", "mask_4"), ("Y", "first_n_4")], (264, 150))
    cell("and2", "eco_first_5", [("A", "clear_below_4_far"), ("B", "first_above_4"), ("Y", "first_5")], (267, 146))
    patch.priority = 0
    cell("xnor2", "eco_first_1", [("A", n[0]), ("B", "mask_below_2"), ("Y", "first_1")], (167, 145))
    cell("nor2", "eco_first_2", [("A", "mask_below_2"), ("B", "mask_n_2"), ("Y", "first_2")], (167, 152))
    cell("inverter", "eco_mask_3", [("A", "mask_n_3"), ("Y", "mask_3")], (194, 148))
    cell("nand2", "eco_open_above_2", [("A", "mask_n_2"), ("B", "mask_3"), ("Y", "open_above_2")], (185, 148))
    # first_3 may stand some 60 um off the NAND2 that it reads: a buffer between
    cell("buffer", "eco_open_above_2_drive", [("A", "open_above_2"), ("Y", "open_above_2_far")], (160, 148), "prefer")
    cell("nor2", "eco_first_3", [("A", "mask_below_2_far"), ("B", "open_above_2_far"), ("Y", "first_3")], (169, 143))
    # first_3 may stand some 60 um off its request gate: a buffer drives it there
    cell("buffer", "eco_first_3_drive", [("A", "first_3"), ("Y", "first_3_far")], "eco_first_3", "prefer")
    say()
    patch.priority = -3
    say("# request bits: the lowest mask bit on launch, the next partition on advance")
    say("# launch and advance enter only the last gate before each request bit, because")
    say("# both arrive late. Bits 1 to 3 take them uninverted into an AO22 to keep the")
    say("# inverter off the advance path, and take the AO22 spares beside the select")
    say("# registers before any other cell.")
    for k, target in ((1, (167, 145)), (2, (167, 152)), (3, (169, 143))):
        cell("ao22", "eco_request_%d" % k, [("A1", "_19987_"), ("A2", "first_3_far" if k == 3 else "first_%d" % k),
                                             ("B1", "net12124"), ("B2", "next_%d" % k), ("Y", "dump_request_%d" % k)], target)
    patch.priority = 0
    for k in (1, 2, 3):
        cell("inverter", "eco_next_%d" % k, [("A", "next_n_%d" % k), ("Y", "next_%d" % k)], (172, 148))
    patch.priority = -1
    cell("nand2", "eco_launch_n_low", [("A", "net12003"), ("B", "net11952"), ("Y", "launch_low_n")], (165, 149))
    cell("nand2", "eco_launch_n_middle", [("A", "net5050"), ("B", "net11857"), ("Y", "launch_middle_n")], (262, 149))
    cell("inverter", "eco_advance_n_middle", [("A", "net5818"), ("Y", "advance_middle_n")], (264, 149), "strong")
    cell("nand2", "eco_launch_n_east", [("A", "net12087"), ("B", "net5396"), ("Y", "launch_east_n")], (340, 149))
    cell("inverter", "eco_advance_n_east", [("A", "net4317"), ("Y", "advance_east_n")], (340, 149), "strong")
    say("# the request of partition 0 reads its mask flop beside it, not the read-back")
    cell("nor2", "eco_request_0", [("A", "launch_low_n"), ("B", n[0]), ("Y", "dump_request_0")], (162, 150))
    say("# bit 5 takes launch and advance uninverted into an AO22, as bits 1 to 3 do,")
    say("# since its advance path is the longest of the middle pair")
    cell("and2", "eco_launch_middle", [("A", "net5050"), ("B", "net11857"), ("Y", "launch_middle")], (267, 147))
    patch.priority = -3
    cell("ao22", "eco_request_5", [("A1", "launch_middle"), ("A2", "first_5"), ("B1", "net5818"), ("B2", "next_5"),
                                    ("Y", "dump_request_5")], (267, 145))
    patch.priority = -1
    for k, group, target in ((4, "middle", (264, 152)), (6, "east", (360, 150)), (7, "east", (360, 146))):
        cell("oai22", "eco_request_%d" % k, [("A1", "launch_%s_n" % group), ("A2", "first_n_%d" % k),
                                              ("B1", "advance_%s_n" % group), ("B2", "next_n_%d" % k), ("Y", "dump_request_%d" % k)], target)
    old_request = ["_19987_", "_19998_", "_20000_", "_20002_", "_20004_", "_20006_", "_20008_", "_20010_"]
    for k in range(8):
        move("u_dump.request[%d]$_SDFF_PP0_" % k, "D", old_request[k], "dump_request_%d" % k)
    say()
    say("# select bits: the request, or the select bit held while no launch comes")
    say("# the hold term keeps its place on each select register, so advance reaches the")
    say("# select bits through the same gates as before.")
    cell("nor2", "eco_select_keep_0", [("A", q[0]), ("B", "net11952"), ("Y", "select_keep_0")], (168, 151))
    move("_43998_", "A1", "net11271", "select_keep_0")
    move("_43998_", "B", "_19987_", "dump_request_0")
    move("_43999_", "B1", "net12116", "dump_request_1")
    move("_43999_", "B2", "_19998_", "dump_request_1")
    move("_44000_", "B1", "net12116", "dump_request_2")
    move("_44000_", "B2", "_20000_", "dump_request_2")
    move("_44001_", "B1", "_20002_", "dump_request_3")
    move("_44001_", "B2", "_20002_", "dump_request_3")
    move("_44002_", "B1", "net4161", "dump_request_4")
    move("_44002_", "B2", "_20004_", "dump_request_4")
    move("_44003_", "B1", "net4161", "dump_request_5")
    move("_44003_", "B2", "_20006_", "dump_request_5")
    move("_44004_", "B1", "net12111", "dump_request_6")
    move("_44004_", "B2", "_20008_", "dump_request_6")
    cell("nor2", "eco_select_keep_7", [("A", q[7]), ("B", "net12087"), ("Y", "select_keep_7")], (354, 149))
    cell("ao22", "eco_select_next_7", [("A1", "_23205_"), ("A2", "select_keep_7"), ("B1", "dump_request_7"), ("B2", "dump_request_7"), ("Y", "select_next_7")], (356, 149))
    move("u_dump.select[7]$_SDFFE_PP0P_", "D", "_23213_", "select_next_7")
    say()
    say("# advance term without the old last-partition test")
    move("_40789_", "B", "net5100", "net11913")

    say()
    patch.priority = 2
    say("# mask copies: a buffer beside each mask flop, then a repeater each %d um or" % SEGMENT)
    say("# less of wire towards the register block, the last near the middle of the")
    say("# read-back's loads (the read multiplexer, the write's hold term, the DUMP")
    say("# test). A repeater is the nearest free buffer or inverter, the last of each")
    say("# run chosen so that the run inverts an even number of times. The copies,")
    say("# which the scan reads, take their spares early, each a strong buffer, since it")
    say("# drives its run's first stretch; the repeaters take theirs last.")
    west_loads = (60.0, 148.0)
    for k in range(8):
        gx, gy = group_xy(flop_group[k])
        out = "mask_n_%d" % k
        patch.priority = -1
        cell("buffer", "eco_mask_copy_%d" % k, [("A", n[k]), ("Y", out)], (gx, gy), "strong")
        patch.priority = 2
        patch.chain("eco_mask_copy_repeat_%d" % k, "eco_mask_copy_%d" % k, out, west_loads, mw[k], first=1.0)
        patch.priority = 2

    say()
    say("# mask write and read decode")
    cell("nor2", "eco_mask_address_low", [("A", "_00066_"), ("B", "_00065_"), ("Y", "mask_address_low")], (20, 149))
    cell("nor2", "eco_mask_address_middle", [("A", "_00067_"), ("B", "_11313_"), ("Y", "mask_address_middle")], (27, 149))
    cell("nand2", "eco_mask_address_high_n", [("A", "_11340_"), ("B", "_11395_"), ("Y", "mask_address_high_n")], (15, 152))
    cell("nand2", "eco_mask_address_word_n", [("A", "mask_address_low"), ("B", "mask_address_middle"), ("Y", "mask_address_word_n")], (25, 149))
    cell("ao22", "eco_mask_read", [("A1", "mask_address_word_n"), ("A2", "mask_address_word_n"), ("B1", "mask_address_high_n"), ("B2", "mask_address_high_n"), ("Y", "mask_read_n")], (20, 149))
    cell("buffer", "eco_mask_read_drive", [("A", "mask_read_n"), ("Y", "mask_read_far_n")], (40, 148), "strong")
    say("# the inactive term is taken after the first buffer of its chain, which is")
    say("# three buffers shorter than the copy beside the register block")
    cell("buffer", "eco_active_n_west", [("A", "net4971"), ("Y", "active_n_west")], (92, 148), "weak")
    cell("ao22", "eco_dump_idle", [("A1", "_09477_"), ("A2", "active_n_west"), ("B1", T), ("B2", T), ("Y", "dump_idle")], (50, 149))
    cell("nand2", "eco_mask_write_open_n", [("A", "_17582_"), ("B", "dump_idle"), ("Y", "mask_write_open_n")], (10, 148))
    cell("oa22", "eco_mask_keep", [("A1", "mask_read_n"), ("A2", "mask_write_open_n"), ("B1", "net4902"), ("B2", T), ("Y", "mask_keep")], (10, 147))
    cell("nor2", "eco_mask_write", [("A", "mask_keep"), ("B", "net5051"), ("Y", "mask_write")], (8, 147))
    say()
    patch.priority = 1
    say("# mask registers, reset to ones: the next value is formed beside each flop, so")
    say("# the hold term reads the flop's own output and the register's loop stays")
    say("# local. The write enable and the hold term run east along the spine as one")
    say("# chain of buffers each, every flop taking the stage nearest west of it; each")
    say("# write data bit runs to its flop through a buffer and a repeater each %d um" % WRITE_SEGMENT)
    say("# or less of wire beyond the first. The next-value gates take the AOI22 spares")
    say("# beside the flops before any other cell.")
    stages = [40.0, 110.0, 180.0, 250.0, 320.0]
    taps = {}
    for signal in ("mask_write", "mask_keep"):
        net = signal
        for number, x in enumerate(stages):
            out = "%s_%d" % (signal, number)
            cell("buffer", "eco_%s_stage_%d" % (signal, number), [("A", net), ("Y", out)], (x, 148.0), "prefer")
            taps.setdefault(signal, []).append((x, out))
            net = out
    wd_loc = {}
    for k, name in enumerate(wd_n):
        # the write data's drivers stand beside the APB write register
        wd_loc[name] = [(2.1, 145.8), (2.2, 149.6), (0.3, 151.2), (12.8, 150.1),
                        (2.1, 150.7), (1.2, 158.5), (1.8, 153.1), (4.6, 150.9)][k]
    flops = []
    for k in range(8):
        w = wd_loc[wd_n[k]]
        gx, gy = group_xy(flop_group[k])
        cell("buffer", "eco_write_data_drive_%d" % k, [("A", wd_n[k]), ("Y", "write_data_far_n_%d" % k)], w, "prefer")
        patch.chain("eco_write_data_repeat_%d" % k, "eco_write_data_drive_%d" % k, "write_data_far_n_%d" % k,
                    (gx, gy), "write_data_east_n_%d" % k)
        data = "write_data_east_n_%d" % k
        write = [net for x, net in taps["mask_write"] if x <= gx][-1]
        keep = [net for x, net in taps["mask_keep"] if x <= gx][-1]
        patch.priority = -4
        cell("aoi22", "eco_mask_next_%d" % k, [("A1", write), ("A2", data), ("B1", keep), ("B2", n[k]),
                                                ("Y", "mask_next_%d" % k)], (gx, gy))
        patch.priority = 1
        flops.append("flop spare_%d_flop_0 u_regs.dump_mask[%d]$_SDFFE_PP1P_ D=mask_next_%d" % (flop_group[k], k, k))
    patch.lines.extend(flops)
    say()
    say("# dump start only with a partition selected, the mask tested beside the dump")
    say("# sequence from the read-back wires")
    for low in (0, 2, 4, 6):
        cell("nand2", "eco_mask_any_%d%d" % (low, low + 1), [("A", mw[low]), ("B", mw[low + 1]), ("Y", "mask_any_%d%d" % (low, low + 1))], (40, 149))
    cell("nor2", "eco_mask_clear_low", [("A", "mask_any_01"), ("B", "mask_any_23"), ("Y", "mask_clear_low")], (40, 149))
    cell("nor2", "eco_mask_clear_high", [("A", "mask_any_45"), ("B", "mask_any_67"), ("Y", "mask_clear_high")], (40, 149))
    cell("aoi22", "eco_dump_start_data", [("A1", "_04398_"), ("A2", "_04398_"), ("B1", "mask_clear_low"), ("B2", "mask_clear_high"), ("Y", "dump_start_data")], (39, 149))
    move("_51702_", "D", "net9495", "dump_start_data")
    say()
    say("# read-back at 0x01C")
    say("# the old read data is zero at this address, so each bit adds the mask to one term")
    say("# of its read multiplexer; these cells are mapped by the flow, nearest their pins.")
    R = "mask_read_far_n"
    read_terms = [
        ("ao22", "A1=_11434_ A2=%s B1=_11434_ B2=%s", "_33051_", "B", "_11434_"),
        ("ao22", "A1=_12309_ A2=%s B1=_12309_ B2=%s", "_33105_", "B", "_12309_"),
        ("ao22", "A1=_12394_ A2=%s B1=_12394_ B2=%s", "_33190_", "B", "_12394_"),
        ("oai22", "A1=net9752 A2=_12433_ B1=%s B2=%s", "_33254_", "B", "_12434_"),
        ("oai22", "A1=net9716 A2=_12508_ B1=%s B2=%s", "load_slew11487", "A", "_12509_"),
        ("oai22", "A1=_12578_ A2=tie_low B1=%s B2=%s", "_33376_", "B", "_12580_"),
        ("ao22", "A1=_12665_ A2=%s B1=_12665_ B2=%s", "_33473_", "D", "_12665_"),
        ("oai22", "A1=_12742_ A2=tie_low B1=%s B2=%s", "_33539_", "A1", "_12743_"),
    ]
    for k, (kind, pins, inst, pin, old) in enumerate(read_terms):
        patch.lines.append("cell %s eco_read_mask_%d %s Y=read_mask_%d" % (kind, k, pins % (R, mw[k]), k))
        move(inst, pin, old, "read_mask_%d" % k)

    # a mask flop's output feeds its copy buffer and its next-value gate only;
    # every other reader takes the copy beside it, so the flow puts no buffer
    # of its own on the flop (it buffers any net read by four new cells)
    own = {}
    for k in range(8):
        own[n[k]] = ("eco_mask_copy_%d" % k, "eco_mask_next_%d" % k)
    for index, spec in enumerate(patch.specs):
        priority, line, kind, name, pins, target, drive = spec
        if kind == "chain":
            continue
        pins = [(pin, "mask_n_%d" % n.index(net) if net in own and name not in own[net] else net) for pin, net in pins]
        patch.specs[index] = (priority, line, kind, name, pins, target, drive)

    for name in ("_43997_", "_51702_", "_33051_", "u_dump.select[0]$_SDFFE_PP0P_"):
        if name not in pos:
            sys.exit("%s is not in %s: the patch's nets and instances are those of another netlist" % (name, args.layout))
    patch.resolve()
    report_spans(patch, pos)
    with open(args.output, "w") as out:
        out.write("\n".join(patch.lines) + "\n")
    kinds = {}
    lines = "\n".join(patch.lines).split("\n")
    for line in lines:
        if line.startswith("cell"):
            kinds[line.split()[1]] = kinds.get(line.split()[1], 0) + 1
    print("top patch: %d cells, %d pinned to spares, %d moved pins, %d flops; %s" % (
        sum(kinds.values()), sum(1 for line in lines if " at=" in line),
        sum(1 for line in lines if line.startswith("move ")), len(flops),
        ", ".join("%s %d" % item for item in sorted(kinds.items()))))


if __name__ == "__main__":
    main()
