# ============================================================================
# floorplan_channel.tcl : partition outline from the netlist's cell area
# ============================================================================

# The core takes the cell area at CORE_UTILIZATION and the height that
# CORE_ASPECT_RATIO gives, but never less height than the west edge needs for
# its pins (every other track of M4 and M6). Height is a whole number of row
# pairs and width a whole number of sites. The outline then goes to the
# floorplan as die and core areas.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set tech  [[ord::get_db] getTech]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area   [expr {$cell_area / $utilization}]
set height      [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]

set west_ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(wq|rq|lk|rr|st|cfg)_} [$bterm getName]]} {
    incr west_ports
  }
}
set pins_per_um 0.0
foreach layer_name {M4 M6} {
  set pitch [expr {double([[$tech findLayer $layer_name] getPitch]) / $dbu}]
  set pins_per_um [expr {$pins_per_um + 1.0 / (2 * $pitch)}]
}
set margin     $::env(CORE_MARGIN)
set pin_height [expr {$west_ports / $pins_per_um + 2.0 - 2 * $margin}]
if {$pin_height > $height} {
  puts "floorplan_channel: height raised from [format %.2f $height] to [format %.2f $pin_height] um for $west_ports west pins"
  set height $pin_height
}

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set height     [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
set width      [expr {ceil($core_area / $height / $site_width) * $site_width}]

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA)  [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
unset ::env(CORE_UTILIZATION)

puts [format "floorplan_channel: cells %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $width $height [expr {100.0 * $cell_area / ($width * $height)}]]
