#!/usr/bin/env python3
"""Derive the cells of a spare group from a layout's own cell statistics."""
import argparse
import collections
import fnmatch
import re
import subprocess
import sys

KINDS = ["inverter", "buffer", "nand2", "nor2", "ao22", "oa22", "aoi22", "oai22", "xor2", "xnor2", "flop"]
FUNCTIONS = {"INV": "inverter", "BUF": "buffer", "NAND2": "nand2", "NOR2": "nor2", "AO22": "ao22",
             "OA22": "oa22", "AOI22": "aoi22", "OAI22": "oai22", "XOR2": "xor2", "XNOR2": "xnor2",
             "SDFH": "flop"}
# inverters and buffers come in two drives
DRIVES = {"inverter": 2, "buffer": 2}
MOST_FLOPS = 2
CELL = re.compile(r"^([A-Z][A-Z0-9]*?)(x(?:p\d+|\d+(?:p\d+)?f?))_ASAP7_75t_([A-Z]+)$")
FLAVOUR = "L"
TIE = "TIELOx1_ASAP7_75t_L"


def setup_lists(setup, names):
    script = "source %s\nforeach name {%s} { puts \"$name=[join [set $name] { }]\" }\n" % (setup, " ".join(names))
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    values = dict(line.split("=", 1) for line in run.stdout.splitlines() if "=" in line)
    missing = [name for name in names if name not in values]
    if run.returncode or missing:
        raise SystemExit("FAIL: %s does not set %s %s" % (setup, " ".join(missing), run.stderr.strip()))
    return {name: values[name].split() for name in names}


def lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                masters[name] = float(words[1])
    return masters


# instances and the nets that the clock tree drives
def read_layout(path):
    components = {}
    clocked = set()
    section = None
    item = []
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "COMPONENTS"
                continue
            if text.startswith("NETS "):
                section = "NETS"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            if text.startswith("- "):
                item = text.split()
            elif item:
                item.extend(text.split())
            if not item or not text.endswith(";"):
                continue
            if section == "COMPONENTS":
                components[item[1]] = item[2]
            elif "USE" in item and item[item.index("USE") + 1] == "CLOCK":
                clocked.update(re.findall(r"\( (\S+) \S+ \)", " ".join(item)))
            item = []
    return components, clocked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--cells", type=int, required=True, help="spare cells in a group, flops included")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = setup_lists(args.setup, ["dont_use", "tech_lef", "cell_lefs"])
    masters = lef_masters(settings["cell_lefs"])
    banned = set(open(args.banned).read().split())
    if not banned:
        print("FAIL: no banned masters in %s" % args.banned)
        return 1
    components, clocked = read_layout(args.layout)
    if not components:
        print("FAIL: no components in %s" % args.layout)
        return 1

    # the level's own use of each kind, by drive, without the clock tree
    counts = collections.Counter()
    drives = collections.defaultdict(collections.Counter)
    cells = 0
    for name, master in components.items():
        match = CELL.match(master)
        if not match or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        cells += 1
        function, drive, _ = match.groups()
        kind = FUNCTIONS.get(function)
        if kind is None or (kind in ("inverter", "buffer") and name in clocked):
            continue
        counts[kind] += 1
        drives[kind][drive] += 1
    missing = [kind for kind in KINDS if not counts[kind]]
    if missing:
        print("FAIL: the layout holds no %s" % ", ".join(missing))
        return 1

    # a pattern that holds every flavour of a scan flop keeps the resizer off
    # the design's own scan flops, so it does not apply to the flop kind
    def allowed(master, kind):
        patterns = settings["dont_use"]
        if kind == "flop":
            stem = master.rsplit("_", 1)[0]
            patterns = [pattern for pattern in patterns
                        if not all(fnmatch.fnmatchcase("%s_%s" % (stem, flavour), pattern) for flavour in ("L", "R", "SL"))]
        return (master in masters and master not in banned and
                not any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns))

    # the most used drives that are allowed in LVT, else the smallest allowed
    chosen = {}
    for kind in KINDS:
        function = next(key for key, value in FUNCTIONS.items() if value == kind)
        used = [drive for drive, _ in drives[kind].most_common()]
        unused = sorted((masters[master], CELL.match(master).group(2)) for master in masters
                        if CELL.match(master) and CELL.match(master).group(1) == function
                        and master.endswith("_" + FLAVOUR))
        picks = []
        for drive in used + [drive for _, drive in unused]:
            master = "%s%s_ASAP7_75t_%s" % (function, drive, FLAVOUR)
            if master not in picks and allowed(master, kind):
                picks.append(master)
            if len(picks) == DRIVES.get(kind, 1):
                break
        if len(picks) < DRIVES.get(kind, 1):
            print("FAIL: no allowed LVT %s" % kind)
            return 1
        chosen[kind] = picks
    if not allowed(TIE, "tie"):
        print("FAIL: %s is not allowed" % TIE)
        return 1

    # one of each kind and drive, then the rest where the group falls furthest
    # short of the level's own shares
    group = collections.Counter()
    for kind in KINDS:
        for master in chosen[kind]:
            group[(kind, master)] += 1
    if args.cells < sum(group.values()):
        print("FAIL: a group of %d cells can't hold one of each kind (%d)" % (args.cells, sum(group.values())))
        return 1
    total = sum(counts.values())
    while sum(group.values()) < args.cells:
        size = sum(group.values()) + 1

        def shortfall(kind):
            held = sum(count for (item, _), count in group.items() if item == kind)
            return size * counts[kind] / total - held

        candidates = [kind for kind in KINDS
                      if kind != "flop" or sum(c for (k, _), c in group.items() if k == "flop") < MOST_FLOPS]
        kind = max(candidates, key=shortfall)
        group[(kind, chosen[kind][0])] += 1

    print("%-9s %8s %6s  %-24s %s" % ("kind", "level", "share", "spare", "in a group"))
    for kind in KINDS:
        held = [(master, group[(kind, master)]) for master in chosen[kind]]
        print("%-9s %8d %5.1f%%  %-24s %s" % (kind, counts[kind], 100.0 * counts[kind] / total,
                                              " ".join(master for master, _ in held),
                                              " ".join(str(count) for _, count in held)))
    print("group: %d spare cells and one %s; the kinds make %d of the level's %d cells" %
          (sum(group.values()), TIE, total, cells))

    with open(args.output, "w") as mix:
        mix.write("# kind master count\n")
        for kind in KINDS:
            for master in chosen[kind]:
                mix.write("%s %s %d\n" % (kind, master, group[(kind, master)]))
        mix.write("tie %s 1\n" % TIE)
    return 0


if __name__ == "__main__":
    sys.exit(main())
