# ============================================================================
# place.tcl   Placement, scan stitching and design repair
# ============================================================================

set stage_input 1_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The first registers behind each input of an edge and the last ones ahead
# of each output, from the timing graph. A clock gate joins them only when
# it clocks nothing else; the others are left to the clock tree, which puts
# each gate among its own registers.
set register_names {}
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] 1
}
set shared_limit [expr {[dict size $register_names] * $port_shared_share}]

proc edge_registers {patterns} {
  set inputs  [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  set pins {}
  if {$inputs ne {}} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {$outputs ne {}} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  set names {}
  foreach pin $pins {
    if {![get_property $pin is_port]} {
      set name [get_full_name [get_property $pin instance]]
      if {[dict exists $::register_names $name]} {
        dict set names $name 1
      }
    }
  }
  set registers {}
  foreach name [dict keys $names] {
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    if {[llength [get_fanout -from $outputs -endpoints_only -flat]] > $::shared_limit} {
      dict unset names $name
    } else {
      lappend registers [$::block findInst $name]
    }
  }

  set gates {}
  foreach name [dict keys $names] {
    foreach iterm [[$::block findInst $name] getITerms] {
      if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && ![dict exists $::register_names [string map {\\ {}} [[$driver getInst] getName]]]} {
          dict set gates [$driver getInst] [$driver getNet]
        }
      }
    }
  }
  dict for {gate net} $gates {
    set own 1
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![dict exists $names [string map {\\ {}} [[$load getInst] getName]]]} {
        set own 0
      }
    }
    if {$own} {
      lappend registers $gate
    }
  }
  return $registers
}

# Boxes of a strip along the core edge, set back behind every macro (with
# its halo) and placement blockage that it would meet
proc edge_strip {edge width} {
  set core [$::block getCoreArea]
  set halo_x [expr {round($::macro_halo_x * $::dbu)}]
  set halo_y [expr {round($::macro_halo_y * $::dbu)}]
  set obstacles {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
  }
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set cuts [list [$core yMin] [$core yMax]]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    foreach y [list $y0 $y1] {
      if {$y > [$core yMin] && $y < [$core yMax]} {
        lappend cuts $y
      }
    }
  }
  set cuts [lsort -integer -unique $cuts]

  set boxes {}
  foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
    set front [expr {$edge eq "west" ? [$core xMin] : [$core xMax]}]
    set moved 1
    while {$moved} {
      set moved 0
      set inner [expr {$edge eq "west" ? $front + $width : $front - $width}]
      foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$y0 >= $high || $y1 <= $low} {
          continue
        }
        if {$edge eq "west" && $x0 < $inner && $x1 > $front} {
          set front $x1
          set moved 1
        } elseif {$edge eq "east" && $x1 > $inner && $x0 < $front} {
          set front $x0
          set moved 1
        }
      }
    }
    lappend boxes [expr {$edge eq "west" ? [list $front $low $inner $high] : [list $inner $low $front $high]}]
  }
  return $boxes
}

# The legalizer keeps every other cell out of a region, so the strips are
# no wider than their cells need, and the port buffers join them once they
# are inserted
set buffer_area [expr {[[$db findMaster $port_buffer] getWidth] * [[$db findMaster $port_buffer] getHeight]}]
set port_groups {}
foreach {edge patterns} [list west $pins_west east $pins_east] {
  set registers [edge_registers $patterns]
  if {$registers eq {}} {
    error "no port register found for $patterns"
  }
  set area [expr {[llength [get_ports $patterns]] * $buffer_area}]
  foreach inst $registers {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  set core [$block getCoreArea]
  set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
  set width [expr {int(ceil($area / ($port_density * [$core dy]) / $site_w)) * $site_w}]

  set region [odb::dbRegion_create $block port_$edge]
  foreach box [edge_strip $edge $width] {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region port_$edge]
  foreach inst $registers {
    $group addInst $inst
  }
  dict set port_groups $edge [list $group $patterns]
  puts [format "Port registers, %s edge: %d registers and gates in a strip %.2f um wide" $edge [llength $registers] \
    [expr {$width / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] spare_cells.tcl]

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

global_placement -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]

# With the chains stitched, every endpoint must be constrained
utl::teeStringBegin
check_setup -unconstrained_endpoints
set unconstrained [string trim [utl::teeStringEnd]]
if {$unconstrained ne ""} {
  error "unconstrained endpoints: $unconstrained"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -buffer_cell $port_buffer
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set driver {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq {} || ![string match BUF* [$driver getName]]} {
    lappend unbuffered [$bterm getName]
  }
}
if {$unbuffered ne {}} {
  puts "Outputs without a port buffer: [llength $unbuffered]"
  buffer_ports -outputs -buffer_cell $port_buffer
}

# The port buffers join the registers of their edge
dict for {edge entry} $port_groups {
  lassign $entry group patterns
  foreach port [get_ports $patterns] {
    foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
      if {[[$iterm getInst] getGroup] eq "NULL"} {
        $group addInst [$iterm getInst]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Timing-driven placement and repair
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Valid and ready outputs
# ----------------------------------------------------------------------------

# The registers of each output's cone, less those that serve the whole
# block, the output's buffer and gate, the gates that drive only the cone,
# and the flops that feed only the set (the earlier stages of a reset copy).
# The legalizer then puts them next to the pin.
proc pinned_cells {name} {
  set cone {}
  foreach cell [get_fanin -to [get_ports $name] -flat -only_cells] {
    set inst [$::block findInst [get_full_name $cell]]
    if {$inst ne "NULL"} {
      dict set cone [$inst getName] $cell
    }
  }

  set buffer [[lindex [[[$::block findBTerm $name] getNet] getITerms] 0] getInst]
  set gate {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set gate [$driver getInst]
        }
      }
    }
  }

  set cells {}
  dict for {key cell} $cone {
    set inst [$::block findInst [get_full_name $cell]]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[dict exists $::register_names [get_full_name $cell]]} {
      if {[llength [get_fanout -from $outputs -endpoints_only -flat]] <= $::shared_limit} {
        dict set cells $key $inst
      }
      continue
    }
    set own [expr {$inst eq $buffer || $inst eq $gate}]
    if {!$own} {
      set own 1
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        if {[[$output getNet] getBTerms] ne {}} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $cone [[$load getInst] getName]]} {
            set own 0
          }
        }
      }
    }
    if {$own} {
      dict set cells $key $inst
    }
  }

  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [dict values $cells] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          set source [$driver getInst]
          if {![$driver isOutputSignal] || [dict exists $cells [$source getName]]
              || ![dict exists $::register_names [string map {\\ {}} [$source getName]]]} {
            continue
          }
          set own 1
          foreach output [$source getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
              continue
            }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $cells [[$load getInst] getName]]} {
                set own 0
              }
            }
          }
          if {$own} {
            dict set cells [$source getName] $source
            set grown 1
          }
        }
      }
    }
  }
  return [dict values $cells]
}

set core [$block getCoreArea]
foreach name $pinned_outputs {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {[$box xMin] < [$core xCenter] ? [$core xMin] : [$core xMax]}]
  set cells [pinned_cells $name]
  foreach inst $cells {
    $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}] $y
  }
  puts [format "Output %s: %d cells moved to its pin at y = %.2f um" $name [llength $cells] [expr {$y / double($dbu)}]]
}

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set scan_enable_loads [llength [[[$block findBTerm $scan_enable_port] getNet] getITerms]]
puts "Scan enable port drives $scan_enable_loads pins"

set report $out_dir/reports/2_place.rpt
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns >> $report
report_worst_slack -max >> $report

write_def     $out_dir/${design_name}_placed.def
write_verilog -remove_cells $tap_cell $out_dir/${design_name}_placed.v
write_db      $out_dir/2_place.odb
