// ============================================================================
// dmc_fabric_wr.sv : fabric write port, CRC-32 check, completions
// ============================================================================
module dmc_fabric_wr (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,           // synchronized reset, gates the port
  input  logic          scan_en,

  // fabric write port
  input  logic          fw_valid,             // beat valid
  output logic          fw_ready,             // beat accepted
  input  logic [511:0]  fw_data,              // frame bytes
  input  logic [11:0]   fw_id,                // frame ID, first beat
  input  logic          fw_last,              // last beat
  input  logic [6:0]    fw_bytes,             // bytes in the beat
  output logic          fw_cpl_valid,         // completion pulse
  output logic [11:0]   fw_cpl_id,            // completion frame ID
  output logic [1:0]    fw_cpl_status,        // OK, CRC or length error

  // beats to the distributor in the cycle they are taken, never held
  output logic          wb_valid,             // beat pulse
  input  logic          wb_ready,             // room for a beat taken now
  input  logic          wb_ready_first,       // a new frame may start now
  output logic          wb_first,             // first beat of a frame
  output logic          wb_last,              // last beat passed on
  output logic [11:0]   wb_id,                // frame ID
  output logic [511:0]  wb_data,              // beat data

  // frame verdict
  output logic          fv_valid,             // verdict pulse
  output logic          fv_good,              // CRC and length good
  output logic [11:0]   fv_id,                // frame ID
  output logic [12:0]   fv_bytes_m1,          // frame length less one

  // OK completions from the distributor
  input  logic          cpl_valid,            // completion pulse
  input  logic [11:0]   cpl_id,               // frame ID
  output logic          cpl_ready,            // room to pass an OK completion

  // events
  output logic          ev_write_error        // one error completion
);

  localparam logic [1:0] STATUS_OK     = 2'd0;
  localparam logic [1:0] STATUS_CRC    = 2'd1;
  localparam logic [1:0] STATUS_LENGTH = 2'd2;

  // ==========================================================================
  // Port registers
  // ==========================================================================
  // Every beat is registered at the pins before any decision, and the head
  // register is taken in the next cycle without condition.
  logic          head_valid;
  logic [511:0]  head_data;
  logic [11:0]   head_id;
  logic          head_last;
  logic [6:0]    head_bytes;
  logic [5:0]    head_bytes_m1;
  logic          head_full;
  logic          head_short;
  logic          head_bytes_bad;
  logic          port_in_frame;
  logic          port_take;
  logic          port_in_frame_next;
  logic [7:0]    port_beats;
  logic [7:0]    port_beats_more;
  logic          port_dropping;
  logic          port_drops_next;
  logic          ready_taken;
  logic          ready_held;
  logic          dropping;
  logic          ready_q;
  logic          take;

  assign port_take          = fw_valid && fw_ready;
  assign port_in_frame_next = port_take ? !fw_last : port_in_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_in_frame <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      head_valid    <= port_take;
      port_in_frame <= port_in_frame_next;
    end
  end

  // qualified by head_valid
  always_ff @(posedge clk) begin
    head_data  <= fw_data;
    head_id    <= fw_id;
    head_last  <= fw_last;
    head_bytes <= fw_bytes;
  end

  assign head_bytes_m1  = 6'(head_bytes - 7'd1);
  assign head_full      = head_bytes == 7'd64;
  assign head_short     = head_bytes < 7'd64;
  assign head_bytes_bad = (head_bytes == 7'd0) || (head_bytes > 7'd64);

  // ==========================================================================
  // Port readiness
  // ==========================================================================
  // fw_ready comes from a register beside the pin, loaded from the port state
  // and from the distributor's readiness. That readiness is a cycle older
  // here than at the distributor, which counts on the beats still in
  // flight. Beats past the 128th of a frame are dropped and need no room;
  // the port counts its own beats for that. Both outcomes of this edge are
  // prepared from registers, so fw_valid and fw_last only pick one. The
  // synchronized reset gates the pin directly, so the port refuses from the
  // first edge at which that reset is low, a cycle before the unit's own
  // reset register follows.
  assign port_beats_more = (port_beats == 8'd128) ? port_beats : port_beats + 8'd1;
  assign port_dropping   = port_in_frame && (port_beats == 8'd128);
  assign port_drops_next = port_in_frame && (port_beats >= 8'd127);
  assign ready_taken     = fw_last ? wb_ready_first : (port_drops_next || wb_ready);
  assign ready_held      = port_in_frame ? (port_dropping || wb_ready) : wb_ready_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_beats <= 8'd0;
      ready_q    <= 1'b0;
    end else begin
      ready_q <= port_take ? ready_taken : ready_held;
      if (port_take) begin
        port_beats <= port_in_frame ? port_beats_more : 8'd1;
      end
    end
  end

  assign fw_ready = port_rst_n && ready_q;

  // ==========================================================================
  // Beat acceptance
  // ==========================================================================
  // Beats past the 128th of a frame are taken and dropped, so they need no
  // FIFO room.
  logic          in_frame;
  logic [7:0]    beats_taken;
  logic [7:0]    beat_index;

  assign take       = head_valid;
  assign beat_index = in_frame ? beats_taken : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame    <= 1'b0;
      dropping    <= 1'b0;
      beats_taken <= 8'd0;
    end else if (take) begin
      in_frame    <= !head_last;
      dropping    <= !head_last && (beat_index >= 8'd127);
      beats_taken <= dropping ? beats_taken : beat_index + 8'd1;
    end
  end

  // ==========================================================================
  // Beat taken
  // ==========================================================================
  // The head register is the beat register, and a beat goes to the
  // distributor and the CRC check in the cycle it is taken.
  logic          beat_valid;
  logic          beat_first;
  logic          beat_last;
  logic          beat_passed;
  logic [6:0]    beat_bytes;
  logic [7:0]    beat_number;
  logic [11:0]   beat_id;
  logic [11:0]   frame_id;
  logic [511:0]  beat_data;

  assign beat_valid  = take;
  assign beat_first  = !in_frame;
  assign beat_last   = head_last;
  assign beat_passed = !dropping;
  assign beat_bytes  = head_bytes;
  assign beat_number = dropping ? 8'd128 : beat_index;
  assign beat_id     = in_frame ? frame_id : head_id;
  assign beat_data   = head_data;

  always_ff @(posedge clk) begin
    if (take && !in_frame) begin
      frame_id <= head_id;
    end
  end

  // beats to the distributor
  assign wb_valid = beat_valid && beat_passed;
  assign wb_first = beat_first;
  assign wb_last  = beat_last || (beat_number == 8'd127);
  assign wb_id    = beat_id;
  assign wb_data  = beat_data;

  // ==========================================================================
  // CRC-32 check
  // ==========================================================================
  logic          crc_valid;
  logic          crc_good;

  dmc_crc32 u_crc32 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_bytes  (beat_bytes),
    .beat_data   (beat_data),
    .check_valid (crc_valid),
    .check_good  (crc_good)
  );

  // ==========================================================================
  // Length check, in step with the CRC pipeline
  // ==========================================================================
  // A dropped beat is past the 128th, and a frame's first beat has beat
  // number 0. The length is used only for good frames, whose last beat
  // holds 1 to 64 bytes.
  logic          beat_bad;
  logic          length_error;
  logic          length_error_q;
  logic [11:0]   frame_id_q;
  logic [12:0]   bytes_m1_q;

  assign beat_bad = dropping
                 || (!beat_last && !head_full)
                 || (beat_last && head_bytes_bad)
                 || (beat_last && beat_first && head_short);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_error <= 1'b0;
    end else if (beat_valid) begin
      length_error <= (!beat_first && length_error) || beat_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_last) begin
      length_error_q <= (!beat_first && length_error) || beat_bad;
      frame_id_q     <= beat_id;
      bytes_m1_q     <= {beat_number[6:0], head_bytes_m1};
    end
  end

  // ==========================================================================
  // Frame verdict
  // ==========================================================================
  // The verdict is registered for the distributor here and for the
  // completions in their own stage, because the two loads are far apart.
  logic          last_pending;
  logic          verdict_bad;
  logic          error_now;

  assign verdict_bad = !crc_good || length_error_q;
  assign error_now   = crc_valid && verdict_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fv_valid <= 1'b0;
      fv_good  <= 1'b0;
    end else begin
      fv_valid <= crc_valid;
      fv_good  <= !verdict_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pending <= 1'b0;
    end else begin
      last_pending <= beat_valid && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (last_pending) begin
      fv_id       <= frame_id_q;
      fv_bytes_m1 <= bytes_m1_q;
    end
  end

  // ==========================================================================
  // Completions
  // ==========================================================================
  // A completion is chosen in the cycle of the verdict and leaves through
  // output registers beside the pins, so an error completion still comes
  // four cycles after the last beat. OK completions are registered where
  // they arrive from the distributor, and one that meets an error
  // completion, or finds older ones waiting, is queued. cpl_ready holds the
  // distributor back while three or more wait, which leaves room for the one
  // in the input register.
  logic          cpl_chosen;
  logic [11:0]   cpl_chosen_id;
  logic [1:0]    cpl_chosen_status;
  logic          ok_valid;
  logic [11:0]   ok_id;
  logic          ok_push;
  logic          ok_pop;
  logic          ok_waiting;
  logic [11:0]   ok_head;
  logic [2:0]    ok_count;
  logic [2:0]    ok_count_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ok_valid <= 1'b0;
    end else begin
      ok_valid <= cpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_valid) begin
      ok_id <= cpl_id;
    end
  end

  assign ok_push   = ok_valid && (error_now || ok_waiting);
  assign ok_pop    = ok_waiting && !error_now;

  dmc_fifo #(
    .WIDTH (12),
    .DEPTH (4)
  ) u_ok_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (ok_push),
    .push_data (ok_id),
    .pop       (ok_pop),
    .not_empty (ok_waiting),
    .head_data (ok_head),
    .count     (ok_count)
  );

  assign ok_count_next = ok_count + 3'(ok_push) - 3'(ok_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_ready      <= 1'b0;
      cpl_chosen     <= 1'b0;
      fw_cpl_valid   <= 1'b0;
      ev_write_error <= 1'b0;
    end else begin
      cpl_ready      <= (ok_count_next < 3'd3);
      cpl_chosen     <= error_now || ok_waiting || ok_valid;
      fw_cpl_valid   <= cpl_chosen;
      ev_write_error <= error_now;
    end
  end

  always_ff @(posedge clk) begin
    if (error_now) begin
      cpl_chosen_id     <= frame_id_q;
      cpl_chosen_status <= length_error_q ? STATUS_LENGTH : STATUS_CRC;
    end else if (ok_waiting) begin
      cpl_chosen_id     <= ok_head;
      cpl_chosen_status <= STATUS_OK;
    end else if (ok_valid) begin
      cpl_chosen_id     <= ok_id;
      cpl_chosen_status <= STATUS_OK;
    end
  end

  // qualified by fw_cpl_valid
  always_ff @(posedge clk) begin
    fw_cpl_id     <= cpl_chosen_id;
    fw_cpl_status <= cpl_chosen_status;
  end

endmodule
