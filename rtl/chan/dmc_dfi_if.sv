// ============================================================================
// dmc_dfi_if.sv : DFI launch and capture registers
// ============================================================================
module dmc_dfi_if (
  input  logic        core_clk,
  input  logic        rst_n,

  // core side
  input  logic [13:0] address_p0,
  input  logic [13:0] address_p1,
  input  logic        cs_p0,
  input  logic        cs_p1,
  input  logic        wrdata_en,
  input  logic [79:0] wrdata_p0,
  input  logic [79:0] wrdata_p1,
  input  logic        rddata_en,
  input  logic        init_start,
  output logic        read_valid,
  output logic [79:0] read_w0,
  output logic [79:0] read_w1,
  output logic        init_complete,

  // DFI side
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
  // Launch registers on core_clk
  // --------------------------------------------------------------------------
  logic [13:0] launch_address_p0;
  logic [13:0] launch_address_p1;
  logic        launch_cs_p0;
  logic        launch_cs_p1;
  logic        launch_wrdata_en;
  logic [79:0] launch_wrdata_p0;
  logic [79:0] launch_wrdata_p1;
  logic        launch_rddata_en;
  logic        launch_init_start;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      launch_address_p0 <= '0;
      launch_address_p1 <= '0;
      launch_cs_p0      <= 1'b1;
      launch_cs_p1      <= 1'b1;
      launch_wrdata_en  <= 1'b0;
      launch_rddata_en  <= 1'b0;
      launch_init_start <= 1'b0;
    end else begin
      launch_address_p0 <= address_p0;
      launch_address_p1 <= address_p1;
      launch_cs_p0      <= cs_p0;
      launch_cs_p1      <= cs_p1;
      launch_wrdata_en  <= wrdata_en;
      launch_rddata_en  <= rddata_en;
      launch_init_start <= init_start;
    end
  end

  // The encoder drives zero between bursts, so write data needs no reset
  always_ff @(posedge core_clk) begin
    launch_wrdata_p0 <= wrdata_p0;
    launch_wrdata_p1 <= wrdata_p1;
  end

  // --------------------------------------------------------------------------
  // Capture registers on core_clk
  // --------------------------------------------------------------------------
  logic capture_valid_w0;
  logic capture_valid_w1;

  always_ff @(posedge core_clk) begin
    read_w0          <= dfi_rddata_w0;
    read_w1          <= dfi_rddata_w1;
    capture_valid_w0 <= dfi_rddata_valid_w0;
    capture_valid_w1 <= dfi_rddata_valid_w1;
    init_complete    <= dfi_init_complete;
  end

  assign read_valid = capture_valid_w0 && capture_valid_w1;

  // --------------------------------------------------------------------------
  // DFI outputs
  // --------------------------------------------------------------------------
  // The boundary registers on dfi_clk stand at the top beside the pins.
  assign dfi_address_p0   = launch_address_p0;
  assign dfi_address_p1   = launch_address_p1;
  assign dfi_cs_p0        = launch_cs_p0;
  assign dfi_cs_p1        = launch_cs_p1;
  assign dfi_wrdata_en_p0 = launch_wrdata_en;
  assign dfi_wrdata_en_p1 = launch_wrdata_en;
  assign dfi_wrdata_p0    = launch_wrdata_p0;
  assign dfi_wrdata_p1    = launch_wrdata_p1;
  assign dfi_rddata_en_p0 = launch_rddata_en;
  assign dfi_rddata_en_p1 = launch_rddata_en;
  assign dfi_init_start   = launch_init_start;

endmodule
