# ============================================================================
# lef_sizes.py   Cell and macro sizes from LEF files
# ============================================================================

import re


def lef_sizes(paths):
    """Width and height in um of every MACRO of the LEF files, by name."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            m = re.match(r"\s*MACRO\s+(\S+)", line)
            if m:
                name = m.group(1)
            m = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if m and name:
                sizes[name] = (float(m.group(1)), float(m.group(2)))
    return sizes
