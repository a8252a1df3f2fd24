# ============================================================================
# eco_func_room.tcl : func setup slack at SS of data pins and output ports
# ============================================================================

# The shift-mode pads of the routed ECO (eco_shift_pads.tcl) delay a data
# pin only by as much as its func setup slack at SS leaves, so this session
# writes that slack for the D and SI pin of every register, for every SRAM
# input pin and for every output port, from the extracted wires of the func
# ECO, one line a pin or port: name and slack in ps.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)

read_db $results/$::env(DMC_ECO_INPUT).odb
set block [ord::get_db_block]

# The port budgets take their reference register from the clock arrivals
# that the constraints find when they are read, so the parasitics come
# first, as in sign-off's sessions.
set ::clock_tree_built 1
read_spef -corner slow $results/$::env(DMC_ECO_INPUT).spef
read_sdc $::env(DMC_ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1

set count 0
set channel [open $results/$::env(DMC_ECO_ROOM).tmp w]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach name {D SI} {
    if {[$inst findITerm $name] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/$name"]
    if {[llength $pin] != 1} {
      error "eco_func_room: [$inst getName]/$name is not one pin"
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      set slack INF
    }
    puts $channel "[$inst getName]/$name $slack"
    incr count
  }
}
# SRAM input pins, for the fast session's pads (eco_port_pads.tcl)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $::env(DMC_SRAM_NAMES) [$master getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "eco_func_room: $name is not one pin"
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      set slack INF
    }
    puts $channel "$name $slack"
    incr count
  }
}
# Output ports, by name, for the shift pads of ports
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {![string is double -strict $slack]} {
    set slack INF
  }
  puts $channel "[get_name $port] $slack"
  incr count
}
close $channel
file rename -force $results/$::env(DMC_ECO_ROOM).tmp $results/$::env(DMC_ECO_ROOM)
puts "eco_func_room: $count register data pins, SRAM input pins and output ports"
