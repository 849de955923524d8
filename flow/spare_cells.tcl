# ============================================================================
# spare_cells.tcl   Spare-cell islands for metal-only changes
# ============================================================================

# Sourced by the placement stage once the port strips stand and before the
# first placement, so that the islands keep out of the strips and every
# other cell places around them. An island is packed into free sites of
# adjacent rows, nearest its target point first, and stays FIRM.

proc spare_box_free {box obstacles} {
  lassign $box x0 y0 x1 y1
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
      return 0
    }
  }
  return 1
}

# Row segments that hold the given box along x, bottom to top
proc spare_rows_at {x0 x1 y0 count} {
  set found {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      lappend found [list [$box yMin] $row]
    }
  }
  set found [lsort -integer -index 0 $found]
  if {[llength $found] < $count} {
    return {}
  }
  set rows [lrange $found 0 [expr {$count - 1}]]
  set step [[[lindex [lindex $rows 0] 1] getSite] getHeight]
  for {set index 1} {$index < $count} {incr index} {
    if {[lindex [lindex $rows $index] 0] != [lindex [lindex $rows 0] 0] + $index * $step} {
      return {}
    }
  }
  return [lmap entry $rows {lindex $entry 1}]
}

# ----------------------------------------------------------------------------
# Obstacles: macros with halo, fixed cells, blockages and regions
# ----------------------------------------------------------------------------

set spare_halo_x [expr {round($macro_halo_x * $dbu)}]
set spare_halo_y [expr {round($macro_halo_y * $dbu)}]
set spare_obstacles {}
set spare_macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend spare_obstacles [list [expr {[$box xMin] - $spare_halo_x}] [expr {[$box yMin] - $spare_halo_y}] \
      [expr {[$box xMax] + $spare_halo_x}] [expr {[$box yMax] + $spare_halo_y}]]
    lappend spare_macros $inst
  } elseif {[$inst isFixed]} {
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# ----------------------------------------------------------------------------
# Targets from the macros and the core
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set rams {}
set filters {}
foreach inst $spare_macros {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $ram_master} {
    lappend rams [list [$box xMin] [$box xMax] [$box yMin]]
  } else {
    lappend filters [list [$box xMin] [$box yMin] [$box yMax]]
  }
}
set rams [lsort -integer -index 0 $rams]
if {[llength $rams] != 12 || [llength $filters] == 0} {
  error "spare cells: found [llength $rams] run-buffer and [llength $filters] filter macros"
}

# The two mirrored banks of a pair share a pin channel, so a column is a pair
set ram_bottom [lindex [lindex $rams 0] 2]
set band_y     [expr {$ram_bottom - $spare_halo_y}]
set spare_targets {}
for {set pair 0} {$pair < 6} {incr pair} {
  set x [expr {([lindex [lindex $rams [expr {2 * $pair}]] 0] + [lindex [lindex $rams [expr {2 * $pair + 1}]] 1]) / 2}]
  dict set spare_targets column$pair [list $x [expr {round($band_y - $spare_column_rise * $dbu)}]]
}

set west_edge  [lindex [lindex $rams 0] 0]
set east_edge  [lindex [lindex $rams end] 1]
set center_x0  [lindex [lindex $rams 5] 1]
set center_x1  [lindex [lindex $rams 6] 0]
set center_x   [expr {($center_x0 + $center_x1) / 2}]
set filter_x   [tcl::mathfunc::min {*}[lmap filter $filters {lindex $filter 0}]]
set filter_y0  [tcl::mathfunc::min {*}[lmap filter $filters {lindex $filter 1}]]
set filter_y1  [tcl::mathfunc::max {*}[lmap filter $filters {lindex $filter 2}]]

dict set spare_targets row_input [list [expr {([$core xMin] + $west_edge) / 2}] [$core yCenter]]
dict set spare_targets merge     [list $center_x [expr {($ram_bottom + [$core yMax]) / 2}]]
dict set spare_targets registers [list $center_x [expr {[$core yMin] + round($spare_south_rise * $dbu)}]]
dict set spare_targets filter    [list [expr {$filter_x - round(($filter_pin_keepout + $spare_filter_setback) * $dbu)}] \
                                       [expr {($filter_y0 + $filter_y1) / 2}]]
dict set spare_targets ports     [list [expr {($east_edge + [$core xMax]) / 2}] [expr {([$core yMin] + $filter_y0) / 2}]]

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

set tie [$db findMaster $spare_tie_cell]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set island_w [expr {int(ceil($spare_island_width * $dbu / $site_w)) * $site_w}]
set spare_clock [[$block findBTerm $spare_clock_port] getNet]

# Cells of one island in order, largest first, so that each row packs well
set spare_masters {}
foreach {master count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_masters [$db findMaster $master]
  }
}

# Row contents for a width: each row starts with its tie cell
set rows_of_cells {}
set row {}
set used [$tie getWidth]
foreach master $spare_masters {
  if {$used + [$master getWidth] > $island_w} {
    lappend rows_of_cells $row
    set row {}
    set used [$tie getWidth]
  }
  lappend row $master
  incr used [$master getWidth]
}
lappend rows_of_cells $row
set island_rows [llength $rows_of_cells]

set spare_count 0
set tie_count 0
foreach island $spare_islands {
  lassign [dict get $spare_targets $island] target_x target_y

  # Nearest free box, in rings of one island around the target
  set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
  set island_h [expr {$island_rows * $row_h}]
  set placed {}
  for {set ring 0} {$ring < $spare_search_rings && $placed eq {}} {incr ring} {
    set candidates {}
    for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx} {
      for {set dy [expr {-$ring}]} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} {
          continue
        }
        set x [expr {$target_x - $island_w / 2 + $dx * $island_w / 2}]
        set y [expr {$target_y - $island_h / 2 + $dy * $island_h}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_w) * $site_w}]
        lappend candidates [list [expr {hypot($dx * $island_w / 2, $dy * $island_h)}] $x $y]
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance x y
      set rows [spare_rows_at $x [expr {$x + $island_w}] $y $island_rows]
      if {$rows eq {}} {
        continue
      }
      set y0 [[[lindex $rows 0] getBBox] yMin]
      set box [list $x $y0 [expr {$x + $island_w}] [expr {$y0 + $island_h}]]
      if {[spare_box_free $box $spare_obstacles]} {
        set placed [list $x $rows]
        lappend spare_obstacles $box
        break
      }
    }
  }
  if {$placed eq {}} {
    error "spare cells: no room for island $island near ([expr {$target_x / double($dbu)}], [expr {$target_y / double($dbu)}]) um"
  }
  lassign $placed x0 rows

  set number 0
  foreach cells $rows_of_cells row [lrange $rows 0 [expr {$island_rows - 1}]] {
    set y [[$row getBBox] yMin]
    set orient [$row getOrient]
    set x $x0

    set tie_inst [odb::dbInst_create $block $tie [format "%s%s_tie%d" $spare_prefix $island [lsearch -exact $rows $row]]]
    $tie_inst setOrient $orient
    $tie_inst setLocation $x $y
    $tie_inst setPlacementStatus FIRM
    set tie_net [odb::dbNet_create $block [format "%s%s_low%d" $spare_prefix $island [lsearch -exact $rows $row]]]
    foreach mterm [$tie getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        [$tie_inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    incr x [$tie getWidth]
    incr tie_count

    foreach master $cells {
      set inst [odb::dbInst_create $block $master [format "%s%s_%02d" $spare_prefix $island $number]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set clocked 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        if {[$iterm isClocked]} {
          $iterm connect $spare_clock
          set clocked 1
        } else {
          $iterm connect $tie_net
        }
      }

      # The clock tree moves every sink to its own nets, which a
      # do-not-touch cell refuses, so the flops are kept by FIRM alone
      if {!$clocked} {
        $inst setDoNotTouch 1
      }
      incr x [$master getWidth]
      incr number
      incr spare_count
    }
    $tie_inst setDoNotTouch 1
    $tie_net setDoNotTouch 1
  }
  puts [format "Spare island %-10s %2d cells in %d rows at (%.2f, %.2f) um, target (%.2f, %.2f) um" \
    $island $number $island_rows [expr {$x0 / double($dbu)}] [expr {[[[lindex $rows 0] getBBox] yMin] / double($dbu)}] \
    [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}]]
}
puts "Spare cells: $spare_count cells and $tie_count ties in [llength $spare_islands] islands"
