# ============================================================================
# check_slvt.tcl : share of SLVT standard cells in a level
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set limit_pct 25.0
set block [load_layout $::env(CHECK_DB)]

set cells      0
set area       0.0
set slvt_cells 0
set slvt_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  set cell_area [master_area $master]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + $cell_area}]
  }
}
if {$cells == 0} {
  give_up "no standard cell in the layout"
}

set cell_pct [expr {100.0 * $slvt_cells / $cells}]
set area_pct [expr {100.0 * $slvt_area / $area}]
say [format "cells              %d" $cells]
say [format "cell_area_um2      %.1f" $area]
say [format "slvt_cells         %d" $slvt_cells]
say [format "slvt_area_um2      %.1f" $slvt_area]
say [format "slvt_area_pct      %.1f" $area_pct]
item [expr {$cell_pct <= $limit_pct}] slvt_cells \
  [format "%.1f%% of cells, at most %.0f%%" $cell_pct $limit_pct]
finish
