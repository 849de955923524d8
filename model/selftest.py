#!/usr/bin/env python3
# ============================================================================
# selftest.py   Hand-worked checks of the reference model
# ============================================================================

import re
import sys

from ixm_model import (CLOSE_CONFIG, CLOSE_FULL, CLOSE_IDLE, ENT_DELETE, ENT_ID_LSB,
                       ENT_KEY_LSB, ENT_LOC_LSB, ENT_SEQ_LSB, HASH_MASKS, OP_FLUSH, OP_GAP,
                       OP_HOLD, OP_ROW, OP_WRITE, PACKAGE_PATH, REG_IDLE, REG_SLOT0, REG_SLOT1,
                       TYPE_BINARY32, TYPE_BINARY64, TYPE_BYTES, TYPE_SIGNED, TYPE_UNSIGNED,
                       Descriptor, Engine, Entry, Run, Slot, check_run, covered, encode_key,
                       filter_blocks, filter_position, make_header, restored_sequence,
                       lag_limit_fill_first, lag_limit_pass1_first, run_entries,
                       stored_sequence)
from ixm_vectors import parse_hex, write_payload

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def beat(sequence, locator, columns=b"", old_follows=False, is_old=False):
    data = bytearray(32)
    data[0:8] = make_header(sequence, locator, old_follows, is_old).to_bytes(8, "little")
    data[8:8 + len(columns)] = columns
    return int.from_bytes(data, "little")


def slot_write(index, slot):
    return (OP_WRITE, write_payload(REG_SLOT0 if index == 0 else REG_SLOT1, slot.word()))


# ----------------------------------------------------------------------------
# Sizes and package
# ----------------------------------------------------------------------------

@check
def sizes():
    assert run_entries(16) == 1024 and run_entries(8) == 256
    assert [filter_blocks(fanin) for fanin in (8, 9, 11, 12, 13, 16)] == [32, 64, 64, 128, 128, 128]
    assert lag_limit_fill_first(16) == 2 * 2560 - 2 * 1065
    assert lag_limit_pass1_first(16) == 2560 - 1065
    assert lag_limit_pass1_first(8) == 640 - 280


@check
def package_agrees():
    text = PACKAGE_PATH.read_text()
    for name, value in (("ENT_ID_LSB", ENT_ID_LSB), ("ENT_KEY_LSB", ENT_KEY_LSB),
                        ("ENT_LOC_LSB", ENT_LOC_LSB), ("ENT_SEQ_LSB", ENT_SEQ_LSB),
                        ("ENT_DELETE", ENT_DELETE)):
        match = re.search(rf"\b{name}\s*=\s*(\d+)\s*;", text)
        assert match and int(match.group(1)) == value, name
    assert len(HASH_MASKS) == 22
    assert HASH_MASKS[0] == 0x7237DCE417C8EBB485 and HASH_MASKS[21] == 0x79703674A4348CE00C


# ----------------------------------------------------------------------------
# Key encoding
# ----------------------------------------------------------------------------

@check
def integer_keys():
    assert encode_key(Slot(True, 1, 8, 0, TYPE_UNSIGNED), b"\x80") == 0x8000000000000000
    assert encode_key(Slot(True, 1, 8, 1, TYPE_UNSIGNED), b"\x34\x12") == 0x1234000000000000
    assert encode_key(Slot(True, 1, 8, 1, TYPE_SIGNED), b"\xff\xff") == 0x7FFF000000000000
    assert encode_key(Slot(True, 1, 8, 1, TYPE_SIGNED), b"\x00\x80") == 0
    assert encode_key(Slot(True, 1, 8, 0, TYPE_SIGNED), b"\x00") == 0x8000000000000000


@check
def float_keys():
    f32 = Slot(True, 1, 8, 2, TYPE_BINARY32)
    assert encode_key(f32, (0x80000000).to_bytes(4, "little")) == 0x7FFFFFFF00000000
    assert encode_key(f32, (0x00000000).to_bytes(4, "little")) == 0x8000000000000000
    assert encode_key(f32, (0x3F800000).to_bytes(4, "little")) == 0xBF80000000000000
    assert encode_key(f32, (0xFF800000).to_bytes(4, "little")) == 0x007FFFFF00000000

    f64 = Slot(True, 1, 8, 3, TYPE_BINARY64)
    assert encode_key(f64, (0xBFF0000000000000).to_bytes(8, "little")) == 0x400FFFFFFFFFFFFF
    assert encode_key(f64, (0x7FF0000000000000).to_bytes(8, "little")) == 0xFFF0000000000000

    # -inf, -1, -0, +0, 1, +inf
    ordered = [0xFF800000, 0xBF800000, 0x80000000, 0x00000000, 0x3F800000, 0x7F800000]
    keys = [encode_key(f32, value.to_bytes(4, "little")) for value in ordered]
    assert keys == sorted(keys) and len(set(keys)) == len(keys)


@check
def byte_string_key():
    assert encode_key(Slot(True, 1, 8, 2, TYPE_BYTES), b"ABCD") == 0x4142434400000000


# ----------------------------------------------------------------------------
# Entries, order and filter
# ----------------------------------------------------------------------------

@check
def delete_marker_fields():
    slot = Slot(True, 5, 8, 2, TYPE_UNSIGNED)
    row = beat(9, 0x22, b"\x02\x00\x00\x00", old_follows=True)
    old = beat(0x000123, 0x11, b"\x01\x00\x00\x00", is_old=True)
    engine = Engine(16).run_all([slot_write(0, slot), (OP_ROW, row), (OP_ROW, old),
                                 (OP_FLUSH, 0)])
    words = [entry.word() for entry in engine.runs[0].arrival]
    assert words == [0x0A000000040000000000000044000012, 0x0A000000020000000000000022000013]


@check
def newer_first_across_wrap():
    insert = Entry(5, 0x0100000000000000, 0x11, 0xFFFFFE, False)
    delete = Entry(5, 0x0100000000000000, 0x11, 0x000003, True)
    run = Run(0, 16, CLOSE_CONFIG, [insert, delete])
    assert run.entries == [delete, insert]
    assert run.oldest == 0xFFFFFE and run.newest == 0x000003

    # a plain unsigned compare of sequences gives the wrong order
    assert sorted([insert, delete], key=lambda entry: -entry.sequence) == [insert, delete]

    assert stored_sequence(0xFFFFFE, 0xFFFFFE) == 0x7FFFFF
    assert stored_sequence(0x000003, 0xFFFFFE) == 0x7FFFFA
    assert restored_sequence(0x7FFFFA, 0xFFFFFE) == 0x000003
    assert covered(0x000001, 0xFFFFFF) and not covered(0xFFFFFE, 0xFFFFFF)


@check
def filter_bits():
    # x = {id 0, key 1}: hash bit j is bit 0 of HASH_MASK[j]
    assert filter_position(0, 1, 128) == (29, (3, 30, 43))
    run = Run(0, 16, CLOSE_CONFIG, [Entry(0, 1, 7, 100, False)])
    beats = run.filter_beats()
    assert len(beats) == 64
    assert beats[14] == ((1 << 3) | (1 << 30) | (1 << 43)) << 64
    assert all(word == 0 for k, word in enumerate(beats) if k != 14)


@check
def descriptor_layout():
    descriptor = Descriptor(3, 3, 128, 0xFFFFFE, 0x000003, 16, CLOSE_CONFIG)
    assert descriptor.word() == 0x000300701FFFFFC00000700000000002
    assert Descriptor.from_word(descriptor.word()) == descriptor


@check
def published_examples():
    unsigned = Slot(True, 5, 8, 2, TYPE_UNSIGNED)
    signed = Slot(True, 5, 8, 1, TYPE_SIGNED)
    single = Slot(True, 5, 8, 2, TYPE_BINARY32)
    text = Slot(True, 5, 8, 2, TYPE_BYTES)
    assert encode_key(unsigned, bytes.fromhex("10325476")) == 0x7654321000000000
    assert encode_key(signed, bytes.fromhex("feff")) == 0x7FFE000000000000
    assert encode_key(signed, bytes.fromhex("0100")) == 0x8001000000000000
    assert encode_key(single, (0xBFC00000).to_bytes(4, "little")) == 0x403FFFFF00000000
    assert encode_key(single, (0x3FC00000).to_bytes(4, "little")) == 0xBFC0000000000000
    assert encode_key(text, b"cat\x00") == 0x6361740000000000

    assert filter_position(5, 0x7654321000000000, 128) == (25, (9, 32, 45))

    stored = [stored_sequence(sequence, 0xFFFFF0) for sequence in (0xFFFFF0, 0xFFFFF8, 0x000004)]
    assert stored == [0x7FFFFF, 0x7FFFF7, 0x7FFFEB]
    assert covered(0x000004, 0x000004) and covered(0x800003, 0x000004)
    assert not covered(0x000003, 0x000004) and not covered(0x800004, 0x000004)


# ----------------------------------------------------------------------------
# Engine rules
# ----------------------------------------------------------------------------

@check
def pairing_errors():
    slot = Slot(True, 5, 8, 2, TYPE_UNSIGNED)
    records = [slot_write(0, slot),
               (OP_ROW, beat(1, 0xA, b"\x01", is_old=True)),
               (OP_ROW, beat(2, 0xB, b"\x02", old_follows=True)),
               (OP_ROW, beat(3, 0xC, b"\x03")),
               (OP_FLUSH, 0)]
    engine = Engine(16).run_all(records)
    assert engine.errors == 2
    assert len(engine.primary) == 2
    inserts = [(entry.locator, entry.delete) for entry in engine.runs[0].arrival]
    assert inserts == [(0xB, False), (0xC, False)]


@check
def full_close_inside_a_row():
    records = [slot_write(0, Slot(True, 1, 8, 2, TYPE_UNSIGNED)),
               slot_write(1, Slot(True, 2, 12, 2, TYPE_UNSIGNED)),
               (OP_ROW, beat(0, 1, b"\x01\x00\x00\x00\x01\x00\x00\x00", old_follows=True)),
               (OP_ROW, beat(0, 2, b"\x02\x00\x00\x00\x01\x00\x00\x00", is_old=True))]
    for position in range(1, 127):
        columns = bytes([position, 0, 0, 0, position])
        records.append((OP_ROW, beat(position, 100 + position, columns)))
    records.append((OP_ROW, beat(500, 99, b"\x07")))
    records.append((OP_FLUSH, 0))
    engine = Engine(8).run_all(records)
    assert [len(run.entries) for run in engine.runs] == [256, 1]
    assert [run.reason for run in engine.runs] == [CLOSE_FULL, CLOSE_CONFIG]
    assert engine.runs[1].base == 500 and engine.runs[1].arrival[0].index_id == 2


@check
def rejected_write_changes_nothing():
    slot = Slot(True, 5, 8, 2, TYPE_UNSIGNED)
    engine = Engine(16)
    for record in [slot_write(0, slot), (OP_ROW, beat(1, 1, b"\x01")),
                   slot_write(1, Slot(True, 5, 12, 2, TYPE_UNSIGNED)),
                   slot_write(1, Slot(True, 6, 30, 2, TYPE_UNSIGNED))]:
        engine.apply(*record)
    engine.apply(OP_WRITE, write_payload(REG_SLOT1 + 2, Slot(True, 6, 8, 0, TYPE_UNSIGNED).word()))
    assert engine.responses == ["OKAY", "ERROR", "ERROR", "ERROR"]
    assert engine.slot_registers[1] == Slot() and engine.slots[1] == Slot()
    assert not engine.runs and len(engine.open_entries) == 1


@check
def configuration_waits_for_the_old_beat():
    before = Slot(True, 5, 8, 2, TYPE_UNSIGNED)
    after = Slot(True, 5, 12, 2, TYPE_UNSIGNED)
    columns = b"\x01\x00\x00\x00\x09\x00\x00\x00"
    engine = Engine(16).run_all([slot_write(0, before),
                                 (OP_ROW, beat(1, 1, columns, old_follows=True)),
                                 slot_write(0, after),
                                 (OP_ROW, beat(0, 2, b"\x02\x00\x00\x00\x09", is_old=True)),
                                 (OP_ROW, beat(2, 3, columns)),
                                 (OP_FLUSH, 0)])
    first, second = engine.runs
    assert [entry.key >> 32 for entry in first.arrival] == [1, 2]
    assert [entry.key >> 32 for entry in second.arrival] == [9]


@check
def idle_close():
    engine = Engine(16)
    for record in [slot_write(0, Slot(True, 5, 8, 2, TYPE_UNSIGNED)),
                   (OP_WRITE, write_payload(REG_IDLE, 10)),
                   (OP_ROW, beat(1, 1, b"\x01")), (OP_GAP, 9),
                   (OP_ROW, beat(2, 2, b"\x02", old_follows=True)), (OP_GAP, 50)]:
        engine.apply(*record)
    assert not engine.runs
    for record in [(OP_ROW, beat(0, 3, b"\x01", is_old=True)), (OP_GAP, 4), (OP_GAP, 6)]:
        engine.apply(*record)
    assert [(run.reason, len(run.entries)) for run in engine.runs] == [(CLOSE_IDLE, 3)]


@check
def held_closes_join():
    def held(rows, flush_first):
        records = [slot_write(0, Slot(True, 5, 8, 2, TYPE_UNSIGNED)),
                   (OP_WRITE, write_payload(REG_IDLE, 10)), (OP_HOLD, 1)]
        records += [(OP_ROW, beat(position, position, bytes([position]))) for position in range(rows)]
        closes = [(OP_FLUSH, 0), (OP_GAP, 20)]
        records += closes if flush_first else closes[::-1]
        records += [(OP_HOLD, 0), (OP_ROW, beat(99, 99, b"\x09")), (OP_FLUSH, 0)]
        return Engine(16).run_all(records)

    # two rows wait in the skid buffer, so both closes meet in either order
    for flush_first in (True, False):
        engine = held(8, flush_first)
        assert [run.reason for run in engine.runs] == [CLOSE_CONFIG | CLOSE_IDLE, CLOSE_CONFIG]
        assert [len(run.entries) for run in engine.runs] == [8, 1]

    # six rows fit in the pass-through, so the earlier close goes alone
    engine = held(6, True)
    assert [run.reason for run in engine.runs] == [CLOSE_CONFIG, CLOSE_CONFIG]
    engine = held(6, False)
    assert [run.reason for run in engine.runs] == [CLOSE_IDLE, CLOSE_CONFIG]

    try:
        held(9, True)
    except ValueError:
        return
    raise AssertionError("accepted a ninth beat under a hold")


@check
def held_old_beats():
    slot = Slot(True, 5, 8, 2, TYPE_UNSIGNED)
    moved = Slot(True, 5, 9, 2, TYPE_UNSIGNED)

    def pair(sequence):
        return [(OP_ROW, beat(sequence, sequence, bytes([sequence, 1]), old_follows=True)),
                (OP_ROW, beat(0, 100 + sequence, bytes([sequence + 50, 2]), is_old=True))]

    # old-version beats take no pass-through place, so a third pair still
    # fits in the skid buffer, and the closes wait for it
    records = [slot_write(0, slot), (OP_WRITE, write_payload(REG_IDLE, 10)), (OP_HOLD, 1)]
    records += pair(1) + [(OP_ROW, beat(2, 2, b"\x02"))] + pair(3)
    records += [(OP_ROW, beat(n, n, bytes([n]))) for n in range(4, 7)] + pair(7)
    extra = [(OP_ROW, beat(8, 8, b"\x08"))]
    tail = [slot_write(0, moved), (OP_GAP, 20), (OP_HOLD, 0), (OP_ROW, beat(9, 9, b"\x09\x03")),
            (OP_FLUSH, 0)]
    engine = Engine(16).run_all(records + tail)
    assert [run.reason for run in engine.runs] == [CLOSE_CONFIG | CLOSE_IDLE, CLOSE_CONFIG]
    assert sum(entry.delete for entry in engine.runs[0].arrival) == 3
    assert engine.runs[1].arrival[0].key >> 32 == 3
    try:
        Engine(16).run_all(records + extra + tail)
    except ValueError:
        pass
    else:
        raise AssertionError("accepted a third beat in the skid buffer")

    # a flagged row last in the skid buffer is not taken, so the idle close
    # fires and waits with the SLOT write for the old-version beat
    records = [slot_write(0, slot), (OP_WRITE, write_payload(REG_IDLE, 10)), (OP_HOLD, 1)]
    records += [(OP_ROW, beat(n, n, bytes([n]))) for n in range(1, 8)]
    records += [(OP_ROW, beat(8, 8, b"\x08", old_follows=True)), slot_write(0, moved),
                (OP_GAP, 20), (OP_HOLD, 0), (OP_ROW, beat(0, 108, b"\x18", is_old=True)),
                (OP_ROW, beat(9, 9, b"\x09\x03")), (OP_FLUSH, 0)]
    engine = Engine(16).run_all(records)
    assert [run.reason for run in engine.runs] == [CLOSE_CONFIG | CLOSE_IDLE, CLOSE_CONFIG]
    assert [len(run.arrival) for run in engine.runs] == [9, 1]


# ----------------------------------------------------------------------------
# Checkers fail on bad input
# ----------------------------------------------------------------------------

@check
def run_check_rejects_bad_runs():
    arrival = [Entry(5, key << 40, key, 0x100 + key, False) for key in (3, 1, 2)]
    run = Run(0, 16, CLOSE_CONFIG, arrival)
    descriptor = run.descriptor().word()
    assert check_run(run.entries, run.filter_beats(), descriptor, 16) == []

    unsorted = [run.entries[1], run.entries[0], run.entries[2]]
    problems = check_run(unsorted, run.filter_beats(), descriptor, 16)
    assert any("out of order" in problem for problem in problems)

    beats = run.filter_beats()
    beats[0] ^= 1
    assert any("filter" in problem for problem in check_run(run.entries, beats, descriptor, 16))

    tied = [run.entries[0], run.entries[0], run.entries[1]]
    assert check_run(tied, run.filter_beats(), descriptor, 16)


@check
def hex_reader_rejects_bad_files():
    assert parse_hex("0002\n0001\n0002\n", 16) == [1, 2]
    for text in ("0003\n0001\n0002\n", "0001\n001\n", ""):
        try:
            parse_hex(text, 16)
        except ValueError:
            continue
        raise AssertionError(f"accepted {text!r}")


def main():
    failures = 0
    for function in CHECKS:
        try:
            function()
        except Exception as error:
            failures += 1
            print(f"FAIL {function.__name__}: {type(error).__name__} {error}")
    print(f"selftest: {len(CHECKS) - failures} of {len(CHECKS)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
