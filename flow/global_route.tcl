# ============================================================================
# global_route.tcl   Global routing and repair on its wires
# ============================================================================

set stage_input 3_cts.odb
set hold_corner fast
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer $clock_wire_layer

global_route \
  -congestion_report_file $out_dir/reports/4_congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/4_congestion_repaired.rpt
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report $out_dir/reports/4_grt.rpt
report_clock_latency > $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
report_tns
report_worst_slack -max
report_worst_slack -min

write_db $out_dir/4_grt.odb
