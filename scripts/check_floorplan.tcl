# ============================================================================
# check_floorplan.tcl   Placed design against floorplan and scan targets
# ============================================================================

# Usage: openroad -exit scripts/check_floorplan.tcl. FLOORPLAN_DEF (the
# floorplan with scan flops) and PLACED_DEF name other layouts than the
# flow's. Every failed or unfinished check fails the run.

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
set checks 0

proc report {name passed detail} {
  incr ::checks
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-4s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# Runs one check body; an error inside it is a failure of that check
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report $name 0 "could not run: $message"
  }
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set floorplan_def "$out_dir/1_floorplan.def"
set placed_def    "$out_dir/${design_name}_placed.def"
foreach {variable name} {FLOORPLAN_DEF floorplan_def PLACED_DEF placed_def} {
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
  if {![file readable [set $name]]} {
    puts "FAIL  inputs                 [set $name] cannot be read"
    puts "0 passed, 1 failed"
    exit 1
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $placed_def

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set rams {}
set filters {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $ram_master    { lappend rams $inst } \
    $filter_master { lappend filters $inst }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

check outline {
  set width  [expr {[$core dx] / double($dbu)}]
  set height [expr {[$core dy] / double($dbu)}]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  lassign $core_aspect aspect_low aspect_high
  set passed [expr {abs($height - $core_height) <= $row_height && $width / $height >= $aspect_low
                    && $width / $height <= $aspect_high}]
  if {$core_width ne ""} {
    set passed [expr {$passed && abs($width - $core_width) < 0.001}]
  }
  report outline $passed [format "core %.3f x %.3f um, aspect %.2f (%s to %s), frozen width %s" \
    $width $height [expr {$width / $height}] $aspect_low $aspect_high \
    [expr {$core_width eq "" ? "not set" : $core_width}]]
}

# Taken from the floorplan, where every flop already has its scan form
check utilization {
  set file [open $floorplan_def]
  set inside 0
  set area 0.0
  set counted 0
  while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no LEF master $master_name"
      }
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
      incr counted
    }
  }
  close $file
  if {$counted == 0} {
    error "no components in $floorplan_def"
  }
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  report utilization [expr {abs($utilization - 100.0 * $core_utilization) <= 0.5}] \
    [format "%.2f%% at the floorplan (%d cells and macros), target %.0f%%" \
      $utilization $counted [expr {100.0 * $core_utilization}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch  [expr {[lindex $m4_tracks 1] - $m4_origin}]

# Side of the macro where its signal pins lie, and whether its clock pin
# sits in the south half
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  set off_track 0
  set clock_south 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    lassign [box_center $pin] x y
    dict set sides [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}] 1
    if {($y - $::m4_origin) % $::m4_pitch != 0} {
      incr off_track
    }
    if {[string match *clk* [[$iterm getMTerm] getName]] && $y > ([$box yMin] + [$box yMax]) / 2} {
      set clock_south 0
    }
  }
  return [list [dict keys $sides] $off_track $clock_south]
}

check macro_count {
  report macro_count [expr {[llength $rams] == 12 && [llength $filters] == 2}] \
    "[llength $rams] $ram_master, [llength $filters] $filter_master"
}

check macro_legal {
  set problems {}
  set macros [concat $rams $filters]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "[$inst getName] leaves the core"
    }
    lassign [pin_side $inst] sides off_track
    if {$off_track > 0} {
      lappend problems "[$inst getName] has $off_track pins off the M4 tracks"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  report macro_legal [expr {$problems eq {}}] \
    [expr {$problems eq {} ? "inside the core, apart, fixed, pins on M4 tracks" : [join $problems {; }]}]
}

# Region and bank of a run-buffer macro from its name
proc ram_slot {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp -nocase {region[^[:alnum:]]*([[:alnum:]])} $plain -> region]
      && [regexp -nocase {bank[^[:alnum:]]*([0-9]+)} $plain -> bank]} {
    return [list [string map -nocase {a 0 b 1 c 2} $region] $bank]
  }
  if {![regexp {([0-9]+)[^0-9]*$} $plain -> index]} {
    error "$name names no region and bank"
  }
  return [list [expr {$index / 4}] [expr {$index % 4}]]
}

check ram_orientation {
  set problems {}
  foreach inst $rams {
    set orient [$inst getOrient]
    set box [$inst getBBox]
    lassign [pin_side $inst] sides off_track clock_south
    set wanted [expr {$orient eq "R180" ? "east" : "west"}]
    if {$orient ni {R180 MX}} {
      lappend problems "[$inst getName] is $orient"
    } elseif {$sides ne $wanted || !$clock_south} {
      lappend problems "[$inst getName] has pins on $sides, clock south $clock_south"
    }
    set gap [expr {[$core yMax] - [$box yMax]}]
    if {$gap < 0 || $gap >= $m4_pitch} {
      lappend problems "[$inst getName] top edge [um $gap] um below the core edge"
    }
  }
  report ram_orientation [expr {$problems eq {}}] \
    [expr {$problems eq {} ? "R180 and MX, pins facing the channels, clocks south, tops on the north edge" \
      : [join $problems {; }]}]
}

# West to east: pairs of R180 and MX facing a channel, pairs back to back,
# one region per channel, banks 0 and 1 west of the center and 2 and 3 east
check ram_pairs {
  set problems {}
  set order [lsort -integer -index 1 [lmap inst $rams {list $inst [[$inst getBBox] xMin]}]]
  set channel [expr {round($ram_channel * $dbu)}]
  for {set pair 0} {$pair < 6} {incr pair} {
    set left  [lindex $order [expr {2 * $pair}] 0]
    set right [lindex $order [expr {2 * $pair + 1}] 0]
    set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
    if {[$left getOrient] ne "R180" || [$right getOrient] ne "MX" || $gap != $channel} {
      lappend problems "pair $pair: [$left getOrient] and [$right getOrient] [um $gap] um apart"
    }
    lassign [ram_slot [$left getName]] left_region left_bank
    lassign [ram_slot [$right getName]] right_region right_bank
    set banks [expr {$pair < 3 ? {0 1} : {2 3}}]
    if {$left_region != $right_region || [list $left_bank $right_bank] ne $banks} {
      lappend problems "pair $pair holds regions $left_region and $right_region, banks $left_bank and $right_bank"
    }
    if {$pair % 3 != 0} {
      set previous [lindex $order [expr {2 * $pair - 1}] 0]
      if {[[$previous getBBox] xMax] != [[$left getBBox] xMin]} {
        lappend problems "pair $pair does not abut pair [expr {$pair - 1}]"
      }
    }
  }
  report ram_pairs [expr {$problems eq {}}] \
    [expr {$problems eq {} ? "6 pairs, [um $channel] um channels, back to back, one region a channel" \
      : [join $problems {; }]}]
}

check filter_macros {
  set problems {}
  set east_group [lindex [lsort -integer [lmap inst $rams {expr {[[$inst getBBox] xMax]}}]] end]
  foreach inst $filters {
    lassign [pin_side $inst] sides
    if {[$inst getOrient] ni {R0 MX} || $sides ne "west"} {
      lappend problems "[$inst getName] is [$inst getOrient] with pins $sides"
    }
    if {[[$inst getBBox] xMin] < $east_group} {
      lappend problems "[$inst getName] lies west of the east macro group"
    }
  }
  report filter_macros [expr {$problems eq {}}] \
    [expr {$problems eq {} ? "upright in the east logic, pins facing west" : [join $problems {; }]}]
}

check keep_outs {
  set halo_x [expr {round($macro_halo_x * $dbu)}]
  set halo_y [expr {round($macro_halo_y * $dbu)}]
  set zones [lmap inst [concat $rams $filters] {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
         [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  }]
  set keepout [expr {round($filter_pin_keepout * $dbu)}]
  foreach inst $filters {
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]]
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  report keep_outs [expr {$intruders eq {}}] [format "%d cells within %.2f x %.2f um of a macro or %.1f um of a filter macro's pins%s" \
    [llength $intruders] $macro_halo_x $macro_halo_y $filter_pin_keepout \
    [expr {$intruders eq {} ? "" : " ([join [lrange $intruders 0 4] {, }])"}]]
}

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

check pins {
  set scale [expr {[$core dx] / double($dbu) / [lindex $pin_south_span 2]}]
  set south_from [expr {[$core xMin] + round([lindex $pin_south_span 0] * $scale * $dbu)}]
  set south_to   [expr {[$core xMin] + round([lindex $pin_south_span 1] * $scale * $dbu)}]
  set problems {}
  set counts {west 0 east 0 south 0 north 0}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
      lappend problems "$name is not placed once"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } else {
      set edge north
    }
    dict incr counts $edge
    switch $edge {
      west {
        set wanted_patterns $pins_west
        set layers $pin_layers_side
      }
      east {
        set wanted_patterns $pins_east
        set layers $pin_layers_side
      }
      south {
        set wanted_patterns [concat $pins_south_west $pin_clock $pins_south_east]
        set layers $pin_layers_south
      }
      default {
        set wanted_patterns {}
        set layers {}
      }
    }
    if {![matches_any $name $wanted_patterns]} {
      lappend problems "$name on the $edge edge"
    } elseif {$layer ni $layers} {
      lappend problems "$name on $layer"
    } elseif {$edge eq "south" && ([$box xMin] < $south_from || [$box xMax] > $south_to)} {
      lappend problems "$name at x [um [$box xMin]] outside [um $south_from] to [um $south_to]"
    }
  }
  report pins [expr {$problems eq {}}] [format "west %d, east %d, south %d, north %d%s" \
    [dict get $counts west] [dict get $counts east] [dict get $counts south] [dict get $counts north] \
    [expr {$problems eq {} ? "" : ": [join [lrange $problems 0 5] {; }]"}]]
}

check routing_layers {
  set problems {}
  set top [[$tech findLayer M7] getRoutingLevel]
  foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    if {[[$tech findLayer $high] getRoutingLevel] > $top || [[$tech findLayer $low] getRoutingLevel] < 1} {
      lappend problems "layers $range"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
        if {($supply && [[$box getTechLayer] getName] ne "M9") || (!$supply && $level > $top)} {
          lappend problems "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  report routing_layers [expr {$problems eq {}}] [expr {$problems eq {} \
    ? "signals $signal_layers, clocks $clock_layers, supply pins on M9" : [join [lrange $problems 0 5] {; }]}]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_repeater {inst} {
  return [matches_any [[$inst getMaster] getName] {BUF* INV* CKINV* HB*}]
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Port that a clock pin traces back to, through repeaters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return none
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set iterm [$driver findITerm CLK]
    } elseif {[is_repeater $driver]} {
      set iterm [single_input $driver]
    } else {
      return [$driver getName]
    }
  }
  return none
}

# Next scan element loaded by a net, through repeaters: a scan input, a
# lockup latch, or a scan output port. Functional loads end the search.
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match $::scan_out_port* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [string match $::scan_lockup_masters $master]} {
        lappend found [list latch $inst]
      } elseif {[is_repeater $inst]} {
        set output [[single_output $inst] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

check scan_chains {
  set problems {}
  set lengths {}
  set visited {}
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set latches 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend problems "no $scan_in_port\[$chain\]"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set clock {}
    set pending_latch {}
    set end {}
    set last {}
    while {$end eq {}} {
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        lappend problems "chain $chain forks or breaks after $length flops ([llength $next] successors [lmap s $next {list [lindex $s 0] [expr {[lindex $s 0] eq "port" ? [lindex $s 1] : [[lindex $s 1] getName]}]}])"
        break
      }
      lassign [lindex $next 0] kind item
      switch $kind {
        port {
          set end $item
        }
        latch {
          set pending_latch [clock_root [$item findITerm CLK]]
          set net [[$item findITerm Q] getNet]
          incr latches
        }
        flop {
          if {[dict exists $visited $item]} {
            lappend problems "chain $chain loops"
            break
          }
          dict set visited $item 1
          set root [clock_root [$item findITerm CLK]]
          if {$clock ne {} && $root ne $clock && $pending_latch ne $clock} {
            lappend problems "chain $chain passes from $clock to $root at [$item getName] without a lockup latch of $clock"
          }
          set clock $root
          set pending_latch {}
          set last $item
          incr length
          set net [[$item findITerm QN] getNet]
        }
      }
    }
    if {$end ne "$scan_out_port\[$chain\]"} {
      lappend problems "chain $chain ends at '$end'"
    }
    if {$last ne {} && [string match $sync_first_stage [$last getName]]} {
      lappend problems "chain $chain ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
  }
  set sorted [lsort -integer $lengths]
  if {[llength $lengths] != $scan_chains || [lindex $sorted end] - [lindex $sorted 0] > 1} {
    lappend problems "lengths $sorted"
  }
  if {[dict size $visited] != $scan_flops} {
    lappend problems "[dict size $visited] of $scan_flops scan flops on chains"
  }
  report scan_chains [expr {$problems eq {}}] [format "%d chains of %s flops, %d lockup latches%s" \
    [llength $lengths] [join [lsort -unique -integer $lengths] " or "] $latches \
    [expr {$problems eq {} ? "" : ": [join [lrange $problems 0 5] {; }]"}]]
}

puts "[expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
