// Ports of the small block of the hand-off check's cases
module tiny_block (core_clk, fw_valid, fw_ready, dfi_clk0, dfi0_cs_p0, test_mode);
  input core_clk;
  input fw_valid;
  output fw_ready;
  input dfi_clk0;
  output dfi0_cs_p0;
  input test_mode;
endmodule
