#!/usr/bin/env python3
# ============================================================================
# strip_outputs.py   Netlist copy without the named top outputs
# ============================================================================
"""Copy a flat Verilog netlist, turning output ports of the top into wires.

The equivalence check compares only ports that both designs have, and the
scan outputs exist in the layout alone, so they are taken off a copy of the
netlist as they are taken off the reference.
"""

import argparse
import re
import sys


def strip(text, top, ports):
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"strip_outputs: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_outputs: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    body_start = header.start() + len("module") + text[header.start():].index(";")
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: "wire" + match.group(1) + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"strip_outputs: no output declaration of {port}")
        body = re.sub(r"\bwire(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;(.*?)\bwire\1" + re.escape(port) + r"\s*;",
                      lambda match: "wire" + match.group(1) + port + ";" + match.group(2), body, flags=re.S)
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove", action="append", required=True, help="output port to turn into a wire")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(strip(text, args.top, args.remove))


if __name__ == "__main__":
    main()
