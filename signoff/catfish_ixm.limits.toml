# ---------------------------------------------------------------------------
# catfish_ixm.limits.toml  Catfish-IXM sign-off limits from the specification
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling at twice the planned 50,000 cells, because synthesis settings
# alone move the count by half. The planned count is tracked by the project.
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis (estimates)
[power]
macro_mw.fakeram_256x128    = 3.5
macro_mw.fakeregfile_128x64 = 1.5

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "capture"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func", "capture"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

# Scan shift drives both clock ports at 100 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Row input, west edge, merge unit abuts
[[timing.port]]
name      = ["row_*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Primary output, east edge
[[timing.port]]
name      = ["pri_*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Index output, east edge
[[timing.port]]
name      = ["idx_*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Sequence watermark, east edge, write path across a channel
[[timing.port]]
name      = ["wm_*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.450]

# AHB-Lite on the fabric clock, mid-south
[[timing.port]]
name      = ["ahb_*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]

# Scan ports, a share of the shift clock period
[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Functional ports while shifting
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads, every port and mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# Sustained rate of two entries every five cycles, from the workload run
[[goal]]
figure = "bench_entries_per_kcycle"
min    = 400

# Frozen outline at RTL freeze: die 479.736 x 118.260 um at 52% utilization
[[goal]]
figure = "die_area_um2"
max    = 56733.6
