# ============================================================================
# dmc_channel_func.sdc : channel partition, functional mode
# ============================================================================
# Units are ps and fF.

# ============================================================================
# Clocks
# ============================================================================
set core_period     952
set setup_margin    30
set hold_margin     10

create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold  $hold_margin  [all_clocks]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================
# The partition's reset follows rst_n.
set_case_analysis 0 [get_ports test_mode]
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
# The partition's timing views are written without drivers, because the
# top's own cells drive its pins.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]
# The top's registers read the slew at these pins, and some of their drivers
# stand up to 200 um east of them, so the pins get a limit below the cells'
# 320 ps that leaves room for the wire at the top.
set_max_transition 150 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
# The top interface shares its cycle with the spine register beside the
# partition, which takes 40% of the period either way. The DFI ports lead to
# the top's dfi_clk registers in the east strip, whose crossing keeps the
# same 380 ps outside the partition.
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

# Top interface on core_clk
set interface_budget [expr {0.40 * $core_period}]
set interface_ports  {rst_n cfg_row_* cfg_col_* st_* wq_* rq_* lk_* rr_*}
port_budget $core_reference $interface_budget \
    [get_ports -filter "direction == input"  $interface_ports] \
    [get_ports -filter "direction == output" $interface_ports]

# DFI ports on core_clk
set dfi_budget       380
set dfi_ports        {dfi_address_* dfi_cs_* dfi_wrdata* dfi_rddata* dfi_init_*}
port_budget $core_reference $dfi_budget \
    [get_ports -filter "direction == input"  $dfi_ports] \
    [get_ports -filter "direction == output" $dfi_ports]

# Scan ports on each chain's clock
# The chains only hold their state in this mode. Their pins are reached
# from the top's north edge, so the top keeps 60% of the period and the
# first and last flops of each chain the rest.
set scan_budget      [expr {0.60 * $core_period}]
port_budget $core_reference $scan_budget [get_ports scan_in*] [get_ports scan_out*]

# The layout flow leaves scan_en free, so the chains' ends are timed on the
# functional clocks there. In sign-off's func mode scan_en is 0 and the
# gates before scan_out hold the ports low, but the hold of SI is still
# checked, so the flow repairs the scan_in paths' hold and leaves only the
# setup of both ends, which the tester's clock times in shift mode.
if {$layout_flow} {
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
}

# ============================================================================
# Static inputs
# ============================================================================
# cfg_channel is tied to the channel's number at the top and never changes,
# so its paths are bounded to one cycle from the pin instead of timed.
set_max_delay $core_period -ignore_clock_latency -from [get_ports cfg_channel*]
# No hold check on cfg_channel, which never changes.
set_false_path -hold -from [get_ports cfg_channel*]
