#!/usr/bin/env python3
# ============================================================================
# cell_regions.py   Standard-cell area of a layout by floorplan region
# ============================================================================
#
# Reads a placed or routed DEF and the LEF sizes of its cells and macros, and
# splits the core (the extent of the standard-cell rows) into five columns at
# the run-buffer macros' edges: the west column (core edge to the west macro
# group), the west macro group, the center between the groups, the east macro
# group and the east column (east group to core edge, the filter macros with
# it). Each column is split again at the run-buffer macros' south edge. A cell
# counts in the region that holds its origin. For each region the report gives
# its width, the standard-cell area above and below that edge and its share of
# the region's area, macros included. The widths add up to the core's width,
# which the report checks.
#
# Usage: cell_regions.py --def FILE --lef FILE [--lef FILE ...] [--out FILE]
# A DEF without run-buffer macros, with a cell of no LEF size, or whose run-
# buffer macros do not form two groups, is an error.

import argparse
import re
import sys

from def_components import def_components, def_units
from lef_sizes import lef_sizes

RAM = "fakeram_256x128"
GROUP_GAP = 40.0   # um between two macros that starts a new group


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = open(args.def_file).read()
    dbu = def_units(text, "cell_regions", args.def_file)
    m = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not m:
        sys.exit("cell_regions: no DIEAREA in %s" % args.def_file)
    die_x0, die_y0, die_x1, die_y1 = (int(v) / dbu for v in m.groups())
    rows = [(int(x) / dbu, int(y) / dbu, int(n) * int(step) / dbu) for x, y, n, step in
            re.findall(r"\nROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", text)]
    heights = sorted(set(r[1] for r in rows))
    if len(heights) < 2:
        sys.exit("cell_regions: fewer than two rows of cells in %s" % args.def_file)
    core_x0 = min(r[0] for r in rows)
    core_x1 = max(r[0] + r[2] for r in rows)
    core_y0 = heights[0]
    core_y1 = heights[-1] + (heights[1] - heights[0])

    rams = []
    cells = []
    for inst, master, x, y, w, h in def_components(text, sizes, "cell_regions", args.def_file):
        if master == RAM:
            rams.append((x, y, w, h))
        elif not master.startswith("fake"):
            cells.append((x, y, w * h))
    if not rams:
        sys.exit("cell_regions: no %s macro in %s" % (RAM, args.def_file))

    rams.sort()
    groups = [[rams[0]]]
    for ram in rams[1:]:
        prev = groups[-1][-1]
        if ram[0] - (prev[0] + prev[2]) > GROUP_GAP:
            groups.append([ram])
        else:
            groups[-1].append(ram)
    if len(groups) != 2:
        sys.exit("cell_regions: the run-buffer macros form %d groups, not 2" % len(groups))
    west = (groups[0][0][0], max(r[0] + r[2] for r in groups[0]))
    east = (groups[1][0][0], max(r[0] + r[2] for r in groups[1]))
    south = min(r[1] for r in rams)

    edges = [core_x0, west[0], west[1], east[0], east[1], core_x1]
    names = ["West column", "West macro group", "Center", "East macro group", "East column"]
    area = {}
    for x, y, a in cells:
        col = max(k for k in range(5) if x >= edges[k]) if x >= edges[0] else 0
        key = (col, y >= south)
        area[key] = area.get(key, 0.0) + a

    widths = [edges[k + 1] - edges[k] for k in range(5)]
    if abs(sum(widths) - (core_x1 - core_x0)) > 1e-6:
        sys.exit("cell_regions: the widths add up to %.3f um, not the core's %.3f um"
                 % (sum(widths), core_x1 - core_x0))
    lines = ["cell_regions: %s, die %.3f x %.3f um, core %.3f x %.3f um, split at the run-buffer macros' "
             "south edge y = %.3f um"
             % (args.def_file, die_x1 - die_x0, die_y1 - die_y0, core_x1 - core_x0, core_y1 - core_y0, south),
             "%-18s %10s %22s %22s" % ("region", "width um", "cells above um2 (%)", "cells below um2 (%)")]
    for k in range(5):
        above = area.get((k, True), 0.0)
        below = area.get((k, False), 0.0)
        share_above = 100.0 * above / (widths[k] * (core_y1 - south))
        share_below = 100.0 * below / (widths[k] * (south - core_y0))
        lines.append("%-18s %10.3f %14.1f (%3.0f%%) %14.1f (%3.0f%%)"
                     % (names[k], widths[k], above, share_above, below, share_below))
    lines.append("%-18s %10.3f %14.1f        %14.1f"
                 % ("Sum", sum(widths), sum(area.get((k, True), 0.0) for k in range(5)),
                    sum(area.get((k, False), 0.0) for k in range(5))))
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.out:
        with open(args.out, "w") as out:
            out.write(report)


if __name__ == "__main__":
    main()
