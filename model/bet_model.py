import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

PARTITIONS = 8
CHANNELS = 16
ENTRIES = 1024
DUMP_BEATS = PARTITIONS * ENTRIES

CORRECTED_LIMIT = 1_048_575
ITERATIONS_LIMIT = 65_535
READS_LIMIT = 255
AGE_LIMIT = 7

OP_END = 0x00
OP_REPORT = 0x01
OP_BARRIER = 0x02
OP_SWEEP = 0x03
OP_CLEAR = 0x04
OP_MERGE = 0x05
OP_DUMP = 0x06
OP_NAMES = {
    OP_END: "end",
    OP_REPORT: "report",
    OP_BARRIER: "barrier",
    OP_SWEEP: "sweep",
    OP_CLEAR: "clear",
    OP_MERGE: "merge",
    OP_DUMP: "dump",
}

PARAMS_HEADER = Path(__file__).resolve().parents[1] / "rtl" / "bet_params.vh"


class AmbiguousOrder(Exception):
    pass


class OrderError(ValueError):
    pass


def _check_width(name, value, width):
    if not 0 <= value < 1 << width:
        raise ValueError(f"{name} {value} does not fit in {width} bits")


def read_tracker_depth(path=PARAMS_HEADER):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\blocalparam\b[^;]*?\bTRACKER_DEPTH\s*=\s*(?:\d*'[dD])?(\d+)\s*[;,]", text)
    if match is None:
        raise ValueError(f"{path}: no localparam TRACKER_DEPTH")
    depth = int(match.group(1))
    if not 16 <= depth <= 64:
        raise ValueError(f"{path}: TRACKER_DEPTH {depth} is outside 16 to 64")
    return depth


@dataclass(frozen=True)
class Report:
    index: int
    corrected: int = 0
    syndrome: int = 0
    iterations: int = 0

    def __post_init__(self):
        _check_width("index", self.index, 10)
        _check_width("corrected-bit count", self.corrected, 14)
        _check_width("syndrome weight", self.syndrome, 16)
        _check_width("iteration count", self.iterations, 8)

    def pack(self):
        return self.index | self.corrected << 10 | self.syndrome << 24 | self.iterations << 40

    @classmethod
    def unpack(cls, word):
        _check_width("report word", word, 48)
        return cls(word & 0x3FF, word >> 10 & 0x3FFF, word >> 24 & 0xFFFF, word >> 40 & 0xFF)


@dataclass(frozen=True)
class Entry:
    corrected: int = 0
    peak: int = 0
    iterations: int = 0
    reads: int = 0
    age: int = 0

    def updated(self, report):
        return Entry(
            min(self.corrected + report.corrected, CORRECTED_LIMIT),
            max(self.peak, report.syndrome),
            min(self.iterations + report.iterations, ITERATIONS_LIMIT),
            min(self.reads + 1, READS_LIMIT),
            0,
        )

    def halved(self):
        return Entry(
            self.corrected >> 1,
            self.peak,
            self.iterations >> 1,
            self.reads >> 1,
            min(self.age + 1, AGE_LIMIT),
        )

    def pack(self):
        return (
            self.corrected
            | self.peak << 20
            | self.iterations << 36
            | self.reads << 52
            | self.age << 60
        )

    @classmethod
    def unpack(cls, word):
        return cls(word & 0xFFFFF, word >> 20 & 0xFFFF, word >> 36 & 0xFFFF, word >> 52 & 0xFF, word >> 60 & 0x7)


@dataclass(frozen=True)
class MergeSlot:
    valid: bool = False
    partition: int = 0
    index: int = 0
    score: int = 0

    def pack(self):
        return int(self.valid) << 33 | self.partition << 30 | self.index << 20 | self.score

    @classmethod
    def unpack(cls, word):
        return cls(bool(word >> 33 & 1), word >> 30 & 0x7, word >> 20 & 0x3FF, word & 0xFFFFF)

    def registers(self):
        return int(self.valid) << 31 | self.partition << 10 | self.index, self.score


@dataclass(frozen=True)
class Op:
    code: int
    arg: int = 0
    data: int = 0

    def __post_init__(self):
        if self.code not in OP_NAMES:
            raise ValueError(f"unknown op {self.code:#04x}")
        if self.code == OP_REPORT:
            _check_width("channel", self.arg, 4)
            _check_width("report word", self.data, 48)
        elif self.arg or self.data:
            raise ValueError(f"{OP_NAMES[self.code]} op carries arg {self.arg:#x} data {self.data:#x}")

    def pack(self):
        return self.code << 56 | self.arg << 48 | self.data

    @classmethod
    def unpack(cls, word):
        _check_width("op word", word, 64)
        return cls(word >> 56, word >> 48 & 0xFF, word & (1 << 48) - 1)


def report_op(channel, report):
    return Op(OP_REPORT, channel, report.pack())


class WorstList:
    def __init__(self, depth):
        self.depth = depth
        self.entries = []

    def full(self):
        return len(self.entries) == self.depth

    def smallest(self):
        return self.entries[-1][1] if self.full() else 0

    def position(self, index):
        for position, (listed, _) in enumerate(self.entries):
            if listed == index:
                return position
        return None

    def update(self, index, score):
        position = self.position(index)
        if position is not None:
            if score == self.entries[position][1]:
                return
            if score < self.entries[position][1]:
                raise ValueError(f"score of index {index} fell outside a sweep or clear")
            del self.entries[position]
        elif score <= self.smallest() or score == 0:
            return
        elif self.full():
            self.entries.pop()

        # behind every equal score, which got there first
        slot = len(self.entries)
        for position, (_, listed) in enumerate(self.entries):
            if listed < score:
                slot = position
                break
        self.entries.insert(slot, (index, score))

    def halve(self):
        self.entries = [(index, score >> 1) for index, score in self.entries if score >> 1]

    def clear(self):
        self.entries = []

    def slots(self):
        return self.entries + [(0, 0)] * (self.depth - len(self.entries))


class Partition:
    def __init__(self, number, depth):
        self.number = number
        self.table = [Entry()] * ENTRIES
        self.tracker = WorstList(depth)
        self.touched = set()
        self.uncertain = set()

    def report(self, report):
        before = self.table[report.index]
        after = before.updated(report)
        self.table[report.index] = after
        if after.corrected != before.corrected:
            self.touched.add(report.index)
        self.tracker.update(report.index, after.corrected)

    def sweep(self):
        self.settle()
        halved = {}
        for index, entry in enumerate(self.table):
            if entry not in halved:
                halved[entry] = entry.halved()
            self.table[index] = halved[entry]
        self.tracker.halve()
        self.settle()

    def clear(self):
        self.table = [Entry()] * ENTRIES
        self.tracker.clear()
        self.touched = set()
        self.uncertain = set()

    def tie_groups(self):
        groups = {}
        for index, score in self.tracker.entries:
            groups.setdefault(score, []).append(index)
        if self.tracker.full():
            floor = self.tracker.smallest()
            listed = {index for index, _ in self.tracker.entries}
            for index, entry in enumerate(self.table):
                if entry.corrected == floor and index not in listed:
                    groups[floor].append(index)
        return [members for members in groups.values() if len(members) > 1]

    # an entry that changed score since the last barrier reached it at a time
    # set by how the two channels interleave, so two such entries on one score,
    # or one and an entry left open before, leave their order free
    def open_ties(self):
        suspects = self.touched | self.uncertain
        result = set()
        for members in self.tie_groups():
            if sum(index in suspects for index in members) > 1:
                result.update(members)
        return result

    def ambiguous(self):
        return bool(self.open_ties())

    def settle(self):
        self.uncertain = self.open_ties()
        self.touched = set()

    def dump(self):
        return [entry.pack() for entry in self.table]


def merge_lists(lists, depth):
    candidates = []
    for partition, entries in enumerate(lists):
        for position, (index, score) in enumerate(entries):
            if score:
                candidates.append((-score, partition, position, index))
    candidates.sort()
    slots = [MergeSlot(True, partition, index, -negative) for negative, partition, _, index in candidates[:depth]]
    return slots + [MergeSlot()] * (depth - len(slots))


class Model:
    def __init__(self, depth=None):
        self.depth = read_tracker_depth() if depth is None else depth
        self.partitions = [Partition(number, self.depth) for number in range(PARTITIONS)]
        self.merged = [MergeSlot()] * self.depth
        self.unsettled = 0

    def report(self, channel, report):
        if not 0 <= channel < CHANNELS:
            raise ValueError(f"channel {channel} out of range")
        if isinstance(report, int):
            report = Report.unpack(report)
        self.partitions[channel // 2].report(report)
        self.unsettled += 1

    def barrier(self):
        for partition in self.partitions:
            partition.settle()
        self.unsettled = 0

    def require_settled(self, command):
        if self.unsettled:
            raise OrderError(f"{command} follows {self.unsettled} reports without a barrier")

    def sweep(self):
        self.require_settled("sweep")
        for partition in self.partitions:
            partition.sweep()

    def clear(self):
        self.require_settled("clear")
        for partition in self.partitions:
            partition.clear()

    def lists(self):
        return [partition.tracker.slots() for partition in self.partitions]

    def merge(self):
        self.require_settled("merge")
        self.merged = merge_lists([partition.tracker.entries for partition in self.partitions], self.depth)
        return list(self.merged)

    # open ties below the last merged score never show
    def merge_ambiguous(self):
        slots = merge_lists([partition.tracker.entries for partition in self.partitions], self.depth)
        cut = slots[-1].score
        for partition in self.partitions:
            for index in partition.open_ties():
                if partition.table[index].corrected >= cut:
                    return True
        return False

    def dump(self):
        self.require_settled("dump")
        words = []
        for partition in self.partitions:
            words.extend(partition.dump())
        return words

    def run(self, ops, strict=True):
        words = []
        for op in ops:
            if isinstance(op, int):
                op = Op.unpack(op)
            if op.code == OP_END:
                break
            if op.code == OP_REPORT:
                self.report(op.arg, op.data)
            elif op.code == OP_BARRIER:
                self.barrier()
            elif op.code == OP_SWEEP:
                self.sweep()
            elif op.code == OP_CLEAR:
                self.clear()
            elif op.code == OP_MERGE:
                self.require_settled("merge")
                if strict and self.merge_ambiguous():
                    raise AmbiguousOrder("merged list depends on the order of reports at a tie")
                words.extend(slot.pack() for slot in self.merge())
            elif op.code == OP_DUMP:
                words.extend(self.dump())
        return words


def label_words(ops, depth):
    labels = []
    merges = 0
    dumps = 0
    for op in ops:
        if isinstance(op, int):
            op = Op.unpack(op)
        if op.code == OP_END:
            break
        if op.code == OP_MERGE:
            merges += 1
            labels.extend(("merge", f"merge {merges} slot {slot}") for slot in range(depth))
        elif op.code == OP_DUMP:
            dumps += 1
            for beat in range(DUMP_BEATS):
                labels.append(("dump", f"dump {dumps} partition {beat // ENTRIES} entry {beat % ENTRIES}"))
    return labels


def _field_differences(expected, actual, fields):
    return ", ".join(
        f"{name} {getattr(expected, name)} not {getattr(actual, name)}"
        for name in fields
        if getattr(expected, name) != getattr(actual, name)
    )


def compare_words(expected, actual, labels=None, limit=20):
    messages = []
    if len(expected) != len(actual):
        messages.append(f"expected {len(expected)} words, got {len(actual)}")
    mismatches = 0
    for position, (want, got) in enumerate(zip(expected, actual)):
        if want == got:
            continue
        mismatches += 1
        if mismatches > limit:
            continue
        kind, text = labels[position] if labels else ("word", f"word {position}")
        if kind == "dump":
            detail = _field_differences(Entry.unpack(want), Entry.unpack(got), ("corrected", "peak", "iterations", "reads", "age"))
            if got >> 63:
                detail = ", ".join(filter(None, [detail, "bit 63 set"]))
        elif kind == "merge":
            detail = _field_differences(MergeSlot.unpack(want), MergeSlot.unpack(got), ("valid", "partition", "index", "score"))
            if got >> 34:
                detail = ", ".join(filter(None, [detail, "bits above 33 set"]))
        else:
            detail = ""
        messages.append(f"{text}: expected {want:016x}, got {got:016x}" + (f" ({detail})" if detail else ""))
    if mismatches > limit:
        messages.append(f"{mismatches - limit} more mismatching words")
    return messages


def format_words(words, comment=None):
    lines = [comment] if comment else []
    for word in words:
        _check_width("word", word, 64)
        lines.append(f"{word:016x}")
    return "\n".join(lines) + "\n"


def parse_words(text):
    words = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("//", 1)[0].strip().replace("_", "")
        if not line:
            continue
        if not re.fullmatch(r"[0-9a-fA-F]{1,16}", line):
            raise ValueError(f"line {number}: not a 64-bit hex word: {line!r}")
        words.append(int(line, 16))
    return words


def write_words(path, words, comment=None):
    Path(path).write_text(format_words(words, comment))


def read_words(path):
    return parse_words(Path(path).read_text())


def main(argv=None):
    parser = argparse.ArgumentParser(description="compare a word file with the model's prediction for an ops file")
    parser.add_argument("ops", type=Path)
    parser.add_argument("words", type=Path, help="expected or captured words")
    parser.add_argument("--depth", type=int, default=None)
    arguments = parser.parse_args(argv)

    ops = [Op.unpack(word) for word in read_words(arguments.ops)]
    depth = read_tracker_depth() if arguments.depth is None else arguments.depth
    expected = Model(depth).run(ops)
    messages = compare_words(expected, read_words(arguments.words), label_words(ops, depth))
    for message in messages:
        print(message)
    print(f"{arguments.words}: {'mismatch' if messages else 'match'}, {len(expected)} words")
    return 1 if messages else 0


if __name__ == "__main__":
    sys.exit(main())
