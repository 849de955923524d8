# ============================================================================
# full.tcl   Outline of release 1.1, the default
# ============================================================================

# Frozen outline (release 1.0: core 477.576 x 116.100 um, die 479.736 x
# 118.260 um). An empty value derives the width from the netlist, which moves
# the outline with every synthesis; the frozen width is therefore pinned here.
set core_width         477.576

# Logic regions share what the two macro groups leave, west to east
set region_shares      {west 30 center 110 east 27}

# Pin channel between the two banks of each mirrored pair
set ram_channel        16.0
