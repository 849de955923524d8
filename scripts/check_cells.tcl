# ============================================================================
# check_cells.tcl   SLVT share, hold-buffer area and utilization
# ============================================================================

# The limits are the specification's. Run in openroad, with the design named
# by CELLS_DESIGN (a netlist, or a DEF with its cells placed). The shares
# count the logic cells alone, since the spare cells named CELLS_SPARE_PREFIX
# stand outside the design's own logic.

set slvt_limit_pct 32.0
set hold_limit_pct 10.0

proc fail {message} {
  puts "check_cells: FAIL: $message"
  exit 1
}

foreach name {CELLS_DESIGN CELLS_LEFS HOLD_PREFIX CELLS_SPARE_PREFIX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set design $::env(CELLS_DESIGN)
set top [expr {[info exists ::env(CELLS_TOP)] ? $::env(CELLS_TOP) : "catfish_ixm"}]
set hold_prefix $::env(HOLD_PREFIX)
set spare_prefix $::env(CELLS_SPARE_PREFIX)

# ----------------------------------------------------------------------------
# Read the design
# ----------------------------------------------------------------------------

foreach lef $::env(CELLS_LEFS) {
  if {![file readable $lef]} {
    fail "cannot read $lef"
  }
  read_lef $lef
}
if {![file readable $design]} {
  fail "cannot read $design"
}
if {[string match *.def $design]} {
  read_def $design
} else {
  read_verilog $design
  link_design $top
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design was read from $design"
}
set dbu [$block getDefUnits]
set um2 [expr {double($dbu) * $dbu}]

# ----------------------------------------------------------------------------
# Sort the instances
# ----------------------------------------------------------------------------

# Fill, decap and taps are left out of both shares. On ASAP7 the decaps carry
# the LEF class CORE SPACER like the fill, so they are told apart by name.
array set excluded {fill 0 decap 0 tap 0}
set cells 0
set cell_area 0.0
set slvt 0
set hold 0
set hold_area 0.0
set spares 0
set spare_area 0.0
set macros 0
set macro_area 0.0
set tap_area 0.0
set unknown {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $um2}]

  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match DECAP* $master_name]} {
    incr excluded(decap)
    continue
  }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $master_name]} {
    incr excluded(tap)
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {$type eq "CORE_SPACER" || [string match FILLER* $master_name]} {
    incr excluded(fill)
    continue
  }
  if {![string match *_ASAP7_75t_* $master_name]} {
    lappend unknown $master_name
    continue
  }

  if {[string match "${spare_prefix}*" [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
    continue
  }

  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $master_name]} {
    incr slvt
  }
  if {[string match "${hold_prefix}*" [$inst getName]]} {
    incr hold
    set hold_area [expr {$hold_area + $area}]
  }
}

if {[llength $unknown] > 0} {
  fail "[llength $unknown] instances of masters that are neither standard cells nor macros, such as [lindex $unknown 0]"
}
if {$cells == 0} {
  fail "no logic cells in $design"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Logic and spare cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $um2}]
if {$core_area > 0} {
  set used [expr {$cell_area + $spare_area + $tap_area + $macro_area}]
  set utilization [format "%.1f %%" [expr {100.0 * $used / $core_area}]]
} else {
  set utilization "not measured (a netlist has no core)"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set slvt_pct [expr {100.0 * $slvt / $cells}]
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set slvt_verdict [expr {$slvt_pct <= $slvt_limit_pct ? "PASS" : "FAIL"}]
set hold_verdict [expr {$hold_pct < $hold_limit_pct ? "PASS" : "FAIL"}]

puts "design             $design"
puts [format "logic cells        %d, %.1f um2" $cells $cell_area]
puts [format "spare cells        %d named %s*, ties included, %.1f um2" $spares $spare_prefix $spare_area]
puts "excluded           $excluded(fill) fill, $excluded(decap) decap, $excluded(tap) taps"
puts [format "macros             %d, %.1f um2" $macros $macro_area]
puts [format "core area          %.1f um2" $core_area]
puts "utilization        $utilization"
puts [format "SLVT cells         %d of %d logic cells, %.2f %% (limit %.0f %%)  %s" \
  $slvt $cells $slvt_pct $slvt_limit_pct $slvt_verdict]
puts [format "hold buffers       %d cells named %s*, %.1f um2, %.2f %% of logic cell area (limit under %.0f %%)  %s" \
  $hold $hold_prefix $hold_area $hold_pct $hold_limit_pct $hold_verdict]

if {$slvt_verdict eq "FAIL" || $hold_verdict eq "FAIL"} {
  puts "check_cells: FAIL"
  exit 1
}
puts "check_cells: PASS"
exit 0
