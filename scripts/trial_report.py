#!/usr/bin/env python3
# ============================================================================
# trial_report.py   Figures of a trial outline at placement and global route
# ============================================================================
#
# Reads the logs and reports of one layout folder up to the global-route
# stage and prints, one per line:
#   outline      core and die from the floorplan, and the die area
#   utilization  at the floorplan (cells at scan area, taps, macros) and
#                after placement and after the global-route stage
#   placed       worst setup slack of each path group after placement, with
#                ideal clocks, at the slow corner with scan, clock gates, the
#                late derate and the setup uncertainty (flow constraints)
#   overflow     global route: overflow of the first routes, the total
#                overflow of the final congestion report, the tightest area
#                and the share of the die above what detailed routing fills
#   rerouted     gcell edges over the router's adjusted capacity once the
#                repaired design is routed again, and whether they have free
#                tracks (none short of tracks means no real overflow)
#   crowded      the router's warning of a die that asks for more than
#                detailed routing can fill, where it gives one
#   repaired     worst setup and hold slack after the repair on the global
#                routes, with the clock tree built
# Any figure that cannot be read stops the report with an error.
#
# Usage: trial_report.py PNR_DIR [--name NAME]

import argparse
import os
import re
import sys


def read(path):
    if not os.path.isfile(path):
        sys.exit("trial_report: missing %s" % path)
    return open(path).read()


def need(pattern, text, what, flags=0):
    m = re.search(pattern, text, flags)
    if not m:
        sys.exit("trial_report: no %s found" % what)
    return m


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("pnr_dir")
    ap.add_argument("--name", default=None)
    args = ap.parse_args()
    d = args.pnr_dir
    name = args.name or os.path.basename(d.rstrip("/"))

    fp = read(os.path.join(d, "logs", "1_floorplan.log"))
    m = need(r"Outline: core ([\d.]+) x ([\d.]+) um, die ([\d.]+) x ([\d.]+) um", fp, "outline line")
    core_w, core_h, die_w, die_h = (float(v) for v in m.groups())
    util_fp = float(need(r"Utilization: ([\d.]+)%", fp, "floorplan utilization").group(1))
    regions = need(r"Regions: (.*)", fp, "regions line").group(1)

    place_log = read(os.path.join(d, "logs", "2_place.log"))
    util_place = need(r"Design area ([\d.]+) um\^2 ([\d.]+)% utilization", place_log, "placed area").group(2)
    place_rpt = read(os.path.join(d, "reports", "2_place.rpt"))
    groups = {}
    for block in re.split(r"\nStartpoint: ", "\n" + place_rpt)[1:]:
        g = need(r"Path Group: (.+)", block, "path group")
        s = need(r"(-?[\d.]+)\s+slack", block, "slack")
        groups.setdefault(g.group(1), float(s.group(1)))
    if not groups:
        sys.exit("trial_report: no paths in 2_place.rpt")

    grt = read(os.path.join(d, "logs", "4_grt.log"))
    first = need(r"Overflow of the first routes: (\d+) tracks", grt, "first overflow").group(1)
    total = need(r"GRT-0096\].*?\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)", grt,
                 "final congestion total", re.S)
    tight = need(r"Tightest area \(([\d.]+), ([\d.]+)\) \(([\d.]+), ([\d.]+)\) um: (\d+)% of what detailed "
                 r"routing can fill; ([\d.]+)% of the die is above 100%", grt, "tightest area")
    final = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; ([^\n]*)", grt)
    if not final and "GRT-9010" in grt:
        sys.exit("trial_report: unread GRT-9010 line")
    warning = re.findall(r"GRT-9012\] (\d+)% of the die asks for more than detailed routing can fill, up to (\d+)%", grt)
    util_grt = need(r"Design area ([\d.]+) um\^2 ([\d.]+)% utilization", grt, "area after global route").group(2)
    setup = need(r"worst slack max (-?[\d.]+)", grt, "setup slack after global route").group(1)
    hold = need(r"worst slack min (-?[\d.]+)", grt, "hold slack after global route").group(1)
    tns = need(r"tns max (-?[\d.]+)", grt, "total negative slack after global route").group(1)

    print("trial %s" % name)
    print("  outline      core %.3f x %.3f um, die %.3f x %.3f um, die area %.1f um2"
          % (core_w, core_h, die_w, die_h, die_w * die_h))
    print("  regions      %s" % regions)
    print("  utilization  %.2f%% at the floorplan, %s%% placed, %s%% after the global-route stage"
          % (util_fp, util_place, util_grt))
    print("  placed       " + ", ".join("%s %.1f ps" % (g, s) for g, s in sorted(groups.items())))
    print("  overflow     %s tracks at the first routes, total %s after rerouting (H %s, V %s); tightest "
          "area (%s, %s) at %s%%, %s%% of the die above 100%%"
          % (first, total.group(3), total.group(1), total.group(2), tight.group(1), tight.group(2),
             tight.group(5), tight.group(6)))
    if final:
        edges, tracks, free = final[-1]
        print("  rerouted     after the repair, %s gcell edges over the adjusted capacity by %s tracks; %s"
              % (edges, tracks, free.rstrip(".")))
    else:
        print("  rerouted     after the repair, no gcell edge over the adjusted capacity")
    if warning:
        print("  crowded      %s%% of the die asks for more than detailed routing can fill, up to %s%% (last warning)"
              % warning[-1])
    print("  repaired     setup %s ps (TNS %s ps), hold %s ps after repair on the global routes"
          % (setup, tns, hold))


if __name__ == "__main__":
    main()
