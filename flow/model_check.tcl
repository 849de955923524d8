# ============================================================================
# model_check.tcl   Timing model against flat timing by port group
# ============================================================================

set model_side   $::env(MODEL_SIDE)
set model_mode   $::env(MODEL_MODE)
set model_corner $::env(MODEL_CORNER)
set model_sdc    $::env(MODEL_SDC)
set model_dir    $::env(MODEL_VIEWS)
set check_dir    $::env(MODEL_OUT)
set tolerance_ps [expr {[info exists ::env(MODEL_TOLERANCE_PS)] ? $::env(MODEL_TOLERANCE_PS) : 5.0}]

set view_corner $model_corner
set clock_tree_built 1
set defer_constraints 1
file mkdir $check_dir

set case_name    ${model_mode}_$model_corner
set budget_file  $check_dir/budgets_$case_name.sdc
set flat_file    $check_dir/flat_$case_name.tsv
set plain_file   $check_dir/flat_plain_$case_name.tsv
set model_file   $check_dir/model_$case_name.tsv
set compare_file $check_dir/compare_$case_name.rpt

# Clocks and the mode pin stand in no port group. The scan enable is a group
# of its own, apart from the scan inputs.
set control_ports {clk hclk test_mode}
set single_ports  {scan_en}

# A group that no constrained path reaches in this mode
set no_path none

# Launches the reset in the reference timing
set reset_clock reset_reference

proc fail {message} {
  puts "model_check: FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Port groups and their worst slack
# ----------------------------------------------------------------------------

proc port_groups {} {
  set groups [dict create]
  foreach direction {in out} {
    set ports [expr {$direction eq "in" ? [all_inputs] : [all_outputs]}]
    foreach port $ports {
      set name [get_name $port]
      set skip 0
      foreach pattern $::control_ports {
        if {[string match $pattern $name]} {
          set skip 1
        }
      }
      if {$skip} {
        continue
      }
      if {$name in $::single_ports} {
        dict lappend groups $name $port
        continue
      }
      if {![regexp {^([a-z]+)_} $name -> prefix]} {
        fail "port $name has no group prefix"
      }
      dict lappend groups ${prefix}_$direction $port
    }
  }
  if {[dict size $groups] == 0} {
    fail "no data ports"
  }
  return $groups
}

# Rows of group, check, slack in ps, startpoint and endpoint. Outputs count
# only paths launched by clk or hclk, which leaves the reset out of them. A
# group without a constrained path gets the slack "none" and no pins, such
# as the scan enable under case analysis, or the reset, which has no hold
# check.
proc group_slacks {} {
  set ps_per_unit [expr {1.0 / [sta::time_sta_ui 1e-12]}]
  set rows {}
  set clocks {}
  foreach clock [all_clocks] {
    if {[get_name $clock] ne $::reset_clock} {
      lappend clocks $clock
    }
  }
  dict for {group ports} [port_groups] {
    foreach {check delay} {setup max hold min} {
      if {[string match *_in $group] || $group in $::single_ports} {
        set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
      } else {
        set paths [find_timing_paths -from $clocks -to $ports -path_delay $delay \
          -group_path_count 1 -sort_by_slack]
      }
      if {[llength $paths] == 0} {
        lappend rows [list $group $check $::no_path - -]
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        fail "$group has no $check slack ($slack)"
      }
      lappend rows [list $group $check [format %.1f [expr {$slack * $ps_per_unit}]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $rows
}

proc write_rows {file rows} {
  set channel [open $file w]
  puts $channel "group\tcheck\tslack_ps\tstartpoint\tendpoint"
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
}

proc read_rows {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set channel [open $file]
  gets $channel
  set rows {}
  while {[gets $channel line] >= 0} {
    set row [split $line \t]
    if {[llength $row] != 5 || !([string is double -strict [lindex $row 2]] || [lindex $row 2] eq $::no_path)} {
      fail "$file holds a line that cannot be read: $line"
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

# ----------------------------------------------------------------------------
# Flat timing of the routed netlist
# ----------------------------------------------------------------------------

if {$model_side eq "flat"} {
  source [file join [file dirname [info script]] setup.tcl]
  source $::env(TIMING_HOOK)
  foreach file $model_sdc {
    set sdc_file $file
    read_constraints
  }
  read_spef $out_dir/$design_name.spef
  write_rows $flat_file [group_slacks]

  # The model cannot know which clock buffers an outside path shares with
  # the reference pin, so it is judged against flat timing without the
  # removal of clock reconvergence pessimism as well
  set sta_crpr_enabled 0

  # Nor can a Liberty arc leave out the clock latency inside the block, as
  # the reset's bound does. For the reference, and for the top, the reset
  # is timed instead as an input at 0 ps of a virtual copy of clk, which
  # keeps its paths out of the output groups.
  unset_path_exceptions -setup -from [get_ports rst_n]
  create_clock -name $reset_clock -period [get_property [get_clocks clk] period]
  set_input_delay 0 -clock $reset_clock -max [get_ports rst_n]

  write_rows $plain_file [group_slacks]
  set sta_crpr_enabled 1

  # Port budgets as numbers for the top. A delay against a reference pin
  # becomes one against the clock port, with the clock arrival at that pin
  # added to an input delay and taken from an output delay. The late arrival
  # counts where the outside path launches and the early one where it
  # captures, as on-chip variation has it.
  set applied $check_dir/applied_$case_name.sdc
  write_sdc $applied
  set channel [open $applied]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set ps_per_unit [expr {1.0 / [sta::time_sta_ui 1e-12]}]

  set budgets {}
  foreach line [split $text \n] {
    set command [lindex [split [string trim $line]] 0]
    if {$command in {set_input_delay set_output_delay}
        && [regexp {^(.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} $line -> before reference after]} {
      if {![regexp {^(set_\w+_delay) ([-0-9.e]+) (.*)$} $before -> command value rest]} {
        fail "cannot read the delay of: $line"
      }
      set flags [split "$rest $after"]
      if {("-max" in $flags) == ("-min" in $flags)} {
        fail "a delay with a reference pin must be -max or -min alone: $line"
      }
      set late [expr {$command eq "set_input_delay" ? "-max" : "-min"}]
      set side [expr {$late in $flags ? "max" : "min"}]
      set pin [get_pins $reference]
      set arrival [expr {[get_property $pin arrival_${side}_rise] * $ps_per_unit}]
      set number [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
      lappend budgets [format "%s %.4f %s%s" $command $number $rest $after]
      set offset($reference,$side) $arrival
    } elseif {$command in {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate
                           set_driving_cell set_load set_case_analysis set_max_delay set_false_path
                           set_input_delay set_output_delay}
              && ![regexp {get_(pins|cells|nets|lib_cells)} $line]} {
      lappend budgets $line
    }
  }
  foreach key [lsort [array names offset]] {
    puts [format "reference %-60s %.1f ps" $key $offset($key)]
  }

  set channel [open $budget_file w]
  puts $channel [join $budgets \n]
  close $channel
  puts "model_check: flat timing of $model_mode at $model_corner in $flat_file, budgets in $budget_file"
}

# ----------------------------------------------------------------------------
# The model under a top
# ----------------------------------------------------------------------------

if {$model_side eq "model"} {
  source [file join [file dirname [info script]] settings.tcl]
  set model_lef $model_dir/$design_name.lef
  set model_lib $model_dir/${design_name}_$case_name.lib
  foreach file [list $model_lef $model_lib $budget_file $flat_file $plain_file] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }

  read_lef $tech_lef
  foreach lef [concat $cell_lefs [list $model_lef]] {
    read_lef $lef
  }
  foreach lib [concat [set ${model_corner}_libs] [list $model_lib]] {
    read_liberty $lib
  }

  # Top with the block's ports, one instance of the block
  set master [[ord::get_db] findMaster $design_name]
  set widths [dict create]
  set directions [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      set high [expr {[dict exists $widths $base] ? max([dict get $widths $base], $index) : $index}]
      dict set widths $base $high
    } else {
      set base $name
      dict set widths $base -1
    }
    dict set directions $base [string tolower [$mterm getIoType]]
  }
  set declarations {}
  set connections {}
  dict for {base high} $widths {
    set range [expr {$high >= 0 ? " \[$high:0\]" : ""}]
    set direction [dict get $directions $base]
    if {$direction ni {input output}} {
      fail "port $base is $direction"
    }
    lappend declarations "  $direction$range $base;"
    lappend connections "    .$base\($base\)"
  }
  set top_file $check_dir/${design_name}_top.v
  set channel [open $top_file w]
  puts $channel "module ${design_name}_top ([join [dict keys $widths] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $design_name u_block ("
  puts $channel [join $connections ,\n]
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel
  read_verilog $top_file
  link_design ${design_name}_top
  source $::env(TIMING_HOOK)

  source $budget_file

  set model_rows [group_slacks]
  write_rows $model_file $model_rows

  # --------------------------------------------------------------------------
  # Comparison
  # --------------------------------------------------------------------------

  foreach row [read_rows $flat_file] {
    set flat([lindex $row 0],[lindex $row 1]) $row
  }
  foreach row [read_rows $plain_file] {
    set plain([lindex $row 0],[lindex $row 1]) [lindex $row 2]
  }
  set verdict PASS
  set worst 0.0
  set channel [open $compare_file w]
  set header [format "%-8s %-6s %9s %9s %9s %9s %9s  %-5s %s" group check flat model \
    difference reference difference result "flat endpoint"]
  puts $channel $header
  puts $header
  foreach row $model_rows {
    lassign $row group check slack
    if {![info exists flat($group,$check)] || ![info exists plain($group,$check)]} {
      fail "flat timing has no $check slack for $group"
    }
    set flat_slack [lindex $flat($group,$check) 2]
    set plain_slack $plain($group,$check)
    set sides [list $slack $flat_slack $plain_slack]

    # A group without a path passes only where neither side has one
    if {$no_path in $sides} {
      set result [expr {[lsort -unique $sides] eq [list $no_path] ? "PASS" : "FAIL"}]
      set endpoint [expr {$flat_slack eq $no_path ? "no constrained path" : [lindex $flat($group,$check) 4]}]
      set line [format "%-8s %-6s %9s %9s %9s %9s %9s  %-5s %s" $group $check $flat_slack $slack \
        - $plain_slack - $result $endpoint]
    } else {
      set difference [expr {$slack - $plain_slack}]
      set result [expr {abs($difference) <= $tolerance_ps ? "PASS" : "FAIL"}]
      set worst [expr {abs($difference) > abs($worst) ? $difference : $worst}]
      set line [format "%-8s %-6s %9.1f %9.1f %+9.1f %9.1f %+9.1f  %-5s %s" $group $check $flat_slack $slack \
        [expr {$slack - $flat_slack}] $plain_slack $difference $result [lindex $flat($group,$check) 4]]
    }
    if {$result eq "FAIL"} {
      set verdict FAIL
    }
    puts $channel $line
    puts $line
    unset flat($group,$check)
  }
  close $channel
  if {[array size flat] > 0} {
    fail "the model has no slack for [lsort [array names flat]]"
  }
  puts [format "model_check: %s at %s, largest difference %+.1f ps from the reference, tolerance %.1f ps: %s" \
    $model_mode $model_corner $worst $tolerance_ps $verdict]
  if {$verdict ne "PASS"} {
    exit 1
  }
}
