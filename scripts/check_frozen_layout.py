#!/usr/bin/env python3
"""Check that an ECO layout keeps the frozen layout's die area, rows, macros and pins."""
import argparse
import re
import sys

SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS",
            "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS"}
PLACEMENTS = ("PLACED", "FIXED", "COVER")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")


# only the wanted sections are split into tokens, so the large NETS and
# SPECIALNETS sections cost one comparison a line
def statements(path, wanted):
    section = None
    tokens = []
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if not text:
                continue

            # block sections end without a semicolon
            if section:
                if text == "END " + section:
                    section = None
                elif section in wanted:
                    tokens.extend(text.split())
                    if text.endswith(";"):
                        yield section, tokens
                        tokens = []
                continue
            first = text.split(None, 1)[0]
            if not tokens and first in SECTIONS:
                section = first
                yield "HEADER", text.rstrip(" ;").split()
                continue
            if not tokens and text.startswith("END "):
                yield "END", text.split()
                continue

            tokens.extend(text.split())
            if text.endswith(";"):
                yield None, tokens
                tokens = []


def strip_end(tokens):
    if tokens[-1] == ";":
        return tokens[:-1]
    if tokens[-1].endswith(";"):
        return tokens[:-1] + [tokens[-1][:-1]]
    return tokens


def groups(tokens):
    found = []
    for token in tokens:
        if token == "+":
            found.append([])
        elif found:
            found[-1].append(token)
    return found


def read_component(tokens):
    place = ("UNPLACED", None, None)
    for group in groups(tokens):
        if group[0] in PLACEMENTS:
            place = (group[0], (int(group[2]), int(group[3])), group[5])
    return (tokens[2],) + place


def read_pin(tokens):
    direction = None
    use = "SIGNAL"
    ports = [{"shapes": [], "place": ("UNPLACED", None, None)}]
    started = False
    for group in groups(tokens):
        keyword = group[0]
        if keyword == "DIRECTION":
            direction = group[1]
        elif keyword == "USE":
            use = group[1]
        elif keyword == "PORT":
            if started:
                ports.append({"shapes": [], "place": ("UNPLACED", None, None)})
            started = True
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            ports[-1]["shapes"].append(tuple(group))
        elif keyword in PLACEMENTS:
            ports[-1]["place"] = (keyword, (int(group[2]), int(group[3])), group[5])
    return {
        "use": use,
        "direction": direction,
        "layer": tuple(tuple(sorted({shape[1] for shape in port["shapes"]})) for port in ports),
        "shape": tuple(tuple(port["shapes"]) for port in ports),
        "location": tuple(port["place"][1] for port in ports),
        "orientation": tuple(port["place"][2] for port in ports),
        "status": tuple(port["place"][0] for port in ports),
    }


def read_layout(path, wanted=("COMPONENTS", "PINS")):
    layout = {"units": None, "die": None, "rows": {}, "components": {}, "pins": {},
              "declared": {}, "ended": False}
    for section, tokens in statements(path, wanted):
        if section == "HEADER":
            if len(tokens) > 1 and tokens[1].isdigit():
                layout["declared"][tokens[0]] = int(tokens[1])
        elif section == "END":
            layout["ended"] = layout["ended"] or tokens == ["END", "DESIGN"]
        elif section == "COMPONENTS":
            tokens = strip_end(tokens)
            layout["components"][tokens[1]] = read_component(tokens)
        elif section == "PINS":
            tokens = strip_end(tokens)
            layout["pins"][tokens[1]] = read_pin(tokens)
        elif tokens[0] == "UNITS":
            layout["units"] = int(tokens[3])
        elif tokens[0] == "DIEAREA":
            layout["die"] = tuple(int(token) for token in tokens[1:] if token.lstrip("-").isdigit())
        elif tokens[0] == "ROW":
            tokens = strip_end(tokens)
            layout["rows"][tokens[1]] = tuple(tokens[2:])
    return layout


def layout_faults(layout, path, wanted=("COMPONENTS", "PINS")):
    faults = []
    if not layout["ended"]:
        faults.append("%s has no END DESIGN" % path)
    if layout["units"] is None or layout["die"] is None:
        faults.append("%s has no UNITS or DIEAREA" % path)
    for section in wanted:
        key = section.lower()
        declared = layout["declared"].get(section)
        if declared != len(layout[key]):
            faults.append("%s declares %s %s and holds %d" % (path, section, declared, len(layout[key])))
    return faults


def is_macro(master):
    return not STANDARD_CELL.search(master)


def point(location, units):
    return "(%.10g %.10g)" % (location[0] / units, location[1] / units) if location else "none"


def show(field, value, units):
    if field == "location":
        return " ".join(point(location, units) for location in value)
    if field == "layer":
        return " ".join(",".join(layers) for layers in value)
    return " ".join(str(item) for item in value)


def compare(kind, frozen, eco, describe):
    faults = 0
    kept = 0
    for name in sorted(frozen):
        if name not in eco:
            print("  %s %s: missing" % (kind, name))
            faults += 1
            continue
        changes = describe(frozen[name], eco[name])
        if changes:
            print("  %s %s: %s" % (kind, name, ", ".join(changes)))
            faults += 1
        else:
            kept += 1
    added = sorted(set(eco) - set(frozen))
    for name in added:
        print("  %s %s: added" % (kind, name))
    print("%ss: %d of %d unchanged, %d added" % (kind, kept, len(frozen), len(added)))
    return faults + len(added)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", help="frozen routed DEF")
    parser.add_argument("eco", help="ECO routed DEF")
    parser.add_argument("--signal-pins", action="store_true",
                        help="compare signal pins only, for a layout whose supply grid was rebuilt")
    args = parser.parse_args()

    frozen = read_layout(args.frozen)
    eco = read_layout(args.eco)
    faults = layout_faults(frozen, args.frozen) + layout_faults(eco, args.eco)
    if frozen["units"] != eco["units"]:
        faults.append("units differ (%s and %s)" % (frozen["units"], eco["units"]))
    if faults:
        for fault in faults:
            print("FAIL: %s" % fault)
        return 1
    units = frozen["units"]

    # die area
    def outline(die):
        return " ".join(point(die[index:index + 2], units) for index in range(0, len(die), 2))

    differences = 0
    if frozen["die"] == eco["die"]:
        print("die area: unchanged, %s um" % outline(frozen["die"]))
    else:
        print("die area: %s um -> %s um" % (outline(frozen["die"]), outline(eco["die"])))
        differences += 1

    # rows
    def describe_row(before, after):
        return ["%s -> %s" % (" ".join(before), " ".join(after))] if before != after else []

    differences += compare("row", frozen["rows"], eco["rows"], describe_row)

    # macros
    def macros(layout):
        return {name: item for name, item in layout["components"].items() if is_macro(item[0])}

    def describe_macro(before, after):
        changes = []
        for field, old, new in zip(("master", "status", "location", "orientation"), before, after):
            if old != new and field == "location":
                changes.append("location %s -> %s" % (point(old, units), point(new, units)))
            elif old != new:
                changes.append("%s %s -> %s" % (field, old, new))
        return changes

    differences += compare("macro", macros(frozen), macros(eco), describe_macro)

    # pins
    def describe_pin(before, after):
        changes = []
        for field in ("direction", "status", "layer", "location", "orientation", "shape"):
            if before[field] == after[field]:
                continue
            if field == "direction":
                changes.append("direction %s -> %s" % (before[field], after[field]))
            elif field == "shape":
                changes.append("shape")
            else:
                changes.append("%s %s -> %s" % (field, show(field, before[field], units),
                                                show(field, after[field], units)))
        return changes

    def kept_pins(layout):
        if not args.signal_pins:
            return layout["pins"]
        return {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    if args.signal_pins:
        supply = [name for name, pin in frozen["pins"].items() if pin["use"] in ("POWER", "GROUND")]
        print("pins: %d supply pins left out (%s)" % (len(supply), " ".join(sorted(supply))))
    differences += compare("pin", kept_pins(frozen), kept_pins(eco), describe_pin)

    if differences:
        noun = "difference" if differences == 1 else "differences"
        print("FAIL: %d %s from the frozen layout" % (differences, noun))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
