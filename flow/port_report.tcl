# ============================================================================
# port_report.tcl   Port slack and register distance, one corner a run
# ============================================================================

# Run in the layout tool on the final layout, with PORT_CORNER slow or fast
# and the mode's constraints in PNR_SDC. The table goes to the log and to
# reports/port_CORNER.rpt.

source [file join [file dirname [info script]] final_timing.tcl]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers behind an input or ahead of an output, as the placement finds
# them, without clock gates and shared registers
set shared {}
foreach cell [all_registers -cells] {
  dict set shared [get_full_name $cell] unknown
}
set shared_limit [expr {[dict size $shared] * $port_shared_share}]

proc registers_of {port} {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  set names {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_property $pin instance]]
    if {![dict exists $::shared $name]} {
      continue
    }
    if {[dict get $::shared $name] eq "unknown"} {
      set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      dict set ::shared $name [expr {[llength [get_fanout -from $outputs -endpoints_only -flat]] > $::shared_limit}]
    }
    if {![dict get $::shared $name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

proc pin_center {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc inst_center {name} {
  set box [[$::block findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc worst_slack_of {direction ports delay} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst {}
  foreach path [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Figures by port group
# ----------------------------------------------------------------------------

set report $out_dir/reports/port_$view_corner.rpt
set channel [open $report w]
set header [format "%-8s %-7s %5s %9s %10s %9s %9s %9s" \
  group dir ports registers setup_ps hold_ps max_um mean_um]
puts $channel "Port groups at the $view_corner corner, [file tail $sdc_file]"
puts $channel $header
puts $header

foreach pattern [concat $pins_west $pins_east ahb_*] {
  set group [string trimright $pattern _*]
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    if {$ports eq {}} {
      continue
    }
    set counted {}
    set distances {}
    foreach port $ports {
      lassign [pin_center [get_full_name $port]] pin_x pin_y
      foreach name [registers_of $port] {
        lassign [inst_center $name] x y
        lappend distances [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        dict set counted $name 1
      }
    }
    if {$distances eq {}} {
      error "no register found for the $direction ports of $pattern"
    }
    set setup [worst_slack_of $direction $ports max]
    set hold  [worst_slack_of $direction $ports min]
    set line [format "%-8s %-7s %5d %9d %10s %9s %9.1f %9.1f" $group $direction [llength $ports] [dict size $counted] \
      [expr {$setup eq {} ? "none" : [format %.1f $setup]}] [expr {$hold eq {} ? "none" : [format %.1f $hold]}] \
      [tcl::mathfunc::max {*}$distances] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
    puts $channel $line
    puts $line
  }
}
close $channel

# ----------------------------------------------------------------------------
# Valid and ready outputs
# ----------------------------------------------------------------------------

# Every register behind each one, the synchronized reset included, and the
# start of its worst setup path; with the clear arcs timed that is rst_n's
# bound, so the worst path launched by clk is given apart
set report $out_dir/reports/port_outputs_$view_corner.rpt
set channel [open $report w]
set header [format "%-10s %10s %9s %9s %-52s %9s %9s" port setup_ps clk_ps hold_ps worst_startpoint start_um max_um]
puts $channel "Valid and ready outputs at the $view_corner corner, [file tail $sdc_file]"
puts $channel $header
puts $header

foreach name {row_ready pri_valid idx_valid} {
  set port [get_ports $name]
  lassign [pin_center $name] pin_x pin_y
  set distances {}
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    lassign [inst_center [get_full_name [get_property $pin instance]]] x y
    lappend distances [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  }
  set path [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1] 0]
  set start [get_property [get_property $path startpoint] full_name]
  set clocked [lindex [find_timing_paths -from [get_clocks clk] -to $port -path_delay max -group_path_count 1] 0]
  if {$clocked eq {}} {
    error "no path launched by clk to $name"
  }
  set start_distance none
  if {![get_property [get_property $path startpoint] is_port]} {
    lassign [inst_center [get_full_name [get_property [get_property $path startpoint] instance]]] x y
    set start_distance [format %.1f [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  }
  set line [format "%-10s %10.1f %9.1f %9.1f %-52s %9s %9.1f" $name [get_property $path slack] \
    [get_property $clocked slack] [worst_slack_of output $port min] $start $start_distance \
    [tcl::mathfunc::max {*}$distances]]
  puts $channel $line
  puts $line
}
close $channel
