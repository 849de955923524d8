#!/usr/bin/env python3
# ============================================================================
# port_beats.py   Port beats of two RTL versions compared
# ============================================================================

# A run missing on either side, cut short (no end line) or with no beats
# fails, and so does an empty runs list

import argparse
import os
import sys

PORTS = ("row", "pri", "idx", "ahb", "ahbout")
BEATS = ("row", "pri", "idx", "ahb")  # ahbout records changes, not beats


def read_beats(path):
    """Lines of each port, the end line, and the first malformed line."""
    ports = {port: [] for port in PORTS}
    end = None
    bad = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            words = line.split()
            if not words:
                continue
            if words[0] == "end" and end is None:
                end = line
            elif words[0] in ports and end is None:
                ports[words[0]].append((number, line))
            elif bad is None:
                bad = (number, line)
    return ports, end, bad


def main():
    parser = argparse.ArgumentParser(description="Port beats of two RTL versions compared")
    parser.add_argument("--runs", required=True, help="runs list, a line 'N PLUSARGS' each")
    parser.add_argument("--current", required=True, help="folder of the RTL under test")
    parser.add_argument("--frozen", required=True, help="folder of the reference RTL")
    parser.add_argument("--name", default="port-beats", help="name in the report lines")
    parser.add_argument("--expect-runs", type=int, default=0, help="runs that the list must hold")
    args = parser.parse_args()

    runs = []
    with open(args.runs) as text:
        for line in text:
            if line.strip():
                number, _, plusargs = line.strip().partition(" ")
                runs.append((int(number), plusargs))

    failures = 0
    if not runs:
        print(f"{args.name}: no runs listed in {args.runs}")
        failures += 1
    if args.expect_runs and len(runs) != args.expect_runs:
        print(f"{args.name}: {len(runs)} runs listed, expected {args.expect_runs}")
        failures += 1

    total = 0
    differing = 0
    for number, plusargs in runs:
        sides = {}
        problems = []
        for side, folder in (("current", args.current), ("frozen", args.frozen)):
            path = os.path.join(folder, f"run{number}.beats")
            if not os.path.isfile(path):
                problems.append(f"no beats file on the {side} side ({path})")
                continue
            ports, end, bad = read_beats(path)
            if end is None:
                problems.append(f"{side} side cut short, no end line ({path})")
            if bad is not None:
                problems.append(f"{side} side line {bad[0]} is not a beat: {bad[1][:80]}")
            sides[side] = (ports, end)

        counts = ""
        compared = 0
        if len(sides) == 2:
            cur, fro = sides["current"][0], sides["frozen"][0]
            beats = sum(len(cur[port]) for port in BEATS)
            if beats == 0 or sum(len(fro[port]) for port in BEATS) == 0:
                problems.append("a run with no beats")
            differences = []
            for port in PORTS:
                a = [line for _, line in cur[port]]
                b = [line for _, line in fro[port]]
                if a != b:
                    at = next((i for i in range(min(len(a), len(b))) if a[i] != b[i]), min(len(a), len(b)))
                    first_a = a[at] if at < len(a) else "(none)"
                    first_b = b[at] if at < len(b) else "(none)"
                    cycles = [int(line.split()[1]) for line in (first_a, first_b) if line != "(none)"]
                    # hclk has twice the period of clk in every run of the bench
                    when = min(cycles) * (2 if port.startswith("ahb") else 1)
                    differences.append((when, f"{port}: {len(a)} beats against {len(b)}, first difference at beat "
                                              f"{at + 1}, {'hclk' if port.startswith('ahb') else 'clk'} cycle "
                                              f"{min(cycles)}:\n      current {first_a[:110]}\n"
                                              f"      frozen  {first_b[:110]}"))
            # The earliest difference first
            problems.extend(text for _, text in sorted(differences))
            if sides["current"][1] != sides["frozen"][1]:
                problems.append(f"run ends differ: current '{sides['current'][1]}', frozen '{sides['frozen'][1]}'")
            counts = ", ".join(f"{port} {len(cur[port])}" for port in PORTS)
            compared = sum(len(cur[port]) for port in PORTS)
            total += compared
        if problems:
            differing += 1
            print(f"{args.name}: run {number} ({plusargs}) DIFFERS: {counts}")
            for problem in problems:
                print(f"    {problem}")
        else:
            print(f"{args.name}: run {number} ({plusargs}) same, {compared} records ({counts})")

    print(f"{args.name}: {len(runs) - differing} of {len(runs)} runs the same, {total} records compared")
    return 1 if failures or differing else 0


if __name__ == "__main__":
    sys.exit(main())
