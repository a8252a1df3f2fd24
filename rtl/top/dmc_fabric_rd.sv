// ============================================================================
// dmc_fabric_rd.sv : read requests, lookups, jobs, reassembly, responses
// ============================================================================
module dmc_fabric_rd (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clearing,              // table clear running

  // fabric read port
  input  logic               fr_req_valid,          // request valid
  output logic               fr_req_ready,          // request accepted
  input  logic [11:0]        fr_req_id,             // frame ID
  input  logic               fr_req_release,        // release after the read
  output logic               fr_rsp_valid,          // response beat valid
  input  logic               fr_rsp_ready,          // response beat accepted
  output logic [511:0]       fr_rsp_data,           // frame bytes
  output logic [11:0]        fr_rsp_id,             // frame ID
  output logic               fr_rsp_last,           // last beat
  output logic [6:0]         fr_rsp_bytes,          // bytes in the beat
  output logic [1:0]         fr_rsp_status,         // status on the last beat

  // descriptor lookup
  output logic               look_valid,            // lookup request
  input  logic               look_ready,            // lookup cycle now
  output logic [11:0]        look_id,               // frame ID
  input  logic [35:0]        look_desc,             // start, length and valid, two cycles after the transfer
  input  logic               look_generation,       // generation of the frame looked up, with look_desc

  // descriptor release, op RELEASE
  output logic               upd_valid,             // update request
  input  logic               upd_ready,             // update taken
  output logic [11:0]        upd_id,                // frame ID
  output logic [21:0]        upd_start,             // start read by the lookup
  output logic               upd_generation,        // generation read by the lookup

  // reads in flight
  output logic [15:0]        obst_valid,            // read in flight
  output logic [15:0][21:0]  obst_start,            // its start slot
  output logic [15:0][7:0]   obst_bursts,           // its bursts

  // read jobs, to the spine registers
  output logic [7:0]         rq_valid,              // job for channel c
  input  logic [7:0]         rq_ready,              // job taken
  output logic [7:0][18:0]   rq_slot,               // first channel slot
  output logic [7:0][4:0]    rq_count,              // bursts, 1 to 16
  output logic [3:0]         rq_tag,                // tag of the read
  input  logic [7:0]         rq_done_valid,         // job of channel c read whole
  input  logic [7:0][3:0]    rq_done_tag,           // its tag
  output logic [7:0]         rr_send_valid,         // channel c sends its job
  output logic [3:0]         rr_send_tag,           // of this tag

  // north read chain
  input  logic               rb_valid,              // burst valid
  input  logic [2:0]         rb_channel,            // channel of the burst
  input  logic [511:0]       rb_data,               // burst data
  input  logic               rb_poison,             // burst poisoned
  output logic [7:0]         rb_credit,             // one burst taken, channel c

  // state and events
  output logic               rd_idle,               // no read in flight
  output logic               ev_read_ok,            // response frame OK
  output logic               ev_read_crc            // response frame CRC_ERROR
);

  // ==========================================================================
  // CRC-32 matrices
  // ==========================================================================
  // Reflected CRC-32 over one 64-byte beat, bit 0 of byte 0 first. The
  // register after a whole frame including its FCS holds RESIDUE.
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] RESIDUE    = 32'hDEBB20E3;

  localparam logic [1:0] STATUS_OK            = 2'd0;
  localparam logic [1:0] STATUS_CRC_ERROR     = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] STATUS_NOT_FOUND     = 2'd3;

  function automatic logic [31:0] crc_shift(logic [31:0] state);
    return state[0] ? ((state >> 1) ^ POLYNOMIAL) : (state >> 1);
  endfunction

  // data bit j of a beat to register bit i
  function automatic logic [31:0][511:0] data_matrix();
    logic [31:0][511:0] matrix;
    logic [31:0]        column;
    column = POLYNOMIAL;
    for (int j = 511; j >= 0; j--) begin
      for (int i = 0; i < 32; i++) begin
        matrix[i][j] = column[i];
      end
      column = crc_shift(column);
    end
    return matrix;
  endfunction

  // register bit b before a beat to register bit i after it
  function automatic logic [31:0][31:0] state_matrix();
    logic [31:0][31:0] matrix;
    logic [31:0]       column;
    for (int b = 0; b < 32; b++) begin
      column = 32'd1 << b;
      for (int n = 0; n < 512; n++) begin
        column = crc_shift(column);
      end
      for (int i = 0; i < 32; i++) begin
        matrix[i][b] = column[i];
      end
    end
    return matrix;
  endfunction

  // The last beat is zero-filled above its k bytes, which moves a good
  // frame's register from RESIDUE to this value for k - 1.
  function automatic logic [63:0][31:0] expected_table();
    logic [63:0][31:0] values;
    logic [31:0]       state;
    for (int k = 1; k <= 64; k++) begin
      state = RESIDUE;
      for (int n = 0; n < 8 * (64 - k); n++) begin
        state = crc_shift(state);
      end
      values[k - 1] = state;
    end
    return values;
  endfunction

  localparam logic [31:0][511:0] DATA_MATRIX  = data_matrix();
  localparam logic [31:0][31:0]  STATE_MATRIX = state_matrix();
  localparam logic [63:0][31:0]  EXPECTED     = expected_table();

  // ==========================================================================
  // Reads in flight
  // ==========================================================================
  // Every read holds one of READS tags from its acceptance until its last
  // beat has left. The tag names its entry here and its jobs in the
  // partitions, and frames leave in the order in which they were read whole.
  localparam int READS = 16;

  logic [15:0]        entry_busy;
  logic [15:0]        entry_looked;
  logic [15:0]        entry_found;
  logic [15:0][21:0]  entry_start;
  logic [15:0][7:0]   entry_bursts;

  logic [3:0] free_tag;
  logic [3:0] retire_tag;
  logic [4:0] entry_count;
  logic       accept;
  logic       retire;
  logic       accept_q;
  logic       retire_q;

  // The synchronized reset gates the port directly. After a two-cycle core
  // reset the pins are released before clearing has been set again.
  assign fr_req_ready = rst_n && !clearing && !request_valid && (entry_count != 5'(READS));
  assign accept       = fr_req_valid && fr_req_ready;
  assign retire       = fr_rsp_valid && fr_rsp_ready && fr_rsp_last;

  // The port handshakes are registered before they reach the entry table.
  // A late allocation is covered by request_valid, and a late retire only
  // holds an entry and its obstacle one cycle longer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      retire_q <= 1'b0;
    end else begin
      accept_q <= accept;
      retire_q <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= '0;
    end else if (accept_q && !retire_q) begin
      entry_count <= entry_count + 1'b1;
    end else if (!accept_q && retire_q) begin
      entry_count <= entry_count - 1'b1;
    end
  end

  always_comb begin
    free_tag = '0;
    for (int t = READS - 1; t >= 0; t--) begin
      if (!entry_busy[t]) begin
        free_tag = 4'(t);
      end
    end
  end

  // ==========================================================================
  // Request and lookup
  // ==========================================================================
  logic        request_valid;
  logic [11:0] request_id;
  logic        request_release;
  logic [3:0]  request_tag;

  logic        look_take;
  logic        lookup1_valid;
  logic [3:0]  lookup1_tag;
  logic        lookup1_release;
  logic [11:0] lookup1_id;
  logic        lookup2_valid;
  logic [3:0]  lookup2_tag;
  logic        lookup2_release;
  logic [11:0] lookup2_id;

  logic              held_valid;
  logic              jobs_free;
  logic              look_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (accept) begin
      request_valid <= 1'b1;
    end else if (look_take) begin
      request_valid <= 1'b0;
    end
  end

  // The request fields load while no request waits, so the port drives no
  // enable. They are read only while request_valid is set. The free tag is
  // taken from the entries as they stand, which already hold the previous
  // request's tag because a lookup lies between two acceptances.
  always_ff @(posedge clk) begin
    if (!request_valid) begin
      request_id      <= fr_req_id;
      request_release <= fr_req_release;
      request_tag     <= free_tag;
    end
  end

  // A lookup starts only when its jobs are sure to find the job registers
  // free or the parked jobs gone two cycles later, and only when no release
  // is waiting for the update registers: a release lookup in its second
  // stage sets upd_valid a cycle later.
  assign look_valid = request_valid
                   && !held_valid
                   && !lookup1_valid
                   && !(lookup2_valid && !jobs_free)
                   && !(lookup2_valid && lookup2_release)
                   && !upd_valid;
  assign look_id    = request_id;
  assign look_take  = look_valid && look_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup1_valid <= 1'b0;
      lookup2_valid <= 1'b0;
    end else begin
      lookup1_valid <= look_take;
      lookup2_valid <= lookup1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (look_take) begin
      lookup1_tag     <= request_tag;
      lookup1_release <= request_release;
      lookup1_id      <= request_id;
    end
    if (lookup1_valid) begin
      lookup2_tag     <= lookup1_tag;
      lookup2_release <= lookup1_release;
      lookup2_id      <= lookup1_id;
    end
  end

  assign look_found = look_desc[35];

  // ==========================================================================
  // Entry table
  // ==========================================================================
  for (genvar t = 0; t < READS; t++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_busy[t]   <= 1'b0;
        entry_looked[t] <= 1'b0;
      end else begin
        if (accept_q && (request_tag == 4'(t))) begin
          entry_busy[t]   <= 1'b1;
          entry_looked[t] <= 1'b0;
        end else if (retire_q && (retire_tag == 4'(t))) begin
          entry_busy[t] <= 1'b0;
        end
        if (lookup2_valid && (lookup2_tag == 4'(t))) begin
          entry_looked[t] <= 1'b1;
        end
      end
    end

    logic        row_clk;
    logic        row_found;
    logic [21:0] row_start;
    logic [7:0]  row_bursts;

    dmc_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (lookup2_valid && (lookup2_tag == 4'(t))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_found  <= look_found;
      row_start  <= look_desc[21:0];
      row_bursts <= {1'b0, look_desc[34:28]} + 8'd1;
    end

    assign entry_found[t]  = row_found;
    assign entry_start[t]  = row_start;
    assign entry_bursts[t] = row_bursts;

    assign obst_valid[t]  = entry_busy[t] && entry_looked[t] && entry_found[t];
    assign obst_start[t]  = entry_start[t];
    assign obst_bursts[t] = entry_bursts[t];
  end

  assign rd_idle = (entry_count == '0) && !request_valid;

  // ==========================================================================
  // Release
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else if (lookup2_valid && look_found && lookup2_release) begin
      upd_valid <= 1'b1;
    end else if (upd_ready) begin
      upd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup2_valid && look_found && lookup2_release) begin
      upd_id         <= lookup2_id;
      upd_start      <= look_desc[21:0];
      upd_generation <= look_generation;
    end
  end

  // ==========================================================================
  // Read jobs
  // ==========================================================================
  // Jobs are computed once from the descriptor. When the job registers are
  // still busy, the computed jobs wait in a second set of registers. All
  // valid job registers belong to one read, so they share one tag and two
  // first slots, start / 8 and the one after it, and each channel keeps
  // only which of the two is its own.
  logic [21:0] job_start;
  logic [6:0]  job_bursts_m1;
  logic [18:0] job_slot_low;
  logic [18:0] job_slot_high;
  logic        job_from_lookup;
  logic        job_direct;
  logic        job_park;
  logic [3:0]  held_tag;

  logic [7:0]        fresh_valid;
  logic [7:0]        fresh_wraps;
  logic [7:0][4:0]   fresh_count;

  logic [18:0]       held_low;
  logic [18:0]       held_high;
  logic [7:0]        held_job_valid;
  logic [7:0]        held_job_wraps;
  logic [7:0][4:0]   held_job_count;

  logic [18:0]       job_low;
  logic [18:0]       job_high;
  logic [7:0]        job_valid;
  logic [7:0]        job_wraps;
  logic [7:0][4:0]   job_count;

  assign jobs_free       = !(|job_valid);
  assign job_from_lookup = lookup2_valid && look_found;
  assign job_direct      = job_from_lookup && jobs_free;
  assign job_park        = job_from_lookup && !jobs_free;
  assign job_start       = look_desc[21:0];
  assign job_bursts_m1   = look_desc[34:28];
  assign job_slot_low    = job_start[21:3];
  assign job_slot_high   = job_start[21:3] + 19'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (job_park) begin
      held_valid <= 1'b1;
    end else if (jobs_free) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_direct) begin
      rq_tag <= lookup2_tag;
    end else if (held_valid && jobs_free) begin
      rq_tag <= held_tag;
    end
    if (job_park) begin
      held_tag <= lookup2_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (job_direct) begin
      job_low  <= job_slot_low;
      job_high <= job_slot_high;
    end else if (held_valid && jobs_free) begin
      job_low  <= held_low;
      job_high <= held_high;
    end
  end

  logic held_clk;

  dmc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (job_park),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // Channel c holds bursts j with (start + j) mod 8 = c, the first at
  // distance d = (c - start) mod 8, so it has (B + 7 - d) / 8 of them.
  for (genvar c = 0; c < 8; c++) begin : g_job
    logic [2:0] distance;

    assign distance       = 3'(c) - job_start[2:0];
    assign fresh_count[c] = 5'(({1'b0, job_bursts_m1} + 8'd8 - {5'd0, distance}) >> 3);
    assign fresh_valid[c] = fresh_count[c] != 5'd0;

    if (c == 7) begin : g_last
      assign fresh_wraps[c] = 1'b0;
    end else begin : g_other
      assign fresh_wraps[c] = 3'(c) < job_start[2:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        job_valid[c] <= 1'b0;
      end else if (job_direct) begin
        job_valid[c] <= fresh_valid[c];
      end else if (held_valid && jobs_free) begin
        job_valid[c] <= held_job_valid[c];
      end else if (rq_ready[c]) begin
        job_valid[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (job_direct) begin
        job_wraps[c] <= fresh_wraps[c];
        job_count[c] <= fresh_count[c];
      end else if (held_valid && jobs_free) begin
        job_wraps[c] <= held_job_wraps[c];
        job_count[c] <= held_job_count[c];
      end
    end

    always_ff @(posedge held_clk) begin
      held_job_valid[c] <= fresh_valid[c];
      held_job_wraps[c] <= fresh_wraps[c];
      held_job_count[c] <= fresh_count[c];
    end

    assign rq_slot[c] = job_wraps[c] ? job_high : job_low;
  end

  always_ff @(posedge held_clk) begin
    held_low  <= job_slot_low;
    held_high <= job_slot_high;
  end

  assign rq_valid = job_valid;
  assign rq_count = job_count;

  // ==========================================================================
  // Issue table
  // ==========================================================================
  // The beat issue keeps the ID, the last beat's length and the channels of
  // each read, written one cycle after the lookup, and the channels that
  // have reported their job read whole. It takes the start channel and the
  // burst count from the entry table when it loads a frame.
  logic        lookup3_valid;
  logic [3:0]  lookup3_tag;
  logic [6:0]  lookup3_last_bytes;
  logic [11:0] lookup3_id;
  logic [7:0]  lookup3_channels;

  logic [15:0]        ready_valid;
  logic [15:0][6:0]   ready_last_bytes;
  logic [15:0][11:0]  ready_id;
  logic [15:0][7:0]   ready_channels;
  logic [15:0][7:0]   ready_done;
  logic [15:0]        ready_whole;

  logic [7:0]      done_valid;
  logic [7:0][3:0] done_tag;
  logic            pick_valid;
  logic [3:0]      pick_tag;
  logic [15:0]     pick;
  logic [7:0]      send_next;
  logic            picked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup3_valid <= 1'b0;
    end else begin
      lookup3_valid <= lookup2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup2_valid) begin
      lookup3_tag        <= lookup2_tag;
      lookup3_last_bytes <= {1'b0, look_desc[27:22]} + 7'd1;
      lookup3_id         <= lookup2_id;
      lookup3_channels   <= fresh_valid & {8{look_found}};
    end
  end

  // reports from the spine registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= '0;
    end else begin
      done_valid <= rq_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_tag <= rq_done_tag;
  end

  for (genvar t = 0; t < READS; t++) begin : g_ready
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_valid[t] <= 1'b0;
      end else if (lookup3_valid && (lookup3_tag == 4'(t))) begin
        ready_valid[t] <= 1'b1;
      end else if (pick[t]) begin
        ready_valid[t] <= 1'b0;
      end
    end

    logic        row_clk;
    logic [6:0]  row_last_bytes;
    logic [11:0] row_id;
    logic [7:0]  row_channels;

    dmc_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (lookup3_valid && (lookup3_tag == 4'(t))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_last_bytes <= lookup3_last_bytes;
      row_id         <= lookup3_id;
      row_channels   <= lookup3_channels;
    end

    assign ready_last_bytes[t] = row_last_bytes;
    assign ready_id[t]         = row_id;
    assign ready_channels[t]   = row_channels;

    // A channel reports a job only after the job has reached it, long
    // after the lookup that clears the report bits.
    for (genvar c = 0; c < 8; c++) begin : g_done
      always_ff @(posedge clk) begin
        if (lookup3_valid && (lookup3_tag == 4'(t))) begin
          ready_done[t][c] <= 1'b0;
        end else if (done_valid[c] && (done_tag[c] == 4'(t))) begin
          ready_done[t][c] <= 1'b1;
        end
      end
    end

    assign ready_whole[t] = ready_valid[t] && (ready_done[t] == ready_channels[t]);
  end

  // ==========================================================================
  // Send order
  // ==========================================================================
  // One frame read whole is picked each cycle. Its channels are told to send
  // their jobs, and its tag joins the order in which the beat issue takes
  // frames and the response port retires them.
  logic [3:0] order [READS];
  logic [3:0] order_write;
  logic [3:0] order_issue;
  logic [3:0] order_retire;
  logic [4:0] order_waiting;
  logic [3:0] issue_tag;
  logic       issue_next;

  always_comb begin
    pick       = ready_whole & (~ready_whole + 1'b1);
    pick_valid = ready_whole != '0;
    pick_tag   = '0;
    send_next  = '0;
    for (int t = 0; t < READS; t++) begin
      if (pick[t]) begin
        pick_tag  = pick_tag | 4'(t);
        send_next = send_next | ready_channels[t];
      end
    end
  end

  // The waiting count takes a pick a cycle late, when the tag is already
  // in the order, so the beat issue never reads an order place before it is
  // written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_send_valid <= '0;
      picked        <= 1'b0;
    end else begin
      rr_send_valid <= send_next;
      picked        <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      rr_send_tag        <= pick_tag;
      order[order_write] <= pick_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write   <= '0;
      order_issue   <= '0;
      order_retire  <= '0;
      order_waiting <= '0;
    end else begin
      if (pick_valid) begin
        order_write <= order_write + 1'b1;
      end
      if (issue_next) begin
        order_issue <= order_issue + 1'b1;
      end
      if (retire_q) begin
        order_retire <= order_retire + 1'b1;
      end
      order_waiting <= order_waiting + 5'(picked) - 5'(issue_next);
    end
  end

  assign issue_tag  = order[order_issue];
  assign retire_tag = order[order_retire];

  // ==========================================================================
  // Holding entries, one per channel
  // ==========================================================================
  // A slice puts a burst on the chain only against its one credit, so a
  // channel's entry is always empty when its next burst arrives.
  logic [7:0][511:0] hold_data;
  logic [7:0]        hold_poison;
  logic [7:0]        hold_available;
  logic [7:0]        hold_pop;

  for (genvar c = 0; c < 8; c++) begin : g_hold
    logic         hold_push;
    logic         hold_clk;
    logic [511:0] entry_data;
    logic         entry_poison;

    assign hold_push = rb_valid && (rb_channel == 3'(c));

    dmc_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_push),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      entry_data   <= rb_data;
      entry_poison <= rb_poison;
    end

    assign hold_data[c]   = entry_data;
    assign hold_poison[c] = entry_poison;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_available[c] <= 1'b0;
      end else begin
        hold_available[c] <= hold_push || (hold_available[c] && !hold_pop[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_credit <= '0;
    end else begin
      rb_credit <= hold_pop;
    end
  end

  // ==========================================================================
  // Beat issue
  // ==========================================================================
  // The pipeline behind the output buffer moves whenever the buffer's spare
  // entry is empty, so fr_rsp_ready reaches only the buffer.
  logic        advance;
  logic        issue_loaded;
  logic        issue_found;
  logic [2:0]  issue_channel;
  logic [7:0]  issue_left;
  logic        issue_first;
  logic [11:0] issue_id;
  logic [6:0]  issue_last_bytes;
  logic        issue_last;
  logic        issue_take;
  logic        spare_valid;

  logic        issue_single;

  assign advance    = !spare_valid;
  assign issue_last = !issue_found || issue_single;
  assign issue_take = advance
                   && issue_loaded
                   && (!issue_found || hold_available[issue_channel]);

  for (genvar c = 0; c < 8; c++) begin : g_pop
    assign hold_pop[c] = issue_take && issue_found && (issue_channel == 3'(c));
  end

  assign issue_next = !issue_loaded && (order_waiting != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_loaded <= 1'b0;
    end else if (!issue_loaded) begin
      issue_loaded <= issue_next;
    end else if (issue_take && issue_last) begin
      issue_loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!issue_loaded) begin
      issue_found      <= entry_found[issue_tag];
      issue_channel    <= entry_start[issue_tag][2:0];
      issue_left       <= entry_bursts[issue_tag];
      issue_single     <= entry_bursts[issue_tag] == 8'd1;
      issue_first      <= 1'b1;
      issue_id         <= ready_id[issue_tag];
      issue_last_bytes <= ready_last_bytes[issue_tag];
    end else if (issue_take) begin
      issue_channel <= issue_channel + 3'd1;
      issue_left    <= issue_left - 8'd1;
      issue_single  <= issue_left == 8'd2;
      issue_first   <= 1'b0;
    end
  end

  // ==========================================================================
  // Response pipeline
  // ==========================================================================
  // Stage A holds the chosen beat, masked above the frame's last byte. It
  // moves while the output buffer's spare entry is empty: its data goes
  // straight to the output buffer and its CRC partial sums to stage B,
  // which gives a last beat its status one cycle later.
  logic         a_valid;
  logic [511:0] a_data;
  logic         a_poison;
  logic         a_first;
  logic         a_last;
  logic         a_not_found;
  logic [6:0]   a_bytes;
  logic [11:0]  a_id;
  logic         a_move;
  logic         a_clk;
  logic [63:0]  chosen_keep;
  logic [511:0] chosen_data;
  logic [6:0]   issue_bytes;

  always_comb begin
    if (!issue_found) begin
      issue_bytes = 7'd0;
    end else if (issue_single) begin
      issue_bytes = issue_last_bytes;
    end else begin
      issue_bytes = 7'd64;
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_keep
    assign chosen_keep[i]        = issue_found && (!issue_single || (7'(i) < issue_last_bytes));
    assign chosen_data[8*i +: 8] = hold_data[issue_channel][8*i +: 8] & {8{chosen_keep[i]}};
  end

  assign a_move = advance && a_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (advance) begin
      a_valid <= issue_take;
    end
  end

  dmc_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (issue_take),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_data      <= chosen_data;
    a_poison    <= issue_found && hold_poison[issue_channel];
    a_first     <= issue_first;
    a_last      <= issue_last;
    a_not_found <= !issue_found;
    a_bytes     <= issue_bytes;
    a_id        <= issue_id;
  end

  // stage B
  logic              b_valid;
  logic              b_poison;
  logic              b_first;
  logic              b_last;
  logic              b_not_found;
  logic [5:0]        b_bytes;
  logic [7:0][31:0]  b_partial;
  logic              b_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_move;
    end
  end

  dmc_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (a_move),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_poison    <= a_poison;
    b_first     <= a_first;
    b_last      <= a_last;
    b_not_found <= a_not_found;
    b_bytes     <= a_bytes[5:0];
  end

  for (genvar g = 0; g < 8; g++) begin : g_partial
    for (genvar i = 0; i < 32; i++) begin : g_bit
      always_ff @(posedge b_clk) begin
        b_partial[g][i] <= ^(a_data[64*g +: 64] & DATA_MATRIX[i][64*g +: 64]);
      end
    end
  end

  // CRC check and status
  logic [31:0] crc_state;
  logic [31:0] crc_in;
  logic [31:0] crc_next;
  logic [31:0] data_term;
  logic        poison_seen;
  logic        frame_poison;
  logic        crc_good;
  logic [1:0]  b_status;

  assign crc_in = b_first ? 32'hFFFFFFFF : crc_state;

  always_comb begin
    data_term = '0;
    for (int g = 0; g < 8; g++) begin
      data_term = data_term ^ b_partial[g];
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_crc
    assign crc_next[i] = data_term[i] ^ (^(crc_in & STATE_MATRIX[i]));
  end

  assign frame_poison = b_poison || (!b_first && poison_seen);
  assign crc_good     = crc_next == EXPECTED[b_bytes - 6'd1];

  always_comb begin
    if (b_not_found) begin
      b_status = STATUS_NOT_FOUND;
    end else if (!b_last) begin
      b_status = STATUS_OK;
    end else if (frame_poison) begin
      b_status = STATUS_UNCORRECTABLE;
    end else if (!crc_good) begin
      b_status = STATUS_CRC_ERROR;
    end else begin
      b_status = STATUS_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      crc_state   <= crc_next;
      poison_seen <= frame_poison;
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================
  // The output register and a spare entry. A beat from stage A goes to the
  // output register when it is free or taken now, else to the spare, which
  // then holds the pipeline. A last beat waits one cycle for its status from
  // stage B, in the output register (output_pending) or in the spare
  // (spare_pending). The output register is clock-gated, so fr_rsp_ready
  // only drives the gate's enable and the flags.
  localparam int BEAT_BITS = 512 + 12 + 1 + 7;

  logic [BEAT_BITS-1:0] a_beat;
  logic [BEAT_BITS-1:0] spare_beat;
  logic [1:0]           spare_status;
  logic                 output_pending;
  logic                 spare_pending;
  logic                 output_free;
  logic                 output_load;
  logic                 output_clk;
  logic                 spare_clk;

  assign a_beat      = {a_data, a_id, a_last, a_bytes};
  assign output_free = (!fr_rsp_valid && !output_pending) || (fr_rsp_valid && fr_rsp_ready);
  assign output_load = output_free && (spare_valid || a_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fr_rsp_valid   <= 1'b0;
      output_pending <= 1'b0;
      spare_valid    <= 1'b0;
      spare_pending  <= 1'b0;
    end else begin
      if (output_pending) begin
        fr_rsp_valid   <= 1'b1;
        output_pending <= 1'b0;
      end else if (output_free) begin
        fr_rsp_valid   <= spare_valid || (a_move && !a_last);
        output_pending <= !spare_valid && a_move && a_last;
      end
      if (output_free) begin
        spare_valid <= 1'b0;
      end else if (a_move) begin
        spare_valid <= 1'b1;
      end
      spare_pending <= a_move && !output_free && a_last;
    end
  end

  dmc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {fr_rsp_data, fr_rsp_id, fr_rsp_last, fr_rsp_bytes} <= spare_valid ? spare_beat : a_beat;
  end

  always_ff @(posedge clk) begin
    if (output_pending || (output_load && spare_valid && spare_pending)) begin
      fr_rsp_status <= b_status;
    end else if (output_load) begin
      fr_rsp_status <= spare_valid ? spare_status : STATUS_OK;
    end
  end

  dmc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (a_move),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_beat <= a_beat;
  end

  always_ff @(posedge clk) begin
    if (spare_pending) begin
      spare_status <= b_status;
    end else if (a_move) begin
      spare_status <= STATUS_OK;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_read_ok  <= 1'b0;
      ev_read_crc <= 1'b0;
    end else begin
      ev_read_ok  <= retire && (fr_rsp_status == STATUS_OK);
      ev_read_crc <= retire && (fr_rsp_status == STATUS_CRC_ERROR);
    end
  end

endmodule
