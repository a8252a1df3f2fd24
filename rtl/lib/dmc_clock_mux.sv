// ============================================================================
// dmc_clock_mux.sv : functional or scan clock selection
// ============================================================================
module dmc_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk
);

  // test_mode is static in both modes, so the select never glitches
  assign clk = test_mode ? scan_clk : functional_clk;

endmodule
