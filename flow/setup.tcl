# ============================================================================
# setup.tcl   Libraries, design and constraints for a stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[info exists stage_input]} {
  read_db $out_dir/$stage_input
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Stages from the clock tree on time hold at the fast corner too; the views
# are written one corner at a time
if {[info exists hold_corner]} {
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [expr {[info exists view_corner] ? [set ${view_corner}_libs] : $slow_libs}] {
    read_liberty $lib
  }
}

if {![info exists stage_input]} {
  read_verilog $netlist_file
  link_design $design_name
}

# ----------------------------------------------------------------------------
# Constraints and parasitic estimates
# ----------------------------------------------------------------------------

# The ports close through the reset copies' clear pins, which the timer
# leaves out unless told; timed here, rst_n's one-period bound reaches them
set sta_preset_clear_arcs_enabled 1

# A constraint that matches nothing stops the run
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::sdc_file
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-.*(not found|does nothing|is dropped).*$} $messages first]} {
    error "$::sdc_file names something that is not there: $first"
  }
}

# The floorplan reads them after the scan swap, which replaces the flops
# that exceptions name
if {[info exists clock_tree_built]} {
  set ::clock_tree_built 1
}
if {![info exists defer_constraints]} {
  read_constraints
}

source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 0.15
}
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $out_dir/reports

# ----------------------------------------------------------------------------
# Checks shared by the stages
# ----------------------------------------------------------------------------

# Every supply pin of every cell and macro on its net
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {$open ne {}} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
}
