#!/usr/bin/env python3
# ============================================================================
# bad_cases.py   Copies of the joins case with one outcome changed
# ============================================================================

import argparse
import shutil
import sys
from pathlib import Path

from ixm_model import (CLOSE_CONFIG, CLOSE_IDLE, GAP_RACE, KIND_DESCRIPTOR, KIND_RACED,
                       OP_GAP)
from ixm_vectors import (IDX_BITS, IDX_FILE, STIM_BITS, STIM_FILE, format_hex, idx_record,
                         idx_word, read_hex, stim_record, stim_word)

JOINED = CLOSE_CONFIG | CLOSE_IDLE
BEAT_ERROR = "of case joins: expected"
RACE_ERROR = "no configuration word and idle close met in one cycle"


def joined_descriptors(beats):
    return [number for number, (_, kind, data) in enumerate(beats)
            if kind == KIND_DESCRIPTOR and data & 7 == JOINED]


def with_reason(beats, number, reason):
    last, _, data = beats[number]
    beats[number] = (last, KIND_DESCRIPTOR, (data & ~7) | reason)


def main():
    parser = argparse.ArgumentParser(description="Write copies of the joins case with one changed outcome.")
    parser.add_argument("--fanin", type=int, required=True)
    parser.add_argument("--cases", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    source = arguments.cases / f"joins_f{arguments.fanin:02d}"
    close = arguments.cases / f"close_f{arguments.fanin:02d}"
    beats = [idx_record(word) for word in read_hex(source / IDX_FILE, IDX_BITS)]
    records = [stim_record(word) for word in read_hex(source / STIM_FILE, STIM_BITS)]

    joined = joined_descriptors(beats)
    raced = [number for number, (_, kind, _) in enumerate(beats) if kind == KIND_RACED]
    if len(joined) != 3 or not raced:
        print(f"{source}: {len(joined)} joined and {len(raced)} raced descriptors, expected 3 and some")
        return 1

    copies = {}

    # the idle close kept apart from the SLOT write in each joined close
    for name, number in zip(("held_old_beats", "held_flagged_last", "entry_path_full"), joined):
        changed = list(beats)
        with_reason(changed, number, CLOSE_CONFIG)
        copies[name] = (changed, records, BEAT_ERROR)

    # every raced pair expected to meet in one cycle
    changed = list(beats)
    for number in raced:
        with_reason(changed, number, JOINED)
    copies["race_always_joined"] = (changed, records, BEAT_ERROR)

    # race gaps 30 cycles short, so that every word arrives first
    shortened = [(op, payload - 30 if op == OP_GAP and payload & GAP_RACE else payload)
                 for op, payload in records]
    copies["race_gaps_short"] = (beats, shortened, RACE_ERROR)

    for name, (changed_beats, changed_records, error) in copies.items():
        folder = arguments.out / name
        shutil.copytree(close, folder / close.name)
        target = folder / source.name
        shutil.copytree(source, target)
        (target / IDX_FILE).write_text(format_hex(IDX_BITS, [idx_word(*beat) for beat in changed_beats]))
        (target / STIM_FILE).write_text(format_hex(STIM_BITS, [stim_word(*record) for record in changed_records]))
        (arguments.out / f"{name}.expect").write_text(error + "\n")
        print(f"{name}: {target}")
    (arguments.out / "copies.txt").write_text("\n".join(copies) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
