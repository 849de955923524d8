# ============================================================================
# finish.tcl   Fill, extraction, final reports and hand-off files
# ============================================================================

set stage_input 5_1_eco.odb
set hold_corner fast
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose

# The extraction drops the router's patches, so the layout is written first
write_db      $out_dir/6_final.odb
write_def     $out_dir/$design_name.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $out_dir/$design_name.v

# ----------------------------------------------------------------------------
# Extraction and timing at both corners
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design_name.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$design_name.spef
}

set report $out_dir/reports/6_final.rpt
report_clock_latency > $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
report_tns
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}
