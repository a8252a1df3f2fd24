# ============================================================================
# eco_hold.tcl : hold repair of one mode or corner session on the routed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/$::env(DMC_ECO_INPUT).odb
set block [ord::get_db_block]

# A level repairs only the sessions that its settings name: func and shift
# at SS and FF together, and func_tt, func_ff and func_ss, func mode at TT,
# FF or SS alone, and func_ff_final, the pads at FF after the SS session.
if {[lsearch -exact $::env(DMC_ECO_MODES) $::env(DMC_ECO_MODE)] < 0} {
  puts "eco: $::env(DMC_ECO_MODE) is not repaired at this level"
  set channel [open $reports/$::env(DMC_ECO_OUTPUT)_drc.rpt w]
  close $channel
  orfs_write_db $results/$::env(DMC_ECO_OUTPUT).odb
  exit
}

# ----------------------------------------------------------------------------
# Timing on the extracted wires
# ----------------------------------------------------------------------------
# Only the mode's own constraints are read, since the saved ones are those
# of the functional mode. The port budgets take their reference register
# from the clock arrivals that the constraints find when they are read, so
# where the level asks for it (DMC_ECO_SPEF_FIRST) the parasitics come
# first, as in sign-off's sessions.
set spef_first [expr {[env_var_exists_and_non_empty DMC_ECO_SPEF_FIRST] && $::env(DMC_ECO_SPEF_FIRST)}]
set ::clock_tree_built 1
if {$spef_first} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/$::env(DMC_ECO_INPUT).spef
  }
}
read_sdc $::env(DMC_ECO_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]
if {!$spef_first} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/$::env(DMC_ECO_INPUT).spef
  }
}

report_worst_slack -min -digits 1
report_tns -min -digits 1

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Fill leaves for the repair and comes back after it.
remove_fillers

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The TT and FF sessions may keep margins of their own.
if {$::env(DMC_ECO_MODE) eq "func_tt" && [env_var_exists_and_non_empty DMC_ECO_TT_HOLD_MARGIN]} {
  set ::env(DMC_ECO_HOLD_MARGIN) $::env(DMC_ECO_TT_HOLD_MARGIN)
}
if {$::env(DMC_ECO_MODE) eq "func_ff" && [env_var_exists_and_non_empty DMC_ECO_FF_HOLD_MARGIN]} {
  set ::env(DMC_ECO_HOLD_MARGIN) $::env(DMC_ECO_FF_HOLD_MARGIN)
}

global_route -start_incremental
# Where the level asks for it, the func session first places each clock
# gate whose enable misses setup beside the enable's logic
# (eco_gate_pull.tcl).
set pulled_cells [list]
if {$::env(DMC_ECO_MODE) eq "func" && [env_var_exists_and_non_empty DMC_ECO_GATE_PULL]} {
  source $::env(DMC_ROOT)/flow/scripts/eco_gate_pull.tcl
}

# Where the level names pad cells, shift mode gets delay cells on the data
# pins that miss hold alone, within their func setup slack at SS. The last
# fast session (func_ff_final) adds pads alone.
if {$::env(DMC_ECO_MODE) eq "shift" && [env_var_exists_and_non_empty DMC_SHIFT_PAD_CELLS]} {
  source $::env(DMC_ROOT)/flow/scripts/eco_shift_pads.tcl
} elseif {$::env(DMC_ECO_MODE) ne "func_ff_final"} {
  source $::env(DMC_ECO_REPAIR)
}

# Where the level asks for it, the fast sessions then pad the registers fed
# by input ports and the SRAM pins to margins of their own.
if {$::env(DMC_ECO_MODE) in {func_ff func_ff_final} && [env_var_exists_and_non_empty DMC_FF_PORT_MARGIN]} {
  source $::env(DMC_ROOT)/flow/scripts/eco_port_pads.tcl
}

# ----------------------------------------------------------------------------
# Legal places for new and resized cells
# ----------------------------------------------------------------------------
# Every other placed cell is locked while the new ones are legalized, so no
# routed wire of another net moves.
set changed [list]
set locked  [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]
      || [dict get $masters_before $name] ne [[$inst getMaster] getName]
      || $name in $pulled_cells} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

detailed_placement

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Nets of the changed cells
# ----------------------------------------------------------------------------
set eco_nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set eco_nets [$net getName] $net
  }
}

foreach net [dict values $eco_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells added or resized, [dict size $eco_nets] nets routed again"

global_route -end_incremental

set drc_report $reports/$::env(DMC_ECO_OUTPUT)_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Markers the router gave up on are routed once more with their nets'
# wires taken off, since the ECO's patch can hem in the wires it reused.
proc marker_nets {report} {
  global block
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $name $net
      }
    }
  }
  close $channel
  return [dict values $nets]
}

for {set round 0} {$round < 2} {incr round} {
  set nets [marker_nets $drc_report]
  if {[llength $nets] == 0} {
    break
  }
  puts "eco: [llength $nets] nets at router markers routed again"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $drc_report -verbose 1
}

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

orfs_write_db $results/$::env(DMC_ECO_OUTPUT).odb
