#!/usr/bin/env python3
# ============================================================================
# reset_case.py   Short vector case for the reset port bench
# ============================================================================

"""Write the short case that the reset port bench replays after each reset of
a sweep. It is generated at build time by the reference model, in the form of
tests/cases, and is never committed."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from gen_cases import CaseBuilder, check_idle_margins, check_runs, random_value  # noqa: E402
from ixm_model import TYPE_SIGNED, TYPE_UNSIGNED, Slot  # noqa: E402
from ixm_vectors import case_texts  # noqa: E402

ROWS = 16
OLD_VERSION_ROWS = (3, 9, 14)


def reset_short(fanin):
    builder = CaseBuilder(fanin, seed=31, first_sequence=0x3FFFF8)
    generator = builder.random
    builder.set_slot(0, Slot(True, 70, 8, 3, TYPE_UNSIGNED))
    builder.set_slot(1, Slot(True, 71, 20, 2, TYPE_SIGNED))

    # Sequences cross bit 22, and three rows carry an old version
    for number in range(ROWS):
        values = tuple(random_value(generator, slot) for slot in builder.slots)
        if number in OLD_VERSION_ROWS:
            sequence = builder.next_sequence()
            builder.row(values, sequence, old_follows=True)
            builder.old((values[0] ^ 1, values[1]), sequence)
        else:
            builder.row(values)
    builder.flush()

    engine = builder.model()
    if len(engine.runs) != 1 or engine.errors:
        raise AssertionError("reset_short must give one run and no pairing error")
    return builder.records, engine


def main():
    parser = argparse.ArgumentParser(description="Write the reset bench's short case.")
    parser.add_argument("--fanin", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True, help="folder that receives reset_short_fNN")
    arguments = parser.parse_args()

    records, engine = reset_short(arguments.fanin)
    check_runs(engine)
    check_idle_margins(records, arguments.fanin)

    folder = arguments.out / f"reset_short_f{arguments.fanin:02d}"
    folder.mkdir(parents=True, exist_ok=True)
    for file_name, text in case_texts(records, engine.primary, engine.index_beats()).items():
        (folder / file_name).write_text(text)
    print(f"{folder}: {len(records)} records, {len(engine.primary)} rows, "
          f"{engine.entry_count()} entries in {len(engine.runs)} run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
