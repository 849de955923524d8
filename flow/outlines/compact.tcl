# ============================================================================
# compact.tcl   Outline of release 1.2, at 67.5% of release 1.1's die area
# ============================================================================

# Die 323.784 x 118.260 um (38,290.7 um2), the same height as release 1.1:
# the smallest of the trial outlines that routes globally with no gcell edge
# short of tracks and meets placed timing within 5% of the period (run 29).
# The specification, section 10.6, gives the budget.
set core_width         321.624
set core_aspect        {2.5 3.0}

# Utilization at the floorplan, cells at scan area, taps and macros
set core_utilization   0.77

# Region widths in um: the west and east columns hold their port strips, and
# the east one the filter macros with their keep-out; the center takes the rest
set region_shares      {west 8 center 46 east 19}

# Pin channel between the two banks of each mirrored pair, sized for the
# channel logic and the halos; the pins leave over their macros on M6
set ram_channel        8.0

# Above the rows' mean fill outside the port strips, about 63%
set place_density      0.75

# Clock schedule (ps, slow corner, late derate, from the clock port), from
# the four-tap tree as built with the wider trunk and the spare flops hung
# beside it, whose clk flops have a mean of 294.1 ps (run 48); the macro pins
# stay 50 ps ahead of the flops
set clock_targets      {clk 294 macro 244 hclk built}
