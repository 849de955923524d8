#!/usr/bin/env python3
# ============================================================================
# drc_windows.py   Die windows that sign-off's DRC runs have checked
# ============================================================================
#
# Each sign-off DRC run leaves one GDS cut a window in its drc folder. The
# cut holds every shape near the window whole, so the window is found from
# the centre of the small instances or shapes (standard cells, fill, vias)
# that it holds. The windows divide the die evenly into as many columns and
# lines as 10 um windows would need (48 x 12 on release 1.1's die, 33 x 12
# on the compact one, whose windows are 9.81 x 9.855 um), which the count of
# windows that sign-off gives for each die bears out.
# A cut whose window cannot be found, or two cuts of one run on one window,
# stop the count.

import argparse
import glob
import math
import os
import sys

import re

import klayout.db as db

from lef_sizes import lef_sizes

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
    return c.x, c.y


def macro_boxes(def_path, lef_paths):
    """Placed boxes of the DEF's instances of the macros that the LEFs size."""
    sizes = lef_sizes(lef_paths)
    boxes, dbu = [], 1000.0
    for line in open(def_path):
        m = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if m:
            dbu = float(m.group(1))
        m = re.match(r"\s*- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if m and m.group(1) in sizes:
            w, h = sizes[m.group(1)]
            if m.group(4) in ("E", "W", "FE", "FW"):
                w, h = h, w
            x, y = int(m.group(2)) / dbu, int(m.group(3)) / dbu
            boxes.append(db.DBox(x, y, x + w, y + h))
    if not boxes:
        sys.exit(f"drc_windows: no macro of {' '.join(lef_paths)} placed in {def_path}")
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--def", dest="def_path", help="placed DEF, to find the windows over macros")
    parser.add_argument("--lef", action="append", default=[], help="a LEF that sizes macros (repeated)")
    parser.add_argument("runs", nargs="+", help="output folders of sign-off DRC runs")
    args = parser.parse_args()

    columns = math.ceil(args.width / WINDOW_UM)
    lines = math.ceil(args.height / WINDOW_UM)
    pitch_x = args.width / columns
    pitch_y = args.height / lines
    total = columns * lines
    seen = set()
    for run in args.runs:
        cuts = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not cuts:
            sys.exit(f"drc_windows: no window cuts in {run}")
        windows = set()
        for cut in cuts:
            centre = window_of(cut)
            if centre is None:
                sys.exit(f"drc_windows: no window found in {cut}")
            window = (int(centre[0] // pitch_x), int(centre[1] // pitch_y))
            if window in windows:
                sys.exit(f"drc_windows: {cut} repeats window {window} of {run}")
            if not (0 <= window[0] < columns and 0 <= window[1] < lines):
                sys.exit(f"drc_windows: {cut} lies outside the die")
            windows.add(window)
        print(f"{run:40s} {len(windows):4d} windows, {len(windows - seen):4d} new")
        seen |= windows
    print(f"covered {len(seen)} of {total} windows ({100.0 * len(seen) / total:.1f}%)")
    empty = sorted(set((x, y) for x in range(columns) for y in range(lines)) - seen)
    if args.def_path:
        boxes = macro_boxes(args.def_path, args.lef)
        over = 0
        for x, y in empty:
            window = db.DBox(x * pitch_x, y * pitch_y, (x + 1) * pitch_x, (y + 1) * pitch_y)
            window = window & db.DBox(0, 0, args.width, args.height)
            covered = sum((window & box).area() for box in boxes if window.overlaps(box))
            if covered >= 0.5 * window.area():
                over += 1
        print(f"unchecked windows at least half over macros: {over} of {len(empty)}")
    print("unchecked, by column: " + " ".join(
        f"{x}:{sum(1 for e in empty if e[0] == x)}" for x in range(columns)
        if any(e[0] == x for e in empty)))


if __name__ == "__main__":
    main()
