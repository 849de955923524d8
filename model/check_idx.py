#!/usr/bin/env python3
# ============================================================================
# check_idx.py   Summary and check of an index stream
# ============================================================================

import argparse
import sys
from pathlib import Path

from ixm_model import KIND_DESCRIPTOR, KIND_ENTRY, KIND_FILTER, Descriptor, Entry, check_run
from ixm_vectors import IDX_BITS, IDX_FILE, idx_record, read_hex

REASON_NAMES = {1: "full", 2: "config", 4: "idle", 6: "both"}


def split_runs(beats):
    runs = []
    problems = []
    entries, filters = [], []
    for number, (last, kind, data) in enumerate(beats):
        if kind == KIND_ENTRY and not filters and not last:
            entries.append(Entry.from_word(data))
        elif kind == KIND_FILTER and not last:
            filters.append(data)
        elif kind == KIND_DESCRIPTOR and last:
            runs.append((entries, filters, data))
            entries, filters = [], []
        else:
            problems.append(f"beat {number}: kind {kind} last {last} out of place")
    if entries or filters:
        problems.append(f"{len(entries)} entries and {len(filters)} filter beats "
                        "after the last descriptor")
    return runs, problems


def summarize(path, fanin=None, verbose=True):
    beats = [idx_record(word) for word in read_hex(path, IDX_BITS)]
    runs, problems = split_runs(beats)

    if verbose:
        print(f"{'run':>4} {'n':>5} {'reason':>6} {'oldest':>6} {'newest':>6}  "
              "first entry / last entry")

    for position, (entries, filters, descriptor_word) in enumerate(runs):
        descriptor = Descriptor.from_word(descriptor_word)
        run_fanin = fanin or descriptor.fanin
        for problem in check_run(entries, filters, descriptor_word, run_fanin):
            problems.append(f"run {position}: {problem}")
        if descriptor.run_number != position & 0xFFFF:
            problems.append(f"run {position}: descriptor holds run number {descriptor.run_number}")

        if verbose:
            reason = REASON_NAMES.get(descriptor.reason, str(descriptor.reason))
            ends = ""
            if entries:
                first, last = entries[0], entries[-1]
                ends = (f"{first.index_id}:{first.key:016x}  {last.index_id}:{last.key:016x}")
            print(f"{descriptor.run_number:>4} {descriptor.count:>5} {reason:>6} "
                  f"{descriptor.oldest:06x} {descriptor.newest:06x}  {ends}")

    entry_count = sum(len(entries) for entries, _, _ in runs)
    filter_count = sum(len(filters) for _, filters, _ in runs)
    print(f"{path}: {len(runs)} runs, {entry_count} entries, {filter_count} filter beats, "
          f"{len(problems)} problems")
    for problem in problems[:20]:
        print(f"  {problem}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Summarize and check an idx.hex stream.")
    parser.add_argument("paths", nargs="+", type=Path, help="idx.hex files or case folders")
    parser.add_argument("--fanin", type=int, help="fan-in, taken from the descriptors when omitted")
    parser.add_argument("--brief", action="store_true", help="print only the totals")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.paths:
        if path.is_dir():
            path = path / IDX_FILE
        try:
            problems = summarize(path, arguments.fanin, not arguments.brief)
        except (OSError, ValueError) as error:
            print(f"{path}: {error}")
            failed = True
            continue
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
