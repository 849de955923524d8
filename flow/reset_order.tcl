# ============================================================================
# reset_order.tcl   Port closure against the logic's reset at rst_n
# ============================================================================

# Run in the layout tool on the final layout, with PORT_CORNER slow or fast
# and the main mode's constraints in PNR_SDC. The timer leaves the clear pins'
# arcs out unless told, and the ports close through them.
set sta_preset_clear_arcs_enabled 1
source [file join [file dirname [info script]] final_timing.tcl]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# A port is seen closed at an edge if rst_n fell its delay plus its budget
# before it. The logic takes its reset at the edge after the one at which
# late_reset first holds it, a period plus the shortest delay to late_reset
# after the fall at the earliest.
set period [get_property [get_clocks clk] period]
set late [get_pins -quiet u_reset_sync.g_late.late_reset*/D]
if {[llength $late] != 1} {
  error "no single late_reset flop: [llength $late] found"
}
# The constraints take rst_n off hold, so its shortest path is timed again
unset_path_exceptions -hold -from [get_ports rst_n]
set late_min [lindex [find_timing_paths -from [get_ports rst_n] -to $late -path_delay min -unconstrained] 0]
if {$late_min eq {}} {
  error "no timed path from rst_n to late_reset"
}
set late_ps [get_property $late_min arrival]

set report $out_dir/reports/reset_order_$view_corner.rpt
set channel [open $report w]
set header [format "%-10s %9s %9s %9s %9s %9s" port pin_ps budget_ps late_ps period margin_ps]
puts $channel "Port closure at the fall of rst_n, $view_corner corner, [file tail $sdc_file]"
puts $channel $header
puts $header
set failed 0
foreach name {row_ready pri_valid idx_valid} {
  set port_path [lindex [find_timing_paths -from [get_ports rst_n] -to [get_ports $name] -path_delay max] 0]
  if {$port_path eq {}} {
    error "no timed path from rst_n to $name"
  }
  set arrival [get_property $port_path arrival]
  set budget [expr {$period - [get_property $port_path required]}]
  set margin [expr {$period + $late_ps - $arrival - $budget}]
  if {$margin < 0} {
    set failed 1
  }
  set line [format "%-10s %9.1f %9.1f %9.1f %9.1f %9.1f" $name $arrival $budget $late_ps $period $margin]
  puts $channel $line
  puts $line
}
close $channel
if {$failed} {
  error "a port can be seen open at the edge that resets the logic behind it"
}
