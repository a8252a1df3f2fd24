// ============================================================================
// dmc_desc_table.sv : descriptor SRAMs, access plan and update queues
// ============================================================================
module dmc_desc_table (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // lookup from the read unit
  input  logic               look_valid,            // lookup request
  output logic               look_ready,            // lookup cycle now
  input  logic [11:0]        look_id,               // frame ID
  output logic [35:0]        look_desc,             // start, length and valid, two cycles after the transfer
  output logic               look_generation,       // generation bit, with look_desc

  // updates: source 0 distributor, 1 relocation unit, 2 read unit
  // ops: 0 COMMIT, 1 RELEASE, 2 SET_MOVING, 3 SWITCH
  input  logic [2:0]         upd_valid,             // update request
  output logic [2:0]         upd_ready,             // update taken
  input  logic [2:0][2:0]    upd_op,                // update op
  input  logic [2:0][11:0]   upd_id,                // frame ID
  input  logic [2:0][21:0]   upd_start,             // start to match, new start for COMMIT
  input  logic [2:0][21:0]   upd_new_start,         // new start for SWITCH, generation in bit 0 for RELEASE
  input  logic [2:0][12:0]   upd_length,            // length less one for COMMIT
  output logic [1:0]         upd_full,              // update queue full per SRAM

  // update results
  output logic               upd_done_valid,        // result pulse
  output logic               upd_done_ok,           // condition met, written
  output logic [1:0]         upd_done_source,       // requester
  output logic [11:0]        upd_done_id,           // frame ID
  output logic               freed_valid,           // stored frame freed
  output logic [7:0]         freed_bursts,          // its bursts

  // scan stream
  output logic               scan_valid,            // scanned descriptor
  output logic [11:0]        scan_id,               // its frame ID
  output logic [38:0]        scan_desc,             // its descriptor

  // state and events
  output logic               clearing,              // table clear running
  output logic               ev_relocation          // switch written
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [2:0] OP_COMMIT     = 3'd0;
  localparam logic [2:0] OP_RELEASE    = 3'd1;
  localparam logic [2:0] OP_SET_MOVING = 3'd2;
  localparam logic [2:0] OP_SWITCH     = 3'd3;

  localparam int SOURCES = 3;
  localparam int DEPTH   = 8;

  // queue entry: COMMIT keeps its length in the low bits of argument,
  // SWITCH its new start
  typedef struct packed {
    logic [1:0]  source;
    logic [2:0]  op;
    logic [11:0] id;
    logic [21:0] start;
    logic [21:0] argument;
  } entry_t;

  // ==========================================================================
  // Table clear and access plan phase
  // ==========================================================================
  logic [10:0] clear_address;
  logic [2:0]  phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
      phase         <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 11'd1;
      if (clear_address == 11'd2047) begin
        clearing <= 1'b0;
      end
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // lookups in phases 0, 2, 4 and 6
  assign look_ready = !clearing && !phase[0];

  logic look_take;

  assign look_take = look_valid && look_ready;

  // ==========================================================================
  // Update input registers, one per requester
  // ==========================================================================
  logic   [SOURCES-1:0] input_valid;
  entry_t [SOURCES-1:0] input_entry;
  logic   [SOURCES-1:0] input_pop;

  for (genvar s = 0; s < SOURCES; s++) begin : g_input
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        input_valid[s] <= 1'b0;
      end else if (upd_valid[s] && upd_ready[s]) begin
        input_valid[s] <= 1'b1;
      end else if (input_pop[s]) begin
        input_valid[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (upd_valid[s] && upd_ready[s]) begin
        input_entry[s].source <= 2'(s);
        input_entry[s].op     <= upd_op[s];
        input_entry[s].id     <= upd_id[s];
        input_entry[s].start  <= upd_start[s];
        if (upd_op[s] == OP_COMMIT) begin
          input_entry[s].argument <= {9'd0, upd_length[s]};
        end else begin
          input_entry[s].argument <= upd_new_start[s];
        end
      end
    end

    assign upd_ready[s] = !input_valid[s] && !clearing;
  end

  // ==========================================================================
  // Update queues, one per SRAM
  // ==========================================================================
  logic   [1:0]              queue_push;
  logic   [1:0]              queue_pop;
  logic   [1:0][3:0]         queue_count;
  logic   [1:0][2:0]         queue_write_pointer;
  logic   [1:0][2:0]         queue_read_pointer;
  entry_t [1:0][DEPTH-1:0]   queue_entry;
  entry_t [1:0]              queue_head;
  entry_t [1:0]              queue_new;
  logic   [1:0][1:0]         queue_turn;
  logic   [1:0][1:0]         queue_choice;
  logic   [1:0][SOURCES-1:0] queue_pop_source;

  for (genvar m = 0; m < 2; m++) begin : g_queue
    logic [SOURCES-1:0] wants;

    for (genvar s = 0; s < SOURCES; s++) begin : g_wants
      assign wants[s] = input_valid[s] && (input_entry[s].id[0] == 1'(m));
    end

    // round robin among the requesters, starting at queue_turn
    always_comb begin
      case (queue_turn[m])
        2'd1: begin
          queue_choice[m] = wants[1] ? 2'd1 : (wants[2] ? 2'd2 : 2'd0);
        end
        2'd2: begin
          queue_choice[m] = wants[2] ? 2'd2 : (wants[0] ? 2'd0 : 2'd1);
        end
        default: begin
          queue_choice[m] = wants[0] ? 2'd0 : (wants[1] ? 2'd1 : 2'd2);
        end
      endcase
    end

    always_comb begin
      case (queue_choice[m])
        2'd1: begin
          queue_new[m] = input_entry[1];
        end
        2'd2: begin
          queue_new[m] = input_entry[2];
        end
        default: begin
          queue_new[m] = input_entry[0];
        end
      endcase
    end

    assign queue_push[m] = (|wants) && (queue_count[m] != 4'(DEPTH));

    for (genvar s = 0; s < SOURCES; s++) begin : g_pop
      assign queue_pop_source[m][s] = queue_push[m] && (queue_choice[m] == 2'(s));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[m]         <= '0;
        queue_write_pointer[m] <= '0;
        queue_read_pointer[m]  <= '0;
        queue_turn[m]          <= '0;
      end else begin
        if (queue_push[m]) begin
          queue_write_pointer[m] <= queue_write_pointer[m] + 3'd1;
          queue_turn[m]          <= (queue_choice[m] == 2'd2) ? 2'd0 : queue_choice[m] + 2'd1;
        end
        if (queue_pop[m]) begin
          queue_read_pointer[m] <= queue_read_pointer[m] + 3'd1;
        end
        if (queue_push[m] && !queue_pop[m]) begin
          queue_count[m] <= queue_count[m] + 4'd1;
        end else if (!queue_push[m] && queue_pop[m]) begin
          queue_count[m] <= queue_count[m] - 4'd1;
        end
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic   entry_clk;
      entry_t entry;

      dmc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (queue_push[m] && (queue_write_pointer[m] == 3'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= queue_new[m];
      end

      assign queue_entry[m][e] = entry;
    end

    assign queue_head[m] = queue_entry[m][queue_read_pointer[m]];
    assign queue_pop[m]  = !clearing && (phase == 3'd3) && (queue_count[m] != 4'd0);
    assign upd_full[m]   = queue_count[m] == 4'(DEPTH);
  end

  assign input_pop = queue_pop_source[0] | queue_pop_source[1];

  // ==========================================================================
  // SRAM access plan
  // ==========================================================================
  logic [1:0]        sram_enable;
  logic [1:0]        sram_write;
  logic [1:0][10:0]  sram_address;
  logic [1:0][38:0]  sram_write_data;
  logic [1:0][38:0]  sram_read_data;

  logic [10:0]       scan_address;
  logic [1:0]        active_valid;
  entry_t [1:0]      active_entry;
  logic [1:0]        write_valid;
  logic [1:0][38:0]  write_data;

  for (genvar m = 0; m < 2; m++) begin : g_sram
    always_comb begin
      sram_enable[m]     = 1'b0;
      sram_write[m]      = 1'b0;
      sram_address[m]    = scan_address;
      sram_write_data[m] = write_data[m];
      if (clearing) begin
        sram_enable[m]     = 1'b1;
        sram_write[m]      = 1'b1;
        sram_address[m]    = clear_address;
        sram_write_data[m] = '0;
      end else if (!phase[0]) begin
        sram_enable[m]  = look_take && (look_id[0] == 1'(m));
        sram_address[m] = look_id[11:1];
      end else if (phase[1:0] == 2'd1) begin
        sram_enable[m]  = 1'b1;
      end else if (phase == 3'd3) begin
        sram_enable[m]  = queue_pop[m];
        sram_address[m] = queue_head[m].id[11:1];
      end else begin
        sram_enable[m]  = write_valid[m];
        sram_write[m]   = 1'b1;
        sram_address[m] = active_entry[m].id[11:1];
      end
    end

    dmc_sram_2048x39 u_sram (
      .clk        (clk),
      .enable     (sram_enable[m]),
      .write      (sram_write[m]),
      .address    (sram_address[m]),
      .write_data (sram_write_data[m]),
      .read_data  (sram_read_data[m])
    );
  end

  // ==========================================================================
  // Lookup return
  // ==========================================================================
  logic look_pending;
  logic look_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_pending <= 1'b0;
    end else begin
      look_pending <= look_take;
    end
  end

  always_ff @(posedge clk) begin
    if (look_take) begin
      look_select <= look_id[0];
    end
  end

  always_ff @(posedge clk) begin
    if (look_pending) begin
      look_desc       <= sram_read_data[look_select][35:0];
      look_generation <= sram_read_data[look_select][37];
    end
  end

  // ==========================================================================
  // Scan stream
  // ==========================================================================
  // Both SRAMs are read in phases 1 and 5. The SRAM 0 word leaves in the
  // next cycle but one and the SRAM 1 word a cycle later, so IDs stay in order.
  logic        scan_capture;
  logic [10:0] scan_read_address;
  logic [38:0] scan_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_address <= '0;
      scan_capture <= 1'b0;
      scan_valid   <= 1'b0;
    end else begin
      scan_capture <= !clearing && (phase[1:0] == 2'd1);
      if (!clearing && (phase[1:0] == 2'd1)) begin
        scan_address <= scan_address + 11'd1;
      end
      scan_valid <= scan_capture || (scan_valid && !scan_id[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!clearing && (phase[1:0] == 2'd1)) begin
      scan_read_address <= scan_address;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_capture) begin
      scan_desc   <= sram_read_data[0];
      scan_second <= sram_read_data[1];
      scan_id     <= {scan_read_address, 1'b0};
    end else if (scan_valid && !scan_id[0]) begin
      scan_desc   <= scan_second;
      scan_id     <= {scan_read_address, 1'b1};
    end
  end

  // ==========================================================================
  // Read-modify-write
  // ==========================================================================
  // The head is read in phase 3, its word registered in phase 4, the
  // condition evaluated in phase 5 and the word written in phase 7.
  logic [1:0]        rmw_capture;
  logic [1:0][38:0]  rmw_desc;
  logic [1:0]        result_ok;
  logic [1:0]        result_freed;
  logic [1:0]        result_switch;
  logic [1:0][7:0]   result_bursts;

  for (genvar m = 0; m < 2; m++) begin : g_rmw
    logic [21:0] old_start;
    logic [6:0]  old_bursts_m1;
    logic        old_valid;
    logic        old_moving;
    logic        old_generation;
    logic        old_copy;
    logic        start_match;
    logic        copy_match;
    logic        condition;
    logic        frees;
    logic [38:0] new_desc;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_valid[m] <= 1'b0;
        rmw_capture[m]  <= 1'b0;
      end else begin
        rmw_capture[m] <= queue_pop[m];
        if (queue_pop[m]) begin
          active_valid[m] <= 1'b1;
        end else if (phase == 3'd7) begin
          active_valid[m] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (queue_pop[m]) begin
        active_entry[m] <= queue_head[m];
      end
    end

    always_ff @(posedge clk) begin
      if (rmw_capture[m]) begin
        rmw_desc[m] <= sram_read_data[m];
      end
    end

    assign old_start     = rmw_desc[m][21:0];
    assign old_bursts_m1 = rmw_desc[m][34:28];
    assign old_valid     = rmw_desc[m][35];
    assign old_moving    = rmw_desc[m][36];
    assign old_generation = rmw_desc[m][37];
    assign old_copy      = rmw_desc[m][38];
    assign start_match   = old_start == active_entry[m].start;
    // A release also clears the copy that a switch put in place of the frame
    // that its lookup read: that copy keeps the generation of the frame.
    assign copy_match    = old_copy && (old_generation == active_entry[m].argument[0]);

    always_comb begin
      condition = 1'b1;
      frees     = 1'b0;
      new_desc  = rmw_desc[m];
      case (active_entry[m].op)
        OP_COMMIT: begin
          frees    = old_valid;
          new_desc = {1'b0, !old_generation, 1'b0, 1'b1, active_entry[m].argument[12:0],
                      active_entry[m].start};
        end
        OP_RELEASE: begin
          condition    = old_valid && (start_match || copy_match);
          frees        = condition;
          new_desc[35] = 1'b0;
          new_desc[36] = 1'b0;
        end
        OP_SET_MOVING: begin
          condition    = old_valid && !old_moving && start_match;
          new_desc[36] = 1'b1;
        end
        default: begin
          condition      = old_valid && old_moving && start_match;
          new_desc[21:0] = active_entry[m].argument;
          new_desc[36]   = 1'b0;
          new_desc[38]   = 1'b1;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid[m] <= 1'b0;
      end else if (active_valid[m] && (phase == 3'd5)) begin
        write_valid[m] <= condition;
      end else if (phase == 3'd7) begin
        write_valid[m] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (active_valid[m] && (phase == 3'd5)) begin
        write_data[m]    <= new_desc;
        result_ok[m]     <= condition;
        result_freed[m]  <= frees;
        result_switch[m] <= condition && (active_entry[m].op == OP_SWITCH);
        result_bursts[m] <= {1'b0, old_bursts_m1} + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  // SRAM 0 reports in phase 6 and SRAM 1 in phase 7.
  logic report_select;
  logic report_valid;

  assign report_select = phase[0];
  assign report_valid  = (phase[2:1] == 2'b11) && active_valid[report_select];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_done_valid <= 1'b0;
      freed_valid    <= 1'b0;
      ev_relocation  <= 1'b0;
    end else begin
      upd_done_valid <= report_valid;
      freed_valid    <= report_valid && result_freed[report_select];
      ev_relocation  <= report_valid && result_switch[report_select];
    end
  end

  always_ff @(posedge clk) begin
    if (report_valid) begin
      upd_done_ok     <= result_ok[report_select];
      upd_done_source <= active_entry[report_select].source;
      upd_done_id     <= active_entry[report_select].id;
      freed_bursts    <= result_bursts[report_select];
    end
  end

endmodule
