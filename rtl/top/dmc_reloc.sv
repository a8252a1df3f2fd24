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
  input  logic [21:0]        floor_point,           // just-in-time floor
  output logic [7:0]         obst_valid,            // table entry valid
  output logic [7:0][21:0]   obst_start,            // entry start slot
  output logic [7:0][7:0]    obst_bursts,           // entry bursts
  output logic               map_valid,             // note map in use
  output logic [21:0]        map_base,              // first slot of its row 0
  output logic [63:0]        map_rows,              // rows 0 to 63, 8 slots each
  input  logic               room_wait,             // new frame finds no room
  output logic               target_valid,          // stretch being cleared
  output logic [21:0]        target_base,           // its first slot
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
  localparam logic [21:0] FLOOR_SLACK   = 22'd72;
  localparam logic [21:0] MAP_AHEAD     = 22'd3823;
  localparam int          MAP_BLOCKS    = 24;
  localparam int          BLOCK_ROWS    = 32;
  localparam logic [21:0] TARGET_LEAD   = 22'd12288;
  localparam logic [21:0] TARGET_SLOTS  = 22'd144;
  localparam logic [21:0] MAP_SLOTS     = 22'(MAP_BLOCKS * BLOCK_ROWS * 8);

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
  logic        s1_passed;
  logic [21:0] s1_distance0;
  logic [7:0]  s1_span;
  logic        s1_first;
  logic        s1_final;
  logic        s1_map_below;
  logic        s1_in_target;
  logic        s1_map_inside;
  logic [9:0]  s1_row_first;
  logic [9:0]  s1_row_last;

  logic [21:0] scan_distance;
  logic [21:0] scan_behind;
  logic        scan_straddles;
  logic [21:0] scan_base0;
  logic [21:0] start_distance0;
  logic [21:0] commit_distance0;
  logic [7:0]  straddle_span;
  logic [21:0] c0;
  logic [21:0] commit_point_seen;
  logic [7:0]  scan_hits;
  logic [21:0] floor_seen;
  logic [21:0] floor_end;
  logic [21:0] end_from_floor;
  logic        scan_passed;
  logic [21:0] region_half;
  logic [21:0] map_base_next;
  logic [21:0] held_base;
  logic [21:0] scan_map_base;
  logic [21:0] start_from_map;
  logic [21:0] commit_from_map;
  logic [21:0] map_first;
  logic [21:0] map_last;
  logic [21:0] scan_target_from;
  logic [21:0] scan_target_to;

  // C is taken a cycle late, which only makes the window and C0 a slot or
  // two more cautious.
  always_ff @(posedge clk) begin
    commit_point_seen <= commit_point;
    floor_seen        <= floor_point;
  end

  // The map of a scan starts MAP_AHEAD slots past the floor seen at its
  // first ID, 200 slots before the floor that the scan's end is counted
  // to reach (see the scan's window below), on a row boundary.
  always_ff @(posedge clk) begin
    map_base_next <= (floor_point + MAP_AHEAD) & region_mask & ~22'd7;
  end

  // The scan reads one ID every two cycles, and the floor advances 64
  // global slots a group, one slot every two cycles on average. It moves in
  // steps, so it can lag that rate by up to a group's advance. When the scan
  // ends, the floor therefore lies at least 4,095 - id slots, less
  // FLOOR_SLACK, past the floor seen now. A frame that ends there is not
  // noted, since C has passed it when the notes are used. Its slots are
  // decided empty, and the next lap's scan finds it. The scan's end checks
  // that the floor got there (see the horizon).
  assign floor_end      = floor_seen + {10'd0, ~s0_id} - FLOOR_SLACK;
  assign end_from_floor = (s0_start + 22'(s0_bursts_m1) + 22'd1 - floor_end) & region_mask;
  assign scan_passed    = (end_from_floor == 22'd0) || (end_from_floor > (region_mask >> 1));

  // A frame that starts behind C but reaches past it is in the window too,
  // and a note of it starts at C.
  assign scan_distance    = (s0_start - commit_point_seen) & region_mask;
  assign scan_behind      = (commit_point_seen - s0_start) & region_mask;
  assign scan_straddles   = scan_behind <= 22'(s0_bursts_m1);
  assign scan_base0       = (s0_id == 12'd0) ? commit_point_seen : c0;
  assign start_distance0  = (s0_start - scan_base0) & region_mask;
  assign commit_distance0 = (commit_point_seen - scan_base0) & region_mask;
  assign straddle_span    = 8'(s0_start + 22'(s0_bursts_m1) + 22'd1 - commit_point_seen);

  // place of a note in the map
  assign region_half     = (region_mask >> 1) + 22'd1;
  assign scan_map_base   = (s0_id == 12'd0) ? map_base_next : held_base;
  assign start_from_map  = (s0_start - scan_map_base) & region_mask;
  assign commit_from_map = (commit_point_seen - scan_map_base) & region_mask;
  assign map_first       = scan_straddles ? commit_from_map : start_from_map;
  assign map_last        = (s0_start + 22'(s0_bursts_m1) - scan_map_base) & region_mask;

  // overlap with the stretch being cleared
  assign scan_target_from = (s0_start - target_base) & region_mask;
  assign scan_target_to   = (target_base - s0_start) & region_mask;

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
      s1_passed    <= scan_passed;
      s1_distance0 <= scan_straddles ? commit_distance0 : start_distance0;
      s1_span      <= scan_straddles ? straddle_span : ({1'b0, s0_bursts_m1} + 8'd1);
      s1_first     <= s0_id == 12'd0;
      s1_final     <= s0_id == 12'd4095;
      s1_map_below  <= (map_first & region_half) != 22'd0;
      s1_in_target  <= target_valid
                    && ((scan_target_from < TARGET_SLOTS) || (scan_target_to <= 22'(s0_bursts_m1)));
      s1_map_inside <= map_first < MAP_SLOTS;
      s1_row_first  <= map_first[12:3];
      s1_row_last   <= (map_last < MAP_SLOTS) ? map_last[12:3] : 10'(MAP_BLOCKS * BLOCK_ROWS - 1);
    end
    if (s0_valid && (s0_id == 12'd0)) begin
      c0        <= commit_point_seen;
      held_base <= map_base_next;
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

  // While a stretch is cleared for a new frame, only the frames in it are
  // entered, wherever they lie.
  assign s1_watch = s1_valid && s1_stored && (s1_in_window || s1_in_target) && !s1_in_table;
  assign s1_enter = s1_watch && !s1_moving && any_free && (!target_valid || s1_in_target);
  assign s1_note  = s1_watch && !s1_enter && !s1_passed;

  // ==========================================================================
  // Note map and horizon
  // ==========================================================================
  // A scan marks the rows of 8 global slots that its notes touch in a map
  // of MAP_BLOCKS blocks of BLOCK_ROWS rows, from the map base on. When
  // the scan ends, the map is handed over to the distributor, which passes
  // over marked rows, and the horizon becomes the map's end, C0 + D_WIN or
  // the nearest note that lies behind the map base, whichever comes first.
  logic                                  held_clear;
  logic                                  map_set;
  logic                                  two_blocks;
  logic [4:0]                            block_low;
  logic [4:0]                            block_high;
  logic [BLOCK_ROWS-1:0]                 mask_low;
  logic [BLOCK_ROWS-1:0]                 mask_high;
  logic [MAP_BLOCKS-1:0][BLOCK_ROWS-1:0] held_map;
  logic                                  drop_valid;
  logic                                  dropped_valid;
  logic [21:0]                           dropped_distance;
  logic                                  s1_skip;
  logic [21:0]                           skip_end;
  logic                                  skipped_valid;
  logic [21:0]                           skipped_near;
  logic [21:0]                           skipped_end;
  logic [21:0]                           floor_distance;
  logic                                  skips_behind;
  logic [21:0]                           map_end_distance;
  logic [21:0]                           horizon_limit;
  logic [21:0]                           horizon_dropped;
  logic [21:0]                           horizon_distance;
  logic                                  scan_armed;
  logic                                  horizon_follows;
  logic                                  scan_finished;

  assign held_clear = s1_valid && s1_first;

  // A note spans at most 128 slots, 17 rows, so it marks rows in one block
  // or in two blocks next to each other.
  assign map_set    = s1_note && s1_map_inside;
  assign block_low  = s1_row_first[9:5];
  assign block_high = s1_row_last[9:5];
  assign two_blocks = block_high != block_low;

  always_comb begin
    for (int r = 0; r < BLOCK_ROWS; r++) begin
      mask_low[r]  = (5'(r) >= s1_row_first[4:0]) && (two_blocks || (5'(r) <= s1_row_last[4:0]));
      mask_high[r] = 5'(r) <= s1_row_last[4:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < MAP_BLOCKS; b++) begin
      held_map[b] <= (held_clear ? '0 : held_map[b])
                   | ((map_set && (block_low == 5'(b))) ? mask_low : '0)
                   | ((map_set && two_blocks && (block_high == 5'(b))) ? mask_high : '0);
    end
  end

  // A note that starts behind the map base bounds the horizon.
  assign drop_valid = s1_note && s1_map_below;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_valid   <= 1'b0;
      scan_armed      <= 1'b0;
      horizon_follows <= 1'b1;
      scan_finished   <= 1'b0;
    end else begin
      scan_finished <= s1_valid && s1_final && scan_armed;
      if (held_clear) begin
        dropped_valid <= drop_valid;
      end else if (drop_valid) begin
        dropped_valid <= 1'b1;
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
    if (drop_valid && (held_clear || !dropped_valid || (s1_distance0 < dropped_distance))) begin
      dropped_distance <= s1_distance0;
    end
  end

  // The frames left out as passed are checked when the scan ends. Each must
  // end two channel slots or more behind the floor, as a channel's own
  // just-in-time window can start up to that far below the floor. Otherwise
  // the nearest of them bounds the horizon as a note would.
  assign s1_skip  = s1_watch && !s1_enter && s1_passed;
  assign skip_end = s1_distance0 + 22'(s1_span);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skipped_valid <= 1'b0;
    end else if (held_clear) begin
      skipped_valid <= s1_skip;
    end else if (s1_skip) begin
      skipped_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_skip && (held_clear || !skipped_valid || (s1_distance0 < skipped_near))) begin
      skipped_near <= s1_distance0;
    end
    if (s1_skip && (held_clear || !skipped_valid || (skip_end > skipped_end))) begin
      skipped_end <= skip_end;
    end
  end

  // The map's end and the window bound the horizon. Both stand still from
  // a scan's first ID on, so the limit is registered.
  assign map_end_distance = (held_base + MAP_SLOTS - c0) & region_mask;

  always_ff @(posedge clk) begin
    horizon_limit <= ((map_end_distance & region_half) != 22'd0) ? 22'd0
                   : (map_end_distance < D_WIN)                   ? map_end_distance
                   :                                                D_WIN;
  end

  assign floor_distance   = (floor_seen - c0) & region_mask;
  assign skips_behind     = !skipped_valid
                         || (((floor_distance & region_half) == 22'd0)
                          && (floor_distance >= skipped_end + 22'd16));
  assign horizon_dropped  = (dropped_valid && (dropped_distance < horizon_limit)) ? dropped_distance
                          :                                                         horizon_limit;
  assign horizon_distance = (!skips_behind && (skipped_near < horizon_dropped)) ? skipped_near
                          :                                                       horizon_dropped;

  always_ff @(posedge clk) begin
    if (horizon_follows && !scan_finished) begin
      horizon <= commit_point + D_WIN;
    end else if (scan_finished) begin
      horizon <= c0 + horizon_distance;
    end
  end

  // ==========================================================================
  // Stretch cleared for a new frame
  // ==========================================================================
  // The stretch starts TARGET_LEAD slots past C, so its frames are moved
  // and a scan has noted it empty before C gets there. Once C has passed
  // it, the next one is chosen.
  logic        target_passed;

  assign target_passed = ((((commit_point_seen - target_base - TARGET_SLOTS) & region_mask) & region_half)
                          == 22'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
    end else if (!room_wait || region_changed) begin
      target_valid <= 1'b0;
    end else if (!target_valid || target_passed) begin
      target_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (room_wait && (!target_valid || target_passed)) begin
      target_base <= (commit_point_seen + TARGET_LEAD) & region_mask & ~22'd7;
    end
  end

  // ==========================================================================
  // Map in use
  // ==========================================================================
  // The map in use drops its first block once C lies a block or more past
  // it, so its first two blocks always hold the rows that a candidate at C
  // can touch. The shift is registered and waits a cycle after each shift
  // or load, for the base to follow.
  logic                                  queue_clear;
  logic [MAP_BLOCKS-1:0][BLOCK_ROWS-1:0] queue_map;
  logic [21:0]                           queue_base;
  logic [21:0]                           queue_distance;
  logic                                  queue_behind;
  logic                                  queue_shift;

  assign queue_clear    = region_changed || (horizon_follows && !scan_finished);
  assign queue_distance = (commit_point_seen - queue_base) & region_mask;
  assign queue_behind   = map_valid && ((queue_distance & region_half) == 22'd0)
                       && (queue_distance[21:8] != 14'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid   <= 1'b0;
      queue_shift <= 1'b0;
    end else begin
      queue_shift <= queue_behind && !queue_shift && !scan_finished && !queue_clear;
      if (queue_clear) begin
        map_valid <= 1'b0;
      end else if (scan_finished) begin
        map_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_finished) begin
      queue_map  <= held_map;
      queue_base <= held_base;
    end else if (queue_shift) begin
      queue_map  <= {{BLOCK_ROWS{1'b0}}, queue_map[MAP_BLOCKS-1:1]};
      queue_base <= (queue_base + 22'(BLOCK_ROWS * 8)) & region_mask;
    end
  end

  assign map_base = queue_base;
  assign map_rows = {queue_map[1], queue_map[0]};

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
