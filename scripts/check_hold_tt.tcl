# ============================================================================
# check_hold_tt.tcl : worst hold slack of one level at TT
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set mode $::env(CHECK_MODE)
say "level              $::env(CHECK_LEVEL)"
say "mode               $mode"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Typical Liberty of the cells, and at the top of the SRAMs and the partition
foreach lib $::env(CHECK_LIBS) {
  need_file $lib Liberty
  read_liberty $lib
}
set block [load_layout $::env(CHECK_DB)]

# CHECK_SPEF is the typical extraction, or "estimate" for wires estimated
# from the placement. The extraction is read ahead of the constraints, so
# that the mean arrival that port budgets count from includes the wires,
# and once more after them, because a load set after read_spef is timed
# wrongly until it is read again.
set spef $::env(CHECK_SPEF)
if {$spef ne "estimate"} {
  need_file $spef parasitics
  read_spef $spef
}

# The constraints take the typical PHY window, and count port budgets from
# the tree's mean arrival once there is a tree.
set ::env(SIGNOFF_ROLE) typical
set ::clock_tree_built $::env(CHECK_TREE)
foreach sdc $::env(CHECK_SDC) {
  need_file $sdc constraints
  read_sdc $sdc
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
say "clocks             [expr {$::clock_tree_built ? "propagated" : "ideal, no tree"}]"

if {$spef eq "estimate"} {
  need_file $::env(CHECK_RC_SCRIPT) "layer RC settings"
  source $::env(CHECK_RC_SCRIPT)
  estimate_parasitics -placement
  say "parasitics         estimated from the placement"
} else {
  read_spef $spef
  say "parasitics         $spef"
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A SPEF of another layout leaves most drivers bare. Some are bare in any
# layout: inputs held by case analysis, unread inputs and open outputs.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> bare]} {
  give_up "annotation report not understood: $annotation"
}
set drivers [llength [get_pins -hierarchical -filter "direction == output"]]
item [expr {$bare <= 0.05 * $drivers}] annotation \
  [format "%d of %d driver pins without parasitics, at most 5%%" $bare $drivers]

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
set endpoints [llength [all_registers -data_pins]]
set worst [sta::worst_slack -min]
set total [sta::total_negative_slack -min]
if {![string is double -strict $worst] || abs($worst) > 1e6} {
  give_up "no hold check was timed (worst slack $worst)"
}
say [format "register_data_pins %d" $endpoints]
say [format "hold_tns_ps        %.1f" $total]
with_output_to_variable ends {
  report_checks -path_delay min -group_path_count 2 -endpoint_path_count 1 -format end
}
foreach line [split $ends \n] {
  if {[string trim $line] ne ""} {
    say "  $line"
  }
}
item [expr {$worst >= 0.0}] hold_slack [format "worst %.1f ps at TT in %s, at least 0" $worst $mode]
finish
