# ============================================================================
# report_final.tcl : timing, cells and routing of a routed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]
set dbu     [$block getDefUnits]

# ----------------------------------------------------------------------------
# Timing on the extracted wires
# ----------------------------------------------------------------------------
# The constraints are read again on the tree, with the SPEF for each corner.
set ::clock_tree_built 1
read_sdc $::env(DMC_LEVEL_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_final.spef
}

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/final_paths_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  > $reports/final_paths_hold.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_count 1 -sort_by_slack \
  -format end > $reports/final_worst_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew > $reports/final_clock_skew.rpt

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
source $::env(DMC_ROOT)/flow/scripts/cell_counts.tcl

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------
# Each violation of the router's report starts with a line naming its type.
# The ECOs' routing is counted apart, since it routes only their own nets.
set violations 0
set eco_violations 0
foreach {report count} {5_route_drc.rpt violations 5_4_eco_func_drc.rpt eco_violations
                         5_5_eco_shift_drc.rpt eco_violations 5_6_eco_typical_drc.rpt eco_violations
                         5_7_eco_fast_drc.rpt eco_violations 5_8_eco_slow_drc.rpt eco_violations} {
  set channel [open $reports/$report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      incr $count
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $reports/final_summary.rpt w]
puts $summary [format "level              %s" [$block getName]]
puts $summary [format "cells              %d" [dict get $counts cells]]
puts $summary [format "flops_plain        %d" [dict get $counts flops]]
puts $summary [format "flops_scan         %d" [dict get $counts scan_flops]]
puts $summary [format "clock_gates        %d" [dict get $counts clock_gates]]
puts $summary [format "buffers            %d" [dict get $counts buffers]]
puts $summary [format "taps               %d" [dict get $counts taps]]
puts $summary [format "fill               %d" [dict get $counts fill]]
puts $summary [format "macros             %d" [dict get $counts macros]]
puts $summary [format "slvt_pct           %.1f" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
puts $summary [format "std_area_um2       %.1f" $std_area]
puts $summary [format "utilization_pct    %.1f" [expr {100.0 * $std_area / ($core_area - $macro_area)}]]
foreach corner $::env(CORNERS) {
  puts $summary [format "setup_wns_%-8s %.1f" ${corner}_ps [worst_slack -max -corner $corner]]
  puts $summary [format "hold_wns_%-9s %.1f" ${corner}_ps [worst_slack -min -corner $corner]]
}
puts $summary [format "setup_tns_ps       %.1f" [total_negative_slack -max]]
puts $summary [format "router_violations  %d" $violations]
puts $summary [format "eco_violations     %d" $eco_violations]
close $summary
