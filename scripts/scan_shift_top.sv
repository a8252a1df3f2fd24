// ============================================================================
// scan_shift_top.sv : top level in shift mode, for the chain bench
// ============================================================================
module scan_shift_dut (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [47:0] scan_in,
  output logic [47:0] scan_out
);

  // Functional clocks and resets are held as the shift constraints state,
  // and every other input is left open.
  geelbek_dmc u_top (
    .core_clk   (1'b0),
    .dfi_clk0   (1'b0),
    .dfi_clk1   (1'b0),
    .dfi_clk2   (1'b0),
    .dfi_clk3   (1'b0),
    .dfi_clk4   (1'b0),
    .dfi_clk5   (1'b0),
    .dfi_clk6   (1'b0),
    .dfi_clk7   (1'b0),
    .apb_clk    (1'b0),
    .scan_clk   (clk),
    .core_rst_n (1'b1),
    .apb_rst_n  (1'b1),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
