// ============================================================================
// dmc_channel.sv : hardened DDR5 subchannel partition
// ============================================================================
module dmc_channel #(
  parameter int STAGE_DEPTH = 3
) (
  // clocks, reset and scan
  input  logic          core_clk,
  input  logic          dfi_clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,

  // configuration
  input  logic [2:0]    cfg_channel,
  input  logic [15:0]   cfg_row_base,
  input  logic [3:0]    cfg_row_bits,
  input  logic [2:0]    cfg_col_bits,

  // status
  output logic          st_ready,
  output logic [18:0]   st_next_slot,
  output logic          st_ecc_corrected,
  output logic          st_ecc_uncorr,

  // write bursts
  input  logic          wq_run_valid,
  input  logic [18:0]   wq_run_slot,
  input  logic [4:0]    wq_run_count,
  input  logic          wq_run_reloc,
  output logic          wq_pull,
  output logic          wq_pull_reloc,
  input  logic          wq_data_valid,
  input  logic [127:0]  wq_data,
  input  logic          wq_data_poison,

  // read jobs
  input  logic          rq_valid,
  output logic          rq_ready,
  input  logic [18:0]   rq_slot,
  input  logic [4:0]    rq_count,

  // relocation jobs
  input  logic          lk_valid,
  output logic          lk_ready,
  input  logic [21:0]   lk_start,
  input  logic [7:0]    lk_bursts,
  input  logic          lk_credit,

  // read return
  output logic          rr_valid,
  input  logic          rr_ready,
  output logic [127:0]  rr_data,
  output logic          rr_last,
  output logic          rr_poison,
  output logic          rr_reloc_valid,
  output logic [127:0]  rr_reloc_data,
  output logic          rr_reloc_last,
  output logic          rr_reloc_poison,

  // DFI
  output logic [13:0]   dfi_address_p0,
  output logic [13:0]   dfi_address_p1,
  output logic          dfi_cs_p0,
  output logic          dfi_cs_p1,
  output logic          dfi_wrdata_en_p0,
  output logic          dfi_wrdata_en_p1,
  output logic [79:0]   dfi_wrdata_p0,
  output logic [79:0]   dfi_wrdata_p1,
  output logic          dfi_rddata_en_p0,
  output logic          dfi_rddata_en_p1,
  input  logic [79:0]   dfi_rddata_w0,
  input  logic [79:0]   dfi_rddata_w1,
  input  logic          dfi_rddata_valid_w0,
  input  logic          dfi_rddata_valid_w1,
  output logic          dfi_init_start,
  input  logic          dfi_init_complete
);

endmodule
