// ============================================================================
// dmc_read_return.sv : read data decoding and return entries
// ============================================================================
module dmc_read_return #(
  parameter int STAGE_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         running,

  // read data from the crossing registers
  input  logic         read_valid,
  input  logic [79:0]  read_w0,
  input  logic [79:0]  read_w1,

  // issued reads, in command order
  input  logic         tag_push,
  input  logic         tag_reloc,
  input  logic [2:0]   tag_id,
  input  logic [3:0]   tag_burst,
  output logic         free_one,
  output logic         free_two,
  output logic         free_three,

  // head job
  input  logic [2:0]   head_id,
  input  logic [4:0]   head_count,
  output logic         retire,

  // fabric return
  output logic         rr_valid,
  input  logic         rr_ready,
  output logic [127:0] rr_data,
  output logic         rr_last,
  output logic         rr_poison,

  // relocation return
  output logic         rr_reloc_valid,
  output logic [127:0] rr_reloc_data,
  output logic         rr_reloc_last,
  output logic         rr_reloc_poison,

  // ECC events
  output logic         st_ecc_corrected,
  output logic         st_ecc_uncorr
);

  localparam int ENTRIES = 8 + STAGE_DEPTH;
  localparam int TAGS    = 16;

  // --------------------------------------------------------------------------
  // Syndrome
  // --------------------------------------------------------------------------
  // The syndrome and parity of each beat are registered with the raw data,
  // and the correction follows in the next cycle. The parity of all 40 bits
  // equals the recomputed check bit 7 XOR the syndrome XOR received bit 39.
  logic [159:0] read_code;
  logic [27:0]  syndrome;
  logic [3:0]   parity;

  assign read_code = {read_w1, read_w0};

  for (genvar d = 0; d < 4; d++) begin : g_syndrome
    logic [7:0] check;

    dmc_secded_enc u_enc (
      .data  (read_code[40*d +: 32]),
      .check (check)
    );

    assign syndrome[7*d +: 7] = check[6:0] ^ read_code[40*d + 32 +: 7];
    assign parity[d]          = check[7] ^ (^syndrome[7*d +: 7]) ^ read_code[40*d + 39];
  end

  // Read data is dropped until the reset exit sequence has ended
  logic         capture;
  logic         syndrome_clk;
  logic         beat_valid;
  logic [127:0] beat_raw;
  logic [27:0]  beat_syndrome;
  logic [3:0]   beat_parity;

  assign capture = read_valid && running;

  dmc_clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    for (int d = 0; d < 4; d++) begin
      beat_raw[32*d +: 32] <= read_code[40*d +: 32];
    end
    beat_syndrome <= syndrome;
    beat_parity   <= parity;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= capture;
    end
  end

  // --------------------------------------------------------------------------
  // Correction
  // --------------------------------------------------------------------------
  logic [127:0] beat_data;
  logic [3:0]   beat_corrected;
  logic [3:0]   beat_uncorrectable;
  logic         beat_fixed;
  logic         beat_bad;

  for (genvar d = 0; d < 4; d++) begin : g_correct
    dmc_secded_dec u_dec (
      .received      (beat_raw[32*d +: 32]),
      .syndrome      (beat_syndrome[7*d +: 7]),
      .parity        (beat_parity[d]),
      .data          (beat_data[32*d +: 32]),
      .corrected     (beat_corrected[d]),
      .uncorrectable (beat_uncorrectable[d])
    );
  end

  assign beat_fixed = |beat_corrected;
  assign beat_bad   = |beat_uncorrectable;

  // The corrected beat is registered once more, so that its fan-out to every
  // return entry starts from a flip-flop.
  logic         correct_clk;
  logic         fill_valid;
  logic [127:0] fill_data;
  logic         fill_beat_fixed;
  logic         fill_beat_bad;

  dmc_clock_gate u_correct_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (correct_clk)
  );

  always_ff @(posedge correct_clk) begin
    fill_data       <= beat_data;
    fill_beat_fixed <= beat_fixed;
    fill_beat_bad   <= beat_bad;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= beat_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Read tags
  // --------------------------------------------------------------------------
  // Every read in flight holds a reserved entry, so the tags never outnumber
  // the entries.
  typedef struct packed {
    logic       reloc;
    logic [2:0] id;
    logic [3:0] burst;
  } tag_t;

  tag_t       tags [TAGS];
  tag_t       tag_head;
  logic [3:0] tag_write;
  logic [3:0] tag_read;
  logic       burst_done;

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tags[tag_write] <= '{reloc: tag_reloc, id: tag_id, burst: tag_burst};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read  <= '0;
    end else begin
      if (tag_push) begin
        tag_write <= tag_write + 4'd1;
      end
      if (burst_done) begin
        tag_read <= tag_read + 4'd1;
      end
    end
  end

  assign tag_head = tags[tag_read];

  // --------------------------------------------------------------------------
  // Fill
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] fill_select;
  logic [1:0]         fill_beat;
  logic               fill_fixed;
  logic               fill_bad;
  logic               burst_fixed;
  logic               burst_bad;

  always_comb begin
    first_free = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!busy[e]) begin
        first_free    = '0;
        first_free[e] = 1'b1;
      end
    end
  end

  assign burst_done  = fill_valid && (fill_beat == 2'd3);
  assign burst_fixed = fill_fixed || fill_beat_fixed;
  assign burst_bad   = fill_bad || fill_beat_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_select      <= '0;
      fill_beat        <= '0;
      fill_fixed       <= 1'b0;
      fill_bad         <= 1'b0;
      st_ecc_corrected <= 1'b0;
      st_ecc_uncorr    <= 1'b0;
    end else begin
      if (fill_valid) begin
        fill_beat <= fill_beat + 2'd1;
        if (fill_beat == 2'd0) begin
          fill_select <= first_free;
          fill_fixed  <= fill_beat_fixed;
          fill_bad    <= fill_beat_bad;
        end else begin
          fill_fixed  <= burst_fixed;
          fill_bad    <= burst_bad;
        end
      end
      st_ecc_corrected <= burst_done && burst_fixed;
      st_ecc_uncorr    <= burst_done && burst_bad;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  logic [127:0]       entry_data [ENTRIES][4];
  logic [ENTRIES-1:0] entry_ready;
  logic [ENTRIES-1:0] entry_poison;
  logic [2:0]         entry_id    [ENTRIES];
  logic [3:0]         entry_burst [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar n = 0; n < 4; n++) begin : g_beat
      logic         beat_clk;
      logic         beat_write;
      logic [127:0] beat_q;

      if (n == 0) begin : g_first
        assign beat_write = fill_valid && (fill_beat == 2'd0) && first_free[e];
      end else begin : g_next
        assign beat_write = fill_valid && (fill_beat == 2'(n)) && fill_select[e];
      end

      dmc_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (beat_write),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_q <= fill_data;
      end

      assign entry_data[e][n] = beat_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (burst_done && fill_select[e]) begin
        entry_poison[e] <= burst_bad;
        entry_id[e]     <= tag_head.id;
        entry_burst[e]  <= tag_head.burst;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Relocation sender
  // --------------------------------------------------------------------------
  // A relocation burst leaves as soon as it is complete and is never held.
  logic               reloc_active;
  logic [ENTRIES-1:0] reloc_select;
  logic [1:0]         reloc_beat;
  logic               reloc_poison;
  logic               reloc_release;
  logic               reloc_clk;
  logic [127:0]       reloc_data;

  assign reloc_release = reloc_active && (reloc_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reloc_active    <= 1'b0;
      reloc_select    <= '0;
      reloc_beat      <= '0;
      reloc_poison    <= 1'b0;
      rr_reloc_valid  <= 1'b0;
      rr_reloc_last   <= 1'b0;
      rr_reloc_poison <= 1'b0;
    end else begin
      if (burst_done && tag_head.reloc) begin
        reloc_active <= 1'b1;
        reloc_select <= fill_select;
        reloc_beat   <= '0;
        reloc_poison <= burst_bad;
      end else if (reloc_active) begin
        reloc_beat <= reloc_beat + 2'd1;
        if (reloc_release) begin
          reloc_active <= 1'b0;
        end
      end
      rr_reloc_valid  <= reloc_active;
      rr_reloc_last   <= reloc_release;
      rr_reloc_poison <= reloc_active && reloc_poison;
    end
  end

  always_comb begin
    reloc_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int n = 0; n < 4; n++) begin
        reloc_data = reloc_data | (entry_data[e][n] & {128{reloc_select[e] && (reloc_beat == 2'(n))}});
      end
    end
  end

  dmc_clock_gate u_reloc_gate (
    .clk         (clk),
    .enable      (reloc_active),
    .test_enable (scan_en),
    .gated_clk   (reloc_clk)
  );

  always_ff @(posedge reloc_clk) begin
    rr_reloc_data <= reloc_data;
  end

  // --------------------------------------------------------------------------
  // Fabric sender
  // --------------------------------------------------------------------------
  // Bursts leave in job order and, within a job, in slot order. The sender
  // looks for the head job's next burst, sends its four beats, and retires
  // the head job after its last burst. The search pauses in the cycle the
  // queue moves, when the head number is not yet updated.
  logic               fabric_active;
  logic [ENTRIES-1:0] fabric_select;
  logic [1:0]         fabric_beat;
  logic [3:0]         returned;
  logic [ENTRIES-1:0] match;
  logic               fabric_load;
  logic               fabric_release;
  logic               fabric_clk;
  logic [127:0]       fabric_data;
  logic               fabric_poison;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = entry_ready[e] && (entry_id[e] == head_id) && (entry_burst[e] == returned);
    end
  end

  assign fabric_load    = fabric_active && (!rr_valid || rr_ready);
  assign fabric_release = fabric_load && (fabric_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fabric_active <= 1'b0;
      fabric_select <= '0;
      fabric_beat   <= '0;
      returned      <= '0;
      retire        <= 1'b0;
      rr_valid      <= 1'b0;
      rr_last       <= 1'b0;
      rr_poison     <= 1'b0;
    end else begin
      retire <= 1'b0;
      if (!fabric_active && !retire && (match != '0)) begin
        fabric_active <= 1'b1;
        fabric_select <= match;
        fabric_beat   <= '0;
      end else if (fabric_load) begin
        fabric_beat <= fabric_beat + 2'd1;
        if (fabric_release) begin
          fabric_active <= 1'b0;
          if ({1'b0, returned} + 5'd1 == head_count) begin
            returned <= '0;
            retire   <= 1'b1;
          end else begin
            returned <= returned + 4'd1;
          end
        end
      end
      if (fabric_load) begin
        rr_valid  <= 1'b1;
        rr_last   <= (fabric_beat == 2'd3);
        rr_poison <= fabric_poison;
      end else if (rr_ready) begin
        rr_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    fabric_data   = '0;
    fabric_poison = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int n = 0; n < 4; n++) begin
        fabric_data = fabric_data | (entry_data[e][n] & {128{fabric_select[e] && (fabric_beat == 2'(n))}});
      end
      fabric_poison = fabric_poison | (fabric_select[e] && entry_poison[e]);
    end
  end

  dmc_clock_gate u_fabric_gate (
    .clk         (clk),
    .enable      (fabric_load),
    .test_enable (scan_en),
    .gated_clk   (fabric_clk)
  );

  always_ff @(posedge fabric_clk) begin
    rr_data <= fabric_data;
  end

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  // An entry is reserved when its read is chosen, taken by the first beat
  // and freed when its last beat has left. The choice sees the free count
  // against the thresholds of its three kinds of read. Releases reach the
  // count a cycle late, which keeps rr_ready out of the count's arithmetic.
  logic [3:0] reserved;
  logic [3:0] reserved_next;
  logic       fabric_freed;
  logic       reloc_freed;

  assign reserved_next = reserved + 4'(tag_push) - 4'(fabric_freed) - 4'(reloc_freed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= '0;
      entry_ready  <= '0;
      fabric_freed <= 1'b0;
      reloc_freed  <= 1'b0;
      reserved     <= '0;
      free_one     <= 1'b0;
      free_two     <= 1'b0;
      free_three   <= 1'b0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (fill_valid && (fill_beat == 2'd0) && first_free[e]) begin
          busy[e] <= 1'b1;
        end else if ((fabric_release && fabric_select[e]) || (reloc_release && reloc_select[e])) begin
          busy[e] <= 1'b0;
        end
        if (burst_done && fill_select[e] && !tag_head.reloc) begin
          entry_ready[e] <= 1'b1;
        end else if (fabric_release && fabric_select[e]) begin
          entry_ready[e] <= 1'b0;
        end
      end
      fabric_freed <= fabric_release;
      reloc_freed  <= reloc_release;
      reserved     <= reserved_next;
      free_one     <= reserved_next <= 4'(ENTRIES - 1);
      free_two     <= reserved_next <= 4'(ENTRIES - 2);
      free_three   <= reserved_next <= 4'(ENTRIES - 3);
    end
  end

endmodule
