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
# Repair buffers on scan_clk
# ----------------------------------------------------------------------------
# Placement can buffer the scan_clk net as a long data wire, in a chain that
# passes the muxes one after another (run 23: the dfi_clk muxes then got
# scan_clk 255 ps apart). Those buffers are taken off, so that the branch
# below is one net from the port buffer again.
proc scan_clk_repair_buffers {block} {
  set found {}
  set nets [list [[$block findBTerm scan_clk] getNet]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      if {![string match port_buf* [$inst getName]]} {
        lappend found [$inst getName]
      }
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $found
}

set repair_buffers [scan_clk_repair_buffers $block]
if {[llength $repair_buffers] > 0} {
  remove_buffers {*}$repair_buffers
  estimate_parasitics -placement
}
puts "shift_roots: [llength $repair_buffers] repair buffers taken off the scan_clk net"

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

# ----------------------------------------------------------------------------
# Core and APB branches held back
# ----------------------------------------------------------------------------
# The builder balances the branch against the top's own registers, which
# in run 13 clocked the strip registers about 230 ps after the partitions'
# DFI registers in flat shift timing. In func mode each dfi_clk root lags
# core_clk by the middle of the PHY window, so delay cells go ahead of the
# core mux until the dfi_clk muxes lag it by that much, and then ahead of
# the APB mux until the APB registers clock with the bridge's core ones.

# A delay cell goes ahead of a mux's scan input while the test says so.
proc add_delay {root count} {
  global roots block
  lassign [dict get $roots $root] inst scan_pins output
  set master [[ord::get_db] findMaster $::env(DMC_SHIFT_DELAY_CELL)]
  set box [$inst getBBox]
  set name "shift_delay_${root}_$count"
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  set source_net [[lindex $scan_pins 0] getNet]
  foreach pin $scan_pins {
    $pin disconnect
    $pin connect $net
  }
  [$cell findITerm A] connect $source_net
  [$cell findITerm Y] connect $net
  estimate_parasitics -placement
}

proc hold_back {root target} {
  set count 0
  while {[scan_arrival $root] < $target && $count < 64} {
    add_delay $root $count
    incr count
  }
  return $count
}

# Clock pins of the level's own registers behind a mux: the walk follows
# buffers, inverters and clock gates, and stops at registers and blocks.
proc register_clock_pins {root} {
  global roots
  lassign [dict get $roots $root] inst scan_pins output
  set pins {}
  set nets [list [$output getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink   [$iterm getInst]
      set master [$sink getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        lappend pins "[$sink getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach out [$sink getITerms] {
        if {[$out isOutputSignal]} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    error "shift_roots: no register behind the $root mux"
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set dfi_sum 0.0
for {set channel 0} {$channel < 8} {incr channel} {
  set dfi_sum [expr {$dfi_sum + [scan_arrival dfi_clk$channel]}]
}
set core_target [expr {$dfi_sum / 8 - $::env(DMC_SHIFT_DFI_OFFSET)}]
set lag [expr {$core_target - [scan_arrival core_clk]}]
set held {}
if {$lag > 0} {
  lappend held [format "core_clk  %2d delay cells for %.1f ps" [hold_back core_clk $core_target] $lag]
}

# The APB registers clock with the core registers of the APB bridge that
# they exchange data with. In run 15 the APB branch was held back only to
# the mean scan_clk arrival, and the APB registers clocked 74 ps (FF)
# before those core registers: the bridge's requests and their fields into
# the core registers missed shift hold by up to 98 ps, more than their
# func setup slack leaves the ECO's pads to mend. The crossings back to
# the APB registers have the APB clock's slack for pads, and the APB pins'
# budgets have the same.
set apb_pins    [register_clock_pins apb_clk]
set bridge_pins {}
foreach pin [register_clock_pins core_clk] {
  if {[string match "$::env(DMC_SHIFT_APB_PARTNERS)*" $pin]} {
    lappend bridge_pins $pin
  }
}
if {[llength $bridge_pins] == 0} {
  error "shift_roots: no core register under $::env(DMC_SHIFT_APB_PARTNERS)"
}
set apb_before [mean_arrival $apb_pins]
set count 0
while {[mean_arrival $apb_pins] < [mean_arrival $bridge_pins] && $count < 64} {
  add_delay apb_clk $count
  incr count
}
lappend held [format "apb_clk   %2d delay cells: APB registers at %.1f ps before, %.1f ps after, the bridge's %d core registers at %.1f ps at FF" \
                $count $apb_before [mean_arrival $apb_pins] [llength $bridge_pins] [mean_arrival $bridge_pins]]

detailed_placement
estimate_parasitics -placement

set report $held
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
