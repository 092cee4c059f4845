# Chebec-RSU reference model

from dataclasses import dataclass, field

SLOTS = 256
RING_SIZE = 8
SPILL_MAX = 255
MAX_DEPTH = SPILL_MAX + RING_SIZE
ENTRY_MASK = (1 << 32) - 1
WORD_MASK = (1 << 256) - 1
LINE_ADDR_MASK = (1 << 34) - 1
WORD_ADDR_MASK = (1 << 38) - 1
ALL_STROBES = (1 << 64) - 1
EPOCHS = 4
DROP_COUNT_MAX = 0xFFFF

PUSH = 0
POP = 1
CLEAR = 2

OK = 0
EVICT = 1
EMPTY = 2
ERROR = 3

# State word counter fields: (low bit, width)
SPILL_FIELD = (105, 8)
HEAD_FIELD = (113, 3)
COUNT_FIELD = (116, 4)


def get_field(word, place):
    low, width = place
    return (word >> low) & ((1 << width) - 1)


def set_field(word, place, value):
    low, width = place
    mask = ((1 << width) - 1) << low
    return (word & ~mask) | ((value << low) & mask)


@dataclass
class StackResponse:
    status: int
    data: int
    spill: int


@dataclass
class WriteBeat:
    line: int
    data: int
    strobe: int


@dataclass
class SaveResult:
    beats: list
    depth: int


@dataclass
class Verdict:
    accept: bool


@dataclass
class TrackerResult:
    verdict: Verdict | None = None
    epoch: int | None = None


class FetchTracker:
    """Pending bit and epoch per slot, one update at a time."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.pending = [False] * SLOTS
        self.epoch = [0] * SLOTS
        self.dropped = 0

    def update(self, issue=None, ret=None, command=None):
        """Apply the issue slot, return (slot, epoch) and command slot that meet at one update."""
        result = TrackerResult()

        # Judge the return first
        if ret is not None:
            slot, epoch = ret
            accept = self.pending[slot] and self.epoch[slot] == epoch
            if accept:
                self.pending[slot] = False
            else:
                self.dropped = min(self.dropped + 1, DROP_COUNT_MAX)
            result.verdict = Verdict(accept)

        # Advance for a save or restore
        if command is not None:
            self.pending[command] = False
            self.epoch[command] = (self.epoch[command] + 1) % EPOCHS

        # Give the issue the epoch after the command
        if issue is not None:
            self.pending[issue] = True
            result.epoch = self.epoch[issue]

        return result


def merge_line(old, data, strobe):
    for byte in range(64):
        if strobe >> byte & 1:
            mask = 0xFF << (8 * byte)
            old = (old & ~mask) | (data & mask)
    return old


def write_memory(memory, beats):
    """Apply write beats to a dict of line address to 512-bit line."""
    for beat in beats:
        memory[beat.line] = merge_line(memory.get(beat.line, 0), beat.data, beat.strobe)


def stack_byte_address(stack_base, index):
    return ((stack_base + index) & WORD_ADDR_MASK) << 2


def read_entry(memory, stack_base, index):
    address = stack_byte_address(stack_base, index)
    line = memory[address >> 6]
    return (line >> (8 * (address & 63))) & ENTRY_MASK


def write_entry(memory, stack_base, index, value):
    address = stack_byte_address(stack_base, index)
    offset = address & 63
    write_memory(memory, [WriteBeat(address >> 6, (value & ENTRY_MASK) << (8 * offset), 0xF << offset)])


def stack_lines(stack_base, first, count):
    """Line addresses that hold entries first to first + count - 1, rising."""
    lines = []
    for index in range(first, first + count):
        line = stack_byte_address(stack_base, index) >> 6
        if line not in lines:
            lines.append(line)
    return lines


@dataclass
class RayStateUnit:
    """Slots, counters and tracker of the unit, one transaction at a time."""

    ray_rows: list = field(default_factory=lambda: [0] * SLOTS)
    state_rows: list = field(default_factory=lambda: [0] * SLOTS)
    stack_rows: list = field(default_factory=lambda: [[0] * RING_SIZE for _ in range(SLOTS)])
    head: list = field(default_factory=lambda: [0] * SLOTS)
    count: list = field(default_factory=lambda: [0] * SLOTS)
    spill: list = field(default_factory=lambda: [0] * SLOTS)
    tracker: FetchTracker = field(default_factory=FetchTracker)
    saves: int = 0
    restores: int = 0

    def reset(self):
        """Core reset: counters, tracker and statistics clear, macros keep their rows."""
        self.head = [0] * SLOTS
        self.count = [0] * SLOTS
        self.spill = [0] * SLOTS
        self.tracker.reset()
        self.saves = 0
        self.restores = 0

    def depth(self, slot):
        return self.spill[slot] + self.count[slot]

    # Push/pop port

    def stack_op(self, slot, op, data=0):
        h = self.head[slot]
        c = self.count[slot]
        s = self.spill[slot]
        row = self.stack_rows[slot]

        if op == PUSH and c < RING_SIZE:
            row[(h + c) % RING_SIZE] = data & ENTRY_MASK
            self.count[slot] = c + 1
            return StackResponse(OK, 0, s)

        if op == PUSH and s < SPILL_MAX:
            evicted = row[h]
            row[h] = data & ENTRY_MASK
            self.head[slot] = (h + 1) % RING_SIZE
            self.spill[slot] = s + 1
            return StackResponse(EVICT, evicted, s)

        if op == PUSH:
            return StackResponse(ERROR, 0, SPILL_MAX)

        if op == POP and c > 0:
            self.count[slot] = c - 1
            return StackResponse(OK, row[(h + c - 1) % RING_SIZE], s)

        if op == POP and s > 0:
            self.spill[slot] = s - 1
            return StackResponse(EMPTY, 0, s - 1)

        if op == POP:
            return StackResponse(ERROR, 0, 0)

        if op == CLEAR:
            self.head[slot] = 0
            self.count[slot] = 0
            self.spill[slot] = 0
            return StackResponse(OK, 0, 0)

        return StackResponse(ERROR, 0, 0)

    # Word port

    def counters_into(self, slot, word, head):
        word = set_field(word, SPILL_FIELD, self.spill[slot])
        word = set_field(word, HEAD_FIELD, head)
        return set_field(word, COUNT_FIELD, self.count[slot])

    def word_read(self, slot, state):
        if state:
            return self.counters_into(slot, self.state_rows[slot], self.head[slot])
        return self.ray_rows[slot]

    def word_write(self, slot, state, value):
        if state:
            self.state_rows[slot] = value & WORD_MASK
        else:
            self.ray_rows[slot] = value & WORD_MASK

    # Save

    def save(self, slot, record_addr, stack_base):
        """Snapshot a slot: record line, then its ring entries in rising address order."""
        self.tracker.update(command=slot)

        h = self.head[slot]
        c = self.count[slot]
        s = self.spill[slot]
        state = self.counters_into(slot, self.state_rows[slot], 0)
        record = self.ray_rows[slot] | (state << 256)
        beats = [WriteBeat(record_addr & LINE_ADDR_MASK, record, ALL_STROBES)]

        # Rotate the ring oldest first onto entries s to s + c - 1
        by_line = {}
        for j in range(c):
            address = stack_byte_address(stack_base, s + j)
            line = address >> 6
            offset = address & 63
            data, strobe = by_line.get(line, (0, 0))
            value = self.stack_rows[slot][(h + j) % RING_SIZE]
            by_line[line] = (data | (value << (8 * offset)), strobe | (0xF << offset))
        for line in stack_lines(stack_base, s, c):
            data, strobe = by_line[line]
            beats.append(WriteBeat(line, data, strobe))

        self.saves += 1
        return SaveResult(beats, s + c)

    # Restore

    def restore_reads(self, record_addr, stack_base, depth):
        """Line addresses that a restore reads: the record line, then its stack lines."""
        if not 0 <= depth <= MAX_DEPTH:
            raise ValueError(f"restore depth {depth} is above {MAX_DEPTH}")
        c = min(depth, RING_SIZE)
        return [record_addr & LINE_ADDR_MASK] + stack_lines(stack_base, depth - c, c)

    def restore(self, slot, record_addr, stack_base, depth, memory):
        """Read a saved ray from a dict of line address to line and write its slot."""
        reads = self.restore_reads(record_addr, stack_base, depth)
        self.tracker.update(command=slot)

        record = memory[reads[0]]
        c = min(depth, RING_SIZE)
        s = depth - c
        row = [0] * RING_SIZE
        for j in range(c):
            row[j] = read_entry(memory, stack_base, s + j)

        # Write the three rows and the counters together
        self.ray_rows[slot] = record & WORD_MASK
        self.state_rows[slot] = (record >> 256) & WORD_MASK
        self.stack_rows[slot] = row
        self.head[slot] = 0
        self.count[slot] = c
        self.spill[slot] = s
        self.restores += 1
        return reads
