# ============================================================================
# check_flat.tcl : flat timing and clock tree over both levels
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

# One corner a session. The clock budgets are the specification's at SS, so
# the fast corner reports the clock figures without judging them.
set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set copies 8
set sram_count 34
set core_skew_limit      120.0
set dfi_skew_limit        60.0
set insertion_limit      650.0
set core_insertion_aim   450.0
say "corner             $corner"
say "mode               $mode"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
foreach lib $::env(CHECK_LIBS) {
  need_file $lib Liberty
  read_liberty $lib
}
need_file $::env(CHECK_CHAN_NETLIST) "partition netlist"
need_file $::env(CHECK_TOP_NETLIST) "top netlist"
read_verilog $::env(CHECK_CHAN_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
if {![link_design geelbek_dmc]} {
  give_up "the top did not link"
}
say "netlists           $::env(CHECK_TOP_NETLIST) $::env(CHECK_CHAN_NETLIST)"

set partitions [get_cells -quiet -filter "ref_name == dmc_channel" *]
item [expr {[llength $partitions] == $copies}] partitions \
  "[llength $partitions] copies of dmc_channel linked, $copies expected"

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# CHECK_TOP_SPEF and CHECK_CHAN_SPEF are "none" before routing. The check
# then runs, but fails, because wires are not timed.
set extracted [expr {$::env(CHECK_TOP_SPEF) ne "none" && $::env(CHECK_CHAN_SPEF) ne "none"}]
if {$extracted} {
  need_file $::env(CHECK_TOP_SPEF) "top parasitics"
  need_file $::env(CHECK_CHAN_SPEF) "partition parasitics"
}

proc read_parasitics {} {
  global partitions
  read_spef $::env(CHECK_TOP_SPEF)
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(CHECK_CHAN_SPEF)
  }
}

# The extraction is read ahead of the constraints, so that the mean arrival
# that port budgets count from includes the wires, and once more after
# them, because a load set after read_spef is timed wrongly until it is
# read again.
if {$extracted} {
  read_parasitics
}

set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built $::env(CHECK_TREE)
need_file $::env(CHECK_SDC) constraints
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {!$::clock_tree_built} {
  say "clock tree         none yet, so clocks run through the placed clock nets"
}

if {$extracted} {
  read_parasitics
  say "parasitics         $::env(CHECK_TOP_SPEF), $::env(CHECK_CHAN_SPEF) in each copy"

  # A SPEF of another layout leaves most drivers bare. Some are bare in any
  # layout: inputs held by case analysis, unread inputs and open outputs.
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> bare]} {
    give_up "annotation report not understood: $annotation"
  }
  set drivers [llength [get_pins -hierarchical -filter "direction == output"]]
  item [expr {$bare <= 0.05 * $drivers}] annotation \
    [format "%d of %d driver pins without parasitics, at most 5%%" $bare $drivers]
} else {
  item 0 parasitics "none read, so wires are not timed"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
foreach {side label} {max setup min hold} {
  set worst [sta::worst_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    give_up "no $label check was timed (worst slack $worst)"
  }
  say [format "%-18s %.1f" ${label}_tns_ps [sta::total_negative_slack -$side]]
  with_output_to_variable ends {
    report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 -format end
  }
  foreach line [split $ends \n] {
    if {[string trim $line] ne ""} {
      say "  $line"
    }
  }
  item [expr {$worst >= 0.0}] ${label}_slack [format "worst %.1f ps flat at %s, at least 0" $worst $corner]
}

# ----------------------------------------------------------------------------
# Crossings in shift mode
# ----------------------------------------------------------------------------
# scan_clk clocks both ends of each DFI crossing in shift mode. The strip
# registers must clock with the partition's DFI registers as they do in func
# mode, where they lag by the PHY's latency less the tree balance, so the
# mean arrivals are shown for each channel.
proc mean_arrival {pins} {
  global shift_unclocked
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr shift_unclocked
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

if {$mode eq "shift"} {
  set shift_unclocked 0
  for {set channel 0} {$channel < $copies} {incr channel} {
    set strip [get_pins -quiet "u_dfi$channel.*/CLK"]
    set east  [get_pins -quiet "u_chan$channel/u_dfi_if.*/CLK"]
    if {[llength $strip] == 0 || [llength $east] == 0} {
      give_up "no DFI registers of channel $channel ([llength $strip] in the strip, [llength $east] in the partition)"
    }
    say [format "channel %d: scan_clk at %d strip registers %.1f ps, at %d partition DFI registers %.1f ps" \
           $channel [llength $strip] [mean_arrival $strip] [llength $east] [mean_arrival $east]]
  }
  item [expr {$shift_unclocked == 0}] shift_clocked \
    "$shift_unclocked DFI register clock pins at either end of the crossings reached by no scan_clk edge"
  finish
}

# ----------------------------------------------------------------------------
# Clock latencies
# ----------------------------------------------------------------------------
# Latencies are taken without derates, from each clock's own port, at the
# rising clock pins of flip-flops and SRAMs. The core_clk skew and insertion
# are judged over both kinds of sink together.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

set clocked {}
proc latencies {clock} {
  global clocked
  set port [get_ports [get_property [get_clocks $clock] sources]]
  set source [get_property $port arrival_max_rise]
  set flops {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    dict set clocked $name 1
    set latency [expr {[get_property $pin arrival_max_rise] - $source}]
    if {[string match fake* [get_property [get_property $pin instance] ref_name]]} {
      dict set macros $name $latency
    } else {
      dict set flops $name $latency
    }
  }
  return [list $flops $macros]
}

proc show {label pins} {
  if {[dict size $pins] == 0} {
    say [format "%-26s none" $label]
    return
  }
  lassign [summary [dict values $pins]] low mean high
  say [format "%-26s %6d pins  min %6.1f  mean %6.1f  max %6.1f ps" $label [dict size $pins] $low $mean $high]
}

# core_clk over the top's registers and every copy's together
lassign [latencies core_clk] flops macros
if {[dict size $flops] == 0} {
  give_up "no flip-flop on core_clk"
}
set top_flops {}
set partition_flops {}
dict for {name latency} $flops {
  if {[regexp {^u_chan[0-9]+/} $name]} {
    dict set partition_flops $name $latency
  } else {
    dict set top_flops $name $latency
  }
}
show "core_clk top flops" $top_flops
show "core_clk partition flops" $partition_flops
show "core_clk SRAM clock pins" $macros
if {[dict size $macros] != $sram_count} {
  give_up "[dict size $macros] SRAM clock pins on core_clk, $sram_count expected"
}
lassign [summary [dict values $flops]] flop_low flop_mean flop_high
say [format "core_clk flops alone: skew %.1f ps, insertion at most %.1f ps" \
  [expr {$flop_high - $flop_low}] $flop_high]
set sinks [dict merge $flops $macros]
lassign [summary [dict values $sinks]] low mean high
set skew [expr {$high - $low}]
say [format "core_clk insertion mean %.1f ps, about %.0f ps aimed at" $mean $core_insertion_aim]
if {$corner eq "slow"} {
  item [expr {$skew <= $core_skew_limit}] core_clk_skew \
    [format "%.1f ps over the flops and SRAMs of both levels, at most %.0f" $skew $core_skew_limit]
  item [expr {$high <= $insertion_limit}] core_clk_insertion \
    [format "%.1f ps at most over the flops and SRAMs, %.0f allowed" $high $insertion_limit]
} else {
  say [format "core_clk skew %.1f ps over the flops and SRAMs" $skew]
}

# each dfi_clk from its top pin
foreach clock [lsort [lmap object [get_clocks -quiet dfi_clk*] {get_name $object}]] {
  lassign [latencies $clock] flops macros
  if {[dict size $flops] == 0} {
    give_up "no flip-flop on $clock"
  }
  show "$clock flops" $flops
  lassign [summary [dict values $flops]] low mean high
  set skew [expr {$high - $low}]
  if {$corner eq "slow"} {
    item [expr {$skew <= $dfi_skew_limit}] ${clock}_skew \
      [format "%.1f ps, at most %.0f" $skew $dfi_skew_limit]
    item [expr {$high <= $insertion_limit}] ${clock}_insertion \
      [format "%.1f ps at most from the pin, %.0f allowed" $high $insertion_limit]
  } else {
    say [format "$clock skew %.1f ps, insertion at most %.1f ps" $skew $high]
  }
}

# the other clocks, so that every register is accounted for
foreach clock [lmap object [all_clocks] {get_name $object}] {
  if {$clock ne "core_clk" && ![string match dfi_clk* $clock]} {
    latencies $clock
  }
}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    incr unclocked
  }
}
item [expr {$unclocked == 0}] clocked_registers "$unclocked flip-flop clock pins reached by no rising clock edge"
finish
