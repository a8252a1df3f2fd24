# ============================================================================
# report_place.tcl : timing, area and congestion of a placed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]
set dbu     [$block getDefUnits]

write_def $results/3_place.def

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/place_paths_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_ends_setup.rpt
report_checks -path_delay min -group_path_count 20 > $reports/place_paths_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
source $::env(DMC_ROOT)/flow/scripts/cell_counts.tcl

# ----------------------------------------------------------------------------
# Congestion after a trial global route
# ----------------------------------------------------------------------------
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose

set congested 0
set channel [open $reports/place_congestion.rpt]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" $line]} {
    incr congested
  }
}
close $channel

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $reports/place_summary.rpt w]
puts $summary [format "level              %s" [$block getName]]
puts $summary [format "die_um             %.2f x %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $summary [format "core_um            %.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $summary [format "cells              %d" [dict get $counts cells]]
puts $summary [format "flops_plain        %d" [dict get $counts flops]]
puts $summary [format "flops_scan         %d" [dict get $counts scan_flops]]
puts $summary [format "clock_gates        %d" [dict get $counts clock_gates]]
puts $summary [format "buffers            %d" [dict get $counts buffers]]
puts $summary [format "taps               %d" [dict get $counts taps]]
puts $summary [format "macros             %d" [dict get $counts macros]]
puts $summary [format "slvt_pct           %.1f" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
puts $summary [format "std_area_um2       %.1f" $std_area]
puts $summary [format "macro_area_um2     %.1f" $macro_area]
puts $summary [format "utilization_pct    %.1f" [expr {100.0 * $std_area / ($core_area - $macro_area)}]]
puts $summary [format "setup_wns_ps       %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps       %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps        %.1f" [sta::worst_slack -min]]
puts $summary [format "congested_gcells   %d" $congested]
close $summary

# The ten worst endpoints over all clocks, for the run records
report_checks -path_delay max -group_path_count 10 -endpoint_count 1 -sort_by_slack \
  -format end > $reports/place_worst_ends.rpt
