# ============================================================================
# floorplan_top.tcl : top outline from partitions, SRAMs and cell area
# ============================================================================

# West to east the core holds the descriptor column, the spine (a row of four
# FIFO SRAMs and the channel slice beside each partition), the partition column
# and the east strip. North to south it holds the fabric band and the eight
# partitions with their channels. The cell area at CORE_UTILIZATION is shared
# between band and spine as the area of their units' cells is, and the spine
# gets DMC_SPINE_MARGIN more for its wires; the outline
# is then widened or the band raised until the east side is the longer by at
# most DMC_MAX_ASPECT.

source $::env(DMC_ROOT)/flow/scripts/top_plan.tcl

set plan [top_plan_sizes]
dict with plan {}

# ----------------------------------------------------------------------------
# Cell area of band and spine
# ----------------------------------------------------------------------------
set cell_area [top_plan_cell_area]
set shares    [top_plan_unit_area [top_plan_labels]]
set band_share [expr {[dict get $shares band] / max(1e-9, [dict get $shares band] + [dict get $shares spine])}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]

# ----------------------------------------------------------------------------
# Height and width
# ----------------------------------------------------------------------------
set column_height [expr {8 * $partition_height + 7 * $channel_gap + $south_gap}]
set spine_logic   [expr {(1 - $band_share) * $cell_area / $utilization / $column_height}]
set spine_logic   [expr {max($spine_logic, $min_spine_logic) + $::env(DMC_SPINE_MARGIN)}]
set core_width    [expr {$descriptor_width + $spine_sram_width + $spine_logic + $partition_width + $east_strip}]
set band_width    [expr {$core_width - $descriptor_width}]
set band_height   [expr {max($band_height, $band_share * $cell_area / $utilization / $band_width)}]
set core_height   [expr {$column_height + $band_height}]

set margin      $::env(CORE_MARGIN)
set max_aspect  $::env(DMC_MAX_ASPECT)
set die_height  [expr {$core_height + 2 * $margin}]
set die_width   [expr {$core_width + 2 * $margin}]
if {$die_height > $max_aspect * $die_width} {
  set die_width   [expr {$die_height / $max_aspect}]
  set core_width  [expr {$die_width - 2 * $margin}]
  set spine_logic [expr {$core_width - $descriptor_width - $spine_sram_width - $partition_width - $east_strip}]
}
if {$die_width > $die_height} {
  set band_height [expr {$band_height + $die_width - $die_height}]
  set core_height [expr {$column_height + $band_height}]
}

# whole sites and row pairs
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA)  [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
unset ::env(CORE_UTILIZATION)

set macro_area [expr {8 * $partition_width * $partition_height + $sram_area}]
puts [format "floorplan_top: cells %.1f um2, band share %.2f, core %.2f x %.2f um, band %.2f um, spine logic %.2f um" \
  $cell_area $band_share $core_width $core_height $band_height $spine_logic]
puts [format "floorplan_top: free core %.1f um2 for %.1f um2 of cells (%.1f%%)" \
  [expr {$core_width * $core_height - $macro_area}] $cell_area \
  [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
