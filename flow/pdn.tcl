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
# beside them and not over them, so their grid gets M7 straps of its own that
# reach the M8 straps directly.
define_pdn_grid -name filter_macros -macro -voltage_domains CORE \
  -cells [list $filter_master] \
  -halo  [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
dict for {layer options} $pdn_macro_straps {
  add_pdn_stripe -grid filter_macros -layer $layer {*}$options
}
add_pdn_stripe -grid filter_macros -layer M7 -width 0.544 -spacing 0.128 -pitch 2.70 -offset 0.600
foreach {lower upper} {M4 M5 M5 M6 M6 M7 M7 M8} {
  pdn_connect filter_macros $lower $upper
}

pdngen
