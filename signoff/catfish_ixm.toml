# ============================================================================
# catfish_ixm.toml   Sign-off configuration of catfish_ixm
# ============================================================================

include = "signoff/catfish_ixm.limits.toml"
design  = "design.json"
name    = "$name"

# Release 1.1's outline is the default. The compact outline is judged with
# -D name=catfish_ixm-compact -D layout=build/pnr-compact, and a frozen copy
# of a layout with -D synth=... -D layout=...
[vars]
name   = "catfish_ixm"
synth  = "build/synth/catfish_ixm.v"
layout = "build/pnr"

[files]
synth = "$synth"
def   = "$layout/catfish_ixm.def"
gds   = "$layout/catfish_ixm.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros, with the project's models written from the LEF pins
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Test modes come first: there test_mode hands rst_n straight to the flops
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture", "shift"]
reason = "test_mode bypasses ixm_reset_sync, so rst_n drives the synchronous reset of the clk flops from the tester, which holds it still around each capture edge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released on clk by ixm_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["*cdc*.request", "*cdc*.acknowledge"]
reason = "request and acknowledge of each ixm_cdc_handshake, each into an ixm_sync of the other clock"

[[crossing]]
scheme = "synchroniser"
from   = ["*cdc*.src_rst_flop", "*cdc*.dst_rst_flop"]
reason = "each domain's reset, registered in that domain, into the ixm_sync that holds the far end of each handshake in reset"

[[crossing]]
scheme = "qualified"
from   = ["*cdc*.data"]
reason = "word of ixm_cdc_handshake, held from the request until the acknowledge and loaded by its receiver only on dst_valid, which follows the request's synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_trans[0]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]"]
reason = "NONSEQ and SEQ transfers are taken alike, and no register has a field in write-data bits 23 to 21"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from its hclk flops to clk flops, holding the shifted bit for the later clock"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 16 chains after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# Release 1.3 with the macro clocks gated by access, at least 25% under
# release 1.2's 106.9 mW. The figure is an estimate, since it rests on the
# abstract macro model and the macro power of the limits.
[[goal]]
figure = "power_mw"
max    = 80.0

# ----------------------------------------------------------------------------
# Second bench
# ----------------------------------------------------------------------------

# The same bench with the refill arbitration checker of the specification,
# section 5.7, bound into the leaves' clock gates. It counts for coverage and
# mutants only.
[[extra_bench]]
top      = "catfish_ixm_tb"
files    = ["tb/ixm_refill_check.sv", "tb/catfish_ixm_tb.sv"]
plusargs = ["+test=orders +seed=3"]
