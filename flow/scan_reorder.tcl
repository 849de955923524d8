# ============================================================================
# scan_reorder.tcl   Scan chains reordered along the clock tree
# ============================================================================

# Each chain keeps its flops, its lockup latch and its ports. Within each
# clock segment the flops are taken in the order of the clock tree, so that
# neighbours on a chain share most of their clock path and the shift paths
# need few hold buffers.

# Scan elements loaded by a net through repeaters, and the scan outputs
# reached
proc load_of {net} {
  set found {}
  set ports {}
  set nets [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match $::scan_out_port* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDF* $master])
          || ($pin eq "D" && [string match $::scan_lockup_masters $master])} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $found $ports]
}

# Clock path of a register as the rank of each cell from the top of its
# tree down, each rank taken among the cells that share its driver, by place
proc clock_key {inst} {
  set key {}
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {![dict exists $::clock_ranks $net]} {
      set places [lmap load [$net getITerms] {
        expr {[$load isInputSignal] ? [list [$load getInst] {*}[[$load getInst] getLocation]] : [continue]}
      }]
      set rank 0
      foreach place [lsort -integer -index 2 [lsort -integer -index 1 $places]] {
        dict set ::clock_ranks $net [lindex $place 0] $rank
        incr rank
      }
    }
    set key [linsert $key 0 [format %05d [dict get $::clock_ranks $net [$iterm getInst]]]]
    if {$driver eq {} || [regexp {^clock_trunk_} [$net getName]]} {
      return [join $key .]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return [join $key .]
    }
  }
}

set clock_ranks {}
set reordered 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]

  # Segments of the chain as it stands, split at the lockup latch
  set segments {{}}
  set latch {}
  set net $in_net
  while {1} {
    lassign [load_of $net] next ports
    if {$next eq {}} {
      if {[llength $ports] != 1 || [lindex $ports 0] ne "$scan_out_port\[$chain\]"} {
        error "chain $chain breaks at [$net getName]"
      }
      break
    }
    if {[llength $next] != 1} {
      error "chain $chain forks at [$net getName]"
    }
    set inst [lindex $next 0]
    if {[string match $scan_lockup_masters [[$inst getMaster] getName]]} {
      set latch $inst
      lappend segments {}
      set net [[$inst findITerm Q] getNet]
    } else {
      lset segments end [concat [lindex $segments end] [list $inst]]
      set net [[$inst findITerm QN] getNet]
    }
  }
  set out_net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]

  # New order, a synchronizer's first stage kept off the end
  set ordered {}
  foreach segment $segments {
    set keyed [lmap inst $segment {list [clock_key $inst] $inst}]
    set order [lmap pair [lsort -index 0 $keyed] {lindex $pair 1}]
    lappend ordered $order
  }
  set body [lindex $ordered end]
  for {set index [expr {[llength $body] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $sync_first_stage [[lindex $body $index] getName]]} {
      break
    }
  }
  lset ordered end [concat [lreplace $body $index $index] [list [lindex $body $index]]]

  # Stitching again, behind the scan input's port buffer, which would
  # otherwise lose its load and be swept away with the old repeaters
  set previous $in_net
  set port_loads [lmap iterm [$in_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $port_loads] == 1} {
    set port_buffer_inst [[lindex $port_loads 0] getInst]
    if {[regexp {^BUF} [[$port_buffer_inst getMaster] getName]]} {
      set previous [[$port_buffer_inst findITerm Y] getNet]
    }
  }
  foreach segment $ordered position [lsearch -all $ordered *] {
    if {$position > 0} {
      set input [$latch findITerm D]
      $input disconnect
      $input connect $previous
      set previous [[$latch findITerm Q] getNet]
    }
    foreach inst $segment {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
  }
  # The last flop feeds the first of the repeaters that serve the scan
  # output alone
  set input {}
  set net $out_net
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      break
    }
  }
  if {$input eq {}} {
    error "$scan_out_port\[$chain\] is not driven by a repeater"
  }
  $input disconnect
  $input connect $previous
  incr reordered [llength [concat {*}$ordered]]
}

# Buffers that served only the old order
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
          odb::dbInst_destroy $inst
          if {$net ne "NULL"} {
            odb::dbNet_destroy $net
          }
          incr removed
          set found 1
        }
        break
      }
    }
  }
}
set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDF*]]
if {$reordered != $scan_flops} {
  error "chains hold $reordered of $scan_flops scan flops"
}
puts "Scan reorder: $reordered flops in $scan_chains chains along the clock tree, $removed buffers removed"
