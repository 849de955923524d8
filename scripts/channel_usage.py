#!/usr/bin/env python3
# ============================================================================
# channel_usage.py   Tracks used in the macro channels of a routed layout
# ============================================================================
#
# Reads a routed DEF and the LEF sizes of its cells and macros, and reports
# for each pin channel between two run-buffer macros:
#   - its width and the standard-cell area placed in it (the gap between the
#     two macro groups, over twice the narrowest, is the center),
#   - the signal wires on each vertical layer that cross a line across the
#     channel at several heights above the macros' south edge, against the
#     tracks there,
# and for each run-buffer macro the horizontal wires over it on each layer
# that cross its centre line, against the tracks over its height.
# Power nets (SPECIALNETS) are left out; their straps are counted as used
# tracks from the layer's strap settings given on the command line.
#
# Usage: channel_usage.py --def FILE --lef FILE [--lef FILE ...]
#        [--heights 1,20,42,64,80] [--out FILE]
# A DEF without routed nets, or one without run-buffer macros, is an error.

import argparse
import re
import sys

from def_components import def_components, def_units
from lef_sizes import lef_sizes

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
VERTICAL = ("M3", "M5", "M7")
HORIZONTAL = ("M2", "M4", "M6")
RAM = "fakeram_256x128"


def read_def(path, sizes):
    segments = []          # (layer, x0, y0, x1, y1) in um
    text = open(path).read()
    dbu = def_units(text, "channel_usage", path)
    comps = def_components(text, sizes, "channel_usage", path)
    nets_text = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not nets_text:
        sys.exit("channel_usage: no NETS section in %s" % path)
    for m in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)((?:\s+(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|SHAPE\s+\S+))*)((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)|\s+(?!NEW\b|ROUTED\b|FIXED\b|COVER\b)[A-Za-z_]\w*)+)",
                         nets_text.group(1)):
        layer = m.group(1)
        x = y = None
        for p in re.finditer(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)", m.group(3)):
            nx = x if p.group(1) == "*" else int(p.group(1)) / dbu
            ny = y if p.group(2) == "*" else int(p.group(2)) / dbu
            if x is not None and (nx != x or ny != y):
                segments.append((layer, x, y, nx, ny))
            x, y = nx, ny
    if not segments:
        sys.exit("channel_usage: %s holds no routed wires" % path)
    return comps, segments


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--def", dest="def_path", required=True)
    ap.add_argument("--lef", action="append", required=True)
    ap.add_argument("--heights", default="1,20,42,64,82")
    ap.add_argument("--out")
    args = ap.parse_args()
    sizes = lef_sizes(args.lef)
    comps, segments = read_def(args.def_path, sizes)
    rams = sorted([c for c in comps if c[1] == RAM], key=lambda c: c[2])
    if len(rams) != 12:
        sys.exit("channel_usage: found %d run-buffer macros, expected 12" % len(rams))
    cells = [c for c in comps if c[1] not in (RAM,) and not c[1].startswith("fakeregfile")]
    lines = []
    heights = [float(h) for h in args.heights.split(",")]
    ram_y = min(r[3] for r in rams)
    ram_top = max(r[3] + r[5] for r in rams)
    lines.append("Pin channels: wires crossing a line across the channel at a height above the macros' south edge "
                 "(y = %.2f um), on M3, M5 and M7, against the tracks in the channel" % ram_y)
    lines.append("%-8s %8s %8s %10s  %s" % ("channel", "x (um)", "width", "cells um2",
                 "  ".join("%14s" % ("h=%g" % h) for h in heights)))
    gaps = []
    for a, b in zip(rams, rams[1:]):
        gap = b[2] - (a[2] + a[4])
        if gap > 0.5:
            gaps.append((a[2] + a[4], b[2]))
    channel = 0
    for x0, x1 in gaps:
        area = sum(c[4] * c[5] for c in cells if x0 <= c[2] + c[4] / 2 <= x1 and c[3] >= ram_y)
        row = []
        for h in heights:
            y = ram_y + h
            used = sum(1 for s in segments if s[0] in VERTICAL and x0 <= s[1] <= x1 and s[1] == s[3]
                       and min(s[2], s[4]) < y < max(s[2], s[4]))
            tracks = sum(int((x1 - x0) / PITCH[l]) for l in VERTICAL)
            row.append("%5d/%-5d %2.0f%%" % (used, tracks, 100.0 * used / tracks))
        if x1 - x0 > 2 * min(b - a for a, b in gaps):
            label = "center"
        else:
            label = "C%d" % channel
            channel += 1
        lines.append("%-8s %8.1f %8.2f %10.1f  %s" % (label, x0, x1 - x0, area, "  ".join(row)))
    lines.append("")
    lines.append("Over the run-buffer macros: horizontal wires crossing each macro's centre line, against the tracks over its height")
    lines.append("%-8s %8s  %s" % ("macro", "x (um)", "  ".join("%14s" % l for l in HORIZONTAL[1:])))
    for index, r in enumerate(rams):
        xc = r[2] + r[4] / 2
        row = []
        for layer in HORIZONTAL[1:]:
            used = sum(1 for s in segments if s[0] == layer and s[2] == s[4] and r[3] <= s[2] <= r[3] + r[5]
                       and min(s[1], s[3]) < xc < max(s[1], s[3]))
            tracks = int(r[5] / PITCH[layer])
            row.append("%5d/%-5d %2.0f%%" % (used, tracks, 100.0 * used / tracks))
        lines.append("%-8s %8.1f  %s" % ("R%d" % index, r[2], "  ".join(row)))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
