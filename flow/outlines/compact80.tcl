# ============================================================================
# compact80.tcl   Trial outline at 80% of release 1.1's die area
# ============================================================================

# Die 383.778 x 118.260 um (45,385.6 um2), the same height as
# release 1.1. The specification, section 10.6, gives the budget.
set core_width         381.618

# Region widths in um: the west and east columns hold their port strips, and
# the east one the filter macros with their keep-out; the center takes the rest
set region_shares      {west 8 center 82 east 19}

# Pin channel between the two banks of each mirrored pair
set ram_channel        12.0

set place_density      0.60
