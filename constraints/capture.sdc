# ============================================================================
# capture.sdc   Scan capture mode timing constraints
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

# Capture mode: test_mode bypasses ixm_reset_sync so that rst_n resets the clk
# flops directly, and every scan flop and clock gate takes its functional input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks, ports and crossings
# ----------------------------------------------------------------------------

# The path counts from the project's root, where synthesis, the layout and
# sign-off all read the constraints.
source constraints/common.sdc
