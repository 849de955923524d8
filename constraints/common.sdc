# ============================================================================
# common.sdc   Clocks, ports and crossings of every mode
# ============================================================================

# Sourced by each mode's file, which sets clk_period, hclk_period and the
# port budgets first.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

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
# Ports, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

# The port drivers are left out where the hand-off timing models are
# written (view_corner set), because they would count into every arc.
if {![info exists ::view_corner]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Row input, west edge
set row_in  [get_ports {row_valid row_data[*]}]
set row_out [get_ports row_ready]
set_input_delay  {*}$core -max $row_budget $row_in
set_input_delay  {*}$core -min 0           $row_in
set_output_delay {*}$core -max $row_budget $row_out
set_output_delay {*}$core -min 0           $row_out

# Primary output, east edge
set pri_in  [get_ports pri_ready]
set pri_out [get_ports {pri_valid pri_data[*]}]
set_input_delay  {*}$core -max $pri_budget $pri_in
set_input_delay  {*}$core -min 0           $pri_in
set_output_delay {*}$core -max $pri_budget $pri_out
set_output_delay {*}$core -min 0           $pri_out

# Index output, east edge
set idx_in  [get_ports idx_ready]
set idx_out [get_ports {idx_valid idx_data[*] idx_kind[*] idx_last}]
set_input_delay  {*}$core -max $idx_budget $idx_in
set_input_delay  {*}$core -min 0           $idx_in
set_output_delay {*}$core -max $idx_budget $idx_out
set_output_delay {*}$core -min 0           $idx_out

# Sequence watermark, east edge
set wm_in [get_ports {wm_seq[*]}]
set_input_delay  {*}$core -max $wm_budget $wm_in
set_input_delay  {*}$core -min 0          $wm_in

# AHB-Lite slave, mid-south
set ahb_in  [get_ports {ahb_resetn ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set ahb_out [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_input_delay  {*}$fabric -max $ahb_budget $ahb_in
set_input_delay  {*}$fabric -min 0           $ahb_in
set_output_delay {*}$fabric -max $ahb_budget $ahb_out
set_output_delay {*}$fabric -min 0           $ahb_out

# Scan ports
# The chains start and end on clk flops but for the hclk segment at the head
# of one chain, and the tester drives both clocks from one source in shift, so
# the ports are timed against clk alone. A second delay against hclk would
# time every port into the other clock's flops as well.
set scan_in  [get_ports {scan_en scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$core -max $scan_budget $scan_in
set_input_delay  {*}$core -min 0            $scan_in
set_output_delay {*}$core -max $scan_budget $scan_out
set_output_delay {*}$core -min 0            $scan_out

# Reset
# rst_n is asserted asynchronously and released by ixm_reset_sync, or, with
# test_mode high, reaches the clk flops' synchronous reset directly and is
# held still by the tester around each capture edge. It has no input delay,
# is held to one clk period without the tree's latency, and carries no hold
# or removal check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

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

# Requests, acknowledges and resets into clk: held to one clk period
# without the trees' latency, and no hold check, because the clocks keep no
# phase.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to $core_stages
set_false_path -hold -from [get_clocks hclk] -to $core_stages

# Requests, acknowledges and resets into hclk: held to one clk period
# without the trees' latency, and no hold check, because the clocks keep no
# phase.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $fabric_stages
set_false_path -hold -from [get_clocks clk] -to $fabric_stages

# Configuration words into clk, read only after their request has passed
# its synchronizer: held to one clk period, with no hold check. The word and
# the request leave at one hclk edge and the row input can load the word two
# clk edges after the request's first stage samples it, so the bound leaves
# a clk period for the skew and gate delays that it does not time.
set_max_delay $clk_period -ignore_clock_latency -from $config_words -to [get_clocks clk]
set_false_path -hold -from $config_words -to [get_clocks clk]

# Status words into hclk, read only after their request has passed its
# synchronizer: held to one clk period, with no hold check.
set_max_delay $clk_period -ignore_clock_latency -from $status_words -to [get_clocks hclk]
set_false_path -hold -from $status_words -to [get_clocks hclk]
