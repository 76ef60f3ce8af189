"""Gate-level logic of the RTL and of a mapped netlist, cut at registers and macros."""
import gzip
import json
import os
import re
import shutil
import subprocess

import numpy as np

KIT_LIBS = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
HELD_INPUTS = {"scan_en": 0, "test_mode": 0}
SCAN_OUTPUTS = ("scan_out",)
CLOCK_PINS = ("clk", "wclk", "rclk")


class Aig:
    """And-inverter graph with structural hashing; a literal is 2 * node + complement."""

    def __init__(self):
        self.left = [0]
        self.right = [0]
        self.names = {}
        self.table = {}

    def input(self, name):
        node = self.names.get(name)
        if node is None:
            node = len(self.left)
            self.left.append(-1)
            self.right.append(-1)
            self.names[name] = node
        return 2 * node

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a ^ 1 == b:
            return 0
        if a == 1 or a == b:
            return b
        node = self.table.get((a, b))
        if node is None:
            node = len(self.left)
            self.left.append(a)
            self.right.append(b)
            self.table[(a, b)] = node
        return 2 * node

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    def mux(self, select, low, high):
        return self.disj(self.conj(select, high), self.conj(select ^ 1, low))

    def simulate(self, words, seed):
        left = np.array(self.left, dtype=np.int64)
        right = np.array(self.right, dtype=np.int64)
        count = len(left)
        values = np.zeros((count, words), dtype=np.uint64)
        inputs = np.nonzero(left < 0)[0]
        rng = np.random.default_rng(seed)
        values[inputs] = rng.integers(0, np.iinfo(np.uint64).max, size=(len(inputs), words),
                                      dtype=np.uint64, endpoint=True)

        # levels, so that each level is one vector step
        level = np.zeros(count, dtype=np.int64)
        for node in range(1, count):
            if left[node] >= 0:
                level[node] = 1 + max(level[left[node] >> 1], level[right[node] >> 1])
        order = np.argsort(level, kind="stable")
        bounds = np.searchsorted(level[order], np.arange(1, level.max() + 2))
        zero = np.uint64(0)
        for start, end in zip(bounds[:-1], bounds[1:]):
            nodes = order[start:end]
            a, b = left[nodes], right[nodes]
            mask_a = (zero - (a & 1).astype(np.uint64))[:, None]
            mask_b = (zero - (b & 1).astype(np.uint64))[:, None]
            values[nodes] = (values[a >> 1] ^ mask_a) & (values[b >> 1] ^ mask_b)
        return values

    def cone(self, literals):
        seen = set()
        stack = [literal >> 1 for literal in literals]
        while stack:
            node = stack.pop()
            if node in seen or node == 0:
                continue
            seen.add(node)
            if self.left[node] >= 0:
                stack.append(self.left[node] >> 1)
                stack.append(self.right[node] >> 1)
        return sorted(seen)

    def write_aiger(self, path, outputs, every_input=False):
        """Binary AIGER of the cones of (name, literal) outputs."""
        nodes = self.cone([literal for _, literal in outputs])
        if every_input:
            nodes = sorted(set(nodes) | set(self.names.values()))
        inputs = [node for node in nodes if self.left[node] < 0]
        ands = [node for node in nodes if self.left[node] >= 0]
        index = {0: 0}
        for position, node in enumerate(inputs + ands):
            index[node] = position + 1

        def mapped(literal):
            return 2 * index[literal >> 1] | (literal & 1)

        def number(value):
            data = bytearray()
            while value >= 0x80:
                data.append(value & 0x7F | 0x80)
                value >>= 7
            data.append(value)
            return data

        node_names = {node: name for name, node in self.names.items()}
        with open(path, "wb") as stream:
            stream.write(b"aig %d %d 0 %d %d\n" % (len(inputs) + len(ands), len(inputs), len(outputs), len(ands)))
            for _, literal in outputs:
                stream.write(b"%d\n" % mapped(literal))
            for node in ands:
                first, second = mapped(self.left[node]), mapped(self.right[node])
                first, second = max(first, second), min(first, second)
                stream.write(number(2 * index[node] - first) + number(first - second))
            for position, node in enumerate(inputs):
                stream.write(("i%d %s\n" % (position, node_names[node])).encode())
            for position, (name, _) in enumerate(outputs):
                stream.write(("o%d %s\n" % (position, name)).encode())


def value_of(values, literal):
    row = values[literal >> 1]
    return ~row if literal & 1 else row


def run_abc(commands, folder):
    script = os.path.join(folder, "abc.script")
    with open(script, "w") as stream:
        stream.write("\n".join(commands) + "\n")
    result = subprocess.run(["yosys-abc", "-f", "abc.script"], capture_output=True, text=True, cwd=folder)
    if result.returncode != 0:
        raise RuntimeError("ABC failed: %s" % result.stderr[-2000:])
    return result.stdout


# liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", [unary()])
        token = take()
        if token == "(":
            term = disjunction()
            if take() != ")":
                raise ValueError("unbalanced function %r" % text)
        elif token in ("0", "1"):
            term = ("const", int(token))
        else:
            term = ("pin", token)
        while peek() == "'":
            take()
            term = ("not", [term])
        return term

    term = disjunction()
    if position != len(tokens):
        raise ValueError("cannot read function %r" % text)
    return term


def build_function(aig, term, pins):
    kind, argument = term
    if kind == "pin":
        return pins[argument]
    if kind == "const":
        return argument
    values = [build_function(aig, sub, pins) for sub in argument]
    if kind == "not":
        return values[0] ^ 1
    result = values[0]
    for value in values[1:]:
        if kind == "and":
            result = aig.conj(result, value)
        elif kind == "or":
            result = aig.disj(result, value)
        else:
            result = aig.xor(result, value)
    return result


def group_end(text, position):
    """Position after the brace that closes the group opened just before position."""
    depth = 1
    braces = re.compile(r"[{}]")
    while depth:
        brace = braces.search(text, position)
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    return position


def read_liberty(paths):
    """Cell name -> dict(kind, inputs, outputs {pin: function term or None})."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([^)\"]+)\"?\s*\)\s*\{", text):
            body = text[match.end():group_end(text, match.end())]
            kind = "comb"
            if re.search(r"\bff\s*\(", body):
                kind = "flop"
            elif "clock_gating_integrated_cell" in body:
                kind = "clock_gate"
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            inputs, outputs = [], {}
            position = 0
            pin_start = re.compile(r"\b(pin|bus)\s*\(\s*\"?([^)\"]+)\"?\s*\)\s*\{")
            while True:
                pin = pin_start.search(body, position)
                if not pin:
                    break
                position = group_end(body, pin.end())
                # only the pin's own attributes, not those of its timing groups
                own = re.sub(r"\{[^{}]*\}", "", body[pin.end():position])
                while re.search(r"\{[^{}]*\}", own):
                    own = re.sub(r"\{[^{}]*\}", "", own)
                direction = re.search(r"direction\s*:\s*(\w+)", own)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    outputs[pin.group(2)] = parse_function(function.group(1)) if function else None
                elif direction.group(1) == "input":
                    inputs.append(pin.group(2))
            cells[match.group(1)] = {"kind": kind, "inputs": inputs, "outputs": outputs}
    return cells


def kit_liberty(extra=()):
    paths = list(extra)
    for vt in ("LVT", "RVT", "SLVT"):
        paths += [os.path.join(KIT_LIBS, "asap7sc7p5t_%s_%s_SS_nldm_%s" % (group, vt, stamp))
                  for group, stamp in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"),
                                       ("OA", "211120.lib.gz"), ("SEQ", "220123.lib"),
                                       ("SIMPLE", "211120.lib.gz"))]
    paths.append(os.path.join(KIT_LIBS, "fakeregfile_128x64.lib"))
    return read_liberty(paths)


# designs

class Design:
    """Drivers of every net bit, with the registers, macros and clock gates that cut the logic."""

    def __init__(self, label):
        self.label = label
        self.inputs = {}
        self.outputs = {}
        self.drivers = {}
        self.flops = {}
        self.macros = {}
        self.clock_gates = {}
        self.loads = {}
        self.cell_type = {}
        self.memo = {}

    def literal(self, aig, key, sources):
        """Literal of net bit key, with the cut points given by sources."""
        memo = self.memo
        stack = [key]
        open_keys = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in sources:
                memo[current] = sources[current]
                stack.pop()
                continue
            if current in ("0", "1"):
                memo[current] = int(current)
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                raise KeyError("%s: net %s has no driver" % (self.label, current))
            build, fanins = driver[0], driver[1]
            missing = [fanin for fanin in fanins if fanin not in memo]
            if missing:
                if current in open_keys:
                    raise RuntimeError("%s: combinational loop through %s" % (self.label, current))
                open_keys.add(current)
                stack.extend(missing)
                continue
            memo[current] = build(aig, [memo[fanin] for fanin in fanins])
            stack.pop()
        return memo[key]

    def clock_enable(self, key):
        """None for the free-running clock, else the clock gate that drives key."""
        while key not in self.inputs.values():
            for name, gate in self.clock_gates.items():
                if gate["gclk"] == key:
                    return name
            driver = self.drivers.get(key)
            if driver is None or len(driver[1]) != 1:
                raise RuntimeError("%s: clock net %s is not traced to a port or gate" % (self.label, key))
            key = driver[1][0]
        return None


RTL_GATES = {
    "$_AND_": (("A", "B"), lambda aig, v: aig.conj(v[0], v[1])),
    "$_OR_": (("A", "B"), lambda aig, v: aig.disj(v[0], v[1])),
    "$_XOR_": (("A", "B"), lambda aig, v: aig.xor(v[0], v[1])),
    "$_XNOR_": (("A", "B"), lambda aig, v: aig.xor(v[0], v[1]) ^ 1),
    "$_NAND_": (("A", "B"), lambda aig, v: aig.conj(v[0], v[1]) ^ 1),
    "$_NOR_": (("A", "B"), lambda aig, v: aig.disj(v[0], v[1]) ^ 1),
    "$_ANDNOT_": (("A", "B"), lambda aig, v: aig.conj(v[0], v[1] ^ 1)),
    "$_ORNOT_": (("A", "B"), lambda aig, v: aig.disj(v[0], v[1] ^ 1)),
    "$_NOT_": (("A",), lambda aig, v: v[0] ^ 1),
    "$_BUF_": (("A",), lambda aig, v: v[0]),
    "$_MUX_": (("A", "B", "S"), lambda aig, v: aig.mux(v[2], v[0], v[1])),
}


def synthesize_rtl(rtl_dir, files, top, folder, keep_wires=(), defines=(), black_boxes=None):
    """Generic gates of the RTL from Yosys, registers kept by name, as JSON.

    black_boxes maps a module to its Liberty view; its own file is left out.
    """
    rtl_json = os.path.join(folder, "rtl.json")
    black_boxes = black_boxes or {}
    files = [name for name in files if os.path.splitext(name)[0] not in black_boxes]
    paths = " ".join(os.path.join(rtl_dir, name) for name in files)
    define_flags = " ".join("-D %s" % name for name in defines)
    keep = " ".join("w:%s" % name for name in keep_wires)
    script = [
        "read_liberty -lib %s" % os.path.join(KIT_LIBS, "fakeregfile_128x64.lib"),
        "read_liberty -lib %s" % os.path.join(KIT_LIBS, "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"),
        # kit gates that the RTL instantiates keep their function
        "read_liberty -ignore_miss_func %s" % os.path.join(KIT_LIBS, "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz"),
        "read_liberty -ignore_miss_func %s" % os.path.join(KIT_LIBS, "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"),
    ]
    script += ["read_liberty -lib %s" % os.path.abspath(view) for view in black_boxes.values()]
    script += [
        "read_slang --ignore-assertions %s -I %s --top %s %s" % (define_flags, rtl_dir, top, paths),
        "hierarchy -top %s" % top,
        "proc",
        "flatten -noscopeinfo",
        "memory -nomap -nordff",
        "memory_map",
        # every register keeps its own cell and name, as in the mapped netlist
        "setattr -set keep 1 t:$dff t:$sdff t:$dffe t:$sdffe t:$adff t:$aldff t:$dffsr",
    ]
    if keep:
        script.append("setattr -set keep 1 %s" % keep)
    script += ["opt -nosdff -nodffe", "techmap", "opt -fast -nosdff -nodffe", "dffunmap", "opt_clean",
               "write_json %s" % rtl_json]
    script_path = os.path.join(folder, "rtl.ys")
    with open(script_path, "w") as stream:
        stream.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "rtl.log"), "-s", script_path],
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise RuntimeError("Yosys failed on the RTL, see %s" % os.path.join(folder, "rtl.log"))
    return rtl_json


def rtl_design(rtl_json, top):
    with open(rtl_json) as stream:
        module = json.load(stream)["modules"][top]
    design = Design("rtl")
    design.wires = {name: net for name, net in module["netnames"].items() if not net["hide_name"]}
    for name, port in module["ports"].items():
        table = design.inputs if port["direction"] == "input" else design.outputs
        for position, bit in enumerate(port["bits"]):
            table[name if len(port["bits"]) == 1 else "%s[%d]" % (name, position)] = str(bit) if isinstance(bit, str) else bit
    for name, cell in module["cells"].items():
        kind = cell["type"]
        connections = {}
        for pin, bits in cell["connections"].items():
            connections[pin] = []
            for position, bit in enumerate(bits):
                if bit in ("x", "z"):
                    # every unknown of the RTL is a free variable of its own
                    bit = "x:%s.%s[%d]" % (name, pin, position)
                    design.drivers[bit] = (lambda aig, values, bit=bit: aig.input(bit), [], name, pin)
                connections[pin].append(bit)
        design.cell_type[name] = kind
        if kind in RTL_GATES:
            pins, build = RTL_GATES[kind]
            design.drivers[connections["Y"][0]] = (build, [connections[pin][0] for pin in pins], name, "Y")
        elif kind == "$_DFF_P_":
            design.flops[name] = {"q": connections["Q"][0], "d": connections["D"][0], "clock": connections["C"][0]}
        elif kind.startswith("ICG"):
            design.clock_gates[name] = {"ena": connections["ENA"][0], "se": connections["SE"][0],
                                        "gclk": connections["GCLK"][0]}
        elif "port_directions" in cell:
            directions = cell["port_directions"]
            macro = {"type": kind, "inputs": {}, "outputs": {}}
            for pin, bits in connections.items():
                table = macro["outputs"] if directions[pin] == "output" else macro["inputs"]
                for position, bit in enumerate(bits):
                    table["%s[%d]" % (pin, position) if len(bits) > 1 else pin] = bit
            design.macros[name] = macro
        else:
            raise RuntimeError("rtl: cell %s of type %s is not handled" % (name, kind))
    return design


def tokenize_verilog(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|\d+|[(){}\[\],.;:=]", text)


def read_netlist(path, library):
    """A flat netlist of kit cells; net bits are keyed by their names."""
    with open(path) as stream:
        tokens = tokenize_verilog(stream.read())
    design = Design("netlist")
    design.instances = {}
    widths = {}
    position = tokens.index("module") + 1
    design.top = tokens[position]
    position = tokens.index(";", position) + 1

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression(start):
        """Net bits of the expression at start, most significant first, and the next position."""
        token = tokens[start]
        if token == "{":
            bits, start = [], start + 1
            while tokens[start] != "}":
                part, start = expression(start)
                bits += part
                if tokens[start] == ",":
                    start += 1
            return bits, start + 1
        literal = re.fullmatch(r"(\d+)'([bB])([01xzXZ_]+)", token)
        if literal:
            digits = literal.group(3).replace("_", "").rjust(int(literal.group(1)), "0")
            return [digit if digit in "01" else "0" for digit in digits], start + 1
        net = name(token)
        if start + 1 < len(tokens) and tokens[start + 1] == "[":
            index = int(tokens[start + 2])
            return ["%s[%d]" % (net, index)], start + 4
        if net in widths:
            high, low = widths[net]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (net, bit) for bit in range(high, low + step, step)], start + 1
        return [net], start + 1

    while tokens[position] != "endmodule":
        keyword = tokens[position]
        end = tokens.index(";", position)
        if keyword in ("input", "output", "wire", "inout"):
            cursor = position + 1
            bus = None
            if tokens[cursor] == "[":
                bus = (int(tokens[cursor + 1]), int(tokens[cursor + 3]))
                cursor += 5
            for token in tokens[cursor:end]:
                if token == ",":
                    continue
                net = name(token)
                if bus:
                    widths[net] = bus
                if keyword in ("input", "output"):
                    table = design.inputs if keyword == "input" else design.outputs
                    if bus:
                        step = -1 if bus[0] >= bus[1] else 1
                        for bit in range(bus[0], bus[1] + step, step):
                            table["%s[%d]" % (net, bit)] = "%s[%d]" % (net, bit)
                    else:
                        table[net] = net
        elif keyword == "assign":
            target, cursor = expression(position + 1)
            source, cursor = expression(cursor + 1)
            for left, right in zip(target, source):
                design.drivers[left] = (lambda aig, v: v[0], [right], "assign", "Y")
        else:
            cell, instance = keyword, name(tokens[position + 1])
            pins = {}
            cursor = position + 3
            while tokens[cursor] != ")":
                if tokens[cursor] == ",":
                    cursor += 1
                    continue
                pin = tokens[cursor + 1]
                if tokens[cursor + 3] == ")":
                    pins[pin], cursor = [], cursor + 4
                    continue
                bits, cursor = expression(cursor + 3)
                pins[pin] = bits
                cursor += 1
            design.instances[instance] = (cell, pins)
            design.cell_type[instance] = cell
        position = end + 1

    for instance, (cell, pins) in design.instances.items():
        info = library.get(cell)
        if info is None:
            raise RuntimeError("netlist: no liberty cell %s" % cell)
        for pin, bits in pins.items():
            if pin in info["inputs"]:
                for bit in bits:
                    design.loads.setdefault(bit, []).append((instance, pin))
        if info["kind"] == "comb" and info["outputs"] and all(term is None for term in info["outputs"].values()):
            macro = {"type": cell, "inputs": {}, "outputs": {}}
            for pin, bits in pins.items():
                table = macro["outputs"] if pin in info["outputs"] else macro["inputs"]
                for position_bit, bit in enumerate(reversed(bits)):
                    table["%s[%d]" % (pin, position_bit) if len(bits) > 1 else pin] = bit
            design.macros[instance] = macro
        elif info["kind"] == "comb":
            for pin, term in info["outputs"].items():
                if pin not in pins or not pins[pin]:
                    continue
                if term is None:
                    raise RuntimeError("netlist: %s has no function for %s" % (cell, pin))
                inputs = [pin_name for pin_name in info["inputs"] if pin_name in pins]
                fanins = [pins[pin_name][0] for pin_name in inputs]

                def build(aig, values, term=term, inputs=tuple(inputs)):
                    return build_function(aig, term, dict(zip(inputs, values)))
                design.drivers[pins[pin][0]] = (build, fanins, instance, pin)
        elif info["kind"] == "flop" and cell.startswith(("SDFH", "DFFHQN")):
            design.flops[instance] = {"qn": pins["QN"][0], "d": pins["D"][0], "clock": pins["CLK"][0]}
        elif info["kind"] == "clock_gate":
            design.clock_gates[instance] = {"ena": pins["ENA"][0], "se": pins["SE"][0], "gclk": pins["GCLK"][0]}
        else:
            raise RuntimeError("netlist: cell %s (%s) is not handled" % (instance, cell))
    return design


# register pairing

def register_key(instance):
    """Register name of a netlist flop: the instance name without the mapping suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def rtl_register_names(rtl, netlist_keys):
    """RTL flop cell -> register name in the netlist's style."""
    by_base = {}
    for key in netlist_keys:
        indices = []
        base = key
        while True:
            match = re.fullmatch(r"(.*)\[(\d+)\]", base)
            if not match:
                break
            base = match.group(1)
            indices.insert(0, int(match.group(2)))
            by_base.setdefault(base, []).append(indices[:])
    names = {}
    bit_of = {}
    for wire, net in rtl.wires.items():
        for position, bit in enumerate(net["bits"]):
            bit_of.setdefault(bit, []).append((wire, position, net))
    for cell, flop in rtl.flops.items():
        candidates = []
        for wire, position, net in bit_of.get(flop["q"], []):
            width = len(net["bits"])
            offset = net.get("offset", 0)
            if width == 1 and "offset" not in net:
                candidates.append(wire)
                continue
            index = offset + (width - 1 - position if net.get("upto", 0) else position)
            candidates.append("%s[%d]" % (wire, index))
            # an unpacked array flattened with element 0 at the top, named after
            # the array or after its first element
            for base in (wire, re.sub(r"\[\d+\]$", "", wire)):
                shapes = [indices for indices in by_base.get(base, []) if len(indices) == 2]
                if not shapes:
                    continue
                elements = max(indices[0] for indices in shapes) + 1
                element_width = max(indices[1] for indices in shapes) + 1
                if width == elements * element_width:
                    element = (elements - 1 - position // element_width) if base == wire else position // element_width
                    candidates.append("%s[%d][%d]" % (base, element, position % element_width))
        names[cell] = candidates
    return names


def pair_registers(rtl, netlist):
    netlist_by_key = {register_key(instance): instance for instance in netlist.flops}
    candidates = rtl_register_names(rtl, netlist_by_key)
    pairs, rtl_only = {}, []
    for cell, names in candidates.items():
        match = [name for name in names if name in netlist_by_key]
        if match:
            if match[-1] in pairs:
                raise RuntimeError("two RTL registers take the name %s" % match[-1])
            pairs[match[-1]] = (cell, netlist_by_key[match[-1]])
        else:
            rtl_only.append((cell, names[-1] if names else cell))
    paired = {instance for _, instance in pairs.values()}
    netlist_only = [instance for instance in netlist.flops if instance not in paired]
    return pairs, rtl_only, netlist_only


class Model:
    """Both designs over shared variables: paired registers, macro outputs and ports."""

    def __init__(self, rtl, netlist):
        self.rtl = rtl
        self.netlist = netlist
        self.aig = Aig()
        aig = self.aig
        self.pairs, self.rtl_only, self.netlist_only = pair_registers(rtl, netlist)
        self.rtl_sources, self.netlist_sources = {}, {}
        for port, key in rtl.inputs.items():
            base = port.split("[")[0]
            value = HELD_INPUTS.get(base)
            self.rtl_sources[key] = aig.input("port:" + port) if value is None else value
        for port, key in netlist.inputs.items():
            base = port.split("[")[0]
            value = HELD_INPUTS.get(base)
            self.netlist_sources[key] = aig.input("port:" + port) if value is None else value
        for name, (cell, instance) in self.pairs.items():
            state = aig.input("reg:" + name)
            self.rtl_sources[rtl.flops[cell]["q"]] = state
            self.netlist_sources[netlist.flops[instance]["qn"]] = state ^ 1
        for cell, name in self.rtl_only:
            self.rtl_sources[rtl.flops[cell]["q"]] = aig.input("rtl_reg:" + name)
        for instance in self.netlist_only:
            self.netlist_sources[netlist.flops[instance]["qn"]] = aig.input("net_reg:" + instance) ^ 1
        for design, sources in ((rtl, self.rtl_sources), (netlist, self.netlist_sources)):
            for instance, macro in design.macros.items():
                for pin, key in macro["outputs"].items():
                    sources[key] = aig.input("macro:%s.%s" % (instance, pin))
            for instance, gate in design.clock_gates.items():
                sources[gate["gclk"]] = aig.input("clock:%s" % instance)

        # A register that only one design has and that loads a constant holds
        # it from the first clock on, since the other design's synthesis
        # dropped it for that reason; it is taken as that constant.
        self.constant_registers = {}
        lone = [(rtl, self.rtl_sources, rtl.flops[cell], "q", 0, cell) for cell, _ in self.rtl_only]
        lone += [(netlist, self.netlist_sources, netlist.flops[instance], "qn", 1, instance)
                 for instance in self.netlist_only]
        changed = True
        while changed:
            changed = False
            for design, sources, flop, pin, inverted, name in lone:
                if name in self.constant_registers:
                    continue
                data = design.literal(aig, flop["d"], sources)
                if data in (0, 1):
                    self.constant_registers[name] = data
                    sources[flop[pin]] = data ^ inverted
                    rtl.memo.clear()
                    netlist.memo.clear()
                    changed = True

    def rtl_literal(self, key):
        return self.rtl.literal(self.aig, key, self.rtl_sources)

    def netlist_literal(self, key):
        return self.netlist.literal(self.aig, key, self.netlist_sources)

    def next_state(self, design, flop, state, sources):
        """Next state of a register, with a clock gate taken as its enable."""
        data = design.literal(self.aig, flop["d"], sources)
        gate = design.clock_enable(flop["clock"])
        if gate is None:
            return data
        enable = self.aig.disj(design.literal(self.aig, design.clock_gates[gate]["ena"], sources),
                               design.literal(self.aig, design.clock_gates[gate]["se"], sources))
        return self.aig.mux(enable, state, data)

    def compare_points(self):
        """(name, rtl literal, netlist literal) of every compared point."""
        aig = self.aig
        points = []
        for name, (cell, instance) in sorted(self.pairs.items()):
            state = aig.input("reg:" + name)
            rtl_next = self.next_state(self.rtl, self.rtl.flops[cell], state, self.rtl_sources)
            net_next = self.next_state(self.netlist, self.netlist.flops[instance], state, self.netlist_sources)
            points.append(("next:" + name, rtl_next, net_next))
        for port, key in sorted(self.rtl.outputs.items()):
            if port.split("[")[0] in SCAN_OUTPUTS:
                continue
            points.append(("output:" + port, self.rtl_literal(key), self.netlist_literal(self.netlist.outputs[port])))
        for instance, macro in sorted(self.rtl.macros.items()):
            other = self.netlist.macros[instance]
            for pin, key in sorted(macro["inputs"].items()):
                if pin in CLOCK_PINS:
                    continue
                points.append(("macro_input:%s.%s" % (instance, pin), self.rtl_literal(key),
                               self.netlist_literal(other["inputs"][pin])))
        for instance, gate in sorted(self.rtl.clock_gates.items()):
            other = self.netlist.clock_gates[instance]
            for pin in ("ena", "se"):
                points.append(("gate_input:%s.%s" % (instance, pin), self.rtl_literal(gate[pin]),
                               self.netlist_literal(other[pin])))
        return points


def prove_pairs(aig, pairs, folder, conflicts=200000):
    """Prove each (label, a, b) pair equal with ABC's SAT solver; returns label -> proved, refuted or undecided."""
    commands = []
    for index, (label, first, second) in enumerate(pairs):
        path = "pair%d.aig" % index
        aig.write_aiger(os.path.join(folder, path), [("miter", aig.xor(first, second))])
        commands += ["read_aiger %s" % path, "strash", "dsat -C %d" % conflicts]
    output = run_abc(commands, folder)
    answers = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", output, re.M)
    if len(answers) != len(pairs):
        raise RuntimeError("ABC gave %d answers for %d pairs" % (len(answers), len(pairs)))
    verdict = {"UNSATISFIABLE": "proved", "SATISFIABLE": "refuted", "UNDECIDED": "undecided"}
    return {label: verdict[answer] for (label, _, _), answer in zip(pairs, answers)}


def scratch(folder):
    """An emptied folder for the proof files."""
    path = os.path.abspath(os.path.join(folder, "abc"))
    shutil.rmtree(path, ignore_errors=True)
    os.makedirs(path)
    return path
