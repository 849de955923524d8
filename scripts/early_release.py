#!/usr/bin/env python3
# ============================================================================
# early_release.py   Netlist whose port reset copies release first
# ============================================================================

"""Write a damaged copy of a netlist in which each port reset copy gates its
port with the output of its first stage instead of its last, so that it
releases at the first clk edge that samples rst_n high, two edges before the
logic's reset falls."""

import argparse
import re
import sys
from pathlib import Path

COPIES = ("row", "pri", "idx")


def instance(text, name):
    pattern = re.compile(r"\\" + re.escape(name) + r"\s*\((.*?)\);", re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise SystemExit(f"early_release: {len(found)} instances named {name}")
    return found[0]


def pin(body, name):
    found = re.findall(r"\." + name + r"\(\s*([^\s()]+)\s*\)", body)
    if len(found) != 1:
        raise SystemExit(f"early_release: pin {name} found {len(found)} times")
    return found[0]


def damage(text):
    for copy in COPIES:
        first = instance(text, f"u_reset_sync_{copy}.stage_n[0]$_DFF_PN0_")
        first_reset = pin(first.group(1), "QN")
        select = instance(text, f"u_reset_sync_{copy}.u_select")
        body = select.group(1)
        last_reset = pin(body, "B2")
        body = body.replace(f".B2({last_reset})", f".B2({first_reset})")
        text = text[:select.start(1)] + body + text[select.end(1):]
        print(f"u_reset_sync_{copy}.u_select: B2 from {last_reset} to {first_reset}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Damage the port reset copies of a netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(damage(arguments.netlist.read_text()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
