#!/usr/bin/env python3
"""Build the updated ASAP7 kit in the build folder from the installed one, then check it."""
import argparse
import collections
import decimal
import gzip
import itertools
import os
import re
import sys

from check_floorplan import read_settings

SETUPS = ["flow/bet_part/setup.tcl", "flow/bet_top/setup.tcl"]
CORNERS = ["_SS_", "_TT_", "_FF_"]
LAYER_FACTORS = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.10, 5: 1.06, 6: 1.06, 7: 1.06}

# set_wire_rc averages over the routing layers, so its capacitance takes the
# factor for two thirds of the wire on M1 to M4 and one third on M5 to M7, the
# split of signal and clock wire in the routed frozen layouts of both levels
# (63% to 73% on M1 to M4)
WIRE_FACTOR = (2 * LAYER_FACTORS[4] + LAYER_FACTORS[5]) / 3

CELL_NAME = re.compile(r"^([A-Z0-9]+)x(p?\d+(?:p\d+)?)([A-Za-z]*)_ASAP7_75t_([A-Z]+)$")
CELL_HEADER = re.compile(r"^([ \t]*)cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^\n]*\n", re.M)
PIN_HEADER = re.compile(r"(?<!\w)pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
DONT_USE = re.compile(r"^[ \t]*dont_use\s*:\s*true\s*;[ \t]*\n", re.M)


def fail(message):
    raise SystemExit("FAIL: " + message)


def read_text(path):
    with (gzip.open if path.endswith(".gz") else open)(path, "rt") as source:
        return source.read()


def write_text(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    if path.endswith(".gz"):
        with open(path, "wb") as raw, gzip.GzipFile("", "wb", 1, raw, mtime=0) as packed:
            packed.write(text.encode())
    else:
        with open(path, "w") as target:
            target.write(text)


def project_libraries(platform):
    found = set()
    for setup in SETUPS:
        settings = read_settings(setup, ["slow_libs", "macro_libs"])
        for path in settings["slow_libs"].split():
            found.update(path.replace("_SS_", corner) for corner in CORNERS)
        found.update(settings["macro_libs"].split())
    libraries = sorted(os.path.normpath(path) for path in found
                       if os.path.normpath(path).startswith(os.path.normpath(platform) + os.sep))
    missing = [path for path in libraries if not os.path.isfile(path)]
    if not libraries or missing:
        fail("no kit Liberty to read %s" % " ".join(missing))
    return libraries


# the Liberty gives no drive strength, and area and max_capacitance tie within
# some functions (INVxp33 and INVxp67), so the drive is read from the name
def drive_value(suffix):
    return float(("0" + suffix if suffix.startswith("p") else suffix).replace("p", "."))


def read_cells(text):
    cells = {}
    headers = list(CELL_HEADER.finditer(text))
    for header, following in itertools.zip_longest(headers, headers[1:]):
        body = text[header.end():following.start() if following else len(text)]
        inputs = []
        functions = {}
        pins = list(PIN_HEADER.finditer(body))
        for pin, after in itertools.zip_longest(pins, pins[1:]):
            chunk = body[pin.end():after.start() if after else len(body)]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", chunk)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
            if direction and direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction and direction.group(1) == "output":
                functions[pin.group(1)] = function.group(1) if function else None
        cells[header.group(2)] = (inputs, functions)
    return cells


def is_and_or_invert(inputs, functions):
    # inverting gates whose complement mixes AND and OR terms, which takes in
    # the kit's A2O1A1O1I beside the cells named AOI and OAI
    if len(functions) != 1 or len(inputs) < 2:
        return False
    function = next(iter(functions.values()))
    if function is None:
        return False
    if re.search(r"[^\w\s!*&+|()]", function):
        fail("cannot read function %s" % function)
    names = set(re.findall(r"[A-Za-z_]\w*", function))
    if not names <= set(inputs):
        return False
    expression = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = compile(expression.replace("+", " or ").replace("|", " or "), "function", "eval")
    table = {}
    for values in itertools.product((False, True), repeat=len(inputs)):
        table[values] = bool(eval(expression, {}, dict(zip(inputs, values))))
    for values, output in table.items():
        for index, value in enumerate(values):
            if not value and output < table[values[:index] + (True,) + values[index + 1:]]:
                return False
    complement_ones = [values for values, output in table.items() if not output]
    is_nand = complement_ones == [(True,) * len(inputs)]
    is_nor = len(complement_ones) == 2 ** len(inputs) - 1
    return not is_nand and not is_nor


def banned_cells(library_cells):
    slvt = collections.defaultdict(set)
    and_or_invert = set()
    for path, cells in library_cells.items():
        if not os.path.basename(path).startswith("asap7sc7p5t_"):
            continue
        for name, (inputs, functions) in cells.items():
            match = CELL_NAME.match(name)
            if not match:
                fail("%s in %s has no drive suffix" % (name, path))
            if match.group(4) == "SL":
                slvt[match.group(1)].add((drive_value(match.group(2)), name))
            if len(inputs) > 4 and is_and_or_invert(inputs, functions):
                and_or_invert.add(name)
    smallest = set()
    only_variant = []
    for function, variants in sorted(slvt.items()):
        least = min(drive for drive, _ in variants)
        smallest.update(name for drive, name in variants if drive == least)
        if len(variants) == 1:
            only_variant.append(function)
    return smallest, and_or_invert, only_variant


def mark_dont_use(text, banned):
    def marked(header):
        if header.group(2) not in banned:
            return header.group(0)
        return header.group(0) + header.group(1) + "  dont_use : true ;\n"
    return CELL_HEADER.sub(marked, text)


def scale(token, factor, style):
    return style % (float(token) * factor)


def update_setrc(text):
    lines = []
    for line in text.splitlines(keepends=True):
        layer = re.match(r"\s*set_layer_rc\s+-layer\s+M(\d+)\b", line)
        if layer and int(layer.group(1)) in LAYER_FACTORS:
            factor = LAYER_FACTORS[int(layer.group(1))]
        elif re.match(r"\s*set_wire_rc\b", line):
            factor = WIRE_FACTOR
        else:
            lines.append(line)
            continue
        lines.append(re.sub(r"(-capacitance\s+)(\S+)",
                            lambda found: found.group(1) + scale(found.group(2), factor, "%.5E"), line))
    return "".join(lines)


def rule_rows(text):
    # each line with its layer, table kind and whether it is a table row
    layer = kind = None
    in_table = False
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["Metal"]:
            layer, kind = int(words[1]), words[2]
        elif words[:1] == ["DIST"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        yield line, layer, kind, in_table and words[:1] not in (["DIST"], ["END"])


def update_rules(text):
    lines = []
    for line, layer, kind, is_row in rule_rows(text):
        factor = LAYER_FACTORS.get(layer, 1.0)
        if not is_row or kind == "RESOVER" or factor == 1.0:
            lines.append(line)
            continue
        words = line.split()
        if len(words) != 4:
            fail("rules row of %d values: %s" % (len(words), line.strip()))
        # distance, coupling, fringe, resistance
        words[1:3] = [scale(word, factor, "%g") for word in words[1:3]]
        lines.append(" ".join(words) + "\n")
    return "".join(lines)


def build(platform, output):
    libraries = project_libraries(platform)
    library_cells = {path: read_cells(read_text(path)) for path in libraries}
    smallest, and_or_invert, only_variant = banned_cells(library_cells)
    banned = smallest | and_or_invert

    os.makedirs(output, exist_ok=True)
    with open(os.path.join(output, "banned_cells.txt"), "w") as listing:
        listing.writelines(name + "\n" for name in sorted(banned))
    for path in libraries:
        write_text(os.path.join(output, "lib", "NLDM", os.path.basename(path)),
                   mark_dont_use(read_text(path), banned))
    write_text(os.path.join(output, "setRC.tcl"), update_setrc(read_text(os.path.join(platform, "setRC.tcl"))))
    write_text(os.path.join(output, "rcx_patterns.rules"),
               update_rules(read_text(os.path.join(platform, "rcx_patterns.rules"))))

    # summary
    flavours = collections.Counter(CELL_NAME.match(name).group(4) for name in and_or_invert)
    print("smallest-drive SLVT: %d cells of %d functions" % (len(smallest), len(
        {CELL_NAME.match(name).group(1) for name in smallest})))
    print("AOI and OAI over four inputs: %d cells (%s)" % (len(and_or_invert), ", ".join(
        "%s %d" % item for item in sorted(flavours.items()))))
    print("in both rules: %d, banned: %d" % (len(smallest & and_or_invert), len(banned)))
    print("SLVT functions left without a variant: %d (%s)" % (len(only_variant), " ".join(only_variant)))
    print("set_wire_rc capacitance factor %.4f" % WIRE_FACTOR)
    return libraries


def tolerance(token):
    # half a unit in the last printed digit
    return 0.5 * 10.0 ** decimal.Decimal(token).as_tuple().exponent


def close(original, updated, factor):
    expected = float(original) * factor
    return abs(float(updated) - expected) <= tolerance(updated) + 1e-12 * abs(expected)


def check_libraries(libraries, output, banned, errors):
    holders = collections.Counter()
    for path in libraries:
        copy = os.path.join(output, "lib", "NLDM", os.path.basename(path))
        if not os.path.isfile(copy):
            errors.append("no copy of %s" % path)
            continue
        text = read_text(copy)
        headers = [(header.start(), header.group(2)) for header in CELL_HEADER.finditer(text)]
        marked = set()
        for attribute in DONT_USE.finditer(text):
            owners = [name for start, name in headers if start < attribute.start()]
            marked.add(owners[-1] if owners else "")
        present = {name for _, name in headers}
        attributes = len(DONT_USE.findall(text))
        if attributes != len(present & banned):
            errors.append("%d dont_use attributes for %d banned cells in %s" % (
                attributes, len(present & banned), copy))
        holders.update(present & banned)
        for name in sorted((present & banned) - marked):
            errors.append("%s not marked in %s" % (name, copy))
        for name in sorted(marked - banned):
            errors.append("%s marked in %s but not banned" % (name or "library", copy))
        if DONT_USE.sub("", text) != read_text(path):
            errors.append("%s differs from %s beyond dont_use" % (copy, path))
    for name in sorted(banned - set(holders)):
        errors.append("%s is in no copied Liberty" % name)


def check_setrc(platform, output, errors):
    original = read_text(os.path.join(platform, "setRC.tcl")).splitlines()
    updated = read_text(os.path.join(output, "setRC.tcl")).splitlines()
    if len(original) != len(updated):
        errors.append("setRC.tcl has %d lines, not %d" % (len(updated), len(original)))
        return
    scaled = 0
    for before, after in zip(original, updated):
        words_before = before.split()
        words_after = after.split()
        layer = re.search(r"-layer\s+M(\d+)", before)
        factor = 1.0
        if words_before[:1] == ["set_wire_rc"]:
            factor = WIRE_FACTOR
        elif layer:
            factor = LAYER_FACTORS.get(int(layer.group(1)), 1.0)
        if len(words_before) != len(words_after):
            errors.append("setRC.tcl line changed: %s" % after)
            continue
        for index, (word, new_word) in enumerate(zip(words_before, words_after)):
            if index and words_before[index - 1] == "-capacitance" and factor != 1.0:
                scaled += 1
                if not close(word, new_word, factor):
                    errors.append("setRC.tcl capacitance %s, expected %s x %.4f: %s" % (
                        new_word, word, factor, after))
            elif word != new_word:
                errors.append("setRC.tcl value changed: %s" % after)
    if scaled != len(LAYER_FACTORS) + 2:
        errors.append("setRC.tcl has %d scaled capacitances, expected %d" % (scaled, len(LAYER_FACTORS) + 2))


def check_rules(platform, output, errors):
    original = list(rule_rows(read_text(os.path.join(platform, "rcx_patterns.rules"))))
    updated = read_text(os.path.join(output, "rcx_patterns.rules")).splitlines(keepends=True)
    if len(original) != len(updated):
        errors.append("rules have %d lines, not %d" % (len(updated), len(original)))
        return
    scaled = collections.Counter()
    for (before, layer, kind, is_row), after in zip(original, updated):
        factor = LAYER_FACTORS.get(layer, 1.0)
        if not is_row or kind == "RESOVER" or factor == 1.0:
            if before != after:
                errors.append("rules line changed: %s" % after.strip())
            continue
        words_before = before.split()
        words_after = after.split()
        if len(words_after) != 4 or [words_before[0], words_before[3]] != [words_after[0], words_after[3]]:
            errors.append("rules distance or resistance changed: %s" % after.strip())
            continue
        for word, new_word in zip(words_before[1:3], words_after[1:3]):
            scaled[layer] += 1
            if not close(word, new_word, factor):
                errors.append("rules capacitance %s, expected %s x %.2f on M%d" % (new_word, word, factor, layer))
    if set(scaled) != set(LAYER_FACTORS):
        errors.append("rules scaled on M%s only" % ",".join(str(layer) for layer in sorted(scaled)))
    print("rules capacitances scaled: %s" % ", ".join(
        "M%d %d x %.2f" % (layer, scaled[layer], LAYER_FACTORS[layer]) for layer in sorted(scaled)))


def check(platform, output, libraries):
    errors = []
    listing = os.path.join(output, "banned_cells.txt")
    if not os.path.isfile(listing):
        fail("no %s" % listing)
    banned = set(open(listing).read().split())
    if not banned:
        errors.append("empty banned list")
    check_libraries(libraries, output, banned, errors)
    check_setrc(platform, output, errors)
    check_rules(platform, output, errors)
    for error in errors[:40]:
        print("FAIL: " + error)
    if errors:
        print("FAIL: %d errors in %s" % (len(errors), output))
        return 1
    print("PASS: %d banned cells marked in %d libraries, capacitances scaled" % (len(banned), len(libraries)))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", nargs="?", default="build/kit_update")
    parser.add_argument("--check", action="store_true", help="check an existing output only")
    args = parser.parse_args()

    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if args.check:
        libraries = project_libraries(platform)
    else:
        libraries = build(platform, args.output)
    return check(platform, args.output, libraries)


if __name__ == "__main__":
    sys.exit(main())
