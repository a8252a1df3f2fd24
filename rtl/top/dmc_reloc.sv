// ============================================================================
// dmc_reloc.sv : descriptor scan, relocation table, copy and switch
// ============================================================================
module dmc_reloc (
  input  logic               clk,
  input  logic               rst_n,

  // configuration
  input  logic [3:0]         cfg_row_bits,          // REGION.ROW_BITS
  input  logic [2:0]         cfg_col_bits,          // REGION.COL_BITS

  // scan stream
  input  logic               scan_valid,            // scanned descriptor
  input  logic [11:0]        scan_id,               // its frame ID
  // the reserved bits and the byte count within a burst are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [38:0]        scan_desc,             // its descriptor
  /* verilator lint_on UNUSEDSIGNAL */

  // descriptor updates, SET_MOVING and SWITCH
  output logic               upd_valid,             // update request
  input  logic               upd_ready,             // update taken
  output logic [2:0]         upd_op,                // update op
  output logic [11:0]        upd_id,                // frame ID
  output logic [21:0]        upd_start,             // start to match
  output logic [21:0]        upd_new_start,         // new start for SWITCH
  input  logic               upd_done_valid,        // result pulse
  input  logic               upd_done_ok,           // condition met
  input  logic [1:0]         upd_done_source,       // requester
  input  logic [11:0]        upd_done_id,           // frame ID

  // commit point, obstacles and horizon
  input  logic [21:0]        commit_point,          // C
  output logic [7:0]         obst_valid,            // table entry valid
  output logic [7:0][21:0]   obst_start,            // entry start slot
  output logic [7:0][7:0]    obst_bursts,           // entry bursts
  output logic [21:0]        horizon,               // commit limit plus one

  // copy commit
  output logic               copy_valid,            // copy ready to commit
  input  logic               copy_ready,            // copy committed
  output logic [21:0]        copy_start,            // old start slot
  output logic [7:0]         copy_bursts,           // bursts of the copy
  input  logic [21:0]        copy_new_start,        // new start, with copy_ready
  input  logic               copy_complete,         // copy complete pulse

  // relocation jobs to the partitions, one handshake per channel
  output logic [7:0]         lk_valid,              // job pending for partition c
  input  logic [7:0]         lk_ready,              // partition c takes the job
  output logic [21:0]        lk_start,              // global start slot
  output logic [7:0]         lk_bursts,             // bursts, 1 to 128
  input  logic [7:0]         reloc_arrived,         // burst stored in FIFO c

  // state
  output logic               reloc_idle             // table empty
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [2:0]  OP_SET_MOVING = 3'd2;
  localparam logic [2:0]  OP_SWITCH     = 3'd3;
  localparam logic [1:0]  SOURCE_RELOC  = 2'd1;
  localparam logic [21:0] D_WIN         = 22'd9216;
  localparam logic [4:0]  HOLD_CYCLES   = 5'd16;

  typedef enum logic [2:0] {
    ENTRY_FREE,
    ENTRY_MARK_REQUEST,
    ENTRY_MARK_WAIT,
    ENTRY_LISTED,
    ENTRY_SWITCH_REQUEST,
    ENTRY_SWITCH_WAIT,
    ENTRY_HOLD
  } entry_state_t;

  // ==========================================================================
  // Region mask
  // ==========================================================================
  logic [3:0]  region_row_bits;
  logic [2:0]  region_col_bits;
  logic        region_changed;
  logic [21:0] region_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_row_bits <= cfg_row_bits;
      region_col_bits <= cfg_col_bits;
      region_changed  <= 1'b1;
      region_mask     <= '1;
    end else begin
      region_row_bits <= cfg_row_bits;
      region_col_bits <= cfg_col_bits;
      region_changed  <= (region_row_bits != cfg_row_bits) || (region_col_bits != cfg_col_bits);
      region_mask     <= 22'((23'd1 << (5'd8 + {1'b0, region_row_bits} + {2'b00, region_col_bits})) - 23'd1);
    end
  end

  // ==========================================================================
  // Table entries
  // ==========================================================================
  entry_state_t [7:0]       entry_state;
  logic [7:0][11:0]         entry_id;
  logic [7:0][21:0]         entry_start;
  logic [7:0][7:0]          entry_bursts;
  logic [7:0][21:0]         entry_new_start;
  logic [7:0][4:0]          entry_hold;
  logic [7:0]               entry_free;

  for (genvar e = 0; e < 8; e++) begin : g_free
    assign entry_free[e]  = entry_state[e] == ENTRY_FREE;
    assign obst_valid[e]  = !entry_free[e];
    assign obst_start[e]  = entry_start[e];
    assign obst_bursts[e] = entry_bursts[e];
  end

  assign reloc_idle = &entry_free;

  // ==========================================================================
  // Scan input register
  // ==========================================================================
  logic        s0_valid;
  logic [11:0] s0_id;
  logic [21:0] s0_start;
  logic [6:0]  s0_bursts_m1;
  logic        s0_stored;
  logic        s0_moving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= scan_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_valid) begin
      s0_id        <= scan_id;
      s0_start     <= scan_desc[21:0];
      s0_bursts_m1 <= scan_desc[34:28];
      s0_stored    <= scan_desc[35];
      s0_moving    <= scan_desc[36];
    end
  end

  // ==========================================================================
  // Scan stage 1: window, distance from C0, table hit
  // ==========================================================================
  logic        s1_valid;
  logic [11:0] s1_id;
  logic [21:0] s1_start;
  logic [7:0]  s1_bursts;
  logic        s1_stored;
  logic        s1_moving;
  logic        s1_in_window;
  logic        s1_in_table;
  logic [21:0] s1_distance0;
  logic        s1_first;
  logic        s1_final;

  logic [21:0] scan_distance;
  logic [21:0] scan_behind;
  logic        scan_straddles;
  logic [21:0] scan_base0;
  logic [21:0] start_distance0;
  logic [21:0] commit_distance0;
  logic [21:0] c0;
  logic [21:0] commit_point_seen;
  logic [7:0]  scan_hits;

  // C is taken a cycle late, which only makes the window and C0 a slot or
  // two more cautious.
  always_ff @(posedge clk) begin
    commit_point_seen <= commit_point;
  end

  // A frame that starts behind C but reaches past it is in the window too.
  // If it is noted, the horizon stops at C, as nothing past C is free.
  assign scan_distance    = (s0_start - commit_point_seen) & region_mask;
  assign scan_behind      = (commit_point_seen - s0_start) & region_mask;
  assign scan_straddles   = scan_behind <= 22'(s0_bursts_m1);
  assign scan_base0       = (s0_id == 12'd0) ? commit_point_seen : c0;
  assign start_distance0  = (s0_start - scan_base0) & region_mask;
  assign commit_distance0 = (commit_point_seen - scan_base0) & region_mask;

  for (genvar e = 0; e < 8; e++) begin : g_hit
    assign scan_hits[e] = !entry_free[e] && (entry_id[e] == s0_id);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_id        <= s0_id;
      s1_start     <= s0_start;
      s1_bursts    <= {1'b0, s0_bursts_m1} + 8'd1;
      s1_stored    <= s0_stored;
      s1_moving    <= s0_moving;
      s1_in_window <= (scan_distance < D_WIN) || scan_straddles;
      s1_in_table  <= |scan_hits;
      s1_distance0 <= scan_straddles ? commit_distance0 : start_distance0;
      s1_first     <= s0_id == 12'd0;
      s1_final     <= s0_id == 12'd4095;
    end
    if (s0_valid && (s0_id == 12'd0)) begin
      c0 <= commit_point_seen;
    end
  end

  // ==========================================================================
  // Scan stage 2: entry or note
  // ==========================================================================
  logic       s1_watch;
  logic       s1_enter;
  logic       s1_note;
  logic       any_free;
  logic [2:0] free_index;

  always_comb begin
    any_free   = 1'b0;
    free_index = '0;
    for (int e = 7; e >= 0; e--) begin
      if (entry_free[e]) begin
        any_free   = 1'b1;
        free_index = 3'(e);
      end
    end
  end

  assign s1_watch = s1_valid && s1_stored && s1_in_window && !s1_in_table;
  assign s1_enter = s1_watch && !s1_moving && any_free;
  assign s1_note  = s1_watch && !s1_enter;

  // ==========================================================================
  // Horizon
  // ==========================================================================
  logic        note_valid;
  logic [21:0] note_distance;
  logic        note_closer;
  logic        scan_armed;
  logic        horizon_follows;
  logic        scan_finished;

  assign note_closer = !note_valid || s1_first || (s1_distance0 < note_distance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      note_valid      <= 1'b0;
      scan_armed      <= 1'b0;
      horizon_follows <= 1'b1;
      scan_finished   <= 1'b0;
    end else begin
      scan_finished <= s1_valid && s1_final && scan_armed;
      if (s1_valid && s1_first) begin
        note_valid <= s1_note;
      end else if (s1_note) begin
        note_valid <= 1'b1;
      end
      if (region_changed) begin
        scan_armed      <= 1'b0;
        horizon_follows <= 1'b1;
      end else begin
        if (s1_valid && s1_first) begin
          scan_armed <= 1'b1;
        end
        if (scan_finished) begin
          horizon_follows <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_note && note_closer) begin
      note_distance <= s1_distance0;
    end
  end

  always_ff @(posedge clk) begin
    if (horizon_follows && !scan_finished) begin
      horizon <= commit_point + D_WIN;
    end else if (scan_finished) begin
      horizon <= c0 + (note_valid ? note_distance : D_WIN);
    end
  end

  // ==========================================================================
  // Order list: job, arrival and completion in the order entered
  // ==========================================================================
  logic [7:0][2:0] order;
  logic [3:0]      list_write;
  logic [3:0]      list_job;
  logic [3:0]      list_arrive;
  logic [3:0]      list_complete;
  logic            list_push;
  logic [2:0]      list_push_index;
  logic [2:0]      job_index;
  logic [2:0]      arrive_index;
  logic [2:0]      complete_index;
  logic            job_start_now;
  logic            copy_taken;

  assign job_index      = order[list_job[2:0]];
  assign arrive_index   = order[list_arrive[2:0]];
  assign complete_index = order[list_complete[2:0]];
  assign copy_taken     = copy_valid && copy_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_write    <= '0;
      list_job      <= '0;
      list_arrive   <= '0;
      list_complete <= '0;
    end else begin
      if (list_push) begin
        list_write <= list_write + 4'd1;
      end
      if (job_start_now) begin
        list_job <= list_job + 4'd1;
      end
      if (copy_taken) begin
        list_arrive <= list_arrive + 4'd1;
      end
      if (copy_complete) begin
        list_complete <= list_complete + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (list_push) begin
      order[list_write[2:0]] <= list_push_index;
    end
  end

  // ==========================================================================
  // Relocation job broadcast
  // ==========================================================================
  assign job_start_now = !(|lk_valid) && (list_job != list_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= '0;
    end else if (job_start_now) begin
      lk_valid <= '1;
    end else begin
      lk_valid <= lk_valid & ~lk_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start_now) begin
      lk_start  <= entry_start[job_index];
      lk_bursts <= entry_bursts[job_index];
    end
  end

  // ==========================================================================
  // Arrivals and copy
  // ==========================================================================
  logic [7:0]      arrived_pulse;
  logic [7:0][5:0] arrived;
  logic [7:0][4:0] need;
  logic            copy_fetched;
  logic            need_loaded;
  logic [7:0]      channel_done;

  // The head entry is fetched into the copy registers first, and its bursts
  // per channel are counted from there a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_pulse <= '0;
      copy_fetched  <= 1'b0;
      need_loaded   <= 1'b0;
      copy_valid    <= 1'b0;
    end else begin
      arrived_pulse <= reloc_arrived;
      if (copy_taken) begin
        copy_fetched <= 1'b0;
        need_loaded  <= 1'b0;
        copy_valid   <= 1'b0;
      end else if (!copy_fetched) begin
        copy_fetched <= list_arrive != list_job;
      end else if (!need_loaded) begin
        need_loaded <= 1'b1;
      end else if (&channel_done) begin
        copy_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!copy_fetched) begin
      copy_start  <= entry_start[arrive_index];
      copy_bursts <= entry_bursts[arrive_index];
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic [2:0] distance;

    assign distance        = 3'(c) - copy_start[2:0];
    assign channel_done[c] = arrived[c] >= {1'b0, need[c]};

    always_ff @(posedge clk) begin
      if (!need_loaded) begin
        need[c] <= 5'(({1'b0, copy_bursts} + 9'd7 - {6'd0, distance}) >> 3);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrived[c] <= '0;
      end else begin
        arrived[c] <= arrived[c] + 6'(arrived_pulse[c]) - (copy_taken ? {1'b0, need[c]} : 6'd0);
      end
    end
  end

  // ==========================================================================
  // Update requests
  // ==========================================================================
  logic       pick_valid;
  logic       pick_switch;
  logic [2:0] pick_index;
  logic       next_valid;
  logic       next_switch;
  logic [2:0] next_index;
  logic       upd_load;

  always_comb begin
    next_valid  = 1'b0;
    next_switch = 1'b0;
    next_index  = '0;
    for (int e = 7; e >= 0; e--) begin
      if (entry_state[e] == ENTRY_MARK_REQUEST) begin
        next_valid = 1'b1;
        next_index = 3'(e);
      end
    end
    for (int e = 7; e >= 0; e--) begin
      if (entry_state[e] == ENTRY_SWITCH_REQUEST) begin
        next_valid  = 1'b1;
        next_switch = 1'b1;
        next_index  = 3'(e);
      end
    end
  end

  // The choice is registered. An entry leaves its request state only by
  // this load, and the request register is full in the cycle after it, so a
  // choice a cycle old is never stale when it is used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_switch <= next_switch;
    pick_index  <= next_index;
  end

  assign upd_load = pick_valid && !upd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else if (upd_load) begin
      upd_valid <= 1'b1;
    end else if (upd_ready) begin
      upd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (upd_load) begin
      upd_op        <= pick_switch ? OP_SWITCH : OP_SET_MOVING;
      upd_id        <= entry_id[pick_index];
      upd_start     <= entry_start[pick_index];
      upd_new_start <= entry_new_start[pick_index];
    end
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================
  logic       result_valid;
  logic [7:0] result_hit;

  assign result_valid = upd_done_valid && (upd_done_source == SOURCE_RELOC);

  for (genvar e = 0; e < 8; e++) begin : g_hit_result
    assign result_hit[e] = result_valid
                        && (entry_id[e] == upd_done_id)
                        && ((entry_state[e] == ENTRY_MARK_WAIT) || (entry_state[e] == ENTRY_SWITCH_WAIT));
  end

  // one result a cycle, so at most one entry joins the list
  always_comb begin
    list_push       = 1'b0;
    list_push_index = '0;
    for (int e = 0; e < 8; e++) begin
      if (result_hit[e] && upd_done_ok && (entry_state[e] == ENTRY_MARK_WAIT)) begin
        list_push       = 1'b1;
        list_push_index = 3'(e);
      end
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_state[e] <= ENTRY_FREE;
      end else begin
        case (entry_state[e])
          ENTRY_FREE: begin
            if (s1_enter && (free_index == 3'(e))) begin
              entry_state[e] <= ENTRY_MARK_REQUEST;
            end
          end
          ENTRY_MARK_REQUEST: begin
            if (upd_load && !pick_switch && (pick_index == 3'(e))) begin
              entry_state[e] <= ENTRY_MARK_WAIT;
            end
          end
          ENTRY_MARK_WAIT: begin
            if (result_hit[e]) begin
              entry_state[e] <= upd_done_ok ? ENTRY_LISTED : ENTRY_FREE;
            end
          end
          ENTRY_LISTED: begin
            if (copy_complete && (complete_index == 3'(e))) begin
              entry_state[e] <= ENTRY_SWITCH_REQUEST;
            end
          end
          ENTRY_SWITCH_REQUEST: begin
            if (upd_load && pick_switch && (pick_index == 3'(e))) begin
              entry_state[e] <= ENTRY_SWITCH_WAIT;
            end
          end
          ENTRY_SWITCH_WAIT: begin
            if (result_hit[e]) begin
              entry_state[e] <= upd_done_ok ? ENTRY_HOLD : ENTRY_FREE;
            end
          end
          default: begin
            if (entry_hold[e] == 5'd1) begin
              entry_state[e] <= ENTRY_FREE;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (s1_enter && (free_index == 3'(e))) begin
        entry_id[e]     <= s1_id;
        entry_start[e]  <= s1_start;
        entry_bursts[e] <= s1_bursts;
      end
      if (copy_taken && (arrive_index == 3'(e))) begin
        entry_new_start[e] <= copy_new_start;
      end
      if (result_hit[e]) begin
        entry_hold[e] <= HOLD_CYCLES;
      end else if (entry_hold[e] != 5'd0) begin
        entry_hold[e] <= entry_hold[e] - 5'd1;
      end
    end
  end

endmodule
