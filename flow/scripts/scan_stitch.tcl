# ============================================================================
# scan_stitch.tcl : scan chains stitched by place, one clock each
# ============================================================================

# A flop belongs to the clock port that its clock pin traces back to, and
# DMC_SCAN_CHAINS shares each port's flops among its chains. A synchronizer's
# first stage always directly precedes its own second stage, so no chain ends
# on it and no other flop reads it.

# The flow sources this file inside a procedure: these are shared with the
# procedures below.
global block db dbu band_um partner follower

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set band_um 6.0
set sync_first_pattern $::env(DMC_SYNC_FIRST_STAGE)

# The flow skips its own first placement when every pin is fixed already.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > [llength [$block getInsts]] / 2} {
  global_placement -density [place_density_with_lb_addon]
}

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------
set plan {}
foreach item $::env(DMC_SCAN_CHAINS) {
  lassign [split $item :] clock bits
  dict set plan $clock [split $bits ,]
}

# ----------------------------------------------------------------------------
# Clock port of each scan flop
# ----------------------------------------------------------------------------
# Backwards from the clock net through any cell but a register, following
# only CLK through a clock gate, up to the first clock port of the plan.
proc clock_ports_of_net {net} {
  global clock_port_memo
  if {[info exists clock_port_memo($net)]} {
    return $clock_port_memo($net)
  }
  set ports {}
  set seen  {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend queue [[$inst findITerm CLK] getNet]
      } elseif {![regexp {^(DFF|SDF|DHL|DLL)} $master] && ![[$inst getMaster] isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend queue [$input getNet]
          }
        }
      }
    }
  }
  set clock_port_memo($net) $ports
  return $ports
}

set flops_by_clock {}
foreach clock [dict keys $plan] {
  dict set flops_by_clock $clock {}
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set ports [clock_ports_of_net [[$inst findITerm CLK] getNet]]
  set owner ""
  foreach clock [dict keys $plan] {
    if {$clock in $ports} {
      set owner $clock
      break
    }
  }
  if {$owner eq ""} {
    error "scan_stitch: [$inst getName] is clocked from {$ports}, which has no chain"
  }
  dict lappend flops_by_clock $owner $inst
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------
set partner {}
set follower {}
foreach clock [dict keys $flops_by_clock] {
  foreach inst [dict get $flops_by_clock $clock] {
    set name [$inst getName]
    if {![string match $sync_first_pattern $name]} {
      continue
    }
    set second [$block findInst [string map {stage1 stage2} $name]]
    if {$second eq "NULL"} {
      error "scan_stitch: no second stage for $name"
    }
    if {$second ni [dict get $flops_by_clock $clock]} {
      error "scan_stitch: $name and its second stage are clocked apart"
    }
    dict set partner $second $inst
    dict set follower $inst $second
  }
}

# ----------------------------------------------------------------------------
# Order by clock branch and place
# ----------------------------------------------------------------------------
# A unit is one flop, or a synchronizer's two stages at the second's place.
# Flops behind one clock gate share a branch of the tree, while two gated
# branches can differ by the gate's own subtree, which a shift path from
# one to the other must then cover with hold cells. So the units of each
# branch run together, branches in order of their place, each in a snake
# over bands across the longer side of the spread, and the chains are cut
# from that one line between units.
proc instance_centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc snake {units major minor} {
  global band_um
  set bands {}
  foreach unit $units {
    set band [expr {int(floor([lindex $unit $major] / $band_um))}]
    dict lappend bands $band $unit
  }
  set order {}
  set turn 0
  foreach band [lsort -integer [dict keys $bands]] {
    set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
    foreach unit [lsort -real $direction -index $minor [dict get $bands $band]] {
      lappend order [lindex $unit 2]
    }
    incr turn
  }
  return $order
}

proc order_chains {insts chain_count} {
  global partner follower
  set units {}
  foreach inst $insts {
    if {[dict exists $follower $inst]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $partner $inst]} {
      set members [list [dict get $partner $inst] $inst]
    }
    lassign [instance_centre $inst] x y
    set branch [[[$inst findITerm CLK] getNet] getName]
    lappend units [list $x $y $members $branch]
  }

  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set major [expr {$spread_x >= $spread_y ? 0 : 1}]
  set minor [expr {1 - $major}]

  set branches {}
  foreach unit $units {
    dict lappend branches [lindex $unit 3] $unit
  }
  set ranked {}
  dict for {branch members} $branches {
    set sum 0.0
    foreach unit $members {
      set sum [expr {$sum + [lindex $unit $major]}]
    }
    lappend ranked [list [expr {$sum / [llength $members]}] $branch]
  }
  set line {}
  foreach item [lsort -real -index 0 $ranked] {
    lappend line {*}[snake [dict get $branches [lindex $item 1]] $major $minor]
  }

  set per_chain [expr {double([llength $line]) / $chain_count}]
  set chains {}
  for {set c 0} {$c < $chain_count} {incr c} {
    set first [expr {int(round($c * $per_chain))}]
    set last  [expr {int(round(($c + 1) * $per_chain)) - 1}]
    set chain {}
    foreach members [lrange $line $first $last] {
      lappend chain {*}$members
    }
    lappend chains $chain
  }
  return $chains
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc net_of_output {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The output port loses its old driver (the RTL ties it low) and takes a gate
# behind the chain's last flop that passes the chain only while scan_en is
# high. The port then stays low in functional mode, as the RTL has it, and
# no functional path reaches it.
proc drive_scan_out {name source_net} {
  global block db
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    set drivers {}
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach inst $drivers {
        set used 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $old_net} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  regsub -all {[\[\]]} "${name}_scan_gate" _ gate_name
  regsub -all {[\[\]]} "${name}_scan" _ net_name
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] $gate_name]
  set out_net [odb::dbNet_create $block $net_name]
  [$gate findITerm A] connect $source_net
  [$gate findITerm B] connect [$block findNet scan_en]
  [$gate findITerm Y] connect $out_net
  $bterm connect $out_net
}

set report {}
dict for {clock bits} $plan {
  set insts [dict get $flops_by_clock $clock]
  if {[llength $insts] < [llength $bits]} {
    error "scan_stitch: [llength $insts] flops on $clock for [llength $bits] chains"
  }
  set chains [order_chains $insts [llength $bits]]
  foreach bit $bits order $chains {
    set previous [port_net "scan_in\[$bit\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [net_of_output $inst QN]
    }
    drive_scan_out "scan_out\[$bit\]" $previous
    lappend report [format "chain %2d  %-10s %6d flops" $bit $clock [llength $order]]
  }
}

set report_file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach line $report {
  puts $line
  puts $report_file $line
}
close $report_file
