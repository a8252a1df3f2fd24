// ============================================================================
// dmc_secded_enc.sv : (40,32) extended Hamming check bits
// ============================================================================
module dmc_secded_enc (
  input  logic [31:0] data,
  output logic [7:0]  check
);

  // --------------------------------------------------------------------------
  // Code positions
  // --------------------------------------------------------------------------
  // Data bit i sits at the (i+1)-th position from 3 upwards that is not a
  // power of two.
  function automatic logic [6:0] position(input int index);
    int count;
    position = '0;
    count    = 0;
    for (int value = 3; value < 64; value++) begin
      if ((value & (value - 1)) != 0) begin
        if (count == index) begin
          position = 7'(value);
        end
        count++;
      end
    end
  endfunction

  function automatic logic [6:0][31:0] check_masks();
    for (int j = 0; j < 7; j++) begin
      for (int i = 0; i < 32; i++) begin
        check_masks[j][i] = position(i)[j];
      end
    end
  endfunction

  // Check bit 7 covers the data and check bits 0 to 6, so a data bit counts
  // once for itself and once per check bit that holds it.
  function automatic logic [31:0] parity_mask();
    for (int i = 0; i < 32; i++) begin
      parity_mask[i] = ~(^position(i));
    end
  endfunction

  localparam logic [6:0][31:0] CHECK_MASK  = check_masks();
  localparam logic [31:0]      PARITY_MASK = parity_mask();

  // --------------------------------------------------------------------------
  // Check bits
  // --------------------------------------------------------------------------
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      check[j] = ^(data & CHECK_MASK[j]);
    end
    check[7] = ^(data & PARITY_MASK);
  end

endmodule
