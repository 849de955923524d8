# ============================================================================
# catfish_ixm.sdc   Implementation constraints for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty is one typical view used at every corner, so the macros'
# own arcs carry a 10% derate in place of the 5% of characterized cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode and scan_en are left free, so that placement, the clock tree and
# hold repair see the shift paths and the reset bypass as well as the
# functional ones. Sign-off fixes them per mode.

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Row input, west edge
set row_in  [get_ports {row_valid row_data[*]}]
set row_out [get_ports row_ready]
set_input_delay  {*}$core -max 400 $row_in
set_input_delay  {*}$core -min 0   $row_in
set_output_delay {*}$core -max 400 $row_out
set_output_delay {*}$core -min 0   $row_out

# Primary output, east edge
set pri_in  [get_ports pri_ready]
set pri_out [get_ports {pri_valid pri_data[*]}]
set_input_delay  {*}$core -max 500 $pri_in
set_input_delay  {*}$core -min 0   $pri_in
set_output_delay {*}$core -max 500 $pri_out
set_output_delay {*}$core -min 0   $pri_out

# Index output, east edge
set idx_in  [get_ports idx_ready]
set idx_out [get_ports {idx_valid idx_data[*] idx_kind[*] idx_last}]
set_input_delay  {*}$core -max 500 $idx_in
set_input_delay  {*}$core -min 0   $idx_in
set_output_delay {*}$core -max 500 $idx_out
set_output_delay {*}$core -min 0   $idx_out

# Sequence watermark, east edge
set wm_in [get_ports {wm_seq[*]}]
set_input_delay  {*}$core -max 450 $wm_in
set_input_delay  {*}$core -min 0   $wm_in

# AHB-Lite slave, mid-south
set ahb_in  [get_ports {ahb_resetn ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set ahb_out [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_input_delay  {*}$fabric -max 1000 $ahb_in
set_input_delay  {*}$fabric -min 0    $ahb_in
set_output_delay {*}$fabric -max 1000 $ahb_out
set_output_delay {*}$fabric -min 0    $ahb_out

# Scan ports, 30% of the clk period
# The chains start and end on clk flops but for the hclk segment at the head
# of one chain, and the tester drives both clocks from one source in shift, so
# the ports are timed against clk alone. A second delay against hclk would
# time every port into the other clock's flops as well.
set scan_in  [get_ports {scan_en scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$core   -max 300 $scan_in
set_input_delay  {*}$core   -min 0   $scan_in
set_output_delay {*}$core   -max 300 $scan_out
set_output_delay {*}$core   -min 0   $scan_out

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# rst_n is asserted asynchronously and released by ixm_reset_sync, or, with
# test_mode high, held still by the tester around each capture edge. It has no
# input delay, is held to one clk period without the tree's latency, and
# carries no hold or removal check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# test_mode is static in every mode, so it has no input delay, is held to one
# clk period without the tree's latency, and needs no hold buffers.
set_max_delay 1000 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------

# Signals cross only into the first stage of an ixm_sync, and words only from
# the data register of ixm_cdc_handshake, which holds still from the request
# until the acknowledge returns.
proc clocked_by {clock pattern} {
    set captured {}
    foreach cell [all_registers -clock $clock -cells] {
        dict set captured [get_full_name $cell] 1
    }
    set cells {}
    foreach cell [get_cells $pattern] {
        if {[dict exists $captured [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    return $cells
}
set core_stages   [get_pins -of_objects [clocked_by clk  *sync*.stage1*] -filter "name == D"]
set fabric_stages [get_pins -of_objects [clocked_by hclk *sync*.stage1*] -filter "name == D"]
set config_words  [clocked_by hclk *cdc*.data*]
set status_words  [clocked_by clk  *cdc*.data*]

# Requests, acknowledges and resets into clk: held to one hclk period
# without the trees' latency, and no hold check, because the clocks keep no
# phase.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks hclk] -to $core_stages
set_false_path -hold -from [get_clocks hclk] -to $core_stages

# Requests, acknowledges and resets into hclk: held to one clk period
# without the trees' latency, and no hold check, because the clocks keep no
# phase.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $fabric_stages
set_false_path -hold -from [get_clocks clk] -to $fabric_stages

# Configuration words into clk, read only after their request has passed
# its synchronizer: held to one hclk period, with no hold check.
set_max_delay 2000 -ignore_clock_latency -from $config_words -to [get_clocks clk]
set_false_path -hold -from $config_words -to [get_clocks clk]

# Status words into hclk, read only after their request has passed its
# synchronizer: held to one clk period, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from $status_words -to [get_clocks hclk]
set_false_path -hold -from $status_words -to [get_clocks hclk]
