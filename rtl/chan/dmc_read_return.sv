// ============================================================================
// dmc_read_return.sv : read data decoding and return entries
// ============================================================================
module dmc_read_return #(
  parameter int ENTRIES = 24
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
  input  logic [3:0] tag_id,
  input  logic [3:0]   tag_burst,
  input  logic         tag_last,
  output logic [5:0]   free_entries,

  // jobs read whole, and the order in which they leave
  output logic         done_valid,
  output logic [3:0] done_tag,
  input  logic         send_valid,
  input  logic [3:0] send_tag,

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

  localparam int TAGS  = 16;
  localparam int SENDS = 16;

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
  // Reads are a read slot apart and return within about 60 cycles, so far
  // fewer than TAGS are ever in flight.
  typedef struct packed {
    logic       reloc;
    logic [3:0] id;
    logic [3:0] burst;
    logic       last;
  } tag_t;

  tag_t       tags [TAGS];
  tag_t       tag_head;
  logic [3:0] tag_write;
  logic [3:0] tag_read;
  logic       burst_done;

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tags[tag_write] <= '{reloc: tag_reloc, id: tag_id, burst: tag_burst, last: tag_last};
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
  // A fabric burst takes the first free entry at its first beat. Every fabric
  // read holds a reserved entry from its choice on, so one is always free.
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] fill_select;
  logic [1:0]         fill_beat;
  logic               fill_fixed;
  logic               fill_bad;
  logic               fill_fabric;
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

  assign fill_fabric = fill_valid && !tag_head.reloc;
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
          fill_select <= tag_head.reloc ? '0 : first_free;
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
  logic [127:0]       entry_data  [ENTRIES][4];
  logic [ENTRIES-1:0] entry_ready;
  logic [ENTRIES-1:0] entry_poison;
  logic [ENTRIES-1:0] entry_last;
  logic [3:0]         entry_id   [ENTRIES];
  logic [3:0]         entry_burst [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar n = 0; n < 4; n++) begin : g_beat
      logic         beat_clk;
      logic         beat_write;
      logic [127:0] beat_q;

      if (n == 0) begin : g_first
        assign beat_write = fill_fabric && (fill_beat == 2'd0) && first_free[e];
      end else begin : g_next
        assign beat_write = fill_fabric && (fill_beat == 2'(n)) && fill_select[e];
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
        entry_last[e]   <= tag_head.last;
        entry_id[e]     <= tag_head.id;
        entry_burst[e]  <= tag_head.burst;
      end
    end
  end

  // A job is read whole when its last burst is in, because the bursts of a
  // job are read in order and return in command order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= burst_done && !tag_head.reloc && tag_head.last;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_done) begin
      done_tag <= tag_head.id;
    end
  end

  // --------------------------------------------------------------------------
  // Relocation return
  // --------------------------------------------------------------------------
  // Relocation beats leave as they are corrected and are never held. The
  // poison flag is set from the first uncorrectable beat on, so the last
  // beat carries the outcome of the whole burst.
  logic reloc_beat;
  logic reloc_clk;

  assign reloc_beat = fill_valid && tag_head.reloc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_reloc_valid  <= 1'b0;
      rr_reloc_last   <= 1'b0;
      rr_reloc_poison <= 1'b0;
    end else begin
      rr_reloc_valid  <= reloc_beat;
      rr_reloc_last   <= reloc_beat && (fill_beat == 2'd3);
      rr_reloc_poison <= reloc_beat && (fill_beat_bad || ((fill_beat != 2'd0) && fill_bad));
    end
  end

  dmc_clock_gate u_reloc_gate (
    .clk         (clk),
    .enable      (reloc_beat),
    .test_enable (scan_en),
    .gated_clk   (reloc_clk)
  );

  always_ff @(posedge reloc_clk) begin
    rr_reloc_data <= fill_data;
  end

  // --------------------------------------------------------------------------
  // Send order
  // --------------------------------------------------------------------------
  // The read unit names each job to send once every channel of its frame has
  // read its part, in the order of the response port. At most one job per
  // read in flight is waiting, so SENDS places never overflow.
  logic [3:0] send_order [SENDS];
  logic [3:0] send_write;
  logic [3:0] send_read;
  logic [4:0] send_count;
  logic       send_in;
  logic [3:0] send_in_tag;
  logic       send_pop;
  logic [3:0] send_head;
  logic       head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_in <= 1'b0;
    end else begin
      send_in <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    send_in_tag <= send_tag;
  end

  always_ff @(posedge clk) begin
    if (send_in) begin
      send_order[send_write] <= send_in_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_write <= '0;
      send_read  <= '0;
      send_count <= '0;
    end else begin
      if (send_in) begin
        send_write <= send_write + 1'b1;
      end
      if (send_pop) begin
        send_read <= send_read + 1'b1;
      end
      send_count <= send_count + 5'(send_in) - 5'(send_pop);
    end
  end

  // The head is registered and follows a pop two cycles later. In the cycle
  // between, the search finds nothing, because no burst of the job that has
  // left is ready any more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (send_count != '0) && !send_pop;
    end
  end

  always_ff @(posedge clk) begin
    send_head <= send_order[send_read];
  end

  // --------------------------------------------------------------------------
  // Fabric sender
  // --------------------------------------------------------------------------
  // The sender finds the next burst of the job at the head of the send order,
  // sends its four beats and moves to the next job after the job's last
  // burst. The search result is registered and is used only once the flags
  // of the burst sent before have settled, two cycles after its last beat.
  logic               fabric_active;
  logic [ENTRIES-1:0] fabric_select;
  logic               fabric_last;
  logic [1:0]         fabric_beat;
  logic [3:0]         sent;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] match_q;
  logic               found;
  logic               settled;
  logic               freed_q;
  logic               fabric_load;
  logic               fabric_release;
  logic               fabric_clk;
  logic [127:0]       fabric_data;
  logic               fabric_poison;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = head_valid && entry_ready[e] && (entry_id[e] == send_head) && (entry_burst[e] == sent);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_q <= '0;
      found   <= 1'b0;
      freed_q <= 1'b0;
    end else begin
      match_q <= match;
      found   <= match != '0;
      freed_q <= fabric_freed;
    end
  end

  assign settled = !fabric_freed && !freed_q;

  assign fabric_load    = fabric_active && (!rr_valid || rr_ready);
  assign fabric_release = fabric_load && (fabric_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fabric_active <= 1'b0;
      fabric_select <= '0;
      fabric_last   <= 1'b0;
      fabric_beat   <= '0;
      sent          <= '0;
      send_pop      <= 1'b0;
      rr_valid      <= 1'b0;
      rr_last       <= 1'b0;
      rr_poison     <= 1'b0;
    end else begin
      if (!fabric_active && settled && found) begin
        fabric_active <= 1'b1;
        fabric_select <= match_q;
        fabric_last   <= (match_q & entry_last) != '0;
        fabric_beat   <= '0;
      end else if (fabric_load) begin
        fabric_beat <= fabric_beat + 2'd1;
        if (fabric_release) begin
          fabric_active <= 1'b0;
          sent          <= fabric_last ? 4'd0 : sent + 4'd1;
        end
      end
      send_pop <= fabric_release && fabric_last;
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
  // An entry is reserved when its fabric read is chosen, taken by the first
  // beat and freed in the cycle after its last beat has left, which keeps
  // rr_ready away from the entry flags and the count.
  logic [5:0] reserved;
  logic [5:0] reserved_next;
  logic       fabric_freed;

  assign reserved_next = reserved + 6'(tag_push && !tag_reloc) - 6'(fabric_freed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= '0;
      entry_ready  <= '0;
      fabric_freed <= 1'b0;
      reserved     <= '0;
      free_entries <= 6'(ENTRIES);
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (fill_fabric && (fill_beat == 2'd0) && first_free[e]) begin
          busy[e] <= 1'b1;
        end else if (fabric_freed && fabric_select[e]) begin
          busy[e] <= 1'b0;
        end
        if (burst_done && fill_select[e]) begin
          entry_ready[e] <= 1'b1;
        end else if (fabric_freed && fabric_select[e]) begin
          entry_ready[e] <= 1'b0;
        end
      end
      fabric_freed <= fabric_release;
      reserved     <= reserved_next;
      free_entries <= 6'(ENTRIES) - reserved_next;
    end
  end

endmodule
