// ============================================================================
// dmc_crc32.sv : pipelined Ethernet FCS check of 512-bit beats
// ============================================================================
module dmc_crc32 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // beats, driven from registers
  input  logic          beat_valid,           // beat present
  input  logic          beat_first,           // first beat of a frame
  input  logic          beat_last,            // last beat of a frame
  input  logic [6:0]    beat_bytes,           // valid low bytes, 1 to 64
  input  logic [511:0]  beat_data,            // frame bytes

  // result in the cycle after the last beat, for the caller's registers
  output logic          check_valid,          // result pulse
  output logic          check_good            // FCS matches
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  // The check runs the register over the whole frame, FCS included, and
  // compares it with the CRC-32 residue. Bytes above the last valid byte are
  // forced to zero, so the register has then also shifted in 64 - n zero
  // bytes and is compared with the residue advanced by as many bytes.
  localparam logic [31:0] POLY    = 32'hEDB88320;
  localparam logic [31:0] INIT    = 32'hFFFFFFFF;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  typedef logic [3:0][31:0][127:0] data_masks_t;
  typedef logic [31:0][31:0]       state_masks_t;
  typedef logic [63:0][31:0]       residues_t;

  function automatic logic [31:0] zero_bits(input logic [31:0] state, input int bits);
    logic [31:0] shifted;
    shifted = state;
    for (int i = 0; i < bits; i++) begin
      shifted = shifted[0] ? ((shifted >> 1) ^ POLY) : (shifted >> 1);
    end
    return shifted;
  endfunction

  // data bit p of a beat contributes POLY shifted by the 511 - p bits after it
  function automatic data_masks_t make_data_masks();
    data_masks_t masks;
    logic [31:0] contribution;
    contribution = POLY;
    for (int p = 511; p >= 0; p--) begin
      for (int j = 0; j < 32; j++) begin
        masks[p / 128][j][p % 128] = contribution[j];
      end
      contribution = zero_bits(contribution, 1);
    end
    return masks;
  endfunction

  function automatic state_masks_t make_state_masks();
    state_masks_t masks;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = zero_bits(32'd1 << i, 512);
      for (int j = 0; j < 32; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  // entry n mod 64 for a last beat of n bytes
  function automatic residues_t make_residues();
    residues_t residues;
    for (int n = 1; n <= 64; n++) begin
      residues[n % 64] = zero_bits(RESIDUE, 8 * (64 - n));
    end
    return residues;
  endfunction

  localparam data_masks_t  DATA_MASKS  = make_data_masks();
  localparam state_masks_t STATE_MASKS = make_state_masks();
  localparam residues_t    RESIDUES    = make_residues();
  localparam logic [31:0]  INIT_BEAT   = zero_bits(INIT, 512);

  // ==========================================================================
  // Stage 1: partial sums of four 128-bit quarters
  // ==========================================================================
  logic [511:0]        kept_data;
  logic [3:0][31:0]    partial;
  logic [3:0][31:0]    partial_q;
  logic                valid_q;
  logic                first_q;
  logic                last_q;
  logic [31:0]         residue_q;
  logic                stage_clk;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      kept_data[8*i +: 8] = (beat_bytes > 7'(i)) ? beat_data[8*i +: 8] : 8'd0;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 32; j++) begin
        partial[k][j] = ^(kept_data[128*k +: 128] & DATA_MASKS[k][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= beat_valid;
    end
  end

  dmc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    partial_q <= partial;
    first_q   <= beat_first;
    last_q    <= beat_last;
    residue_q <= RESIDUES[beat_bytes[5:0]];
  end

  // ==========================================================================
  // Stage 2: register update and residue compare
  // ==========================================================================
  // The register holds the state already advanced over one beat of zeros,
  // so the compare starts from a register and the callers can place their
  // verdict registers near their own loads.
  logic [31:0] advanced_q;
  logic [31:0] next_state;
  logic [31:0] advanced;

  assign next_state = (first_q ? INIT_BEAT : advanced_q)
                    ^ partial_q[0] ^ partial_q[1] ^ partial_q[2] ^ partial_q[3];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      advanced[j] = ^(next_state & STATE_MASKS[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q) begin
      advanced_q <= advanced;
    end
  end

  assign check_valid = valid_q && last_q;
  assign check_good  = next_state == residue_q;

endmodule
