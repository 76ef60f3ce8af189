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

# Spares that no mapping may take: group 15's logic and two buffers of group
# 14 stand under a crowded patch of M2, where the router stopped (DRT-0073)
# on every mapping of the earlier spare base that used them, and left 103
# markers there on the base whose spare pins hold their vias; group 15's
# flop holds mask bit 5.
CROWDED = {"spare_14_buffer_1", "spare_14_buffer_2"}

# an alternative form of a cell (a NOR2 as an AOI22 with paired inputs) is
# taken only when it stands this much nearer than the nearest spare of the
# cell's own kind, since paired inputs load the nets that they read twice
ALTERNATIVE_GAIN = 10.0

# a weak spare (INVx1, BUFx2) counts as this much further away, in um, where
# a strong one is preferred; a repeater of the write data is never an INVx1,
# which broke the slew limit over 120 um of wire there
WEAK_PENALTY = 15.0

# longest run of read-back wire, in um, that one spare buffer drives
SEGMENT = 100.0

# longest run of write wire, in um, from one spare buffer to a single flop
WRITE_SEGMENT = 130.0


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
            if name in self.used or self.kind_of(name) != kind:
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

    def text(self, line=""):
        self.lines.append(line)

    def move(self, inst, pin, old, new):
        self.lines.append("move %s %s %s %s" % (inst, pin, old, new))

    def resolve(self):
        placed = {}
        for _, index, kind, name, pins, target, drive in sorted(self.specs, key=lambda s: (s[0], s[1])):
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
                self.lines[index] = "cell %s %s %s at=%s" % (chosen, name, " ".join("%s=%s" % kv for kv in pins), spare)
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
            self.lines[index] = "cell %s %s %s at=%s" % (best[2], name, " ".join("%s=%s" % kv for kv in best[3]), best[1])


TIE = "tie_low"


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
              and not (name.startswith("spare_15_") and "flop" not in name)}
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
    cell("ao22", "eco_search_45", [("A1", n[5]), ("A2", s[4]), ("B1", s[5]), ("B2", s[5]), ("Y", "search_45")], B)
    cell("nor2", "eco_pass_45", [("A", "open_4"), ("B", "open_5"), ("Y", "pass_45")], B)
    cell("nor2", "eco_none_45", [("A", s[4]), ("B", s[5]), ("Y", "none_45")], B)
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
    cell("oa22", "eco_keep_5", [("A1", "mask_n_4"), ("A2", "net3482"), ("B1", "open_5_far"), ("B2", T), ("Y", "keep_5")], B)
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
    cell("buffer", "eco_clear_45_drive", [("A", "clear_45"), ("Y", "clear_45_far")], (270, 148))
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
    cell("nor2", "eco_first_3", [("A", "mask_below_2_far"), ("B", "open_above_2"), ("Y", "first_3")], (169, 143))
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
    say("# which the scan reads, take their spares early; the repeaters take theirs last.")
    west_loads = 60.0
    for k in range(8):
        gx, gy = group_xy(flop_group[k])
        out = "mask_n_%d" % k
        patch.priority = -1
        cell("buffer", "eco_mask_copy_%d" % k, [("A", n[k]), ("Y", out)], (gx, gy), "prefer")
        patch.priority = 2
        span = gx - west_loads
        count = max(1, math.ceil(span / SEGMENT))
        for step in range(1, count + 1):
            x = gx - span * step / count
            last = step == count
            net = mw[k] if last else "mask_copy_%d_%d" % (k, step)
            cell("repeater", "eco_mask_copy_repeat_%d_%d" % (k, step), [("A", out), ("Y", net)], (x, 148.0),
                 ("last" if last else "any", k, "prefer"))
            out = net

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
    stages = [60.0, 150.0, 240.0, 330.0]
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
        data = "write_data_far_n_%d" % k
        cell("buffer", "eco_write_data_drive_%d" % k, [("A", wd_n[k]), ("Y", data)], w, "prefer")
        span = gx - w[0]
        count = math.ceil(span / WRITE_SEGMENT)
        for step in range(1, count):
            last = step == count - 1
            net = "write_data_east_n_%d" % k if last else "write_data_n_%d_%d" % (k, step)
            cell("repeater", "eco_write_data_repeat_%d_%d" % (k, step), [("A", data), ("Y", net)],
                 (w[0] + span * step / count, 148.0), ("last" if last else "any", "data_%d" % k, "repeat"))
            data = net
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
        pins = [(pin, "mask_n_%d" % n.index(net) if net in own and name not in own[net] else net) for pin, net in pins]
        patch.specs[index] = (priority, line, kind, name, pins, target, drive)

    for name in ("_43997_", "_51702_", "_33051_", "u_dump.select[0]$_SDFFE_PP0P_"):
        if name not in pos:
            sys.exit("%s is not in %s: the patch's nets and instances are those of another netlist" % (name, args.layout))
    patch.resolve()
    with open(args.output, "w") as out:
        out.write("\n".join(patch.lines) + "\n")
    kinds = {}
    for line in patch.lines:
        if line.startswith("cell"):
            kinds[line.split()[1]] = kinds.get(line.split()[1], 0) + 1
    print("top patch: %d cells, %d pinned to spares, %d moved pins, %d flops; %s" % (
        sum(kinds.values()), sum(1 for line in patch.lines if " at=" in line),
        sum(1 for line in patch.lines if line.startswith("move ")), len(flops),
        ", ".join("%s %d" % item for item in sorted(kinds.items()))))


if __name__ == "__main__":
    main()
