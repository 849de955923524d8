# ============================================================================
# route_guides.tcl   Global-route guides of a stage, for the congestion map
# ============================================================================

# Writes GUIDES_OUT, a table of the global router's guides (net kind, layer
# and box in um), with the gcell grid and the macros' boxes, from the stage
# database GUIDES_STAGE (default 4_grt.odb) of the layout folder. The
# picture is drawn from it by scripts/congestion_map.py.

set stage_input [expr {[info exists ::env(GUIDES_STAGE)] ? $::env(GUIDES_STAGE) : "4_grt.odb"}]
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(GUIDES_OUT) w]

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$stage_input has no gcell grid: it was not globally routed"
}
puts $out "gridx\t[join [lmap x [$grid getGridX] {expr {$x / double($dbu)}}] ,]"
puts $out "gridy\t[join [lmap y [$grid getGridY] {expr {$y / double($dbu)}}] ,]"
puts $out "adjust\t[join [lmap {layer share} $route_adjustment {string cat $layer = $share}] ,]"
set die [$block getDieArea]
puts $out "die\t[expr {[$die xMin] / double($dbu)}]\t[expr {[$die yMin] / double($dbu)}]\t[expr {[$die xMax] / double($dbu)}]\t[expr {[$die yMax] / double($dbu)}]"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro\t[expr {[$box xMin] / double($dbu)}]\t[expr {[$box yMin] / double($dbu)}]\t[expr {[$box xMax] / double($dbu)}]\t[expr {[$box yMax] / double($dbu)}]"
  }
}

set guides 0
foreach net [$block getNets] {
  set kind [string tolower [$net getSigType]]
  if {$kind in {power ground}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out "guide\t$kind\t[[$guide getLayer] getName]\t[expr {[$box xMin] / double($dbu)}]\t[expr {[$box yMin] / double($dbu)}]\t[expr {[$box xMax] / double($dbu)}]\t[expr {[$box yMax] / double($dbu)}]"
    incr guides
  }
}
close $out
if {$guides == 0} {
  error "$stage_input holds no route guides"
}
puts "route_guides: $guides guides written to $::env(GUIDES_OUT)"
