// ============================================================================
// dmc_secded_dec.sv : (40,32) extended Hamming correction from syndrome
// ============================================================================
module dmc_secded_dec (
  input  logic [31:0] received,
  input  logic [6:0]  syndrome,
  input  logic        parity,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // --------------------------------------------------------------------------
  // Code positions
  // --------------------------------------------------------------------------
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

  function automatic logic [31:0][6:0] positions();
    for (int i = 0; i < 32; i++) begin
      positions[i] = position(i);
    end
  endfunction

  localparam logic [31:0][6:0] POSITION = positions();

  // --------------------------------------------------------------------------
  // Correction
  // --------------------------------------------------------------------------
  // Positions 0 to 38 and check bit 6 at 64 exist in the code word. A
  // single error elsewhere is uncorrectable.
  logic known_position;

  assign known_position = (syndrome <= 7'd38) || (syndrome == 7'd64);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      data[i] = received[i] ^ (parity && (syndrome == POSITION[i]));
    end
  end

  assign corrected     = parity && known_position;
  assign uncorrectable = parity ? !known_position : (syndrome != '0);

endmodule
