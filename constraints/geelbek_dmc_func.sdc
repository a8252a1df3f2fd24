# ============================================================================
# geelbek_dmc_func.sdc : top level, functional mode
# ============================================================================
# Units are ps and fF.

# ============================================================================
# Clocks
# ============================================================================
set core_period     952
set apb_period      10000
set setup_margin    30
set hold_margin     10

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk  -period $apb_period  [get_ports apb_clk]
for {set channel 0} {$channel < 8} {incr channel} {
    create_clock -name dfi_clk$channel -period $core_period [get_ports dfi_clk$channel]
}

# PHY latency of each dfi_clk
# The PHY's latency is fixed but known only to a window for each corner. Each
# dfi_clk takes the window's middle, and the window's half-width is added to
# the uncertainty between core_clk and that dfi_clk, so that only crossings
# see it. A session without a corner role takes the union of the windows.
# The layout flow times both corners in one session and takes the window at
# FF (DMC_PHY_WINDOW), where the crossings' hold binds: the union would pad
# each crossing for 110 ps of latency that no corner has, and the read
# crossings keep several hundred ps of setup slack at SS.
set corner_role typical
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(DMC_PHY_WINDOW)]} {
    set corner_role $::env(DMC_PHY_WINDOW)
}
switch -- $corner_role {
    slow    { set phy_early 120 ; set phy_late 280 }
    fast    { set phy_early  70 ; set phy_late 170 }
    default { set phy_early  70 ; set phy_late 280 }
}
set phy_latency [expr {($phy_early + $phy_late) / 2.0}]
set phy_spread  [expr {($phy_late - $phy_early) / 2.0}]
set_clock_latency -source $phy_latency [get_clocks dfi_clk*]

set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold  $hold_margin  [all_clocks]
for {set channel 0} {$channel < 8} {incr channel} {
    foreach {from to} [list core_clk dfi_clk$channel dfi_clk$channel core_clk] {
        set_clock_uncertainty -from $from -to $to -setup [expr {$setup_margin + $phy_spread}]
        set_clock_uncertainty -from $from -to $to -hold  [expr {$hold_margin + $phy_spread}]
    }
}

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they take twice the derate.
set typical_only [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64 */fakeregfile_64x64}]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late  1.10 -cell_delay $typical_only
}

# ============================================================================
# Mode
# ============================================================================
# Functional clocks at every clock root, and the reset synchronizers free.
set_case_analysis 0 [get_ports test_mode]
# scan_clk is tied low outside test, and its muxes pass no edge of it here.
set_case_analysis 0 [get_ports scan_clk]
# Scan flops take their functional data, and clock gates follow their enables.
# The layout flow leaves scan_en free, so that the chains' shift paths get
# their hold repair on the same tree.
set layout_flow [info exists ::env(DMC_LAYOUT_FLOW)]
if {!$layout_flow} {
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================
# The hand-off timing views are written without drivers, because the
# chip's own cells drive the pins.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl

proc port_budget {reference delay inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay  {*}$reference -max $delay $inputs
        set_input_delay  {*}$reference -min 0      $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $delay $outputs
        set_output_delay {*}$reference -min 0      $outputs
    }
}

set core_reference [at_mean_arrival core_clk]
set apb_reference  [at_mean_arrival apb_clk]

# Fabric ports on core_clk
set fabric_budget   430
port_budget $core_reference $fabric_budget \
    [get_ports -filter "direction == input"  {fw_* fr_*}] \
    [get_ports -filter "direction == output" {fw_* fr_*}]

# DFI ports on each channel's dfi_clk
set dfi_budget      500
for {set channel 0} {$channel < 8} {incr channel} {
    set dfi_reference($channel) [at_mean_arrival dfi_clk$channel]
    port_budget $dfi_reference($channel) $dfi_budget \
        [get_ports -filter "direction == input"  dfi${channel}_*] \
        [get_ports -filter "direction == output" dfi${channel}_*]
}

# APB ports on apb_clk
set apb_budget      4000
port_budget $apb_reference $apb_budget \
    [get_ports -filter "direction == input"  apb_p*] \
    [get_ports -filter "direction == output" apb_p*]

# Scan ports on each chain's clock
# The chains only hold their state in this mode, so their ports get a short
# outside budget and most of the cycle is left for the wires from the north
# edge. Top chain 7 is on apb_clk, chains 40 to 47 on dfi_clk0 to dfi_clk7,
# and every other chain on core_clk.
set scan_budget     100
for {set chain 0} {$chain < 48} {incr chain} {
    set reference $core_reference
    if {$chain == 7} {
        set reference $apb_reference
    } elseif {$chain >= 40} {
        set reference $dfi_reference([expr {$chain - 40}])
    }
    port_budget $reference $scan_budget \
        [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}

# The layout flow leaves scan_en free, so the chains' ends are timed on the
# functional clocks there. In sign-off's func mode scan_en is 0 and the
# gates before scan_out hold the ports low, but the hold of SI is still
# checked, so the flow repairs the hold of the top chains' scan_in paths and
# leaves only the setup of both ends, which the tester's clock times in
# shift mode. The partitions' scan_in paths are left whole: the flow would
# else read a partition's whole tree as missing hold at its scan_in pin.
if {$layout_flow} {
    set top_chains {}
    foreach chain {0 1 2 3 4 5 6 7 40 41 42 43 44 45 46 47} {
        lappend top_chains "scan_in\[$chain\]"
    }
    set_false_path -setup -from [get_ports $top_chains]
    for {set chain 8} {$chain < 40} {incr chain} {
        set_false_path -from [get_ports "scan_in\[$chain\]"]
    }
    set_false_path -setup -to [get_ports scan_out*]
}

# ============================================================================
# Asynchronous inputs and crossings
# ============================================================================
set crossing_bound  $core_period

# core_rst_n is asynchronous and reaches only the first stage of its
# synchronizer, so its delay is bounded instead of timed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check on core_rst_n, which is asynchronous.
set_false_path -hold -from [get_ports core_rst_n]

# apb_rst_n is asynchronous and reaches only the first stages of its two
# synchronizers, on apb_clk and core_clk, so its delay is bounded instead of
# timed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports apb_rst_n]
# No hold check on apb_rst_n, which is asynchronous.
set_false_path -hold -from [get_ports apb_rst_n]

# The APB bridge passes its request level from apb_clk to core_clk through a
# synchronizer, and the access fields that are held while it is up, so these
# paths are bounded to one core cycle instead of timed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# No hold check from apb_clk to core_clk, which are asynchronous.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The bridge returns its acknowledge and the core's readiness through
# synchronizers, and the response that is held while the acknowledge is up,
# bounded likewise.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# No hold check from core_clk to apb_clk, which are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
