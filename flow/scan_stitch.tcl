# ============================================================================
# scan_stitch.tcl   Scan chains stitched by location
# ============================================================================

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Visits the flops of one strip as a loop that leaves the south edge along
# one half of the strip and comes back along the other, in bands of the
# given height whose flops are taken in alternating directions.
proc loop_order {flops band} {
  if {[llength $flops] < 2} {
    return [lmap flop $flops {lindex $flop 0}]
  }
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] \
          direction {increasing decreasing} {
    set bands {}
    foreach flop $side {
      dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
    }
    set rows [lsort -integer -$direction [dict keys $bands]]
    set forward 1
    foreach row $rows {
      set members [lsort -integer -index 1 [dict get $bands $row]]
      if {!$forward} {
        set members [lreverse $members]
      }
      lappend order {*}[lmap flop $members {lindex $flop 0}]
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set early_flops {}
foreach register [all_registers -clock $scan_early_clock -edge_triggered -cells] {
  dict set early_flops [sta::sta_to_db_inst $register] 1
}
set late_flops {}
foreach register [all_registers -clock $scan_late_clock -edge_triggered -cells] {
  dict set late_flops [sta::sta_to_db_inst $register] 1
}

set early {}
set late {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set flop [list $inst {*}[inst_center $inst]]
  if {[dict exists $early_flops $inst]} {
    lappend early $flop
  } elseif {[dict exists $late_flops $inst]} {
    lappend late $flop
  } else {
    error "scan flop [$inst getName] is clocked by neither $scan_early_clock nor $scan_late_clock"
  }
}

# ----------------------------------------------------------------------------
# Chains by strip along x
# ----------------------------------------------------------------------------

# Chains take consecutive strips of flops sorted by x, west to east, so
# that chain i starts and ends at the ith scan ports along the south edge.
# The early-clock flops form the head of the chain whose strip holds them.
set total [expr {[llength $early] + [llength $late]}]
set base  [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set lengths [lmap chain [lsearch -all [lrepeat $scan_chains x] x] {
  expr {$base + ($chain < $extra)}
}]

set early_x 0
foreach flop $early {
  incr early_x [lindex $flop 1]
}
set early_x [expr {$early_x / max(1, [llength $early])}]
set late [lsort -integer -index 1 $late]
set before 0
foreach flop $late {
  if {[lindex $flop 1] >= $early_x} {
    break
  }
  incr before
}
set early_chain [expr {min($scan_chains - 1, int(($before + [llength $early] / 2.0) / ($total / double($scan_chains))))}]
if {[llength $early] > [lindex $lengths $early_chain]} {
  error "[llength $early] $scan_early_clock flops do not fit one chain of [lindex $lengths $early_chain]"
}

set band [expr {3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
set next 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [lindex $lengths $chain]
  set head {}
  if {$chain == $early_chain} {
    set head [loop_order $early $band]
    set length [expr {$length - [llength $early]}]
  }
  set strip [lrange $late $next [expr {$next + $length - 1}]]
  incr next $length
  set body [loop_order $strip $band]

  # A synchronizer's first stage may go metastable, so it never ends a chain
  for {set index [expr {[llength $body] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $sync_first_stage [[lindex $body $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set body [concat [lreplace $body $index $index] [list [lindex $body $index]]]
  lappend chains [list $head $body]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# SDFH has only QN, so every flop inverts the shifted data. The lockup latch
# is transparent while the early clock is low: it holds the early flop's old
# value through the early edge until the late flops have sampled it.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set report [open $out_dir/reports/scan_chains.txt w]
puts $report "# chain position instance clock"
set latches 0
set summary {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [lindex $chains $chain] head body
  set previous [port_net "$scan_in_port\[$chain\]"]
  set position 0
  foreach segment [list $head $body] clock [list $scan_early_clock $scan_late_clock] {
    if {$segment eq {}} {
      continue
    }
    if {$position > 0} {
      set last [lindex $head end]
      set suffix [lindex [split [[$last getMaster] getName] _] end]
      set latch [odb::dbInst_create $block [$db findMaster ${scan_lockup_cell}_ASAP7_75t_$suffix] \
        scan_lockup_$chain]
      lassign [inst_center $last] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $previous
      puts $report "$chain - [$latch getName] $scan_early_clock"
      incr latches
    }
    foreach inst $segment {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_[$inst getId]_qn]
        [$inst findITerm QN] connect $previous
      }
      puts $report "$chain $position [$inst getName] $clock"
      incr position
    }
  }

  # The port buffer of scan_out, tied low by the netlist, takes the last flop
  set out_net [port_net "$scan_out_port\[$chain\]"]
  set driver {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || [llength [lsearch -all [lmap iterm [$driver getITerms] {$iterm isInputSignal}] 1]] != 1} {
    error "$scan_out_port\[$chain\] is not driven by a buffer"
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $previous
    }
  }
  lappend summary $position
}
close $report

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && ($net eq "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1)} {
      odb::dbInst_destroy $inst
      break
    }
  }
}

puts "Scan chains: [join $summary { }] flops, [llength $early] $scan_early_clock flops at the head of chain $early_chain, $latches lockup latches"
