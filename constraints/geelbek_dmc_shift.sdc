# ============================================================================
# geelbek_dmc_shift.sdc : top level, scan shift mode
# ============================================================================
# Units are ps and fF.

# ============================================================================
# Clocks
# ============================================================================
set scan_period     10000
set setup_margin    30
set hold_margin     10

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold  $hold_margin  [all_clocks]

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
# scan_clk at every clock root, and the reset synchronizers held inactive.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input, and every clock gate passes each edge.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are stopped while the chains shift, and the muxes
# pass no edge of them here.
set_case_analysis 0 [get_ports {core_clk apb_clk dfi_clk*}]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
# The tester drives the scan inputs and samples every output on scan_clk.
source /opt/signoff/sdc.tcl

set scan_reference [at_mean_arrival scan_clk]
set shift_budget   4000

set inputs  [get_ports -filter "direction == input"  {scan_in*}]
set outputs [get_ports -filter "direction == output" {fw_* fr_* dfi?_* apb_p* scan_out*}]
set_input_delay  {*}$scan_reference -max $shift_budget $inputs
set_input_delay  {*}$scan_reference -min 0             $inputs
set_output_delay {*}$scan_reference -max $shift_budget $outputs
set_output_delay {*}$scan_reference -min 0             $outputs

# The tester holds the functional data inputs at 0 while the chains shift.
# Every register is a scan flop that takes its scan input in this mode, so
# no functional input reaches a register's state, and the scan shift check
# leaves these inputs unknown.
set_case_analysis 0 [get_ports -filter "direction == input" {fw_* fr_* dfi?_* apb_p*}]

# ============================================================================
# Asynchronous inputs
# ============================================================================
set reset_bound     952

# core_rst_n is asynchronous and still reaches the first stage of its
# synchronizer, so its delay is bounded instead of timed.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check on core_rst_n, which is asynchronous.
set_false_path -hold -from [get_ports core_rst_n]

# apb_rst_n is asynchronous and still reaches the first stages of its two
# synchronizers, so its delay is bounded instead of timed.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports apb_rst_n]
# No hold check on apb_rst_n, which is asynchronous.
set_false_path -hold -from [get_ports apb_rst_n]
