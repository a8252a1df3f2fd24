# ============================================================================
# cts_post.tcl : constraints on the built tree, then timing repair
# ============================================================================

# The port budgets count from the tree's mean arrival, which the
# constraints find only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(DMC_LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {[env_var_exists_and_non_empty DMC_SCAN_IN_GATE]} {
  source $::env(DMC_ROOT)/flow/scripts/scan_in_gates.tcl
}

if {[env_var_exists_and_non_empty DMC_DFI_DELAY_CELL]} {
  source $::env(DMC_ROOT)/flow/scripts/dfi_roots.tcl
}

source $::env(DMC_ROOT)/flow/scripts/port_buffers.tcl

# test_mode and scan_clk reach every reset gate and clock mux, and their
# slew is judged in shift mode.
estimate_parasitics -placement
source $::env(DMC_CASE_PORT_REPAIR)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
