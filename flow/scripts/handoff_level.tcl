# ============================================================================
# handoff_level.tcl : one corner's hand-off views of a routed level
# ============================================================================

# Every corner has a session of its own, as the partition's views have,
# since with several corners loaded every view takes the slow
# clock-to-output. The constraints are read in sign-off's form, not the
# layout flow's: that form leaves scan_en free and drops the hold of the
# top's DFI inputs, and chip integration needs those arcs as signed off.
set view_corner $::env(DMC_VIEW_CORNER)
set mode   $::env(DMC_HANDOFF_MODE)
set handoff_dir $::env(DMC_HANDOFF_DIR)
set design $::env(DESIGN_NAME)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

unset -nocomplain ::env(DMC_LAYOUT_FLOW)
set ::env(SIGNOFF_ROLE) $view_corner
set ::abstract_view 1
set ::clock_tree_built 1
read_sdc $::env(DMC_HANDOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Constraints as read
# The port budgets are written against the registers that the layout's
# mean clock arrival names, and the func mode's PHY window is the corner's.
if {$mode eq "shift"} {
  write_sdc $handoff_dir/${design}_shift.sdc
  exit
}
write_sdc $handoff_dir/${design}_func_$view_corner.sdc

# Pins and abstract
if {$view_corner eq "slow"} {
  set ::env(DMC_PIN_ORDER) $handoff_dir/${design}_pins.txt
  source $::env(DMC_ROOT)/flow/scripts/pin_order.tcl
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
}

# Port slack
# The setup slack of every timed port as the routed level itself is timed,
# to set beside the view's figures, which hold no OCV and no common-path
# credit.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set report [open $handoff_dir/${design}_ports_$view_corner.txt w]
puts $report [format "# %-6s %-12s %10s  %s" dir clock slack_ps pin]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $sources} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max]
  } else {
    set paths [find_timing_paths -to $port -path_delay max]
  }
  foreach path $paths {
    set clock [get_property $path endpoint_clock]
    set clock_name [expr {$clock eq "" ? "-" : [get_name $clock]}]
    puts $report [format "  %-6s %-12s %10.1f  %s" $direction $clock_name [get_property $path slack] $name]
  }
}
close $report

# Timing view
# The tree of the level above drives the clock pins, so no source latency
# is kept.
set_clock_latency -source 0 [all_clocks]
write_timing_model $handoff_dir/${design}_$view_corner.lib

# Parasitics
# Extraction drops the router's patches from the database in memory, so it
# comes after everything that reads the layout. The kit's rules hold one RC
# model, which every corner takes.
define_process_corner -ext_model_index 0 $view_corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $handoff_dir/${design}_$view_corner.spef
