# ============================================================================
# eco.tcl   Slew and hold repair on the routed design
# ============================================================================

set stage_input 5_route.odb
set hold_corner fast
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Extraction at both corners
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_route.spef
}
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Slew and hold repair
# ----------------------------------------------------------------------------

# Cells as they stand, to tell the new and resized ones afterwards
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The repair before routing judged slew on estimated wires, and two pins of
# one 135 um net came out 18 ps over the 320 ps limit once extracted (run 18)
set eco_slew_margin 10

global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin

# The input ports get a hold margin of their own (ps) in one more repair.
# Their delays count from the mean clock arrival, and at FF sign-off's
# extraction puts the late east tap's registers later than the layout's own
# does: the port report read +4.3 ps of hold at wm_seq[20] and sign-off -6.5 ps
# (run 56), a gap of 10.8 ps. The margin is about twice that gap. The ports'
# minimum input delays are lowered by it for the repair, and set back
# afterwards.
set eco_port_hold_margin 20
set core_inputs [concat $row_in $pri_in $idx_in $wm_in $scan_in]
set_input_delay {*}$core   -min [expr {-$eco_port_hold_margin}] $core_inputs
set_input_delay {*}$fabric -min [expr {-$eco_port_hold_margin}] $ahb_in
repair_timing -hold -hold_margin $eco_hold_margin
set_input_delay {*}$core   -min 0 $core_inputs
set_input_delay {*}$fabric -min 0 $ahb_in

# Registers that sign-off found narrow on hold at FF get a margin of their own
# (ps) in one more repair, as a larger hold uncertainty at their clock pins
# (the constraints' is 8 ps). Sign-off's extraction reads the clock trunk's
# wide wires at about 3.1 times the layout's resistance and so puts the east
# tap about 29 ps later at FF, which the layout's timing does not see: the
# worst path read +25.4 ps here and +0.8 ps at sign-off (run 58). The list of
# each outline, where there is one, is written from a sign-off by
# scripts/eco_hold_list.py.
set eco_late_hold_margin 30
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "full"}]
set late_list [file join [file dirname [info script]] eco_hold_$outline.txt]
if {[file exists $late_list]} {
  set clock_pins {}
  set channel [open $late_list]
  foreach name [split [read $channel] "\n"] {
    if {$name eq {} || [string match "#*" $name]} {
      continue
    }
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq {}} {
      error "$late_list names $name, which has no clock pin here"
    }
    lappend clock_pins $pin
  }
  close $channel
  puts "Late registers: [llength $clock_pins] from [file tail $late_list]"
  set_clock_uncertainty -hold [expr {8 + $eco_late_hold_margin}] $clock_pins
  repair_timing -hold -hold_margin $eco_hold_margin
  unset_clock_uncertainty -hold $clock_pins
}

# Only the new and resized cells may move in legalization
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# The wires of every net on a changed cell are routed again
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
global_route -end_incremental -congestion_report_file $out_dir/reports/5_eco_congestion.rpt
puts "Slew and hold repair: [llength $changed] cells new or resized, [dict size $touched] nets routed again"

detailed_route \
  -output_drc $out_dir/reports/5_eco_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1
puts "Detailed route: [detailed_route_num_drvs] violations"
global_connect
check_supplies
check_placement -verbose

write_db $out_dir/5_1_eco.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_1_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_1_eco.spef
}
set report $out_dir/reports/5_eco.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} >> $report
report_tns
report_worst_slack -max
report_worst_slack -min
