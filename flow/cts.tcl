# ============================================================================
# cts.tcl   Clock trunk, local trees, macro clocks and repair
# ============================================================================

set stage_input 2_place.odb
set hold_corner fast
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x * $::dbu) - $width / 2}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Nets take a suffix, because a Verilog module can't hold a net and a cell
# of one name
proc new_clock_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc inst_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

# Latest arrival of the rising clock edge at a pin, in ps
proc latency {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree would balance the macros against the flops; they go back on it
# once it stands, at the point that gives them their own earlier schedule.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      dict lappend macro_clocks $inst $iterm
      $iterm disconnect
    }
  }
}

# ----------------------------------------------------------------------------
# Clock gates by column
# ----------------------------------------------------------------------------

set core     [$block getCoreArea]
set core_x0  [expr {[$core xMin] / double($dbu)}]
set core_w   [expr {[$core dx] / double($dbu)}]
set column_w [expr {$core_w / $clock_taps}]

proc column_of {inst} {
  set column [expr {int(([inst_x $inst] - $::core_x0) / $::column_w)}]
  return [expr {min($::clock_taps - 1, max(0, $column))}]
}

proc center_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

# A gate whose registers lie in several columns would pull its whole gated
# tree under one tap. Each further column gets a copy of the gate, with the
# same enable and test inputs, so that every local tree stays in its column.
# Every gate then stands at the middle of its own registers.
set clock_net [[$block findBTerm $pin_clock] getNet]
set gate_copies 0
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set groups {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      dict lappend groups [column_of [$load getInst]] $load
    }
  }
  set columns [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap {column loads} $groups {list $column [llength $loads]}]]]
  set columns [lmap {column count} $columns {set column}]
  foreach column [lrange $columns 1 end] {
    set loads [dict get $groups $column]
    set copy [new_cell [[$gate getMaster] getName] [$gate getName]_column_$column {*}[center_of $loads]]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [new_clock_net [$copy getName]]
    [$copy findITerm GCLK] connect $net
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    incr gate_copies
  }
  lassign [center_of [dict get $groups [lindex $columns 0]]] x y
  $gate setLocation [expr {round($x * $dbu) - [[$gate getMaster] getWidth] / 2}] [expr {round($y * $dbu)}]
}
puts "Clock gates: $gate_copies copies for registers in further columns"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# A binary tree along the south band: the root in the middle of the core,
# each level halving the span, the last level one tap in the middle of each
# column. Every tap lies the same wire length from the root.
set trunk_y  [expr {[$core yMin] / double($dbu) + $clock_trunk_y}]
set levels   [expr {int(round(log($clock_taps) / log(2)))}]

set sinks [$clock_net getITerms]

set drivers [list $clock_net]
set trunk_nets [list $clock_net]
for {set level 0} {$level <= $levels} {incr level} {
  set count [expr {1 << $level}]
  set outputs {}
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$core_x0 + (2 * $index + 1) * $core_w / (2 * $count)}]
    set buffer [new_cell [lindex $clock_trunk_cells $level] clock_trunk_${level}_$index $x $trunk_y]
    set net [new_clock_net clock_trunk_${level}_$index]
    [$buffer findITerm A] connect [lindex $drivers [expr {$index / 2}]]
    [$buffer findITerm Y] connect $net
    lappend outputs $net
  }
  set drivers $outputs
  if {$level < $levels} {
    lappend trunk_nets {*}$outputs
  }
}
set taps $drivers

foreach iterm $sinks {
  $iterm disconnect
  $iterm connect [lindex $taps [column_of [$iterm getInst]]]
}

create_ndr -name clock_trunk -width [list $clock_trunk_layers $clock_trunk_width] \
  -spacing [list $clock_trunk_layers $clock_trunk_spacing]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [get_cells clock_trunk_*]
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]

puts [format "Trunk: %d levels, %d taps %.1f um apart at y %.1f um" \
  [expr {$levels + 1}] [llength $taps] $column_w $trunk_y]

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------

# The tree builder starts at the clock sources and would buffer the trunk
# again, so each tap stands in as the source of a clock of its own while
# the local trees are built, gated branches balanced with the rest.
set period [get_property [get_clocks $pin_clock] period]
delete_clock [get_clocks $pin_clock]
foreach net $taps {
  create_clock -name [$net getName] -period $period [get_pins [[[driver_of $net] getInst] getName]/Y]
}

# The trunk carries its own rule; the local trees keep the default width
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers end] \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none

foreach net $taps {
  delete_clock [get_clocks [$net getName]]
}
create_clock -name $pin_clock -period $period [get_ports $pin_clock]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Columns evened out
# ----------------------------------------------------------------------------

# Tap of a register clock pin, back through the tree and its clock gates
proc tap_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {[regexp "^clock_trunk_${::levels}_\\d+_net\$" [$net getName]]} {
      return [$net getName]
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set iterm [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$iterm eq "NULL"} {
      return {}
    }
  }
}

proc column_means {} {
  set sums {}
  foreach pin [all_registers -clock $::pin_clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set tap [tap_of [$inst findITerm [get_property $pin name]]]
    if {$tap ne {}} {
      dict lappend sums $tap [get_property $pin arrival_max_rise]
    }
  }
  set means {}
  dict for {tap values} $sums {
    dict set means $tap [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# A column whose tree is shallower than the deepest gets small buffers
# ahead of its tree's root, one at a time to the one furthest behind, until
# every column ends within about half a buffer of the deepest
proc delay_tap {tap_net name} {
  set loads [lmap iterm [$tap_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set delay [new_cell $::clock_delay_buffer $name [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  set net [new_clock_net $name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$delay findITerm A] connect $tap_net
  [$delay findITerm Y] connect $net
}

set means [column_means]
set deepest [tcl::mathfunc::max {*}[dict values $means]]
set steps {}
set added 0
while {$added < 4 * $clock_taps} {
  set behind {}
  set behind_gap 0.0
  dict for {tap mean} $means {
    set step [expr {[dict exists $steps $tap] ? [dict get $steps $tap] : $clock_delay_step}]
    set gap [expr {$deepest - $mean}]
    if {$gap > 0.6 * $step && $gap > $behind_gap} {
      set behind $tap
      set behind_gap $gap
    }
  }
  if {$behind eq {}} {
    break
  }
  delay_tap [$block findNet $behind] [regsub {_net$} $behind {}]_delay_$added
  incr added
  estimate_parasitics -placement
  set before [dict get $means $behind]
  set means [column_means]
  dict set steps $behind [expr {max(5.0, [dict get $means $behind] - $before)}]
}
puts [format "Columns: %d delay buffers, column means %s ps" $added \
  [join [lmap tap [lsort [dict keys $means]] {format %.1f [dict get $means $tap]}] " "]]

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------

# The macros' scheduled lead on the flops of their clock, taken from the
# flops' mean latency as built
set sum 0.0
set count 0
foreach pin [all_registers -clock $pin_clock -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
set flop_mean [expr {$sum / $count}]
set macro_target [expr {$flop_mean - [dict get $clock_targets clk] + [dict get $clock_targets macro]}]

# Hangs a macro's hook buffer on the tap of its column through a chain of
# the given number of small buffers. The chain stands beside the hook, so
# that its delay is that of its cells and only the tap drives a long wire.
proc hang_macro {hook stages} {
  set name [$hook getName]
  foreach inst [$::block getInsts] {
    if {[string match ${name}_delay_* [$inst getName]]} {
      set net [[output_of $inst] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  set input [$hook findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }

  lassign [$hook getLocation] hook_x hook_y
  set column [expr {int(($hook_x / double($::dbu) - $::core_x0) / $::column_w)}]
  set tap [lindex $::taps [expr {min($::clock_taps - 1, max(0, $column))}]]
  set from $tap
  for {set stage 0} {$stage < $stages} {incr stage} {
    set delay [new_cell $::clock_delay_buffer ${name}_delay_$stage [expr {$hook_x / double($::dbu)}] \
      [expr {$hook_y / double($::dbu)}]]
    set net [new_clock_net ${name}_delay_$stage]
    [$delay findITerm A] connect $from
    [$delay findITerm Y] connect $net
    set from $net
  }
  $input connect $from
}

# Chains first from assumed delays of the hook and of a stage, then from
# each macro's measured miss
set hooks {}
set tap_latency [latency [[[driver_of [lindex $taps 0]] getInst] getName]/Y]
dict for {inst pins} $macro_clocks {
  set name clock_macro_[dict size $hooks]
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[[$inst getBBox] yMin] / double($dbu) - 2.0}]
  set hook [new_cell $clock_hook_buffer $name $x $y]
  set net [new_clock_net $name]
  [$hook findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set stages [expr {max(0, int(round(($macro_target - $tap_latency - $clock_hook_delay) / $clock_delay_step)))}]
  hang_macro $hook $stages
  dict set hooks $inst [list $hook $stages]
}
estimate_parasitics -placement

for {set pass 0} {$pass < 2} {incr pass} {
  dict for {inst hook} $hooks {
    lassign $hook hook stages
    set pin [lindex [dict get $macro_clocks $inst] 0]
    set miss [expr {[latency [$inst getName]/[[$pin getMTerm] getName]] - $macro_target}]
    set step $clock_delay_step
    if {$stages > 0} {
      set step [expr {([latency [$hook getName]/A] - [latency [$hook getName]_delay_0/A]) / $stages}]
    }
    set change [expr {int(round(-$miss / $step))}]
    if {$change != 0} {
      set stages [expr {max(0, $stages + $change)}]
      hang_macro $hook $stages
      dict set hooks $inst [list $hook $stages]
    }
  }
  estimate_parasitics -placement
}

set spread {}
dict for {inst pins} $macro_clocks {
  foreach pin $pins {
    lappend spread [expr {[latency [$inst getName]/[[$pin getMTerm] getName]] - $macro_target}]
  }
}
set spread [lsort -real $spread]
puts [format "Macro clocks: %d pins, flops at %.1f ps mean, target %.1f ps, off by %+.1f to %+.1f ps" \
  [llength $spread] $flop_mean $macro_target [lindex $spread 0] [lindex $spread end]]

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_reorder.tcl]

# ----------------------------------------------------------------------------
# Legalization and timing repair
# ----------------------------------------------------------------------------

detailed_placement
write_db $out_dir/3_1_cts_tree.odb

# The constraints are read again with the tree built, so that port budgets
# count from the registers' mean clock arrival
delete_clock -all
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $out_dir/reports/3_cts.rpt
report_clock_latency > $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
report_tns
report_worst_slack -max
report_worst_slack -min

write_db $out_dir/3_cts.odb
