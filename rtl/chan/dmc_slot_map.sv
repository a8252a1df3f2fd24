// ============================================================================
// dmc_slot_map.sv : channel slot to row and column
// ============================================================================
module dmc_slot_map (
  input  logic [13:0] bank_pass,
  input  logic [15:0] row_base,
  input  logic [3:0]  row_bits,
  input  logic [2:0]  col_bits,
  output logic [15:0] row,
  output logic [5:0]  column_group
);

  logic [7:0]  row_mask;
  logic [5:0]  column_mask;
  logic [5:0]  column_field;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row_mask[i] = (4'(i) < row_bits);
    end
    for (int i = 0; i < 6; i++) begin
      column_mask[i] = (3'(i) < col_bits);
    end
  end

  assign column_field = 6'(bank_pass >> row_bits);
  assign row          = row_base + {8'd0, bank_pass[7:0] & row_mask};
  assign column_group = column_field & column_mask;

endmodule
