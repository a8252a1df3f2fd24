# ============================================================================
# dfi_roots.tcl : each dfi_clk tree delayed to balance its crossings
# ============================================================================

# The strip registers on a dfi_clk tree and the partition's east-end
# registers on core_clk trade data both ways. The dfi_clk root leads by the
# PHY's latency, but the core tree to the partitions is far longer than a
# strip's own tree, so every read crossing would miss hold by most of the
# difference. Delay cells behind each dfi_clk mux bring both directions to
# the same hold slack, and hold repair then pads only the PHY window.
global dmc_block dmc_master

set dmc_block  [ord::get_db_block]
set dmc_master [[ord::get_db] findMaster $::env(DMC_DFI_DELAY_CELL)]

proc worst_hold {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

source $::env(DMC_ROOT)/flow/scripts/clock_muxes.tcl

set report {}
for {set channel 0} {$channel < 8} {incr channel} {
  set writes [get_pins -quiet "u_dfi$channel.dfi_*/D"]
  set reads  [get_pins -quiet "u_chan$channel/dfi_rddata_* u_chan$channel/dfi_init_complete"]
  if {[llength $writes] == 0 || [llength $reads] == 0} {
    error "dfi_roots: no crossing pins of channel $channel"
  }

  lassign [dmc_clock_mux $dmc_block dfi_clk$channel] mux scan_pins output
  set box    [$mux getBBox]
  set tree_net [$output getNet]

  set write_slack [worst_hold $writes]
  set read_slack  [worst_hold $reads]
  set before [format "%.1f / %.1f" $write_slack $read_slack]

  # The chain grows at the mux output, ahead of the tree.
  set count 0
  while {$read_slack < $write_slack && $count < 48} {
    set name "dfi_delay_${channel}_$count"
    set cell [odb::dbInst_create $dmc_block $dmc_master $name]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $dmc_block "${name}_net"]
    $output disconnect
    $output connect $net
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $tree_net
    set output [$cell findITerm Y]
    incr count
    estimate_parasitics -placement
    set write_slack [worst_hold $writes]
    set read_slack  [worst_hold $reads]
  }
  lappend report [format "dfi_clk%d  %2d delay cells, hold slack writes / reads %s before, %.1f / %.1f after" \
                    $channel $count $before $write_slack $read_slack]
}

foreach line $report {
  puts $line
}
set channel [open $::env(REPORTS_DIR)/dfi_roots.rpt w]
puts $channel [join $report \n]
close $channel
