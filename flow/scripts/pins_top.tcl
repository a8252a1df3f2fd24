# ============================================================================
# pins_top.tcl : top pins on the east and north edges
# ============================================================================

source $::env(DMC_ROOT)/flow/scripts/edge_pins.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dmc_channel"} {
    regexp {([0-9]+)$} [$inst getName] -> channel
    dict set partitions $channel $inst
  }
}
set channel0_top [expr {double([[[dict get $partitions 0] getBBox] yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# East edge, fabric band: core_clk, then the write and read ports
# ----------------------------------------------------------------------------
set fabric [ports_in_order {core_clk fw_* fr_req_* fr_rsp_*}]
place_edge_pins east {M4 M6} [lreverse $fabric] [expr {$channel0_top + 2.0}] [expr {$die_uy - 1.0}]

# The write port's first and last registers, and the CRC-32 check that
# takes every beat from them, are held in a strip beside the fw_ pins. Left
# free, they follow the port's logic to the west end of the band, several
# hundred um from the pins that they are timed against.
set fw_low  $die_uy
set fw_high 0.0
foreach bterm [$block getBTerms] {
  if {[string match fw_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set fw_low  [expr {min($fw_low, double([$box yMin]) / $dbu)}]
    set fw_high [expr {max($fw_high, double([$box yMax]) / $dbu)}]
  }
}
set core     [$block getCoreArea]
set core_ux  [expr {double([$core xMax]) / $dbu}]
set fw_strip 20.0
set region [odb::dbRegion_create $block write_port]
odb::dbBox_create $region [expr {round(($core_ux - $fw_strip) * $dbu)}] [expr {round($fw_low * $dbu)}] \
  [expr {round($core_ux * $dbu)}] [expr {round($fw_high * $dbu)}]
set group [odb::dbGroup_create $region write_port]
set pattern {^u_fabric_wr\.(head_(valid|data|id|last|bytes)|ready_q|port_in_frame|port_beats|fw_cpl_|u_crc32\.)}
foreach inst [$block getInsts] {
  if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
    $group addInst $inst
  }
}

# ----------------------------------------------------------------------------
# East edge, channels: each DFI pin level with its partition's pin
# ----------------------------------------------------------------------------
set placed $fabric
dict for {channel inst} $partitions {
  set clock_y [expr {double([[$inst getBBox] yMax]) / $dbu + 1.0}]
  place_pin -pin_name dfi_clk$channel -layer M4 -location [list $die_ux $clock_y] \
    -force_to_die_boundary
  lappend placed dfi_clk$channel

  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match dfi_* $pin] || $pin eq "dfi_clk"} {
      continue
    }
    set port "dfi${channel}_[string range $pin 4 end]"
    set box   [$iterm getBBox]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer_name [[$shape getTechLayer] getName]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer $layer_name -location [list $die_ux $y] -force_to_die_boundary
    lappend placed $port
  }
}

# ----------------------------------------------------------------------------
# North edge: APB, resets, scan and test
# ----------------------------------------------------------------------------
set north [ports_in_order {apb_clk apb_rst_n apb_* core_rst_n test_mode scan_clk scan_en scan_in* scan_out*}]
place_edge_pins north {M5} $north [expr {0.1 * $die_ux}] [expr {0.6 * $die_ux}]
lappend placed {*}$north

foreach bterm [$block getBTerms] {
  set sig [$bterm getSigType]
  if {$sig ne "POWER" && $sig ne "GROUND" && [$bterm getName] ni $placed} {
    error "pins_top: port [$bterm getName] has no edge"
  }
}
