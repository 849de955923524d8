# ============================================================================
# route.tcl   Detailed routing
# ============================================================================

set stage_input 4_grt.odb
set hold_corner fast
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

detailed_route \
  -output_drc $out_dir/reports/5_route_drc.rpt \
  -output_maze $out_dir/reports/5_route_maze.log \
  -droute_end_iter $route_iterations \
  -verbose 1

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set violations [detailed_route_num_drvs]
puts "Detailed route: $violations violations"

write_db $out_dir/5_route.odb
