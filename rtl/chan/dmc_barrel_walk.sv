// ============================================================================
// dmc_barrel_walk.sv : write pointer and slot address mapping
// ============================================================================
module dmc_barrel_walk (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] cfg_row_base,
  input  logic [3:0]  cfg_row_bits,
  input  logic [2:0]  cfg_col_bits,

  // write pointer
  input  logic        slot_decided,
  input  logic        group_load,
  output logic [18:0] next_slot,

  // write group address
  output logic [1:0]  write_bank_address,
  output logic [15:0] write_row,
  output logic [5:0]  write_column_group,

  // read burst address
  input  logic [18:0] read_slot,
  output logic [4:0]  read_bank,
  output logic [15:0] read_row,
  output logic [5:0]  read_column_group
);

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= '0;
    end else if (slot_decided) begin
      next_slot <= next_slot + 19'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Write group mapping
  // --------------------------------------------------------------------------
  // The pointer sits on the first slot of the coming group when the group is
  // loaded, and all eight slots of a group share its row and column.
  logic [15:0] group_row;
  logic [5:0]  group_column;

  dmc_slot_map u_write_map (
    .bank_pass    (next_slot[18:5]),
    .row_base     (cfg_row_base),
    .row_bits     (cfg_row_bits),
    .col_bits     (cfg_col_bits),
    .row          (group_row),
    .column_group (group_column)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank_address <= '0;
      write_row          <= '0;
      write_column_group <= '0;
    end else if (group_load) begin
      write_bank_address <= next_slot[4:3];
      write_row          <= group_row;
      write_column_group <= group_column;
    end
  end

  // --------------------------------------------------------------------------
  // Read burst mapping
  // --------------------------------------------------------------------------
  assign read_bank = read_slot[4:0];

  dmc_slot_map u_read_map (
    .bank_pass    (read_slot[18:5]),
    .row_base     (cfg_row_base),
    .row_bits     (cfg_row_bits),
    .col_bits     (cfg_col_bits),
    .row          (read_row),
    .column_group (read_column_group)
  );

endmodule
