#!/usr/bin/env python3
# ============================================================================
# macro_gate_sum.py   Checked macro accesses summed over bench runs
# ============================================================================

# A missing summary, or one that does not end in PASS, fails the sum, and so
# does a pin with no access checked under --every-pin

import argparse
import sys

FIELDS = ("edges", "rises", "checked", "gated", "unknown", "stray", "errors")


def short(path):
    """The macro's path below the bench's dut."""
    return path.split(".dut.", 1)[-1]


def main():
    parser = argparse.ArgumentParser(description="Sum of the macro gate summaries")
    parser.add_argument("summaries", nargs="*")
    parser.add_argument("--name", default="macro-gate")
    parser.add_argument("--pins", type=int, default=16, help="clock pins expected in each run")
    parser.add_argument("--every-pin", action="store_true", help="each pin must have an access checked")
    args = parser.parse_args()

    pins = {}
    failures = 0
    if not args.summaries:
        print(f"{args.name}: no summaries")
        return 1
    for path in args.summaries:
        try:
            lines = open(path).read().splitlines()
        except OSError:
            print(f"{args.name}: no summary {path}")
            failures += 1
            continue
        if not lines or lines[-1] != "macro_gate: PASS":
            print(f"{args.name}: {path} does not pass")
            failures += 1
        seen = 0
        for line in lines:
            words = line.split()
            if words and words[0] == "pin":
                seen += 1
                key = (short(words[1]), words[2])
                row = pins.setdefault(key, dict.fromkeys(FIELDS, 0))
                for field, value in zip(FIELDS, words[3:]):
                    row[field] += int(value)
        if seen != args.pins:
            print(f"{args.name}: {path} lists {seen} clock pins, expected {args.pins}")
            failures += 1

    width = max(len(f"{macro} {pin}") for macro, pin in pins) if pins else 10
    print(f"{args.name}: {'macro pin':<{width}}  " + "  ".join(f"{field:>8}" for field in FIELDS))
    total = dict.fromkeys(FIELDS, 0)
    for (macro, pin), row in sorted(pins.items()):
        print(f"{args.name}: {macro + ' ' + pin:<{width}}  " + "  ".join(f"{row[field]:>8}" for field in FIELDS))
        for field in FIELDS:
            total[field] += row[field]
        if args.every_pin and row["checked"] == 0:
            print(f"{args.name}: {macro} {pin} had no access checked")
            failures += 1
    print(f"{args.name}: {'all ' + str(len(pins)) + ' pins':<{width}}  "
          + "  ".join(f"{total[field]:>8}" for field in FIELDS))
    if len(pins) != args.pins:
        print(f"{args.name}: {len(pins)} clock pins over the runs, expected {args.pins}")
        failures += 1
    if total["checked"] == 0:
        print(f"{args.name}: no access checked")
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
