# ============================================================================
# dmc_channel_shift.sdc : channel partition, scan shift mode
# ============================================================================
# Units are ps and fF.

# ============================================================================
# Clocks
# ============================================================================
set scan_period     10000
set setup_margin    30
set hold_margin     10

# The top's scan mux puts scan_clk on the clock pin.
create_clock -name scan_clk -period $scan_period [get_ports core_clk]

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
# The partition's reset is held inactive.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input, and every clock gate passes each edge.
set_case_analysis 1 [get_ports scan_en]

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
# The tester's 4 ns at the top's pins and up to 1 ns across the top leave
# half the period outside the partition, on every port.
source /opt/signoff/sdc.tcl

set scan_reference [at_mean_arrival scan_clk]
set shift_budget   [expr {0.50 * $scan_period}]
set data_ports     {rst_n cfg_row_* cfg_col_* st_* wq_* rq_* lk_* rr_* dfi_address_* dfi_cs_*
                    dfi_wrdata* dfi_rddata* dfi_init_* scan_in* scan_out*}

set inputs  [get_ports -filter "direction == input"  $data_ports]
set outputs [get_ports -filter "direction == output" $data_ports]
set_input_delay  {*}$scan_reference -max $shift_budget $inputs
set_input_delay  {*}$scan_reference -min 0             $inputs
set_output_delay {*}$scan_reference -max $shift_budget $outputs
set_output_delay {*}$scan_reference -min 0             $outputs

# ============================================================================
# Static inputs
# ============================================================================
set static_bound   952

# cfg_channel is tied to the channel's number at the top and never changes,
# so its paths are bounded from the pin instead of timed.
set_max_delay $static_bound -ignore_clock_latency -from [get_ports cfg_channel*]
# No hold check on cfg_channel, which never changes.
set_false_path -hold -from [get_ports cfg_channel*]
