# ============================================================================
# views.tcl   Hand-off views of the final layout
# ============================================================================

set view_kind $::env(VIEW_KIND)
set view_mode $::env(VIEW_MODE)
set view_sdc  $::env(VIEW_SDC)
set view_dir  $::env(VIEW_DIR)

# The shared constraints leave the port drivers out wherever view_corner is
# set, so it is set for the models alone. Each mode's SDC is handed off with
# its drivers, as read at the slow corner.
if {$view_kind eq "model"} {
  set view_corner $::env(VIEW_CORNER)
}

set stage_input 6_final.odb
set clock_tree_built 1
set defer_constraints 1
source [file join [file dirname [info script]] setup.tcl]
source $::env(TIMING_HOOK)

file mkdir $view_dir

if {$view_sdc eq ""} {
  error "no constraints for mode $view_mode"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

if {$view_kind ne "lef"} {
  foreach file $view_sdc {
    set sdc_file $file
    read_constraints
  }
  read_spef $out_dir/$design_name.spef
}

# ----------------------------------------------------------------------------
# Constraints as applied
# ----------------------------------------------------------------------------

if {$view_kind eq "sdc"} {
  write_sdc $view_dir/${design_name}_${view_mode}.sdc
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

if {$view_kind eq "model"} {
  # A second corner would lend this one its clock-to-output times, and a
  # port driver would count into every arc, so both are ruled out here
  if {[llength [sta::corners]] != 1} {
    error "the $view_corner model needs one corner loaded, not [llength [sta::corners]]"
  }
  set applied $out_dir/views/${view_mode}_$view_corner.sdc
  file mkdir [file dirname $applied]
  write_sdc $applied
  set channel [open $applied]
  set drivers [regexp -all -line {^\s*set_driving_cell} [read $channel]]
  close $channel
  if {$drivers > 0} {
    error "the constraints of $view_mode hold $drivers set_driving_cell lines, see $applied"
  }

  set model_name ${design_name}_${view_mode}_$view_corner
  write_timing_model -library_name $model_name -cell_name $design_name $view_dir/$model_name.lib
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view_kind eq "lef"} {
  set lef_file $view_dir/$design_name.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  set input [open $lef_file]
  set lef [read $input]
  close $input

  # Supply pins on M9
  # The top connects to the block only on its M9 straps. Where the writer left
  # a supply pin out, or gave it no M9 shape, the pin is written here from the
  # straps of the final layout.
  foreach {net use} {VDD POWER VSS GROUND} {
    set body ""
    regexp "\n  PIN $net\n(.*?)\n  END $net\n" $lef -> body
    if {[regexp {LAYER M9 ;} $body]} {
      puts "abstract: $net has M9 pin shapes"
      continue
    }

    set rects {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
      }
    }
    if {$rects eq {}} {
      error "abstract: $net has no M9 straps in the layout to make its pin from"
    }

    set pin [join [concat [list "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" \
      "      LAYER M9 ;"] $rects [list "    END" "  END $net"]] \n]
    if {$body ne ""} {
      set placed [regsub "\n  PIN $net\n.*?\n  END $net\n" $lef "\n$pin\n" lef]
    } else {
      set placed [regsub "\n(  OBS|END $design_name)\n" $lef "\n$pin\n\\1\n" lef]
    }
    if {!$placed} {
      error "abstract: no place for the $net pin in $lef_file"
    }
    puts "abstract: $net pin written from [llength $rects] M9 straps"
  }

  set output [open $lef_file w]
  puts -nonewline $output $lef
  close $output
}
