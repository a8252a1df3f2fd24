// ============================================================================
// dmc_run_ring.sv : committed write slots and burst pulls
// ============================================================================
module dmc_run_ring (
  input  logic        clk,
  input  logic        rst_n,

  // runs from the top
  input  logic        run_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Runs lie within 23 slots of the pointer, so the ring index is enough
  input  logic [18:0] run_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]  run_count,
  input  logic        run_reloc,

  // slot decisions
  input  logic [4:0]  next_index,
  input  logic        slot_decided,
  output logic        slot_committed,

  // pulls
  input  logic        stage_ready,
  output logic        pull,
  output logic        pull_reloc
);

  // --------------------------------------------------------------------------
  // Run input register
  // --------------------------------------------------------------------------
  // The count is taken as a thermometer, which the next cycle turns by the
  // ring index into the run's flags.
  logic        run_valid_q;
  logic [4:0]  run_index_q;
  logic [15:0] run_span_q;
  logic        run_reloc_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid_q <= 1'b0;
    end else begin
      run_valid_q <= run_valid;
    end
  end

  always_ff @(posedge clk) begin
    run_index_q <= run_slot[4:0];
    run_reloc_q <= run_reloc;
    for (int i = 0; i < 16; i++) begin
      run_span_q[i] <= (5'(i) < run_count);
    end
  end

  // --------------------------------------------------------------------------
  // Slot flags
  // --------------------------------------------------------------------------
  // A flag is cleared 24 slots ahead of the decided slot, which is 8 slots
  // behind it: by then the slot has been decided and pulled, and no run can
  // reach that entry yet.
  logic [31:0] committed;
  logic [31:0] reloc;
  logic [31:0] run_mask;
  logic [63:0] run_turned;
  logic [4:0]  clear_index;

  assign run_turned  = {32'd0, 16'd0, run_span_q} << run_index_q;
  assign run_mask    = (run_turned[31:0] | run_turned[63:32]) & {32{run_valid_q}};
  assign clear_index = next_index + 5'd24;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= '0;
      reloc     <= '0;
    end else begin
      for (int e = 0; e < 32; e++) begin
        if (run_mask[e]) begin
          committed[e] <= 1'b1;
          reloc[e]     <= run_reloc_q;
        end else if (slot_decided && (5'(e) == clear_index)) begin
          committed[e] <= 1'b0;
          reloc[e]     <= 1'b0;
        end
      end
    end
  end

  assign slot_committed = committed[next_index];

  // --------------------------------------------------------------------------
  // Pull pointer
  // --------------------------------------------------------------------------
  // lead is the pointer's distance from the next undecided slot. A slot the
  // pointer reaches unflagged is skipped only once decided, because its run
  // may still be on the way. The pointer stops 24 slots ahead, where the ring
  // may still hold flags of old slots.
  logic [4:0] pull_index;
  logic [5:0] lead;
  logic [1:0] pull_spacing;
  logic       pointer_flag;
  logic       pointer_behind;
  logic       pointer_in_range;
  logic       pull_now;
  logic       skip_now;
  logic       advance;

  assign pointer_flag     = committed[pull_index];
  assign pointer_behind   = lead[5];
  assign pointer_in_range = $signed(lead) < 6'sd24;
  assign pull_now         = pointer_flag && pointer_in_range && stage_ready && (pull_spacing == '0);
  assign skip_now         = !pointer_flag && pointer_behind;
  assign advance          = pull_now || skip_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_index   <= '0;
      lead         <= '0;
      pull_spacing <= '0;
      pull         <= 1'b0;
      pull_reloc   <= 1'b0;
    end else begin
      if (advance) begin
        pull_index <= pull_index + 5'd1;
      end
      lead <= lead + 6'(advance) - 6'(slot_decided);
      if (pull_now) begin
        pull_spacing <= 2'd3;
      end else if (pull_spacing != '0) begin
        pull_spacing <= pull_spacing - 2'd1;
      end
      pull       <= pull_now;
      pull_reloc <= pull_now && reloc[pull_index];
    end
  end

endmodule
