# ============================================================================
# east_strip.tcl : DFI registers and port buffers in the east strip
# ============================================================================

# Left open, the strip beside each partition fills with fabric read
# registers and their repair buffers, whose wires must then leave it
# through the channel gaps, and global routing overflows there. The ports
# are buffered here, ahead of the placer, so that the DFI boundary
# registers and port buffers can be fenced into the strip and every other
# cell kept out. Timing-driven placement removes unprotected buffers first,
# so they are held as don't touch until global placement ends.
buffer_ports {*}$::env(BUFFER_PORTS_ARGS)

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Port buffers
set ::dmc_port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend ::dmc_port_buffers [list $inst [$bterm getName]]
    }
  }
}

# Strip beside each partition
set region [odb::dbRegion_create $block east_strip]
$region setRegionType EXCLUSIVE
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dmc_channel"} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBox_create $region [$box xMax] [$box yMin] [$core xMax] [$box yMax]
}

set group [odb::dbGroup_create $region east_strip]
set strip_registers 0
foreach inst [$block getInsts] {
  if {[string match u_dfi* [$inst getName]]} {
    $group addInst $inst
    incr strip_registers
  }
}

set strip_buffers 0
foreach entry $::dmc_port_buffers {
  lassign $entry inst port
  if {[string match dfi* $port] && ![string match dfi_clk* $port]} {
    $group addInst $inst
    incr strip_buffers
  }
}
puts "east_strip: $strip_registers boundary registers and [llength $::dmc_port_buffers] port buffers, $strip_buffers of them in the strip"
