# ============================================================================
# catfish_ixm.sdc   Implementation constraints for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Periods and port budgets
# ----------------------------------------------------------------------------

set clk_period  1000
set hclk_period 2000

set row_budget  400
set pri_budget  500
set idx_budget  500
set wm_budget   450
set ahb_budget  1000

# Scan ports at 30% of the clk period
set scan_budget 300

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode and scan_en are left free, so that placement, the clock tree and
# hold repair see the shift paths and the reset bypass as well as the
# functional ones. Sign-off fixes them per mode.

# test_mode is static in every mode, so it has no input delay, is held to one
# clk period without the tree's latency, and needs no hold buffers.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# ----------------------------------------------------------------------------
# Clocks, ports and crossings
# ----------------------------------------------------------------------------

# The path counts from the project's root, where synthesis, the layout and
# sign-off all read the constraints.
source constraints/common.sdc
