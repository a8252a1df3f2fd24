# ============================================================================
# abstract_level.tcl : a level's LEF and one corner's timing view
# ============================================================================

# Each view is written in a session that holds its own corner alone, since
# with several corners loaded every view gets the slow clock-to-output. The
# constraints are read with abstract_view set, so no driving cell enters the
# arcs, and with the corner's role for the PHY window.
set view_corner $::env(DMC_VIEW_CORNER)
set stage  $::env(DMC_VIEW_STAGE)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb

set ::env(SIGNOFF_ROLE) $view_corner
set ::abstract_view 1
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(DMC_LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The tree of the level above drives the clock pins, so no source latency
# is kept.
set design $::env(DESIGN_NAME)
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(RESULTS_DIR)/${design}_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
