# ============================================================================
# place.tcl   Placement, scan stitching and design repair
# ============================================================================

set stage_input 1_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

global_placement -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]

# With the chains stitched, every endpoint must be constrained
utl::teeStringBegin
check_setup -unconstrained_endpoints
set unconstrained [string trim [utl::teeStringEnd]]
if {$unconstrained ne ""} {
  error "unconstrained endpoints: $unconstrained"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -buffer_cell $port_buffer
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set driver {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq {} || ![string match BUF* [$driver getName]]} {
    lappend unbuffered [$bterm getName]
  }
}
if {$unbuffered ne {}} {
  puts "Outputs without a port buffer: [llength $unbuffered]"
  buffer_ports -outputs -buffer_cell $port_buffer
}

# ----------------------------------------------------------------------------
# Timing-driven placement and repair
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set scan_enable_loads [llength [[[$block findBTerm $scan_enable_port] getNet] getITerms]]
puts "Scan enable port drives $scan_enable_loads pins"

set report $out_dir/reports/2_place.rpt
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns >> $report
report_worst_slack -max >> $report

write_def     $out_dir/${design_name}_placed.def
write_verilog -remove_cells $tap_cell $out_dir/${design_name}_placed.v
write_db      $out_dir/2_place.odb
