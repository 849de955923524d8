# ============================================================================
# def_components.py   Units and placed components of a DEF
# ============================================================================

import re
import sys


def def_units(text, program, path):
    """Database units per micron of a DEF's text."""
    m = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not m:
        sys.exit("%s: no UNITS line in %s" % (program, path))
    return float(m.group(1))


def def_components(text, sizes, program, path, sourced=False):
    """Every placed or fixed component of a DEF's text, as (instance, master,
    x, y, width, height) in um, with the size turned for a rotated cell.
    Components with a SOURCE (taps, timing repair) count only when sourced
    is set."""
    dbu = def_units(text, program, path)
    comp_text = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not comp_text:
        sys.exit("%s: no COMPONENTS section in %s" % (program, path))
    source = r"(?:\+\s+SOURCE\s+\S+\s+)?" if sourced else ""
    pattern = (r"-\s+(\S+)\s+(\S+)\s+" + source
               + r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    comps = []
    for m in re.finditer(pattern, comp_text.group(1)):
        inst, master, x, y, orient = m.groups()
        if master not in sizes:
            sys.exit("%s: no LEF size for %s" % (program, master))
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        comps.append((inst, master, int(x) / dbu, int(y) / dbu, w, h))
    return comps
