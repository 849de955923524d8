# ============================================================================
# compact75.tcl   Trial outline at 75% of release 1.1's die area
# ============================================================================

# Die 359.802 x 118.260 um (42,550.2 um2), the same height as
# release 1.1. The specification, section 10.6, gives the budget.
set core_width         357.642

# Region widths in um: the west and east columns hold their port strips, and
# the east one the filter macros with their keep-out; the center takes the rest
set region_shares      {west 8 center 70 east 19}

# Pin channel between the two banks of each mirrored pair
set ram_channel        10.0

set place_density      0.60
