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
