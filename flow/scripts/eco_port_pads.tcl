# ============================================================================
# eco_port_pads.tcl : fast-corner hold pads at input-fed registers and SRAMs
# ============================================================================

# Sourced by eco_hold.tcl in the func_ff session after its hold repair. An
# input port's budget counts from the register at the mean clock arrival,
# and this session and sign-off pick that register from extractions that
# differ, so a register clocked well after the mean sees a different hold
# requirement in each (run 22: 16 ps). Sign-off also extracts the long
# wires into the SRAMs at minimum RC at FF, where the session takes nominal
# (run 23: -1.3 ps at a write FIFO's data pin that kept 15 ps here). A
# register data pin whose hold path from an input port of DMC_FF_PORT_NAMES
# keeps less than DMC_FF_PORT_MARGIN ps, or an SRAM input pin that keeps
# less than DMC_FF_SRAM_MARGIN ps, gets delay cells on that pin alone, one a
# round, while the pin keeps DMC_FF_PORT_ROOM ps of func setup slack at SS
# (eco_func_room.tcl), less DMC_FF_PAD_COST for each pad it has. The last
# fast session, after the SS session's setup repair, pads every end under
# DMC_FF_FINAL_MARGIN ps the same way, within the room that the SS session
# leaves (run 23: that repair took a FIFO data pin from over 20 ps to 0.1 ps).

set port_names  $::env(DMC_FF_PORT_NAMES)
set port_margin $::env(DMC_FF_PORT_MARGIN)
set port_room   $::env(DMC_FF_PORT_ROOM)
set port_cell   $::env(DMC_FF_PORT_CELL)
set port_rounds $::env(DMC_FF_PORT_ROUNDS)
set sram_margin $::env(DMC_FF_SRAM_MARGIN)
set pad_cost    $::env(DMC_FF_PAD_COST)
set final       [expr {$::env(DMC_ECO_MODE) eq "func_ff_final"}]
if {$final} {
  set final_margin $::env(DMC_FF_FINAL_MARGIN)
}
set dbu         [$block getDefUnits]

# Func setup slack at SS of each register data pin
set room [dict create]
set room_file [expr {$final ? $::env(DMC_ECO_FINAL_ROOM) : $::env(DMC_ECO_ROOM)}]
set channel [open $results/$room_file]
while {[gets $channel line] >= 0} {
  set gap [string last " " $line]
  dict set room [string range $line 0 [expr {$gap - 1}]] [string range $line [expr {$gap + 1}] end]
}
close $channel
if {[dict size $room] == 0} {
  error "eco_port_pads: no func slack in $room_file"
}

# SRAM input pins
set sram_pins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(DMC_SRAM_NAMES) [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sram_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
if {[llength $sram_pins] == 0} {
  error "eco_port_pads: no input pin of $::env(DMC_SRAM_NAMES)"
}

set serial 0
set short  [dict create]
for {set round 0} {$round < $port_rounds} {incr round} {
  set targets [dict create]
  set ends [find_timing_paths -from [get_ports $port_names] -path_delay min -slack_max $port_margin \
              -group_path_count 100000 -endpoint_path_count 1]
  lappend ends {*}[find_timing_paths -to $sram_pins -path_delay min -slack_max $sram_margin \
                     -group_path_count 100000 -endpoint_path_count 1]
  if {$final} {
    lappend ends {*}[find_timing_paths -path_delay min -slack_max $final_margin \
                       -group_path_count 100000 -endpoint_path_count 1]
  }
  foreach end $ends {
    # The room file holds the database's names, in which brackets are
    # escaped, so each pin is named from its instance.
    set pin   [get_property $end endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $short $name]} {
      continue
    }
    set slack [expr {[dict exists $room $name] ? [dict get $room $name] : "none"}]
    if {$slack ne "INF" && (![string is double -strict $slack] || $slack < $port_room)} {
      dict set short $name $slack
      continue
    }
    dict set targets $name $pin
  }
  puts "eco_port_pads: round $round, [dict size $targets] pins miss their margin"
  if {[dict size $targets] == 0} {
    break
  }

  # One delay cell before each pin, beside the pin itself, since an SRAM's
  # pins can lie 100 um from its origin
  foreach name [dict keys $targets] {
    set pin [dict get $targets $name]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {double([$box xMin]) / $dbu}]
    set y [expr {double([$box yMin]) / $dbu}]
    insert_buffer -buffer_cell $port_cell -load_pins $pin -location [list $x $y] \
      -buffer_name port_pad_$serial -net_name port_pad_net_$serial
    incr serial
    if {[dict exists $room $name] && [string is double -strict [dict get $room $name]]} {
      dict set room $name [expr {[dict get $room $name] - $pad_cost}]
    }
  }
}

# Pins left short for their setup slack are reported, not padded.
foreach name [dict keys $short] {
  puts "eco_port_pads: $name keeps [dict get $short $name] ps of func setup slack at SS, not padded"
}
puts "eco_port_pads: $serial cells added"
