// ============================================================================
// dmc_clock_reset.sv : scan clock muxes and reset synchronizers
// ============================================================================
module dmc_clock_reset #(
  parameter int LOCAL_RESETS = 1                     // copies of the core reset
) (
  // clocks in
  input  logic                    core_clk,
  input  logic [7:0]              dfi_clk,
  input  logic                    apb_clk,
  input  logic                    scan_clk,
  input  logic                    test_mode,

  // asynchronous resets in
  input  logic                    core_rst_n,
  input  logic                    apb_rst_n,

  // clock roots
  output logic                    core_clk_root,
  output logic [7:0]              dfi_clk_root,
  output logic                    apb_clk_root,

  // synchronized resets
  output logic                    core_rst_sync_n,   // core reset on core_clk
  output logic [LOCAL_RESETS-1:0] core_rst_local_n,  // the same a cycle later, one per load
  output logic                    apb_rst_sync_n,    // APB reset on apb_clk
  output logic                    apb_rst_core_n     // APB reset seen on core_clk
);

  // ==========================================================================
  // Clock roots
  // ==========================================================================
  dmc_clock_mux u_core_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (core_clk_root)
  );

  for (genvar c = 0; c < 8; c++) begin : g_dfi_mux
    dmc_clock_mux u_dfi_mux (
      .functional_clk (dfi_clk[c]),
      .scan_clk       (scan_clk),
      .test_mode      (test_mode),
      .clk            (dfi_clk_root[c])
    );
  end

  dmc_clock_mux u_apb_mux (
    .functional_clk (apb_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (apb_clk_root)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  // Outputs are forced inactive in test mode so that shifting never resets
  // the chains.
  logic core_rst_synced_n;
  logic apb_rst_synced_n;
  logic apb_rst_on_core_n;

  dmc_sync u_core_rst_sync (
    .clk      (core_clk_root),
    .data_in  (core_rst_n),
    .data_out (core_rst_synced_n)
  );

  dmc_sync u_apb_rst_sync (
    .clk      (apb_clk_root),
    .data_in  (apb_rst_n),
    .data_out (apb_rst_synced_n)
  );

  dmc_sync u_apb_rst_core_sync (
    .clk      (core_clk_root),
    .data_in  (apb_rst_n),
    .data_out (apb_rst_on_core_n)
  );

  assign core_rst_sync_n = core_rst_synced_n || test_mode;
  assign apb_rst_sync_n  = apb_rst_synced_n || test_mode;
  assign apb_rst_core_n  = apb_rst_on_core_n || test_mode;

  // ==========================================================================
  // Local copies of the core reset
  // ==========================================================================
  // Each unit and partition takes the core reset from a register of its own,
  // which is placed beside it, so the synchronizer drives only these
  // registers, the read unit and the ports' gates. They are plain pipeline
  // registers on the synchronized reset and follow it by one cycle, and in
  // test mode their outputs are held inactive like the synchronizers'.
  logic [LOCAL_RESETS-1:0] core_rst_local_q;

  always_ff @(posedge core_clk_root) begin
    core_rst_local_q <= {LOCAL_RESETS{core_rst_synced_n}};
  end

  assign core_rst_local_n = core_rst_local_q | {LOCAL_RESETS{test_mode}};

endmodule
