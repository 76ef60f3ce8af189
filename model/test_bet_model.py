import random

import pytest

import bet_model as model
import gen_cases
from bet_model import (
    AGE_LIMIT,
    CORRECTED_LIMIT,
    DUMP_BEATS,
    ENTRIES,
    ITERATIONS_LIMIT,
    READS_LIMIT,
    Entry,
    MergeSlot,
    Model,
    Op,
    Report,
    WorstList,
)


def scores(worst):
    return [(index, score) for index, score in worst.entries]


def test_report_word_fields():
    report = Report(index=0x155, corrected=0x2ABC, syndrome=0xBEEF, iterations=0xA5)
    word = report.pack()
    assert word == 0xA5 << 40 | 0xBEEF << 24 | 0x2ABC << 10 | 0x155
    assert Report.unpack(word) == report
    with pytest.raises(ValueError):
        Report(index=1024)
    with pytest.raises(ValueError):
        Report(index=0, corrected=1 << 14)


def test_table_entry_fields():
    entry = Entry(corrected=0xABCDE, peak=0x1234, iterations=0x5678, reads=0x9A, age=5)
    assert entry.pack() == 5 << 60 | 0x9A << 52 | 0x5678 << 36 | 0x1234 << 20 | 0xABCDE
    assert Entry.unpack(entry.pack()) == entry
    assert entry.pack() >> 63 == 0


def test_saturating_adds():
    entry = Entry(corrected=CORRECTED_LIMIT - 10, peak=500, iterations=ITERATIONS_LIMIT - 3, reads=READS_LIMIT - 1, age=4)
    entry = entry.updated(Report(0, corrected=16383, syndrome=200, iterations=255))
    assert entry == Entry(CORRECTED_LIMIT, 500, ITERATIONS_LIMIT, READS_LIMIT, 0)
    entry = entry.updated(Report(0, corrected=1, syndrome=600, iterations=1))
    assert entry == Entry(CORRECTED_LIMIT, 600, ITERATIONS_LIMIT, READS_LIMIT, 0)


def test_exact_limit_and_runs():
    entry = Entry()
    for _ in range(64):
        entry = entry.updated(Report(0, corrected=16383, iterations=255))
    assert entry.corrected == 1_048_512
    entry = entry.updated(Report(0, corrected=63))
    assert entry.corrected == CORRECTED_LIMIT
    for _ in range(300):
        entry = entry.updated(Report(0, iterations=255))
    assert (entry.iterations, entry.reads) == (ITERATIONS_LIMIT, READS_LIMIT)


def test_zero_count_report_still_counts_a_read():
    entry = Entry(corrected=7, age=3).updated(Report(0, corrected=0, syndrome=9, iterations=2))
    assert entry == Entry(7, 9, 2, 1, 0)


def test_halving():
    entry = Entry(corrected=1001, peak=4000, iterations=203, reads=255, age=6)
    assert entry.halved() == Entry(500, 4000, 101, 127, 7)
    assert entry.halved().halved() == Entry(250, 4000, 50, 63, AGE_LIMIT)
    assert Entry(corrected=1, reads=1).halved() == Entry(0, 0, 0, 0, 1)
    assert Entry().halved() == Entry(age=1)


def test_sweep_ages_untouched_entries_and_quarters_them():
    block = Model(depth=4)
    block.report(15, Report(1023, corrected=800, syndrome=3, iterations=40))
    block.barrier()
    block.sweep()
    block.sweep()
    assert block.partitions[7].table[1023] == Entry(200, 3, 10, 0, 2)
    assert block.partitions[7].table[0] == Entry(age=2)
    assert block.partitions[0].table[5] == Entry(age=2)


def test_report_after_sweep_adds_to_halved_value():
    block = Model(depth=4)
    block.report(0, Report(5, corrected=9, iterations=3))
    block.barrier()
    block.sweep()
    block.report(1, Report(5, corrected=1, iterations=1))
    assert block.partitions[0].table[5] == Entry(5, 0, 2, 1, 0)


def test_clear_zeroes_everything():
    block = Model(depth=4)
    for channel in range(16):
        block.report(channel, Report(channel, corrected=100 + channel, syndrome=5, iterations=5))
    block.barrier()
    block.sweep()
    block.clear()
    assert all(word == 0 for word in block.dump())
    assert all(slots == [(0, 0)] * 4 for slots in block.lists())
    assert all(not slot.valid and slot.pack() == 0 for slot in block.merge())


def test_dump_order_and_format():
    block = Model(depth=4)
    block.report(0, Report(0, corrected=1))
    block.report(3, Report(7, corrected=2))
    block.report(15, Report(1023, corrected=3, syndrome=0xFFFF, iterations=255))
    block.barrier()
    words = block.dump()
    assert len(words) == DUMP_BEATS
    assert words[0] == Entry(1, 0, 0, 1, 0).pack()
    assert words[ENTRIES + 7] == Entry(2, 0, 0, 1, 0).pack()
    assert words[-1] == Entry(3, 0xFFFF, 255, 1, 0).pack()
    assert all(word >> 63 == 0 for word in words)


def test_list_order_and_ties():
    worst = WorstList(4)
    worst.update(10, 50)
    worst.update(11, 70)
    worst.update(12, 50)
    assert scores(worst) == [(11, 70), (10, 50), (12, 50)]

    # reaching an equal score later stays behind it
    worst.update(9, 70)
    assert scores(worst) == [(11, 70), (9, 70), (10, 50), (12, 50)]

    # a listed index moves ahead of every lower score
    worst.update(12, 60)
    assert scores(worst) == [(11, 70), (9, 70), (12, 60), (10, 50)]

    # unchanged score keeps its place
    worst.update(11, 70)
    assert scores(worst) == [(11, 70), (9, 70), (12, 60), (10, 50)]


def test_list_entry_and_eviction():
    worst = WorstList(3)
    worst.update(1, 0)
    assert worst.entries == []
    worst.update(1, 1)
    assert scores(worst) == [(1, 1)]
    assert worst.slots() == [(1, 1), (0, 0), (0, 0)]
    worst.update(2, 30)
    worst.update(3, 20)
    assert worst.smallest() == 1

    # must beat the smallest, an equal score stays out
    worst.update(4, 1)
    assert scores(worst) == [(2, 30), (3, 20), (1, 1)]
    worst.update(4, 25)
    assert scores(worst) == [(2, 30), (4, 25), (3, 20)]
    worst.update(1, 20)
    assert scores(worst) == [(2, 30), (4, 25), (3, 20)]
    worst.update(1, 21)
    assert scores(worst) == [(2, 30), (4, 25), (1, 21)]


def test_evicts_the_later_of_equal_smallest():
    worst = WorstList(3)
    worst.update(8, 40)
    worst.update(7, 5)
    worst.update(6, 5)
    worst.update(9, 10)
    assert scores(worst) == [(8, 40), (9, 10), (7, 5)]


def test_list_halving_and_clear():
    worst = WorstList(5)
    for index, score in [(1, 41), (2, 40), (3, 5), (4, 1), (5, 1)]:
        worst.update(index, score)
    worst.halve()
    assert scores(worst) == [(1, 20), (2, 20), (3, 2)]
    assert worst.slots()[3:] == [(0, 0), (0, 0)]
    worst.clear()
    assert worst.slots() == [(0, 0)] * 5


def test_list_holds_largest_scores_of_table():
    rng = random.Random(11)
    block = Model(depth=8)
    for _ in range(400):
        block.report(rng.randrange(2), Report(rng.randrange(64), corrected=rng.randrange(200)))
        if rng.random() < 0.01:
            block.barrier()
            block.sweep()
    partition = block.partitions[0]
    listed = sorted(score for _, score in partition.tracker.entries)
    table = sorted(entry.corrected for entry in partition.table if entry.corrected)
    assert listed == table[-len(listed):]
    assert len(listed) == min(8, len(table))


def test_merge_ties_to_lower_partition():
    lists = [[] for _ in range(8)]
    lists[5] = [(50, 900), (51, 300)]
    lists[2] = [(20, 300), (21, 300), (22, 100)]
    lists[0] = [(1, 300)]
    merged = model.merge_lists(lists, 8)
    assert [(slot.partition, slot.index, slot.score) for slot in merged if slot.valid] == [
        (5, 50, 900),
        (0, 1, 300),
        (2, 20, 300),
        (2, 21, 300),
        (5, 51, 300),
        (2, 22, 100),
    ]
    assert merged[6:] == [MergeSlot(), MergeSlot()]
    assert len(model.merge_lists(lists, 4)) == 4


def test_merge_word_and_registers():
    slot = MergeSlot(True, 6, 0x2A5, 0x12345)
    assert slot.pack() == 1 << 33 | 6 << 30 | 0x2A5 << 20 | 0x12345
    assert MergeSlot.unpack(slot.pack()) == slot
    assert slot.registers() == (1 << 31 | 6 << 10 | 0x2A5, 0x12345)
    assert MergeSlot().pack() == 0


def test_merge_through_model():
    block = Model(depth=4)
    block.report(14, Report(3, corrected=500))
    block.report(2, Report(9, corrected=500))
    block.report(3, Report(8, corrected=700))
    block.barrier()
    merged = block.merge()
    assert [(slot.valid, slot.partition, slot.index, slot.score) for slot in merged] == [
        (True, 1, 8, 700),
        (True, 1, 9, 500),
        (True, 7, 3, 500),
        (False, 0, 0, 0),
    ]


def test_tie_in_one_segment_is_ambiguous():
    block = Model(depth=4)
    block.report(0, Report(1, corrected=50))
    block.report(1, Report(2, corrected=50))
    block.barrier()
    assert block.partitions[0].ambiguous()
    assert block.merge_ambiguous()
    with pytest.raises(model.AmbiguousOrder):
        block.run([Op(model.OP_MERGE)])


def test_tie_across_barriers_is_fixed():
    block = Model(depth=4)
    block.report(0, Report(1, corrected=50))
    block.barrier()
    block.report(1, Report(2, corrected=50))
    block.barrier()
    assert not block.merge_ambiguous()
    assert [(slot.index, slot.score) for slot in block.merge()[:2]] == [(1, 50), (2, 50)]


def test_tie_made_by_sweep_keeps_order():
    block = Model(depth=4)
    block.report(0, Report(3, corrected=41))
    block.report(1, Report(7, corrected=40))
    block.barrier()
    block.sweep()
    assert not block.merge_ambiguous()
    assert [(slot.index, slot.score) for slot in block.merge()[:2]] == [(3, 20), (7, 20)]


def test_tie_at_last_place_is_ambiguous():
    block = Model(depth=2)
    block.report(0, Report(1, corrected=90))
    block.report(0, Report(2, corrected=30))
    block.report(1, Report(3, corrected=30))
    block.barrier()
    assert block.partitions[0].ambiguous()


def test_hidden_tie_does_not_make_merge_ambiguous():
    block = Model(depth=2)
    block.report(0, Report(1, corrected=5))
    block.report(1, Report(2, corrected=5))
    block.report(2, Report(1, corrected=900))
    block.report(4, Report(1, corrected=800))
    block.barrier()
    assert block.partitions[0].ambiguous()
    assert not block.merge_ambiguous()


def interleave(streams, rng):
    queues = {channel: list(reports) for channel, reports in streams.items()}
    while any(queues.values()):
        channel = rng.choice([channel for channel, queue in queues.items() if queue])
        yield channel, queues[channel].pop(0)


def test_unambiguous_lists_do_not_depend_on_interleaving():
    rng = random.Random(7)
    for trial in range(400):
        depth = rng.randrange(2, 6)
        blockes = [Model(depth=depth) for _ in range(4)]
        for segment in range(6):
            if segment and rng.random() < 0.2:
                for block in blockes:
                    block.sweep()
            streams = {
                channel: [Report(rng.randrange(10), corrected=rng.randrange(8)) for _ in range(rng.randrange(8))]
                for channel in (0, 1)
            }
            for block in blockes:
                for channel, report in interleave(streams, rng):
                    block.report(channel, report)
            open_list = blockes[0].partitions[0].ambiguous()
            open_merge = blockes[0].merge_ambiguous()
            for block in blockes:
                block.barrier()
            if not open_list:
                lists = [block.partitions[0].tracker.entries for block in blockes]
                assert all(entries == lists[0] for entries in lists), (trial, segment)
            if not open_merge:
                merged = [block.merge() for block in blockes]
                assert all(slots == merged[0] for slots in merged), (trial, segment)


def test_commands_need_a_barrier():
    block = Model(depth=4)
    block.report(0, Report(1, corrected=1))
    for command in (block.sweep, block.clear, block.merge, block.dump):
        with pytest.raises(model.OrderError):
            command()


def test_op_words():
    op = model.report_op(13, Report(1023, corrected=16383, syndrome=0xFFFF, iterations=255))
    assert op.pack() == 0x010D_FFFF_FFFF_FFFF
    assert Op.unpack(op.pack()) == op
    assert Op(model.OP_DUMP).pack() == 0x0600_0000_0000_0000
    with pytest.raises(ValueError):
        Op(model.OP_MERGE, 1, 0)
    with pytest.raises(ValueError):
        Op(0x07)


def test_hex_round_trip(tmp_path):
    words = [0, 1, 0x0123_4567_89AB_CDEF, (1 << 64) - 1]
    path = tmp_path / "words.hex"
    model.write_words(path, words, gen_cases.GENERATED)
    lines = path.read_text().splitlines()
    assert lines[0] == gen_cases.GENERATED
    assert all(len(line) == 16 for line in lines[1:])
    assert model.read_words(path) == words
    with pytest.raises(ValueError):
        model.parse_words("@10\n")
    with pytest.raises(ValueError):
        model.parse_words("1" * 17 + "\n")
    with pytest.raises(ValueError):
        model.format_words([1 << 64])


def test_corrupted_dump_word_is_reported():
    ops = [model.report_op(4, Report(17, corrected=12, syndrome=3, iterations=4)), Op(model.OP_BARRIER), Op(model.OP_DUMP)]
    expected = Model(depth=4).run(ops)
    assert model.compare_words(expected, list(expected)) == []

    actual = list(expected)
    beat = 2 * ENTRIES + 17
    actual[beat] ^= 1 << 52
    messages = model.compare_words(expected, actual, model.label_words(ops, 4))
    assert len(messages) == 1
    assert "dump 1 partition 2 entry 17" in messages[0]
    assert "reads 1 not 0" in messages[0]

    actual = list(expected)
    actual[5] |= 1 << 63
    messages = model.compare_words(expected, actual, model.label_words(ops, 4))
    assert "bit 63 set" in messages[0]
    assert model.compare_words(expected, actual[:-1])


def test_corrupted_merge_word_is_reported():
    ops = [model.report_op(9, Report(3, corrected=40)), Op(model.OP_BARRIER), Op(model.OP_MERGE)]
    expected = Model(depth=4).run(ops)
    actual = list(expected)
    actual[1] = MergeSlot(False, 4, 0, 0).pack()
    messages = model.compare_words(expected, actual, model.label_words(ops, 4))
    assert messages == ["merge 1 slot 1: expected 0000000000000000, got 0000000100000000 (partition 0 not 4)"]


def test_tracker_depth_from_header(tmp_path):
    depth = model.read_tracker_depth()
    assert 16 <= depth <= 64
    header = tmp_path / "params.vh"
    header.write_text("// TRACKER_DEPTH = 99\nlocalparam integer TRACKER_DEPTH = 48;\n")
    assert model.read_tracker_depth(header) == 48
    header.write_text("localparam TRACKER_DEPTH = 32'd16;\n")
    assert model.read_tracker_depth(header) == 16
    header.write_text("localparam integer TRACKER_DEPTH = 8;\n")
    with pytest.raises(ValueError):
        model.read_tracker_depth(header)
    header.write_text("localparam integer DEPTH = 32;\n")
    with pytest.raises(ValueError):
        model.read_tracker_depth(header)


@pytest.fixture(scope="module")
def built_cases():
    return gen_cases.build_cases(model.read_tracker_depth())


def test_case_files_are_current(built_cases):
    assert built_cases
    for name, (ops, expected) in built_cases.items():
        ops_path = gen_cases.CASES_DIR / f"{name}.ops"
        exp_path = gen_cases.CASES_DIR / f"{name}.exp"
        assert ops_path.is_file() and exp_path.is_file(), f"{name}: run model/gen_cases.py"
        assert model.read_words(ops_path) == ops, f"{ops_path} is out of date"
        assert model.read_words(exp_path) == expected, f"{exp_path} is out of date"


def test_cases_follow_the_op_format(built_cases):
    depth = model.read_tracker_depth()
    for name, (ops, expected) in built_cases.items():
        decoded = [Op.unpack(word) for word in ops]
        assert decoded[-1].code == model.OP_END
        assert sum(op.code == model.OP_END for op in decoded) == 1
        assert sum(op.code == model.OP_DUMP for op in decoded) <= gen_cases.MAX_DUMPS
        assert len(model.label_words(decoded, depth)) == len(expected)
        previous = None
        for op in decoded:
            if op.code in (model.OP_SWEEP, model.OP_CLEAR):
                assert previous.code == model.OP_BARRIER, name
            previous = op


def reorder_segments(ops, rng):
    result = []
    streams = {}
    for word in ops:
        op = Op.unpack(word)
        if op.code == model.OP_REPORT:
            streams.setdefault(op.arg, []).append(word)
            continue
        result.extend(word for _, word in interleave(streams, rng))
        streams = {}
        result.append(word)
    return result


def test_case_expectations_do_not_depend_on_report_order(built_cases):
    rng = random.Random(5)
    depth = model.read_tracker_depth()
    for name, (ops, expected) in built_cases.items():
        for _ in range(2):
            assert Model(depth).run(reorder_segments(ops, rng)) == expected, name
