# ============================================================================
# shift.sdc   Scan shift mode timing constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Periods and port budgets
# ----------------------------------------------------------------------------

# The tester drives both clock ports at 100 MHz while shifting
set clk_period  10000
set hclk_period 10000

# Every port at 30% of the shift period
set row_budget  3000
set pri_budget  3000
set idx_budget  3000
set wm_budget   3000
set ahb_budget  3000
set scan_budget 3000

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: test_mode bypasses ixm_reset_sync so that rst_n resets the clk
# flops directly. scan_en stays free, because it rises and falls within the
# pattern and every clock gate and scan flop must be timed in both positions.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Clocks, ports and crossings
# ----------------------------------------------------------------------------

# The path counts from the project's root, where synthesis, the layout and
# sign-off all read the constraints.
source constraints/common.sdc
