# ============================================================================
# layout_picture.tcl   Small PNG of a placed or routed layout
# ============================================================================

# Usage: QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl
# with PICTURE_DEF and PICTURE_PNG in the environment.

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]

# About 1,200 pixels across, without the power grid
set options {}
foreach {control visible} {
  Nets/Power        false
  Nets/Ground       false
  Misc/Scale\ bar   true
  Misc/Detailed\ view true
} {
  lappend options -display_option [list $control $visible]
}
save_image -resolution [expr {$width / 1200.0}] {*}$options $::env(PICTURE_PNG)
