// ============================================================================
// dmc_channel.sv : hardened DDR5 subchannel partition
// ============================================================================
module dmc_channel #(
  // Write staging entries, 1 to 3: one gives the cell count nearest the
  // partition's estimate and keeps every bench figure
  parameter int STAGE_DEPTH = 1
) (
  // clock, reset and scan
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  // chains are stitched in the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]    scan_out,

  // configuration
  input  logic [2:0]    cfg_channel,
  input  logic [15:0]   cfg_row_base,
  input  logic [3:0]    cfg_row_bits,
  input  logic [2:0]    cfg_col_bits,

  // status
  output logic          st_ready,
  output logic [18:0]   st_next_slot,
  output logic          st_ecc_corrected,
  output logic          st_ecc_uncorr,

  // write bursts
  input  logic          wq_run_valid,
  input  logic [18:0]   wq_run_slot,
  input  logic [4:0]    wq_run_count,
  input  logic          wq_run_reloc,
  output logic          wq_pull,
  output logic          wq_pull_reloc,
  input  logic          wq_data_valid,
  input  logic [127:0]  wq_data,
  input  logic          wq_data_poison,

  // read jobs
  input  logic          rq_valid,
  output logic          rq_ready,
  input  logic [18:0]   rq_slot,
  input  logic [4:0]    rq_count,
  input  logic [3:0]    rq_tag,
  output logic          rq_done_valid,
  output logic [3:0]    rq_done_tag,

  // relocation jobs
  input  logic          lk_valid,
  output logic          lk_ready,
  input  logic [21:0]   lk_start,
  input  logic [7:0]    lk_bursts,
  input  logic          lk_credit,

  // read return
  input  logic          rr_send_valid,
  input  logic [3:0]    rr_send_tag,
  output logic          rr_valid,
  input  logic          rr_ready,
  output logic [127:0]  rr_data,
  output logic          rr_last,
  output logic          rr_poison,
  output logic          rr_reloc_valid,
  output logic [127:0]  rr_reloc_data,
  output logic          rr_reloc_last,
  output logic          rr_reloc_poison,

  // DFI
  output logic [13:0]   dfi_address_p0,
  output logic [13:0]   dfi_address_p1,
  output logic          dfi_cs_p0,
  output logic          dfi_cs_p1,
  output logic          dfi_wrdata_en_p0,
  output logic          dfi_wrdata_en_p1,
  output logic [79:0]   dfi_wrdata_p0,
  output logic [79:0]   dfi_wrdata_p1,
  output logic          dfi_rddata_en_p0,
  output logic          dfi_rddata_en_p1,
  input  logic [79:0]   dfi_rddata_w0,
  input  logic [79:0]   dfi_rddata_w1,
  input  logic          dfi_rddata_valid_w0,
  input  logic          dfi_rddata_valid_w1,
  output logic          dfi_init_start,
  input  logic          dfi_init_complete
);

  // --------------------------------------------------------------------------
  // Reset and scan
  // --------------------------------------------------------------------------
  // The reset is registered once here so that its tree inside the partition
  // gets a whole cycle. Shift mode holds the local reset inactive.
  logic reset_q;
  logic local_rst_n;

  always_ff @(posedge core_clk) begin
    reset_q <= rst_n;
  end

  assign local_rst_n = reset_q || test_mode;
  assign scan_out    = '0;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  // The configuration is static while data is stored, so it is sampled here
  // and the address mapping starts from flip-flops instead of the ports.
  logic [2:0]        channel;
  logic [15:0]       row_base;
  logic [3:0]        row_bits;
  logic [2:0]        col_bits;

  always_ff @(posedge core_clk) begin
    channel  <= cfg_channel;
    row_base <= cfg_row_base;
    row_bits <= cfg_row_bits;
    col_bits <= cfg_col_bits;
  end

  // --------------------------------------------------------------------------
  // Internal connections
  // --------------------------------------------------------------------------
  logic [13:0]       command_p0;
  logic [13:0]       command_p1;
  logic              command_cs_p0;
  logic              command_cs_p1;
  logic              wrdata_en;
  logic [79:0]       wrdata_p0;
  logic [79:0]       wrdata_p1;
  logic              rddata_en;
  logic              init_start;
  logic              init_complete;
  logic              read_valid;
  logic [79:0]       read_w0;
  logic [79:0]       read_w1;

  logic              running;
  logic              group_load;
  logic              slot_decided;
  logic              slot_committed;
  logic              write_issue;
  logic [18:0]       next_slot;
  logic [1:0]        write_bank_address;
  logic [15:0]       write_row;
  logic [5:0]        write_column_group;
  logic              stage_ready;

  logic [7:0][18:0]  job_slot;
  logic [7:0]        job_pending;
  logic [7:0]        job_take;
  logic [3:0]        take_tag;
  logic [3:0]        take_burst;
  logic              take_last;
  logic [5:0]        free_entries;
  logic              reloc_ready;
  logic [18:0]       reloc_slot;
  logic              reloc_take;
  logic              read_take;
  logic [18:0]       read_slot;
  logic [4:0]        read_bank;
  logic [15:0]       read_row;
  logic [5:0]        read_column_group;

  assign st_ready     = running;
  assign st_next_slot = next_slot;

  // --------------------------------------------------------------------------
  // Slot schedule
  // --------------------------------------------------------------------------
  // The read queue folds the return room into job_pending, and relocation
  // bursts have a buffer of their own, so the free-entry inputs are held
  // at 1.
  dmc_sequencer u_sequencer (
    .clk                (core_clk),
    .rst_n              (local_rst_n),
    .cfg_channel        (channel),
    .init_start         (init_start),
    .init_complete      (init_complete),
    .running            (running),
    .group_load         (group_load),
    .slot_decided       (slot_decided),
    .slot_committed     (slot_committed),
    .write_issue        (write_issue),
    .write_bank_address (write_bank_address),
    .write_row          (write_row),
    .write_column_group (write_column_group),
    .job_slot           (job_slot),
    .job_pending        (job_pending),
    .reloc_ready        (reloc_ready),
    .reloc_slot         (reloc_slot),
    .free_one           (1'b1),
    .free_two           (1'b1),
    .free_three         (1'b1),
    .job_take           (job_take),
    .reloc_take         (reloc_take),
    .read_take          (read_take),
    .read_slot          (read_slot),
    .read_bank          (read_bank),
    .read_row           (read_row),
    .read_column_group  (read_column_group),
    .address_p0         (command_p0),
    .address_p1         (command_p1),
    .cs_p0              (command_cs_p0),
    .cs_p1              (command_cs_p1),
    .rddata_en          (rddata_en)
  );

  dmc_barrel_walk u_barrel_walk (
    .clk                (core_clk),
    .rst_n              (local_rst_n),
    .cfg_row_base       (row_base),
    .cfg_row_bits       (row_bits),
    .cfg_col_bits       (col_bits),
    .slot_decided       (slot_decided),
    .group_load         (group_load),
    .next_slot          (next_slot),
    .write_bank_address (write_bank_address),
    .write_row          (write_row),
    .write_column_group (write_column_group),
    .read_slot          (read_slot),
    .read_bank          (read_bank),
    .read_row           (read_row),
    .read_column_group  (read_column_group)
  );

  // --------------------------------------------------------------------------
  // Write path
  // --------------------------------------------------------------------------
  dmc_run_ring u_run_ring (
    .clk            (core_clk),
    .rst_n          (local_rst_n),
    .run_valid      (wq_run_valid),
    .run_slot       (wq_run_slot),
    .run_count      (wq_run_count),
    .run_reloc      (wq_run_reloc),
    .next_index     (next_slot[4:0]),
    .slot_decided   (slot_decided),
    .slot_committed (slot_committed),
    .stage_ready    (stage_ready),
    .pull           (wq_pull),
    .pull_reloc     (wq_pull_reloc)
  );

  dmc_write_stage #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_write_stage (
    .clk         (core_clk),
    .rst_n       (local_rst_n),
    .scan_en     (scan_en),
    .data_valid  (wq_data_valid),
    .data        (wq_data),
    .data_poison (wq_data_poison),
    .pull        (wq_pull),
    .stage_ready (stage_ready),
    .write_issue (write_issue),
    .wrdata_en   (wrdata_en),
    .wrdata_p0   (wrdata_p0),
    .wrdata_p1   (wrdata_p1)
  );

  // --------------------------------------------------------------------------
  // Read path
  // --------------------------------------------------------------------------
  dmc_read_queue u_read_queue (
    .clk          (core_clk),
    .rst_n        (local_rst_n),
    .rq_valid     (rq_valid),
    .rq_ready     (rq_ready),
    .rq_slot      (rq_slot),
    .rq_count     (rq_count),
    .rq_tag       (rq_tag),
    .free_entries (free_entries),
    .job_slot     (job_slot),
    .job_pending  (job_pending),
    .job_take     (job_take),
    .take_tag     (take_tag),
    .take_burst   (take_burst),
    .take_last    (take_last)
  );

  dmc_lookahead u_lookahead (
    .clk         (core_clk),
    .rst_n       (local_rst_n),
    .cfg_channel (channel),
    .lk_valid    (lk_valid),
    .lk_ready    (lk_ready),
    .lk_start    (lk_start),
    .lk_bursts   (lk_bursts),
    .lk_credit   (lk_credit),
    .reloc_ready (reloc_ready),
    .reloc_slot  (reloc_slot),
    .reloc_take  (reloc_take)
  );

  dmc_read_return u_read_return (
    .clk              (core_clk),
    .rst_n            (local_rst_n),
    .scan_en          (scan_en),
    .running          (running),
    .read_valid       (read_valid),
    .read_w0          (read_w0),
    .read_w1          (read_w1),
    .tag_push         (read_take),
    .tag_reloc        (reloc_take),
    .tag_id           (take_tag),
    .tag_burst        (take_burst),
    .tag_last         (take_last),
    .free_entries     (free_entries),
    .done_valid       (rq_done_valid),
    .done_tag         (rq_done_tag),
    .send_valid       (rr_send_valid),
    .send_tag         (rr_send_tag),
    .rr_valid         (rr_valid),
    .rr_ready         (rr_ready),
    .rr_data          (rr_data),
    .rr_last          (rr_last),
    .rr_poison        (rr_poison),
    .rr_reloc_valid   (rr_reloc_valid),
    .rr_reloc_data    (rr_reloc_data),
    .rr_reloc_last    (rr_reloc_last),
    .rr_reloc_poison  (rr_reloc_poison),
    .st_ecc_corrected (st_ecc_corrected),
    .st_ecc_uncorr    (st_ecc_uncorr)
  );

  // --------------------------------------------------------------------------
  // DFI
  // --------------------------------------------------------------------------
  dmc_dfi_if u_dfi_if (
    .core_clk            (core_clk),
    .rst_n               (local_rst_n),
    .address_p0          (command_p0),
    .address_p1          (command_p1),
    .cs_p0               (command_cs_p0),
    .cs_p1               (command_cs_p1),
    .wrdata_en           (wrdata_en),
    .wrdata_p0           (wrdata_p0),
    .wrdata_p1           (wrdata_p1),
    .rddata_en           (rddata_en),
    .init_start          (init_start),
    .read_valid          (read_valid),
    .read_w0             (read_w0),
    .read_w1             (read_w1),
    .init_complete       (init_complete),
    .dfi_address_p0      (dfi_address_p0),
    .dfi_address_p1      (dfi_address_p1),
    .dfi_cs_p0           (dfi_cs_p0),
    .dfi_cs_p1           (dfi_cs_p1),
    .dfi_wrdata_en_p0    (dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1    (dfi_wrdata_en_p1),
    .dfi_wrdata_p0       (dfi_wrdata_p0),
    .dfi_wrdata_p1       (dfi_wrdata_p1),
    .dfi_rddata_en_p0    (dfi_rddata_en_p0),
    .dfi_rddata_en_p1    (dfi_rddata_en_p1),
    .dfi_rddata_w0       (dfi_rddata_w0),
    .dfi_rddata_w1       (dfi_rddata_w1),
    .dfi_rddata_valid_w0 (dfi_rddata_valid_w0),
    .dfi_rddata_valid_w1 (dfi_rddata_valid_w1),
    .dfi_init_start      (dfi_init_start),
    .dfi_init_complete   (dfi_init_complete)
  );

endmodule
