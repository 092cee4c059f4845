# Reference model tests

import csv
import pathlib
import random

import pytest

import rsu_model as rsu

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
OPS = {"push": rsu.PUSH, "pop": rsu.POP, "clear": rsu.CLEAR, "reserved": 3}
COUNTER_BITS = (0xFF << 105) | (0x7 << 113) | (0xF << 116)
STATUS = {"OK": rsu.OK, "EVICT": rsu.EVICT, "EMPTY": rsu.EMPTY, "ERROR": rsu.ERROR}


def read_cases(name):
    with open(CASES / name, newline="") as handle:
        return list(csv.DictReader(handle))


def number(text):
    return int(text, 0) if text else None


def build_stack(unit, slot, entries, memory, stack_base):
    """Push entries as the traversal pipeline would, writing evicted ones to memory."""
    unit.stack_op(slot, rsu.CLEAR)
    for value in entries:
        response = unit.stack_op(slot, rsu.PUSH, value)
        assert response.status in (rsu.OK, rsu.EVICT)
        if response.status == rsu.EVICT:
            rsu.write_entry(memory, stack_base, response.spill, response.data)


def pop_all(unit, slot, memory, stack_base):
    """Pop a slot empty, reading spilled entries from memory."""
    popped = []
    while True:
        response = unit.stack_op(slot, rsu.POP)
        if response.status == rsu.OK:
            popped.append(response.data)
        elif response.status == rsu.EMPTY:
            popped.append(rsu.read_entry(memory, stack_base, response.spill))
        else:
            assert response == rsu.StackResponse(rsu.ERROR, 0, 0)
            return popped


# Push/pop table

@pytest.mark.parametrize("case", read_cases("stack_ops.csv"), ids=lambda case: f"{case['op']}-c{case['count']}-s{case['spill']}")
def test_stack_table_row(case):
    unit = rsu.RayStateUnit()
    slot = 77
    unit.stack_rows[slot] = [0x100 + position for position in range(rsu.RING_SIZE)]
    unit.head[slot] = int(case["head"])
    unit.count[slot] = int(case["count"])
    unit.spill[slot] = int(case["spill"])
    before = list(unit.stack_rows[slot])

    response = unit.stack_op(slot, OPS[case["op"]], number(case["data"]))

    assert response == rsu.StackResponse(STATUS[case["status"]], number(case["rdata"]), int(case["rspill"]))
    assert (unit.head[slot], unit.count[slot], unit.spill[slot]) == (
        int(case["new_head"]), int(case["new_count"]), int(case["new_spill"]))
    expected = before
    if case["written_position"]:
        expected[int(case["written_position"])] = number(case["data"])
    assert unit.stack_rows[slot] == expected


def test_stack_table_covers_every_row():
    rows = {(case["op"], case["status"]) for case in read_cases("stack_ops.csv")}
    assert rows == {
        ("push", "OK"), ("push", "EVICT"), ("push", "ERROR"),
        ("pop", "OK"), ("pop", "EMPTY"), ("pop", "ERROR"),
        ("clear", "OK"), ("reserved", "ERROR"),
    }


def test_full_stack_refuses_the_264th_entry():
    unit = rsu.RayStateUnit()
    memory = {}
    build_stack(unit, 3, range(rsu.MAX_DEPTH), memory, 0x1000)
    assert unit.depth(3) == 263
    assert unit.stack_op(3, rsu.PUSH, 0xDEAD) == rsu.StackResponse(rsu.ERROR, 0, 255)
    assert unit.depth(3) == 263


def test_clear_empties_a_saved_slot_for_a_new_ray():
    unit = rsu.RayStateUnit()
    memory = {}
    build_stack(unit, 8, range(5), memory, 0)
    rsu.write_memory(memory, unit.save(8, 0x40, 0).beats)
    assert unit.depth(8) == 5
    unit.word_write(8, True, 0)
    assert unit.depth(8) == 5
    assert unit.stack_op(8, rsu.CLEAR) == rsu.StackResponse(rsu.OK, 0, 0)
    assert unit.stack_op(8, rsu.POP) == rsu.StackResponse(rsu.ERROR, 0, 0)


# Word port

def test_state_read_shows_the_counters_and_write_leaves_them():
    unit = rsu.RayStateUnit()
    memory = {}
    build_stack(unit, 9, range(12), memory, 0)
    written = rsu.WORD_MASK
    unit.word_write(9, True, written)
    word = unit.word_read(9, True)
    assert rsu.get_field(word, rsu.SPILL_FIELD) == 4
    assert rsu.get_field(word, rsu.HEAD_FIELD) == 4
    assert rsu.get_field(word, rsu.COUNT_FIELD) == 8
    assert word | COUNTER_BITS == written
    assert unit.depth(9) == 12


def test_ray_word_is_stored_as_written():
    unit = rsu.RayStateUnit()
    value = random.Random(1).getrandbits(256)
    unit.word_write(200, False, value)
    assert unit.word_read(200, False) == value


# Save

def test_save_record_line_layout():
    unit = rsu.RayStateUnit()
    memory = {}
    build_stack(unit, 5, range(11), memory, 0)
    unit.word_write(5, False, 0x1234)
    unit.word_write(5, True, 0xABCD | (0x5 << 113))
    result = unit.save(5, 0x3_0000_0001, 0)
    record = result.beats[0]
    assert result.depth == 11
    assert record.line == 0x3_0000_0001
    assert record.strobe == rsu.ALL_STROBES
    assert record.data & rsu.WORD_MASK == 0x1234
    state = record.data >> 256
    assert rsu.get_field(state, rsu.HEAD_FIELD) == 0
    assert rsu.get_field(state, rsu.COUNT_FIELD) == 8
    assert rsu.get_field(state, rsu.SPILL_FIELD) == 3
    assert state & 0xFFFF == 0xABCD


@pytest.mark.parametrize("offset", range(16))
@pytest.mark.parametrize("depth", [0, 1, 7, 8, 9, 16, 263])
def test_save_stack_beats(depth, offset):
    unit = rsu.RayStateUnit()
    memory = {}
    stack_base = 0x40_0000 + offset
    entries = [0xC000_0000 + i for i in range(depth)]
    build_stack(unit, 6, entries, memory, stack_base)
    beats = unit.save(6, 0x10, stack_base).beats
    count = min(depth, rsu.RING_SIZE)
    spill = depth - count

    stack = beats[1:]
    assert len(stack) == len(rsu.stack_lines(stack_base, spill, count))
    assert len(stack) <= 2
    assert [beat.line for beat in stack] == sorted(beat.line for beat in stack)
    strobes = sum(bin(beat.strobe).count("1") for beat in stack)
    assert strobes == 4 * count

    for beat in stack:
        rsu.write_memory(memory, [beat])
    for index in range(depth):
        assert rsu.read_entry(memory, stack_base, index) == entries[index]


def test_save_of_an_empty_ring_writes_the_record_alone():
    unit = rsu.RayStateUnit()
    memory = {}
    build_stack(unit, 1, range(9), memory, 0)
    for _ in range(8):
        unit.stack_op(1, rsu.POP)
    result = unit.save(1, 0x80, 0)
    assert len(result.beats) == 1
    assert result.depth == 1


# Save and restore round trip

@pytest.mark.parametrize("offset", range(16))
def test_round_trip_every_depth(offset):
    generator = random.Random(offset)
    for depth in range(rsu.MAX_DEPTH + 1):
        unit = rsu.RayStateUnit()
        memory = {}
        source = generator.randrange(rsu.SLOTS)
        target = generator.randrange(rsu.SLOTS)
        stack_base = (generator.getrandbits(30) << 4) + offset
        record_addr = generator.getrandbits(34)
        entries = [generator.getrandbits(32) for _ in range(depth)]
        ray = generator.getrandbits(256)
        state = generator.getrandbits(256)

        build_stack(unit, source, entries, memory, stack_base)
        unit.word_write(source, False, ray)
        unit.word_write(source, True, state)
        result = unit.save(source, record_addr, stack_base)
        assert result.depth == depth
        rsu.write_memory(memory, result.beats)

        reads = unit.restore(target, record_addr, stack_base, depth, memory)
        assert reads[0] == record_addr
        assert len(reads) <= 3
        assert unit.depth(target) == depth
        assert unit.head[target] == 0
        assert unit.word_read(target, False) == ray
        assert unit.word_read(target, True) & ~COUNTER_BITS == state & ~COUNTER_BITS
        assert pop_all(unit, target, memory, stack_base) == entries[::-1]


def test_restore_refuses_a_depth_above_the_limit():
    unit = rsu.RayStateUnit()
    with pytest.raises(ValueError):
        unit.restore(0, 0, 0, rsu.MAX_DEPTH + 1, {})


# Fetch-order tracker

@pytest.mark.parametrize("case", read_cases("fetch_order.csv"))
def test_tracker_update_order(case):
    tracker = rsu.FetchTracker()
    slot = 130
    tracker.pending[slot] = case["pending"] == "1"
    tracker.epoch[slot] = int(case["epoch"])
    ret = None if case["return_epoch"] == "" else (slot, int(case["return_epoch"]))
    result = tracker.update(
        issue=slot if case["issue"] == "1" else None,
        ret=ret,
        command=slot if case["command"] == "1" else None,
    )
    if case["accept"] == "":
        assert result.verdict is None
    else:
        assert result.verdict.accept == (case["accept"] == "1")
    assert tracker.pending[slot] == (case["new_pending"] == "1")
    assert tracker.epoch[slot] == int(case["new_epoch"])
    assert result.epoch == number(case["issue_epoch"])


@pytest.mark.parametrize("commands", [1, 2, 3])
def test_late_return_within_the_bound_is_dropped(commands):
    tracker = rsu.FetchTracker()
    epoch = tracker.update(issue=4).epoch
    for _ in range(commands):
        tracker.update(command=4)
    tracker.update(issue=4)
    assert not tracker.update(ret=(4, epoch)).verdict.accept
    assert tracker.dropped == 1


def test_return_meeting_the_fourth_command_is_dropped():
    tracker = rsu.FetchTracker()
    epoch = tracker.update(issue=4).epoch
    for _ in range(3):
        tracker.update(command=4)
    result = tracker.update(ret=(4, epoch), command=4, issue=4)
    assert not result.verdict.accept
    assert result.epoch == epoch


def test_return_after_the_fourth_command_meets_a_reused_epoch():
    tracker = rsu.FetchTracker()
    epoch = tracker.update(issue=4).epoch
    for _ in range(4):
        tracker.update(command=4)
    assert tracker.update(issue=4).epoch == epoch
    assert tracker.update(ret=(4, epoch)).verdict.accept


def test_ray_ended_with_a_fetch_in_flight_passes_its_return_to_the_next_ray():
    tracker = rsu.FetchTracker()
    old = tracker.update(issue=9).epoch
    new = tracker.update(issue=9).epoch
    assert old == new
    assert tracker.update(ret=(9, old)).verdict.accept


def test_other_slots_are_untouched():
    tracker = rsu.FetchTracker()
    tracker.update(issue=1)
    tracker.update(command=2)
    assert tracker.update(ret=(1, 0)).verdict.accept
    assert tracker.epoch[2] == 1 and tracker.epoch[1] == 0


def test_drop_count_saturates():
    tracker = rsu.FetchTracker()
    tracker.dropped = rsu.DROP_COUNT_MAX
    tracker.update(ret=(0, 0))
    assert tracker.dropped == rsu.DROP_COUNT_MAX


# Reset

def test_core_reset_clears_counters_and_keeps_rows():
    unit = rsu.RayStateUnit()
    memory = {}
    build_stack(unit, 12, range(20), memory, 0)
    unit.word_write(12, False, 0x55)
    unit.tracker.update(issue=12, command=13)
    unit.reset()
    assert unit.depth(12) == 0 and unit.head[12] == 0
    assert unit.word_read(12, False) == 0x55
    assert not any(unit.tracker.pending) and not any(unit.tracker.epoch)
