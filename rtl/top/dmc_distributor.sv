// ============================================================================
// dmc_distributor.sv : burst striping, commit point, completions
// ============================================================================
module dmc_distributor (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // configuration and state
  input  logic               cfg_enable,            // CTRL.ENABLE
  input  logic [3:0]         cfg_row_bits,          // REGION.ROW_BITS
  input  logic [2:0]         cfg_col_bits,          // REGION.COL_BITS
  input  logic [22:0]        cfg_live_limit,        // LIVE_LIMIT
  input  logic               clearing,              // table clear running
  input  logic [7:0]         st_ready,              // partitions running

  // beats from the write port
  input  logic               wb_valid,              // beat pulse
  output logic               wb_ready,              // room for a beat taken now
  output logic               wb_ready_first,        // a new frame may start now
  input  logic               wb_first,              // first beat of a frame
  input  logic               wb_last,               // last beat passed on
  /* verilator lint_off UNUSEDSIGNAL */
  // the frame ID of a commit is taken from its verdict
  input  logic [11:0]        wb_id,                 // frame ID
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [511:0]       wb_data,               // beat data

  // frame verdict
  input  logic               fv_valid,              // verdict pulse
  input  logic               fv_good,               // frame good
  input  logic [11:0]        fv_id,                 // frame ID
  input  logic [12:0]        fv_bytes_m1,           // frame length less one

  // OK completions
  output logic               cpl_valid,             // completion pulse
  output logic [11:0]        cpl_id,                // frame ID
  input  logic               cpl_ready,             // fabric_wr passes it now

  // south write chain
  output logic               dw_valid,              // burst valid
  output logic [2:0]         dw_channel,            // write FIFO of the burst
  output logic [511:0]       dw_data,               // burst data
  output logic               dw_mark,               // frame mark, all FIFOs
  output logic               dw_rewind,             // drop back to the mark
  output logic               dw_run_valid,          // run valid
  output logic [2:0]         dw_run_channel,        // partition of the run
  output logic [18:0]        dw_run_slot,           // first channel slot
  output logic [4:0]         dw_run_count,          // bursts, 1 to 16
  output logic               dw_run_reloc,          // run in the relocation FIFO
  input  logic [7:0]         fifo_pop,              // burst left write FIFO c

  // partition slots
  input  logic [7:0][18:0]   st_next_slot,          // next undecided write slot

  // descriptor commit
  output logic               upd_valid,             // update request
  input  logic               upd_ready,             // update taken
  output logic [2:0]         upd_op,                // COMMIT
  output logic [11:0]        upd_id,                // frame ID
  output logic [21:0]        upd_start,             // new start slot
  output logic [12:0]        upd_length,            // length less one
  input  logic [1:0]         upd_full,              // update queue full per SRAM
  input  logic               upd_done_valid,        // update result pulse
  input  logic [1:0]         upd_done_source,       // requester of the result
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]        upd_done_id,           // frame ID of the result
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               freed_valid,           // stored frame freed
  input  logic [7:0]         freed_bursts,          // its bursts

  // relocation unit
  output logic [21:0]        commit_point,          // C
  output logic [21:0]        floor_point,           // just-in-time floor
  input  logic [7:0]         reloc_obst_valid,      // table entry valid
  input  logic [7:0][21:0]   reloc_obst_start,      // entry start slot
  input  logic [7:0][7:0]    reloc_obst_bursts,     // entry bursts
  input  logic               map_valid,             // note map in use
  input  logic [21:0]        map_base,              // first slot of its row 0
  input  logic [63:0]        map_rows,              // rows 0 to 63, 8 slots each
  output logic               room_wait,             // new frame finds no room
  input  logic               target_valid,          // stretch being cleared
  input  logic [21:0]        target_base,           // its first slot
  input  logic [21:0]        horizon,               // commit limit plus one
  input  logic               copy_valid,            // copy ready to commit
  output logic               copy_ready,            // copy committed, registered
  /* verilator lint_off UNUSEDSIGNAL */
  // only the channel of the old start is needed here
  input  logic [21:0]        copy_start,            // old start slot
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]         copy_bursts,           // bursts of the copy
  output logic [21:0]        copy_new_start,        // new start, with copy_ready
  output logic               copy_complete,         // copy complete pulse

  // read unit
  input  logic [15:0]        read_obst_valid,       // read in flight
  input  logic [15:0][21:0]  read_obst_start,       // its start slot
  input  logic [15:0][7:0]   read_obst_bursts,      // its bursts

  // counts and events
  output logic [22:0]        live_bursts,           // bursts of stored frames
  output logic               ev_stored,             // OK completion
  output logic               ev_passover,           // obstacle passed over
  output logic               wr_idle                // no frame in the write path
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  // The lowest commit distance is 3 channel slots instead of 2. A run for
  // channel 7 passes the input register, the commit pipeline, the run
  // emitter and three chain stages, which can be more than the 12 cycles
  // that a distance of 2 leaves before the partition decides the slot.
  localparam int          JIT_MIN_SLOTS  = 3;
  localparam int          JIT_MAX_SLOTS  = 23;
  localparam logic [21:0] JIT_LOW        = 22'(8 * JIT_MIN_SLOTS - 7);
  localparam logic [21:0] JIT_HIGH       = 22'(8 * (JIT_MAX_SLOTS + 1));
  localparam int          OPEN_LIMIT     = 6;
  localparam int          PENDING_DEPTH  = 64;
  localparam int          RESERVE_LIMIT  = 8;
  localparam logic [2:0]  OP_COMMIT      = 3'd0;
  localparam logic [1:0]  SOURCE_DIST    = 2'd0;
  localparam logic [21:0] TARGET_SLOTS   = 22'd144;
  localparam logic [10:0] ROOM_WAIT      = 11'd1024;

  typedef enum logic [2:0] {
    PICK,
    CHECK,
    COMPARE,
    DECIDE,
    JUMP
  } engine_state_t;

  // ==========================================================================
  // Region, slots and obstacles
  // ==========================================================================
  logic [21:0]        region_mask;
  logic [21:0]        region_top;
  logic [7:0][21:0]   next_global;
  logic [7:0][21:0]   window_low;
  logic [7:0][21:0]   window_high;
  logic [23:0]        obst_valid;
  logic [23:0][21:0]  obst_start;
  logic [23:0][7:0]   obst_bursts;
  logic [23:0][21:0]  obst_end;
  logic [21:0]        horizon_q;
  logic [4:0]         region_bits;

  assign region_bits = 5'd8 + 5'(cfg_row_bits) + 5'(cfg_col_bits);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_mask <= 22'h3fffff;
      region_top  <= 22'h200000;
    end else begin
      region_mask <= 22'((23'd1 << region_bits) - 23'd1);
      region_top  <= 22'((23'd1 << region_bits) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      next_global[c] <= {st_next_slot[c], 3'(c)} & region_mask;
      window_low[c]  <= (next_global[c] + JIT_LOW) & region_mask;
      window_high[c] <= (next_global[c] + JIT_HIGH) & region_mask;
    end
    horizon_q <= horizon & region_mask;
  end

  // obstacles of both units
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obst_valid <= 24'd0;
    end else begin
      obst_valid <= {read_obst_valid, reloc_obst_valid};
    end
  end

  always_ff @(posedge clk) begin
    obst_start  <= {read_obst_start, reloc_obst_start};
    obst_bursts <= {read_obst_bursts, reloc_obst_bursts};
    for (int i = 0; i < 8; i++) begin
      obst_end[i] <= (reloc_obst_start[i] + 22'(reloc_obst_bursts[i])) & region_mask;
    end
    for (int i = 0; i < 16; i++) begin
      obst_end[8 + i] <= (read_obst_start[i] + 22'(read_obst_bursts[i])) & region_mask;
    end
  end

  // ==========================================================================
  // Just-in-time floor
  // ==========================================================================
  // The floor is the first slot at or after which every channel is at least
  // JIT_MIN_SLOTS ahead of its st_next_slot. The channels stay within one
  // group of each other, so the low 10 bits of their distances from channel
  // 0 are their signed offsets.
  logic [7:0][9:0]    offset;
  logic [21:0]        floor_base;
  logic [21:0]        floor_base_q;
  logic [9:0]         offset_max_low;
  logic [9:0]         offset_max_high;
  logic [21:0]        floor_slot;

  function automatic logic [9:0] max_signed(input logic [9:0] a, input logic [9:0] b);
    return ($signed(a) > $signed(b)) ? a : b;
  endfunction

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      offset[c] <= next_global[c][9:0] - next_global[0][9:0];
    end
    floor_base <= next_global[0];
  end

  always_ff @(posedge clk) begin
    offset_max_low  <= max_signed(max_signed(offset[0], offset[1]), max_signed(offset[2], offset[3]));
    offset_max_high <= max_signed(max_signed(offset[4], offset[5]), max_signed(offset[6], offset[7]));
    floor_base_q    <= floor_base;
  end

  logic [9:0]         offset_max;

  assign offset_max = max_signed(offset_max_low, offset_max_high);

  always_ff @(posedge clk) begin
    floor_slot <= (floor_base_q + {{12{offset_max[9]}}, offset_max} + JIT_LOW) & region_mask;
  end

  // ==========================================================================
  // Beat intake and striping
  // ==========================================================================
  // A frame that starts while others are open continues the stripe, which
  // is where C will stand after they commit. Otherwise it starts at C mod 8,
  // but only four cycles after the previous beat, so one slice never gets
  // two bursts within the four cycles its assembly register needs.
  logic [21:0]        commit_slot;
  logic [2:0]         stripe;
  logic [2:0]         beat_channel;
  logic [2:0]         frame_start;
  logic [7:0]         frame_beats;
  logic [2:0]         quiet_cycles;
  logic [3:0]         frames_open;
  logic [3:0]         frames_open_next;
  logic               commit_new;

  assign beat_channel = !wb_first                                     ? stripe
                      : ((frames_open == 4'd0) && (quiet_cycles >= 3'd3)) ? commit_slot[2:0]
                      :                                                     stripe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe       <= 3'd0;
      frame_start  <= 3'd0;
      frame_beats  <= 8'd0;
      quiet_cycles <= 3'd0;
    end else begin
      if (wb_valid) begin
        stripe       <= beat_channel + 3'd1;
        frame_beats  <= wb_first ? 8'd1 : frame_beats + 8'd1;
        quiet_cycles <= 3'd0;
      end else if (quiet_cycles != 3'd4) begin
        quiet_cycles <= quiet_cycles + 3'd1;
      end
      if (wb_valid && wb_first) begin
        frame_start <= beat_channel;
      end
    end
  end

  // ==========================================================================
  // Beat pipeline to the south write chain
  // ==========================================================================
  // Two stages put a frame's last burst on the chain one cycle before its
  // verdict, so a rewind always reaches the slices ahead of the next mark.
  logic               delay_valid;
  logic [2:0]         delay_channel;
  logic               delay_mark;
  logic [511:0]       delay_data;
  logic               delay_clk;
  logic               chain_clk;

  dmc_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (wb_valid),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  dmc_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (delay_valid),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_data <= wb_data;
  end

  always_ff @(posedge chain_clk) begin
    dw_data <= delay_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      delay_mark  <= 1'b0;
      dw_valid    <= 1'b0;
      dw_mark     <= 1'b0;
      dw_rewind   <= 1'b0;
    end else begin
      delay_valid <= wb_valid;
      delay_mark  <= wb_valid && wb_first;
      dw_valid    <= delay_valid;
      dw_mark     <= delay_mark;
      dw_rewind   <= fv_valid && !fv_good;
    end
  end

  always_ff @(posedge clk) begin
    delay_channel <= beat_channel;
    dw_channel    <= delay_channel;
  end

  // ==========================================================================
  // Verdicts
  // ==========================================================================
  logic               verdict_waiting;
  logic [10:0]        verdict_head;
  logic [2:0]         verdict_start;
  logic [7:0]         verdict_beats;
  logic               drop_frame;
  logic               dropped_valid;
  logic               frame_waiting;
  logic [35:0]        frame_head;

  dmc_fifo #(
    .WIDTH (11),
    .DEPTH (4)
  ) u_verdict_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (wb_valid && wb_last),
    .push_data ({wb_first ? beat_channel : frame_start, wb_first ? 8'd1 : frame_beats + 8'd1}),
    .pop       (fv_valid && verdict_waiting),
    .not_empty (verdict_waiting),
    .head_data (verdict_head),
    /* verilator lint_off PINCONNECTEMPTY */
    .count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign verdict_start = verdict_head[10:8];
  assign verdict_beats = verdict_head[7:0];
  assign drop_frame    = fv_valid && !fv_good;

  // Good frames waiting for their commit. The head is held in a register
  // of its own, so the commit engine starts from a register.
  logic               queued_waiting;
  logic [35:0]        queued_head;
  logic               queued_pop;
  logic               frame_clk;

  dmc_fifo #(
    .WIDTH (36),
    .DEPTH (8)
  ) u_frame_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (fv_valid && fv_good),
    .push_data ({8'(fv_bytes_m1[12:6]) + 8'd1, fv_id, verdict_start, fv_bytes_m1}),
    .pop       (queued_pop),
    .not_empty (queued_waiting),
    .head_data (queued_head),
    /* verilator lint_off PINCONNECTEMPTY */
    .count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign queued_pop = queued_waiting && (!frame_waiting || commit_new);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_waiting <= 1'b0;
    end else if (!frame_waiting || commit_new) begin
      frame_waiting <= queued_waiting;
    end
  end

  dmc_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (queued_pop),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_head <= queued_head;
  end

  // closed frames are counted a cycle late, which errs on the safe side
  logic               commit_new_q;

  assign frames_open_next = frames_open + 4'(wb_valid && wb_first) - 4'(dropped_valid) - 4'(commit_new_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_open  <= 4'd0;
      commit_new_q <= 1'b0;
    end else begin
      frames_open  <= frames_open_next;
      commit_new_q <= commit_new;
    end
  end

  // ==========================================================================
  // Write FIFO occupancy
  // ==========================================================================
  // The entries of a dropped frame are given back one cycle after its
  // verdict, and pops take two registers on their way from the slices,
  // because slice 7 is the height of the die away. Both only hold the port a
  // cycle or two longer.
  logic [7:0][5:0]    fifo_count;
  logic [7:0][5:0]    fifo_count_next;
  logic [7:0][4:0]    dropped;
  logic [7:0]         pop_seen;
  logic [7:0]         popped;
  logic               room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_seen <= 8'd0;
      popped   <= 8'd0;
    end else begin
      pop_seen <= fifo_pop;
      popped   <= pop_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_valid <= 1'b0;
    end else begin
      dropped_valid <= drop_frame;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      logic [2:0] position;
      position = 3'(c) - verdict_start;
      if (drop_frame) begin
        dropped[c] <= 5'(verdict_beats[7:3]) + 5'(position < verdict_beats[2:0]);
      end
    end
  end

  always_comb begin
    room = 1'b1;
    for (int c = 0; c < 8; c++) begin
      fifo_count_next[c] = fifo_count[c]
                         + 6'(wb_valid && (beat_channel == 3'(c)))
                         - 6'(popped[c])
                         - (dropped_valid ? 6'(dropped[c]) : 6'd0);
      room = room && (fifo_count[c] < 6'd32);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count_next;
    end
  end

  // ==========================================================================
  // Port readiness
  // ==========================================================================
  logic               admit;

  // Readiness is taken from the registered counts, and the write port's
  // ready register follows it a cycle later, so three beats are not yet
  // counted here when a fourth is let in. Consecutive beats go to different
  // FIFOs, so one spare entry in every FIFO is still enough. Frames can start
  // within those beats, so new frames stop one below the limit of open
  // frames, which bounds them as before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_ready       <= 1'b0;
      wb_ready_first <= 1'b0;
    end else begin
      wb_ready       <= room;
      wb_ready_first <= room
                     && cfg_enable
                     && (&st_ready)
                     && !clearing
                     && admit
                     && (upd_full == 2'b00)
                     && (frames_open < 4'(OPEN_LIMIT));
    end
  end

  // ==========================================================================
  // Commit engine
  // ==========================================================================
  engine_state_t      state;
  logic               job_copy;
  logic [2:0]         job_channel;
  logic [7:0]         job_bursts;
  logic [11:0]        job_id;
  logic [12:0]        job_length;
  logic [21:0]        candidate;
  logic [21:0]        candidate_end;
  logic               job_ready;
  logic [2:0]         pick_channel;
  logic [7:0]         pick_bursts;
  logic [2:0]         align;
  logic [7:0]         run_mask;
  logic               emitter_free;
  logic               floor_ahead;
  logic               pending_full;

  // The copy request is registered first. The register drops with the
  // commit and stays down while copy_ready tells the relocation unit, a
  // cycle later, so a committed copy is not picked a second time.
  logic               copy_committed;
  logic               copy_waiting;
  logic [2:0]         copy_channel;
  logic [7:0]         copy_size;
  logic [12:0]        copy_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_waiting <= 1'b0;
    end else begin
      copy_waiting <= copy_valid && !copy_committed && !copy_ready;
    end
  end

  always_ff @(posedge clk) begin
    copy_channel <= copy_start[2:0];
    copy_size    <= copy_bursts;
    copy_length  <= 13'(copy_bursts - 8'd1);
  end

  // Copies and new frames take turns by commit: after a copy is committed a
  // waiting new frame is checked first, and after a new frame a waiting
  // copy. A new frame that fails its check hands the next check to the
  // copy, so a copy never waits behind a frame that finds no room. A copy
  // that ends past the horizon hands it to the new frame. A copy that fails
  // the just-in-time window keeps the turn, since the window moves on within
  // a group and a large copy would otherwise never find it open.
  logic               copy_first;
  logic               check_other;
  logic               pick_copy;

  assign job_ready    = copy_waiting || frame_waiting;
  assign pick_copy    = copy_waiting && (!frame_waiting || (copy_first != check_other));
  assign pick_channel = pick_copy ? copy_channel : frame_head[15:13];
  assign pick_bursts  = pick_copy ? copy_size : frame_head[35:28];
  assign align        = pick_channel - commit_slot[2:0];
  // C follows the floor only while every partition runs. For a few cycles
  // after a core reset, the spine and the floor registers still carry the
  // write pointers from before it, and C must not jump ahead to them.
  assign floor_ahead  = (&st_ready)
                     && (((floor_slot - commit_slot) & region_top) == 22'd0)
                     && (floor_slot != commit_slot);

  // at most two runs left, so the emitter is empty when DECIDE loads it
  always_comb begin
    logic [3:0] runs;
    runs = 4'd0;
    for (int c = 0; c < 8; c++) begin
      runs = runs + 4'(run_mask[c]);
    end
    emitter_free = (runs <= 4'd2);
  end

  // checks of the candidate
  // The checks take two cycles. CHECK splits each signed compare at bit 11
  // and keeps the low half's borrow with the high half's sign for either
  // borrow, and COMPARE picks one. The split needs a region of 2^12 slots or
  // more, which the REGION rule gives. The overlaps compare the high bits
  // for equality with the candidate's, or with one more or one less, so no
  // carry runs through them, and finish in CHECK.
  typedef struct packed {
    logic borrow;
    logic sign_same;
    logic sign_borrow;
  } sign_parts_t;

  function automatic sign_parts_t sign_split(input logic [21:0] a, input logic [21:0] b,
                                             input logic [10:0] top_high);
    logic [10:0] high;
    logic [10:0] high_less;
    sign_parts_t parts;
    high              = a[21:11] - b[21:11];
    high_less         = a[21:11] + ~b[21:11];
    parts.borrow      = a[10:0] < b[10:0];
    parts.sign_same   = |(high & top_high);
    parts.sign_borrow = |(high_less & top_high);
    return parts;
  endfunction

  function automatic logic sign_of(input sign_parts_t parts);
    return parts.borrow ? parts.sign_borrow : parts.sign_same;
  endfunction

  // (point - base) mod R below length, for a length of at most 128. With a
  // borrow from the low bits, the high bits of point must be one more than
  // those of base, which the caller gives as a pair that must be equal.
  function automatic logic near(input logic [21:0] point, input logic [21:0] base,
                                input logic [14:0] next_point, input logic [14:0] next_base,
                                input logic [7:0] length, input logic [14:0] mask_high);
    logic [7:0] low;
    logic       same;
    logic       next;
    low  = {1'b0, point[6:0]} - {1'b0, base[6:0]};
    same = ((point[21:7] ^ base[21:7]) & mask_high) == 15'd0;
    next = ((next_point ^ next_base) & mask_high) == 15'd0;
    return ({1'b0, low[6:0]} < length) && (low[7] ? next : same);
  endfunction

  logic [7:0]         hold;
  logic [14:0]        candidate_up;
  logic [14:0]        candidate_down;
  logic [23:0]        overlap;
  sign_parts_t [7:0]  low_parts;
  sign_parts_t [7:0]  high_parts;
  sign_parts_t        horizon_parts;
  logic [21:0]        map_first;
  logic [21:0]        map_last;
  logic               map_first_behind;
  logic               map_last_behind;
  logic [7:0]         hold_q;
  sign_parts_t [7:0]  low_parts_q;
  sign_parts_t [7:0]  high_parts_q;
  sign_parts_t        horizon_parts_q;
  logic               low_ok_q;
  logic               high_ok_q;
  logic [23:0]        overlap_q;
  logic               horizon_ok_q;
  logic               map_valid_q;
  logic [63:0]        map_rows_q;
  logic [21:0]        map_base_q;
  logic               map_behind_q;
  logic               map_short_q;
  logic [5:0]         map_row_first_q;
  logic [5:0]         map_row_last_q;
  logic [63:0]        map_marked;
  logic [5:0]         map_mark_last;
  logic               map_hit_q;
  logic               map_wait_q;
  logic [5:0]         map_mark_last_q;
  logic [21:0]        target_from;
  logic [21:0]        target_to;
  logic               target_hit_q;

  assign candidate_up   = candidate[21:7] + 15'd1;
  assign candidate_down = candidate[21:7] - 15'd1;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      hold[c]       = (job_bursts >= 8'd8) || ((3'(c) - job_channel) < job_bursts[2:0]);
      low_parts[c]  = sign_split(candidate, window_low[c], region_top[21:11]);
      high_parts[c] = sign_split(window_high[c], candidate_end, region_top[21:11]);
    end
    // An obstacle overlaps when its start lies in the candidate, or the
    // candidate's start lies in the obstacle.
    for (int i = 0; i < 24; i++) begin
      overlap[i] = obst_valid[i]
                && (near(obst_start[i], candidate, obst_start[i][21:7], candidate_up,
                         job_bursts, region_mask[21:7])
                 || near(candidate, obst_start[i], candidate_down, obst_start[i][21:7],
                         obst_bursts[i], region_mask[21:7]));
    end
    horizon_parts = sign_split(horizon_q, candidate_end, region_top[21:11]);
  end

  // rows of the note map that the candidate touches
  // The map's rows behind its base hold no note. A candidate whose last row
  // lies past the map's first 64 rows waits for the map to shift.
  // A copy must not land in the stretch that relocation clears for a new
  // frame, which is the only thing that the stretch waits for.
  assign target_from      = (candidate - target_base) & region_mask;
  assign target_to        = (target_base - candidate) & region_mask;

  assign map_first        = (candidate - map_base) & region_mask;
  assign map_last         = (candidate_end + ~map_base) & region_mask;
  assign map_first_behind = (map_first & region_top) != 22'd0;
  assign map_last_behind  = (map_last & region_top) != 22'd0;

  always_comb begin
    map_mark_last = 6'd0;
    for (int r = 0; r < 64; r++) begin
      map_marked[r] = map_rows_q[r] && (6'(r) >= map_row_first_q) && (6'(r) <= map_row_last_q);
      if (map_marked[r]) begin
        map_mark_last = 6'(r);
      end
    end
  end

  // horizon passed
  // While H holds, the walk and pass-overs can move C on past it by more
  // than R / 2, where the signed compare would take H for ahead again. Once
  // C is seen past H, commits stay off until H changes.
  logic [21:0]        horizon_seen;
  logic               horizon_behind;
  logic               horizon_passed;

  always_ff @(posedge clk) begin
    horizon_seen   <= horizon_q;
    horizon_behind <= ((horizon_q - commit_slot) & region_top) != 22'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      horizon_passed <= 1'b0;
    end else if (horizon_q != horizon_seen) begin
      horizon_passed <= 1'b0;
    end else if (horizon_behind) begin
      horizon_passed <= 1'b1;
    end
  end

  // decision
  logic               passed_over;
  logic               commit_now;
  logic [21:0]        jump_slot;
  logic [21:0]        jump_slot_q;
  logic               jump_ahead;

  // A pass-over moves C in a cycle of its own, to the end of the first
  // obstacle found, which is registered in DECIDE. An obstacle can change
  // between the check and the jump. The jump is then made only if it goes
  // forward, and the next check finds the rest.
  // Marked rows of the note map come after the obstacles, and C moves to
  // the end of the last marked row that the candidate touches. C passes
  // over notes only for a candidate inside the just-in-time window, so
  // notes move C at most a frame and a row past the window, and a new
  // horizon stays less than R / 2 behind C (specification section 6.5).
  logic [23:0]        first_overlap;
  logic               any_overlap;
  logic               map_jump;

  assign first_overlap = overlap_q & (~overlap_q + 24'd1);
  assign any_overlap   = (overlap_q != 24'd0) || map_hit_q;
  assign map_jump      = map_hit_q && high_ok_q;

  always_comb begin
    jump_slot = (overlap_q != 24'd0) ? 22'd0
              : ((map_base_q + {13'd0, map_mark_last_q, 3'd0} + 22'd8) & region_mask);
    for (int i = 0; i < 24; i++) begin
      jump_slot = jump_slot | (obst_end[i] & {22{first_overlap[i]}});
    end
  end

  assign jump_ahead  = (((jump_slot_q - commit_slot) & region_top) == 22'd0);
  assign passed_over = (state == DECIDE) && ((overlap_q != 24'd0) || map_jump);
  assign commit_now  = (state == DECIDE) && !any_overlap && !map_wait_q && low_ok_q && high_ok_q
                    && horizon_ok_q && !horizon_passed && !pending_full && !(job_copy && target_hit_q);
  assign commit_new  = commit_now && !job_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_first  <= 1'b1;
      check_other <= 1'b0;
    end else if (state == DECIDE) begin
      if (commit_now) begin
        copy_first <= !job_copy;
      end
      check_other <= !check_other && !commit_now
                  && (!job_copy || (!any_overlap && low_ok_q && high_ok_q
                                    && (!horizon_ok_q || map_wait_q || target_hit_q)));
    end
  end

  // A new frame that meets obstacles or notes for ROOM_WAIT cycles without
  // a new frame being committed asks relocation to clear a stretch for it.
  logic               frame_blocked;
  logic [10:0]        blocked_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_blocked  <= 1'b0;
      blocked_cycles <= 11'd0;
      room_wait      <= 1'b0;
    end else begin
      if (commit_new || !frame_waiting) begin
        frame_blocked <= 1'b0;
      end else if ((state == DECIDE) && !job_copy && any_overlap) begin
        frame_blocked <= 1'b1;
      end
      if (!frame_blocked) begin
        blocked_cycles <= 11'd0;
      end else if (blocked_cycles != ROOM_WAIT) begin
        blocked_cycles <= blocked_cycles + 11'd1;
      end
      room_wait <= frame_blocked && !commit_new && (blocked_cycles == ROOM_WAIT);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= PICK;
      commit_slot <= 22'd0;
    end else begin
      case (state)
        PICK: begin
          if (job_ready && emitter_free) begin
            state <= CHECK;
          end else if (floor_ahead) begin
            commit_slot <= floor_slot;
          end
        end
        CHECK: begin
          state <= COMPARE;
        end
        COMPARE: begin
          state <= DECIDE;
        end
        DECIDE: begin
          state <= passed_over ? JUMP : PICK;
          if (!passed_over && !low_ok_q) begin
            if (floor_ahead) begin
              commit_slot <= floor_slot;
            end
          end else if (commit_now) begin
            commit_slot <= candidate_end;
          end
        end
        default: begin
          state <= PICK;
          if (jump_ahead) begin
            commit_slot <= jump_slot_q;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (passed_over) begin
      jump_slot_q <= jump_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PICK) begin
      job_copy      <= pick_copy;
      job_channel   <= pick_channel;
      job_bursts    <= pick_bursts;
      job_id        <= frame_head[27:16];
      job_length    <= pick_copy ? copy_length : frame_head[12:0];
      candidate     <= (commit_slot + 22'(align)) & region_mask;
      candidate_end <= (commit_slot + 22'(align) + 22'(pick_bursts)) & region_mask;
    end
    if (state == CHECK) begin
      hold_q          <= hold;
      low_parts_q     <= low_parts;
      high_parts_q    <= high_parts;
      horizon_parts_q <= horizon_parts;
      overlap_q       <= overlap;
      map_valid_q     <= map_valid;
      target_hit_q    <= target_valid && ((target_from < TARGET_SLOTS) || (target_to < 22'(job_bursts)));
      map_rows_q      <= map_rows;
      map_base_q      <= map_base;
      map_behind_q    <= map_last_behind;
      map_short_q     <= !map_last_behind && (map_last[21:9] != 13'd0);
      map_row_first_q <= map_first_behind ? 6'd0 : map_first[8:3];
      map_row_last_q  <= map_last[8:3];
    end
    if (state == COMPARE) begin
      low_ok_q     <= 1'b1;
      high_ok_q    <= 1'b1;
      for (int c = 0; c < 8; c++) begin
        if (hold_q[c] && sign_of(low_parts_q[c])) begin
          low_ok_q <= 1'b0;
        end
        if (hold_q[c] && sign_of(high_parts_q[c])) begin
          high_ok_q <= 1'b0;
        end
      end
      horizon_ok_q    <= !sign_of(horizon_parts_q);
      map_hit_q       <= map_valid_q && !map_behind_q && !map_short_q && (map_marked != 64'd0);
      map_wait_q      <= map_valid_q && map_short_q;
      map_mark_last_q <= map_mark_last;
    end
  end

  assign commit_point   = commit_slot;
  assign floor_point    = floor_slot;
  // The commit of a copy reaches the relocation unit from registers, so the
  // commit decision stays inside this unit.
  assign copy_committed = commit_now && job_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_ready <= 1'b0;
    end else begin
      copy_ready <= copy_committed;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_committed) begin
      copy_new_start <= candidate;
    end
  end
  assign ev_passover    = passed_over;

  // ==========================================================================
  // Run emitter
  // ==========================================================================
  // Runs leave highest channel first, so every run reaches its slice the
  // same number of cycles after the commit.
  logic [21:0]        run_base;
  logic [2:0]         run_channel;
  logic [7:0]         run_bursts;
  logic               run_reloc;
  logic [2:0]         run_pick;

  always_comb begin
    run_pick = 3'd0;
    for (int c = 0; c < 8; c++) begin
      if (run_mask[c]) begin
        run_pick = 3'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_mask     <= 8'd0;
      dw_run_valid <= 1'b0;
    end else begin
      dw_run_valid <= (run_mask != 8'd0);
      if (commit_now) begin
        run_mask <= hold_q;
      end else if (run_mask != 8'd0) begin
        run_mask[run_pick] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] position;
    position = run_pick - run_channel;
    if (commit_now) begin
      run_base    <= candidate;
      run_channel <= job_channel;
      run_bursts  <= job_bursts;
      run_reloc   <= job_copy;
    end
    dw_run_channel <= run_pick;
    dw_run_slot    <= 19'(((run_base + 22'(position)) & region_mask) >> 3);
    dw_run_count   <= 5'(run_bursts[7:3]) + 5'(position < run_bursts[2:0]);
    dw_run_reloc   <= run_reloc;
  end

  // ==========================================================================
  // Commits waiting for completion
  // ==========================================================================
  logic               pending_waiting;
  logic [47:0]        pending_head;
  logic [$clog2(PENDING_DEPTH+1)-1:0] pending_count;
  logic               pending_pop;
  logic [21:0]        head_end;
  logic               head_copy;
  logic [12:0]        head_field;
  logic [7:0]         head_bursts;
  logic [2:0]         head_start;
  logic               check_valid;
  logic               check_pass;
  logic [3:0]         reserved;
  logic               complete;

  // The entry is written a cycle after the commit, from its own register,
  // to keep the queue's fan-out off the commit path.
  logic               pending_push;
  logic [47:0]        pending_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_push <= 1'b0;
    end else begin
      pending_push <= commit_now;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_now) begin
      pending_entry <= {candidate_end, job_copy, job_length, job_id};
    end
  end

  // The head of the queue is held in a register of its own, so the
  // completion check starts from a register and not from the queue's
  // read multiplexer.
  logic               stored_waiting;
  logic [47:0]        stored_head;
  logic [$clog2(PENDING_DEPTH+1)-1:0] stored_count;
  logic               stored_pop;
  logic               head_clk;

  dmc_fifo #(
    .WIDTH (48),
    .DEPTH (PENDING_DEPTH)
  ) u_pending_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (pending_push),
    .push_data (pending_entry),
    .pop       (stored_pop),
    .not_empty (stored_waiting),
    .head_data (stored_head),
    .count     (stored_count)
  );

  assign stored_pop = stored_waiting && (!pending_waiting || pending_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_waiting <= 1'b0;
    end else if (!pending_waiting || pending_pop) begin
      pending_waiting <= stored_waiting;
    end
  end

  dmc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (stored_pop),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    pending_head <= stored_head;
  end

  assign pending_count = stored_count + $bits(pending_count)'(pending_waiting);

  // Registered: commits are four cycles apart, so the count that the test
  // sees already holds the previous commit's entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_full <= 1'b0;
    end else begin
      pending_full <= (pending_count >= $bits(pending_count)'(PENDING_DEPTH - 1));
    end
  end

  assign head_end     = pending_head[47:26];
  assign head_copy    = pending_head[25];
  assign head_field   = pending_head[24:12];
  assign head_bursts  = head_copy ? head_field[7:0] + 8'd1 : 8'(head_field[12:6]) + 8'd1;
  assign head_start   = head_end[2:0] - head_bursts[2:0];

  // A frame is complete when every channel holding a burst of it has
  // decided every slot before its end. The check takes two stages, one for
  // the head of the queue and one for the slot compares.
  logic               head_valid;
  logic [21:0]        head_end_q;
  logic [7:0]         head_hold;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      head_hold[c] <= (head_bursts >= 8'd8) || ((3'(c) - head_start) < head_bursts[2:0]);
    end
    head_end_q <= head_end;
  end

  always_ff @(posedge clk) begin
    logic pass;
    pass = 1'b1;
    for (int c = 0; c < 8; c++) begin
      if (head_hold[c] && (((next_global[c] - head_end_q) & region_top) != 22'd0)) begin
        pass = 1'b0;
      end
    end
    check_pass <= pass;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      head_valid  <= pending_waiting && !pending_pop;
      check_valid <= head_valid && !pending_pop;
    end
  end

  assign complete    = check_valid && check_pass
                    && (head_copy || (!upd_valid && (reserved < 4'(RESERVE_LIMIT))));
  assign pending_pop = complete;

  // ==========================================================================
  // Descriptor commit and OK completion
  // ==========================================================================
  // The OK completion waits for the descriptor write, so a read that follows
  // it finds the frame. The two descriptor SRAMs finish their writes in
  // their own order, so the queue keeps the commit order and counts the
  // finished writes of each SRAM: results of one SRAM come in its own order.
  logic               cpl_queued;
  logic               cpl_waiting;
  logic [3:0]         done_even;
  logic [3:0]         done_odd;
  logic               done_even_push;
  logic               done_odd_push;
  logic               head_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid     <= 1'b0;
      copy_complete <= 1'b0;
    end else begin
      copy_complete <= complete && head_copy;
      if (complete && !head_copy) begin
        upd_valid <= 1'b1;
      end else if (upd_ready) begin
        upd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete && !head_copy) begin
      upd_id     <= pending_head[11:0];
      upd_start  <= (head_end - 22'(head_bursts)) & region_mask;
      upd_length <= head_field;
    end
  end

  assign upd_op = OP_COMMIT;

  dmc_fifo #(
    .WIDTH (12),
    .DEPTH (RESERVE_LIMIT)
  ) u_cpl_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (complete && !head_copy),
    .push_data (pending_head[11:0]),
    .pop       (cpl_valid),
    .not_empty (cpl_queued),
    .head_data (cpl_id),
    /* verilator lint_off PINCONNECTEMPTY */
    .count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign done_even_push = upd_done_valid && (upd_done_source == SOURCE_DIST) && !upd_done_id[0];
  assign done_odd_push  = upd_done_valid && (upd_done_source == SOURCE_DIST) && upd_done_id[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_even <= 4'd0;
      done_odd  <= 4'd0;
    end else begin
      done_even <= done_even + 4'(done_even_push) - 4'(cpl_valid && !cpl_id[0]);
      done_odd  <= done_odd + 4'(done_odd_push) - 4'(cpl_valid && cpl_id[0]);
    end
  end

  assign head_written = cpl_id[0] ? (done_odd != 4'd0) : (done_even != 4'd0);
  assign cpl_waiting  = cpl_queued && head_written;

  assign cpl_valid = cpl_waiting && cpl_ready;
  assign ev_stored = cpl_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved + 4'(complete && !head_copy) - 4'(cpl_valid);
    end
  end

  // ==========================================================================
  // Live bursts and idle state
  // ==========================================================================
  // The change of each cycle is registered first, so the count takes one
  // adder a cycle. job_bursts still holds the committed frame in the cycle
  // after its commit.
  logic [8:0]         live_change;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_change <= 9'd0;
      live_bursts <= 23'd0;
      admit       <= 1'b0;
      wr_idle     <= 1'b1;
    end else begin
      live_change <= (commit_new_q ? 9'(job_bursts) : 9'd0) - (freed_valid ? 9'(freed_bursts) : 9'd0);
      live_bursts <= live_bursts + {{14{live_change[8]}}, live_change};
      admit       <= (({1'b0, live_bursts} + 24'd128) <= {1'b0, cfg_live_limit});
      wr_idle     <= (frames_open == 4'd0)
                  && !wb_valid
                  && !delay_valid
                  && !dw_valid
                  && (state == PICK)
                  && (run_mask == 8'd0)
                  && !pending_push
                  && !pending_waiting
                  && (reserved == 4'd0);
    end
  end

endmodule
