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
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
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

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spares and ties by island, and the names of the spare prefix that fit no
# island
set spare_cells {}
set spare_ties {}
set spare_strays {}
foreach island $spare_islands {
  dict set spare_cells $island {}
  dict set spare_ties $island {}
}
set spare_pattern "^${spare_prefix}([join $spare_islands |])_(\[0-9\]+|tie\[0-9\]+)\$"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_prefix* $name]} {
    continue
  }
  if {![regexp $spare_pattern $name -> island index]} {
    lappend spare_strays $name
  } elseif {[string match tie* $index]} {
    dict lappend spare_ties $island $inst
  } else {
    dict lappend spare_cells $island $inst
  }
}
set spare_per_island [tcl::mathop::+ {*}[dict values $spare_mix]]

proc spare_names {insts} {
  return [lmap inst $insts {$inst getName}]
}

check spare_count {
  set problems {}
  set found 0
  dict for {island cells} $spare_cells {
    incr found [llength $cells]
    if {[llength $cells] != $spare_per_island} {
      lappend problems "$island holds [llength $cells]"
    }
  }
  if {$spare_strays ne {}} {
    lappend problems "[llength $spare_strays] of no island, such as [lindex $spare_strays 0]"
  }
  set ties [llength [concat {*}[dict values $spare_ties]]]
  report spare_count [expr {$problems eq {}}] [format "%d cells, %d islands of %d wanted, %d ties%s" \
    $found [llength $spare_islands] $spare_per_island $ties \
    [expr {$problems eq {} ? "" : ": [join [lrange $problems 0 5] {; }]"}]]
}

check spare_mix {
  set problems {}
  dict for {island cells} $spare_cells {
    set counts {}
    foreach inst $cells {
      dict incr counts [[$inst getMaster] getName]
    }
    foreach {master count} $spare_mix {
      set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
      if {$have != $count} {
        lappend problems "$island has $have $master"
      }
      dict unset counts $master
    }
    dict for {master count} $counts {
      lappend problems "$island has $count $master"
    }
  }
  report spare_mix [expr {$problems eq {}}] [expr {$problems eq {} \
    ? "every island holds the [expr {[llength $spare_mix] / 2}] masters of the mix" \
    : [join [lrange $problems 0 5] {; }]}]
}

# Every data input on a tie of its own island, every flop clock from the
# clock port, and no other load on a tie net
check spare_inputs {
  set problems {}
  set tied 0
  set clocked 0
  dict for {island cells} $spare_cells {
    set ties [spare_names [dict get $spare_ties $island]]
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set pin "[$inst getName]/[$mterm getName]"
        if {[$iterm isClocked]} {
          set root [clock_root $iterm]
          if {$root eq $spare_clock_port} {
            incr clocked
          } else {
            lappend problems "$pin reaches $root"
          }
          continue
        }
        set net [$iterm getNet]
        set driver {}
        if {$net ne "NULL"} {
          foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
              set driver [$candidate getInst]
            }
          }
        }
        if {$driver ne {} && [[$driver getMaster] getName] eq $spare_tie_cell && [$driver getName] in $ties} {
          incr tied
        } else {
          lappend problems "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      }
    }
    set members [spare_names $cells]
    foreach tie [dict get $spare_ties $island] {
      set net [[single_output $tie] getNet]
      if {$net eq "NULL"} {
        lappend problems "[$tie getName] drives no net"
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend problems "[$net getName] reaches port [$bterm getName]"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $members} {
          lappend problems "[$net getName] loads [[$iterm getInst] getName]"
        }
      }
    }
  }
  if {$tied == 0 || $clocked == 0} {
    lappend problems "$tied tied inputs and $clocked flop clocks"
  }
  report spare_inputs [expr {$problems eq {}}] [format "%d inputs on their island's ties, %d flop clocks from %s%s" \
    $tied $clocked $spare_clock_port [expr {$problems eq {} ? "" : ": [join [lrange $problems 0 5] {; }]"}]]
}

check spare_outputs {
  set problems {}
  set open 0
  foreach inst [concat {*}[dict values $spare_cells]] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        incr open
      } else {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
      }
    }
  }
  report spare_outputs [expr {$problems eq {} && $open > 0}] [format "%d outputs open%s" \
    $open [expr {$problems eq {} ? "" : ", [llength $problems] connected: [join [lrange $problems 0 5] {; }]"}]]
}

# A DEF holds no do-not-touch flag, so only the placement status is read
check spare_status {
  set spares [concat {*}[dict values $spare_cells] {*}[dict values $spare_ties]]
  set loose [lmap inst $spares {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    list [$inst getName] [$inst getPlacementStatus]
  }]
  report spare_status [expr {$loose eq {} && $spares ne {}}] [format "%d of %d spares and ties FIRM%s" \
    [expr {[llength $spares] - [llength $loose]}] [llength $spares] \
    [expr {$loose eq {} ? "" : ": [join [lrange $loose 0 5] {; }]"}]]
}

# Logic cell farthest from its nearest island box, as its distance in DEF
# units, its name and that island
proc farthest_logic_cell {boxes} {
  set farthest -1.0
  set farthest_cell {}
  set farthest_island {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [matches_any [$master getName] {TAPCELL* FILLER* DECAP*}] || [string match $::spare_prefix* [$inst getName]]} {
      continue
    }
    lassign [box_center [$inst getBBox]] x y
    set nearest Inf
    foreach box $boxes {
      lassign $box island x0 y0 x1 y1
      set dx [expr {max($x0 - $x, 0, $x - $x1)}]
      set dy [expr {max($y0 - $y, 0, $y - $y1)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_island $island
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [$inst getName]
      set farthest_island $nearest_island
    }
  }
  return [list $farthest $farthest_cell $farthest_island]
}

# Bound on the distance from a logic cell to its nearest island (um). Both
# outlines measure 90.1 um at placement, from the north ends of the macro
# channels down to the column islands, and 10 um is left for the cells that
# the clock tree and the repair steps move or add.
set spare_reach 100.0

# Distance from each logic cell's center to the nearest point of an island
check spare_spread {
  set boxes {}
  set missing {}
  foreach island $spare_islands {
    set members [concat [dict get $spare_cells $island] [dict get $spare_ties $island]]
    if {$members eq {}} {
      lappend missing $island
      continue
    }
    set x0 [[[lindex $members 0] getBBox] xMin]
    set y0 [[[lindex $members 0] getBBox] yMin]
    set x1 [[[lindex $members 0] getBBox] xMax]
    set y1 [[[lindex $members 0] getBBox] yMax]
    foreach inst $members {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend boxes [list $island $x0 $y0 $x1 $y1]
  }
  if {$boxes eq {}} {
    error "no island is placed"
  }
  lassign [farthest_logic_cell $boxes] farthest farthest_cell farthest_island
  if {$farthest_cell eq {}} {
    error "no logic cell"
  }
  set farthest_um [expr {$farthest / double($dbu)}]
  report spare_spread [expr {$missing eq {} && $farthest_um <= $spare_reach}] \
    [format "%d of %d islands%s, farthest logic cell %.3f um from %s (%s), bound %.1f um" \
      [llength $boxes] [llength $spare_islands] [expr {$missing eq {} ? "" : " ([join $missing {, }] missing)"}] \
      $farthest_um $farthest_island $farthest_cell $spare_reach]
}

puts "[expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
