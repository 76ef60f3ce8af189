#!/usr/bin/env python3
"""Hold a placed partition and its flow settings to the floorplan and scan plan."""
import argparse
import re
import subprocess
import sys

SETTINGS = ["design", "core_utilization", "height_per_width", "ratio_of", "core_margin", "channel_width",
            "macro_halo", "pin_layer", "signal_layers", "clock_layers", "scan_chains",
            "tech_lef", "cell_lefs", "macro_lefs"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PASS_THROUGH = {"A": "Y", "CLK": "GCLK"}


def read_settings(setup, names=SETTINGS):
    script = "source %s\nforeach name {%s} { puts \"$name=[set $name]\" }\n" % (setup, " ".join(names))
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    settings = dict(line.split("=", 1) for line in run.stdout.splitlines() if "=" in line)
    missing = [name for name in names if name not in settings]
    if run.returncode or missing:
        raise SystemExit("FAIL: %s does not set %s %s" % (setup, " ".join(missing), run.stderr.strip()))
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [item.strip() for item in match.group(3).split(";") if item.strip()]
    return found


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    parts = sections(text)
    components = {}
    for item in parts.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+).*?\+ (\w+) \( (-?\d+) (-?\d+) \) (\w+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, status, int(x) / units, int(y) / units, orient)
        else:
            name, master = item.split()[1:3]
            components[name] = (master, "UNPLACED", 0.0, 0.0, "N")
    pins = {}
    for item in parts.get("PINS", []):
        name = item.split()[1]
        if "+ SPECIAL" in item:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", item)
        if not (layer and place):
            pins[name] = None
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        low_y = y + int(layer.group(3)) / units
        pins[name] = (layer.group(1), x, low_y)
    blockages = []
    for item in parts.get("BLOCKAGES", []):
        match = re.search(r"PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if match:
            box = [int(value) / units for value in match.groups()[1:]]
            blockages.append(("SOFT" in match.group(1), box))
    nets = {}
    for item in parts.get("NETS", []):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item)
    special_layers = set(re.findall(r"\b(M\d)\b", "\n".join(parts.get("SPECIALNETS", []))))
    return die, components, pins, blockages, nets, special_layers


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tolerance", type=float, default=4.0, help="utilization points over or under the plan")
    args = parser.parse_args()

    settings = read_settings(args.setup)
    masters = read_lef([settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split())
    die, components, pins, blockages, nets, special_layers = read_def(args.layout)
    faults = []
    margin = float(settings["core_margin"])
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    def box_of(name):
        master, _, x, y, orient = components[name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return [x, y, x + width, y + height]

    # utilization
    macros = [name for name, item in components.items() if masters[item[0]]["class"].startswith("BLOCK")]
    cells = [name for name, item in components.items() if masters[item[0]]["class"].startswith("CORE")]
    counted = [name for name in cells if masters[components[name][0]]["class"] not in ("CORE WELLTAP", "CORE SPACER")]
    area = sum(masters[components[name][0]]["size"][0] * masters[components[name][0]]["size"][1]
               for name in macros + counted)
    utilization = 100 * area / (core_width * core_height)
    planned = 100 * float(settings["core_utilization"])
    print("utilization %.1f%% of a %.3f x %.3f um core (plan %.0f%%)" % (utilization, core_width, core_height, planned))
    if abs(utilization - planned) > args.tolerance:
        faults.append("utilization %.1f%% is more than %.0f points from %.0f%%" % (utilization, args.tolerance, planned))
    if settings["ratio_of"] == "outline":
        ratio = (die[3] - die[1]) / (die[2] - die[0])
    else:
        ratio = core_height / core_width
    if abs(ratio - float(settings["height_per_width"])) > 0.01:
        faults.append("%s height over width is %.3f, not %s" % (settings["ratio_of"], ratio, settings["height_per_width"]))
    for name, item in components.items():
        if item[1] == "UNPLACED":
            faults.append("%s is not placed" % name)

    # banks and keep-outs
    halo = float(settings["macro_halo"])
    keep_outs = [box for soft, box in blockages if not soft]
    for name in macros:
        box = box_of(name)
        orient = components[name][4]
        if orient not in ("S", "FS"):
            faults.append("%s is oriented %s, so its clock pins do not face the logic" % (name, orient))
        grown = [box[0] - halo, box[1] - halo, box[2] + halo, min(box[3] + halo, core[3])]
        if not any(covers(keep_out, grown) for keep_out in keep_outs):
            faults.append("%s has no keep-out of %.2f um" % (name, halo))
        for cell in cells:
            if components[cell][1] != "UNPLACED" and overlaps(grown, box_of(cell)):
                faults.append("%s sits in the keep-out of %s" % (cell, name))
                break
        # the pin edge (west for FS, east for S) faces a partner across the channel
        channel = float(settings["channel_width"])
        partner = False
        for other in macros:
            other_box = box_of(other)
            if other == name or abs(other_box[1] - box[1]) > 0.01:
                continue
            if orient == "FS" and components[other][4] == "S" and abs(box[0] - other_box[2] - channel) < 0.06:
                partner = True
            if orient == "S" and components[other][4] == "FS" and abs(other_box[0] - box[2] - channel) < 0.06:
                partner = True
        if not partner:
            faults.append("%s does not face a partner across a %.1f um channel" % (name, channel))
    if macros and max(box_of(name)[3] for name in macros) < core[3] - 0.1:
        faults.append("no bank stands at the north edge of the core")

    # pins
    clock = pins.get("clk")
    middle = (die[0] + die[2]) / 2
    if not clock or abs(clock[1] - middle) > 0.05:
        faults.append("clk is not at the middle of the south edge (%.3f um)" % middle)
    for name, pin in sorted(pins.items()):
        if pin is None:
            faults.append("pin %s is not placed" % name)
            continue
        layer, x, low_y = pin
        if abs(low_y - die[1]) > 0.001:
            faults.append("pin %s is not on the south edge" % name)
        if layer != settings["pin_layer"]:
            faults.append("pin %s is on %s, not %s" % (name, layer, settings["pin_layer"]))
        if clock and name.startswith("rpt_") and x > clock[1]:
            faults.append("report pin %s lies east of clk" % name)
        if clock and name != "clk" and not name.startswith("rpt_") and x < clock[1]:
            faults.append("control pin %s lies west of clk" % name)

    # scan chains
    flops = {name for name, item in components.items() if "SI" in masters[item[0]]["pins"]}
    plain = [name for name, item in components.items()
             if "CLK" in masters[item[0]]["pins"] and "QN" in masters[item[0]]["pins"] and name not in flops]
    if plain:
        faults.append("%d flops have no scan input, such as %s" % (len(plain), plain[0]))
    pin_net = {}
    net_of = {}
    for net, terms in nets.items():
        for owner, pin in terms:
            net_of[(owner, pin)] = net
            if owner == "PIN":
                pin_net[pin] = net

    def loads(net, seen=None):
        seen = seen if seen is not None else set()
        found = []
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                found.append(("PIN", pin))
                continue
            master = components[owner][0]
            if masters[master]["pins"].get(pin) != "INPUT":
                continue
            if pin == "A" and re.match(r"(BUF|HB|INV)", master) and (owner, "Y") in net_of and owner not in seen:
                seen.add(owner)
                found += loads(net_of[(owner, "Y")], seen)
            else:
                found.append((owner, pin))
        return found

    chained = {}
    chain_ports = [int(word) for word in settings["scan_chains"].split()]
    for chain in chain_ports:
        start = pin_net.get("scan_in[%d]" % chain)
        length = 0
        net = start
        while net is not None:
            steps = [item for item in loads(net) if item[1] == "SI" or item == ("PIN", "scan_out[%d]" % chain)]
            if len(steps) != 1:
                faults.append("chain %d splits or breaks after %d flops" % (chain, length))
                break
            owner, _ = steps[0]
            if owner == "PIN":
                break
            if owner in chained:
                faults.append("chain %d runs into %s a second time" % (chain, owner))
                break
            chained[owner] = chain
            length += 1
            net = net_of.get((owner, "QN"))
        print("scan chain %d: %d flops" % (chain, length))
    missing = flops - set(chained)
    if missing:
        faults.append("%d scan flops are in no chain, such as %s" % (len(missing), sorted(missing)[0]))
    lengths = [list(chained.values()).count(chain) for chain in chain_ports]
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append("chain lengths %s are not balanced" % lengths)

    def clock_source(net, depth=0):
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                return pin
            direction = masters[components[owner][0]]["pins"].get(pin)
            if direction == "OUTPUT" and depth < 32:
                source = next((key for key, value in PASS_THROUGH.items() if value == pin), None)
                if source and (owner, source) in net_of:
                    return clock_source(net_of[(owner, source)], depth + 1)
                return owner
        return None

    domains = {}
    for flop in flops:
        domains.setdefault(clock_source(net_of.get((flop, "CLK"))), []).append(flop)
    if list(domains) != ["clk"]:
        faults.append("flops are clocked from %s, not from clk alone" % sorted(str(key) for key in domains))

    # layers
    signal_low, signal_high = settings["signal_layers"].split("-")
    clock_low, clock_high = settings["clock_layers"].split("-")
    for low, high in ((signal_low, signal_high), (clock_low, clock_high)):
        if LAYERS.index(low) < LAYERS.index("M1") or LAYERS.index(high) > LAYERS.index("M6"):
            faults.append("routing layers %s-%s leave M1 to M6" % (low, high))
    if signal_high != "M6":
        faults.append("signal routing stops at %s, not M6" % signal_high)
    above = sorted(layer for layer in special_layers if LAYERS.index(layer) > LAYERS.index("M6"))
    if above:
        faults.append("the power grid uses %s" % " ".join(above))

    for fault in faults[:40]:
        print("FAIL: " + fault)
    if len(faults) > 40:
        print("FAIL: and %d more" % (len(faults) - 40))
    print("floorplan check: %d faults" % len(faults))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
