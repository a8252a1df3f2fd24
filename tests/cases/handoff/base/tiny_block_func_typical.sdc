# Func constraints of the small block of the hand-off check's cases
create_clock -name core_clk -period 952.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 30.0000 core_clk
set_clock_uncertainty -hold 10.0000 core_clk
create_clock -name dfi_clk0 -period 952.0000 [get_ports {dfi_clk0}]
set_clock_uncertainty -setup 30.0000 dfi_clk0
set_clock_uncertainty -hold 10.0000 dfi_clk0
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_load -pin_load 5.0000 [get_ports {fw_ready}]
set_load -pin_load 5.0000 [get_ports {dfi0_cs_p0}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {fw_valid}]
set_input_delay 430.0000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {fw_valid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {fw_ready}]
set_output_delay 430.0000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {fw_ready}]
set_output_delay 0.0000 -clock [get_clocks {dfi_clk0}] -min -add_delay [get_ports {dfi0_cs_p0}]
set_output_delay 500.0000 -clock [get_clocks {dfi_clk0}] -max -add_delay [get_ports {dfi0_cs_p0}]
