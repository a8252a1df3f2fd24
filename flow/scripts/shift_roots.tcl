# ============================================================================
# shift_roots.tcl : scan_clk branch built to balance the shift roots
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/4_1_cts.odb
set block [ord::get_db_block]

# A level with one clock root has nothing to balance.
if {![env_var_exists_and_non_empty DMC_SHIFT_BUFFERS]} {
  puts "shift_roots: one clock root at this level"
  orfs_write_db $results/4_2_shift_roots.odb
  exit
}

# ----------------------------------------------------------------------------
# Shift-mode timing on the built trees
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(DMC_SHIFT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The session holds the fast corner alone, where hold binds.
proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# ----------------------------------------------------------------------------
# Clock muxes
# ----------------------------------------------------------------------------
source $::env(DMC_ROOT)/flow/scripts/clock_muxes.tcl

set roots [dict create]
foreach port {core_clk apb_clk dfi_clk0 dfi_clk1 dfi_clk2 dfi_clk3 dfi_clk4 dfi_clk5 dfi_clk6 dfi_clk7} {
  dict set roots $port [dmc_clock_mux $block $port]
}

proc scan_arrival {root} {
  global roots
  lassign [dict get $roots $root] inst scan_pins output
  set first [lindex $scan_pins 0]
  return [arrival "[$inst getName]/[[$first getMTerm] getName]"]
}

# ----------------------------------------------------------------------------
# scan_clk branch
# ----------------------------------------------------------------------------
# The func constraints hold scan_clk low, so the func tree step leaves its
# net to the muxes as one wire from the port buffer. Here it is a clock: the
# tree builder buffers that net alone and balances it against the trees
# behind each mux, so that in shift mode every register is clocked as in
# func mode, where the strip trees lag core_clk by the PHY's latency and the
# APB tree is far shorter than the core tree.
set branch_nets {}
dict for {root entry} $roots {
  lassign $entry inst scan_pins output
  foreach pin $scan_pins {
    dict set branch_nets [[$pin getNet] getName] 1
  }
}
set before {}
dict for {root entry} $roots {
  lappend before [scan_arrival $root]
}
puts "shift_roots: scan_clk branch nets [dict keys $branch_nets]"
report_worst_slack -min -digits 1
report_tns -min -digits 1

clock_tree_synthesis -clk_nets [dict keys $branch_nets] -buf_list $::env(DMC_SHIFT_BUFFERS)

detailed_placement
estimate_parasitics -placement

set report {}
foreach root [dict keys $roots] old $before {
  lappend report [format "%-9s scan_clk at the mux %7.1f ps at FF, %7.1f ps before" $root [scan_arrival $root] $old]
}
lappend report [format "shift hold at FF: worst %.1f ps, total %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]

set channel [open $reports/shift_roots.rpt w]
foreach line $report {
  puts $line
  puts $channel $line
}
close $channel

orfs_write_db $results/4_2_shift_roots.odb
