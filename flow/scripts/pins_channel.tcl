# ============================================================================
# pins_channel.tcl : partition pins on the west, north and east edges
# ============================================================================

source $::env(DMC_ROOT)/flow/scripts/edge_pins.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set inset  1.0

# ----------------------------------------------------------------------------
# West edge: interface to the top's spine
# ----------------------------------------------------------------------------
set west [ports_in_order {cfg_* st_* wq_* lk_* rq_* rr_*}]
place_edge_pins west {M4 M6} $west $inset [expr {$height - $inset}]

# ----------------------------------------------------------------------------
# East edge: DFI, in the order the top repeats at its own edge
# ----------------------------------------------------------------------------
set east [ports_in_order {dfi_init_* dfi_address_* dfi_cs_* dfi_wrdata_en_* dfi_wrdata_p*
                          dfi_rddata_en_* dfi_rddata_w* dfi_rddata_valid_*}]
place_edge_pins east {M4 M6} $east $inset [expr {$height - $inset}]

# ----------------------------------------------------------------------------
# North edge: clocks, reset and static inputs
# ----------------------------------------------------------------------------
# core_clk and the test pins sit mid-way.
set north [ports_in_order {rst_n test_mode scan_en scan_in* core_clk scan_out*}]
place_edge_pins north {M5} $north [expr {0.45 * $width}] [expr {0.55 * $width}]

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
set placed [concat $west $east $north]
foreach bterm [$block getBTerms] {
  set sig [$bterm getSigType]
  if {$sig ne "POWER" && $sig ne "GROUND" && [$bterm getName] ni $placed} {
    error "pins_channel: port [$bterm getName] has no edge"
  }
}
