# ============================================================================
# scan_shift.tcl   Scan chain trace for the shift simulation
# ============================================================================

# Runs in openroad on the stitched design. Each chain is followed from its
# scan_in port through scan flops (SI to QN), lockup latches, buffers and
# inverters to a scan_out port. The lengths and inversions go to the file
# that the shift testbench reads.

set chains       16
set lockup_cells {DLL* DHL*}

proc fail {message} {
  puts "scan_shift: FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# ----------------------------------------------------------------------------
# Read the design
# ----------------------------------------------------------------------------

set top [setting SCAN_TOP catfish_ixm]
set out_dir [setting SCAN_OUT]
file mkdir $out_dir

foreach file [concat [setting SCAN_LEFS] [setting SCAN_LIBS]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
foreach lef [setting SCAN_LEFS] {
  read_lef $lef
}
foreach lib [setting SCAN_LIBS] {
  read_liberty $lib
}

set design [setting SCAN_DESIGN]
if {![file readable $design]} {
  fail "cannot read $design"
}
if {[string match *.def $design]} {
  read_def $design
} else {
  read_verilog $design
  link_design $top
}

# The simulation reads the design as written here, so that it sees exactly
# the connections that were traced
set netlist [file join $out_dir $top.v]
write_verilog $netlist

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

proc is_lockup {cell} {
  foreach pattern $::lockup_cells {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

proc output_pin {inst} {
  set pins [get_pins -of_objects $inst -filter "direction == output"]
  if {[llength $pins] != 1} {
    return ""
  }
  return $pins
}

# Returns the chain elements that a net reaches, each as
# {kind object inversions}, looking through buffers and inverters
proc next_hops {net inversions depth} {
  set hops {}
  if {$depth > 32} {
    return $hops
  }
  foreach pin [sta::net_load_pins $net] {
    if {[sta::Pin_is_top_level_port $pin]} {
      if {[string match scan_out* [get_full_name $pin]]} {
        lappend hops [list port $pin $inversions]
      }
      continue
    }
    set inst [sta::Pin_instance $pin]
    set cell [get_property $inst ref_name]
    set name [get_property $pin lib_pin_name]
    set lib_cell [get_lib_cells -of_objects $inst]
    if {$name eq "SI"} {
      lappend hops [list flop $inst $inversions]
    } elseif {$name eq "D" && [is_lockup $cell]} {
      lappend hops [list lockup $inst $inversions]
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set out [output_pin $inst]
      if {$out ne "" && [sta::Pin_net $out] ne "NULL"} {
        set step [expr {[get_property $lib_cell is_inverter] ? 1 : 0}]
        lappend hops {*}[next_hops [sta::Pin_net $out] [expr {$inversions + $step}] [expr {$depth + 1}]]
      }
    }
  }
  return $hops
}

set scan_flops 0
foreach inst [get_cells -hierarchical *] {
  if {[get_pins -quiet [get_full_name $inst]/SI] ne ""} {
    incr scan_flops
  }
}

set words {}
set lengths {}
set broken 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [get_ports -quiet "scan_in\[$chain\]"]
  if {$port eq ""} {
    fail "the netlist has no port scan_in\[$chain\]"
  }
  set net [sta::Term_net [sta::Pin_term [sta::get_port_pin $port]]]
  set length 0
  set lockups 0
  set inversions 0
  set last "scan_in\[$chain\]"
  set end ""
  set seen [dict create]
  while {$net ne "NULL"} {
    set hops [next_hops $net 0 0]
    if {[llength $hops] != 1} {
      set what [expr {[llength $hops] == 0 ? "ends" : "forks into [llength $hops]"}]
      puts [format "chain %2d  FAIL: %s after %d flops, at %s" $chain $what $length $last]
      incr broken
      break
    }
    lassign [lindex $hops 0] kind object step
    set inversions [expr {$inversions + $step}]
    if {$kind eq "port"} {
      set end [get_full_name $object]
      break
    }
    set name [get_full_name $object]
    if {[dict exists $seen $name]} {
      puts [format "chain %2d  FAIL: loops back to %s" $chain $name]
      incr broken
      break
    }
    dict set seen $name 1
    set last $name
    set out [output_pin $object]
    if {$kind eq "flop"} {
      incr length
      if {[get_property $out lib_pin_name] eq "QN"} {
        incr inversions
      }
    } else {
      incr lockups
    }
    set net [expr {$out eq "" ? "NULL" : [sta::Pin_net $out]}]
  }
  if {$end eq ""} {
    continue
  }
  if {![regexp {^scan_out\[(\d+)\]$} $end -> out_index]} {
    fail "chain $chain ends on $end"
  }
  set parity [expr {$inversions % 2}]
  puts [format "chain %2d  %4d flops  %d lockup latches  %s inverted  to %s" \
    $chain $length $lockups [expr {$parity ? "is" : "not"}] $end]
  lappend lengths $length
  lappend words [format %08x [expr {($out_index << 24) | ($parity << 20) | $length}]]
}

if {$broken > 0} {
  fail "$broken chains cannot be traced"
}

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

# One word a chain: scan_out index [31:24], inversion [20], length [19:0]
set chain_file [file join $out_dir chains.hex]
set channel [open $chain_file w]
puts $channel [join $words \n]
close $channel

set on_chains [tcl::mathop::+ {*}$lengths]
puts [format "scan flops         %d in the netlist, %d on chains" $scan_flops $on_chains]
puts [format "chain lengths      %d to %d" [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
puts "chain file         $chain_file"
puts "netlist            $netlist"
exit 0
