// ============================================================================
// dmc_write_stage.sv : write burst staging and check bit encoding
// ============================================================================
module dmc_write_stage #(
  parameter int STAGE_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // pulled bursts
  input  logic         data_valid,
  input  logic [127:0] data,
  input  logic         data_poison,
  input  logic         pull,
  output logic         stage_ready,

  // write data
  input  logic         write_issue,
  output logic         wrdata_en,
  output logic [79:0]  wrdata_p0,
  output logic [79:0]  wrdata_p1
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic         data_clk;
  logic         data_valid_q;
  logic [127:0] data_q;
  logic         poison_q;

  dmc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q   <= data;
    poison_q <= data_poison;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
    end else begin
      data_valid_q <= data_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Fill side
  // --------------------------------------------------------------------------
  logic [STAGE_DEPTH-1:0] fill_select;
  logic [1:0]             fill_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_select <= STAGE_DEPTH'(1);
      fill_beat   <= '0;
    end else if (data_valid_q) begin
      fill_beat <= fill_beat + 2'd1;
      if (fill_beat == 2'd3) begin
        for (int e = 0; e < STAGE_DEPTH; e++) begin
          fill_select[e] <= fill_select[(e + STAGE_DEPTH - 1) % STAGE_DEPTH];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Staging entries
  // --------------------------------------------------------------------------
  logic [127:0] staging      [STAGE_DEPTH][4];
  logic [3:0]   beat_poisons [STAGE_DEPTH];

  for (genvar e = 0; e < STAGE_DEPTH; e++) begin : g_entry
    for (genvar n = 0; n < 4; n++) begin : g_beat
      logic         beat_clk;
      logic [127:0] beat_q;
      logic         poison;

      dmc_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (data_valid_q && fill_select[e] && (fill_beat == 2'(n))),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_q <= data_q;
        poison <= poison_q;
      end

      assign staging[e][n]      = beat_q;
      assign beat_poisons[e][n] = poison;
    end
  end

  // --------------------------------------------------------------------------
  // Send timing
  // --------------------------------------------------------------------------
  // send_pipe[n] is high n + 1 cycles after the WR left the sequencer. Beat n
  // is encoded 16 + n cycles after the WR, so both reach the pins through the
  // same two registers. The entry is released six cycles before its first
  // beat is read. A burst pulled at once then writes each beat at the clock
  // edge that reads the old one, so a single entry keeps up with WRs six
  // cycles apart, with no cycle to spare.
  localparam int COUNT_BITS = $clog2(STAGE_DEPTH + 1);

  logic [18:0]            send_pipe;
  logic [3:0]             send_beat;
  logic                   release_entry;
  logic [STAGE_DEPTH-1:0] read_select;
  logic [COUNT_BITS-1:0]  free_count;

  assign send_beat     = send_pipe[18:15];
  assign release_entry = send_pipe[9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_pipe   <= '0;
      read_select <= STAGE_DEPTH'(1);
      free_count  <= COUNT_BITS'(STAGE_DEPTH);
    end else begin
      send_pipe <= {send_pipe[17:0], write_issue};
      if (send_beat[3]) begin
        for (int e = 0; e < STAGE_DEPTH; e++) begin
          read_select[e] <= read_select[(e + STAGE_DEPTH - 1) % STAGE_DEPTH];
        end
      end
      free_count <= free_count + COUNT_BITS'(release_entry) - COUNT_BITS'(pull);
    end
  end

  assign stage_ready = (free_count != '0);

  // --------------------------------------------------------------------------
  // Beat selection and encoding
  // --------------------------------------------------------------------------
  logic [127:0] beat_data;
  logic         beat_poison;
  logic [39:0]  code [4];

  always_comb begin
    beat_data   = '0;
    beat_poison = 1'b0;
    for (int e = 0; e < STAGE_DEPTH; e++) begin
      for (int n = 0; n < 4; n++) begin
        beat_data   = beat_data | (staging[e][n] & {128{read_select[e] && send_beat[n]}});
        beat_poison = beat_poison | (read_select[e] && send_beat[n] && beat_poisons[e][n]);
      end
    end
  end

  // A poisoned burst is written with check bits 0 and 1 inverted, which
  // reads back as a double error.
  for (genvar d = 0; d < 4; d++) begin : g_encode
    logic [7:0] check;

    dmc_secded_enc u_enc (
      .data  (beat_data[32*d +: 32]),
      .check (check)
    );

    assign code[d] = {check[7:2], check[1:0] ^ {2{beat_poison}}, beat_data[32*d +: 32]};
  end

  assign wrdata_en = (send_beat != '0);
  assign wrdata_p0 = {code[1], code[0]};
  assign wrdata_p1 = {code[3], code[2]};

endmodule
