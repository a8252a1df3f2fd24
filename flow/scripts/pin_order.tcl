# ============================================================================
# pin_order.tcl : pins of a routed level by edge, in order
# ============================================================================

# One line a pin: edge, place along it in um, layer, name. The east and
# west edges run north to south, the north and south edges west to east.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

set rows {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps  [dict create \
    east  [expr {[$die xMax] - $x}] west  [expr {$x - [$die xMin]}] \
    north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  switch -- $edge {
    east - west   { set key [expr {-$y}] ; set place [expr {double([$die yMax] - $y) / $dbu}] }
    default       { set key $x           ; set place [expr {double($x - [$die xMin]) / $dbu}] }
  }
  lappend rows [list $edge $key $place $layer [$bterm getName]]
}

set out [open $::env(DMC_PIN_ORDER) w]
puts $out [format "# %-6s %10s  %-6s %s" edge from_um layer pin]
foreach edge {east north west south} {
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge key place layer name
    puts $out [format "  %-6s %10.3f  %-6s %s" $edge $place $layer $name]
  }
}
close $out
