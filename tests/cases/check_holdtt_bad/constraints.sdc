# ============================================================================
# constraints.sdc : one clock for the two flops, ports half a period
# ============================================================================
# Units are ps and fF.
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay  -clock clk 500 [get_ports din]
set_output_delay -clock clk 500 [get_ports dout]
