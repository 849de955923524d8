# ============================================================================
# clock_schedule.tcl   Clock latency and skew against the schedule
# ============================================================================

# Runs in sta on a netlist, or in openroad on a placed DEF (CLOCK_DEF). With
# CLOCK_LATENCY_LIST set it judges that list and reads no design.

proc fail {message} {
  puts "clock_schedule: FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

# Target latency in ps by sink class, at the slow corner with the late
# derate, from the clock-tree settings of the layout
# CLOCK_SETTINGS lists the settings and then the outline's file, which may
# set them again
set settings_files [setting CLOCK_SETTINGS "flow/settings.tcl flow/outlines/full.tcl"]
set settings [interp create]
foreach settings_file $settings_files {
  if {![file readable $settings_file]} {
    fail "cannot read $settings_file"
  }
  set channel [open $settings_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set\s+(clock_targets|clock_window|clock_insertion|spare_prefix)\s} $line]} {
      $settings eval $line
    }
  }
  close $channel
}
foreach name {clock_targets clock_window clock_insertion} {
  if {![$settings eval [list info exists $name]]} {
    fail "$settings_files set no $name"
  }
}
set clock_targets [$settings eval {set clock_targets}]
array set target [list \
  clk_flop  [dict get $clock_targets clk] \
  clk_macro [dict get $clock_targets macro] \
  hclk_flop [dict get $clock_targets hclk]]
set spare_prefix [expr {[$settings eval {info exists spare_prefix}] ? [$settings eval {set spare_prefix}] : ""}]
set window_ps    [expr {double([$settings eval {set clock_window}])}]
set insertion_ps [expr {double([$settings eval {set clock_insertion}])}]
interp delete $settings

set macro_cells {fakeram_* fakeregfile_*}
set spare_sinks 0
set spare_rows {}
set late_derate 1.05

# Held off the port-register list: clocks, resets, mode pins and scan ports
set control_ports {clk hclk rst_n ahb_resetn test_mode scan_en scan_in* scan_out*}

set out_dir [setting CLOCK_OUT]
file mkdir $out_dir

set list_header "pin\tcell\tclock\tclass\tport_register\tlatency_ps\tport_groups"

# ----------------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------------

proc class_of {cell clock} {
  foreach pattern $::macro_cells {
    if {[string match $pattern $cell]} {
      return ${clock}_macro
    }
  }
  return ${clock}_flop
}

# Data ports by group, such as row_in for the row inputs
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
      if {![regexp {^([a-z]+)_} $name -> prefix]} {
        fail "port $name has no group prefix"
      }
      dict lappend groups ${prefix}_$direction [sta::get_port_pin $port]
    }
  }
  return $groups
}

proc measure {} {
  set sdc [setting CLOCK_SDC]
  set top [setting CLOCK_TOP catfish_ixm]

  foreach file [concat [setting CLOCK_LIBS] $sdc] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }

  # A placed design after the clock tree, in openroad, with wires estimated
  # from the placement
  if {[info exists ::env(CLOCK_DEF)] && $::env(CLOCK_DEF) ne ""} {
    set design $::env(CLOCK_DEF)
    foreach file [concat [setting CLOCK_LEFS] [list $design]] {
      if {![file readable $file]} {
        fail "cannot read $file"
      }
    }
    foreach lef [setting CLOCK_LEFS] {
      read_lef $lef
    }
    foreach lib [setting CLOCK_LIBS] {
      read_liberty $lib
    }
    read_def $design
    foreach file $sdc {
      read_sdc $file
    }
    source [file join [setting PLATFORM_DIR] setRC.tcl]
    estimate_parasitics -placement
    set ::wires "estimated from the placement"
    return [measure_sinks $design]
  }

  # Standard cells first, because the first library sets the time unit
  set design [setting CLOCK_NETLIST]
  if {![file readable $design]} {
    fail "cannot read $design"
  }
  foreach lib [setting CLOCK_LIBS] {
    read_liberty $lib
  }
  read_verilog $design
  link_design $top
  foreach file $sdc {
    read_sdc $file
  }

  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file readable $::env(CLOCK_SPEF)]} {
      fail "cannot read $::env(CLOCK_SPEF)"
    }
    read_spef $::env(CLOCK_SPEF)
    set ::wires "extracted ($::env(CLOCK_SPEF))"
  } else {
    set ::wires "none, wires count as zero"
  }
  return [measure_sinks $design]
}

proc measure_sinks {design} {
  set_propagated_clock [all_clocks]
  set_timing_derate -late $::late_derate
  set ps_per_unit [expr {1.0 / [sta::time_sta_ui 1e-12]}]

  # Sinks are register clock pins and the clock pins of the macros
  set sinks [all_registers -clock_pins]
  foreach pattern $::macro_cells {
    foreach inst [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern" *] {
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock]} {
          lappend sinks $pin
        }
      }
    }
  }

  # Port registers: the first registers behind data inputs, and the last
  # ones ahead of outputs
  dict for {group pins} [port_groups] {
    if {[string match *_in $group]} {
      set found [sta::find_fanout_pins $pins 1 1 0 0 0 0]
    } else {
      set found [sta::find_fanin_pins $pins 1 1 0 0 0 0]
    }
    foreach pin $found {
      set inst [sta::Pin_instance $pin]
      if {$inst ne "NULL"} {
        set name [get_full_name $inst]
        if {![info exists port_group($name)] || $group ni $port_group($name)} {
          lappend port_group($name) $group
        }
      }
    }
  }

  # Latency counts from the clock edge at the port, so a source latency is
  # left out. The SDC's driving cell on the port stays in. Both edges are
  # read, and the later one is kept.
  set rows {}
  set unclocked {}
  set seen [dict create]
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1

    set clocks [get_property $pin clocks]

    # Spare flops hang on a leaf beside them and are judged apart, since
    # their data input is tied until an ECO uses them
    if {$::spare_prefix ne "" && [string match ${::spare_prefix}* $name]} {
      incr ::spare_sinks
      if {[llength $clocks] != 1} {
        lappend ::spare_rows [list $name none 0.0]
        continue
      }
      set source [lindex [get_property $clocks sources] 0]
      set rise [expr {[get_property $pin arrival_max_rise] - [get_property $source arrival_max_rise]}]
      set fall [expr {[get_property $pin arrival_max_fall] - [get_property $source arrival_max_fall]}]
      lappend ::spare_rows [list $name [get_name $clocks] [expr {max($rise, $fall) * $ps_per_unit}]]
      continue
    }
    if {[llength $clocks] != 1} {
      lappend unclocked $name
      continue
    }
    set clock [get_name $clocks]
    set source [lindex [get_property $clocks sources] 0]
    set rise [expr {[get_property $pin arrival_max_rise] - [get_property $source arrival_max_rise]}]
    set fall [expr {[get_property $pin arrival_max_fall] - [get_property $source arrival_max_fall]}]
    set latency [expr {max($rise, $fall) * $ps_per_unit}]
    set inst [get_full_name [get_cells -of_objects $pin]]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[info exists port_group($inst)]} {
      set port yes
      set groups [join [lsort $port_group($inst)] ,]
    } else {
      set port no
      set groups -
    }
    lappend rows [list $name $cell $clock [class_of $cell $clock] $port [format %.1f $latency] $groups]
  }
  if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] sinks carry no single clock, such as [lindex $unclocked 0]"
  }
  if {[llength $rows] == 0} {
    fail "no clock sinks in $design"
  }

  set list_file [file join $::out_dir clock_latency.tsv]
  set channel [open $list_file w]
  puts $channel $::list_header
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  puts "measured           [llength $rows] sinks of $design, $::spare_sinks spare flops apart"
  puts "parasitics         $::wires"
  puts "latency list       $list_file"
  return $rows
}

# ----------------------------------------------------------------------------
# Read a latency list
# ----------------------------------------------------------------------------

proc read_list {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set channel [open $file]
  gets $channel header
  if {$header ne $::list_header} {
    fail "$file does not start with the latency list header"
  }
  set rows {}
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    set row [split $line \t]
    if {[llength $row] != 7 || ![string is double -strict [lindex $row 5]]} {
      fail "$file line $number cannot be read: $line"
    }
    lappend rows $row
  }
  close $channel
  if {[llength $rows] == 0} {
    fail "$file holds no sinks"
  }
  set ::wires "as measured for $file"
  puts "judged             [llength $rows] sinks of $file"
  return $rows
}

# ----------------------------------------------------------------------------
# Judge
# ----------------------------------------------------------------------------

if {[info exists ::env(CLOCK_LATENCY_LIST)] && $::env(CLOCK_LATENCY_LIST) ne ""} {
  set rows [read_list $::env(CLOCK_LATENCY_LIST)]
} else {
  set rows [measure]
}

# A class whose target reads 'built' takes the mean of its sinks as built
foreach class [array names target] {
  if {$target($class) ne "built"} {
    continue
  }
  set sum 0.0
  set sinks 0
  foreach row $rows {
    if {[lindex $row 3] eq $class} {
      set sum [expr {$sum + [lindex $row 5]}]
      incr sinks
    }
  }
  if {$sinks == 0} {
    fail "class $class has no sink to take its target from"
  }
  set target($class) [expr {round($sum / $sinks)}]
}

set verdict PASS
set worst_insertion -1e9
set worst_pin ""
foreach row $rows {
  lassign $row pin cell clock class port latency groups
  if {![info exists target($class)]} {
    fail "$pin is of class $class, which the schedule does not hold"
  }
  set deviation [expr {$latency - $target($class)}]
  if {$latency > $worst_insertion} {
    set worst_insertion $latency
    set worst_pin $pin
  }
  if {![info exists low($clock)]} {
    set low($clock) $deviation
    set high($clock) $deviation
    set low_pin($clock) $pin
    set high_pin($clock) $pin
    set count($clock) 0
  }
  incr count($clock)
  if {$deviation < $low($clock)} {
    set low($clock) $deviation
    set low_pin($clock) $pin
  }
  if {$deviation > $high($clock)} {
    set high($clock) $deviation
    set high_pin($clock) $pin
  }
  lappend by_class($class) $latency
}

puts ""
puts [format "%-10s %6s %8s %8s %8s %8s" class sinks target min max mean]
foreach class [lsort [array names by_class]] {
  set values $by_class($class)
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $class [llength $values] $target($class) \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}
puts ""

set result [expr {$worst_insertion <= $insertion_ps ? "PASS" : "FAIL"}]
if {$result eq "FAIL"} {
  set verdict FAIL
}
puts [format "insertion          %.1f ps at %s (limit %.0f ps)  %s" \
  $worst_insertion $worst_pin $insertion_ps $result]

foreach clock [lsort [array names count]] {
  set spread [expr {$high($clock) - $low($clock)}]
  set result [expr {$spread <= $window_ps ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} {
    set verdict FAIL
  }
  puts [format "skew %-13s %.1f ps over %d sinks, deviation %+.1f at %s to %+.1f at %s (limit %.0f ps)  %s" \
    $clock $spread $count($clock) $low($clock) $low_pin($clock) $high($clock) $high_pin($clock) $window_ps $result]
}

# Each spare flop on clk, within half the window of the clk flops' target
if {$spare_rows ne {}} {
  set outside {}
  set latencies {}
  foreach row $spare_rows {
    lassign $row pin clock latency
    lappend latencies $latency
    if {$clock ne "clk" || abs($latency - $target(clk_flop)) > $window_ps / 2} {
      lappend outside "$pin ($clock, [format %.1f $latency] ps)"
    }
  }
  set result [expr {$outside eq {} ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} {
    set verdict FAIL
  }
  puts [format "spare flops        %d at %.1f to %.1f ps, wanted on clk at %.1f +- %.0f ps%s  %s" \
    [llength $spare_rows] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
    $target(clk_flop) [expr {$window_ps / 2}] \
    [expr {$outside eq {} ? "" : ", [llength $outside] outside, such as [lindex $outside 0]"}] $result]
}

# ----------------------------------------------------------------------------
# Hand-off table
# ----------------------------------------------------------------------------

# Each SRAM clock pin and each port register, with its measured latency and
# the run and commit that it comes from
set run    [setting CLOCK_RUN unrecorded]
set commit [setting CLOCK_COMMIT unknown]
set sram_note "estimate, kit's abstract SRAM model"

proc summary_line {channel label clock count target values note} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts $channel [string trimright [format "%-12s %-6s %6d %8.1f %8.1f %8.1f %8.1f  %s" $label $clock $count $target \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}] $note]]
}

set handed {}
foreach row [lsort -index 0 $rows] {
  lassign $row pin cell clock class port latency groups
  if {[string match *_macro $class] || $port eq "yes"} {
    lappend handed $row
    if {$port eq "yes"} {
      foreach group [split $groups ,] {
        lappend group_latency([list $group $class]) $latency
      }
    }
  }
}

set table_file [file join $out_dir clock_schedule.rpt]
set channel [open $table_file w]
puts $channel "Clock schedule of the SRAM clock pins and port registers"
puts $channel ""
puts $channel "run          $run"
puts $channel "commit       $commit"
puts $channel "corner       slow, late derate $late_derate"
puts $channel "parasitics   $wires"
puts $channel "latency      from the clock port, later of both edges (ps)"
puts $channel ""

puts $channel "Summary by sink class"
puts $channel ""
puts $channel [format "%-12s %-6s %6s %8s %8s %8s %8s  %s" class clock sinks target min max mean note]
foreach class [lsort [array names by_class]] {
  set note [expr {[string match *_macro $class] ? $sram_note : ""}]
  summary_line $channel $class [lindex [split $class _] 0] [llength $by_class($class)] $target($class) \
    $by_class($class) $note
}
puts $channel ""

puts $channel "Summary by port group, port registers only"
puts $channel ""
puts $channel [format "%-12s %-6s %6s %8s %8s %8s %8s  %s" group clock sinks target min max mean note]
foreach key [lsort [array names group_latency]] {
  lassign $key group class
  set note [expr {[string match *_macro $class] ? "SRAM pins, $sram_note" : ""}]
  summary_line $channel $group [lindex [split $class _] 0] [llength $group_latency($key)] $target($class) \
    $group_latency($key) $note
}
puts $channel ""

puts $channel "Sinks"
puts $channel ""
puts $channel [format "%-64s %-22s %-5s %-10s %-16s %7s %8s %9s  %-10s %s" \
  sink cell clock class port_groups target latency deviation run commit]
foreach row $handed {
  lassign $row pin cell clock class port latency groups
  puts $channel [format "%-64s %-22s %-5s %-10s %-16s %7.1f %8.1f %+9.1f  %-10s %s" \
    $pin $cell $clock $class $groups $target($class) $latency [expr {$latency - $target($class)}] $run $commit]
}
close $channel
puts "hand-off table     [llength $handed] SRAM pins and port registers in $table_file"

puts "clock_schedule: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
