# ============================================================================
# pdn_top.tcl : top power grid up to M9, partitions and SRAMs joined
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.0
# An M7 pair over the partitions' east edges leaves the DFI pins there only
# M4 to M6 to leave by, and the router then shorts neighbouring pins' vias
# just east of the edge. The pairs are therefore set half a pitch from that
# edge. The offset counts from the core's west edge to the first stripe's
# centre, and a pair spans 1.216 um.
set block     [ord::get_db_block]
set dbu       [$block getDefUnits]
set east_edge 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dmc_channel"} {
    set east_edge [expr {max($east_edge, double([[$inst getBBox] xMax]) / $dbu)}]
  }
}
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m7_offset [expr {fmod($east_edge + 5.4 - 0.336 - $core_west + 10.8, 10.8)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset $m7_offset
# M8 and M9 carry no signals, so they run at twice M7's density: the drop
# at the spine's SRAMs sat in the M7 and M8 spans at 10.8 um.
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 5.4  -offset 2.6
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 5.4  -offset 2.6

# pdngen's own cut pitches on V6 and V8 break the kit's via spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions: their M6 straps meet the top's M7
# ----------------------------------------------------------------------------
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dmc_channel \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# SRAMs: M5 straps over their M4 supply pins
# ----------------------------------------------------------------------------
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram7_2048x39 fakeregfile_128x64 fakeregfile_64x64} -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
