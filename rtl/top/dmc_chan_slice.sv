// ============================================================================
// dmc_chan_slice.sv : channel FIFOs, burst supply and read assembly
// ============================================================================
module dmc_chan_slice #(
  parameter bit SOUTH_STAGE = 1'b1,           // register the write chain here
  parameter bit NORTH_STAGE = 1'b1            // register the read chain here
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [2:0]    cfg_channel,          // channel number, static

  // south write chain from the north
  input  logic          dw_in_valid,          // burst valid
  input  logic [2:0]    dw_in_channel,        // write FIFO of the burst
  input  logic [511:0]  dw_in_data,           // burst data
  input  logic          dw_in_mark,           // frame mark
  input  logic          dw_in_rewind,         // drop back to the mark
  input  logic          dw_in_run_valid,      // run valid
  input  logic [2:0]    dw_in_run_channel,    // partition of the run
  input  logic [18:0]   dw_in_run_slot,       // first channel slot
  input  logic [4:0]    dw_in_run_count,      // bursts in the run
  input  logic          dw_in_run_reloc,      // run in the relocation FIFO

  // south write chain to the next slice
  output logic          dw_out_valid,
  output logic [2:0]    dw_out_channel,
  output logic [511:0]  dw_out_data,
  output logic          dw_out_mark,
  output logic          dw_out_rewind,
  output logic          dw_out_run_valid,
  output logic [2:0]    dw_out_run_channel,
  output logic [18:0]   dw_out_run_slot,
  output logic [4:0]    dw_out_run_count,
  output logic          dw_out_run_reloc,

  // write FIFO state
  output logic          fifo_pop,             // one burst left the write FIFO

  // partition write bursts
  output logic          wq_run_valid,         // run pulse
  output logic [18:0]   wq_run_slot,          // first channel slot
  output logic [4:0]    wq_run_count,         // bursts in the run
  output logic          wq_run_reloc,         // run in the relocation FIFO
  input  logic          wq_pull,              // burst request
  input  logic          wq_pull_reloc,        // request for the relocation FIFO
  output logic          wq_data_valid,        // beat of a pulled burst
  output logic [127:0]  wq_data,              // beat data
  output logic          wq_data_poison,       // burst poisoned

  // relocation return
  input  logic          rr_reloc_valid,       // beat valid, never held
  input  logic [127:0]  rr_reloc_data,        // beat data
  input  logic          rr_reloc_last,        // beat 3
  input  logic          rr_reloc_poison,      // burst poisoned
  output logic          reloc_arrived,        // one burst stored
  output logic          lk_credit,            // one burst freed

  // fabric read return
  input  logic          rr_valid,             // beat valid
  output logic          rr_ready,             // beat accepted
  input  logic [127:0]  rr_data,              // beat data
  input  logic          rr_last,              // beat 3
  input  logic          rr_poison,            // burst poisoned

  // north read chain from the south
  input  logic          rb_in_valid,          // burst valid
  input  logic [2:0]    rb_in_channel,        // channel of the burst
  input  logic [511:0]  rb_in_data,           // burst data
  input  logic          rb_in_poison,         // burst poisoned

  // north read chain to the next slice
  output logic          rb_out_valid,
  output logic [2:0]    rb_out_channel,
  output logic [511:0]  rb_out_data,
  output logic          rb_out_poison,
  input  logic          rb_credit             // one burst taken by the read unit
);

  // ==========================================================================
  // South write chain stage
  // ==========================================================================
  // Every second slice registers the chain, which keeps each wire between
  // registers within two partitions.
  if (SOUTH_STAGE) begin : g_south_stage
    logic chain_clk;

    dmc_clock_gate u_chain_gate (
      .clk         (clk),
      .enable      (dw_in_valid),
      .test_enable (scan_en),
      .gated_clk   (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      dw_out_data <= dw_in_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dw_out_valid     <= 1'b0;
        dw_out_mark      <= 1'b0;
        dw_out_rewind    <= 1'b0;
        dw_out_run_valid <= 1'b0;
      end else begin
        dw_out_valid     <= dw_in_valid;
        dw_out_mark      <= dw_in_mark;
        dw_out_rewind    <= dw_in_rewind;
        dw_out_run_valid <= dw_in_run_valid;
      end
    end

    always_ff @(posedge clk) begin
      dw_out_channel     <= dw_in_channel;
      dw_out_run_channel <= dw_in_run_channel;
      dw_out_run_slot    <= dw_in_run_slot;
      dw_out_run_count   <= dw_in_run_count;
      dw_out_run_reloc   <= dw_in_run_reloc;
    end
  end else begin : g_south_wire
    assign dw_out_valid       = dw_in_valid;
    assign dw_out_channel     = dw_in_channel;
    assign dw_out_data        = dw_in_data;
    assign dw_out_mark        = dw_in_mark;
    assign dw_out_rewind      = dw_in_rewind;
    assign dw_out_run_valid   = dw_in_run_valid;
    assign dw_out_run_channel = dw_in_run_channel;
    assign dw_out_run_slot    = dw_in_run_slot;
    assign dw_out_run_count   = dw_in_run_count;
    assign dw_out_run_reloc   = dw_in_run_reloc;
  end

  // ==========================================================================
  // Runs of this channel
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_run_valid <= 1'b0;
    end else begin
      wq_run_valid <= dw_in_run_valid && (dw_in_run_channel == cfg_channel);
    end
  end

  always_ff @(posedge clk) begin
    wq_run_slot  <= dw_in_run_slot;
    wq_run_count <= dw_in_run_count;
    wq_run_reloc <= dw_in_run_reloc;
  end

  // ==========================================================================
  // Write FIFO pointers, mark and rewind
  // ==========================================================================
  // A rewind, a mark and a burst can arrive in one cycle. They apply in
  // that order: the rewind ends the previous frame, the mark opens the next.
  logic [5:0]    write_ptr;
  logic [5:0]    mark_ptr;
  logic [5:0]    read_ptr;
  logic [5:0]    rewound_ptr;
  logic          burst_here;

  assign rewound_ptr = dw_in_rewind ? mark_ptr : write_ptr;
  assign burst_here  = dw_in_valid && (dw_in_channel == cfg_channel);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 6'd0;
      mark_ptr  <= 6'd0;
    end else begin
      write_ptr <= rewound_ptr + 6'(burst_here);
      if (dw_in_mark) begin
        mark_ptr <= rewound_ptr;
      end
    end
  end

  // ==========================================================================
  // Write FIFO assembly register
  // ==========================================================================
  // A burst is written as four 128-bit rows, row 0 straight from the chain
  // in the cycle it arrives and rows 1 to 3 from this register in the three
  // cycles after. The distributor spaces bursts of one channel by at least
  // four cycles, so the write port is free again when the next one comes.
  logic [383:0]  assembly_data;
  logic [4:0]    assembly_slot;
  logic [1:0]    assembly_row;
  logic          assembly_busy;
  logic          assembly_clk;

  dmc_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (burst_here),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly_data <= dw_in_data[511:128];
    assembly_slot <= rewound_ptr[4:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_busy <= 1'b0;
      assembly_row  <= 2'd0;
    end else if (burst_here) begin
      assembly_busy <= 1'b1;
      assembly_row  <= 2'd1;
    end else if (assembly_busy) begin
      assembly_busy <= (assembly_row != 2'd3);
      assembly_row  <= assembly_row + 2'd1;
    end
  end

  // ==========================================================================
  // Pulls
  // ==========================================================================
  logic [3:0]    reloc_read_ptr;
  logic [3:0]    reloc_write_ptr;
  logic [15:0]   reloc_poison;
  logic          read_busy;
  logic          read_reloc;
  logic          read_poison;
  logic [4:0]    read_burst;
  logic [1:0]    read_row;
  logic          read_busy_q;
  logic          read_reloc_q;
  logic          read_poison_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr       <= 6'd0;
      reloc_read_ptr <= 4'd0;
      read_busy      <= 1'b0;
      read_row       <= 2'd0;
      read_busy_q    <= 1'b0;
      fifo_pop       <= 1'b0;
      lk_credit      <= 1'b0;
    end else begin
      if (wq_pull) begin
        read_busy <= 1'b1;
        read_row  <= 2'd0;
      end else if (read_busy) begin
        read_busy <= (read_row != 2'd3);
        read_row  <= read_row + 2'd1;
      end
      if (wq_pull && !wq_pull_reloc) begin
        read_ptr <= read_ptr + 6'd1;
      end
      if (wq_pull && wq_pull_reloc) begin
        reloc_read_ptr <= reloc_read_ptr + 4'd1;
      end
      read_busy_q <= read_busy;
      fifo_pop    <= wq_pull && !wq_pull_reloc;
      lk_credit   <= wq_pull && wq_pull_reloc;
    end
  end

  always_ff @(posedge clk) begin
    if (wq_pull) begin
      read_reloc  <= wq_pull_reloc;
      read_burst  <= wq_pull_reloc ? {1'b0, reloc_read_ptr} : read_ptr[4:0];
      read_poison <= wq_pull_reloc && reloc_poison[reloc_read_ptr];
    end
    read_reloc_q  <= read_reloc;
    read_poison_q <= read_poison;
  end

  // ==========================================================================
  // Write FIFO memories
  // ==========================================================================
  logic [127:0]  fifo_row;
  logic [127:0]  fifo_read_data;
  logic [6:0]    fifo_write_address;
  logic [6:0]    fifo_read_address;
  logic          fifo_read_enable;

  logic          fifo_write_enable;

  always_comb begin
    case (assembly_row)
      2'd1: begin
        fifo_row = assembly_data[127:0];
      end
      2'd2: begin
        fifo_row = assembly_data[255:128];
      end
      default: begin
        fifo_row = assembly_data[383:256];
      end
    endcase
    if (burst_here) begin
      fifo_row = dw_in_data[127:0];
    end
  end

  assign fifo_write_enable  = burst_here || assembly_busy;
  assign fifo_write_address = burst_here ? {rewound_ptr[4:0], 2'd0} : {assembly_slot, assembly_row};
  assign fifo_read_address  = {read_burst, read_row};
  assign fifo_read_enable   = read_busy && !read_reloc;

  dmc_sram_128x64 u_fifo_low (
    .clk           (clk),
    .read_enable   (fifo_read_enable),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data[63:0]),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_row[63:0])
  );

  dmc_sram_128x64 u_fifo_high (
    .clk           (clk),
    .read_enable   (fifo_read_enable),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data[127:64]),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_row[127:64])
  );

  // ==========================================================================
  // Relocation FIFO
  // ==========================================================================
  // Relocation beats are written straight from the partition's output
  // registers, because the port is never held and the memories stand
  // beside the partition.
  logic [1:0]    reloc_beat;
  logic          reloc_poison_sum;
  logic [127:0]  reloc_read_data;
  logic [5:0]    reloc_write_address;
  logic [5:0]    reloc_read_address;
  logic          reloc_read_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reloc_beat       <= 2'd0;
      reloc_write_ptr  <= 4'd0;
      reloc_poison_sum <= 1'b0;
      reloc_arrived    <= 1'b0;
    end else begin
      reloc_arrived <= rr_reloc_valid && rr_reloc_last;
      if (rr_reloc_valid) begin
        reloc_beat       <= rr_reloc_last ? 2'd0 : reloc_beat + 2'd1;
        reloc_poison_sum <= !rr_reloc_last && (reloc_poison_sum || rr_reloc_poison);
        if (rr_reloc_last) begin
          reloc_write_ptr <= reloc_write_ptr + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rr_reloc_valid && rr_reloc_last) begin
      reloc_poison[reloc_write_ptr] <= reloc_poison_sum || rr_reloc_poison;
    end
  end

  assign reloc_write_address = {reloc_write_ptr, reloc_beat};
  assign reloc_read_address  = {read_burst[3:0], read_row};
  assign reloc_read_enable   = read_busy && read_reloc;

  dmc_sram_64x64 u_reloc_low (
    .clk           (clk),
    .read_enable   (reloc_read_enable),
    .read_address  (reloc_read_address),
    .read_data     (reloc_read_data[63:0]),
    .write_enable  (rr_reloc_valid),
    .write_address (reloc_write_address),
    .write_data    (rr_reloc_data[63:0])
  );

  dmc_sram_64x64 u_reloc_high (
    .clk           (clk),
    .read_enable   (reloc_read_enable),
    .read_address  (reloc_read_address),
    .read_data     (reloc_read_data[127:64]),
    .write_enable  (rr_reloc_valid),
    .write_address (reloc_write_address),
    .write_data    (rr_reloc_data[127:64])
  );

  // ==========================================================================
  // Pulled beats
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_data_valid <= 1'b0;
    end else begin
      wq_data_valid <= read_busy_q;
    end
  end

  // qualified by wq_data_valid
  always_ff @(posedge clk) begin
    wq_data        <= read_reloc_q ? reloc_read_data : fifo_read_data;
    wq_data_poison <= read_poison_q;
  end

  // ==========================================================================
  // Read assembly
  // ==========================================================================
  // Beats from the partition go straight into the assembly register beside
  // it. rr_ready falls after a burst's last beat is taken and rises after
  // the burst has left on the chain.
  logic          port_take;
  logic [1:0]    gather_beat;
  logic          gather_full;
  logic          gather_full_next;
  logic          gather_poison;
  logic [511:0]  gather_data;
  logic          credit;
  logic          insert;

  assign port_take        = rr_valid && rr_ready;
  assign insert           = gather_full && !rb_in_valid && credit;
  assign gather_full_next = (gather_full && !insert) || (port_take && rr_last);

  for (genvar n = 0; n < 4; n++) begin : g_gather
    logic          segment_clk;
    logic [127:0]  segment;

    dmc_clock_gate u_segment_gate (
      .clk         (clk),
      .enable      (port_take && (gather_beat == 2'(n))),
      .test_enable (scan_en),
      .gated_clk   (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      segment <= rr_data;
    end

    assign gather_data[128*n +: 128] = segment;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_beat   <= 2'd0;
      gather_full   <= 1'b0;
      gather_poison <= 1'b0;
      rr_ready      <= 1'b0;
    end else begin
      gather_full <= gather_full_next;
      rr_ready    <= !gather_full_next;
      if (port_take) begin
        gather_beat   <= rr_last ? 2'd0 : gather_beat + 2'd1;
        gather_poison <= ((gather_beat != 2'd0) && gather_poison) || rr_poison;
      end
    end
  end

  // ==========================================================================
  // North read chain stage
  // ==========================================================================
  // The chain from the south has priority. Each slice holds one credit,
  // for the holding entry of its channel in the read unit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b1;
    end else begin
      credit <= (credit && !insert) || rb_credit;
    end
  end

  if (NORTH_STAGE) begin : g_north_stage
    logic read_chain_clk;

    dmc_clock_gate u_read_chain_gate (
      .clk         (clk),
      .enable      (rb_in_valid || insert),
      .test_enable (scan_en),
      .gated_clk   (read_chain_clk)
    );

    always_ff @(posedge read_chain_clk) begin
      rb_out_data    <= rb_in_valid ? rb_in_data : gather_data;
      rb_out_channel <= rb_in_valid ? rb_in_channel : cfg_channel;
      rb_out_poison  <= rb_in_valid ? rb_in_poison : gather_poison;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rb_out_valid <= 1'b0;
      end else begin
        rb_out_valid <= rb_in_valid || insert;
      end
    end
  end else begin : g_north_wire
    assign rb_out_valid   = rb_in_valid || insert;
    assign rb_out_data    = rb_in_valid ? rb_in_data : gather_data;
    assign rb_out_channel = rb_in_valid ? rb_in_channel : cfg_channel;
    assign rb_out_poison  = rb_in_valid ? rb_in_poison : gather_poison;
  end

endmodule
