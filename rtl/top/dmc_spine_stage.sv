// ============================================================================
// dmc_spine_stage.sv : registered valid/ready stage beside a partition
// ============================================================================
module dmc_spine_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // from the north
  input  logic             in_valid,
  output logic             in_ready,              // registered
  input  logic [WIDTH-1:0] in_data,

  // to the partition
  output logic             out_valid,             // registered
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data               // registered
);

  // One entry, taken only while empty, so in_ready comes from a register.
  // A word can pass every second cycle, as often as lookups make read jobs,
  // and relocation jobs come more rarely.
  assign in_ready = !out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  logic data_clk;

  dmc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid && in_ready),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
