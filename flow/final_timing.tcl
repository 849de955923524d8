# ============================================================================
# final_timing.tcl   The final layout's timing at one corner, for a report
# ============================================================================

# Sourced by each report on the final layout, with view_corner set or
# PORT_CORNER (slow or fast) in the environment, and the mode's constraints
# in PNR_SDC. The mean clock arrival that the port delays count from is
# taken with the wires extracted, and the loads of the constraints only hold
# once the parasitics are read after them.
if {![info exists view_corner]} {
  set view_corner [expr {[info exists ::env(PORT_CORNER)] ? $::env(PORT_CORNER) : "slow"}]
}
set stage_input 6_final.odb
set clock_tree_built 1
set defer_constraints 1
source [file join [file dirname [info script]] setup.tcl]

read_spef $out_dir/$design_name.spef
read_constraints
read_spef $out_dir/$design_name.spef
