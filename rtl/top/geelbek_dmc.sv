// ============================================================================
// geelbek_dmc.sv : Geelbek-DMC top level
// ============================================================================
module geelbek_dmc (
  // clocks, resets and test
  input  logic          core_clk,
  input  logic          dfi_clk0,
  input  logic          dfi_clk1,
  input  logic          dfi_clk2,
  input  logic          dfi_clk3,
  input  logic          dfi_clk4,
  input  logic          dfi_clk5,
  input  logic          dfi_clk6,
  input  logic          dfi_clk7,
  input  logic          apb_clk,
  input  logic          scan_clk,
  input  logic          core_rst_n,
  input  logic          apb_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [47:0]   scan_in,
  output logic [47:0]   scan_out,

  // fabric write
  input  logic          fw_valid,
  output logic          fw_ready,
  input  logic [511:0]  fw_data,
  input  logic [11:0]   fw_id,
  input  logic          fw_last,
  input  logic [6:0]    fw_bytes,
  output logic          fw_cpl_valid,
  output logic [11:0]   fw_cpl_id,
  output logic [1:0]    fw_cpl_status,

  // fabric read
  input  logic          fr_req_valid,
  output logic          fr_req_ready,
  input  logic [11:0]   fr_req_id,
  input  logic          fr_req_release,
  output logic          fr_rsp_valid,
  input  logic          fr_rsp_ready,
  output logic [511:0]  fr_rsp_data,
  output logic [11:0]   fr_rsp_id,
  output logic          fr_rsp_last,
  output logic [6:0]    fr_rsp_bytes,
  output logic [1:0]    fr_rsp_status,

  // DFI of channel 0
  output logic [13:0]   dfi0_address_p0,
  output logic [13:0]   dfi0_address_p1,
  output logic          dfi0_cs_p0,
  output logic          dfi0_cs_p1,
  output logic          dfi0_wrdata_en_p0,
  output logic          dfi0_wrdata_en_p1,
  output logic [79:0]   dfi0_wrdata_p0,
  output logic [79:0]   dfi0_wrdata_p1,
  output logic          dfi0_rddata_en_p0,
  output logic          dfi0_rddata_en_p1,
  input  logic [79:0]   dfi0_rddata_w0,
  input  logic [79:0]   dfi0_rddata_w1,
  input  logic          dfi0_rddata_valid_w0,
  input  logic          dfi0_rddata_valid_w1,
  output logic          dfi0_init_start,
  input  logic          dfi0_init_complete,

  // DFI of channel 1
  output logic [13:0]   dfi1_address_p0,
  output logic [13:0]   dfi1_address_p1,
  output logic          dfi1_cs_p0,
  output logic          dfi1_cs_p1,
  output logic          dfi1_wrdata_en_p0,
  output logic          dfi1_wrdata_en_p1,
  output logic [79:0]   dfi1_wrdata_p0,
  output logic [79:0]   dfi1_wrdata_p1,
  output logic          dfi1_rddata_en_p0,
  output logic          dfi1_rddata_en_p1,
  input  logic [79:0]   dfi1_rddata_w0,
  input  logic [79:0]   dfi1_rddata_w1,
  input  logic          dfi1_rddata_valid_w0,
  input  logic          dfi1_rddata_valid_w1,
  output logic          dfi1_init_start,
  input  logic          dfi1_init_complete,

  // DFI of channel 2
  output logic [13:0]   dfi2_address_p0,
  output logic [13:0]   dfi2_address_p1,
  output logic          dfi2_cs_p0,
  output logic          dfi2_cs_p1,
  output logic          dfi2_wrdata_en_p0,
  output logic          dfi2_wrdata_en_p1,
  output logic [79:0]   dfi2_wrdata_p0,
  output logic [79:0]   dfi2_wrdata_p1,
  output logic          dfi2_rddata_en_p0,
  output logic          dfi2_rddata_en_p1,
  input  logic [79:0]   dfi2_rddata_w0,
  input  logic [79:0]   dfi2_rddata_w1,
  input  logic          dfi2_rddata_valid_w0,
  input  logic          dfi2_rddata_valid_w1,
  output logic          dfi2_init_start,
  input  logic          dfi2_init_complete,

  // DFI of channel 3
  output logic [13:0]   dfi3_address_p0,
  output logic [13:0]   dfi3_address_p1,
  output logic          dfi3_cs_p0,
  output logic          dfi3_cs_p1,
  output logic          dfi3_wrdata_en_p0,
  output logic          dfi3_wrdata_en_p1,
  output logic [79:0]   dfi3_wrdata_p0,
  output logic [79:0]   dfi3_wrdata_p1,
  output logic          dfi3_rddata_en_p0,
  output logic          dfi3_rddata_en_p1,
  input  logic [79:0]   dfi3_rddata_w0,
  input  logic [79:0]   dfi3_rddata_w1,
  input  logic          dfi3_rddata_valid_w0,
  input  logic          dfi3_rddata_valid_w1,
  output logic          dfi3_init_start,
  input  logic          dfi3_init_complete,

  // DFI of channel 4
  output logic [13:0]   dfi4_address_p0,
  output logic [13:0]   dfi4_address_p1,
  output logic          dfi4_cs_p0,
  output logic          dfi4_cs_p1,
  output logic          dfi4_wrdata_en_p0,
  output logic          dfi4_wrdata_en_p1,
  output logic [79:0]   dfi4_wrdata_p0,
  output logic [79:0]   dfi4_wrdata_p1,
  output logic          dfi4_rddata_en_p0,
  output logic          dfi4_rddata_en_p1,
  input  logic [79:0]   dfi4_rddata_w0,
  input  logic [79:0]   dfi4_rddata_w1,
  input  logic          dfi4_rddata_valid_w0,
  input  logic          dfi4_rddata_valid_w1,
  output logic          dfi4_init_start,
  input  logic          dfi4_init_complete,

  // DFI of channel 5
  output logic [13:0]   dfi5_address_p0,
  output logic [13:0]   dfi5_address_p1,
  output logic          dfi5_cs_p0,
  output logic          dfi5_cs_p1,
  output logic          dfi5_wrdata_en_p0,
  output logic          dfi5_wrdata_en_p1,
  output logic [79:0]   dfi5_wrdata_p0,
  output logic [79:0]   dfi5_wrdata_p1,
  output logic          dfi5_rddata_en_p0,
  output logic          dfi5_rddata_en_p1,
  input  logic [79:0]   dfi5_rddata_w0,
  input  logic [79:0]   dfi5_rddata_w1,
  input  logic          dfi5_rddata_valid_w0,
  input  logic          dfi5_rddata_valid_w1,
  output logic          dfi5_init_start,
  input  logic          dfi5_init_complete,

  // DFI of channel 6
  output logic [13:0]   dfi6_address_p0,
  output logic [13:0]   dfi6_address_p1,
  output logic          dfi6_cs_p0,
  output logic          dfi6_cs_p1,
  output logic          dfi6_wrdata_en_p0,
  output logic          dfi6_wrdata_en_p1,
  output logic [79:0]   dfi6_wrdata_p0,
  output logic [79:0]   dfi6_wrdata_p1,
  output logic          dfi6_rddata_en_p0,
  output logic          dfi6_rddata_en_p1,
  input  logic [79:0]   dfi6_rddata_w0,
  input  logic [79:0]   dfi6_rddata_w1,
  input  logic          dfi6_rddata_valid_w0,
  input  logic          dfi6_rddata_valid_w1,
  output logic          dfi6_init_start,
  input  logic          dfi6_init_complete,

  // DFI of channel 7
  output logic [13:0]   dfi7_address_p0,
  output logic [13:0]   dfi7_address_p1,
  output logic          dfi7_cs_p0,
  output logic          dfi7_cs_p1,
  output logic          dfi7_wrdata_en_p0,
  output logic          dfi7_wrdata_en_p1,
  output logic [79:0]   dfi7_wrdata_p0,
  output logic [79:0]   dfi7_wrdata_p1,
  output logic          dfi7_rddata_en_p0,
  output logic          dfi7_rddata_en_p1,
  input  logic [79:0]   dfi7_rddata_w0,
  input  logic [79:0]   dfi7_rddata_w1,
  input  logic          dfi7_rddata_valid_w0,
  input  logic          dfi7_rddata_valid_w1,
  output logic          dfi7_init_start,
  input  logic          dfi7_init_complete,

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [7:0]    apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [2:0] OP_RELEASE = 3'd1;

  // local copies of the core reset
  localparam int RESET_FABRIC_WR   = 0;
  localparam int RESET_DISTRIBUTOR = 1;
  localparam int RESET_DESC_TABLE  = 2;
  localparam int RESET_RELOC       = 3;
  localparam int RESET_APB_REGS    = 4;
  localparam int RESET_SLICE       = 5;
  localparam int RESET_PARTITION   = 13;
  localparam int LOCAL_RESETS      = 21;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic                    clk;
  logic [7:0]              dfi_clk;
  logic                    apb_clk_root;
  logic                    rst_n;
  logic [LOCAL_RESETS-1:0] local_rst_n;
  logic                    apb_rst_sync_n;
  logic                    apb_rst_core_n;

  // rst_n, straight from the synchronizer, gates the fabric ports and resets
  // the read unit, whose request port it gates inside. Every other unit and
  // each partition takes a local copy, a cycle later.
  dmc_clock_reset #(
    .LOCAL_RESETS (LOCAL_RESETS)
  ) u_clock_reset (
    .core_clk         (core_clk),
    .dfi_clk          ({dfi_clk7, dfi_clk6, dfi_clk5, dfi_clk4, dfi_clk3, dfi_clk2, dfi_clk1, dfi_clk0}),
    .apb_clk          (apb_clk),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .core_rst_n       (core_rst_n),
    .apb_rst_n        (apb_rst_n),
    .core_clk_root    (clk),
    .dfi_clk_root     (dfi_clk),
    .apb_clk_root     (apb_clk_root),
    .core_rst_sync_n  (rst_n),
    .core_rst_local_n (local_rst_n),
    .apb_rst_sync_n   (apb_rst_sync_n),
    .apb_rst_core_n   (apb_rst_core_n)
  );

  // Top chains are stitched in the layout flow, the partitions' own chains
  // run through their ports.
  logic [26:0] unused_inputs;

  assign unused_inputs   = {scan_in[47:40], scan_in[7:0], apb_paddr[1:0], apb_pwdata[31:23]};
  assign scan_out[7:0]   = '0;
  assign scan_out[47:40] = '0;

  // ==========================================================================
  // Unit connections
  // ==========================================================================
  // configuration
  logic              cfg_enable;
  logic [15:0]       cfg_row_base;
  logic [3:0]        cfg_row_bits;
  logic [2:0]        cfg_col_bits;
  logic [22:0]       cfg_live_limit;

  // write port to distributor
  logic              wb_valid;
  logic              wb_ready;
  logic              wb_ready_first;
  logic              wb_first;
  logic              wb_last;
  logic [11:0]       wb_id;
  logic [511:0]      wb_data;
  logic              fv_valid;
  logic              fv_good;
  logic [11:0]       fv_id;
  logic [12:0]       fv_bytes_m1;
  logic              cpl_valid;
  logic [11:0]       cpl_id;
  logic              cpl_ready;

  // south write chain
  logic [8:0]        dw_valid;
  logic [8:0][2:0]   dw_channel;
  logic [8:0][511:0] dw_data;
  logic [8:0]        dw_mark;
  logic [8:0]        dw_rewind;
  logic [8:0]        dw_run_valid;
  logic [8:0][2:0]   dw_run_channel;
  logic [8:0][18:0]  dw_run_slot;
  logic [8:0][4:0]   dw_run_count;
  logic [8:0]        dw_run_reloc;
  logic [7:0]        fifo_pop;

  // north read chain, rb_*[8] is the empty end below slice 7
  logic [8:0]        rb_valid;
  logic [8:0][2:0]   rb_channel;
  logic [8:0][511:0] rb_data;
  logic [8:0]        rb_poison;
  logic [7:0]        rb_credit;

  // descriptor updates: 0 distributor, 1 relocation unit, 2 read unit
  logic              dist_upd_valid;
  logic [2:0]        dist_upd_op;
  logic [11:0]       dist_upd_id;
  logic [21:0]       dist_upd_start;
  logic [12:0]       dist_upd_length;
  logic              reloc_upd_valid;
  logic [2:0]        reloc_upd_op;
  logic [11:0]       reloc_upd_id;
  logic [21:0]       reloc_upd_start;
  logic [21:0]       reloc_upd_new_start;
  logic              read_upd_valid;
  logic [11:0]       read_upd_id;
  logic [21:0]       read_upd_start;
  logic              read_upd_generation;
  logic [2:0]        upd_ready;
  logic [1:0]        upd_full;
  logic              upd_done_valid;
  logic              upd_done_ok;
  logic [1:0]        upd_done_source;
  logic [11:0]       upd_done_id;
  logic              freed_valid;
  logic [7:0]        freed_bursts;

  // lookup and scan
  logic              look_valid;
  logic              look_ready;
  logic [11:0]       look_id;
  logic [35:0]       look_desc;
  logic              look_generation;
  logic              scan_valid;
  logic [11:0]       scan_id;
  logic [38:0]       scan_desc;
  logic              clearing;

  // commit point, obstacles, copies
  logic [21:0]       commit_point;
  logic [21:0]       floor_point;
  logic [7:0]        reloc_obst_valid;
  logic [7:0][21:0]  reloc_obst_start;
  logic [7:0][7:0]   reloc_obst_bursts;
  logic [15:0]       read_obst_valid;
  logic [15:0][21:0] read_obst_start;
  logic [15:0][7:0]  read_obst_bursts;
  logic              map_valid;
  logic [21:0]       map_base;
  logic [63:0]       map_rows;
  logic              room_wait;
  logic              target_valid;
  logic [21:0]       target_base;
  logic [21:0]       horizon;
  logic              copy_valid;
  logic              copy_ready;
  logic [21:0]       copy_start;
  logic [7:0]        copy_bursts;
  logic [21:0]       copy_new_start;
  logic              copy_complete;

  // relocation and read jobs, north side of the spine stages
  logic [7:0]        lk_valid;
  logic [7:0]        lk_ready;
  logic [21:0]       lk_start;
  logic [7:0]        lk_bursts;
  logic [7:0]        reloc_arrived;
  logic [7:0]        rq_valid;
  logic [7:0]        rq_ready;
  logic [7:0][18:0]  rq_slot;
  logic [7:0][4:0]   rq_count;
  logic [3:0]        rq_tag;
  logic [7:0]        rq_done_valid;
  logic [7:0][3:0]   rq_done_tag;
  logic [7:0]        rr_send_valid;
  logic [3:0]        rr_send_tag;

  // counts, state and events
  logic [22:0]       live_bursts;
  logic              wr_idle;
  logic              rd_idle;
  logic              reloc_idle;
  logic              ev_stored;
  logic              ev_passover;
  logic              ev_write_error;
  logic              ev_read_ok;
  logic              ev_read_crc;
  logic              ev_relocation;

  // partition side
  logic [7:0]        st_ready;
  logic [7:0][18:0]  st_next_slot;
  logic [7:0]        st_ecc_corrected;
  logic [7:0]        st_ecc_uncorr;
  logic [7:0]        spine_st_ready;
  logic [7:0][18:0]  spine_st_next_slot;
  logic [7:0]        spine_st_ecc_corrected;
  logic [7:0]        spine_st_ecc_uncorr;
  logic [7:0][15:0]  spine_row_base;
  logic [7:0][3:0]   spine_row_bits;
  logic [7:0][2:0]   spine_col_bits;

  logic [7:0]        wq_run_valid;
  logic [7:0][18:0]  wq_run_slot;
  logic [7:0][4:0]   wq_run_count;
  logic [7:0]        wq_run_reloc;
  logic [7:0]        wq_pull;
  logic [7:0]        wq_pull_reloc;
  logic [7:0]        wq_data_valid;
  logic [7:0][127:0] wq_data;
  logic [7:0]        wq_data_poison;

  logic [7:0]        part_rq_valid;
  logic [7:0]        part_rq_ready;
  logic [7:0][18:0]  part_rq_slot;
  logic [7:0][4:0]   part_rq_count;
  logic [7:0][3:0]   part_rq_tag;
  logic [7:0]        part_rq_done_valid;
  logic [7:0][3:0]   part_rq_done_tag;
  logic [7:0]        part_rr_send_valid;
  logic [7:0][3:0]   part_rr_send_tag;
  logic [7:0]        part_lk_valid;
  logic [7:0]        part_lk_ready;
  logic [7:0][21:0]  part_lk_start;
  logic [7:0][7:0]   part_lk_bursts;
  logic [7:0]        lk_credit;

  logic [7:0]        part_rr_valid;
  logic [7:0]        part_rr_ready;
  logic [7:0][127:0] part_rr_data;
  logic [7:0]        part_rr_last;
  logic [7:0]        part_rr_poison;
  logic [7:0]        rr_reloc_valid;
  logic [7:0][127:0] rr_reloc_data;
  logic [7:0]        rr_reloc_last;
  logic [7:0]        rr_reloc_poison;

  // partition DFI side and scan
  logic [7:0][13:0]  part_address_p0;
  logic [7:0][13:0]  part_address_p1;
  logic [7:0]        part_cs_p0;
  logic [7:0]        part_cs_p1;
  logic [7:0]        part_wrdata_en_p0;
  logic [7:0]        part_wrdata_en_p1;
  logic [7:0][79:0]  part_wrdata_p0;
  logic [7:0][79:0]  part_wrdata_p1;
  logic [7:0]        part_rddata_en_p0;
  logic [7:0]        part_rddata_en_p1;
  logic [7:0][79:0]  part_rddata_w0;
  logic [7:0][79:0]  part_rddata_w1;
  logic [7:0]        part_rddata_valid_w0;
  logic [7:0]        part_rddata_valid_w1;
  logic [7:0]        part_init_start;
  logic [7:0]        part_init_complete;
  logic [7:0][3:0]   part_scan_in;
  logic [7:0][3:0]   part_scan_out;

  // ==========================================================================
  // Fabric write port
  // ==========================================================================
  dmc_fabric_wr u_fabric_wr (
    .clk            (clk),
    .rst_n          (local_rst_n[RESET_FABRIC_WR]),
    .port_rst_n     (rst_n),
    .scan_en        (scan_en),
    .fw_valid       (fw_valid),
    .fw_ready       (fw_ready),
    .fw_data        (fw_data),
    .fw_id          (fw_id),
    .fw_last        (fw_last),
    .fw_bytes       (fw_bytes),
    .fw_cpl_valid   (fw_cpl_valid),
    .fw_cpl_id      (fw_cpl_id),
    .fw_cpl_status  (fw_cpl_status),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_ready_first (wb_ready_first),
    .wb_first       (wb_first),
    .wb_last        (wb_last),
    .wb_id          (wb_id),
    .wb_data        (wb_data),
    .fv_valid       (fv_valid),
    .fv_good        (fv_good),
    .fv_id          (fv_id),
    .fv_bytes_m1    (fv_bytes_m1),
    .cpl_valid      (cpl_valid),
    .cpl_id         (cpl_id),
    .cpl_ready      (cpl_ready),
    .ev_write_error (ev_write_error)
  );

  // ==========================================================================
  // Distributor
  // ==========================================================================
  dmc_distributor u_distributor (
    .clk               (clk),
    .rst_n             (local_rst_n[RESET_DISTRIBUTOR]),
    .scan_en           (scan_en),
    .cfg_enable        (cfg_enable),
    .cfg_row_bits      (cfg_row_bits),
    .cfg_col_bits      (cfg_col_bits),
    .cfg_live_limit    (cfg_live_limit),
    .clearing          (clearing),
    .st_ready          (spine_st_ready),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_ready_first    (wb_ready_first),
    .wb_first          (wb_first),
    .wb_last           (wb_last),
    .wb_id             (wb_id),
    .wb_data           (wb_data),
    .fv_valid          (fv_valid),
    .fv_good           (fv_good),
    .fv_id             (fv_id),
    .fv_bytes_m1       (fv_bytes_m1),
    .cpl_valid         (cpl_valid),
    .cpl_id            (cpl_id),
    .cpl_ready         (cpl_ready),
    .dw_valid          (dw_valid[0]),
    .dw_channel        (dw_channel[0]),
    .dw_data           (dw_data[0]),
    .dw_mark           (dw_mark[0]),
    .dw_rewind         (dw_rewind[0]),
    .dw_run_valid      (dw_run_valid[0]),
    .dw_run_channel    (dw_run_channel[0]),
    .dw_run_slot       (dw_run_slot[0]),
    .dw_run_count      (dw_run_count[0]),
    .dw_run_reloc      (dw_run_reloc[0]),
    .fifo_pop          (fifo_pop),
    .st_next_slot      (spine_st_next_slot),
    .upd_valid         (dist_upd_valid),
    .upd_ready         (upd_ready[0]),
    .upd_op            (dist_upd_op),
    .upd_id            (dist_upd_id),
    .upd_start         (dist_upd_start),
    .upd_length        (dist_upd_length),
    .upd_full          (upd_full),
    .upd_done_valid    (upd_done_valid),
    .upd_done_source   (upd_done_source),
    .upd_done_id       (upd_done_id),
    .freed_valid       (freed_valid),
    .freed_bursts      (freed_bursts),
    .commit_point      (commit_point),
    .floor_point       (floor_point),
    .reloc_obst_valid  (reloc_obst_valid),
    .reloc_obst_start  (reloc_obst_start),
    .reloc_obst_bursts (reloc_obst_bursts),
    .map_valid         (map_valid),
    .map_base          (map_base),
    .map_rows          (map_rows),
    .room_wait         (room_wait),
    .target_valid      (target_valid),
    .target_base       (target_base),
    .horizon           (horizon),
    .copy_valid        (copy_valid),
    .copy_ready        (copy_ready),
    .copy_start        (copy_start),
    .copy_bursts       (copy_bursts),
    .copy_new_start    (copy_new_start),
    .copy_complete     (copy_complete),
    .read_obst_valid   (read_obst_valid),
    .read_obst_start   (read_obst_start),
    .read_obst_bursts  (read_obst_bursts),
    .live_bursts       (live_bursts),
    .ev_stored         (ev_stored),
    .ev_passover       (ev_passover),
    .wr_idle           (wr_idle)
  );

  // ==========================================================================
  // Descriptor table
  // ==========================================================================
  dmc_desc_table u_desc_table (
    .clk             (clk),
    .rst_n           (local_rst_n[RESET_DESC_TABLE]),
    .scan_en         (scan_en),
    .look_valid      (look_valid),
    .look_ready      (look_ready),
    .look_id         (look_id),
    .look_desc       (look_desc),
    .look_generation (look_generation),
    .upd_valid       ({read_upd_valid, reloc_upd_valid, dist_upd_valid}),
    .upd_ready       (upd_ready),
    .upd_op          ({OP_RELEASE, reloc_upd_op, dist_upd_op}),
    .upd_id          ({read_upd_id, reloc_upd_id, dist_upd_id}),
    .upd_start       ({read_upd_start, reloc_upd_start, dist_upd_start}),
    .upd_new_start   ({21'd0, read_upd_generation, reloc_upd_new_start, 22'd0}),
    .upd_length      ({13'd0, 13'd0, dist_upd_length}),
    .upd_full        (upd_full),
    .upd_done_valid  (upd_done_valid),
    .upd_done_ok     (upd_done_ok),
    .upd_done_source (upd_done_source),
    .upd_done_id     (upd_done_id),
    .freed_valid     (freed_valid),
    .freed_bursts    (freed_bursts),
    .scan_valid      (scan_valid),
    .scan_id         (scan_id),
    .scan_desc       (scan_desc),
    .clearing        (clearing),
    .ev_relocation   (ev_relocation)
  );

  // ==========================================================================
  // Relocation unit
  // ==========================================================================
  dmc_reloc u_reloc (
    .clk             (clk),
    .rst_n           (local_rst_n[RESET_RELOC]),
    .cfg_row_bits    (cfg_row_bits),
    .cfg_col_bits    (cfg_col_bits),
    .scan_valid      (scan_valid),
    .scan_id         (scan_id),
    .scan_desc       (scan_desc),
    .upd_valid       (reloc_upd_valid),
    .upd_ready       (upd_ready[1]),
    .upd_op          (reloc_upd_op),
    .upd_id          (reloc_upd_id),
    .upd_start       (reloc_upd_start),
    .upd_new_start   (reloc_upd_new_start),
    .upd_done_valid  (upd_done_valid),
    .upd_done_ok     (upd_done_ok),
    .upd_done_source (upd_done_source),
    .upd_done_id     (upd_done_id),
    .commit_point    (commit_point),
    .floor_point     (floor_point),
    .obst_valid      (reloc_obst_valid),
    .obst_start      (reloc_obst_start),
    .obst_bursts     (reloc_obst_bursts),
    .map_valid       (map_valid),
    .map_base        (map_base),
    .map_rows        (map_rows),
    .room_wait       (room_wait),
    .target_valid    (target_valid),
    .target_base     (target_base),
    .horizon         (horizon),
    .copy_valid      (copy_valid),
    .copy_ready      (copy_ready),
    .copy_start      (copy_start),
    .copy_bursts     (copy_bursts),
    .copy_new_start  (copy_new_start),
    .copy_complete   (copy_complete),
    .lk_valid        (lk_valid),
    .lk_ready        (lk_ready),
    .lk_start        (lk_start),
    .lk_bursts       (lk_bursts),
    .reloc_arrived   (reloc_arrived),
    .reloc_idle      (reloc_idle)
  );

  // ==========================================================================
  // Fabric read port
  // ==========================================================================
  dmc_fabric_rd u_fabric_rd (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clearing       (clearing),
    .fr_req_valid   (fr_req_valid),
    .fr_req_ready   (fr_req_ready),
    .fr_req_id      (fr_req_id),
    .fr_req_release (fr_req_release),
    .fr_rsp_valid   (fr_rsp_valid),
    .fr_rsp_ready   (fr_rsp_ready),
    .fr_rsp_data    (fr_rsp_data),
    .fr_rsp_id      (fr_rsp_id),
    .fr_rsp_last    (fr_rsp_last),
    .fr_rsp_bytes   (fr_rsp_bytes),
    .fr_rsp_status  (fr_rsp_status),
    .look_valid     (look_valid),
    .look_ready     (look_ready),
    .look_id        (look_id),
    .look_desc      (look_desc),
    .look_generation(look_generation),
    .upd_valid      (read_upd_valid),
    .upd_ready      (upd_ready[2]),
    .upd_id         (read_upd_id),
    .upd_start      (read_upd_start),
    .upd_generation (read_upd_generation),
    .obst_valid     (read_obst_valid),
    .obst_start     (read_obst_start),
    .obst_bursts    (read_obst_bursts),
    .rq_valid       (rq_valid),
    .rq_ready       (rq_ready),
    .rq_slot        (rq_slot),
    .rq_count       (rq_count),
    .rq_tag         (rq_tag),
    .rq_done_valid  (rq_done_valid),
    .rq_done_tag    (rq_done_tag),
    .rr_send_valid  (rr_send_valid),
    .rr_send_tag    (rr_send_tag),
    .rb_valid       (rb_valid[0]),
    .rb_channel     (rb_channel[0]),
    .rb_data        (rb_data[0]),
    .rb_poison      (rb_poison[0]),
    .rb_credit      (rb_credit),
    .rd_idle        (rd_idle),
    .ev_read_ok     (ev_read_ok),
    .ev_read_crc    (ev_read_crc)
  );

  // ==========================================================================
  // Registers and counters
  // ==========================================================================
  dmc_apb_regs u_apb_regs (
    .apb_clk          (apb_clk_root),
    .apb_rst_n        (apb_rst_sync_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr[7:2]),
    .apb_pwdata       (apb_pwdata[22:0]),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .rst_n            (local_rst_n[RESET_APB_REGS]),
    .apb_rst_core_n   (apb_rst_core_n),
    .clearing         (clearing),
    .st_ready         (spine_st_ready),
    .live_bursts      (live_bursts),
    .wr_idle          (wr_idle),
    .rd_idle          (rd_idle),
    .reloc_idle       (reloc_idle),
    .ev_stored        (ev_stored),
    .ev_write_error   (ev_write_error),
    .ev_read_ok       (ev_read_ok),
    .ev_read_crc      (ev_read_crc),
    .ev_relocation    (ev_relocation),
    .ev_passover      (ev_passover),
    .st_ecc_corrected (spine_st_ecc_corrected),
    .st_ecc_uncorr    (spine_st_ecc_uncorr),
    .cfg_enable       (cfg_enable),
    .cfg_row_base     (cfg_row_base),
    .cfg_row_bits     (cfg_row_bits),
    .cfg_col_bits     (cfg_col_bits),
    .cfg_live_limit   (cfg_live_limit)
  );

  // ==========================================================================
  // Channel slices and spine registers
  // ==========================================================================
  // The read chain enters slice 7 empty, and the write chain ends there.
  // Both chains are registered in slices 1, 3 and 5 only. Slice 7 needs no
  // read chain stage, because its bursts leave straight from its assembly
  // register.
  logic [546:0] unused_chain_end;

  assign unused_chain_end = {dw_valid[8], dw_channel[8], dw_data[8], dw_mark[8], dw_rewind[8],
                             dw_run_valid[8], dw_run_channel[8], dw_run_slot[8], dw_run_count[8],
                             dw_run_reloc[8]};

  assign rb_valid[8]   = 1'b0;
  assign rb_channel[8] = '0;
  assign rb_data[8]    = '0;
  assign rb_poison[8]  = 1'b0;

  for (genvar c = 0; c < 8; c++) begin : g_spine
    dmc_chan_slice #(
      .SOUTH_STAGE ((c % 2 == 1) && (c < 7)),
      .NORTH_STAGE ((c % 2 == 1) && (c < 7))
    ) u_slice (
      .clk                (clk),
      .rst_n              (local_rst_n[RESET_SLICE + c]),
      .scan_en            (scan_en),
      .cfg_channel        (3'(c)),
      .dw_in_valid        (dw_valid[c]),
      .dw_in_channel      (dw_channel[c]),
      .dw_in_data         (dw_data[c]),
      .dw_in_mark         (dw_mark[c]),
      .dw_in_rewind       (dw_rewind[c]),
      .dw_in_run_valid    (dw_run_valid[c]),
      .dw_in_run_channel  (dw_run_channel[c]),
      .dw_in_run_slot     (dw_run_slot[c]),
      .dw_in_run_count    (dw_run_count[c]),
      .dw_in_run_reloc    (dw_run_reloc[c]),
      .dw_out_valid       (dw_valid[c+1]),
      .dw_out_channel     (dw_channel[c+1]),
      .dw_out_data        (dw_data[c+1]),
      .dw_out_mark        (dw_mark[c+1]),
      .dw_out_rewind      (dw_rewind[c+1]),
      .dw_out_run_valid   (dw_run_valid[c+1]),
      .dw_out_run_channel (dw_run_channel[c+1]),
      .dw_out_run_slot    (dw_run_slot[c+1]),
      .dw_out_run_count   (dw_run_count[c+1]),
      .dw_out_run_reloc   (dw_run_reloc[c+1]),
      .fifo_pop           (fifo_pop[c]),
      .wq_run_valid       (wq_run_valid[c]),
      .wq_run_slot        (wq_run_slot[c]),
      .wq_run_count       (wq_run_count[c]),
      .wq_run_reloc       (wq_run_reloc[c]),
      .wq_pull            (wq_pull[c]),
      .wq_pull_reloc      (wq_pull_reloc[c]),
      .wq_data_valid      (wq_data_valid[c]),
      .wq_data            (wq_data[c]),
      .wq_data_poison     (wq_data_poison[c]),
      .rr_reloc_valid     (rr_reloc_valid[c]),
      .rr_reloc_data      (rr_reloc_data[c]),
      .rr_reloc_last      (rr_reloc_last[c]),
      .rr_reloc_poison    (rr_reloc_poison[c]),
      .reloc_arrived      (reloc_arrived[c]),
      .lk_credit          (lk_credit[c]),
      .rr_valid           (part_rr_valid[c]),
      .rr_ready           (part_rr_ready[c]),
      .rr_data            (part_rr_data[c]),
      .rr_last            (part_rr_last[c]),
      .rr_poison          (part_rr_poison[c]),
      .rb_in_valid        (rb_valid[c+1]),
      .rb_in_channel      (rb_channel[c+1]),
      .rb_in_data         (rb_data[c+1]),
      .rb_in_poison       (rb_poison[c+1]),
      .rb_out_valid       (rb_valid[c]),
      .rb_out_channel     (rb_channel[c]),
      .rb_out_data        (rb_data[c]),
      .rb_out_poison      (rb_poison[c]),
      .rb_credit          (rb_credit[c])
    );

    dmc_spine_stage #(
      .WIDTH (28)
    ) u_read_job (
      .clk       (clk),
      .rst_n     (local_rst_n[RESET_SLICE + c]),
      .scan_en   (scan_en),
      .in_valid  (rq_valid[c]),
      .in_ready  (rq_ready[c]),
      .in_data   ({rq_slot[c], rq_count[c], rq_tag}),
      .out_valid (part_rq_valid[c]),
      .out_ready (part_rq_ready[c]),
      .out_data  ({part_rq_slot[c], part_rq_count[c], part_rq_tag[c]})
    );

    // Read job reports towards the read unit and send orders towards the
    // partition each take a stage beside the partition.
    always_ff @(posedge clk) begin
      if (!local_rst_n[RESET_SLICE + c]) begin
        rq_done_valid[c]      <= 1'b0;
        part_rr_send_valid[c] <= 1'b0;
      end else begin
        rq_done_valid[c]      <= part_rq_done_valid[c];
        part_rr_send_valid[c] <= rr_send_valid[c];
      end
    end

    always_ff @(posedge clk) begin
      rq_done_tag[c]      <= part_rq_done_tag[c];
      part_rr_send_tag[c] <= rr_send_tag;
    end

    dmc_spine_stage #(
      .WIDTH (30)
    ) u_reloc_job (
      .clk       (clk),
      .rst_n     (local_rst_n[RESET_SLICE + c]),
      .scan_en   (scan_en),
      .in_valid  (lk_valid[c]),
      .in_ready  (lk_ready[c]),
      .in_data   ({lk_start, lk_bursts}),
      .out_valid (part_lk_valid[c]),
      .out_ready (part_lk_ready[c]),
      .out_data  ({part_lk_start[c], part_lk_bursts[c]})
    );

    // status towards the north and configuration towards the partition
    always_ff @(posedge clk) begin
      if (!local_rst_n[RESET_SLICE + c]) begin
        spine_st_ready[c]         <= 1'b0;
        spine_st_ecc_corrected[c] <= 1'b0;
        spine_st_ecc_uncorr[c]    <= 1'b0;
      end else begin
        spine_st_ready[c]         <= st_ready[c];
        spine_st_ecc_corrected[c] <= st_ecc_corrected[c];
        spine_st_ecc_uncorr[c]    <= st_ecc_uncorr[c];
      end
    end

    always_ff @(posedge clk) begin
      spine_st_next_slot[c] <= st_next_slot[c];
      spine_row_base[c]     <= cfg_row_base;
      spine_row_bits[c]     <= cfg_row_bits;
      spine_col_bits[c]     <= cfg_col_bits;
    end
  end

  // ==========================================================================
  // Channel partitions
  // ==========================================================================
  dmc_channel u_chan0 (
    .core_clk            (clk),
    .rst_n               (local_rst_n[RESET_PARTITION + 0]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (part_scan_in[0]),
    .scan_out            (part_scan_out[0]),
    .cfg_channel         (3'd0),
    .cfg_row_base        (spine_row_base[0]),
    .cfg_row_bits        (spine_row_bits[0]),
    .cfg_col_bits        (spine_col_bits[0]),
    .st_ready            (st_ready[0]),
    .st_next_slot        (st_next_slot[0]),
    .st_ecc_corrected    (st_ecc_corrected[0]),
    .st_ecc_uncorr       (st_ecc_uncorr[0]),
    .wq_run_valid        (wq_run_valid[0]),
    .wq_run_slot         (wq_run_slot[0]),
    .wq_run_count        (wq_run_count[0]),
    .wq_run_reloc        (wq_run_reloc[0]),
    .wq_pull             (wq_pull[0]),
    .wq_pull_reloc       (wq_pull_reloc[0]),
    .wq_data_valid       (wq_data_valid[0]),
    .wq_data             (wq_data[0]),
    .wq_data_poison      (wq_data_poison[0]),
    .rq_valid            (part_rq_valid[0]),
    .rq_ready            (part_rq_ready[0]),
    .rq_slot             (part_rq_slot[0]),
    .rq_count            (part_rq_count[0]),
    .rq_tag              (part_rq_tag[0]),
    .rq_done_valid       (part_rq_done_valid[0]),
    .rq_done_tag         (part_rq_done_tag[0]),
    .lk_valid            (part_lk_valid[0]),
    .lk_ready            (part_lk_ready[0]),
    .lk_start            (part_lk_start[0]),
    .lk_bursts           (part_lk_bursts[0]),
    .lk_credit           (lk_credit[0]),
    .rr_send_valid       (part_rr_send_valid[0]),
    .rr_send_tag         (part_rr_send_tag[0]),
    .rr_valid            (part_rr_valid[0]),
    .rr_ready            (part_rr_ready[0]),
    .rr_data             (part_rr_data[0]),
    .rr_last             (part_rr_last[0]),
    .rr_poison           (part_rr_poison[0]),
    .rr_reloc_valid      (rr_reloc_valid[0]),
    .rr_reloc_data       (rr_reloc_data[0]),
    .rr_reloc_last       (rr_reloc_last[0]),
    .rr_reloc_poison     (rr_reloc_poison[0]),
    .dfi_address_p0      (part_address_p0[0]),
    .dfi_address_p1      (part_address_p1[0]),
    .dfi_cs_p0           (part_cs_p0[0]),
    .dfi_cs_p1           (part_cs_p1[0]),
    .dfi_wrdata_en_p0    (part_wrdata_en_p0[0]),
    .dfi_wrdata_en_p1    (part_wrdata_en_p1[0]),
    .dfi_wrdata_p0       (part_wrdata_p0[0]),
    .dfi_wrdata_p1       (part_wrdata_p1[0]),
    .dfi_rddata_en_p0    (part_rddata_en_p0[0]),
    .dfi_rddata_en_p1    (part_rddata_en_p1[0]),
    .dfi_rddata_w0       (part_rddata_w0[0]),
    .dfi_rddata_w1       (part_rddata_w1[0]),
    .dfi_rddata_valid_w0 (part_rddata_valid_w0[0]),
    .dfi_rddata_valid_w1 (part_rddata_valid_w1[0]),
    .dfi_init_start      (part_init_start[0]),
    .dfi_init_complete   (part_init_complete[0])
  );

  dmc_channel u_chan1 (
    .core_clk            (clk),
    .rst_n               (local_rst_n[RESET_PARTITION + 1]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (part_scan_in[1]),
    .scan_out            (part_scan_out[1]),
    .cfg_channel         (3'd1),
    .cfg_row_base        (spine_row_base[1]),
    .cfg_row_bits        (spine_row_bits[1]),
    .cfg_col_bits        (spine_col_bits[1]),
    .st_ready            (st_ready[1]),
    .st_next_slot        (st_next_slot[1]),
    .st_ecc_corrected    (st_ecc_corrected[1]),
    .st_ecc_uncorr       (st_ecc_uncorr[1]),
    .wq_run_valid        (wq_run_valid[1]),
    .wq_run_slot         (wq_run_slot[1]),
    .wq_run_count        (wq_run_count[1]),
    .wq_run_reloc        (wq_run_reloc[1]),
    .wq_pull             (wq_pull[1]),
    .wq_pull_reloc       (wq_pull_reloc[1]),
    .wq_data_valid       (wq_data_valid[1]),
    .wq_data             (wq_data[1]),
    .wq_data_poison      (wq_data_poison[1]),
    .rq_valid            (part_rq_valid[1]),
    .rq_ready            (part_rq_ready[1]),
    .rq_slot             (part_rq_slot[1]),
    .rq_count            (part_rq_count[1]),
    .rq_tag              (part_rq_tag[1]),
    .rq_done_valid       (part_rq_done_valid[1]),
    .rq_done_tag         (part_rq_done_tag[1]),
    .lk_valid            (part_lk_valid[1]),
    .lk_ready            (part_lk_ready[1]),
    .lk_start            (part_lk_start[1]),
    .lk_bursts           (part_lk_bursts[1]),
    .lk_credit           (lk_credit[1]),
    .rr_send_valid       (part_rr_send_valid[1]),
    .rr_send_tag         (part_rr_send_tag[1]),
    .rr_valid            (part_rr_valid[1]),
    .rr_ready            (part_rr_ready[1]),
    .rr_data             (part_rr_data[1]),
    .rr_last             (part_rr_last[1]),
    .rr_poison           (part_rr_poison[1]),
    .rr_reloc_valid      (rr_reloc_valid[1]),
    .rr_reloc_data       (rr_reloc_data[1]),
    .rr_reloc_last       (rr_reloc_last[1]),
    .rr_reloc_poison     (rr_reloc_poison[1]),
    .dfi_address_p0      (part_address_p0[1]),
    .dfi_address_p1      (part_address_p1[1]),
    .dfi_cs_p0           (part_cs_p0[1]),
    .dfi_cs_p1           (part_cs_p1[1]),
    .dfi_wrdata_en_p0    (part_wrdata_en_p0[1]),
    .dfi_wrdata_en_p1    (part_wrdata_en_p1[1]),
    .dfi_wrdata_p0       (part_wrdata_p0[1]),
    .dfi_wrdata_p1       (part_wrdata_p1[1]),
    .dfi_rddata_en_p0    (part_rddata_en_p0[1]),
    .dfi_rddata_en_p1    (part_rddata_en_p1[1]),
    .dfi_rddata_w0       (part_rddata_w0[1]),
    .dfi_rddata_w1       (part_rddata_w1[1]),
    .dfi_rddata_valid_w0 (part_rddata_valid_w0[1]),
    .dfi_rddata_valid_w1 (part_rddata_valid_w1[1]),
    .dfi_init_start      (part_init_start[1]),
    .dfi_init_complete   (part_init_complete[1])
  );

  dmc_channel u_chan2 (
    .core_clk            (clk),
    .rst_n               (local_rst_n[RESET_PARTITION + 2]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (part_scan_in[2]),
    .scan_out            (part_scan_out[2]),
    .cfg_channel         (3'd2),
    .cfg_row_base        (spine_row_base[2]),
    .cfg_row_bits        (spine_row_bits[2]),
    .cfg_col_bits        (spine_col_bits[2]),
    .st_ready            (st_ready[2]),
    .st_next_slot        (st_next_slot[2]),
    .st_ecc_corrected    (st_ecc_corrected[2]),
    .st_ecc_uncorr       (st_ecc_uncorr[2]),
    .wq_run_valid        (wq_run_valid[2]),
    .wq_run_slot         (wq_run_slot[2]),
    .wq_run_count        (wq_run_count[2]),
    .wq_run_reloc        (wq_run_reloc[2]),
    .wq_pull             (wq_pull[2]),
    .wq_pull_reloc       (wq_pull_reloc[2]),
    .wq_data_valid       (wq_data_valid[2]),
    .wq_data             (wq_data[2]),
    .wq_data_poison      (wq_data_poison[2]),
    .rq_valid            (part_rq_valid[2]),
    .rq_ready            (part_rq_ready[2]),
    .rq_slot             (part_rq_slot[2]),
    .rq_count            (part_rq_count[2]),
    .rq_tag              (part_rq_tag[2]),
    .rq_done_valid       (part_rq_done_valid[2]),
    .rq_done_tag         (part_rq_done_tag[2]),
    .lk_valid            (part_lk_valid[2]),
    .lk_ready            (part_lk_ready[2]),
    .lk_start            (part_lk_start[2]),
    .lk_bursts           (part_lk_bursts[2]),
    .lk_credit           (lk_credit[2]),
    .rr_send_valid       (part_rr_send_valid[2]),
    .rr_send_tag         (part_rr_send_tag[2]),
    .rr_valid            (part_rr_valid[2]),
    .rr_ready            (part_rr_ready[2]),
    .rr_data             (part_rr_data[2]),
    .rr_last             (part_rr_last[2]),
    .rr_poison           (part_rr_poison[2]),
    .rr_reloc_valid      (rr_reloc_valid[2]),
    .rr_reloc_data       (rr_reloc_data[2]),
    .rr_reloc_last       (rr_reloc_last[2]),
    .rr_reloc_poison     (rr_reloc_poison[2]),
    .dfi_address_p0      (part_address_p0[2]),
    .dfi_address_p1      (part_address_p1[2]),
    .dfi_cs_p0           (part_cs_p0[2]),
    .dfi_cs_p1           (part_cs_p1[2]),
    .dfi_wrdata_en_p0    (part_wrdata_en_p0[2]),
    .dfi_wrdata_en_p1    (part_wrdata_en_p1[2]),
    .dfi_wrdata_p0       (part_wrdata_p0[2]),
    .dfi_wrdata_p1       (part_wrdata_p1[2]),
    .dfi_rddata_en_p0    (part_rddata_en_p0[2]),
    .dfi_rddata_en_p1    (part_rddata_en_p1[2]),
    .dfi_rddata_w0       (part_rddata_w0[2]),
    .dfi_rddata_w1       (part_rddata_w1[2]),
    .dfi_rddata_valid_w0 (part_rddata_valid_w0[2]),
    .dfi_rddata_valid_w1 (part_rddata_valid_w1[2]),
    .dfi_init_start      (part_init_start[2]),
    .dfi_init_complete   (part_init_complete[2])
  );

  dmc_channel u_chan3 (
    .core_clk            (clk),
    .rst_n               (local_rst_n[RESET_PARTITION + 3]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (part_scan_in[3]),
    .scan_out            (part_scan_out[3]),
    .cfg_channel         (3'd3),
    .cfg_row_base        (spine_row_base[3]),
    .cfg_row_bits        (spine_row_bits[3]),
    .cfg_col_bits        (spine_col_bits[3]),
    .st_ready            (st_ready[3]),
    .st_next_slot        (st_next_slot[3]),
    .st_ecc_corrected    (st_ecc_corrected[3]),
    .st_ecc_uncorr       (st_ecc_uncorr[3]),
    .wq_run_valid        (wq_run_valid[3]),
    .wq_run_slot         (wq_run_slot[3]),
    .wq_run_count        (wq_run_count[3]),
    .wq_run_reloc        (wq_run_reloc[3]),
    .wq_pull             (wq_pull[3]),
    .wq_pull_reloc       (wq_pull_reloc[3]),
    .wq_data_valid       (wq_data_valid[3]),
    .wq_data             (wq_data[3]),
    .wq_data_poison      (wq_data_poison[3]),
    .rq_valid            (part_rq_valid[3]),
    .rq_ready            (part_rq_ready[3]),
    .rq_slot             (part_rq_slot[3]),
    .rq_count            (part_rq_count[3]),
    .rq_tag              (part_rq_tag[3]),
    .rq_done_valid       (part_rq_done_valid[3]),
    .rq_done_tag         (part_rq_done_tag[3]),
    .lk_valid            (part_lk_valid[3]),
    .lk_ready            (part_lk_ready[3]),
    .lk_start            (part_lk_start[3]),
    .lk_bursts           (part_lk_bursts[3]),
    .lk_credit           (lk_credit[3]),
    .rr_send_valid       (part_rr_send_valid[3]),
    .rr_send_tag         (part_rr_send_tag[3]),
    .rr_valid            (part_rr_valid[3]),
    .rr_ready            (part_rr_ready[3]),
    .rr_data             (part_rr_data[3]),
    .rr_last             (part_rr_last[3]),
    .rr_poison           (part_rr_poison[3]),
    .rr_reloc_valid      (rr_reloc_valid[3]),
    .rr_reloc_data       (rr_reloc_data[3]),
    .rr_reloc_last       (rr_reloc_last[3]),
    .rr_reloc_poison     (rr_reloc_poison[3]),
    .dfi_address_p0      (part_address_p0[3]),
    .dfi_address_p1      (part_address_p1[3]),
    .dfi_cs_p0           (part_cs_p0[3]),
    .dfi_cs_p1           (part_cs_p1[3]),
    .dfi_wrdata_en_p0    (part_wrdata_en_p0[3]),
    .dfi_wrdata_en_p1    (part_wrdata_en_p1[3]),
    .dfi_wrdata_p0       (part_wrdata_p0[3]),
    .dfi_wrdata_p1       (part_wrdata_p1[3]),
    .dfi_rddata_en_p0    (part_rddata_en_p0[3]),
    .dfi_rddata_en_p1    (part_rddata_en_p1[3]),
    .dfi_rddata_w0       (part_rddata_w0[3]),
    .dfi_rddata_w1       (part_rddata_w1[3]),
    .dfi_rddata_valid_w0 (part_rddata_valid_w0[3]),
    .dfi_rddata_valid_w1 (part_rddata_valid_w1[3]),
    .dfi_init_start      (part_init_start[3]),
    .dfi_init_complete   (part_init_complete[3])
  );

  dmc_channel u_chan4 (
    .core_clk            (clk),
    .rst_n               (local_rst_n[RESET_PARTITION + 4]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (part_scan_in[4]),
    .scan_out            (part_scan_out[4]),
    .cfg_channel         (3'd4),
    .cfg_row_base        (spine_row_base[4]),
    .cfg_row_bits        (spine_row_bits[4]),
    .cfg_col_bits        (spine_col_bits[4]),
    .st_ready            (st_ready[4]),
    .st_next_slot        (st_next_slot[4]),
    .st_ecc_corrected    (st_ecc_corrected[4]),
    .st_ecc_uncorr       (st_ecc_uncorr[4]),
    .wq_run_valid        (wq_run_valid[4]),
    .wq_run_slot         (wq_run_slot[4]),
    .wq_run_count        (wq_run_count[4]),
    .wq_run_reloc        (wq_run_reloc[4]),
    .wq_pull             (wq_pull[4]),
    .wq_pull_reloc       (wq_pull_reloc[4]),
    .wq_data_valid       (wq_data_valid[4]),
    .wq_data             (wq_data[4]),
    .wq_data_poison      (wq_data_poison[4]),
    .rq_valid            (part_rq_valid[4]),
    .rq_ready            (part_rq_ready[4]),
    .rq_slot             (part_rq_slot[4]),
    .rq_count            (part_rq_count[4]),
    .rq_tag              (part_rq_tag[4]),
    .rq_done_valid       (part_rq_done_valid[4]),
    .rq_done_tag         (part_rq_done_tag[4]),
    .lk_valid            (part_lk_valid[4]),
    .lk_ready            (part_lk_ready[4]),
    .lk_start            (part_lk_start[4]),
    .lk_bursts           (part_lk_bursts[4]),
    .lk_credit           (lk_credit[4]),
    .rr_send_valid       (part_rr_send_valid[4]),
    .rr_send_tag         (part_rr_send_tag[4]),
    .rr_valid            (part_rr_valid[4]),
    .rr_ready            (part_rr_ready[4]),
    .rr_data             (part_rr_data[4]),
    .rr_last             (part_rr_last[4]),
    .rr_poison           (part_rr_poison[4]),
    .rr_reloc_valid      (rr_reloc_valid[4]),
    .rr_reloc_data       (rr_reloc_data[4]),
    .rr_reloc_last       (rr_reloc_last[4]),
    .rr_reloc_poison     (rr_reloc_poison[4]),
    .dfi_address_p0      (part_address_p0[4]),
    .dfi_address_p1      (part_address_p1[4]),
    .dfi_cs_p0           (part_cs_p0[4]),
    .dfi_cs_p1           (part_cs_p1[4]),
    .dfi_wrdata_en_p0    (part_wrdata_en_p0[4]),
    .dfi_wrdata_en_p1    (part_wrdata_en_p1[4]),
    .dfi_wrdata_p0       (part_wrdata_p0[4]),
    .dfi_wrdata_p1       (part_wrdata_p1[4]),
    .dfi_rddata_en_p0    (part_rddata_en_p0[4]),
    .dfi_rddata_en_p1    (part_rddata_en_p1[4]),
    .dfi_rddata_w0       (part_rddata_w0[4]),
    .dfi_rddata_w1       (part_rddata_w1[4]),
    .dfi_rddata_valid_w0 (part_rddata_valid_w0[4]),
    .dfi_rddata_valid_w1 (part_rddata_valid_w1[4]),
    .dfi_init_start      (part_init_start[4]),
    .dfi_init_complete   (part_init_complete[4])
  );

  dmc_channel u_chan5 (
    .core_clk            (clk),
    .rst_n               (local_rst_n[RESET_PARTITION + 5]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (part_scan_in[5]),
    .scan_out            (part_scan_out[5]),
    .cfg_channel         (3'd5),
    .cfg_row_base        (spine_row_base[5]),
    .cfg_row_bits        (spine_row_bits[5]),
    .cfg_col_bits        (spine_col_bits[5]),
    .st_ready            (st_ready[5]),
    .st_next_slot        (st_next_slot[5]),
    .st_ecc_corrected    (st_ecc_corrected[5]),
    .st_ecc_uncorr       (st_ecc_uncorr[5]),
    .wq_run_valid        (wq_run_valid[5]),
    .wq_run_slot         (wq_run_slot[5]),
    .wq_run_count        (wq_run_count[5]),
    .wq_run_reloc        (wq_run_reloc[5]),
    .wq_pull             (wq_pull[5]),
    .wq_pull_reloc       (wq_pull_reloc[5]),
    .wq_data_valid       (wq_data_valid[5]),
    .wq_data             (wq_data[5]),
    .wq_data_poison      (wq_data_poison[5]),
    .rq_valid            (part_rq_valid[5]),
    .rq_ready            (part_rq_ready[5]),
    .rq_slot             (part_rq_slot[5]),
    .rq_count            (part_rq_count[5]),
    .rq_tag              (part_rq_tag[5]),
    .rq_done_valid       (part_rq_done_valid[5]),
    .rq_done_tag         (part_rq_done_tag[5]),
    .lk_valid            (part_lk_valid[5]),
    .lk_ready            (part_lk_ready[5]),
    .lk_start            (part_lk_start[5]),
    .lk_bursts           (part_lk_bursts[5]),
    .lk_credit           (lk_credit[5]),
    .rr_send_valid       (part_rr_send_valid[5]),
    .rr_send_tag         (part_rr_send_tag[5]),
    .rr_valid            (part_rr_valid[5]),
    .rr_ready            (part_rr_ready[5]),
    .rr_data             (part_rr_data[5]),
    .rr_last             (part_rr_last[5]),
    .rr_poison           (part_rr_poison[5]),
    .rr_reloc_valid      (rr_reloc_valid[5]),
    .rr_reloc_data       (rr_reloc_data[5]),
    .rr_reloc_last       (rr_reloc_last[5]),
    .rr_reloc_poison     (rr_reloc_poison[5]),
    .dfi_address_p0      (part_address_p0[5]),
    .dfi_address_p1      (part_address_p1[5]),
    .dfi_cs_p0           (part_cs_p0[5]),
    .dfi_cs_p1           (part_cs_p1[5]),
    .dfi_wrdata_en_p0    (part_wrdata_en_p0[5]),
    .dfi_wrdata_en_p1    (part_wrdata_en_p1[5]),
    .dfi_wrdata_p0       (part_wrdata_p0[5]),
    .dfi_wrdata_p1       (part_wrdata_p1[5]),
    .dfi_rddata_en_p0    (part_rddata_en_p0[5]),
    .dfi_rddata_en_p1    (part_rddata_en_p1[5]),
    .dfi_rddata_w0       (part_rddata_w0[5]),
    .dfi_rddata_w1       (part_rddata_w1[5]),
    .dfi_rddata_valid_w0 (part_rddata_valid_w0[5]),
    .dfi_rddata_valid_w1 (part_rddata_valid_w1[5]),
    .dfi_init_start      (part_init_start[5]),
    .dfi_init_complete   (part_init_complete[5])
  );

  dmc_channel u_chan6 (
    .core_clk            (clk),
    .rst_n               (local_rst_n[RESET_PARTITION + 6]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (part_scan_in[6]),
    .scan_out            (part_scan_out[6]),
    .cfg_channel         (3'd6),
    .cfg_row_base        (spine_row_base[6]),
    .cfg_row_bits        (spine_row_bits[6]),
    .cfg_col_bits        (spine_col_bits[6]),
    .st_ready            (st_ready[6]),
    .st_next_slot        (st_next_slot[6]),
    .st_ecc_corrected    (st_ecc_corrected[6]),
    .st_ecc_uncorr       (st_ecc_uncorr[6]),
    .wq_run_valid        (wq_run_valid[6]),
    .wq_run_slot         (wq_run_slot[6]),
    .wq_run_count        (wq_run_count[6]),
    .wq_run_reloc        (wq_run_reloc[6]),
    .wq_pull             (wq_pull[6]),
    .wq_pull_reloc       (wq_pull_reloc[6]),
    .wq_data_valid       (wq_data_valid[6]),
    .wq_data             (wq_data[6]),
    .wq_data_poison      (wq_data_poison[6]),
    .rq_valid            (part_rq_valid[6]),
    .rq_ready            (part_rq_ready[6]),
    .rq_slot             (part_rq_slot[6]),
    .rq_count            (part_rq_count[6]),
    .rq_tag              (part_rq_tag[6]),
    .rq_done_valid       (part_rq_done_valid[6]),
    .rq_done_tag         (part_rq_done_tag[6]),
    .lk_valid            (part_lk_valid[6]),
    .lk_ready            (part_lk_ready[6]),
    .lk_start            (part_lk_start[6]),
    .lk_bursts           (part_lk_bursts[6]),
    .lk_credit           (lk_credit[6]),
    .rr_send_valid       (part_rr_send_valid[6]),
    .rr_send_tag         (part_rr_send_tag[6]),
    .rr_valid            (part_rr_valid[6]),
    .rr_ready            (part_rr_ready[6]),
    .rr_data             (part_rr_data[6]),
    .rr_last             (part_rr_last[6]),
    .rr_poison           (part_rr_poison[6]),
    .rr_reloc_valid      (rr_reloc_valid[6]),
    .rr_reloc_data       (rr_reloc_data[6]),
    .rr_reloc_last       (rr_reloc_last[6]),
    .rr_reloc_poison     (rr_reloc_poison[6]),
    .dfi_address_p0      (part_address_p0[6]),
    .dfi_address_p1      (part_address_p1[6]),
    .dfi_cs_p0           (part_cs_p0[6]),
    .dfi_cs_p1           (part_cs_p1[6]),
    .dfi_wrdata_en_p0    (part_wrdata_en_p0[6]),
    .dfi_wrdata_en_p1    (part_wrdata_en_p1[6]),
    .dfi_wrdata_p0       (part_wrdata_p0[6]),
    .dfi_wrdata_p1       (part_wrdata_p1[6]),
    .dfi_rddata_en_p0    (part_rddata_en_p0[6]),
    .dfi_rddata_en_p1    (part_rddata_en_p1[6]),
    .dfi_rddata_w0       (part_rddata_w0[6]),
    .dfi_rddata_w1       (part_rddata_w1[6]),
    .dfi_rddata_valid_w0 (part_rddata_valid_w0[6]),
    .dfi_rddata_valid_w1 (part_rddata_valid_w1[6]),
    .dfi_init_start      (part_init_start[6]),
    .dfi_init_complete   (part_init_complete[6])
  );

  dmc_channel u_chan7 (
    .core_clk            (clk),
    .rst_n               (local_rst_n[RESET_PARTITION + 7]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (part_scan_in[7]),
    .scan_out            (part_scan_out[7]),
    .cfg_channel         (3'd7),
    .cfg_row_base        (spine_row_base[7]),
    .cfg_row_bits        (spine_row_bits[7]),
    .cfg_col_bits        (spine_col_bits[7]),
    .st_ready            (st_ready[7]),
    .st_next_slot        (st_next_slot[7]),
    .st_ecc_corrected    (st_ecc_corrected[7]),
    .st_ecc_uncorr       (st_ecc_uncorr[7]),
    .wq_run_valid        (wq_run_valid[7]),
    .wq_run_slot         (wq_run_slot[7]),
    .wq_run_count        (wq_run_count[7]),
    .wq_run_reloc        (wq_run_reloc[7]),
    .wq_pull             (wq_pull[7]),
    .wq_pull_reloc       (wq_pull_reloc[7]),
    .wq_data_valid       (wq_data_valid[7]),
    .wq_data             (wq_data[7]),
    .wq_data_poison      (wq_data_poison[7]),
    .rq_valid            (part_rq_valid[7]),
    .rq_ready            (part_rq_ready[7]),
    .rq_slot             (part_rq_slot[7]),
    .rq_count            (part_rq_count[7]),
    .rq_tag              (part_rq_tag[7]),
    .rq_done_valid       (part_rq_done_valid[7]),
    .rq_done_tag         (part_rq_done_tag[7]),
    .lk_valid            (part_lk_valid[7]),
    .lk_ready            (part_lk_ready[7]),
    .lk_start            (part_lk_start[7]),
    .lk_bursts           (part_lk_bursts[7]),
    .lk_credit           (lk_credit[7]),
    .rr_send_valid       (part_rr_send_valid[7]),
    .rr_send_tag         (part_rr_send_tag[7]),
    .rr_valid            (part_rr_valid[7]),
    .rr_ready            (part_rr_ready[7]),
    .rr_data             (part_rr_data[7]),
    .rr_last             (part_rr_last[7]),
    .rr_poison           (part_rr_poison[7]),
    .rr_reloc_valid      (rr_reloc_valid[7]),
    .rr_reloc_data       (rr_reloc_data[7]),
    .rr_reloc_last       (rr_reloc_last[7]),
    .rr_reloc_poison     (rr_reloc_poison[7]),
    .dfi_address_p0      (part_address_p0[7]),
    .dfi_address_p1      (part_address_p1[7]),
    .dfi_cs_p0           (part_cs_p0[7]),
    .dfi_cs_p1           (part_cs_p1[7]),
    .dfi_wrdata_en_p0    (part_wrdata_en_p0[7]),
    .dfi_wrdata_en_p1    (part_wrdata_en_p1[7]),
    .dfi_wrdata_p0       (part_wrdata_p0[7]),
    .dfi_wrdata_p1       (part_wrdata_p1[7]),
    .dfi_rddata_en_p0    (part_rddata_en_p0[7]),
    .dfi_rddata_en_p1    (part_rddata_en_p1[7]),
    .dfi_rddata_w0       (part_rddata_w0[7]),
    .dfi_rddata_w1       (part_rddata_w1[7]),
    .dfi_rddata_valid_w0 (part_rddata_valid_w0[7]),
    .dfi_rddata_valid_w1 (part_rddata_valid_w1[7]),
    .dfi_init_start      (part_init_start[7]),
    .dfi_init_complete   (part_init_complete[7])
  );

  // Partition chain starts
  // Each is gated by scan_en as well, so that func mode has no path from the
  // north edge to a partition's first scan flop.
  assign part_scan_in[0] = scan_in[11:8]  & {4{scan_en}};
  assign part_scan_in[1] = scan_in[15:12] & {4{scan_en}};
  assign part_scan_in[2] = scan_in[19:16] & {4{scan_en}};
  assign part_scan_in[3] = scan_in[23:20] & {4{scan_en}};
  assign part_scan_in[4] = scan_in[27:24] & {4{scan_en}};
  assign part_scan_in[5] = scan_in[31:28] & {4{scan_en}};
  assign part_scan_in[6] = scan_in[35:32] & {4{scan_en}};
  assign part_scan_in[7] = scan_in[39:36] & {4{scan_en}};

  // Partition chain ends
  // Each is gated by scan_en, because the partition's timing view keeps its
  // scan_out arcs in func mode too.
  assign scan_out[11:8]  = part_scan_out[0] & {4{scan_en}};
  assign scan_out[15:12] = part_scan_out[1] & {4{scan_en}};
  assign scan_out[19:16] = part_scan_out[2] & {4{scan_en}};
  assign scan_out[23:20] = part_scan_out[3] & {4{scan_en}};
  assign scan_out[27:24] = part_scan_out[4] & {4{scan_en}};
  assign scan_out[31:28] = part_scan_out[5] & {4{scan_en}};
  assign scan_out[35:32] = part_scan_out[6] & {4{scan_en}};
  assign scan_out[39:36] = part_scan_out[7] & {4{scan_en}};

  // ==========================================================================
  // DFI boundary registers
  // ==========================================================================
  dmc_dfi_boundary u_dfi0 (
    .dfi_clk              (dfi_clk[0]),
    .part_address_p0      (part_address_p0[0]),
    .part_address_p1      (part_address_p1[0]),
    .part_cs_p0           (part_cs_p0[0]),
    .part_cs_p1           (part_cs_p1[0]),
    .part_wrdata_en_p0    (part_wrdata_en_p0[0]),
    .part_wrdata_en_p1    (part_wrdata_en_p1[0]),
    .part_wrdata_p0       (part_wrdata_p0[0]),
    .part_wrdata_p1       (part_wrdata_p1[0]),
    .part_rddata_en_p0    (part_rddata_en_p0[0]),
    .part_rddata_en_p1    (part_rddata_en_p1[0]),
    .part_rddata_w0       (part_rddata_w0[0]),
    .part_rddata_w1       (part_rddata_w1[0]),
    .part_rddata_valid_w0 (part_rddata_valid_w0[0]),
    .part_rddata_valid_w1 (part_rddata_valid_w1[0]),
    .part_init_start      (part_init_start[0]),
    .part_init_complete   (part_init_complete[0]),
    .dfi_address_p0       (dfi0_address_p0),
    .dfi_address_p1       (dfi0_address_p1),
    .dfi_cs_p0            (dfi0_cs_p0),
    .dfi_cs_p1            (dfi0_cs_p1),
    .dfi_wrdata_en_p0     (dfi0_wrdata_en_p0),
    .dfi_wrdata_en_p1     (dfi0_wrdata_en_p1),
    .dfi_wrdata_p0        (dfi0_wrdata_p0),
    .dfi_wrdata_p1        (dfi0_wrdata_p1),
    .dfi_rddata_en_p0     (dfi0_rddata_en_p0),
    .dfi_rddata_en_p1     (dfi0_rddata_en_p1),
    .dfi_rddata_w0        (dfi0_rddata_w0),
    .dfi_rddata_w1        (dfi0_rddata_w1),
    .dfi_rddata_valid_w0  (dfi0_rddata_valid_w0),
    .dfi_rddata_valid_w1  (dfi0_rddata_valid_w1),
    .dfi_init_start       (dfi0_init_start),
    .dfi_init_complete    (dfi0_init_complete)
  );

  dmc_dfi_boundary u_dfi1 (
    .dfi_clk              (dfi_clk[1]),
    .part_address_p0      (part_address_p0[1]),
    .part_address_p1      (part_address_p1[1]),
    .part_cs_p0           (part_cs_p0[1]),
    .part_cs_p1           (part_cs_p1[1]),
    .part_wrdata_en_p0    (part_wrdata_en_p0[1]),
    .part_wrdata_en_p1    (part_wrdata_en_p1[1]),
    .part_wrdata_p0       (part_wrdata_p0[1]),
    .part_wrdata_p1       (part_wrdata_p1[1]),
    .part_rddata_en_p0    (part_rddata_en_p0[1]),
    .part_rddata_en_p1    (part_rddata_en_p1[1]),
    .part_rddata_w0       (part_rddata_w0[1]),
    .part_rddata_w1       (part_rddata_w1[1]),
    .part_rddata_valid_w0 (part_rddata_valid_w0[1]),
    .part_rddata_valid_w1 (part_rddata_valid_w1[1]),
    .part_init_start      (part_init_start[1]),
    .part_init_complete   (part_init_complete[1]),
    .dfi_address_p0       (dfi1_address_p0),
    .dfi_address_p1       (dfi1_address_p1),
    .dfi_cs_p0            (dfi1_cs_p0),
    .dfi_cs_p1            (dfi1_cs_p1),
    .dfi_wrdata_en_p0     (dfi1_wrdata_en_p0),
    .dfi_wrdata_en_p1     (dfi1_wrdata_en_p1),
    .dfi_wrdata_p0        (dfi1_wrdata_p0),
    .dfi_wrdata_p1        (dfi1_wrdata_p1),
    .dfi_rddata_en_p0     (dfi1_rddata_en_p0),
    .dfi_rddata_en_p1     (dfi1_rddata_en_p1),
    .dfi_rddata_w0        (dfi1_rddata_w0),
    .dfi_rddata_w1        (dfi1_rddata_w1),
    .dfi_rddata_valid_w0  (dfi1_rddata_valid_w0),
    .dfi_rddata_valid_w1  (dfi1_rddata_valid_w1),
    .dfi_init_start       (dfi1_init_start),
    .dfi_init_complete    (dfi1_init_complete)
  );

  dmc_dfi_boundary u_dfi2 (
    .dfi_clk              (dfi_clk[2]),
    .part_address_p0      (part_address_p0[2]),
    .part_address_p1      (part_address_p1[2]),
    .part_cs_p0           (part_cs_p0[2]),
    .part_cs_p1           (part_cs_p1[2]),
    .part_wrdata_en_p0    (part_wrdata_en_p0[2]),
    .part_wrdata_en_p1    (part_wrdata_en_p1[2]),
    .part_wrdata_p0       (part_wrdata_p0[2]),
    .part_wrdata_p1       (part_wrdata_p1[2]),
    .part_rddata_en_p0    (part_rddata_en_p0[2]),
    .part_rddata_en_p1    (part_rddata_en_p1[2]),
    .part_rddata_w0       (part_rddata_w0[2]),
    .part_rddata_w1       (part_rddata_w1[2]),
    .part_rddata_valid_w0 (part_rddata_valid_w0[2]),
    .part_rddata_valid_w1 (part_rddata_valid_w1[2]),
    .part_init_start      (part_init_start[2]),
    .part_init_complete   (part_init_complete[2]),
    .dfi_address_p0       (dfi2_address_p0),
    .dfi_address_p1       (dfi2_address_p1),
    .dfi_cs_p0            (dfi2_cs_p0),
    .dfi_cs_p1            (dfi2_cs_p1),
    .dfi_wrdata_en_p0     (dfi2_wrdata_en_p0),
    .dfi_wrdata_en_p1     (dfi2_wrdata_en_p1),
    .dfi_wrdata_p0        (dfi2_wrdata_p0),
    .dfi_wrdata_p1        (dfi2_wrdata_p1),
    .dfi_rddata_en_p0     (dfi2_rddata_en_p0),
    .dfi_rddata_en_p1     (dfi2_rddata_en_p1),
    .dfi_rddata_w0        (dfi2_rddata_w0),
    .dfi_rddata_w1        (dfi2_rddata_w1),
    .dfi_rddata_valid_w0  (dfi2_rddata_valid_w0),
    .dfi_rddata_valid_w1  (dfi2_rddata_valid_w1),
    .dfi_init_start       (dfi2_init_start),
    .dfi_init_complete    (dfi2_init_complete)
  );

  dmc_dfi_boundary u_dfi3 (
    .dfi_clk              (dfi_clk[3]),
    .part_address_p0      (part_address_p0[3]),
    .part_address_p1      (part_address_p1[3]),
    .part_cs_p0           (part_cs_p0[3]),
    .part_cs_p1           (part_cs_p1[3]),
    .part_wrdata_en_p0    (part_wrdata_en_p0[3]),
    .part_wrdata_en_p1    (part_wrdata_en_p1[3]),
    .part_wrdata_p0       (part_wrdata_p0[3]),
    .part_wrdata_p1       (part_wrdata_p1[3]),
    .part_rddata_en_p0    (part_rddata_en_p0[3]),
    .part_rddata_en_p1    (part_rddata_en_p1[3]),
    .part_rddata_w0       (part_rddata_w0[3]),
    .part_rddata_w1       (part_rddata_w1[3]),
    .part_rddata_valid_w0 (part_rddata_valid_w0[3]),
    .part_rddata_valid_w1 (part_rddata_valid_w1[3]),
    .part_init_start      (part_init_start[3]),
    .part_init_complete   (part_init_complete[3]),
    .dfi_address_p0       (dfi3_address_p0),
    .dfi_address_p1       (dfi3_address_p1),
    .dfi_cs_p0            (dfi3_cs_p0),
    .dfi_cs_p1            (dfi3_cs_p1),
    .dfi_wrdata_en_p0     (dfi3_wrdata_en_p0),
    .dfi_wrdata_en_p1     (dfi3_wrdata_en_p1),
    .dfi_wrdata_p0        (dfi3_wrdata_p0),
    .dfi_wrdata_p1        (dfi3_wrdata_p1),
    .dfi_rddata_en_p0     (dfi3_rddata_en_p0),
    .dfi_rddata_en_p1     (dfi3_rddata_en_p1),
    .dfi_rddata_w0        (dfi3_rddata_w0),
    .dfi_rddata_w1        (dfi3_rddata_w1),
    .dfi_rddata_valid_w0  (dfi3_rddata_valid_w0),
    .dfi_rddata_valid_w1  (dfi3_rddata_valid_w1),
    .dfi_init_start       (dfi3_init_start),
    .dfi_init_complete    (dfi3_init_complete)
  );

  dmc_dfi_boundary u_dfi4 (
    .dfi_clk              (dfi_clk[4]),
    .part_address_p0      (part_address_p0[4]),
    .part_address_p1      (part_address_p1[4]),
    .part_cs_p0           (part_cs_p0[4]),
    .part_cs_p1           (part_cs_p1[4]),
    .part_wrdata_en_p0    (part_wrdata_en_p0[4]),
    .part_wrdata_en_p1    (part_wrdata_en_p1[4]),
    .part_wrdata_p0       (part_wrdata_p0[4]),
    .part_wrdata_p1       (part_wrdata_p1[4]),
    .part_rddata_en_p0    (part_rddata_en_p0[4]),
    .part_rddata_en_p1    (part_rddata_en_p1[4]),
    .part_rddata_w0       (part_rddata_w0[4]),
    .part_rddata_w1       (part_rddata_w1[4]),
    .part_rddata_valid_w0 (part_rddata_valid_w0[4]),
    .part_rddata_valid_w1 (part_rddata_valid_w1[4]),
    .part_init_start      (part_init_start[4]),
    .part_init_complete   (part_init_complete[4]),
    .dfi_address_p0       (dfi4_address_p0),
    .dfi_address_p1       (dfi4_address_p1),
    .dfi_cs_p0            (dfi4_cs_p0),
    .dfi_cs_p1            (dfi4_cs_p1),
    .dfi_wrdata_en_p0     (dfi4_wrdata_en_p0),
    .dfi_wrdata_en_p1     (dfi4_wrdata_en_p1),
    .dfi_wrdata_p0        (dfi4_wrdata_p0),
    .dfi_wrdata_p1        (dfi4_wrdata_p1),
    .dfi_rddata_en_p0     (dfi4_rddata_en_p0),
    .dfi_rddata_en_p1     (dfi4_rddata_en_p1),
    .dfi_rddata_w0        (dfi4_rddata_w0),
    .dfi_rddata_w1        (dfi4_rddata_w1),
    .dfi_rddata_valid_w0  (dfi4_rddata_valid_w0),
    .dfi_rddata_valid_w1  (dfi4_rddata_valid_w1),
    .dfi_init_start       (dfi4_init_start),
    .dfi_init_complete    (dfi4_init_complete)
  );

  dmc_dfi_boundary u_dfi5 (
    .dfi_clk              (dfi_clk[5]),
    .part_address_p0      (part_address_p0[5]),
    .part_address_p1      (part_address_p1[5]),
    .part_cs_p0           (part_cs_p0[5]),
    .part_cs_p1           (part_cs_p1[5]),
    .part_wrdata_en_p0    (part_wrdata_en_p0[5]),
    .part_wrdata_en_p1    (part_wrdata_en_p1[5]),
    .part_wrdata_p0       (part_wrdata_p0[5]),
    .part_wrdata_p1       (part_wrdata_p1[5]),
    .part_rddata_en_p0    (part_rddata_en_p0[5]),
    .part_rddata_en_p1    (part_rddata_en_p1[5]),
    .part_rddata_w0       (part_rddata_w0[5]),
    .part_rddata_w1       (part_rddata_w1[5]),
    .part_rddata_valid_w0 (part_rddata_valid_w0[5]),
    .part_rddata_valid_w1 (part_rddata_valid_w1[5]),
    .part_init_start      (part_init_start[5]),
    .part_init_complete   (part_init_complete[5]),
    .dfi_address_p0       (dfi5_address_p0),
    .dfi_address_p1       (dfi5_address_p1),
    .dfi_cs_p0            (dfi5_cs_p0),
    .dfi_cs_p1            (dfi5_cs_p1),
    .dfi_wrdata_en_p0     (dfi5_wrdata_en_p0),
    .dfi_wrdata_en_p1     (dfi5_wrdata_en_p1),
    .dfi_wrdata_p0        (dfi5_wrdata_p0),
    .dfi_wrdata_p1        (dfi5_wrdata_p1),
    .dfi_rddata_en_p0     (dfi5_rddata_en_p0),
    .dfi_rddata_en_p1     (dfi5_rddata_en_p1),
    .dfi_rddata_w0        (dfi5_rddata_w0),
    .dfi_rddata_w1        (dfi5_rddata_w1),
    .dfi_rddata_valid_w0  (dfi5_rddata_valid_w0),
    .dfi_rddata_valid_w1  (dfi5_rddata_valid_w1),
    .dfi_init_start       (dfi5_init_start),
    .dfi_init_complete    (dfi5_init_complete)
  );

  dmc_dfi_boundary u_dfi6 (
    .dfi_clk              (dfi_clk[6]),
    .part_address_p0      (part_address_p0[6]),
    .part_address_p1      (part_address_p1[6]),
    .part_cs_p0           (part_cs_p0[6]),
    .part_cs_p1           (part_cs_p1[6]),
    .part_wrdata_en_p0    (part_wrdata_en_p0[6]),
    .part_wrdata_en_p1    (part_wrdata_en_p1[6]),
    .part_wrdata_p0       (part_wrdata_p0[6]),
    .part_wrdata_p1       (part_wrdata_p1[6]),
    .part_rddata_en_p0    (part_rddata_en_p0[6]),
    .part_rddata_en_p1    (part_rddata_en_p1[6]),
    .part_rddata_w0       (part_rddata_w0[6]),
    .part_rddata_w1       (part_rddata_w1[6]),
    .part_rddata_valid_w0 (part_rddata_valid_w0[6]),
    .part_rddata_valid_w1 (part_rddata_valid_w1[6]),
    .part_init_start      (part_init_start[6]),
    .part_init_complete   (part_init_complete[6]),
    .dfi_address_p0       (dfi6_address_p0),
    .dfi_address_p1       (dfi6_address_p1),
    .dfi_cs_p0            (dfi6_cs_p0),
    .dfi_cs_p1            (dfi6_cs_p1),
    .dfi_wrdata_en_p0     (dfi6_wrdata_en_p0),
    .dfi_wrdata_en_p1     (dfi6_wrdata_en_p1),
    .dfi_wrdata_p0        (dfi6_wrdata_p0),
    .dfi_wrdata_p1        (dfi6_wrdata_p1),
    .dfi_rddata_en_p0     (dfi6_rddata_en_p0),
    .dfi_rddata_en_p1     (dfi6_rddata_en_p1),
    .dfi_rddata_w0        (dfi6_rddata_w0),
    .dfi_rddata_w1        (dfi6_rddata_w1),
    .dfi_rddata_valid_w0  (dfi6_rddata_valid_w0),
    .dfi_rddata_valid_w1  (dfi6_rddata_valid_w1),
    .dfi_init_start       (dfi6_init_start),
    .dfi_init_complete    (dfi6_init_complete)
  );

  dmc_dfi_boundary u_dfi7 (
    .dfi_clk              (dfi_clk[7]),
    .part_address_p0      (part_address_p0[7]),
    .part_address_p1      (part_address_p1[7]),
    .part_cs_p0           (part_cs_p0[7]),
    .part_cs_p1           (part_cs_p1[7]),
    .part_wrdata_en_p0    (part_wrdata_en_p0[7]),
    .part_wrdata_en_p1    (part_wrdata_en_p1[7]),
    .part_wrdata_p0       (part_wrdata_p0[7]),
    .part_wrdata_p1       (part_wrdata_p1[7]),
    .part_rddata_en_p0    (part_rddata_en_p0[7]),
    .part_rddata_en_p1    (part_rddata_en_p1[7]),
    .part_rddata_w0       (part_rddata_w0[7]),
    .part_rddata_w1       (part_rddata_w1[7]),
    .part_rddata_valid_w0 (part_rddata_valid_w0[7]),
    .part_rddata_valid_w1 (part_rddata_valid_w1[7]),
    .part_init_start      (part_init_start[7]),
    .part_init_complete   (part_init_complete[7]),
    .dfi_address_p0       (dfi7_address_p0),
    .dfi_address_p1       (dfi7_address_p1),
    .dfi_cs_p0            (dfi7_cs_p0),
    .dfi_cs_p1            (dfi7_cs_p1),
    .dfi_wrdata_en_p0     (dfi7_wrdata_en_p0),
    .dfi_wrdata_en_p1     (dfi7_wrdata_en_p1),
    .dfi_wrdata_p0        (dfi7_wrdata_p0),
    .dfi_wrdata_p1        (dfi7_wrdata_p1),
    .dfi_rddata_en_p0     (dfi7_rddata_en_p0),
    .dfi_rddata_en_p1     (dfi7_rddata_en_p1),
    .dfi_rddata_w0        (dfi7_rddata_w0),
    .dfi_rddata_w1        (dfi7_rddata_w1),
    .dfi_rddata_valid_w0  (dfi7_rddata_valid_w0),
    .dfi_rddata_valid_w1  (dfi7_rddata_valid_w1),
    .dfi_init_start       (dfi7_init_start),
    .dfi_init_complete    (dfi7_init_complete)
  );

endmodule
