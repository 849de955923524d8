#!/usr/bin/env python3
# ============================================================================
# spare_report.py   Spare-cell islands of a placed or routed layout
# ============================================================================

import argparse
import re
import subprocess
import sys

from def_components import def_components
from lef_sizes import lef_sizes

PROGRAM = "spare_report"
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    sys.exit("%s: FAIL: %s" % (PROGRAM, message))


# The layout settings are Tcl, so tclsh reads them as the flow does
def spare_settings(path):
    query = "source {%s}\nputs $spare_prefix\nputs $spare_islands\nputs [join $spare_mix]\n" % path
    try:
        result = subprocess.run(["tclsh"], input=query, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail("cannot read the settings %s (%s)" % (path, error))
    lines = result.stdout.splitlines()
    if result.returncode != 0 or len(lines) != 3:
        fail("cannot read the settings %s: %s" % (path, result.stderr.strip() or result.stdout.strip()))
    prefix = lines[0].strip()
    islands = lines[1].split()
    mix = lines[2].split()
    if not prefix or not islands or not mix or len(mix) % 2:
        fail("no spare prefix, islands or mix in %s" % path)
    return prefix, islands, sum(int(count) for count in mix[1::2])


def distance_to_box(x, y, box):
    x0, y0, x1, y1 = box
    dx = max(x0 - x, 0.0, x - x1)
    dy = max(y0 - y, 0.0, y - y1)
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser(description="Spare-cell islands of a layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    prefix, islands, per_island = spare_settings(args.settings)
    sizes = lef_sizes(args.lef)
    try:
        text = open(args.def_file).read()
    except OSError as error:
        fail("cannot read %s (%s)" % (args.def_file, error))

    # Every component must be placed, so that none drops out of the figures
    declared = re.search(r"\nCOMPONENTS (\d+) ;", text)
    components = def_components(text, sizes, PROGRAM, args.def_file, sourced=True)
    if not declared or int(declared.group(1)) != len(components):
        fail("%s declares %s components, of which %d are placed"
             % (args.def_file, declared.group(1) if declared else "no", len(components)))

    # Sort the components
    name_pattern = re.compile(r"^%s(%s)_(\d+|tie\d+)$"
                              % (re.escape(prefix), "|".join(re.escape(island) for island in islands)))
    cells = {island: [] for island in islands}
    ties = {island: [] for island in islands}
    strays = []
    logic = []
    taps = [0, 0.0]
    others = 0
    for inst, master, x, y, width, height in components:
        if inst.startswith(prefix):
            m = name_pattern.match(inst)
            if not m:
                strays.append(inst)
                continue
            group = ties if m.group(2).startswith("tie") else cells
            group[m.group(1)].append((inst, x, y, width, height))
        elif master.startswith("TAPCELL"):
            taps[0] += 1
            taps[1] += width * height
        elif master.startswith(NOT_LOGIC):
            others += 1
        elif master.startswith("fake"):
            continue
        else:
            logic.append((inst, x + width / 2, y + height / 2, width * height))

    if strays:
        fail("%d instances named %s* belong to no island, such as %s" % (len(strays), prefix, strays[0]))
    if not any(cells.values()):
        fail("no spare cells in %s" % args.def_file)
    if not logic:
        fail("no logic cells in %s" % args.def_file)
    short = ["%s %d of %d cells, %d ties" % (island, len(cells[island]), per_island, len(ties[island]))
             for island in islands if len(cells[island]) != per_island or not ties[island]]
    if short:
        fail("islands with cells or ties missing: %s" % "; ".join(short))

    # Islands
    lines = ["%s: %s" % (PROGRAM, args.def_file),
             "%-10s %6s %5s %9s   %-37s   %s" % ("island", "cells", "ties", "area um2", "box um", "center um")]
    boxes = {}
    spare_area = 0.0
    for island in islands:
        members = cells[island] + ties[island]
        box = (min(m[1] for m in members), min(m[2] for m in members),
               max(m[1] + m[3] for m in members), max(m[2] + m[4] for m in members))
        boxes[island] = box
        area = sum(m[3] * m[4] for m in members)
        spare_area += area
        lines.append("%-10s %6d %5d %9.3f   (%7.3f, %7.3f) (%7.3f, %7.3f)   (%7.3f, %7.3f)"
                     % (island, len(cells[island]), len(ties[island]), area, *box,
                        (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    spare_cells = sum(len(cells[island]) for island in islands)
    spare_ties = sum(len(ties[island]) for island in islands)
    lines.append("%-10s %6d %5d %9.3f" % ("total", spare_cells, spare_ties, spare_area))

    # Area shares, taps apart
    logic_area = sum(cell[3] for cell in logic)
    share = 100.0 * spare_area / (logic_area + spare_area)
    lines += ["",
              "logic cells   %6d  %10.3f um2" % (len(logic), logic_area),
              "spare cells   %6d  %10.3f um2 with %d ties" % (spare_cells, spare_area, spare_ties),
              "spare share           %10.2f %% of the logic and spare area" % share,
              "taps          %6d  %10.3f um2, counted apart" % (taps[0], taps[1])]
    if others:
        lines.append("fill, decap   %6d  counted apart" % others)

    # Farthest logic cell from its nearest island
    farthest = (-1.0, None, None, 0.0, 0.0)
    for inst, x, y, area in logic:
        distance, island = min((distance_to_box(x, y, boxes[island]), island) for island in islands)
        if distance > farthest[0]:
            farthest = (distance, inst, island, x, y)
    distance, inst, island, x, y = farthest
    lines += ["",
              "farthest logic cell %.3f um from island %s: %s, center (%.3f, %.3f) um"
              % (distance, island, inst, x, y)]

    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.out:
        with open(args.out, "w") as out:
            out.write(report)


if __name__ == "__main__":
    main()
