#!/usr/bin/env python3
# ============================================================================
# congestion_map.py   Congestion map of a global route, as a small PNG
# ============================================================================
#
# Reads the table of flow/route_guides.tcl: the gcell grid, the macros and
# every guide of the global route. Each guide adds one wire to each gcell
# edge that it crosses on its layer, as the global router counts demand. A
# gcell's demand on a layer (at its north edge on a vertical layer, its east
# edge on a horizontal one) is set against the layer's tracks across the edge, less the share kept back from the global router
# (the layout settings' route adjustments, which the table gives), with M2 to M4 taken as blocked
# over the macros. The picture colours each gcell by its worst signal layer,
# from dark blue (empty) through green and yellow to red (at or over the
# tracks), with the macros outlined in grey, and the report gives, for each
# layer, the share of gcells over 80% and over 100%.
#
# The power straps are not taken off the tracks, so the demand ratio reads
# a little low where they stand. The router's own overflow figure is the one
# that judges a run; this map shows where the demand lies.
#
# Usage: congestion_map.py GUIDES.tsv --png OUT.png --report OUT.rpt

import argparse
import struct
import sys
import zlib
from bisect import bisect_right

# Tracks per um across a gcell: M2 has seven tracks a 0.27 um row
TRACKS_PER_UM = {"M2": 7 / 0.270, "M3": 1 / 0.036, "M4": 1 / 0.048,
                 "M5": 1 / 0.048, "M6": 1 / 0.064, "M7": 1 / 0.064}
VERTICAL = {"M3", "M5", "M7"}
BLOCKED_OVER_MACROS = {"M2", "M3", "M4"}


def png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def colour(ratio):
    # dark blue 0, blue 0.25, green 0.5, yellow 0.8, red 1.0 and over
    stops = [(0.0, (10, 10, 60)), (0.25, (30, 80, 200)), (0.5, (40, 180, 60)),
             (0.8, (240, 220, 30)), (1.0, (230, 30, 30))]
    if ratio >= 1.0:
        return stops[-1][1]
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        if ratio <= r1:
            t = (ratio - r0) / (r1 - r0)
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("guides")
    ap.add_argument("--png", required=True)
    ap.add_argument("--report", required=True)
    args = ap.parse_args()
    adjust = None

    gridx = gridy = None
    macros = []
    guides = []
    for line in open(args.guides):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "gridx":
            gridx = [float(v) for v in fields[1].split(",")]
        elif fields[0] == "gridy":
            gridy = [float(v) for v in fields[1].split(",")]
        elif fields[0] == "adjust":
            adjust = {k: float(v) for k, v in (item.split("=") for item in fields[1].split(","))}
        elif fields[0] == "die":
            die = [float(v) for v in fields[1:]]
        elif fields[0] == "macro":
            macros.append([float(v) for v in fields[1:]])
        elif fields[0] == "guide":
            guides.append((fields[2], *[float(v) for v in fields[3:]]))
        else:
            sys.exit("congestion_map: unread line: %s" % line[:80])
    if adjust is None:
        sys.exit("congestion_map: %s gives no route adjustments" % args.guides)
    if not gridx or not gridy or not guides:
        sys.exit("congestion_map: %s has no grid or no guides" % args.guides)
    xs = gridx + [die[2]]
    ys = gridy + [die[3]]
    nx, ny = len(gridx), len(gridy)
    layers = sorted(TRACKS_PER_UM)
    demand = {l: [[0] * nx for _ in range(ny)] for l in layers}
    for layer, x0, y0, x1, y1 in guides:
        if layer not in demand:
            continue
        i0 = max(0, bisect_right(xs, x0 + 1e-6) - 1)
        i1 = min(nx - 1, bisect_right(xs, x1 - 1e-6) - 1)
        j0 = max(0, bisect_right(ys, y0 + 1e-6) - 1)
        j1 = min(ny - 1, bisect_right(ys, y1 - 1e-6) - 1)
        # A wire along a guide crosses the edges between the gcells that it
        # spans: the edge above a gcell on a vertical layer, the edge to its
        # east on a horizontal one. A guide of one gcell (a pin's access or a
        # via) crosses none.
        grid = demand[layer]
        if layer in VERTICAL:
            for j in range(j0, j1):
                row = grid[j]
                for i in range(i0, i1 + 1):
                    row[i] += 1
        else:
            for j in range(j0, j1 + 1):
                row = grid[j]
                for i in range(i0, i1):
                    row[i] += 1

    def over_macro(i, j):
        cx = (xs[i] + xs[i + 1]) / 2
        cy = (ys[j] + ys[j + 1]) / 2
        return any(m[0] <= cx <= m[2] and m[1] <= cy <= m[3] for m in macros)

    macro_cell = [[over_macro(i, j) for i in range(nx)] for j in range(ny)]
    worst = [[0.0] * nx for _ in range(ny)]
    counts = {l: [0, 0, 0] for l in layers}   # edges with tracks, over 80%, over 100%
    totals = {l: sum(map(sum, demand[l])) for l in layers}
    for l in layers:
        for j in range(ny):
            for i in range(nx):
                if l in BLOCKED_OVER_MACROS and macro_cell[j][i]:
                    continue
                span = (xs[i + 1] - xs[i]) if l in VERTICAL else (ys[j + 1] - ys[j])
                capacity = span * TRACKS_PER_UM[l] * (1 - adjust.get(l, 0.0))
                if capacity < 1:
                    continue
                ratio = demand[l][j][i] / capacity
                counts[l][0] += 1
                counts[l][1] += ratio > 0.8
                counts[l][2] += ratio > 1.0
                worst[j][i] = max(worst[j][i], ratio)

    rows = []
    for j in reversed(range(ny)):
        row = []
        for i in range(nx):
            c = colour(worst[j][i])
            if macro_cell[j][i]:
                edge = any(not macro_cell[jj][ii] for jj, ii in ((j - 1, i), (j + 1, i), (j, i - 1), (j, i + 1))
                           if 0 <= jj < ny and 0 <= ii < nx)
                if edge:
                    c = (160, 160, 160)
            row.extend(c)
        rows.append(row)
    png(args.png, nx, ny, rows)

    lines = ["Congestion map of %s: %d x %d gcells of %.2f x %.2f um, %d guides"
             % (args.guides, nx, ny, xs[1] - xs[0], ys[1] - ys[0], len(guides)),
             "Edge demand over tracks less the route adjustment; power straps not taken off",
             "%-6s %10s %10s %10s %10s" % ("layer", "edges", "demand", ">80%", ">100%")]
    for l in layers:
        total, high, over = counts[l]
        lines.append("%-6s %10d %10d %9.2f%% %9.2f%%" % (l, total, totals[l], 100.0 * high / max(1, total),
                                                       100.0 * over / max(1, total)))
    text = "\n".join(lines) + "\n"
    open(args.report, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
