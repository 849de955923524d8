#!/usr/bin/env python3
# ============================================================================
# gen_cases.py   Test vector generator for the testbench
# ============================================================================

import argparse
import random
import struct
import sys
from pathlib import Path

from ixm_model import (CLOSE_CONFIG, CLOSE_FULL, CLOSE_IDLE, ENTRY_PATH_ROWS, GAP_RACE,
                       HELD_REGIONS, OP_FLUSH, OP_GAP, OP_HOLD, OP_ROW, OP_WATERMARK,
                       OP_WRITE, PASS_THROUGH_ROWS, REG_ID, REG_IDLE, REG_SLOT0,
                       REG_SLOT1, SEQ_MASK, TYPE_BINARY32, TYPE_BINARY64, TYPE_BYTES,
                       TYPE_SIGNED, TYPE_UNSIGNED, Engine, Slot, check_run, entries_per_kcycle_pass1_first, extract_key,
                       lag_limit_pass1_first, lag_table, make_header, run_entries,
                       serial_offset, stored_word)
from ixm_vectors import case_texts, write_payload

REPOSITORY = Path(__file__).resolve().parent.parent

# Each write or FLUSH keeps row_valid low for the bus transfer, the crossing
# and the 64-cycle wait of the bench. Counting it as 128 cycles keeps the idle
# margin check on the safe side.
WRITE_WINDOW = 128

# A hold of pri_* starts once every accepted row has left the pass-through
HOLD_WINDOW = 16


def slot_register(index):
    return REG_SLOT0 if index == 0 else REG_SLOT1


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class CaseBuilder:
    def __init__(self, fanin, seed, first_sequence):
        self.fanin = fanin
        self.random = random.Random(seed * 100 + fanin)
        self.records = []
        self.sequence = first_sequence & SEQ_MASK
        self.slots = [Slot(), Slot()]
        self.used_locators = set()

    # register writes

    def write(self, address, data):
        self.records.append((OP_WRITE, write_payload(address, data)))

    def set_slot(self, index, slot):
        self.write(slot_register(index), slot.word())
        self.slots[index] = slot

    def set_idle(self, cycles):
        self.write(REG_IDLE, cycles)

    def flush(self):
        self.records.append((OP_FLUSH, 0))

    def gap(self, cycles):
        self.records.append((OP_GAP, cycles))

    def hold(self, on):
        self.records.append((OP_HOLD, int(on)))

    def hold_watermark(self, on):
        self.records.append((OP_WATERMARK, int(on)))

    def race_gap(self, cycles):
        self.records.append((OP_GAP, GAP_RACE | cycles))

    # header fields

    def next_sequence(self, step=1):
        sequence = self.sequence
        self.sequence = (self.sequence + step) & SEQ_MASK
        return sequence

    def new_locator(self):
        while True:
            locator = self.random.getrandbits(32)
            if locator not in self.used_locators:
                self.used_locators.add(locator)
                return locator

    # beats

    def beat_data(self, sequence, locator, values, old_follows, is_old, ignored):
        data = bytearray(self.random.randbytes(32))
        header = make_header(sequence, locator, old_follows, is_old, ignored)
        data[0:8] = header.to_bytes(8, "little")
        for slot, value in zip(self.slots, values):
            if value is None or not slot.enable:
                continue
            if slot.offset < 8:
                raise ValueError("a column in the header cannot be placed")
            data[slot.offset:slot.offset + slot.length] = column_bytes(slot, value)
        return int.from_bytes(data, "little")

    def row(self, values, sequence=None, locator=None, old_follows=False, ignored=0):
        if sequence is None:
            sequence = self.next_sequence()
        if locator is None:
            locator = self.new_locator()
        row_data = self.beat_data(sequence, locator, values, old_follows, False, ignored)
        self.records.append((OP_ROW, row_data))
        return row_data

    def old(self, values, row_sequence, locator=None, ignored=0):
        if locator is None:
            locator = self.new_locator()
        sequence = (row_sequence - self.random.randint(1, 1000)) & SEQ_MASK
        row_data = self.beat_data(sequence, locator, values, False, True, ignored)
        self.records.append((OP_ROW, row_data))
        return row_data

    def model(self):
        return Engine(self.fanin).run_all(self.records)


def column_bytes(slot, value):
    if slot.column_type == TYPE_BYTES:
        if len(value) != slot.length:
            raise ValueError(f"byte string {value!r} for a slot of length {slot.length}")
        return bytes(value)
    return (value & ((1 << (8 * slot.length)) - 1)).to_bytes(slot.length, "little")


# ----------------------------------------------------------------------------
# Column values
# ----------------------------------------------------------------------------

def binary32(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def binary64(number):
    return struct.unpack("<Q", struct.pack("<d", number))[0]


FLOAT32_VALUES = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x00000001, 0x80000001,
    0x007FFFFF, 0x00800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7FC00000, 0xFFC00000,
    binary32(1.0), binary32(-1.0), binary32(2.5), binary32(-2.5), binary32(-0.375),
]

FLOAT64_VALUES = [
    0x0000000000000000, 0x8000000000000000, 0x7FF0000000000000, 0xFFF0000000000000,
    0x0000000000000001, 0x8000000000000001, 0x000FFFFFFFFFFFFF, 0x0010000000000000,
    0x7FEFFFFFFFFFFFFF, 0xFFEFFFFFFFFFFFFF, 0x7FF8000000000000, 0xFFF8000000000000,
    binary64(1.0), binary64(-1.0), binary64(1e-300), binary64(-1e300), binary64(-0.375),
]


def special_values(slot):
    bits = 8 * slot.length
    top = (1 << bits) - 1
    half = 1 << (bits - 1)
    if slot.column_type == TYPE_UNSIGNED:
        return [0, 1, 2, top, top - 1, half, half - 1]
    if slot.column_type == TYPE_SIGNED:
        return [0, 1, -1, -2, half - 1, -half, -half + 1]
    if slot.column_type == TYPE_BINARY32:
        return list(FLOAT32_VALUES)
    if slot.column_type == TYPE_BINARY64:
        return list(FLOAT64_VALUES)
    length = slot.length
    return [bytes(length), b"\xff" * length, b"a" * length, (b"ab" * 4)[:length],
            (b"ab\x00" * 3)[:length], (b"\x7f\x80" * 4)[:length]]


def random_value(generator, slot):
    bits = 8 * slot.length
    if slot.column_type == TYPE_BYTES:
        return generator.randbytes(slot.length)
    if slot.column_type == TYPE_SIGNED:
        return generator.getrandbits(bits) - (1 << (bits - 1))
    if slot.column_type == TYPE_BINARY32:
        return binary32(generator.uniform(-1e6, 1e6))
    if slot.column_type == TYPE_BINARY64:
        return binary64(generator.uniform(-1e12, 1e12))
    return generator.getrandbits(bits)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload(fanin):
    builder = CaseBuilder(fanin, seed=1, first_sequence=0xFFF000)
    generator = builder.random
    builder.set_slot(0, Slot(True, 1, 8, 3, TYPE_UNSIGNED))
    builder.set_slot(1, Slot(True, 2, 16, 2, TYPE_SIGNED))

    target = 6 * run_entries(fanin) + run_entries(fanin) // 3
    key = generator.getrandbits(40)
    recent = []
    entries = 0

    # blocks of eight rows with their sequences shuffled
    while entries < target:
        block_base = builder.sequence
        order = list(range(8))
        generator.shuffle(order)
        block_rows = []

        for place in order:
            sequence = (block_base + 3 * place + generator.randrange(3)) & SEQ_MASK
            key += generator.randrange(6)
            value = random_value(generator, builder.slots[1])
            locator = builder.new_locator()

            if generator.random() < 0.25:
                if recent and generator.random() < 0.5:
                    old_locator, old_key, old_value = generator.choice(recent)
                    if generator.random() < 0.5:
                        value = old_value
                else:
                    old_locator = builder.new_locator()
                    old_key = key if generator.random() < 0.5 else generator.randrange(key)
                    old_value = value
                    if generator.random() >= 0.5:
                        old_value = random_value(generator, builder.slots[1])
                builder.row((key, value), sequence, locator, old_follows=True)
                builder.old((old_key, old_value), sequence, old_locator)
                entries += 2 + (old_key != key) + (old_value != value)
            else:
                builder.row((key, value), sequence, locator)
                entries += 2

            block_rows.append((locator, key, value))

        builder.sequence = (block_base + 24) & SEQ_MASK
        recent = (recent + block_rows)[-64:]

    builder.flush()

    engine = builder.model()
    assert len(engine.runs) == 7
    assert all(run.reason == CLOSE_FULL for run in engine.runs[:6])
    assert engine.runs[6].reason == CLOSE_CONFIG
    return builder.records, engine


def case_orders(fanin):
    builder = CaseBuilder(fanin, seed=2, first_sequence=0x001000)
    generator = builder.random
    size = run_entries(fanin)
    key_slot = Slot(True, 3, 8, 3, TYPE_UNSIGNED)
    builder.set_slot(0, key_slot)

    # ascending
    key = generator.getrandbits(48)
    for _ in range(3 * size // 4 + 5):
        key += generator.randint(1, 1000)
        builder.row((key, None))
    builder.flush()

    # descending
    key = generator.getrandbits(48) | (1 << 60)
    for _ in range(3 * size // 4 + 6):
        key -= generator.randint(1, 1000)
        builder.row((key, None))
    builder.flush()

    # all equal, locators differ
    key = generator.getrandbits(64)
    for _ in range(size // 2 + 7):
        builder.row((key, None))
    builder.flush()

    # random keys in two indexes
    builder.set_slot(1, Slot(True, 4, 16, 3, TYPE_BYTES))
    for _ in range(size // 4 + 3):
        builder.row((generator.getrandbits(64), generator.randbytes(8)))
    builder.flush()
    builder.set_slot(1, Slot(False, 4, 16, 3, TYPE_BYTES))

    # one full run, ascending; the FLUSH then finds an empty run
    key = generator.getrandbits(48)
    for _ in range(size):
        key += generator.randint(1, 1000)
        builder.row((key, None))
    builder.flush()

    engine = builder.model()
    counts = [len(run.entries) for run in engine.runs]
    assert counts == [3 * size // 4 + 5, 3 * size // 4 + 6, size // 2 + 7, size // 2 + 6, size]
    assert [run.reason for run in engine.runs] == [CLOSE_CONFIG] * 4 + [CLOSE_FULL]
    return builder.records, engine


def case_old_versions(fanin):
    builder = CaseBuilder(fanin, seed=3, first_sequence=0xFFFF00)
    generator = builder.random
    number_slot = Slot(True, 5, 8, 2, TYPE_UNSIGNED)
    text_slot = Slot(True, 6, 16, 3, TYPE_BYTES)
    builder.set_slot(0, number_slot)
    builder.set_slot(1, text_slot)

    def values():
        return (generator.getrandbits(32), generator.randbytes(8))

    # changed and unchanged keys
    for _ in range(40):
        sequence = builder.next_sequence(2)
        new = values()
        if generator.random() < 0.5:
            builder.row(new, sequence, old_follows=True)
            old = values()
            choice = generator.randrange(4)
            old = (new[0] if choice & 1 else old[0], new[1] if choice & 2 else old[1])
            builder.old(old, sequence)
        else:
            builder.row(new, sequence)
    builder.flush()

    # insert at 0xFFFFFE deleted at 0x000003: the delete sorts first
    wrap_locator = builder.new_locator()
    wrap_values = values()
    builder.row(wrap_values, 0xFFFFFE, wrap_locator)
    builder.row(values(), 0xFFFFFF)
    builder.row(values(), 0x000000)
    builder.row((generator.getrandbits(32), wrap_values[1]), 0x000003, old_follows=True)
    builder.old(wrap_values, 0x000003, wrap_locator)
    builder.flush()

    # marker older than the base across the wrap: the insert sorts first
    base_locator = builder.new_locator()
    base_values = values()
    builder.row(base_values, 0x000002, base_locator)
    builder.row(values(), 0x000004)
    builder.row(values(), 0xFFFFFD, old_follows=True)
    builder.old(base_values, 0xFFFFFD, base_locator)
    builder.flush()

    # insert at 5 and its deletion at 9 in one run
    first_locator = builder.new_locator()
    first_values = values()
    builder.row(first_values, 5, first_locator)
    for sequence in (6, 7, 8):
        builder.row(values(), sequence)
    builder.row(values(), 9, old_follows=True)
    builder.old(first_values, 9, first_locator)
    builder.flush()

    # configuration write between a row and its old-version beat
    builder.sequence = 0x000100
    for _ in range(5):
        builder.row(values())
    sequence = builder.next_sequence()
    builder.row(values(), sequence, old_follows=True)
    moved_slot = Slot(True, 5, 20, 2, TYPE_UNSIGNED)
    builder.write(REG_SLOT0, moved_slot.word())
    straddled_old = builder.old(values(), sequence)
    builder.slots[0] = moved_slot
    for _ in range(5):
        builder.row(values())

    # FLUSH and a gap between a row and its old-version beat
    sequence = builder.next_sequence()
    builder.row(values(), sequence, old_follows=True)
    builder.flush()
    builder.gap(300)
    builder.old(values(), sequence)
    for _ in range(3):
        builder.row(values())
    builder.flush()

    engine = builder.model()
    runs = engine.runs
    assert [run.reason for run in runs] == [CLOSE_CONFIG] * 7
    assert engine.errors == 0

    wrap_entries = [(entry.index_id, entry.sequence, entry.delete) for entry in runs[1].entries
                    if entry.locator == wrap_locator]
    assert wrap_entries == [(5, 0x000003, True), (5, 0xFFFFFE, False), (6, 0xFFFFFE, False)]
    assert runs[1].base == 0xFFFFFE and runs[1].oldest == 0xFFFFFE and runs[1].newest == 0x000003

    base_entries = [(entry.index_id, entry.sequence, entry.delete) for entry in runs[2].entries
                    if entry.locator == base_locator]
    assert base_entries == [(5, 0x000002, False), (5, 0xFFFFFD, True),
                            (6, 0x000002, False), (6, 0xFFFFFD, True)]
    assert runs[2].oldest == 0xFFFFFD and runs[2].newest == 0x000004

    first_entries = [(entry.index_id, entry.sequence, entry.delete) for entry in runs[3].entries
                     if entry.locator == first_locator]
    assert first_entries == [(5, 9, True), (5, 5, False), (6, 9, True), (6, 5, False)]

    # both beats of the straddled row use the offset in force before the write
    straddled_marker = runs[4].arrival[-2]
    assert straddled_marker.delete and straddled_marker.index_id == 5
    assert straddled_marker.key == extract_key(number_slot, straddled_old)
    assert runs[5].arrival[-1].delete and len(runs[6].arrival) == 6
    return builder.records, engine


def case_types(fanin):
    builder = CaseBuilder(fanin, seed=4, first_sequence=0x400000)
    generator = builder.random
    configurations = [
        (Slot(True, 10, 8, 0, TYPE_UNSIGNED),  Slot(True, 11, 9, 0, TYPE_SIGNED)),
        (Slot(True, 12, 30, 1, TYPE_UNSIGNED), Slot(True, 13, 10, 1, TYPE_SIGNED)),
        (Slot(True, 14, 12, 2, TYPE_UNSIGNED), Slot(True, 15, 16, 2, TYPE_SIGNED)),
        (Slot(True, 16, 24, 3, TYPE_UNSIGNED), Slot(True, 17, 8, 3, TYPE_SIGNED)),
        (Slot(True, 18, 20, 2, TYPE_BINARY32), Slot(True, 19, 8, 3, TYPE_BINARY64)),
        (Slot(True, 20, 31, 0, TYPE_BYTES),    Slot(True, 21, 3, 1, TYPE_BYTES)),
        (Slot(True, 22, 28, 2, TYPE_BYTES),    Slot(True, 23, 16, 3, TYPE_BYTES)),
        (Slot(False, 0, 0, 0, TYPE_UNSIGNED),  Slot(True, 24, 24, 3, TYPE_BINARY64)),
        (Slot(True, 25, 0, 3, TYPE_UNSIGNED),  Slot(True, 26, 8, 2, TYPE_BINARY32)),
    ]
    rows_per_run = 30

    for slot0, slot1 in configurations:
        builder.set_slot(0, slot0)
        builder.set_slot(1, slot1)
        pools = [special_values(slot) if slot.enable and slot.offset >= 8 else [None]
                 for slot in (slot0, slot1)]

        def pick(index, position):
            slot = builder.slots[index]
            if pools[index] == [None]:
                return None
            if position < len(pools[index]):
                return pools[index][position]
            if generator.random() < 0.5:
                return generator.choice(pools[index])
            return random_value(generator, slot)

        for position in range(rows_per_run):
            new = (pick(0, position), pick(1, position))
            if generator.random() < 0.3:
                sequence = builder.next_sequence()
                builder.row(new, sequence, old_follows=True)
                old = tuple(value if generator.random() < 0.3 else pick(index, rows_per_run)
                            for index, value in enumerate(new))
                builder.old(old, sequence)
            else:
                builder.row(new)
    builder.flush()

    engine = builder.model()
    assert len(engine.runs) == len(configurations)
    assert all(len(run.entries) >= rows_per_run for run in engine.runs)
    assert [run.reason for run in engine.runs] == [CLOSE_CONFIG] * len(configurations)
    return builder.records, engine


def case_close(fanin):
    builder = CaseBuilder(fanin, seed=5, first_sequence=0x123400)
    generator = builder.random
    size = run_entries(fanin)
    key_slot = Slot(True, 30, 8, 3, TYPE_UNSIGNED)
    value_slot = Slot(True, 31, 16, 2, TYPE_SIGNED)

    def key():
        return generator.getrandbits(64)

    # FLUSH with 1, 3 and 4F^2-1 entries; the first FLUSH finds nothing
    builder.flush()
    builder.set_slot(0, key_slot)
    for count in (1, 3, size - 1):
        for _ in range(count):
            builder.row((key(), None))
        builder.flush()

    # a full close inside a row: its second entry starts the next run
    builder.set_slot(1, value_slot)
    sequence = builder.next_sequence()
    value = random_value(generator, value_slot)
    builder.row((key(), value), sequence, old_follows=True)
    builder.old((key(), value), sequence)
    for _ in range((size - 4) // 2 + 1 + 5):
        builder.row((key(), random_value(generator, value_slot)))
    builder.flush()
    builder.set_slot(1, Slot(False, 31, 16, 2, TYPE_SIGNED))

    # idle close: gaps below IDLE/2 keep the run open, gaps above 2*IDLE + 100 close it
    idle = 400
    short_gap = idle // 2 - 1
    long_gap = 2 * idle + 100 + 100
    builder.set_idle(idle)
    for count in (5, 17, 2):
        for _ in range(count):
            builder.row((key(), None))
            builder.gap(generator.randint(0, short_gap))
        builder.gap(long_gap)

    # a SLOT write and an idle close that both wait behind the rows held in
    # the skid buffer close the run once, with both flags, and the held rows
    # keep the old configuration
    builder.hold(True)
    for _ in range(PASS_THROUGH_ROWS + 2):
        builder.row((key(), None))
    builder.set_slot(1, value_slot)
    builder.gap(long_gap)
    builder.hold(False)
    for _ in range(4):
        builder.row((key(), random_value(generator, value_slot)))
    builder.gap(long_gap)
    builder.set_slot(1, Slot(False, 31, 16, 2, TYPE_SIGNED))

    # a row waiting for its old-version beat stops the idle counter
    sequence = builder.next_sequence()
    builder.row((key(), None), sequence, old_follows=True)
    builder.gap(long_gap)
    builder.old((key(), None), sequence)
    for _ in range(3):
        builder.row((key(), None))
    builder.gap(long_gap)

    # IDLE = 0 turns the idle close off
    builder.set_idle(0)
    for _ in range(4):
        builder.row((key(), None))
    builder.gap(long_gap)
    for _ in range(4):
        builder.row((key(), None))
    builder.flush()

    engine = builder.model()
    counts = [len(run.entries) for run in engine.runs]
    reasons = [run.reason for run in engine.runs]
    assert counts == [1, 3, size - 1, size, 11, 5, 17, 2, PASS_THROUGH_ROWS + 2, 8, 5, 8], counts
    assert reasons == ([CLOSE_CONFIG] * 3 + [CLOSE_FULL, CLOSE_CONFIG] + [CLOSE_IDLE] * 3
                       + [CLOSE_CONFIG | CLOSE_IDLE] + [CLOSE_IDLE] * 2 + [CLOSE_CONFIG]), reasons
    assert all(entry.index_id == 30 for entry in engine.runs[8].arrival)
    split = engine.runs[4].arrival[0]
    assert engine.runs[3].arrival[-1].sequence == split.sequence and split.index_id == 31
    return builder.records, engine


def case_short_runs(fanin):
    builder = CaseBuilder(fanin, seed=6, first_sequence=0x7FFF00)
    generator = builder.random
    builder.set_slot(0, Slot(True, 50, 8, 2, TYPE_UNSIGNED))
    builder.set_slot(1, Slot(True, 51, 12, 2, TYPE_BYTES))
    run_count = 40

    for _ in range(run_count):
        for _ in range(generator.randint(1, 8)):
            new = (generator.getrandbits(32), generator.randbytes(4))
            if generator.random() < 0.2:
                sequence = builder.next_sequence()
                builder.row(new, sequence, old_follows=True)
                builder.old((generator.getrandbits(32), new[1]), sequence)
            else:
                builder.row(new)
        builder.flush()

    engine = builder.model()
    assert len(engine.runs) == run_count
    return builder.records, engine


def case_errors(fanin):
    builder = CaseBuilder(fanin, seed=7, first_sequence=0x2A0000)
    generator = builder.random
    number_slot = Slot(True, 40, 8, 2, TYPE_UNSIGNED)
    small_slot = Slot(True, 41, 12, 1, TYPE_SIGNED)
    builder.set_slot(0, number_slot)
    builder.set_slot(1, small_slot)

    def values():
        return (generator.getrandbits(32), generator.getrandbits(16) - 0x8000)

    def rows(count):
        for _ in range(count):
            builder.row(values(), ignored=generator.getrandbits(6))

    # unpaired old-version beats
    builder.old(values(), builder.sequence)
    rows(3)
    builder.old(values(), builder.sequence)
    sequence = builder.next_sequence()
    builder.row(values(), sequence, old_follows=True)
    builder.old(values(), sequence)
    builder.old(values(), sequence)

    # flagged rows followed by a row
    builder.row(values(), old_follows=True)
    rows(1)
    builder.row(values(), old_follows=True)
    sequence = builder.next_sequence()
    builder.row(values(), sequence, old_follows=True)
    builder.old(values(), sequence)

    # rejected SLOT writes and ignored writes, rows between them
    rejected = [
        (REG_SLOT0, Slot(True, 40, 30, 2, TYPE_UNSIGNED)),
        (REG_SLOT0, Slot(True, 40, 28, 3, TYPE_BYTES)),
        (REG_SLOT1, Slot(True, 41, 8, 3, TYPE_BINARY32)),
        (REG_SLOT1, Slot(True, 41, 8, 2, TYPE_BINARY64)),
        (REG_SLOT0, Slot(True, 40, 8, 2, 5)),
        (REG_SLOT0, Slot(True, 40, 8, 2, 6)),
        (REG_SLOT1, Slot(True, 41, 12, 1, 7)),
        (REG_SLOT1, Slot(True, 40, 12, 1, TYPE_SIGNED)),
        (REG_SLOT0, Slot(False, 40, 31, 3, 7)),
    ]
    for address, slot in rejected:
        builder.write(address, slot.word())
        rows(2)
    builder.write(REG_ID, 0x12345678)
    rows(2)
    builder.write(0x100, 0xFFFFFFFF)
    rows(2)

    # index ID checks against the other slot only while it is enabled
    builder.set_slot(1, Slot(False, 41, 12, 1, TYPE_SIGNED))
    builder.set_slot(0, Slot(True, 41, 8, 2, TYPE_UNSIGNED))
    builder.write(REG_SLOT1, Slot(True, 41, 12, 1, TYPE_SIGNED).word())
    builder.set_slot(1, Slot(True, 42, 12, 1, TYPE_SIGNED))
    rows(4)

    # configuration write after a flagged row that no old-version beat follows
    builder.row(values(), old_follows=True)
    builder.set_slot(0, Slot(True, 41, 16, 2, TYPE_UNSIGNED))
    rows(4)
    builder.flush()

    engine = builder.model()
    expected = (["OKAY"] * 2 + ["ERROR"] * len(rejected) + ["OKAY"] * 4 + ["ERROR"]
                + ["OKAY"] * 3)
    assert engine.responses == expected, engine.responses
    assert engine.errors == 6, engine.errors
    first_rows = 3 + 1 + 2 + 2 + 2 * len(rejected) + 4
    assert len(engine.runs) == 3
    assert sum(not entry.delete for entry in engine.runs[0].arrival) == 2 * first_rows
    assert engine.runs[1].arrival[-1].index_id == 42 and not engine.runs[1].arrival[-1].delete
    return builder.records, engine


def case_reset_traffic(fanin):
    builder = CaseBuilder(fanin, seed=8, first_sequence=0x010000)
    generator = builder.random
    builder.set_slot(0, Slot(True, 60, 8, 3, TYPE_UNSIGNED))
    builder.set_slot(1, Slot(True, 61, 16, 3, TYPE_BINARY64))

    for _ in range(240):
        new = (generator.getrandbits(64), random_value(generator, builder.slots[1]))
        if generator.random() < 0.25:
            sequence = builder.next_sequence()
            builder.row(new, sequence, old_follows=True)
            builder.old((new[0], random_value(generator, builder.slots[1])), sequence)
        else:
            builder.row(new)
    builder.flush()

    engine = builder.model()
    assert engine.runs[-1].reason == CLOSE_CONFIG
    return builder.records, engine


# Configuration word and idle close in one cycle: the race gap ends this many
# cycles before the idle threshold, and each pair of steps moves the write one
# cycle later. The write starts on an hclk edge, so every other cycle, and the
# second step of a pair moves the last row by one cycle to reach the others.
# The word reaches the row input about 10 cycles after the gap.
RACE_IDLE  = 100
RACE_LEAD  = 21
RACE_STEPS = 16


def case_joins(fanin):
    builder = CaseBuilder(fanin, seed=9, first_sequence=0x5A0000)
    generator = builder.random
    size = run_entries(fanin)
    key_slot = Slot(True, 70, 8, 3, TYPE_UNSIGNED)
    moved_slot = Slot(True, 70, 12, 3, TYPE_UNSIGNED)
    value_slot = Slot(True, 71, 16, 2, TYPE_SIGNED)
    idle = 400
    long_gap = 2 * idle + 200

    def values():
        return (generator.getrandbits(64), random_value(generator, value_slot))

    def flagged(same_key=False):
        sequence = builder.next_sequence()
        new = values()
        builder.row(new, sequence, old_follows=True)
        old = values()
        builder.old((new[0] if same_key else old[0], old[1]), sequence)

    builder.set_slot(0, key_slot)
    builder.set_slot(1, value_slot)
    builder.set_idle(idle)

    # Hold with old-version beats: two pairs pass while the pass-through
    # fills, and a third pair waits in the skid buffer with a SLOT write and
    # an idle close
    builder.hold(True)
    flagged()
    builder.row(values())
    flagged(same_key=True)
    for _ in range(PASS_THROUGH_ROWS - 3):
        builder.row(values())
    flagged()
    builder.set_slot(0, moved_slot)
    builder.gap(long_gap)
    builder.hold(False)
    for _ in range(3):
        builder.row(values())
    builder.gap(long_gap)

    # Hold with a flagged row last in the skid buffer: the idle counter runs
    # until the row is taken, and the old-version beat that follows the
    # release joins the closing run
    builder.hold(True)
    for _ in range(PASS_THROUGH_ROWS + 1):
        builder.row(values())
    sequence = builder.next_sequence()
    builder.row(values(), sequence, old_follows=True)
    builder.set_slot(0, key_slot)
    builder.gap(long_gap)
    builder.hold(False)
    builder.old(values(), sequence)
    for _ in range(3):
        builder.row(values())
    builder.gap(long_gap)

    # Entry path full: with the watermark held, three full runs take every
    # region and one-entry rows fill the entry path behind the fill. A SLOT
    # write and an idle close then wait together for a credit.
    builder.set_slot(1, Slot(False, 71, 16, 2, TYPE_SIGNED))
    builder.hold_watermark(True)
    for _ in range(HELD_REGIONS * size + ENTRY_PATH_ROWS):
        builder.row((generator.getrandbits(64), None))
    builder.set_slot(0, moved_slot)
    builder.gap(long_gap)
    builder.hold_watermark(False)
    for _ in range(3):
        builder.row((generator.getrandbits(64), None))
    builder.gap(long_gap)

    # Configuration word and idle close in one cycle, or within a few
    # cycles of each other
    builder.set_idle(RACE_IDLE)
    for step in range(2 * RACE_STEPS):
        builder.row(values()[:1] + (None,))
        if step % 2:
            builder.gap(1)
        builder.row(values()[:1] + (None,))
        builder.race_gap(RACE_IDLE - RACE_LEAD + step // 2)
        builder.set_slot(0, key_slot if step % 2 else moved_slot)
        builder.gap(2 * RACE_IDLE + 200)
    builder.set_idle(0)
    builder.row(values()[:1] + (None,))
    builder.flush()

    engine = builder.model()
    runs = engine.runs
    reasons = [run.reason for run in runs]
    both = CLOSE_CONFIG | CLOSE_IDLE
    assert reasons[:4] == [both, CLOSE_IDLE, both, CLOSE_IDLE], reasons
    assert reasons[4:8] == [CLOSE_FULL] * HELD_REGIONS + [both], reasons
    assert len(runs[7].entries) == ENTRY_PATH_ROWS and reasons[8] == CLOSE_IDLE
    assert [run.raced for run in runs].count(True) == 2 * RACE_STEPS
    assert reasons[-1] == CLOSE_CONFIG and len(runs) == 9 + 2 * RACE_STEPS + 1
    assert sum(entry.delete for entry in runs[0].arrival) == 5
    assert runs[2].arrival[-1].delete and len(runs[2].arrival) == 2 * (PASS_THROUGH_ROWS + 2) + 2
    assert all(entry.index_id == 70 for entry in runs[7].arrival)
    return builder.records, engine


CASES = {
    "workload":      case_workload,
    "orders":        case_orders,
    "old_versions":  case_old_versions,
    "types":         case_types,
    "close":         case_close,
    "short_runs":    case_short_runs,
    "errors":        case_errors,
    "reset_traffic": case_reset_traffic,
    "joins":         case_joins,
}

# ----------------------------------------------------------------------------
# Checks on every case
# ----------------------------------------------------------------------------

def check_runs(engine):
    for run in engine.runs:
        problems = check_run(run.entries, run.filter_beats(), run.descriptor().word(), engine.fanin)
        if problems:
            raise AssertionError(f"run {run.number}: " + "; ".join(problems[:5]))

        # the stored form gives the same order under an unsigned compare
        stored = sorted(run.arrival, key=lambda entry: stored_word(entry, run.base) >> 1)
        if stored != run.entries:
            raise AssertionError(f"run {run.number}: stored-form order differs")

        offsets = [serial_offset(entry.sequence, run.base) for entry in run.arrival]
        if max(abs(offset) for offset in offsets) >= 1 << 22:
            raise AssertionError(f"run {run.number}: sequences spread too far from the base")


def check_idle_margins(records, fanin):
    engine = Engine(fanin)
    elapsed = 0
    racing = False
    for number, (op, payload) in enumerate(records):
        if op == OP_ROW:
            elapsed = 0
        elif op == OP_GAP:
            elapsed += payload & 0xFFFFFFFF
            racing = racing or bool(payload & GAP_RACE)
        elif op in (OP_HOLD, OP_WATERMARK):
            elapsed += HOLD_WINDOW
        else:
            elapsed += WRITE_WINDOW
        engine.apply(op, payload)

        # the race gap and its write meet the threshold on purpose
        if racing:
            racing = op != OP_WRITE
            continue
        if op == OP_ROW or engine.waiting_row is not None or not engine.idle:
            continue
        if not engine.open_entries:
            continue
        if engine.idle // 2 <= elapsed <= 2 * engine.idle + 100:
            raise AssertionError(f"record {number}: {elapsed} idle cycles is too close "
                                 f"to IDLE {engine.idle}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def build_case(name, fanin):
    records, engine = CASES[name](fanin)
    check_runs(engine)
    check_idle_margins(records, fanin)
    texts = case_texts(records, engine.primary, engine.index_beats())
    return records, engine, texts


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors.")
    parser.add_argument("--fanin", type=int, nargs="+", default=[16])
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--case", nargs="+", choices=sorted(CASES), default=list(CASES))
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    arguments = parser.parse_args()

    differences = 0
    for fanin in arguments.fanin:
        for name in arguments.case:
            records, engine, texts = build_case(name, fanin)
            folder = arguments.out / f"{name}_f{fanin:02d}"
            lines = {file_name: text.count("\n") - 1 for file_name, text in texts.items()}
            status = ""

            if arguments.check:
                stale = [file_name for file_name, text in texts.items()
                         if not (folder / file_name).is_file()
                         or (folder / file_name).read_text() != text]
                differences += len(stale)
                status = "  differs: " + " ".join(stale) if stale else "  same"
            else:
                folder.mkdir(parents=True, exist_ok=True)
                for file_name, text in texts.items():
                    (folder / file_name).write_text(text)

            print(f"{folder.name:<18} stim {lines['stim.hex']:>5}  pri {lines['pri.hex']:>5}  "
                  f"idx {lines['idx.hex']:>5}  runs {len(engine.runs):>3}  "
                  f"entries {engine.entry_count():>5}  errors {engine.errors}{status}")

    print()
    print("Largest watermark lag (cycles from a run's close to its coverage) at")
    print("two entries every five cycles, by the order in which a free region is")
    print("given out while an older merged run waits:")
    print(lag_table())
    for fanin in arguments.fanin:
        lag = 2 * lag_limit_pass1_first(fanin)
        print(f"F = {fanin}, pass 1 first, lag {lag}: "
              f"{entries_per_kcycle_pass1_first(fanin, lag):.0f} entries per 1,000 cycles")

    if differences:
        print(f"{differences} files differ from the generator")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
