# ============================================================================
# pdn.tcl   Power grid from the M1 rails to the M9 pins
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc pdn_connect {grid lower upper} {
  set options {}
  if {[dict exists $::pdn_cut_pitch $lower]} {
    set options [list -cut_pitch [dict get $::pdn_cut_pitch $lower]]
  }
  add_pdn_connect -grid $grid -layers [list $lower $upper] {*}$options
}

# ----------------------------------------------------------------------------
# M9 straps over the filter macros
# ----------------------------------------------------------------------------

# Each filter macro is fed where an M9 strap of each rail crosses it (see
# the feed check below). The M9 straps stand in pairs, VSS and then VDD,
# from the core's west edge plus the offset. Where, at the settings' offset,
# a rail's strap would overlap a filter macro by less than the least overlap,
# the offset is set anew, within one pitch, so that one pair stands centred
# on the macros' column.
set m9_least_overlap 0.5
proc m9_overlaps {offset fx fw} {
  set options [dict get $::pdn_core_straps M9]
  set width   [dict get $options -width]
  set spacing [dict get $options -spacing]
  set pitch   [dict get $options -pitch]
  set result {}
  foreach rail {0 1} {
    set best 0.0
    set first [expr {$::core_x0 + $offset + $rail * ($width + $spacing)}]
    set k [expr {int(floor(($fx - $first) / $pitch))}]
    foreach step {-1 0 1 2} {
      set centre [expr {$first + ($k + $step) * $pitch}]
      set overlap [expr {min($centre + $width / 2, $fx + $fw) - max($centre - $width / 2, $fx)}]
      set best [expr {max($best, $overlap)}]
    }
    lappend result $best
  }
  return $result
}
set filter_fed 1
foreach overlap [m9_overlaps [dict get $pdn_core_straps M9 -offset] $filter_x $filter_w] {
  if {$overlap < $m9_least_overlap} {
    set filter_fed 0
  }
}
if {!$filter_fed} {
  set m9 [dict get $pdn_core_straps M9]
  set half_pair [expr {([dict get $m9 -width] + [dict get $m9 -spacing]) / 2}]
  set first [expr {$filter_x + $filter_w / 2 - $half_pair - $core_x0}]
  set offset [expr {round(fmod($first, [dict get $m9 -pitch]) * 1000) / 1000.0}]
  if {$offset < 0} {
    set offset [expr {$offset + [dict get $m9 -pitch]}]
  }
  dict set pdn_core_straps M9 [dict replace $m9 -offset $offset]
  puts [format "M9 straps: offset %.3f um puts a pair over the filter macros at x %.3f to %.3f um" \
    $offset $filter_x [expr {$filter_x + $filter_w}]]
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
dict for {layer options} $pdn_core_straps {
  add_pdn_stripe -grid core -layer $layer {*}$options
}
foreach {lower upper} {M1 M2 M2 M5 M5 M6 M6 M7 M7 M8 M8 M9} {
  pdn_connect core $lower $upper
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# M5 and M6 over every macro reach its horizontal M4 supply stripes
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells [list $ram_master] \
  -halo  [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
dict for {layer options} $pdn_macro_straps {
  add_pdn_stripe -grid macros -layer $layer {*}$options
}
foreach {lower upper} {M4 M5 M5 M6 M6 M7} {
  pdn_connect macros $lower $upper
}

# The filter macros stand at the east edge, where the core's M7 straps fall
# beside them and its M8 straps cross each macro once or twice. Their grid
# carries its own M7 and M8 straps up to the core's M9 straps.
define_pdn_grid -name filter_macros -macro -voltage_domains CORE \
  -cells [list $filter_master] \
  -halo  [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
dict for {layer options} [dict merge $pdn_macro_straps $pdn_filter_straps] {
  add_pdn_stripe -grid filter_macros -layer $layer {*}$options
}
foreach {lower upper} {M4 M5 M5 M6 M6 M7 M7 M8 M8 M9} {
  pdn_connect filter_macros $lower $upper
}

pdngen

# ----------------------------------------------------------------------------
# Filter macro feed
# ----------------------------------------------------------------------------

# The core's M8 straps stop short of the filter macros, so a macro is fed
# only where an M9 strap of each rail crosses its own M8 straps. Whether one
# does follows from the M9 offset and the macro's place, so the run stops if
# a macro has no M8-to-M9 via on either rail.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $filter_master} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set feeds 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {[[$via getBottomLayer] getName] eq "M8"
            && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          incr feeds
        }
      }
    }
    if {$feeds == 0} {
      error "filter macro [$inst getName] has no M8-to-M9 via on $net_name"
    }
    puts "Filter macro [$inst getName]: $feeds M8-to-M9 vias on $net_name"
  }
}
