# ============================================================================
# cts_post.tcl : constraints on the built tree, then timing repair
# ============================================================================

# The port budgets count from the tree's mean arrival, which the
# constraints find only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(DMC_LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {[env_var_exists_and_non_empty DMC_SCAN_IN_GATE]} {
  source $::env(DMC_ROOT)/flow/scripts/scan_in_gates.tcl
}

if {[env_var_exists_and_non_empty DMC_DFI_DELAY_CELL]} {
  source $::env(DMC_ROOT)/flow/scripts/dfi_roots.tcl
}

source $::env(DMC_ROOT)/flow/scripts/port_buffers.tcl

# test_mode and scan_clk reach every reset gate and clock mux, and their
# slew is judged in shift mode.
estimate_parasitics -placement
source $::env(DMC_CASE_PORT_REPAIR)

# The nets behind those ports (test_mode's inverted select at the clock
# muxes and reset gates) are constant in func timing too, so design repair
# leaves them: run 14's electrical check found 231 pins over the slew
# limit there at SS, up to 5.1 ns. Where the level names such ports
# (DMC_CASE_NET_PORTS, held at 0 by the func constraints), design repair
# runs once more with their case analysis lifted, and then puts it back.
if {[env_var_exists_and_non_empty DMC_CASE_NET_PORTS]} {
  set dmc_case_ports [get_ports $::env(DMC_CASE_NET_PORTS)]
  unset_case_analysis $dmc_case_ports
  estimate_parasitics -placement
  repair_design
  set_case_analysis 0 $dmc_case_ports
}

# A level may leave hold to the routed ECO (DMC_CTS_SETUP_ONLY): here its
# padding on placement estimates varied widely with small changes of the
# netlist (top: 9,692 and 17,585 cells in two builds of run 15).
estimate_parasitics -placement
if {[env_var_exists_and_non_empty DMC_CTS_SETUP_ONLY]} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}

# Timing repair may take out a port's buffer (run 14 lost those of
# scan_in[40] to scan_in[47] this way), and the electrical check wants one
# between every port and its logic, so where the level asks for it the
# ports are buffered again.
if {[env_var_exists_and_non_empty DMC_PORT_BUFFERS_AGAIN]} {
  source $::env(DMC_ROOT)/flow/scripts/port_buffers.tcl
}

detailed_placement
check_placement -verbose
