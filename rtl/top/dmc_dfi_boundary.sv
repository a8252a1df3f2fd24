// ============================================================================
// dmc_dfi_boundary.sv : DFI boundary registers of one channel
// ============================================================================
module dmc_dfi_boundary (
  input  logic        dfi_clk,

  // partition side
  input  logic [13:0] part_address_p0,
  input  logic [13:0] part_address_p1,
  input  logic        part_cs_p0,
  input  logic        part_cs_p1,
  input  logic        part_wrdata_en_p0,
  input  logic        part_wrdata_en_p1,
  input  logic [79:0] part_wrdata_p0,
  input  logic [79:0] part_wrdata_p1,
  input  logic        part_rddata_en_p0,
  input  logic        part_rddata_en_p1,
  input  logic        part_init_start,
  output logic [79:0] part_rddata_w0,
  output logic [79:0] part_rddata_w1,
  output logic        part_rddata_valid_w0,
  output logic        part_rddata_valid_w1,
  output logic        part_init_complete,

  // DFI pins
  output logic [13:0] dfi_address_p0,
  output logic [13:0] dfi_address_p1,
  output logic        dfi_cs_p0,
  output logic        dfi_cs_p1,
  output logic        dfi_wrdata_en_p0,
  output logic        dfi_wrdata_en_p1,
  output logic [79:0] dfi_wrdata_p0,
  output logic [79:0] dfi_wrdata_p1,
  output logic        dfi_rddata_en_p0,
  output logic        dfi_rddata_en_p1,
  input  logic [79:0] dfi_rddata_w0,
  input  logic [79:0] dfi_rddata_w1,
  input  logic        dfi_rddata_valid_w0,
  input  logic        dfi_rddata_valid_w1,
  output logic        dfi_init_start,
  input  logic        dfi_init_complete
);

  // --------------------------------------------------------------------------
  // Commands and write data
  // --------------------------------------------------------------------------
  // Every crossing is a plain register-to-register path from the partition's
  // launch registers, so these registers carry no reset and follow them one
  // cycle later.
  always_ff @(posedge dfi_clk) begin
    dfi_address_p0   <= part_address_p0;
    dfi_address_p1   <= part_address_p1;
    dfi_cs_p0        <= part_cs_p0;
    dfi_cs_p1        <= part_cs_p1;
    dfi_wrdata_en_p0 <= part_wrdata_en_p0;
    dfi_wrdata_en_p1 <= part_wrdata_en_p1;
    dfi_wrdata_p0    <= part_wrdata_p0;
    dfi_wrdata_p1    <= part_wrdata_p1;
    dfi_rddata_en_p0 <= part_rddata_en_p0;
    dfi_rddata_en_p1 <= part_rddata_en_p1;
    dfi_init_start   <= part_init_start;
  end

  // --------------------------------------------------------------------------
  // Read data and status
  // --------------------------------------------------------------------------
  always_ff @(posedge dfi_clk) begin
    part_rddata_w0       <= dfi_rddata_w0;
    part_rddata_w1       <= dfi_rddata_w1;
    part_rddata_valid_w0 <= dfi_rddata_valid_w0;
    part_rddata_valid_w1 <= dfi_rddata_valid_w1;
    part_init_complete   <= dfi_init_complete;
  end

endmodule
