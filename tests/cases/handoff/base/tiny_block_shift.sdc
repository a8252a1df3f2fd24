# Shift constraints of the small block of the hand-off check's cases
create_clock -name scan_clk -period 10000.0000 [get_ports {core_clk}]
