# ============================================================================
# cts_post.tcl : constraints on the built tree, then timing repair
# ============================================================================

# The port budgets count from the tree's mean arrival, which the
# constraints find only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(DMC_LEVEL_SDC)
set_propagated_clock [all_clocks]

source $::env(DMC_ROOT)/flow/scripts/port_buffers.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
