# ============================================================================
# scan_swap.tcl   Flops to scan flops of the same drive
# ============================================================================

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([^_]+)(_ASAP7_.*)$} $master_name -> base suffix]
      || ![dict exists $scan_flop_map $base]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $base]$suffix]

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable_net
  incr swapped
}

# Only the reset synchronizer keeps plain flops, because no scan flop has
# an asynchronous reset.
set plain {}
foreach register [all_registers -edge_triggered -cells] {
  set master_name [get_property $register ref_name]
  if {![string match SDF* $master_name] && $master_name ni [list $ram_master $filter_master]} {
    lappend plain [get_full_name $register]
  }
}
set strays [lsearch -all -inline -not $plain *reset_sync*]
if {$strays ne {}} {
  error "flops left without a scan form: [join $strays {, }]"
}
puts "Scan swap: $swapped flops, [llength $plain] kept plain ([join $plain {, }])"
