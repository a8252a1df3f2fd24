// ============================================================================
// dmc_spine_stage.sv : registered valid/ready stage beside a partition
// ============================================================================
module dmc_spine_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // from the north
  input  logic             in_valid,
  output logic             in_ready,              // registered
  input  logic [WIDTH-1:0] in_data,

  // to the partition
  output logic             out_valid,             // registered
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data               // registered
);

  // A second entry catches the word that arrives while the output is held,
  // so in_ready can come from a register.
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             output_free;

  assign in_ready    = !spare_valid;
  assign output_free = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (output_free) begin
      out_valid   <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (!output_free && in_valid && in_ready) begin
      spare_data <= in_data;
    end
  end

endmodule
