# ============================================================================
# views.tcl   Hand-off views of the final layout, one corner a run
# ============================================================================

set view_corner $::env(VIEW_CORNER)
set stage_input 6_final.odb
set clock_tree_built 1
set defer_constraints 1
source [file join [file dirname [info script]] setup.tcl]

set view_dir $out_dir/views
file mkdir $view_dir

# The port drivers of the constraints would count into every arc of the
# timing model, so the model is written from a copy without them
set input [open $sdc_file]
set text [read $input]
close $input
set sdc_file $view_dir/${design_name}_views.sdc
set output [open $sdc_file w]
puts $output [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
close $output
read_constraints
read_spef $out_dir/$design_name.spef

write_timing_model -library_name ${design_name}_$view_corner -cell_name $design_name \
  $view_dir/${design_name}_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  write_sdc $view_dir/$design_name.sdc
}
