#!/usr/bin/env python3
"""Find the nets of a mapped netlist that equal chosen RTL signals, each proven by SAT."""
import argparse
import json
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_logic  # noqa: E402

LANES = (0, 1)
PEAK_BITS = range(20, 36)


def array_bit(rtl, wire, elements, element, bit):
    """Net bit of element[bit] of an unpacked array that synthesis flattened with element 0 on top."""
    bits = rtl.wires[wire]["bits"]
    width = len(bits) // elements
    return bits[(elements - 1 - element) * width + bit]


def partition_points(model):
    """The conversion's outputs for the peak field, the stale terms and the halving select."""
    rtl = model.rtl
    aig = model.aig
    points = []
    for lane in LANES:
        for bit in PEAK_BITS:
            key = array_bit(rtl, "u_update.current", 2, lane, bit)
            points.append(("u_update.current[%d][%d]" % (lane, bit), model.rtl_literal(key), True))
    pending_zero = model.rtl_literal(rtl.wires["u_aging.pending_zero"]["bits"][0])
    points.append(("u_aging.pending_zero", pending_zero, True))
    for lane in LANES:
        stale = model.rtl_literal(rtl.wires["u_update.stale"]["bits"][lane])
        points.append(("u_update.stale[%d]" % lane, stale, True))
        # the halving select may have no net of its own, since synthesis can
        # merge it into each bit's conversion; the patch then builds it
        points.append(("sel[%d]" % lane, aig.conj(stale, pending_zero ^ 1), False))
    return points


def top_points(model):
    """The dump sequence's advance and last-beat terms, the register decode and the read data."""
    rtl = model.rtl
    aig = model.aig

    def bit(wire, index=0):
        return model.rtl_literal(rtl.wires[wire]["bits"][index])

    select = [bit("u_dump.select", index) for index in range(8)]
    advance = aig.conj(bit("u_dump.running"), bit("u_dump.stream_done"))
    last_seen = 0
    for index in range(8):
        last_seen = aig.disj(last_seen, aig.conj(bit("u_dump.dmp_last", index), select[index]))
    address = [bit("u_regs.address", index) for index in range(10)]
    upper_zero = 1
    for index in range(3, 10):
        upper_zero = aig.conj(upper_zero, address[index] ^ 1)
    word_7 = aig.conj(upper_zero, aig.conj(address[0], aig.conj(address[1], address[2])))
    access = aig.conj(bit("u_regs.execute"), bit("u_regs.write"))

    points = [("u_dump.select[7]", select[7], True),
              ("u_dump.launch", bit("u_dump.launch"), True),
              ("u_dump.stream_done", bit("u_dump.stream_done"), True),
              ("running & stream_done", advance, False),
              ("running & stream_done & select[7]", aig.conj(advance, select[7]), False),
              ("running & stream_done & !select[7]", aig.conj(advance, select[7] ^ 1), False),
              ("|(dmp_last & select)", last_seen, False),
              ("|(dmp_last & select) & select[7]", aig.conj(last_seen, select[7]), False)]
    for name in ("write_ctrl", "write_cmd", "write_interval", "dump_start"):
        points.append(("u_regs." + name, bit("u_regs." + name), True))
    points += [("execute & write", access, False),
               ("address[9:3] == 0", upper_zero, False),
               ("address == 0x007", word_7, False),
               ("execute & write & address == 0x007", aig.conj(access, word_7), False)]
    for index in range(8):
        points.append(("u_regs.rdata[%d]" % index, bit("u_regs.rdata", index), True))
    return points


def mask_points(model):
    """Base nets that the DUMP_MASK patch reads, on the revised RTL's registers."""
    rtl = model.rtl
    aig = model.aig

    def bit(wire, index=0):
        return model.rtl_literal(rtl.wires[wire]["bits"][index])

    def every(*literals):
        result = 1
        for literal in literals:
            result = aig.conj(result, literal)
        return result

    reset = bit("u_regs.rst_n")
    launch = bit("u_dump.launch")
    advance = every(bit("u_dump.running"), bit("u_dump.stream_done"), launch ^ 1)
    select = [bit("u_dump.select", index) for index in range(8)]
    address = [bit("u_regs.address", index) for index in range(10)]
    points = [("rst_n", reset, True),
              ("u_dump.launch", launch, True),
              ("rst_n & launch", every(reset, launch), True),
              ("running & stream_done & !launch", advance, True),
              ("rst_n & running & stream_done & !launch & !select[7]", every(reset, advance, select[7] ^ 1), True),
              ("rst_n & (!(running & stream_done & !launch) | select[7])",
               every(reset, aig.disj(advance ^ 1, select[7])), True),
              ("execute & write", every(bit("u_regs.execute"), bit("u_regs.write")), True),
              ("address[9:8] == 0", every(address[8] ^ 1, address[9] ^ 1), True),
              ("address[7:4] == 0", every(*[address[index] ^ 1 for index in range(4, 8)]), True),
              ("u_dump.pending", bit("u_dump.pending"), True),
              ("u_dump.active", bit("u_dump.active"), True)]
    for index in range(4):
        points.append(("u_regs.address[%d]" % index, address[index], True))
    for index in range(8):
        points.append(("u_regs.wdata[%d]" % index, bit("u_regs.wdata", index), True))
    for index in range(8):
        points.append(("u_dump.select[%d]" % index, select[index], True))
    return points


def top_or_mask_points(model):
    if "u_regs.dump_mask" in model.rtl.wires:
        return mask_points(model)
    return top_points(model)


POINT_SETS = {
    "bet_part": (partition_points, ["u_update.current", "u_update.stale", "u_aging.pending_zero"]),
    "bet_top": (top_or_mask_points, ["u_dump.stream_done", "u_dump.launch", "u_regs.write_ctrl", "u_regs.write_cmd",
                                     "u_regs.write_interval", "u_regs.dump_start", "u_regs.rdata", "u_regs.rst_n",
                                     "u_regs.execute", "u_regs.write", "u_regs.address", "u_regs.wdata"]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/bet_part.json", help="design file with the RTL list")
    parser.add_argument("--rtl-dir", help="folder that replaces rtl/ in the design's file list")
    parser.add_argument("--netlist", default="build/bet_part_eco/6_final.v")
    parser.add_argument("--work", default="build/find_cut")
    parser.add_argument("--words", type=int, default=64, help="64-bit words of random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--table", help="tab-separated copy of the table")
    parser.add_argument("--black-box", action="append", default=[], metavar="MODULE=LIBERTY",
                        help="a hardened block taken at its pins, with its timing view")
    args = parser.parse_args()

    started = time.time()
    with open(args.design) as stream:
        design = json.load(stream)
    top = design["top"]
    if top not in POINT_SETS:
        print("FAIL: no RTL points are defined for %s" % top)
        return 1
    build_points, keep_wires = POINT_SETS[top]
    rtl_dir = args.rtl_dir or "rtl"
    files = [os.path.basename(path) for path in design["files"]]
    os.makedirs(args.work, exist_ok=True)

    black_boxes = dict(item.split("=", 1) for item in args.black_box)
    rtl_json = netlist_logic.synthesize_rtl(os.path.abspath(rtl_dir), files, top, os.path.abspath(args.work),
                                            keep_wires=keep_wires, black_boxes=black_boxes)
    rtl = netlist_logic.rtl_design(rtl_json, top)
    library = netlist_logic.kit_liberty(black_boxes.values())
    netlist = netlist_logic.read_netlist(args.netlist, library)
    model = netlist_logic.Model(rtl, netlist)
    print("registers: %d paired, %d in the RTL only, %d in the netlist only, %d of those held constant"
          % (len(model.pairs), len(model.rtl_only), len(model.netlist_only), len(model.constant_registers)))

    points = build_points(model)

    # every net of the netlist, with register outputs and macro outputs
    nets = {}
    for key in list(netlist.drivers) + list(model.netlist_sources):
        if key in ("0", "1"):
            continue
        nets[key] = model.netlist_literal(key)

    # random signatures, then candidates of equal or complementary value
    values = model.aig.simulate(args.words, args.seed)
    by_signature = {}
    for key, literal in nets.items():
        by_signature.setdefault(netlist_logic.value_of(values, literal).tobytes(), []).append(key)
    candidates = []
    for name, literal, _ in points:
        row = netlist_logic.value_of(values, literal)
        for polarity, signature in (("+", row.tobytes()), ("-", (~row).tobytes())):
            for key in by_signature.get(signature, []):
                other = nets[key] if polarity == "+" else nets[key] ^ 1
                candidates.append((name, key, polarity, literal, other))

    # each candidate proven on its own
    folder = netlist_logic.scratch(args.work)
    to_prove = []
    verdicts = {}
    for index, (name, key, polarity, literal, other) in enumerate(candidates):
        if literal == other:
            verdicts[index] = "proved"
        else:
            to_prove.append((index, literal, other))
    if to_prove:
        answers = netlist_logic.prove_pairs(model.aig, to_prove, folder)
        verdicts.update(answers)

    proven = {}
    for index, (name, key, polarity, literal, other) in enumerate(candidates):
        if verdicts[index] == "proved":
            proven.setdefault(name, []).append((key, polarity))
    rows = []
    for name, _, _ in points:
        keys = {key for key, _ in proven.get(name, [])}
        for key, polarity in proven.get(name, []):
            driver = netlist.drivers.get(key)
            if driver:
                cell = netlist.cell_type.get(driver[2], "assign")
                source = "%s/%s (%s)" % (driver[2], driver[3], cell)
                # a buffer or inverter of another proven net is a copy, not the cut
                copy = cell.startswith(("BUF", "INV")) and driver[1][0] in keys
            else:
                source = next(("%s/QN (%s)" % (instance, netlist.cell_type[instance])
                               for instance, flop in netlist.flops.items() if flop["qn"] == key), "input")
                copy = False
            rows.append((name, key, polarity, "copy" if copy else "cut", source, len(netlist.loads.get(key, []))))

    width = max(len(name) for name, _, _ in points)
    print("%-*s %-10s %-3s %-5s %-52s %s" % (width, "RTL point", "net", "pol", "role", "driver", "fanout"))
    for row in rows:
        print("%-*s %-10s %-3s %-5s %-52s %d" % ((width,) + row))
    if args.table:
        with open(args.table, "w") as stream:
            stream.write("point\tnet\tpolarity\trole\tdriver\tfanout\n")
            for row in rows:
                stream.write("\t".join(str(field) for field in row) + "\n")

    refuted = sum(1 for verdict in verdicts.values() if verdict == "refuted")
    undecided = [candidates[index][:3] for index, verdict in verdicts.items() if verdict == "undecided"]
    print("%d candidates from %d patterns, %d proved, %d refuted, %d undecided, %.0f s"
          % (len(candidates), 64 * args.words, len(rows), refuted, len(undecided), time.time() - started))
    missing = [name for name, _, required in points if required and name not in proven]
    for name, _, required in points:
        if not required and name not in proven:
            print("note: no net equals %s or its complement" % name)
    for name in missing:
        print("FAIL: no net of %s is proven equal to %s or to its complement" % (args.netlist, name))
    for item in undecided:
        print("FAIL: undecided %s %s %s" % item)
    return 1 if missing or undecided else 0


if __name__ == "__main__":
    sys.exit(main())
