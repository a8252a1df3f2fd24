// ============================================================================
// scan_shift_channel.sv : partition in shift mode, for the chain bench
// ============================================================================
module scan_shift_dut (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [47:0] scan_in,
  output logic [47:0] scan_out
);

  // The top's scan mux puts scan_clk on the clock pin in shift mode.
  dmc_channel u_channel (
    .core_clk  (clk),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  assign scan_out[47:4] = '0;

endmodule
