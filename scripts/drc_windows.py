#!/usr/bin/env python3
# ============================================================================
# drc_windows.py   Die windows that sign-off's DRC runs have checked
# ============================================================================
#
# Each sign-off DRC run leaves one GDS cut a window in its drc folder. The
# cut holds every shape near the window whole, so the window is found from
# the centre of the small instances or shapes (standard cells, fill, vias)
# that it holds.
# A cut whose window cannot be found, or two cuts of one run on one window,
# stop the count.

import argparse
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 3.0


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for inst in top.each_inst():
        b = inst.dbbox()
        if b.width() <= SMALL_UM and b.height() <= SMALL_UM:
            box += b
    # Cells are written as shapes in some cuts
    if box.empty():
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each():
                b = shape.dbbox()
                if b.width() <= SMALL_UM and b.height() <= SMALL_UM:
                    box += b
    if box.empty():
        return None
    c = box.center()
    return int(c.x // WINDOW_UM), int(c.y // WINDOW_UM)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("runs", nargs="+", help="output folders of sign-off DRC runs")
    args = parser.parse_args()

    columns = math.ceil(args.width / WINDOW_UM)
    lines = math.ceil(args.height / WINDOW_UM)
    total = columns * lines
    seen = set()
    for run in args.runs:
        cuts = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not cuts:
            sys.exit(f"drc_windows: no window cuts in {run}")
        windows = set()
        for cut in cuts:
            window = window_of(cut)
            if window is None:
                sys.exit(f"drc_windows: no window found in {cut}")
            if window in windows:
                sys.exit(f"drc_windows: {cut} repeats window {window} of {run}")
            if not (0 <= window[0] < columns and 0 <= window[1] < lines):
                sys.exit(f"drc_windows: {cut} lies outside the die")
            windows.add(window)
        print(f"{run:40s} {len(windows):4d} windows, {len(windows - seen):4d} new")
        seen |= windows
    print(f"covered {len(seen)} of {total} windows ({100.0 * len(seen) / total:.1f}%)")
    empty = sorted(set((x, y) for x in range(columns) for y in range(lines)) - seen)
    print("unchecked, by column: " + " ".join(
        f"{x}:{sum(1 for e in empty if e[0] == x)}" for x in range(columns)
        if any(e[0] == x for e in empty)))


if __name__ == "__main__":
    main()
