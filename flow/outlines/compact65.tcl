# ============================================================================
# compact65.tcl   Trial outline at 65% of release 1.1's die area
# ============================================================================

# Die 311.796 x 118.260 um (36,873.0 um2), the same height as
# release 1.1. The specification, section 10.6, gives the budget.
set core_width         309.636

# Region widths in um: the west and east columns hold their port strips, and
# the east one the filter macros with their keep-out; the center takes the rest
set region_shares      {west 8 center 34 east 19}

# Pin channel between the two banks of each mirrored pair
set ram_channel        8.0

set place_density      0.80
