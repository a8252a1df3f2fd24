# ============================================================================
# case_port_repair.tcl : design repair of nets held by case analysis
# ============================================================================

# The func constraints hold test_mode and scan_clk constant, so the stock
# repair leaves their nets with every load. This pass buffers them too.
repair_design -case_ports
