#!/usr/bin/env python3
"""List the GDS layers on which two layouts differ, and fail where a base layer does."""
import argparse
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

# the metal and via layers above the cells' own M1; every other layer, M1
# included, is a base layer that a metal-only change leaves as it is
METAL_ONLY = re.compile(r"^(M[2-9]|V[1-9]|Pad)$")


def layer_names(path):
    """(layer, datatype) -> name, from a KLayout layer properties file."""
    names = {}
    for item in tree.parse(path).getroot().iter("properties"):
        source = item.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        if match:
            name = " ".join((item.findtext("name") or "").split("/", 1)[-1].split()[1:])
            names[(int(match.group(1)), int(match.group(2)))] = name or source
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the base")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--layers", required=True, help="KLayout layer properties file with the layer names")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    names = layer_names(args.layers)
    before, before_top = read(args.before)
    after, after_top = read(args.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise SystemExit("database units differ: %g and %g" % (before.dbu, after.dbu))
    if before_top.name != after_top.name:
        print("note: top cells %s and %s" % (before_top.name, after_top.name))

    def index(layout):
        return {(info.layer, info.datatype): layer for layer, info in
                ((layer, layout.get_info(layer)) for layer in layout.layer_indexes())}

    before_layers = index(before)
    after_layers = index(after)
    keys = sorted(set(before_layers) | set(after_layers))

    # the whole hierarchy of both tops, partitions and cells included, is
    # compared flat, tile by tile
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    results = {}
    for number, key in enumerate(keys):
        for side, layout, top, layers in (("a", before, before_top, before_layers),
                                          ("b", after, after_top, after_layers)):
            if key in layers:
                processor.input("%s%d" % (side, number), top.begin_shapes_rec(layers[key]))
            else:
                processor.input("%s%d" % (side, number), db.Region())
        results[key] = db.Region()
        processor.output("o%d" % number, results[key])
        processor.queue("_output(o%d, a%d ^ b%d)" % (number, number, number))
    processor.execute("compare layers")

    rows = []
    base_faults = []
    for key in keys:
        count = results[key].count()
        if not count:
            continue
        name = names.get(key, "")
        layer = name.split()[0] if name else ""
        base = not METAL_ONLY.match(layer)
        rows.append((key, name or "unnamed", count, base))
        if base:
            base_faults.append("%d/%d %s" % (key[0], key[1], name or "unnamed"))

    print("%d layers compared, %d differ" % (len(keys), len(rows)))
    print("%-8s %-22s %10s  %s" % ("layer", "name", "polygons", "kind"))
    for key, name, count, base in rows:
        print("%-8s %-22s %10d  %s" % ("%d/%d" % key, name, count, "base" if base else "metal"))
    # drawing layers are the masks; pins and labels are not drawn on one
    masks = sorted({name.split()[0] for key, name, count, base in rows if key[1] == 0 and name != "unnamed"})
    print("changed masks: %s" % (" ".join(masks) if masks else "none"))
    if base_faults:
        print("FAIL: base layers differ: %s" % ", ".join(base_faults))
        return 1
    print("PASS: only metal and via layers above M1 differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
