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

# About 1,200 pixels across (PICTURE_PIXELS), without the power grid. PICTURE_NETS=clock
# leaves only the clock wires of a routed layout, which keeps the file small.
set options {}
set controls {
  Nets/Power        false
  Nets/Ground       false
  Misc/Scale\ bar   true
  Misc/Detailed\ view true
}
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) eq "clock"} {
  lappend controls Nets/Signal false Nets/Clock true
}
foreach {control visible} $controls {
  lappend options -display_option [list $control $visible]
}
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 1200}]
save_image -resolution [expr {$width / double($pixels)}] {*}$options $::env(PICTURE_PNG)
