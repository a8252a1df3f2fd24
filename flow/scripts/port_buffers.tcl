# ============================================================================
# port_buffers.tcl : a buffer behind every input port that has none
# ============================================================================

# Port buffering at floorplan leaves out clock inputs and inputs held by
# case analysis, so the DFI clock ports and some resets reach a mux or a
# synchronizer directly. Each input port whose net does not drive a single
# buffer or inverter gets one at the port; the repair and detailed
# placement that follow legalize and size it.
proc dmc_single_buffer_load {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

set dmc_block [ord::get_db_block]
set dmc_dbu [$dmc_block getDbUnitsPerMicron]
set dmc_port_buffers 0
foreach bterm [$dmc_block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] == 0 || [dmc_single_buffer_load $net]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dmc_dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dmc_dbu}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
    -location [list $x $y] -buffer_name port_buf
  incr dmc_port_buffers
}
puts "port_buffers: $dmc_port_buffers input ports buffered"
