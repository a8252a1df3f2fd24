# ============================================================================
# eco_shift_pads.tcl : shift-mode hold pads of the routed ECO at the top
# ============================================================================

# Sourced by eco_hold.tcl in the shift session in place of the hold repair.
# A general hold repair in shift mode pads shared nets and func-bounded
# paths alike (at the top it took func setup at SS to -295.6 ps in the flow),
# so here a register whose data pin misses hold in shift mode gets delay
# cells on that pin alone, one a round, while the pin's func setup slack at
# SS (eco_func_room.tcl) keeps DMC_SHIFT_PAD_GUARD ps. The late arrival at
# the pin in this session, with the slow corner loaded, measures what the
# cells add at SS. A cell that would take more is taken out again, and the
# pin tries the next, smaller cell of DMC_SHIFT_PAD_CELLS. An output port
# that misses hold in shift mode by DMC_SHIFT_PORT_MARGIN is padded the same
# way at the input of the cell that drives it, keeping DMC_SHIFT_PORT_GUARD
# ps of the port's own func setup slack at SS.

set pad_margin $::env(DMC_SHIFT_PAD_MARGIN)
set pad_guard  $::env(DMC_SHIFT_PAD_GUARD)
set pad_cells  $::env(DMC_SHIFT_PAD_CELLS)
set pad_rounds $::env(DMC_SHIFT_PAD_ROUNDS)
set port_margin $::env(DMC_SHIFT_PORT_MARGIN)
set port_guard  $::env(DMC_SHIFT_PORT_GUARD)
set dbu        [$block getDefUnits]

# Func setup slack at SS of each register data pin
set room [dict create]
set channel [open $results/$::env(DMC_ECO_ROOM)]
while {[gets $channel line] >= 0} {
  # Names hold backslashes, so the line is split by hand, not as a list.
  set gap [string last " " $line]
  dict set room [string range $line 0 [expr {$gap - 1}]] [string range $line [expr {$gap + 1}] end]
}
close $channel
if {[dict size $room] == 0} {
  error "eco_shift_pads: no func slack in $::env(DMC_ECO_ROOM)"
}

proc late_arrival {pin} {
  set late -1e9
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value > $late} {
      set late $value
    }
  }
  return $late
}

# A register pin by its name, or an output port, whose name has no slash
proc pin_of {name} {
  if {[string first / $name] < 0} {
    set pin [get_ports -quiet $name]
  } else {
    set pin [get_pins -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "eco_shift_pads: $name is not one pin or port"
  }
  return $pin
}

# Where the added delay is read: the register pin itself, or the output of
# the cell that drives the port
proc measure_of {name} {
  global block
  if {[string first / $name] >= 0} {
    return [pin_of $name]
  }
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_of "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  error "eco_shift_pads: no driver on port $name"
}

# Where the pad goes: the register pin itself, or the one signal input of
# the cell that drives the port
proc pad_pin_of {name} {
  global block
  if {[string first / $name] >= 0} {
    return $name
  }
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inputs {}
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs "[[$input getInst] getName]/[[$input getMTerm] getName]"
        }
      }
      if {[llength $inputs] != 1} {
        error "eco_shift_pads: the driver of $name has [llength $inputs] inputs"
      }
      return [lindex $inputs 0]
    }
  }
  error "eco_shift_pads: no driver on port $name"
}

# The register data pins that miss the margin, each with its room.
proc missing_pins {} {
  global block room pad_margin port_margin
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach term {D SI} {
      if {[$inst findITerm $term] eq "NULL"} {
        continue
      }
      set name  "[$inst getName]/$term"
      set slack [get_property [pin_of $name] slack_min]
      if {[string is double -strict $slack] && $slack < $pad_margin} {
        lappend found $name
      }
    }
  }
  foreach port [all_outputs] {
    set slack [get_property $port slack_min]
    if {[string is double -strict $slack] && $slack < $port_margin} {
      lappend found [get_name $port]
    }
  }
  return $found
}

# One delay cell of master MASTER before the pin NAME, beside its register.
proc add_pad {name master serial} {
  global block dbu
  set term [$block findITerm $name]
  set box  [[$term getInst] getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  insert_buffer -buffer_cell $master -load_pins [pin_of $name] -location [list $x $y] \
    -buffer_name shift_pad_$serial -net_name shift_pad_net_$serial
  set net [$term getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco_shift_pads: no driver on the net of $name"
}

# Takes the cell PAD out again and joins the pin NAME to the pad's input net.
proc remove_pad {name pad} {
  global block
  set term   [$block findITerm $name]
  set input  [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  $term disconnect
  [$pad findITerm A] disconnect
  [$pad findITerm Y] disconnect
  $term connect $input
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

set base    [dict create]
set level   [dict create]
set done    [dict create]
set pads    [dict create]
set serial  0
set removed 0
for {set round 0} {$round < $pad_rounds} {incr round} {
  set targets {}
  foreach name [missing_pins] {
    if {[dict exists $done $name]} {
      continue
    }
    if {![dict exists $room $name]} {
      error "eco_shift_pads: $name has no func slack"
    }
    if {![dict exists $base $name]} {
      dict set base  $name [late_arrival [measure_of $name]]
      dict set level $name 0
    }
    lappend targets $name
  }
  puts "eco_shift_pads: round $round, [llength $targets] pins miss $pad_margin ps"
  if {[llength $targets] == 0} {
    break
  }

  set added [dict create]
  foreach name $targets {
    set master [lindex $pad_cells [dict get $level $name]]
    dict set added $name [add_pad [pad_pin_of $name] $master $serial]
    incr serial
  }

  foreach name $targets {
    set slack [dict get $room $name]
    set delay [expr {[late_arrival [measure_of $name]] - [dict get $base $name]}]
    set guard [expr {[string first / $name] < 0 ? $port_guard : $pad_guard}]
    if {$slack eq "INF" || $delay <= $slack - $guard} {
      dict lappend pads $name [dict get $added $name]
      continue
    }
    remove_pad [pad_pin_of $name] [dict get $added $name]
    incr removed
    if {[dict get $level $name] + 1 < [llength $pad_cells]} {
      dict incr level $name
    } else {
      dict set done $name 1
    }
  }
}

set kept 0
dict for {name list} $pads {
  incr kept [llength $list]
}
set short [llength [missing_pins]]
puts "eco_shift_pads: $kept cells kept on [dict size $pads] pins, $removed taken out again,\
      [dict size $done] pins at their func limit, $short pins still under $pad_margin ps"
