# ============================================================================
# placed_netlist.tcl : netlist of a placed level, without physical cells
# ============================================================================

# Stands in for the routed netlist until it exists. Tap, fill and decap
# cells are left out, as in the flow's final netlist.
read_db $::env(NETLIST_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
