# ============================================================================
# floorplan.tcl   Outline, macros, taps, pins, grid and scan flops
# ============================================================================

set defer_constraints 1
source [file join [file dirname [info script]] setup.tcl]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_to_track {layer_name axis value} {
  set grid [$::block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $tracks 0]
  set pitch  [expr {[lindex $tracks 1] - $origin}]
  return [um [expr {$origin + round(([dbu $value] - $origin) / double($pitch)) * $pitch}]]
}

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Area from the netlist
# ----------------------------------------------------------------------------

# Every flop counts at the area of its scan equivalent, because the swap
# follows the floorplan and the outline must hold the swapped netlist.
set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^([^_]+)(_ASAP7_.*)$} $name -> base suffix] && [dict exists $scan_flop_map $base]} {
    set master [$db findMaster [dict get $scan_flop_map $base]$suffix]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]
set tap_master  [$db findMaster $tap_cell]
set ram         [$db findMaster $ram_master]
set ram_width   [um [$ram getWidth]]
set ram_height  [um [$ram getHeight]]
set filter      [$db findMaster $filter_master]

set rows [expr {round($core_height / $row_height)}]
set core_h [expr {$rows * $row_height}]

# Taps: two end caps on each row segment, and one tap every second tap
# distance along a row, since the rows alternate. Rows beside the macros
# break into nine segments, those of the south band are whole.
set ram_rows [expr {int(ceil(($ram_height + $macro_halo_y) / $row_height))}]
set band_rows [expr {$rows - $ram_rows}]
if {$core_width eq ""} {
  set width_estimate [expr {($cell_area + $macro_area) / ($core_utilization * $core_h)}]
  set free_w [expr {$width_estimate - 12 * ($ram_width + 2 * $macro_halo_x)}]
  set taps [expr {2 * ($band_rows + 9 * $ram_rows)
                  + ($band_rows * $width_estimate + $ram_rows * $free_w) / (2 * $tap_distance)}]
  set tap_area [expr {$taps * [master_area $tap_master]}]
  set used [expr {$cell_area + $macro_area + $tap_area}]
  set core_w [expr {ceil($used / ($core_utilization * $core_h) / $site_width) * $site_width}]
} else {
  set core_w $core_width
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
set die_w   [expr {$core_x1 + $core_margin}]
set die_h   [expr {$core_y1 + $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, %d rows" \
  $core_w $core_h $die_w $die_h $rows]
puts [format "Netlist: %.1f um2 of cells with %d flops at scan area, %.1f um2 of macros" \
  $cell_area $flop_count $macro_area]

# ----------------------------------------------------------------------------
# Regions along x
# ----------------------------------------------------------------------------

set group_w [expr {6 * $ram_width + 3 * $ram_channel}]
set logic_w [expr {$core_w - 2 * $group_w}]
set share_sum [expr {[dict get $region_shares west] + [dict get $region_shares center] \
                     + [dict get $region_shares east]}]
set west_w   [expr {$logic_w * [dict get $region_shares west] / $share_sum}]
set center_w [expr {$logic_w * [dict get $region_shares center] / $share_sum}]
set east_w   [expr {$logic_w * [dict get $region_shares east] / $share_sum}]

set west_group_x [expr {$core_x0 + $west_w}]
set east_group_x [expr {$west_group_x + $group_w + $center_w}]

puts [format "Regions: west logic %.1f, west macros %.1f, center %.1f, east macros %.1f, east logic %.1f um" \
  $west_w $group_w $center_w $group_w $east_w]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Lowest y at or below the wanted one that puts the macro's M4 pins on
# track in the given orientation.
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
set m4_origin [lindex [$m4_grid getGridY] 0]
set m4_pitch  [expr {[lindex [$m4_grid getGridY] 1] - $m4_origin}]

proc on_track_y {master orient y} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      break
    }
  }
  set pin [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set offset [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$orient in {MX R180}} {
    set offset [expr {[$master getHeight] - $offset}]
  }
  set y [dbu $y]
  set miss [expr {($y + $offset - $::m4_origin) % $::m4_pitch}]
  return [um [expr {$y - $miss}]]
}

# Run-buffer banks by region and bank from the instance name: a region
# (number or letter) and a bank, or one macro index of region * 4 + bank
set ram_slots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} {
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[regexp -nocase {region[^[:alnum:]]*([[:alnum:]])} $plain -> region]
      && [regexp -nocase {bank[^[:alnum:]]*([0-9]+)} $plain -> bank]} {
    set region [string map -nocase {a 0 b 1 c 2} $region]
  } elseif {[regexp {([0-9]+)[^0-9]*$} $plain -> index]} {
    set region [expr {$index / 4}]
    set bank [expr {$index % 4}]
  } else {
    error "run-buffer macro $name names no region and bank"
  }
  set region [lindex {A B C} $region]
  if {[dict exists $ram_slots $region$bank]} {
    error "run-buffer macros [dict get $ram_slots $region$bank] and $name both map to $region$bank"
  }
  dict set ram_slots $region$bank $name
}
if {[dict size $ram_slots] != 12} {
  error "found [dict size $ram_slots] run-buffer macros, expected 12"
}

# Mirrored pairs face a shared channel: R180 on its west side, MX on its east
# side, so that clk, ce_in, we_in and addr_in come to the south end.
set ram_y [on_track_y $ram R180 [expr {$core_y1 - $ram_height}]]
set east_order [lreverse $ram_region_order]
foreach group {west east} group_x [list $west_group_x $east_group_x] \
        order [list $ram_region_order $east_order] {
  set banks [expr {$group eq "west" ? $ram_west_banks : [lmap b $ram_west_banks {expr {$b + 2}}]}]
  set x $group_x
  foreach region $order {
    foreach bank $banks orient {R180 MX} {
      set name [dict get $ram_slots $region$bank]
      place_macro -macro_name $name -location [list $x $ram_y] -orientation $orient -exact
      puts [format "Macro %-40s region %s bank %d  %s at (%.3f, %.3f)" $name $region $bank $orient $x $ram_y]
      set x [expr {$x + $ram_width + ($orient eq "R180" ? $ram_channel : 0)}]
    }
  }
}

# Filter macros stand at the east core edge, pins facing west. Their pins
# lie three tracks apart, and the gap to the macro's own supply stripes
# leaves no room for metal inside: an M5 track 8 nm outside each pin draws
# the router's via and its minimum-area patch out of the macro.
set m5_tracks [[$block findTrackGrid [[$db getTech] findLayer M5]] getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch  [expr {[lindex $m5_tracks 1] - $m5_origin}]
foreach mterm [$filter getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    break
  }
}
set pin [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]

set filter_insts [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $filter_master ? [$inst getName] : [continue]}
}]]
set filter_w [um [$filter getWidth]]
set filter_h [um [$filter getHeight]]
set filter_x [dbu [expr {$core_x1 - $filter_w}]]
set filter_x [expr {$filter_x - ($filter_x + [$pin xMin] - $m5_origin - 8) % $m5_pitch}]
set filter_x [um $filter_x]
set top $core_y1
foreach name $filter_insts {
  set y [on_track_y $filter MX [expr {$top - $filter_h}]]
  place_macro -macro_name $name -location [list $filter_x $y] -orientation MX -exact
  puts [format "Macro %-40s filter  MX at (%.3f, %.3f)" $name $filter_x $y]
  set top $y
}
set filter_bottom $top

# ----------------------------------------------------------------------------
# Rows, keep-outs and taps
# ----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo_x \
  -halo_width_y   $macro_halo_y

# The filter macros' pins lie three tracks apart on M4, so the cells keep
# further back from them than the halo, to leave the router room to reach
# each pin. The end caps of the rows stay outside the blockage.
set end_cap_w [um [$tap_master getWidth]]
foreach name $filter_insts {
  set box [[$block findInst $name] getBBox]
  set edge [expr {[um [$box xMin]] - $macro_halo_x - 2 * $end_cap_w}]
  create_blockage -region [list [expr {[um [$box xMin]] - $filter_pin_keepout}] [um [$box yMin]] \
    $edge [um [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Spreads the ports of the patterns evenly along a span of one edge,
# alternating over the layers. A layer given a span in spans takes no pin
# outside it.
proc spread_pins {edge patterns layers from to {spans {}}} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap bterm [$block getBTerms] {
      expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    if {$matched eq {}} {
      error "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  set names [lsearch -all -inline -not -exact $names $::pin_clock]
  set step [expr {($to - $from) / double([llength $names])}]
  set die [$block getDieArea]
  set inset [dbu [expr {$::pin_depth / 2}]]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    if {[dict exists $spans $layer_name]} {
      lassign [dict get $spans $layer_name] low high
      if {$along < $low || $along > $high} {
        set layer_name [lindex $layers [expr {($index + 1) % [llength $layers]}]]
      }
    }
    set width [um [[[[ord::get_db] getTech] findLayer $layer_name] getWidth]]
    switch $edge {
      west {
        set location [list [um [expr {[$die xMin] + $inset}]] [snap_to_track $layer_name y $along]]
        set size [list $::pin_depth $width]
      }
      east {
        set location [list [um [expr {[$die xMax] - $inset}]] [snap_to_track $layer_name y $along]]
        set size [list $::pin_depth $width]
      }
      south {
        set location [list [snap_to_track $layer_name x $along] [um [expr {[$die yMin] + $inset}]]]
        set size [list $width $::pin_depth]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
  return $index
}

set west_count [spread_pins west $pins_west $pin_layers_side $core_y0 $core_y1]

# M4 stays below the filter macros on the east edge; M6 passes over them
set east_count [spread_pins east $pins_east $pin_layers_side $core_y0 $core_y1 \
  [list M4 [list $core_y0 [expr {$filter_bottom - 1.0}]]]]

# The clock takes the middle of the south span, with room for its root buffer
set scale [expr {$core_w / [lindex $pin_south_span 2]}]
set south_from [expr {$core_x0 + [lindex $pin_south_span 0] * $scale}]
set south_to   [expr {$core_x0 + [lindex $pin_south_span 1] * $scale}]
set clock_x    [snap_to_track $pin_clock_layer x [expr {($south_from + $south_to) / 2}]]
set clock_w    [um [[[$db getTech] findLayer $pin_clock_layer] getWidth]]
place_pin -pin_name $pin_clock -layer $pin_clock_layer -location [list $clock_x [expr {$pin_depth / 2}]] \
  -pin_size [list $clock_w $pin_depth] -force_to_die_boundary -placed_status

set south_count [spread_pins south $pins_south_west $pin_layers_south $south_from [expr {$clock_x - 1.0}]]
incr south_count [spread_pins south $pins_south_east $pin_layers_south [expr {$clock_x + 1.0}] $south_to]

puts "Pins: $west_count west, $east_count east, [expr {$south_count + 1}] south"

# ----------------------------------------------------------------------------
# Scan flops and power grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]
read_constraints
source [file join [file dirname [info script]] pdn.tcl]
check_supplies

# ----------------------------------------------------------------------------
# Utilization and results
# ----------------------------------------------------------------------------

set std_area 0.0
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set std_area [expr {$std_area + [master_area $master]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr tap_count
    }
  }
}
set utilization [expr {100.0 * ($std_area + $macro_area) / ($core_w * $core_h)}]
puts [format "Utilization: %.2f%% (cells and %d taps %.1f um2, macros %.1f um2, core %.1f um2)" \
  $utilization $tap_count $std_area $macro_area [expr {$core_w * $core_h}]]

write_def $out_dir/1_floorplan.def
write_db  $out_dir/1_floorplan.odb
