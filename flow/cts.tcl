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
# A pin behind a clock gate of its own takes the gate with it, and the gate
# then stands where the hook buffer would.
proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

set macro_clocks {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend macro_clocks $inst $iterm
    set driver [driver_of [$iterm getNet]]
    set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {$driver ne {} && [string match ICG* [[[$driver getInst] getMaster] getName]] && [llength $loads] == 1} {
      set gate [$driver getInst]
      [$gate findITerm CLK] disconnect
      $gate swapMaster [$db findMaster $clock_macro_gate]
      dict set macro_gates $iterm $gate
    } else {
      $iterm disconnect
    }
  }
}
puts "Macro clocks: [dict size $macro_gates] pins behind their own clock gate"

# Spare flops would stretch the local trees out to their islands, which took
# 30 to 35 ps onto every register of three columns; they go back on the
# finished tree at a leaf beside them.
set spare_clocks {}
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      lappend spare_clocks $iterm
    }
  }
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

set core     [$block getCoreArea]
set core_x0  [expr {[$core xMin] / double($dbu)}]
set core_w   [expr {[$core dx] / double($dbu)}]
set column_w [expr {$core_w / $clock_taps}]

proc column_at {x} {
  set column [expr {int(($x - $::core_x0) / $::column_w)}]
  return [expr {min($::clock_taps - 1, max(0, $column))}]
}

proc column_of {inst} {
  return [column_at [inst_x $inst]]
}

# Each tap stands at the middle of its column's registers, or of the
# column where it has none
set column_x {}
foreach pin [all_registers -clock $pin_clock -clock_pins] {
  set x [inst_x [sta::sta_to_db_inst [$pin instance]]]
  dict lappend column_x [column_at $x] $x
}
set tap_x {}
for {set column 0} {$column < $clock_taps} {incr column} {
  if {[dict exists $column_x $column]} {
    set members [dict get $column_x $column]
    lappend tap_x [expr {[tcl::mathop::+ {*}$members] / [llength $members]}]
  } else {
    lappend tap_x [expr {$core_x0 + ($column + 0.5) * $column_w}]
  }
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

# ----------------------------------------------------------------------------
# Clock gates by column
# ----------------------------------------------------------------------------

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

# A binary tree along the south band, its root beside the clock port, whose
# driver then sees only the root's input. Each node stands at the middle of
# the registers below it, so that the trunk is shortest to the dense middle
# columns, whose local trees are the deepest, and longest to the sparse
# ends. Columns are evened out once the local trees stand.
set trunk_y [expr {[$core yMin] / double($dbu) + $clock_trunk_y}]
set levels  [expr {int(round(log($clock_taps) / log(2)))}]
set port_box [[$block findBTerm $pin_clock] getBBox]
set root_x  [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]

set node_x [dict create $levels $tap_x]
for {set level [expr {$levels - 1}]} {$level > 0} {incr level -1} {
  set span [expr {$clock_taps >> $level}]
  set positions {}
  set index 0
  foreach {left right} [dict get $node_x [expr {$level + 1}]] {
    set members {}
    for {set column [expr {$index * $span}]} {$column < ($index + 1) * $span} {incr column} {
      if {[dict exists $column_x $column]} {
        lappend members {*}[dict get $column_x $column]
      }
    }
    if {$members eq {}} {
      lappend positions [expr {($left + $right) / 2.0}]
    } else {
      lappend positions [expr {[tcl::mathop::+ {*}$members] / [llength $members]}]
    }
    incr index
  }
  dict set node_x $level $positions
}
dict set node_x 0 [list $root_x]

# Repeaters split every edge that is longer than the repeater distance. They
# come in pairs, so that every path from the root holds as many inverters
# as every other.
set repeats {}
for {set level 1} {$level <= $levels} {incr level} {
  set counts {}
  set index 0
  foreach x [dict get $node_x $level] {
    set parent [lindex [dict get $node_x [expr {$level - 1}]] [expr {$index / 2}]]
    set needed [expr {max(0, int(ceil(abs($x - $parent) / $clock_trunk_repeat_distance)) - 1)}]
    lappend counts [expr {2 * (($needed + 1) / 2)}]
    incr index
  }
  dict set repeats $level $counts
}

set inverter_sizes $clock_trunk_inverters
set root_sizes [expr {$levels % 2 ? $clock_trunk_inverters : $clock_trunk_buffers}]
set root [new_cell [lindex $root_sizes end] clock_trunk_0_0 $root_x $trunk_y]
[$root findITerm A] connect $clock_net
set root_net [new_clock_net clock_trunk_0_0]
[$root findITerm Y] connect $root_net

set sinks [lmap iterm [$clock_net getITerms] {expr {[$iterm getInst] eq $root ? [continue] : $iterm}}]

# Stages from the root down, each the cells that drive one span of wire
set trunk_stages [list [list $root]]
set drivers [list $root_net]
set trunk_nets [list $root_net]
for {set level 1} {$level <= $levels} {incr level} {
  set counts [dict get $repeats $level]
  set most [tcl::mathfunc::max {*}$counts]
  set parents [dict get $node_x [expr {$level - 1}]]
  set level_stages [lrepeat [expr {$most + 1}] {}]
  set outputs {}
  set index 0
  foreach x [dict get $node_x $level] count $counts {
    set parent_x [lindex $parents [expr {$index / 2}]]
    set from [lindex $drivers [expr {$index / 2}]]
    for {set step 0} {$step <= $count} {incr step} {
      if {$step < $count} {
        set name clock_trunk_${level}_${index}_repeat_$step
        set cell_x [expr {$parent_x + ($x - $parent_x) * ($step + 1) / ($count + 1)}]
        set slot $step
      } else {
        set name clock_trunk_${level}_$index
        set cell_x $x
        set slot $most
      }
      set cell [new_cell [lindex $inverter_sizes end] $name $cell_x $trunk_y]
      set net [new_clock_net $name]
      [$cell findITerm A] connect $from
      [$cell findITerm Y] connect $net
      lset level_stages $slot [concat [lindex $level_stages $slot] [list $cell]]
      if {$level < $levels || $step < $count} {
        lappend trunk_nets $net
      }
      set from $net
    }
    lappend outputs $from
    incr index
  }
  lappend trunk_stages {*}[lmap stage $level_stages {expr {$stage eq {} ? [continue] : $stage}}]
  set drivers $outputs
}
set taps $drivers

foreach iterm $sinks {
  $iterm disconnect
  $iterm connect [lindex $taps [column_of [$iterm getInst]]]
}

create_ndr -name clock_trunk -width [list $clock_trunk_layers $clock_trunk_wire_width] \
  -spacing [list $clock_trunk_layers $clock_trunk_wire_spacing]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set trunk_cells [get_cells clock_trunk_*]
set_dont_touch $trunk_cells
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]

puts [format "Trunk: %d stages at y %.1f um, nodes at x %s um" [llength $trunk_stages] $trunk_y \
  [join [lmap level [lsort -integer [dict keys $node_x]] {join [lmap x [dict get $node_x $level] {format %.0f $x}] " "}] ", "]]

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
# Macro clocks
# ----------------------------------------------------------------------------

# Flop clock pins of clk, macros left out
proc flop_clock_pins {} {
  return [lmap pin [all_registers -clock $::pin_clock -clock_pins] {
    expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? [continue] : $pin}
  }]
}

# The macros' scheduled lead on the flops of their clock, taken from the
# flops' mean latency as built
proc macro_target {} {
  set sum 0.0
  set pins [flop_clock_pins]
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set ::flop_mean [expr {$sum / [llength $pins]}]
  return [expr {$::flop_mean - [dict get $::clock_targets clk] + [dict get $::clock_targets macro]}]
}

# Hangs a macro's hook buffer on the tap of its column through a chain of
# the given number of small buffers. The chain stands beside the hook, so
# that its delay is that of its cells and only the tap drives a long wire.
proc hang_macro {hooks name stages} {
  foreach inst [$::block getInsts] {
    if {[string match ${name}_delay_* [$inst getName]]} {
      set net [[output_of $inst] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  foreach hook $hooks {
    set input [clock_input $hook]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
  }

  lassign [[lindex $hooks 0] getLocation] hook_x hook_y
  set tap [lindex $::taps [column_at [expr {$hook_x / double($::dbu)}]]]
  set from $tap
  for {set stage 0} {$stage < $stages} {incr stage} {
    set delay [new_cell $::clock_delay_buffer ${name}_delay_$stage [expr {$hook_x / double($::dbu)}] \
      [expr {$hook_y / double($::dbu)}]]
    set net [new_clock_net ${name}_delay_$stage]
    [$delay findITerm A] connect $from
    [$delay findITerm Y] connect $net
    set from $net
  }
  foreach hook $hooks {
    [clock_input $hook] connect $from
  }
}

# Chains first from assumed delays of the hook and of a stage. They go on
# before the trunk is sized and the columns are evened out, because they
# load the taps.
estimate_parasitics -placement
set macro_target [macro_target]
set hooks {}
set tap_latency [latency [[[driver_of [lindex $taps 0]] getInst] getName]/Y]
proc place_hook {hook iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {[[[$iterm getInst] getBBox] yMin] / double($::dbu) - 2.0}]
  $hook setLocation [expr {round($x * $::dbu) - [[$hook getMaster] getWidth] / 2}] [expr {round($y * $::dbu)}]
  $hook setPlacementStatus PLACED
}

# The gates of one macro's pins hang on one chain, so that a read and a
# write at the same edge see it at once, and the other pins of a macro on
# one hook buffer
dict for {inst pins} $macro_clocks {
  set gates {}
  set gated {}
  set open {}
  foreach iterm $pins {
    if {[dict exists $macro_gates $iterm]} {
      set gate [dict get $macro_gates $iterm]
      place_hook $gate $iterm
      lappend gates $gate
      lappend gated $iterm
    } else {
      lappend open $iterm
    }
  }
  if {$gates ne {}} {
    dict set hooks clock_macro_[dict size $hooks] [list $gates [lindex $gated 0] 0]
  }
  if {$open ne {}} {
    set name clock_macro_[dict size $hooks]
    set hook [new_cell $clock_hook_buffer $name 0 0]
    place_hook $hook [lindex $open 0]
    set net [new_clock_net $name]
    [$hook findITerm Y] connect $net
    foreach iterm $open {
      $iterm connect $net
    }
    dict set hooks $name [list [list $hook] [lindex $open 0] 0]
  }
}
set stages [expr {max(0, int(round(($macro_target - $tap_latency - $clock_hook_delay) / $clock_delay_step)))}]
dict for {name hook} $hooks {
  lassign $hook cells iterm
  hang_macro $cells $name $stages
  dict set hooks $name [list $cells $iterm $stages]
}

# ----------------------------------------------------------------------------
# Trunk sized to its slew
# ----------------------------------------------------------------------------

# The trunk is built of its largest cells. From the taps up, each stage
# then takes the smallest cell that holds the slew at every input that it
# drives to the trunk's limit, so that no stage loads the one above it more
# than it must.
proc worst_load_slew {cell} {
  set worst 0.0
  foreach iterm [[[output_of $cell] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

# Each cell one size up at a time until it holds the slew or is the largest
proc upsize_to_slew {cells} {
  while {$cells ne {}} {
    estimate_parasitics -placement
    set still {}
    foreach cell $cells {
      set sizes [expr {$cell eq $::root ? $::root_sizes : $::inverter_sizes}]
      set size [lsearch $sizes [[$cell getMaster] getName]]
      if {[worst_load_slew $cell] > $::clock_trunk_slew && $size < [llength $sizes] - 1} {
        $cell swapMaster [$::db findMaster [lindex $sizes [expr {$size + 1}]]]
        lappend still $cell
      }
    }
    set cells $still
  }
}

unset_dont_touch $trunk_cells
foreach stage [lreverse $trunk_stages] {
  foreach cell $stage {
    set sizes [expr {$cell eq $root ? $root_sizes : $inverter_sizes}]
    $cell swapMaster [$db findMaster [lindex $sizes 0]]
  }
  upsize_to_slew $stage
}

# A stage sized under the largest cells above it can see a slower edge
# once those are sized down
upsize_to_slew [concat {*}$trunk_stages]
set_dont_touch $trunk_cells
estimate_parasitics -placement

set trunk_report {}
foreach stage $trunk_stages {
  set slews [lmap cell $stage {worst_load_slew $cell}]
  set masters [lsort -unique [lmap cell $stage {regsub {_ASAP7_75t_.*} [[$cell getMaster] getName] {}}]]
  lappend trunk_report [format "%s %.0f" [join $masters /] [tcl::mathfunc::max {*}$slews]]
}
puts "Trunk cells and worst slew they drive (ps): [join $trunk_report {, }]"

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

# Mean and latest flop latency of each column, by its tap
proc column_latency {} {
  set values {}
  foreach pin [flop_clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set tap [tap_of [$inst findITerm [get_property $pin name]]]
    if {$tap ne {}} {
      dict lappend values $tap [get_property $pin arrival_max_rise]
    }
  }
  set latency {}
  dict for {tap list} $values {
    dict set latency $tap [list [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] [tcl::mathfunc::max {*}$list]]
  }
  return $latency
}

# A column whose tree is shallower than the deepest gets small buffers
# ahead of its tree's root, one at a time to the one furthest behind. A
# column only gets one where its mean stays no later than the deepest's and
# its latest flop no later than the latest of all, so that the evening out
# never adds to the insertion delay.
proc delay_tap {tap_net name} {
  set loads [lmap iterm [$tap_net getITerms] {
    expr {[$iterm isInputSignal] && ![string match clock_macro_* [[$iterm getInst] getName]] ? $iterm : [continue]}
  }]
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

set latency [column_latency]
set deepest [tcl::mathfunc::max {*}[lmap entry [dict values $latency] {lindex $entry 0}]]
set latest  [tcl::mathfunc::max {*}[lmap entry [dict values $latency] {lindex $entry 1}]]
set steps {}
set added 0
while {$added < 4 * $clock_taps} {
  set behind {}
  set behind_gap 0.0
  dict for {tap entry} $latency {
    lassign $entry mean last
    set step [expr {[dict exists $steps $tap] ? [dict get $steps $tap] : $clock_delay_step}]
    set gap [expr {$deepest - $mean}]
    if {$gap >= $step && $last + $step <= $latest && $gap > $behind_gap} {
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
  set before [lindex [dict get $latency $behind] 0]
  set latency [column_latency]
  dict set steps $behind [expr {max(5.0, [lindex [dict get $latency $behind] 0] - $before)}]
}
puts [format "Columns: %d delay buffers, mean and latest flop of each %s ps" $added \
  [join [lmap tap [lsort -dictionary [dict keys $latency]] {format %.1f/%.1f {*}[dict get $latency $tap]}] " "]]

# ----------------------------------------------------------------------------
# Macro chains tuned
# ----------------------------------------------------------------------------

# Each chain from its macro's measured miss against the flops as they now
# stand
set macro_target [macro_target]
for {set pass 0} {$pass < 2} {incr pass} {
  dict for {name hook} $hooks {
    lassign $hook cells iterm stages
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set miss [expr {[latency $pin] - $macro_target}]
    set step $clock_delay_step
    if {$stages > 0} {
      set first [lindex $cells 0]
      set input [clock_input $first]
      set step [expr {([latency [$first getName]/[[$input getMTerm] getName]] - [latency ${name}_delay_0/A]) / $stages}]
    }
    set change [expr {int(round(-$miss / $step))}]
    if {$change != 0} {
      set stages [expr {max(0, $stages + $change)}]
      hang_macro $cells $name $stages
      dict set hooks $name [list $cells $iterm $stages]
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

# Read and write clocks of one macro
set apart 0.0
dict for {inst pins} $macro_clocks {
  set arrivals [lmap pin $pins {latency [$inst getName]/[[$pin getMTerm] getName]}]
  set apart [expr {max($apart, [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals])}]
}
puts [format "Macro clocks: pins of one macro at most %.1f ps apart" $apart]

# ----------------------------------------------------------------------------
# Spare flops on the tree
# ----------------------------------------------------------------------------

# The clock port that a net reaches through buffers and inverters alone,
# with no clock gate on the way, or nothing
proc ungated_port {net} {
  while {[$net getBTerms] eq {}} {
    set driver [driver_of $net]
    if {$driver eq {} || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set input {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq {}} {
      return {}
    }
    set net $input
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Each spare flop takes the leaf net of its nearest flop that runs on clk
# with no clock gate on the way. Clock gates and the macros' delay chains
# sit higher in the tree, and the register block's hclk flops on another
# clock, so neither lends its net.
set leaves {}
set leaf_ports {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $leaf_ports [$net getName]]} {
      dict set leaf_ports [$net getName] [ungated_port $net]
    }
    if {[dict get $leaf_ports [$net getName]] eq $pin_clock} {
      lassign [$inst getLocation] x y
      lappend leaves [list $x $y $net]
    }
  }
}
if {$leaves eq {}} {
  error "spare flops: no flop on an ungated leaf of $pin_clock"
}
foreach iterm $spare_clocks {
  lassign [[$iterm getInst] getLocation] x y
  set best {}
  set nearest 0
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
    if {$best eq {} || $distance < $nearest} {
      set best [lindex $leaf 2]
      set nearest $distance
    }
  }
  $iterm connect $best
}
puts "Spare flops: [llength $spare_clocks] on ungated $pin_clock leaves beside them"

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

# Latency by sink class at the slow corner with the late derate, from the
# clock edge at the port, the later of the two edges
proc sink_latency {pin source} {
  set rise [expr {[get_property $pin arrival_max_rise] - [get_property $source arrival_max_rise]}]
  set fall [expr {[get_property $pin arrival_max_fall] - [get_property $source arrival_max_fall]}]
  return [expr {max($rise, $fall)}]
}

set classes {}
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      dict lappend classes "[get_name $clock] flop" [sink_latency $pin $source]
    }
  }
}
set source [get_ports $pin_clock]
dict for {inst pins} $macro_clocks {
  foreach iterm $pins {
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    dict lappend classes "$pin_clock macro" [sink_latency $pin $source]
  }
}
set channel [open $report a]
puts $channel "\nClock latency by sink class, slow corner, late derate (ps)\n"
puts $channel [format "%-12s %6s %8s %8s %8s" class sinks min max mean]
dict for {class values} $classes {
  puts $channel [format "%-12s %6d %8.1f %8.1f %8.1f" [join $class _] [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
puts $channel ""
close $channel

report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
report_tns
report_worst_slack -max
report_worst_slack -min

write_db $out_dir/3_cts.odb
