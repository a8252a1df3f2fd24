// ============================================================================
// dmc_tb.sv : self-checking top-level testbench of Geelbek-DMC
// ============================================================================
`timescale 1ns / 1ps

module dmc_tb;

  import dmc_ref_pkg::*;
  import dmc_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS  = 3.137;
  localparam real RATE_GBPS     = 260.0;

  logic       core_clk   = 0;
  logic [7:0] dfi_clk    = '0;
  logic       apb_clk    = 0;
  logic       core_rst_n = 0;
  logic       apb_rst_n  = 0;

  initial begin
    real period;
    period = 0.952;
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) core_clk = ~core_clk;
  end

  // PHY latency of channel c is 70 + 30c ps, spanning the 70 to 280 ps window
  for (genvar c = 0; c < 8; c++) begin : g_dfi_clock
    initial begin
      real period;
      period = 0.952;
      void'($value$plusargs("period_ns=%f", period));
      #(0.200);
      forever #(period / 2.0) dfi_clk[c] = ~dfi_clk[c];
    end
  end

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic          fw_valid;
  logic          fw_ready;
  logic [511:0]  fw_data;
  logic [11:0]   fw_id;
  logic          fw_last;
  logic [6:0]    fw_bytes;
  logic          fw_cpl_valid;
  logic [11:0]   fw_cpl_id;
  logic [1:0]    fw_cpl_status;
  logic          fr_req_valid;
  logic          fr_req_ready;
  logic [11:0]   fr_req_id;
  logic          fr_req_release;
  logic          fr_rsp_valid;
  logic          fr_rsp_ready;
  logic [511:0]  fr_rsp_data;
  logic [11:0]   fr_rsp_id;
  logic          fr_rsp_last;
  logic [6:0]    fr_rsp_bytes;
  logic [1:0]    fr_rsp_status;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [7:0]    apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [47:0]   scan_out;

  logic [13:0]   dfi_address_p0     [8];
  logic [13:0]   dfi_address_p1     [8];
  logic          dfi_cs_p0          [8];
  logic          dfi_cs_p1          [8];
  logic          dfi_wrdata_en_p0   [8];
  logic          dfi_wrdata_en_p1   [8];
  logic [79:0]   dfi_wrdata_p0      [8];
  logic [79:0]   dfi_wrdata_p1      [8];
  logic          dfi_rddata_en_p0   [8];
  logic          dfi_rddata_en_p1   [8];
  logic [79:0]   dfi_rddata_w0      [8];
  logic [79:0]   dfi_rddata_w1      [8];
  logic          dfi_rddata_valid_w0[8];
  logic          dfi_rddata_valid_w1[8];
  logic          dfi_init_start     [8];
  logic          dfi_init_complete  [8];

  geelbek_dmc dut (
    .core_clk             (core_clk),
    .dfi_clk0             (dfi_clk[0]),
    .dfi_clk1             (dfi_clk[1]),
    .dfi_clk2             (dfi_clk[2]),
    .dfi_clk3             (dfi_clk[3]),
    .dfi_clk4             (dfi_clk[4]),
    .dfi_clk5             (dfi_clk[5]),
    .dfi_clk6             (dfi_clk[6]),
    .dfi_clk7             (dfi_clk[7]),
    .apb_clk              (apb_clk),
    .scan_clk             (1'b0),
    .core_rst_n           (core_rst_n),
    .apb_rst_n            (apb_rst_n),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (48'd0),
    .scan_out             (scan_out),
    .fw_valid             (fw_valid),
    .fw_ready             (fw_ready),
    .fw_data              (fw_data),
    .fw_id                (fw_id),
    .fw_last              (fw_last),
    .fw_bytes             (fw_bytes),
    .fw_cpl_valid         (fw_cpl_valid),
    .fw_cpl_id            (fw_cpl_id),
    .fw_cpl_status        (fw_cpl_status),
    .fr_req_valid         (fr_req_valid),
    .fr_req_ready         (fr_req_ready),
    .fr_req_id            (fr_req_id),
    .fr_req_release       (fr_req_release),
    .fr_rsp_valid         (fr_rsp_valid),
    .fr_rsp_ready         (fr_rsp_ready),
    .fr_rsp_data          (fr_rsp_data),
    .fr_rsp_id            (fr_rsp_id),
    .fr_rsp_last          (fr_rsp_last),
    .fr_rsp_bytes         (fr_rsp_bytes),
    .fr_rsp_status        (fr_rsp_status),
    // channel 0
    .dfi0_address_p0      (dfi_address_p0[0]),
    .dfi0_address_p1      (dfi_address_p1[0]),
    .dfi0_cs_p0           (dfi_cs_p0[0]),
    .dfi0_cs_p1           (dfi_cs_p1[0]),
    .dfi0_wrdata_en_p0    (dfi_wrdata_en_p0[0]),
    .dfi0_wrdata_en_p1    (dfi_wrdata_en_p1[0]),
    .dfi0_wrdata_p0       (dfi_wrdata_p0[0]),
    .dfi0_wrdata_p1       (dfi_wrdata_p1[0]),
    .dfi0_rddata_en_p0    (dfi_rddata_en_p0[0]),
    .dfi0_rddata_en_p1    (dfi_rddata_en_p1[0]),
    .dfi0_rddata_w0       (dfi_rddata_w0[0]),
    .dfi0_rddata_w1       (dfi_rddata_w1[0]),
    .dfi0_rddata_valid_w0 (dfi_rddata_valid_w0[0]),
    .dfi0_rddata_valid_w1 (dfi_rddata_valid_w1[0]),
    .dfi0_init_start      (dfi_init_start[0]),
    .dfi0_init_complete   (dfi_init_complete[0]),
    // channel 1
    .dfi1_address_p0      (dfi_address_p0[1]),
    .dfi1_address_p1      (dfi_address_p1[1]),
    .dfi1_cs_p0           (dfi_cs_p0[1]),
    .dfi1_cs_p1           (dfi_cs_p1[1]),
    .dfi1_wrdata_en_p0    (dfi_wrdata_en_p0[1]),
    .dfi1_wrdata_en_p1    (dfi_wrdata_en_p1[1]),
    .dfi1_wrdata_p0       (dfi_wrdata_p0[1]),
    .dfi1_wrdata_p1       (dfi_wrdata_p1[1]),
    .dfi1_rddata_en_p0    (dfi_rddata_en_p0[1]),
    .dfi1_rddata_en_p1    (dfi_rddata_en_p1[1]),
    .dfi1_rddata_w0       (dfi_rddata_w0[1]),
    .dfi1_rddata_w1       (dfi_rddata_w1[1]),
    .dfi1_rddata_valid_w0 (dfi_rddata_valid_w0[1]),
    .dfi1_rddata_valid_w1 (dfi_rddata_valid_w1[1]),
    .dfi1_init_start      (dfi_init_start[1]),
    .dfi1_init_complete   (dfi_init_complete[1]),
    // channel 2
    .dfi2_address_p0      (dfi_address_p0[2]),
    .dfi2_address_p1      (dfi_address_p1[2]),
    .dfi2_cs_p0           (dfi_cs_p0[2]),
    .dfi2_cs_p1           (dfi_cs_p1[2]),
    .dfi2_wrdata_en_p0    (dfi_wrdata_en_p0[2]),
    .dfi2_wrdata_en_p1    (dfi_wrdata_en_p1[2]),
    .dfi2_wrdata_p0       (dfi_wrdata_p0[2]),
    .dfi2_wrdata_p1       (dfi_wrdata_p1[2]),
    .dfi2_rddata_en_p0    (dfi_rddata_en_p0[2]),
    .dfi2_rddata_en_p1    (dfi_rddata_en_p1[2]),
    .dfi2_rddata_w0       (dfi_rddata_w0[2]),
    .dfi2_rddata_w1       (dfi_rddata_w1[2]),
    .dfi2_rddata_valid_w0 (dfi_rddata_valid_w0[2]),
    .dfi2_rddata_valid_w1 (dfi_rddata_valid_w1[2]),
    .dfi2_init_start      (dfi_init_start[2]),
    .dfi2_init_complete   (dfi_init_complete[2]),
    // channel 3
    .dfi3_address_p0      (dfi_address_p0[3]),
    .dfi3_address_p1      (dfi_address_p1[3]),
    .dfi3_cs_p0           (dfi_cs_p0[3]),
    .dfi3_cs_p1           (dfi_cs_p1[3]),
    .dfi3_wrdata_en_p0    (dfi_wrdata_en_p0[3]),
    .dfi3_wrdata_en_p1    (dfi_wrdata_en_p1[3]),
    .dfi3_wrdata_p0       (dfi_wrdata_p0[3]),
    .dfi3_wrdata_p1       (dfi_wrdata_p1[3]),
    .dfi3_rddata_en_p0    (dfi_rddata_en_p0[3]),
    .dfi3_rddata_en_p1    (dfi_rddata_en_p1[3]),
    .dfi3_rddata_w0       (dfi_rddata_w0[3]),
    .dfi3_rddata_w1       (dfi_rddata_w1[3]),
    .dfi3_rddata_valid_w0 (dfi_rddata_valid_w0[3]),
    .dfi3_rddata_valid_w1 (dfi_rddata_valid_w1[3]),
    .dfi3_init_start      (dfi_init_start[3]),
    .dfi3_init_complete   (dfi_init_complete[3]),
    // channel 4
    .dfi4_address_p0      (dfi_address_p0[4]),
    .dfi4_address_p1      (dfi_address_p1[4]),
    .dfi4_cs_p0           (dfi_cs_p0[4]),
    .dfi4_cs_p1           (dfi_cs_p1[4]),
    .dfi4_wrdata_en_p0    (dfi_wrdata_en_p0[4]),
    .dfi4_wrdata_en_p1    (dfi_wrdata_en_p1[4]),
    .dfi4_wrdata_p0       (dfi_wrdata_p0[4]),
    .dfi4_wrdata_p1       (dfi_wrdata_p1[4]),
    .dfi4_rddata_en_p0    (dfi_rddata_en_p0[4]),
    .dfi4_rddata_en_p1    (dfi_rddata_en_p1[4]),
    .dfi4_rddata_w0       (dfi_rddata_w0[4]),
    .dfi4_rddata_w1       (dfi_rddata_w1[4]),
    .dfi4_rddata_valid_w0 (dfi_rddata_valid_w0[4]),
    .dfi4_rddata_valid_w1 (dfi_rddata_valid_w1[4]),
    .dfi4_init_start      (dfi_init_start[4]),
    .dfi4_init_complete   (dfi_init_complete[4]),
    // channel 5
    .dfi5_address_p0      (dfi_address_p0[5]),
    .dfi5_address_p1      (dfi_address_p1[5]),
    .dfi5_cs_p0           (dfi_cs_p0[5]),
    .dfi5_cs_p1           (dfi_cs_p1[5]),
    .dfi5_wrdata_en_p0    (dfi_wrdata_en_p0[5]),
    .dfi5_wrdata_en_p1    (dfi_wrdata_en_p1[5]),
    .dfi5_wrdata_p0       (dfi_wrdata_p0[5]),
    .dfi5_wrdata_p1       (dfi_wrdata_p1[5]),
    .dfi5_rddata_en_p0    (dfi_rddata_en_p0[5]),
    .dfi5_rddata_en_p1    (dfi_rddata_en_p1[5]),
    .dfi5_rddata_w0       (dfi_rddata_w0[5]),
    .dfi5_rddata_w1       (dfi_rddata_w1[5]),
    .dfi5_rddata_valid_w0 (dfi_rddata_valid_w0[5]),
    .dfi5_rddata_valid_w1 (dfi_rddata_valid_w1[5]),
    .dfi5_init_start      (dfi_init_start[5]),
    .dfi5_init_complete   (dfi_init_complete[5]),
    // channel 6
    .dfi6_address_p0      (dfi_address_p0[6]),
    .dfi6_address_p1      (dfi_address_p1[6]),
    .dfi6_cs_p0           (dfi_cs_p0[6]),
    .dfi6_cs_p1           (dfi_cs_p1[6]),
    .dfi6_wrdata_en_p0    (dfi_wrdata_en_p0[6]),
    .dfi6_wrdata_en_p1    (dfi_wrdata_en_p1[6]),
    .dfi6_wrdata_p0       (dfi_wrdata_p0[6]),
    .dfi6_wrdata_p1       (dfi_wrdata_p1[6]),
    .dfi6_rddata_en_p0    (dfi_rddata_en_p0[6]),
    .dfi6_rddata_en_p1    (dfi_rddata_en_p1[6]),
    .dfi6_rddata_w0       (dfi_rddata_w0[6]),
    .dfi6_rddata_w1       (dfi_rddata_w1[6]),
    .dfi6_rddata_valid_w0 (dfi_rddata_valid_w0[6]),
    .dfi6_rddata_valid_w1 (dfi_rddata_valid_w1[6]),
    .dfi6_init_start      (dfi_init_start[6]),
    .dfi6_init_complete   (dfi_init_complete[6]),
    // channel 7
    .dfi7_address_p0      (dfi_address_p0[7]),
    .dfi7_address_p1      (dfi_address_p1[7]),
    .dfi7_cs_p0           (dfi_cs_p0[7]),
    .dfi7_cs_p1           (dfi_cs_p1[7]),
    .dfi7_wrdata_en_p0    (dfi_wrdata_en_p0[7]),
    .dfi7_wrdata_en_p1    (dfi_wrdata_en_p1[7]),
    .dfi7_wrdata_p0       (dfi_wrdata_p0[7]),
    .dfi7_wrdata_p1       (dfi_wrdata_p1[7]),
    .dfi7_rddata_en_p0    (dfi_rddata_en_p0[7]),
    .dfi7_rddata_en_p1    (dfi_rddata_en_p1[7]),
    .dfi7_rddata_w0       (dfi_rddata_w0[7]),
    .dfi7_rddata_w1       (dfi_rddata_w1[7]),
    .dfi7_rddata_valid_w0 (dfi_rddata_valid_w0[7]),
    .dfi7_rddata_valid_w1 (dfi_rddata_valid_w1[7]),
    .dfi7_init_start      (dfi_init_start[7]),
    .dfi7_init_complete   (dfi_init_complete[7]),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr)
  );

  // ==========================================================================
  // Rank models, drivers and monitors
  // ==========================================================================
  for (genvar c = 0; c < 8; c++) begin : g_rank
    dmc_dfi_rank u_rank (
      .dfi_clk         (dfi_clk[c]),
      .channel         (3'(c)),
      .core_rst_n      (core_rst_n),
      .address_p0      (dfi_address_p0[c]),
      .address_p1      (dfi_address_p1[c]),
      .cs_p0           (dfi_cs_p0[c]),
      .cs_p1           (dfi_cs_p1[c]),
      .wrdata_en_p0    (dfi_wrdata_en_p0[c]),
      .wrdata_en_p1    (dfi_wrdata_en_p1[c]),
      .wrdata_p0       (dfi_wrdata_p0[c]),
      .wrdata_p1       (dfi_wrdata_p1[c]),
      .rddata_en_p0    (dfi_rddata_en_p0[c]),
      .rddata_en_p1    (dfi_rddata_en_p1[c]),
      .rddata_w0       (dfi_rddata_w0[c]),
      .rddata_w1       (dfi_rddata_w1[c]),
      .rddata_valid_w0 (dfi_rddata_valid_w0[c]),
      .rddata_valid_w1 (dfi_rddata_valid_w1[c]),
      .init_start      (dfi_init_start[c]),
      .init_complete   (dfi_init_complete[c])
    );
  end

  dmc_fabric_driver u_fabric (
    .core_clk       (core_clk),
    .fw_valid       (fw_valid),
    .fw_ready       (fw_ready),
    .fw_data        (fw_data),
    .fw_id          (fw_id),
    .fw_last        (fw_last),
    .fw_bytes       (fw_bytes),
    .fw_cpl_valid   (fw_cpl_valid),
    .fw_cpl_id      (fw_cpl_id),
    .fw_cpl_status  (fw_cpl_status),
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
    .fr_rsp_status  (fr_rsp_status)
  );

  dmc_apb_master u_apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Timeouts and watchdog
  // ==========================================================================
  longint max_cycles       = 40000;
  longint completion_limit = 10000;
  longint response_limit   = 20000;

  always @(posedge core_clk) begin
    scoreboard::completion_check(cycle);
    if (ok_order.size() > 0 && frames[ok_order[0]].last_beat_at >= 0 &&
        cycle - frames[ok_order[0]].last_beat_at > completion_limit) begin
      fail($sformatf("no completion for frame %0d (ID %0d) %0d cycles after its last beat",
                     ok_order[0], frames[ok_order[0]].id, completion_limit));
      void'(ok_order.pop_front());
    end
    if (error_wait.size() > 0 && cycle - frames[error_wait[0]].last_beat_at > 16) begin
      fail($sformatf("no error completion for frame %0d (ID %0d)", error_wait[0],
                     frames[error_wait[0]].id));
      void'(error_wait.pop_front());
    end
    if (requests.size() > 0 && cycle - requests[0].accepted > response_limit) begin
      fail($sformatf("no response for the read of ID %0d accepted at %0d", requests[0].id,
                     requests[0].accepted));
      void'(requests.pop_front());
    end
    if (cycle % 4096 == 0) frame_store::prune(requests.size() > 0 ? requests[0].accepted : cycle);
    if (cycle > max_cycles) begin
      error_count++;
      $display("BENCH ERROR cycle %0d: watchdog after %0d cycles", cycle, max_cycles);
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  longint apb_done_at;

  // queued at this edge; the setup phase starts in the cycle it begins
  task automatic apb_transfer(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    int ticket;
    ticket = apb_tickets++;
    apb_requests.push_back('{ticket, write, address, wdata});
    while (!apb_results.exists(ticket)) @(posedge apb_clk);
    rdata   = apb_results[ticket].rdata;
    error   = apb_results[ticket].error;
    aborted = apb_results[ticket].aborted;
    apb_done_at = apb_results[ticket].done_at;
    apb_results.delete(ticket);
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_transfer(0, address, '0, data, error, aborted);
    if (aborted) fail($sformatf("read of %h aborted", address));
    else if (error) fail($sformatf("PSLVERR on the read of %h", address));
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data);
    bit          error;
    bit          aborted;
    logic [31:0] rdata;
    longint      limit;
    if (address == REG_REGION) region_set(data, cycle);
    limit = longint'(data[22:0]);
    if (address == REG_LIVE_LIMIT && limit > live_limit) live_limit = limit;
    apb_transfer(1, address, data, rdata, error, aborted);
    if (aborted) fail($sformatf("write of %h aborted", address));
    else if (error) fail($sformatf("PSLVERR on the write of %h to %h", data, address));
    if (address == REG_LIVE_LIMIT) live_limit = limit;
  endtask

  task automatic apb_expect(input logic [7:0] address, input logic [31:0] expected,
                            input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  // a write that must be refused and leave the register as it was
  task automatic apb_write_refused(input logic [7:0] address, input logic [31:0] data,
                                   input string name);
    bit          error;
    bit          aborted;
    logic [31:0] rdata;
    logic [31:0] previous;
    logic [31:0] after;
    apb_read(address, previous);
    apb_transfer(1, address, data, rdata, error, aborted);
    if (!error) fail($sformatf("%s write of %h completed without PSLVERR", name, data));
    apb_read(address, after);
    if (after !== previous) fail($sformatf("refused %s write changed it to %h", name, after));
  endtask

  logic [31:0] relocations_read;
  logic [31:0] passovers_read;

  task automatic check_counters();
    logic [31:0] data;
    repeat (400) @(posedge core_clk);
    apb_expect(REG_FRAMES_STORED, 32'(exp_frames_stored), "FRAMES_STORED");
    apb_expect(REG_FRAMES_READ, 32'(exp_frames_read), "FRAMES_READ");
    apb_expect(REG_WRITE_ERRORS, 32'(exp_write_errors), "WRITE_ERRORS");
    apb_expect(REG_READ_CRC_ERR, 32'(exp_read_crc), "READ_CRC_ERR");
    apb_expect(REG_ECC_CORRECTED, 32'(exp_ecc_corrected), "ECC_CORRECTED");
    apb_expect(REG_ECC_UNCORR, 32'(exp_ecc_uncorr), "ECC_UNCORR");
    apb_expect(REG_LIVE_BURSTS, 32'(exp_live_bursts), "LIVE_BURSTS");
    apb_read(REG_STATUS, data);
    if (data[0] !== 1'b1 || data[2] !== 1'b0) fail($sformatf("STATUS reads %h when quiet", data));
    if (data[1] !== 1'b0 && exp_live_bursts != 0) begin
      fail($sformatf("STATUS.EMPTY is 1 with %0d live bursts", exp_live_bursts));
    end

    // a dead copy of a released frame may still be moving for a while
    for (int n = 0; n < 40 && data[1] !== 1'b1 && exp_live_bursts == 0; n++) begin
      repeat (256) @(posedge core_clk);
      apb_read(REG_STATUS, data);
    end
    if (data[1] !== 1'b1 && exp_live_bursts == 0) fail("STATUS.EMPTY is 0 with no live burst");
    apb_read(REG_RELOCATIONS, data);
    relocations_read = data;
    if (longint'(data) > frame_copies) begin
      fail($sformatf("RELOCATIONS reads %0d with %0d copies written", data, frame_copies));
    end
    apb_read(REG_PASSOVERS, data);
    passovers_read = data;
  endtask

  // ==========================================================================
  // Bring-up and resets
  // ==========================================================================
  // Reset edges are driven at the falling edge of core_clk, so no register on
  // a derived clock can take them in the same step as the rising edge.
  task automatic assert_core_reset();
    reset_assert_at = cycle + 1;
    @(negedge core_clk);
    core_rst_n = 0;
  endtask

  // core_rst_n rises at the next edge; drivers may act in that cycle
  task automatic release_core_reset();
    scoreboard::core_reset(cycle + 1);
    reset_release_at = cycle + 2;
    @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    longint      limit;
    limit = cycle + 12000;
    status = '0;
    while (status[0] !== 1'b1) begin
      if (cycle > limit) begin
        fail("STATUS.READY not set 12000 cycles after the core reset");
        return;
      end
      repeat (64) @(posedge core_clk);
      apb_read(REG_STATUS, status);
    end
    for (int c = 0; c < 8; c++) begin
      if (!slots_running[c]) fail($sformatf("STATUS.READY while channel %0d has no slots", c));
    end
    for (int c = 1; c < 8; c++) begin
      if (((group_start[c] - group_start[0] - CHANNEL_PHASE * c) % GROUP_CYCLES + GROUP_CYCLES) %
          GROUP_CYCLES != 0) begin
        fail($sformatf("channel %0d groups start at %0d, channel 0 at %0d", c, group_start[c],
                       group_start[0]));
      end
    end
  endtask

  int reset_cycles = 20;

  task automatic bring_up();
    repeat (3) @(posedge apb_clk);
    apb_rst_n <= 1;
    repeat (reset_cycles) @(posedge core_clk);
    release_core_reset();
    wait_ready();
  endtask

  task automatic enable();
    apb_write(REG_CTRL, 32'h1);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  task automatic traffic(longint duration);
    longint end_at;
    end_at = cycle + duration;
    while (cycle < end_at) begin
      @(posedge core_clk);
      traffic_gen::step();
    end
  endtask

  // read back and release everything still stored
  task automatic traffic_drain(longint limit);
    longint end_at;
    make_writes = 0;
    make_reads  = 1;
    release_percent = 100;
    foreach (holding[n]) holding[n].ready_at = 0;
    end_at = cycle + limit;
    while (writing.size() > 0 || holding.size() > 0 || reading.size() > 0 ||
           write_queue.size() > 0 || write_in_progress) begin
      @(posedge core_clk);
      traffic_gen::step();
      foreach (holding[n]) holding[n].ready_at = 0;
      if (cycle > end_at) begin
        fail($sformatf("traffic not drained: %0d writing, %0d stored, %0d reading",
                       writing.size(), holding.size(), reading.size()));
        return;
      end
    end
  endtask

  task automatic wait_quiet(longint limit);
    longint end_at;
    end_at = cycle + limit;
    while (!scoreboard::idle() || write_in_progress) begin
      @(posedge core_clk);
      if (cycle > end_at) begin
        fail($sformatf("not quiet: %0d to write, %0d to read, %0d completions, %0d responses",
                       write_queue.size(), read_queue.size(), ok_order.size() + error_wait.size(),
                       requests.size()));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Single frames
  // ==========================================================================
  function automatic int send_frame(int id, int length, bit [31:0] fcs_error = 0);
    int sequence_number;
    sequence_number = frame_data::create(id, length, fcs_error);
    write_queue.push_back(sequence_number);
    return sequence_number;
  endfunction

  function automatic void request_read(int id, bit with_release, longint not_before = 0,
                                       bit timed = 0);
    read_queue.push_back('{id, with_release, not_before, timed});
  endfunction

  task automatic wait_completed(int sequence_number, longint limit = 5000);
    longint end_at;
    end_at = cycle + limit;
    while (!frames[sequence_number].completed) begin
      @(posedge core_clk);
      if (cycle > end_at) begin
        fail($sformatf("frame %0d not completed", sequence_number));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Figures and verdict
  // ==========================================================================
  function automatic real gbps(longint bytes, longint cycles);
    return 8.0 * real'(bytes) / (real'(cycles) * period_ns);
  endfunction

  task automatic finish_run();
    $display("bound: %0d reads resolved, %0d in the first due slot, %0d misses",
             bound_resolved, bound_hits_first, bound_misses);
    $display("APB access phase %0d to %0d cycles over %0d transfers", u_apb.shortest_access,
             u_apb.longest_access, u_apb.transfers);
    $display("RELOCATIONS %0d, PASSOVERS %0d, frame copies %0d", relocations_read,
             passovers_read, frame_copies);
    $display("FIGURE cycles %0d", cycle);
    foreach (errors_of_kind[kind]) $display("errors of kind '%s': %0d", kind, errors_of_kind[kind]);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Run: workload and anylength
  // ==========================================================================
  task automatic run_rates(string prefix);
    longint warmup;
    longint window;
    longint write_from;
    longint read_from;
    longint stall_from;
    real    write_rate;
    real    read_rate;
    warmup = 2000;
    window = 8000;
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));
    bring_up();
    enable();
    write_rate_bits = RATE_GBPS * period_ns;
    read_rate_bits  = RATE_GBPS * period_ns;
    traffic(warmup);
    write_from = write_bytes_taken;
    read_from  = read_bytes_given;
    stall_from = write_stall_cycles;
    traffic(window);
    $display("write port held by fw_ready in %0d of %0d cycles, %0d frames stored at the end",
             write_stall_cycles - stall_from, window, holding.size());
    write_rate = gbps(write_bytes_taken - write_from, window);
    read_rate  = gbps(read_bytes_given - read_from, window);

    // frames still stored stay stored; the counters account for them
    write_rate_bits = 0.0;
    read_rate_bits  = 0.0;
    make_writes = 0;
    make_reads  = 0;
    wait_quiet(20000);
    check_counters();
    $display("FIGURE %swrite_gbps %0.1f", prefix, write_rate);
    $display("FIGURE %sread_gbps %0.1f", prefix, read_rate);
  endtask

  // ==========================================================================
  // Run: workload at steady state
  // ==========================================================================
  // The smallest region (r + c = 7) makes the walk lap within the run, and
  // one frame in 20 is kept until the end, so relocation runs in the window.
  // A kept frame enters the scan window D_WIN slots before the walk laps it,
  // and is found by the next scan. The scan's phase is not seen at the ports,
  // so the window starts one whole scan after that point and lasts two scan
  // times, so it holds at least one whole scan with relocation running.
  localparam int SCAN_CYCLES = 8192;
  localparam int WINDOW_CYCLES = 2 * 9216;

  task automatic test_workload();
    longint region_at;
    longint warmup;
    longint window;
    longint lap_at;
    longint write_from;
    longint read_from;
    longint stall_from;
    longint copies_from;
    longint starved_from;
    real    write_rate;
    real    read_rate;
    warmup = (longint'(lap_cycles(2, 5)) - WINDOW_CYCLES) / SCAN_CYCLES * SCAN_CYCLES +
             2 * SCAN_CYCLES;
    window = 2 * SCAN_CYCLES;
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));
    min_length   = 64;
    max_length   = 1536;
    whole_bursts = 1;
    long_percent = 5;
    long_age     = 1000000;
    void'($value$plusargs("long_percent=%d", long_percent));

    // The workload's recorded figures come from a first core reset of 21
    // cycles, one more than the other runs take.
    if (!$test$plusargs("reset_cycles")) reset_cycles = 21;
    bring_up();

    // Smallest region, admission at half of it. With c = 5 the channel slot
    // counters pass column group 31 when the walk laps.
    apb_write(REG_REGION, region_word(16'h0400, 2, 5));
    apb_write(REG_LIVE_LIMIT, 32'(region_slots(2, 5) / 2));
    region_at = cycle;
    lap_at    = region_at + longint'(lap_cycles(2, 5)) + GROUP_CYCLES;
    enable();
    write_rate_bits = RATE_GBPS * period_ns;
    read_rate_bits  = RATE_GBPS * period_ns;
    traffic(region_at + warmup - cycle);

    // measured window
    write_from  = write_bytes_taken;
    read_from   = read_bytes_given;
    stall_from  = write_stall_cycles;
    copies_from = frame_copies;
    starved_from = read_starved_cycles;
    traffic(window);
    $display("window cycles %0d to %0d: fw_ready held the write port in %0d cycles", cycle - window,
             cycle, write_stall_cycles - stall_from);
    $display("window: reads waited for a stored frame in %0d cycles, %0d relocated frames copied",
             read_starved_cycles - starved_from, frame_copies - copies_from);
    write_rate = gbps(write_bytes_taken - write_from, window);
    read_rate  = gbps(read_bytes_given - read_from, window);
    if (frame_copies == copies_from) fail("no relocation copy written in the window");

    // frames go on into the second lap, then are read back
    if (cycle < lap_at) traffic(lap_at - cycle);
    traffic(2000);
    write_rate_bits = 0.0;
    read_rate_bits  = 0.0;
    traffic_drain(30000);
    wait_quiet(20000);
    check_counters();
    if (relocations_read == 0) fail("RELOCATIONS is zero after a lap");
    $display("FIGURE write_gbps %0.1f", write_rate);
    $display("FIGURE read_gbps %0.1f", read_rate);
    $display("FIGURE read_bound_misses %0d", bound_misses);
  endtask

  task automatic test_anylength();
    min_length   = 64;
    max_length   = 8192;
    whole_bursts = 0;
    run_rates("anylength_");
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================
  // The first APB access after core_rst_n rises may be refused or answered.
  // A refused write must leave LIVE_LIMIT as it was; an answered STATUS read
  // must show the table clearing.
  task automatic apb_after_core_reset(bit with_write);
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    previous = 32'(live_limit);
    value    = previous ^ 32'h1;
    @(posedge core_rst_n);
    @(posedge apb_clk);
    if (with_write) begin
      apb_transfer(1, REG_LIVE_LIMIT, value, data, error, aborted);
      if (aborted) fail("APB write after a core reset aborted");
      if (!error) live_limit = longint'(value);
      note($sformatf("APB write right after a core reset: PSLVERR %b", error));
    end
    apb_transfer(0, REG_STATUS, '0, data, error, aborted);
    if (aborted) fail("APB read after a core reset aborted");
    else if (!error && (data[0] !== 1'b0 || data[2] !== 1'b1)) begin
      fail($sformatf("STATUS reads %h right after a core reset", data));
    end
    if (with_write) apb_expect(REG_LIVE_LIMIT, 32'(live_limit), "LIVE_LIMIT after a core reset");
  endtask

  // fabric and APB accesses in the first cycle after the reset ends
  task automatic core_reset_cycle(int hold, int old_ids [$], bit apb_access = 1);
    int     id;
    int     sequence_number;
    longint released;
    repeat (hold) @(posedge core_clk);
    traffic_gen::reset();
    write_queue.delete();
    read_queue.delete();
    id = traffic_gen::take_id();
    while (id inside {old_ids}) id = traffic_gen::take_id();
    sequence_number = send_frame(id, 256);
    foreach (old_ids[n]) request_read(old_ids[n], 0);
    last_request_at = -1;
    if (apb_access) begin
      fork
        release_core_reset();
        apb_after_core_reset(1);
      join
    end else begin
      release_core_reset();
    end
    released = reset_release_at;
    wait_completed(sequence_number, 6000);
    if (frames[sequence_number].first_beat_at - released < CLEAR_CYCLES) begin
      fail($sformatf("first beat taken %0d cycles after a core reset",
                     frames[sequence_number].first_beat_at - released));
    end
    if (old_ids.size() > 0 && last_request_at >= 0 && last_request_at - released < CLEAR_CYCLES) begin
      fail($sformatf("read request taken %0d cycles after a core reset", last_request_at - released));
    end
    wait_quiet(4000);
    apb_expect(REG_CTRL, 32'h1, "CTRL after a core reset");
    apb_expect(REG_FRAMES_STORED, 32'h1, "FRAMES_STORED after a core reset");
    traffic_gen::reset();
    holding.push_back('{id, sequence_number, cycle});
    for (int n = 0; n < id_free.size(); n++) begin
      if (id_free[n] == id) begin
        id_free.delete(n);
        break;
      end
    end
  endtask

  task automatic test_core_reset();
    int resets;
    int step;
    int offset;
    int old_ids [$];
    resets = 6;
    step   = 23;
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("step=%d", step));
    bring_up();
    enable();
    write_rate_bits = 0.5 * RATE_GBPS * period_ns;
    read_rate_bits  = 0.5 * RATE_GBPS * period_ns;
    min_age = 100;
    max_age = 800;
    for (int n = 0; n < resets; n++) begin
      offset = (step * n) % GROUP_CYCLES;
      traffic(500);
      old_ids.delete();
      foreach (holding[i]) if (old_ids.size() < 3) old_ids.push_back(holding[i].id);
      while (((cycle + 1 - group_start[0]) % GROUP_CYCLES + GROUP_CYCLES) % GROUP_CYCLES != offset) begin
        @(posedge core_clk);
        traffic_gen::step();
      end
      assert_core_reset();
      note($sformatf("core reset at group offset %0d", offset));
      core_reset_cycle(3 + n % 4, old_ids);
    end
    traffic(1000);
    make_writes = 0;
    make_reads  = 0;
    wait_quiet(8000);
    check_counters();
  endtask

  // ==========================================================================
  // Run: reset_init_held
  // ==========================================================================
  // The PHY stays initialized through a core reset and keeps init_complete at
  // 1. The reset exit must hold init_start until init_complete has fallen and
  // risen again, and issue PREab only after that.
  task automatic test_reset_init_held();
    int old_ids [$];
    bring_up();
    enable();
    write_rate_bits = 0.5 * RATE_GBPS * period_ns;
    read_rate_bits  = 0.5 * RATE_GBPS * period_ns;
    min_age = 100;
    max_age = 800;
    init_held = 1;
    for (int n = 0; n < 2; n++) begin
      traffic(1500);
      old_ids.delete();
      foreach (holding[i]) if (old_ids.size() < 3) old_ids.push_back(holding[i].id);
      assert_core_reset();
      note("core reset with init_complete held at 1");
      core_reset_cycle(4, old_ids);
    end
    traffic(1000);
    make_writes = 0;
    make_reads  = 0;
    wait_quiet(8000);
    check_counters();
  endtask

  // ==========================================================================
  // Run: apb_reset
  // ==========================================================================
  bit traffic_on = 0;

  task automatic background_traffic();
    while (traffic_on) begin
      @(posedge core_clk);
      traffic_gen::step();
    end
  endtask

  // three apb_clk cycles, in core cycles
  localparam int APB_RESET_GRACE = 32;

  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;
    bit          error;
    bit          aborted;
    bit          written;
    int          phases;
    int          sequence_number;
    int          id;
    longint      write_done_at;
    phases = 26;
    void'($value$plusargs("phases=%d", phases));
    bring_up();
    enable();
    write_rate_bits = 0.5 * RATE_GBPS * period_ns;
    read_rate_bits  = 0.5 * RATE_GBPS * period_ns;
    min_age = 100;
    max_age = 1500;
    traffic_on = 1;
    fork
      background_traffic();
    join_none

    // APB reset at each phase of a write followed by a read
    previous = 32'h0020_0000;
    for (int phase = 0; phase < phases; phase++) begin
      value   = 32'h0010_0000 + 32'(phase);
      written = 0;
      @(posedge apb_clk);
      fork
        begin
          apb_transfer(1, REG_LIVE_LIMIT, value, data, error, aborted);
          if (!aborted) begin
            if (error) fail("PSLVERR on a LIVE_LIMIT write");
            else written = 1;
          end
          if (!aborted && apb_rst_n) begin
            apb_transfer(0, REG_REGION, '0, data, error, aborted);
            if (!aborted && (error || data !== RESET_REGION)) begin
              fail($sformatf("REGION reads %h (PSLVERR %b) before an APB reset", data, error));
            end
          end
        end
        begin
          repeat (phase) @(posedge apb_clk);
          apb_rst_n <= 0;
          repeat (2) @(posedge apb_clk);
          apb_rst_n <= 1;
        end
      join

      // access in the first cycle after the reset ends
      apb_transfer(0, REG_LIVE_LIMIT, '0, data, error, aborted);
      if (aborted || error) fail($sformatf("first access after an APB reset at phase %0d failed", phase));
      else if (written && data !== value) begin
        fail($sformatf("LIVE_LIMIT reads %h after a completed write of %h", data, value));
      end else if (data !== value && data !== previous) begin
        fail($sformatf("LIVE_LIMIT reads %h after an APB reset cut its write of %h (was %h)", data,
                       value, previous));
      end
      previous = data;
      live_limit = longint'(data);
    end
    traffic_on = 0;
    wait_quiet(8000);
    apb_write(REG_LIVE_LIMIT, RESET_LIVE_LIMIT);
    check_counters();

    // two-cycle core reset during an APB write
    for (int delay = 2; delay <= 5; delay += 3) begin
      value = 32'h0018_0000 + 32'(delay);
      apb_read(REG_LIVE_LIMIT, previous);
      id = traffic_gen::take_id();
      sequence_number = send_frame(id, 1024);
      wait_completed(sequence_number);
      @(posedge apb_clk);
      fork
        begin
          apb_transfer(1, REG_LIVE_LIMIT, value, data, error, aborted);
          write_done_at = apb_done_at;
        end
        begin
          repeat (delay) @(posedge apb_clk);
          @(posedge core_clk);
          assert_core_reset();
          core_reset_cycle(1, '{id}, 0);
        end
      join
      // PSLVERR when the reset came before PREADY; the write may have reached the core side.
      // A PREADY within the reset's synchronization into apb_clk cannot know of it yet.
      if (aborted) fail("APB write aborted by a core reset");
      if (!error && write_done_at > reset_assert_at + APB_RESET_GRACE) begin
        fail($sformatf("APB write ended %0d cycles after a core reset began, without PSLVERR",
                       write_done_at - reset_assert_at));
      end
      apb_read(REG_LIVE_LIMIT, data);
      if (data !== previous && data !== value) begin
        fail($sformatf("write cut by a core reset left LIVE_LIMIT at %h", data));
      end
      if (!error && data !== value) fail($sformatf("completed write left LIVE_LIMIT at %h", data));
      note($sformatf("core reset %0d APB cycles into a write: PSLVERR %b", delay, error));
      live_limit = longint'(data);
    end
    apb_write(REG_LIVE_LIMIT, RESET_LIVE_LIMIT);
    make_writes = 1;
    make_reads  = 1;
    traffic(1000);
    make_writes = 0;
    make_reads  = 0;
    wait_quiet(8000);
    check_counters();
  endtask

  // ==========================================================================
  // Run: relocation
  // ==========================================================================
  int old_sequence [int];

  // act on a frame whose relocation read was seen
  task automatic moving_frame_action(int sequence_number, int action);
    int id;
    id = frames[sequence_number].id;
    case (action % 5)
      0: request_read(id, 0);
      1: begin
        request_read(id, 1);
        old_sequence.delete(id);
      end
      2: old_sequence[id] = send_frame(id, random_range(64, 3000));
      3: begin
        request_read(id, 0);
        request_read(id, 0);
      end
      default: ;
    endcase
  endtask

  // a double error that a relocation read takes must be written poisoned
  task automatic poison_check(int poisoned);
    bit [31:0] key;
    if (poison_on_read_at < 0) begin
      fail("no relocation read of the frame to be poisoned");
      return;
    end
    key = dram_access::burst_key(poisoned, 1);
    for (int n = 0; n < 16; n++) begin
      if (dram[key][n][39:32] != (dmc_code::encode(dram[key][n][31:0]) ^ POISON_MASK)) begin
        fail($sformatf("relocated copy of a poisoned burst has beat %0d not poisoned", n));
        break;
      end
    end
  endtask

  task automatic test_relocation();
    longint      end_at;
    longint      hold_at;
    int          actions;
    int          sequence_number;
    int          poisoned;
    read_event_t read_event;
    bit          acted [int];
    bit          poison_checked;
    end_at = 80000;
    void'($value$plusargs("end_at=%d", end_at));
    bring_up();
    apb_write(REG_REGION, region_word(16'h1230, 4, 3));
    enable();
    keep_read_events = 1;

    // long-lived frames under IDs 0 to 63, one in eight up to 8 KB so that a
    // channel moves up to 16 bursts of a frame, and one under 999 to be poisoned
    for (int id = 0; id < 64; id++) begin
      old_sequence[id] = send_frame(id, id == 7 ? 8192 : id % 8 == 7 ? random_range(1200, 8192) :
                                        random_range(64, 1200));
    end
    poisoned = send_frame(999, 1500);
    foreach (old_sequence[id]) wait_completed(old_sequence[id]);
    wait_completed(poisoned);
    for (int id = 0; id < 64; id += 8) request_read(id, 0);
    poison_on_read_sequence = poisoned;
    poison_on_read_burst    = 1;
    poison_on_read_beat     = 6;
    poison_on_read_mask     = 40'h0000_0101;
    poison_checked = 0;

    // light traffic on the other IDs while the walk comes round
    id_free.delete();
    for (int id = 1024; id < 4096; id++) id_free.push_back(id);
    write_rate_bits = 0.25 * RATE_GBPS * period_ns;
    read_rate_bits  = 0.25 * RATE_GBPS * period_ns;
    min_age = 200;
    max_age = 4000;
    max_length = 2048;
    whole_bursts = 0;
    actions = 0;
    hold_at = -1;
    while (cycle < end_at) begin
      @(posedge core_clk);
      traffic_gen::step();
      while (read_events.size() > 0) begin
        read_event = read_events.pop_front();
        sequence_number = read_event.sequence_number;
        if (read_event.burst != 0 || acted.exists(sequence_number)) continue;
        if (!old_sequence.exists(frames[sequence_number].id)) continue;
        if (old_sequence[frames[sequence_number].id] != sequence_number) continue;
        if (traffic_gen::read_outstanding(frames[sequence_number].id)) continue;
        acted[sequence_number] = 1;
        moving_frame_action(sequence_number, actions++);

        // hold the response port once while moved frames are read
        if (actions == 12) begin
          hold_at = cycle;
          rsp_hold = 1;
        end
      end
      if (hold_at >= 0 && cycle - hold_at > 1500) begin
        rsp_hold = 0;
        hold_at = -1;
      end
      // new frames stop early, because the horizon may hold them for a scan
      if (cycle == end_at - 8000) make_writes = 0;
      if (!poison_checked && poison_on_read_at >= 0 &&
          tag_location[tag_index(poisoned, 0)].written_at > poison_on_read_at + 600) begin
        poison_check(poisoned);
        poison_checked = 1;
        request_read(999, 0);
      end
    end
    rsp_hold = 0;
    note($sformatf("%0d moving frames acted on", actions));
    if (!poison_checked) poison_check(poisoned);

    // every long-lived frame reads back; the light traffic's frames stay stored
    make_writes = 0;
    make_reads  = 0;
    foreach (old_sequence[id]) request_read(id, 1);
    request_read(999, 1);
    wait_quiet(20000);
    check_counters();
    if (relocations_read == 0) fail("RELOCATIONS is zero after a lap");
    if (actions == 0) fail("no relocation read of a long-lived frame seen");
  endtask

  // ==========================================================================
  // Run: full_buffer
  // ==========================================================================
  longint fw_held_since = -1;
  bit     fw_first_beat = 1;

  always @(posedge core_clk) begin
    if (fw_valid && !fw_ready) begin
      if (fw_held_since < 0) fw_held_since = cycle;
    end else begin
      fw_held_since = -1;
    end
  end

  // whether the beat on the write port opens a frame
  always @(posedge core_clk) begin
    if (!core_rst_n) fw_first_beat = 1;
    else if (fw_valid && fw_ready) fw_first_beat = fw_last;
  end

  task automatic test_full_buffer();
    int     limit;
    int     stored [$];
    int     id;
    int     written;
    longint end_at;
    logic [31:0] data;
    limit = 600;
    bring_up();
    apb_write(REG_LIVE_LIMIT, 32'(limit));
    enable();

    // fill until admission holds the next frame
    written = 0;
    end_at = cycle + 30000;
    while (cycle < end_at) begin
      @(posedge core_clk);
      if (write_queue.size() == 0 && !(fw_held_since >= 0 && !write_in_progress)) begin
        id = traffic_gen::take_id();
        stored.push_back(frame_data::create(id, 64 * random_range(8, 24)));
        write_queue.push_back(stored[$]);
        written++;
      end
      if (fw_held_since >= 0 && cycle - fw_held_since > 1500) break;
    end
    if (fw_held_since < 0) fail("admission never held a frame");
    repeat (20) @(posedge core_clk);
    if (exp_live_bursts + 128 <= limit) begin
      fail($sformatf("admission holds a frame with %0d live bursts under LIVE_LIMIT %0d",
                     exp_live_bursts, limit));
    end
    apb_expect(REG_LIVE_BURSTS, 32'(exp_live_bursts), "LIVE_BURSTS while full");
    apb_read(REG_STATUS, data);
    if (data[1] !== 1'b0) fail("STATUS.EMPTY while the buffer is full");
    note($sformatf("admission held after %0d frames with %0d live bursts", written, exp_live_bursts));

    // releases make room, writes go on, then everything is released
    end_at = cycle + 30000;
    for (int n = 0; stored.size() > 0 || write_in_progress || write_queue.size() > 0; n++) begin
      if (stored.size() > 0 && frames[stored[0]].completed) request_read(frames[stored.pop_front()].id, 1);
      repeat (n < 20 ? 300 : 40) @(posedge core_clk);
      if (n < 20 && write_queue.size() == 0) begin
        id = traffic_gen::take_id();
        stored.push_back(frame_data::create(id, 64 * random_range(8, 24)));
        write_queue.push_back(stored[$]);
      end
      if (cycle > end_at) begin
        fail($sformatf("%0d frames not released", stored.size()));
        break;
      end
    end
    wait_quiet(20000);
    apb_write(REG_LIVE_LIMIT, RESET_LIVE_LIMIT);
    check_counters();
  endtask

  // ==========================================================================
  // Run: crc_errors
  // ==========================================================================
  task automatic test_crc_errors();
    int good [$];
    int sequence_number;
    int index;
    int length;
    bring_up();
    enable();

    // frames stored first, two of them later overwritten by bad frames
    good.push_back(send_frame(100, 300));
    good.push_back(send_frame(101, 64));
    good.push_back(send_frame(102, 8192));
    good.push_back(send_frame(103, 1000));
    good.push_back(send_frame(104, 4097));
    good.push_back(send_frame(105, 640));
    wait_quiet(10000);

    // bad FCS
    void'(send_frame(200, 500, 32'h0000_0001));
    void'(send_frame(100, 700, 32'h8000_0000));
    void'(send_frame(201, 64, 32'hFFFF_FFFF));
    void'(send_frame(202, 8192, 32'h0001_0000));

    // bad lengths with a valid FCS
    void'(send_frame(203, 40));
    void'(send_frame(204, 63));
    void'(send_frame(205, 8193));
    void'(send_frame(101, 9000));
    sequence_number = frame_data::create(206, 640);
    frames[sequence_number].odd_beat   = 3;
    frames[sequence_number].odd_bytes  = 32;
    frames[sequence_number].expect_cpl = CPL_LENGTH_ERROR;
    write_queue.push_back(sequence_number);

    // good ones between them
    good.push_back(send_frame(207, 64));
    good.push_back(send_frame(208, 8191));
    wait_quiet(10000);

    // nothing of the bad frames is stored
    for (int id = 200; id <= 206; id++) request_read(id, 0);
    foreach (good[n]) request_read(frames[good[n]].id, 0);
    wait_quiet(10000);

    // corruption that only the CRC sees: a payload byte, an FCS byte, the last byte
    repeat (200) @(posedge core_clk);
    foreach (good[n]) begin
      sequence_number = good[n];
      length = frames[sequence_number].length;
      case (n % 3)
        0: index = 64 * random_range(0, length / 64 - 1) + random_range(8, 63);
        1: index = length - random_range(1, 4);
        default: index = length - 1;
      endcase
      if (index % 64 < 8 && burst_tagged(length, index / 64)) index += 8;
      if (index >= length) index = length - 1;
      dram_access::corrupt_byte(sequence_number, index, 8'(1 << random_range(0, 7)));
      frames[sequence_number].expect_rsp = RSP_CRC_ERROR;
    end
    foreach (good[n]) request_read(frames[good[n]].id, 0);
    wait_quiet(10000);
    foreach (good[n]) request_read(frames[good[n]].id, 1);
    wait_quiet(10000);
    check_counters();
    if (exp_write_errors != 9) fail($sformatf("%0d error completions, expected 9", exp_write_errors));
  endtask

  // ==========================================================================
  // Run: ecc_errors
  // ==========================================================================
  // a stored beat of a frame, away from the tag of a first burst
  function automatic bit [31:0] ecc_target(int sequence_number, int burst, output int beat);
    beat = random_range(burst_tagged(frames[sequence_number].length, burst) ? 2 : 0, 15);
    return dram_access::burst_key(sequence_number, burst);
  endfunction

  task automatic test_ecc_errors();
    int          frames_used [$];
    int          sequence_number;
    int          beat;
    int          first_bit;
    int          second_bit;
    bit [31:0]   key;
    bit [39:0]   mask;
    bring_up();
    enable();
    for (int id = 0; id < 16; id++) frames_used.push_back(send_frame(id, random_range(200, 3000)));
    wait_quiet(10000);
    repeat (200) @(posedge core_clk);

    // single errors, data and check bits, one to three bursts a frame
    for (int n = 0; n < 8; n++) begin
      sequence_number = frames_used[n];
      for (int burst = 0; burst < bursts_of(frames[sequence_number].length) && burst < 3; burst++) begin
        key = ecc_target(sequence_number, burst, beat);
        mask = 40'h1 << random_range(0, 39);
        if (burst == 0 && n < 2) mask = 40'h1 << (32 + 7 * n);
        dram_access::flip(key, beat, mask);
      end
    end

    // double errors, and triple errors with a syndrome over 38
    for (int n = 8; n < 12; n++) begin
      sequence_number = frames_used[n];
      key = ecc_target(sequence_number, 1, beat);
      first_bit  = random_range(0, 38);
      second_bit = random_range(first_bit + 1, 39);
      dram_access::flip(key, beat, (40'h1 << first_bit) | (40'h1 << second_bit));
      frames[sequence_number].expect_rsp = RSP_UNCORRECTABLE;
    end
    mask = '0;
    for (int i = 0; i < 32; i++) if (dmc_code::position_of(i) inside {33, 34, 36}) mask[i] = 1;

    // The four beats of a DFI cycle are decoded side by side, so the triple
    // error goes in each beat position once.
    for (int lane = 0; lane < 4; lane++) begin
      sequence_number = frames_used[12 + lane];
      key  = dram_access::burst_key(sequence_number, 1);
      beat = 4 * random_range(1, 3) + lane;
      dram_access::flip(key, beat, mask);
      frames[sequence_number].expect_rsp = RSP_UNCORRECTABLE;
    end

    // every frame read twice, then released
    for (int n = 0; n < 16; n++) request_read(frames[frames_used[n]].id, 0);
    wait_quiet(10000);
    check_counters();
    for (int n = 0; n < 16; n++) request_read(frames[frames_used[n]].id, 1);
    wait_quiet(10000);
    check_counters();
    if (exp_ecc_corrected == 0 || exp_ecc_uncorr == 0) fail("no ECC event seen");
    lane_sweep();
  endtask

  // Each channel decodes the four beats of a DFI cycle in four lanes. In
  // every channel, each lane gets a single error at each of its 40 bit
  // positions, and then single errors alone in a burst, one lane at a time,
  // so a lane's corrected flag is counted on its own.
  task automatic lane_sweep();
    int        sweep [$];
    int        alone [$];
    int        next_data  [8][4];
    int        next_check [8][4];
    int        channel;
    int        lane;
    int        position;
    int        sequence_number;
    bit [31:0] key;
    for (int n = 0; n < 16; n++) sweep.push_back(send_frame(200 + n, 512));
    for (int n = 0; n < 8; n++) alone.push_back(send_frame(216 + n, 512));
    wait_quiet(10000);
    repeat (200) @(posedge core_clk);
    foreach (next_data[c, l]) begin
      next_data[c][l]  = 0;
      next_check[c][l] = 32;
    end

    // every beat of a sweep burst; the tag beats 0 and 1 take check bits only
    foreach (sweep[n]) begin
      for (int burst = 0; burst < 8; burst++) begin
        key     = dram_access::burst_key(sweep[n], burst);
        channel = tag_location[tag_index(sweep[n], burst)].channel;
        for (int beat = 0; beat < 16; beat++) begin
          lane = beat % 4;
          if (beat >= 2 && next_data[channel][lane] < 32) begin
            position = next_data[channel][lane]++;
          end else if (next_check[channel][lane] < 40) begin
            position = next_check[channel][lane]++;
          end else begin
            continue;
          end
          dram_access::flip(key, beat, 40'h1 << position);
        end
      end
    end
    foreach (next_data[c, l]) begin
      if (next_data[c][l] < 32 || next_check[c][l] < 40) begin
        fail($sformatf("lane %0d of channel %0d not swept", l, c));
      end
    end

    // one beat a burst: a data bit in lanes 0 to 3, then a check bit in each
    foreach (alone[n]) begin
      for (int burst = 0; burst < 8; burst++) begin
        key  = dram_access::burst_key(alone[n], burst);
        lane = n % 4;
        if (n < 4) dram_access::flip(key, 4 + lane, 40'h1 << random_range(0, 31));
        else dram_access::flip(key, lane, 40'h1 << random_range(32, 39));
      end
    end
    foreach (sweep[n]) request_read(frames[sweep[n]].id, 1);
    foreach (alone[n]) request_read(frames[alone[n]].id, 1);
    wait_quiet(10000);
    check_counters();
  endtask

  // ==========================================================================
  // Run: apb_regs
  // ==========================================================================
  task automatic test_apb_regs();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          sequence_number;
    logic [7:0]  unmapped [6];
    unmapped = '{8'h34, 8'h38, 8'h3C, 8'h40, 8'h80, 8'hFC};

    // the table is cleared right after the core reset
    repeat (3) @(posedge apb_clk);
    apb_rst_n <= 1;
    repeat (20) @(posedge core_clk);
    fork
      release_core_reset();
      apb_after_core_reset(0);
    join
    wait_ready();

    // reset values
    apb_expect(REG_CTRL, RESET_CTRL, "CTRL");
    apb_expect(REG_REGION, RESET_REGION, "REGION");
    apb_expect(REG_LIVE_LIMIT, RESET_LIVE_LIMIT, "LIVE_LIMIT");
    apb_expect(REG_STATUS, 32'h3, "STATUS");
    for (logic [7:0] address = REG_LIVE_BURSTS; address <= REG_PASSOVERS; address += 4) begin
      apb_expect(address, 32'h0, $sformatf("register %h", address));
    end

    // unmapped addresses, ignored low address bits, read-only registers
    foreach (unmapped[n]) begin
      apb_transfer(0, unmapped[n], '0, data, error, aborted);
      if (!error) fail($sformatf("read of unmapped %h without PSLVERR", unmapped[n]));
      apb_transfer(1, unmapped[n], 32'hFFFF_FFFF, data, error, aborted);
      if (!error) fail($sformatf("write to unmapped %h without PSLVERR", unmapped[n]));
    end
    apb_expect(8'h07, RESET_REGION, "REGION at 07");
    for (logic [7:0] address = REG_STATUS; address <= REG_PASSOVERS; address += 4) begin
      apb_write(address, 32'hFFFF_FFFF);
    end
    apb_expect(REG_STATUS, 32'h3, "STATUS after a write");
    apb_expect(REG_FRAMES_STORED, 32'h0, "FRAMES_STORED after a write");

    // reserved bits
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    apb_expect(REG_CTRL, 32'h0, "CTRL with reserved bits");
    apb_write(REG_LIVE_LIMIT, 32'hFFFF_FFFF);
    apb_expect(REG_LIVE_LIMIT, 32'h007F_FFFF, "LIVE_LIMIT with reserved bits");
    apb_write(REG_LIVE_LIMIT, RESET_LIVE_LIMIT);

    // REGION rules
    region_try(region_word(0, 9, 0), 0, 1, "REGION with r = 9");
    region_try(region_word(0, 0, 7), 0, 1, "REGION with c = 7");
    region_try(region_word(0, 3, 3), 0, 1, "REGION with r + c = 6");
    region_try(region_word(16'hFF80, 8, 0), 0, 1, "REGION past row 65535");
    region_try(region_word(16'hFF00, 8, 0) | 32'h8000_0000, 0, 1, "REGION at the top rows");
    region_try(region_word(16'h2000, 0, 6), 0, 1, "REGION with r = 0");
    region_try(region_word(16'h2000, 1, 6), 0, 1, "REGION with r = 1, c = 6");
    enable();
    region_try(region_word(0, 8, 6), 1, 1, "REGION while enabled");

    // STATUS.EMPTY is 0 from a frame's first beat until it is stored or dropped
    write_rate_bits = 10.0 * period_ns;
    empty_while_written(send_frame(11, 4096));
    empty_while_written(send_frame(12, 2048, 32'h10));
    write_rate_bits = 0.0;
    wait_quiet(8000);
    apb_expect(REG_STATUS, 32'h1, "STATUS with a frame stored");
    request_read(11, 1);
    wait_quiet(8000);
    apb_expect(REG_STATUS, 32'h3, "STATUS after the release");


    // counters and STATUS.EMPTY with a frame stored
    sequence_number = send_frame(7, 700);
    void'(send_frame(8, 300, 32'h4));
    wait_quiet(8000);
    apb_expect(REG_STATUS, 32'h1, "STATUS with a frame stored");
    apb_write(REG_CTRL, 32'h0);
    region_try(region_word(0, 8, 6), 0, 0, "REGION while a frame is stored");
    apb_expect(REG_FRAMES_STORED, 32'h2, "FRAMES_STORED");
    apb_expect(REG_WRITE_ERRORS, 32'h2, "WRITE_ERRORS");
    apb_expect(REG_LIVE_BURSTS, 32'(bursts_of(700)), "LIVE_BURSTS");

    // reads go on while disabled; the release empties the buffer
    request_read(7, 0);
    request_read(7, 1);
    wait_quiet(8000);
    request_read(7, 0);
    wait_quiet(8000);
    apb_expect(REG_FRAMES_READ, 32'h3, "FRAMES_READ");

    // The walk of this region reaches column groups 32 to 63 after 2,048
    // channel slots, and a frame written there must be read from there.
    enable();
    while (!upper_column_groups()) @(posedge core_clk);
    void'(send_frame(10, 2000));
    wait_quiet(8000);
    request_read(10, 1);
    wait_quiet(8000);
    apb_write(REG_CTRL, 32'h0);
    apb_expect(REG_FRAMES_READ, 32'h4, "FRAMES_READ in the upper column groups");
    apb_expect(REG_STATUS, 32'h3, "STATUS after the release");
    apb_write(REG_REGION, RESET_REGION);
    apb_expect(REG_REGION, RESET_REGION, "REGION back at reset");
    enable();
    void'(send_frame(9, 2000));
    wait_quiet(8000);
    request_read(9, 1);
    wait_quiet(8000);
    check_counters();
  endtask

  // STATUS read over and over while a slow frame goes through the write path
  task automatic empty_while_written(int sequence_number, int least_reads = 8);
    logic [31:0] data;
    int          reads;
    reads = 0;
    while (frames[sequence_number].first_beat_at < 0) @(posedge core_clk);
    while (!frames[sequence_number].completed) begin
      apb_read(REG_STATUS, data);
      if (!frames[sequence_number].completed) begin
        reads++;
        if (data[1] !== 1'b0) begin
          fail($sformatf("STATUS.EMPTY is 1 while frame %0d is in the write path", sequence_number));
        end
      end
    end
    if (reads < least_reads) begin
      fail($sformatf("STATUS read only %0d times while a frame was written", reads));
    end
  endtask

  // every channel's write pointer, and the next 32 slots, in column groups 32 to 63
  function automatic bit upper_column_groups();
    for (int c = 0; c < 8; c++) begin
      if (!slot_address(write_slot[c], row_base, row_bits, col_bits).column_group[5] ||
          !slot_address(write_slot[c] + 19'd32, row_base, row_bits, col_bits).column_group[5]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // a REGION write, accepted or refused as the reference model says
  task automatic region_try(input logic [31:0] word, input bit enabled, input bit empty,
                            input string name);
    if (region_write_ok(word, enabled, empty)) begin
      apb_write(REG_REGION, word);
      apb_expect(REG_REGION, word & 32'h007F_FFFF, name);
    end else begin
      apb_write_refused(REG_REGION, word, name);
    end
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================
  task automatic test_backpressure();
    bring_up();
    enable();
    write_gap_percent = 30;
    rsp_ready_percent = 50;
    write_rate_bits = RATE_GBPS * period_ns;
    read_rate_bits  = RATE_GBPS * period_ns;
    min_length   = 64;
    max_length   = 2048;
    whole_bursts = 0;
    traffic(3000);

    // response port held off while writes go on
    rsp_hold = 1;
    traffic(2000);
    rsp_hold = 0;
    traffic(1500);
    rsp_ready_percent = 100;
    write_gap_percent = 0;
    write_rate_bits = 0.0;
    read_rate_bits  = 0.0;
    traffic_drain(30000);
    wait_quiet(10000);
    check_counters();
  endtask

  // ==========================================================================
  // Run: read_latency
  // ==========================================================================
  // write BA of the group of channel c that starts at group_at
  function automatic int group_bank_address(int channel, longint group_at);
    longint groups;
    longint latest_group;
    latest_group = write_slot_at[channel] - SLOT_STEP * longint'(write_slot[channel] % 8);
    groups = (group_at - latest_group) / GROUP_CYCLES;
    return int'((longint'(write_slot[channel]) / 8 + groups) % 4);
  endfunction

  // start of a group of a channel, at least two groups on
  function automatic longint group_ahead(int channel);
    return group_start[channel] + ((cycle - group_start[channel]) / GROUP_CYCLES + 2) * GROUP_CYCLES;
  endfunction

  // bank of a tagged burst, and its first burst in a channel
  function automatic int burst_bank(int sequence_number, int burst);
    return int'(tag_location[tag_index(sequence_number, burst)].key[26:22]);
  endfunction

  function automatic int channel_burst(int sequence_number, int channel);
    for (int burst = 0; burst < tagged_bursts(frames[sequence_number].length); burst++) begin
      if (tag_location.exists(tag_index(sequence_number, burst)) &&
          tag_location[tag_index(sequence_number, burst)].channel == channel) return burst;
    end
    fail($sformatf("frame %0d has no burst in channel %0d", sequence_number, channel));
    return 0;
  endfunction

  // the first ACT of a burst at or after from must be at slot_at
  function automatic void expect_act(int sequence_number, int burst, longint from, longint slot_at,
                                     int slot);
    foreach (read_events[n]) begin
      if (read_events[n].sequence_number != sequence_number || read_events[n].burst != burst ||
          read_events[n].act_at < from) continue;
      if (read_events[n].act_at != slot_at) begin
        fail($sformatf("read requested for %0d: ACT at %0d, read slot %0d at %0d was free", from,
                       read_events[n].act_at, slot, slot_at));
      end
      return;
    end
    fail($sformatf("no ACT seen for the read requested for %0d", from));
  endfunction

  // Reads of one channel queued behind reads whose banks are in the write BA
  // of the group, which no read slot 0 allows. The last read's burst in the
  // channel is in a bank that slot 0 allows, and must take it.
  task automatic queued_reads(int channel, int bank_address, int blockers [$], int target);
    longint group_at;
    longint slot_at;
    int     burst;
    int     reads [int];
    int     seen;
    group_at = group_ahead(channel);
    while (group_bank_address(channel, group_at) != bank_address) group_at += GROUP_CYCLES;
    slot_at = group_at + read_act_offset(0);
    burst = channel_burst(target, channel);
    if (burst_bank(target, burst) / 8 == bank_address) fail("last queued read in a barred bank");

    // after read slot 7 of the group before
    read_events.delete();
    foreach (blockers[n]) request_read(frames[blockers[n]].id, 0, group_at - 11);
    request_read(frames[target].id, 0, group_at - 11);
    wait_quiet(8000);
    if (last_request_at > slot_at - 10) begin
      fail($sformatf("read queued %0d deep accepted at %0d, after its slot at %0d",
                     blockers.size(), last_request_at, slot_at));
    end
    expect_act(target, burst, group_at - 11, slot_at, 0);

    // every burst read once for each read of its frame
    foreach (blockers[n]) reads[blockers[n]] = 0;
    foreach (blockers[n]) reads[blockers[n]]++;
    reads[target] = 1;
    foreach (reads[sequence_number]) begin
      for (int b = 0; b < tagged_bursts(frames[sequence_number].length); b++) begin
        seen = 0;
        foreach (read_events[n]) begin
          if (read_events[n].sequence_number == sequence_number && read_events[n].burst == b) seen++;
        end
        if (seen != reads[sequence_number]) begin
          fail($sformatf("burst %0d of frame %0d read %0d times for %0d reads", b, sequence_number,
                         seen, reads[sequence_number]));
        end
      end
    end
  endtask

  task automatic test_read_latency();
    int          channel_seven [$];
    int          sequence_number;
    int          id;
    int          bank;
    longint      group_at;
    longint      slot_at;
    longint      accepted_at;
    int          distance;
    int          batch [$];
    int          bank_frame [32];
    int          channel;
    bit [31:0]   banks;
    bit [31:0]   tested;
    int          tested_frames [$];
    longint      tested_at [$];
    int          long_frame;
    int          large_frame;
    int          bank_address;
    int          blockers [$];
    bring_up();
    enable();
    keep_read_events = 1;
    for (int n = 0; n < 48; n++) void'(send_frame(n, 64));
    wait_quiet(8000);
    repeat (300) @(posedge core_clk);
    foreach (frames[s]) begin
      if (tag_location.exists(tag_index(s, 0)) && tag_location[tag_index(s, 0)].channel == 7) begin
        channel_seven.push_back(s);
      end
    end
    if (channel_seven.size() < 4) fail("too few frames on channel 7");

    // a read accepted 11 cycles before a read slot of channel 7 whose bank is free
    for (int slot = 0; slot < 8 && channel_seven.size() > 0; slot++) begin
      sequence_number = channel_seven[slot % channel_seven.size()];
      id   = frames[sequence_number].id;
      bank = burst_bank(sequence_number, 0);
      group_at = group_ahead(7);
      while (!read_bank_allowed(group_bank_address(7, group_at), slot, bank)) group_at += GROUP_CYCLES;
      slot_at = group_at + read_act_offset(slot);
      read_events.delete();
      request_read(id, 0, slot_at - 11, 1);
      wait_quiet(4000);
      accepted_at = last_request_at;
      if (accepted_at != slot_at - 11) begin
        fail($sformatf("request planned for %0d accepted at %0d", slot_at - 11, accepted_at));
      end
      expect_act(sequence_number, 0, accepted_at, slot_at, slot);
    end

    // reads 29 to 31 channel slots after the write
    for (int n = 0; n < 9; n++) begin
      distance = 29 + n % 3;
      id = 100 + n;
      sequence_number = send_frame(id, 64);
      while (!tag_location.exists(tag_index(sequence_number, 0))) @(posedge core_clk);
      while (int'(19'(write_slot[tag_location[tag_index(sequence_number, 0)].channel] -
                      tag_location[tag_index(sequence_number, 0)].channel_slot)) < distance) begin
        @(posedge core_clk);
      end
      request_read(id, 1);
      wait_quiet(4000);
    end

    // Frames of 8 bursts written back to back take consecutive slots, so
    // they start in one channel and in each of its 32 banks.
    for (int n = 0; n < 40; n++) batch.push_back(send_frame(200 + n, 512));
    long_frame  = send_frame(300, 1024);
    large_frame = send_frame(301, 8192);
    wait_quiet(8000);
    channel = tag_location[tag_index(batch[0], 0)].channel;
    banks = '0;
    foreach (batch[n]) begin
      if (tag_location[tag_index(batch[n], 0)].channel == channel) begin
        bank_frame[burst_bank(batch[n], 0)] = batch[n];
        banks[burst_bank(batch[n], 0)] = 1;
      end
    end
    if (banks != '1) fail($sformatf("frames start in %0d of the 32 banks of channel %0d",
                                    $countones(banks), channel));

    // each bank read in read slot 7 is free again in read slot 0 of the next group
    tested = '0;
    read_events.delete();
    group_at = group_ahead(channel);
    for (int turn = 0; turn < 64 && tested != '1; turn++) begin
      for (int b = 0; b < 32; b++) begin
        if (tested[b] || !read_bank_allowed(group_bank_address(channel, group_at), 7, b) ||
            !read_bank_allowed(group_bank_address(channel, group_at + GROUP_CYCLES), 0, b)) begin
          continue;
        end
        slot_at = group_at + read_act_offset(7);
        request_read(frames[bank_frame[b]].id, 0, slot_at - 11, 1);
        request_read(frames[bank_frame[b]].id, 0, slot_at + GROUP_CYCLES - SLOT_STEP * 7 - 11, 1);
        tested_frames.push_back(bank_frame[b]);
        tested_at.push_back(slot_at);
        tested[b] = 1;
        break;
      end
      group_at += GROUP_CYCLES;
    end
    if (tested != '1) fail($sformatf("read timers of banks %h not tested", ~tested));
    wait_quiet(8000);
    foreach (tested_frames[n]) begin
      slot_at = tested_at[n];
      expect_act(tested_frames[n], 0, slot_at - 11, slot_at, 7);
      slot_at += GROUP_CYCLES - SLOT_STEP * 7;
      expect_act(tested_frames[n], 0, slot_at - 11, slot_at, 0);
    end

    // queued 10 deep behind 4 banks, 13 deep behind 5 and 14 deep behind 5
    bank_address = (burst_bank(long_frame, channel_burst(long_frame, channel)) / 8 + 2) % 4;
    for (int n = 0; n < 10; n++) blockers.push_back(bank_frame[8 * bank_address + 3 + n % 4]);
    queued_reads(channel, bank_address, blockers, bank_frame[8 * ((bank_address + 2) % 4)]);
    blockers.delete();
    for (int n = 0; n < 13; n++) blockers.push_back(bank_frame[8 * bank_address + 3 + n % 5]);
    queued_reads(channel, bank_address, blockers, bank_frame[8 * ((bank_address + 2) % 4)]);
    blockers.push_back(bank_frame[8 * bank_address + 6]);
    queued_reads(channel, bank_address, blockers, long_frame);

    // behind two reads of 16 bursts each in the channel
    bank_address = burst_bank(large_frame, channel_burst(large_frame, channel)) / 8;
    blockers = '{large_frame, large_frame};
    queued_reads(channel, bank_address, blockers, bank_frame[8 * ((bank_address + 2) % 4)]);

    for (int n = 0; n < 48; n++) request_read(n, 1);
    wait_quiet(8000);
    check_counters();
    if (bound_misses > 0) fail($sformatf("%0d reads missed the latency bound", bound_misses));
  endtask

  // ==========================================================================
  // Runs of the smallest region
  // ==========================================================================
  // cycle by which the walk has lapped the smallest region once, counted
  // from its REGION write
  function automatic longint smallest_region_lap(longint from);
    return from + longint'(lap_cycles(4, 3)) + GROUP_CYCLES;
  endfunction

  // every frame of the list reads back whole, then is released
  task automatic read_back(int kept [$], longint limit);
    foreach (kept[n]) request_read(frames[kept[n]].id, 0);
    wait_quiet(limit);
    foreach (kept[n]) request_read(frames[kept[n]].id, 1);
    wait_quiet(limit);
  endtask

  // Run region_live_limit: a region of 2^15 slots with no LIVE_LIMIT write,
  // so the REGION write must lower LIVE_LIMIT from its reset value to half
  // the region. Admission must hold new frames while half the region is
  // still free, and every frame taken must complete and read back.
  task automatic test_region_live_limit();
    longint end_at;
    longint held_at;
    bring_up();
    apb_write(REG_REGION, region_word(16'h0400, 4, 3));
    enable();
    live_limit = longint'(region_slots(4, 3) / 2);
    write_rate_bits = RATE_GBPS * period_ns;
    make_reads   = 0;
    min_length   = 64;
    max_length   = 1536;
    whole_bursts = 1;
    end_at = cycle + 80000;
    held_at = -1;
    while (cycle < end_at) begin
      @(posedge core_clk);
      traffic_gen::step();
      // A frame held at its first beat is held by admission, whereas one held
      // later waits for the commit point.
      if (fw_held_since >= 0 && fw_first_beat && cycle - fw_held_since > 2000) begin
        held_at = cycle;
        break;
      end
    end
    note($sformatf("%0d live bursts, admission %s", exp_live_bursts,
                   held_at >= 0 ? "holds" : "never held"));
    if (held_at < 0) fail("admission never held in a region of 2^15 slots");
    write_rate_bits = 0.0;
    traffic_drain(60000);
    wait_quiet(20000);
    check_counters();
  endtask

  // Run region_lap: traffic goes on for one and a half laps of a region of
  // 2^15 slots, so the write pointer wraps while frames are committed.
  task automatic test_region_lap();
    longint lap_at;
    int     after_lap;
    bring_up();
    apb_write(REG_REGION, region_word(16'h0400, 4, 3));
    apb_write(REG_LIVE_LIMIT, 32'(region_slots(4, 3) / 2));
    lap_at = smallest_region_lap(cycle);
    enable();
    write_rate_bits = 0.5 * RATE_GBPS * period_ns;
    read_rate_bits  = 0.5 * RATE_GBPS * period_ns;
    traffic(lap_at - cycle);
    after_lap = 0;
    traffic(longint'(lap_cycles(4, 3)) / 2);
    foreach (frames[s]) if (frames[s].completed && frames[s].completed_at > lap_at) after_lap++;
    note($sformatf("%0d frames completed after the write pointer lapped", after_lap));
    if (after_lap == 0) fail("no frame completed after the write pointer lapped the region");
    write_rate_bits = 0.0;
    read_rate_bits  = 0.0;
    traffic_drain(30000);
    wait_quiet(20000);
    check_counters();
  endtask

  // Run horizon_passed: 256 one-burst frames in consecutive slots give the
  // scan far more than 8 candidates in one window, so the table fills and
  // the horizon stops at the first frame not entered while the walk goes on.
  // New frames keep coming, and none may be committed over a stored frame.
  task automatic test_horizon_passed();
    int     kept [$];
    longint end_at;
    bring_up();
    apb_write(REG_REGION, region_word(16'h0400, 4, 3));
    apb_write(REG_LIVE_LIMIT, 32'(region_slots(4, 3) / 2));
    end_at = smallest_region_lap(cycle) + 12000;
    enable();
    for (int id = 0; id < 256; id++) kept.push_back(send_frame(id, 64));
    foreach (kept[n]) wait_completed(kept[n], 20000);

    id_free.delete();
    for (int id = 1024; id < 4096; id++) id_free.push_back(id);
    write_rate_bits = 0.25 * RATE_GBPS * period_ns;
    read_rate_bits  = 0.25 * RATE_GBPS * period_ns;
    traffic(end_at - cycle);
    write_rate_bits = 0.0;
    read_rate_bits  = 0.0;
    traffic_drain(30000);
    read_back(kept, 20000);
    check_counters();
    note($sformatf("RELOCATIONS %0d, PASSOVERS %0d after the walk met the frames",
                   relocations_read, passovers_read));
  endtask

  // Run passover_mark: 24 frames of 8 KB back to back need more relocation
  // reads than the read slots give, so some are passed over while marked
  // moving. On the next lap the scan must find them again, and none may be
  // overwritten.
  task automatic test_passover_mark();
    int     kept [$];
    longint end_at;
    bring_up();
    apb_write(REG_REGION, region_word(16'h0400, 4, 3));
    apb_write(REG_LIVE_LIMIT, 32'(region_slots(4, 3) / 2));
    end_at = smallest_region_lap(cycle) + longint'(lap_cycles(4, 3)) + 12000;
    enable();
    for (int id = 0; id < 24; id++) kept.push_back(send_frame(id, 8192));
    foreach (kept[n]) wait_completed(kept[n], 20000);

    id_free.delete();
    for (int id = 1024; id < 4096; id++) id_free.push_back(id);
    write_rate_bits = 0.25 * RATE_GBPS * period_ns;
    read_rate_bits  = 0.25 * RATE_GBPS * period_ns;
    traffic(end_at - cycle);
    write_rate_bits = 0.0;
    read_rate_bits  = 0.0;
    traffic_drain(30000);
    read_back(kept, 30000);
    check_counters();
    note($sformatf("RELOCATIONS %0d, PASSOVERS %0d after two laps", relocations_read,
                   passovers_read));
    if (passovers_read == 0) fail("no frame passed over, so the case was not reached");
  endtask

  // ==========================================================================
  // Runs of reset exit, release and walk
  // ==========================================================================
  longint rank_group_zero [8];
  longint rank_slots_from [8];

  for (genvar c = 0; c < 8; c++) begin : g_rank_pointer
    always @(posedge core_clk) begin
      rank_group_zero[c] = g_rank[c].u_rank.group_zero;
      rank_slots_from[c] = g_rank[c].u_rank.slots_from;
    end
  end

  // reads of released IDs must not find a frame
  int released_watch [int];
  int released_found = 0;
  int released_answered = 0;

  always @(posedge core_clk) begin
    if (fr_rsp_valid && fr_rsp_ready && fr_rsp_last && released_watch.exists(int'(fr_rsp_id))) begin
      released_answered++;
    end
    if (fr_rsp_valid && fr_rsp_ready && fr_rsp_last && released_watch.exists(int'(fr_rsp_id)) &&
        fr_rsp_status != RSP_NOT_FOUND) begin
      released_found++;
      fail($sformatf("read of ID %0d, released at %0d, returned status %0d, expected NOT_FOUND",
                     fr_rsp_id, released_watch[int'(fr_rsp_id)], fr_rsp_status),
           "released frame still stored");
    end
  end

  // plain read of every released ID, after the descriptor queue has drained
  task automatic released_reads(int ids [$], longint released_at [int], longint limit);
    int     found_from;
    longint end_at;
    repeat (300) @(posedge core_clk);
    found_from = released_found;
    released_answered = 0;
    end_at = cycle + limit;
    foreach (ids[n]) begin
      released_watch[ids[n]] = int'(released_at[ids[n]]);
      request_read(ids[n], 0);
    end
    while (released_answered < ids.size() && cycle < end_at) @(posedge core_clk);
    if (released_answered < ids.size()) begin
      fail($sformatf("%0d of %0d reads of released IDs answered", released_answered, ids.size()));
    end

    // the scoreboard keeps a request whose OK response it refused
    for (int n = 0; n < requests.size(); n++) begin
      if (released_watch.exists(requests[n].id)) begin
        requests.delete(n);
        n--;
      end
    end
    wait_quiet(limit);
    released_watch.delete();
    if (released_found > found_from) begin
      note($sformatf("%0d of %0d released frames still stored", released_found - found_from,
                     ids.size()));
    end
  endtask

  // Run phy_skew: channel c's PHY finishes initialization 10 + 40c cycles
  // after init_start. Slot k of channel c must still be decided 16c cycles
  // after slot k of channel 0, so the write pointers of all channels agree
  // group by group, whichever channel runs first.
  task automatic test_phy_skew();
    int     kept [$];
    longint group_at;
    longint pointer [8];
    longint column_slots;
    init_held  = 1;
    init_fall  = 2;
    init_delay = 10;
    init_skew  = 40;
    bring_up();
    apb_write(REG_REGION, 32'h0061_0000);
    apb_write(REG_LIVE_LIMIT, 32'd16384);
    enable();
    kept.push_back(send_frame(1, 8192));
    wait_quiet(12000);
    kept.push_back(send_frame(2, 1536));
    kept.push_back(send_frame(3, 64));
    kept.push_back(send_frame(4, 4096));
    wait_quiet(12000);
    read_back(kept, 12000);

    // pointers at channel 0's group after the last first group, channel c 16c later
    group_at = group_start[0];
    for (int c = 1; c < 8; c++) begin
      while (group_at < rank_group_zero[c]) group_at += GROUP_CYCLES;
    end
    // After the REGION write a rank model knows its pointer from bank and row
    // alone until it sees a WR, so the pointers are compared modulo a column.
    column_slots = 32 << row_bits;
    for (int c = 0; c < 8; c++) begin
      pointer[c] = (group_at + CHANNEL_PHASE * c - rank_group_zero[c]) / GROUP_CYCLES * 8 +
                   rank_slots_from[c];
      pointer[c] = (pointer[c] % column_slots + column_slots) % column_slots;
      if (c > 0 && pointer[c] != pointer[0]) begin
        fail($sformatf({"channel %0d write pointer %0d (modulo %0d) in its group %0d cycles ",
                        "after channel 0's, expected %0d"},
                       c, pointer[c], column_slots, CHANNEL_PHASE * c, pointer[0]));
      end
    end
    check_counters();
  endtask

  // Run release_burst: reads with release of one descriptor SRAM back to back
  // while new frames of the same SRAM are committed. Every released frame
  // must be gone, and LIVE_BURSTS must count only the frames still stored.
  task automatic test_release_burst();
    int     stored [$];
    int     released [$];
    longint released_at [int];
    int     next_id;
    bring_up();
    enable();
    for (int id = 0; id < 640; id += 2) stored.push_back(id);
    foreach (stored[n]) void'(send_frame(stored[n], 64));
    wait_quiet(20000);
    next_id = 640;
    for (int round = 0; round < 16; round++) begin
      released.delete();
      for (int n = 0; n < 16; n++) begin
        released.push_back(stored.pop_front());
        released_at[released[n]] = cycle;
        request_read(released[n], 1);
      end
      for (int n = 0; n < 16; n++) begin
        void'(send_frame(next_id, 64));
        stored.push_back(next_id);
        next_id += 2;
      end
      wait_quiet(20000);
      released_reads(released, released_at, 20000);
    end
    note($sformatf("%0d of 256 released frames found by a later read", released_found));
    check_counters();
    foreach (stored[n]) request_read(stored[n], 1);
    wait_quiet(20000);
    check_counters();
  endtask

  // Run release_switch: each long-lived frame is read with release 0 to 12
  // cycles after the WR of its copy's last burst, around the switch. The
  // read returns the frame whole and the switch must be dropped, so no copy
  // stays stored. A copy's bursts take consecutive global slots from the
  // slot of its first burst, so the WR of each burst is known by channel
  // and channel slot once the first burst's tag is seen. The channels write
  // their bursts in their own groups, so the latest of these WRs completes
  // the copy. Channel slots count
  // on past the region, modulo 2^19, as the rank models number them.
  task automatic test_release_switch();
    localparam int FRAMES = 48;
    localparam int COPY_SPAN = 512;
    int     kept [$];
    int     ids [$];
    longint first_slot [int];
    longint last_wr [int];
    longint release_due [int];
    longint release_accepted [int];
    longint wr_at [longint];
    longint released_at [int];
    int     released [$];
    longint end_at;
    longint slot;
    longint key;
    int     sequence_number;
    int     near;
    int     late;
    longint copy_from;
    longint latest;
    write_command_t write_command;
    bring_up();
    apb_write(REG_REGION, region_word(16'h0400, 4, 3));
    apb_write(REG_LIVE_LIMIT, 32'd16384);
    end_at = smallest_region_lap(cycle) + longint'(lap_cycles(4, 3)) + 12000;
    enable();
    for (int n = 0; n < FRAMES; n++) begin
      ids.push_back(64 + 3 * n);
      kept.push_back(send_frame(ids[n], random_range(256, 3255)));
    end
    wait_quiet(20000);
    foreach (kept[n]) first_slot[kept[n]] = dram_access::global_slot(kept[n], 0);

    keep_write_commands = 1;
    while (cycle < end_at && release_accepted.size() < FRAMES) begin
      @(posedge core_clk);
      while (write_commands.size() > 0) begin
        write_command = write_commands.pop_front();
        wr_at[(longint'(write_command.channel_slot) << 3) | longint'(write_command.channel)] =
          write_command.at;
      end
      foreach (kept[n]) begin
        sequence_number = kept[n];
        if (release_due.exists(sequence_number)) begin
          if (!release_accepted.exists(sequence_number)) begin
            foreach (requests[r]) begin
              if (requests[r].id == ids[n] && requests[r].with_release) begin
                release_accepted[sequence_number] = requests[r].accepted;
              end
            end
          end
          continue;
        end
        slot = dram_access::global_slot(sequence_number, 0);
        if (slot == first_slot[sequence_number]) continue;

        // the copy is complete at the latest WR of its bursts, in any channel
        copy_from = tag_location[tag_index(sequence_number, 0)].written_at - COPY_SPAN;
        latest = -1;
        for (int b = 0; b < bursts_of(frames[sequence_number].length); b++) begin
          key = (slot + b) % (longint'(1) << 22);
          if (!wr_at.exists(key) || wr_at[key] < copy_from) begin
            latest = -1;
            break;
          end
          if (wr_at[key] > latest) latest = wr_at[key];
        end
        if (latest < 0) continue;
        last_wr[sequence_number] = latest;
        release_due[sequence_number] = latest + n % 13;
        request_read(ids[n], 1, release_due[sequence_number] - 1);
      end
    end
    keep_write_commands = 0;
    write_commands.delete();
    wait_quiet(20000);

    near = 0;
    late = 0;
    foreach (kept[n]) begin
      sequence_number = kept[n];
      if (!release_accepted.exists(sequence_number)) continue;
      if (release_accepted[sequence_number] - last_wr[sequence_number] inside {[0:12]}) near++;
      else late++;
    end
    note($sformatf("%0d frames released 0 to 12 cycles after their copy's last WR, %0d later, %0d %s",
                   near, late, FRAMES - release_accepted.size(), "not copied"));
    if (near == 0) fail("no frame released within 12 cycles of its copy's last WR");
    foreach (ids[n]) begin
      if (!release_accepted.exists(kept[n])) continue;
      released.push_back(ids[n]);
      released_at[ids[n]] = release_accepted[kept[n]];
    end
    released_reads(released, released_at, 20000);
    foreach (ids[n]) if (!release_accepted.exists(kept[n])) request_read(ids[n], 1);
    wait_quiet(20000);
    check_counters();
  endtask

  // Run horizon_walk: frames at full rate into a region of 2^15 slots for two
  // laps, one in three kept stored up to 11,000 bursts and the others read
  // with release as they complete. With +prefill (run horizon_prefill),
  // frames of 8 to 127 bursts are kept until prefill_bursts are live, and
  // then every frame is read with release 300 to 800 cycles after it
  // completes. horizon_full_run keeps 15,184 bursts first.
  //
  // The write port's stop and a frame's wait from its last beat to its
  // completion are held to the run's limit while the run goes on, and their
  // longest values to the specification's bounds at the end.
  localparam int     PREFILL_BURSTS  = 6992;
  localparam int     FULL_RUN_BURSTS = 15184;
  localparam longint STOP_BOUND_BASE = 23000;
  localparam longint WAIT_BOUND_BASE = 25048;

  int     prefill_bursts  = PREFILL_BURSTS;
  longint bound_cut       = 0;
  longint stop_limit      = 20000;
  longint stall_longest   = 0;
  longint stall_over_from = -1;
  bit     watch_write_port = 0;

  function automatic longint stop_bound();
    return 2 * live_limit + STOP_BOUND_BASE - bound_cut;
  endfunction

  function automatic longint wait_bound();
    return 2 * live_limit + WAIT_BOUND_BASE - bound_cut;
  endfunction

  always @(posedge core_clk) begin
    if (watch_write_port && fw_held_since >= 0) begin
      if (cycle - fw_held_since > stall_longest) stall_longest = cycle - fw_held_since;
      if (cycle - fw_held_since > stop_limit && stall_over_from != fw_held_since) begin
        stall_over_from = fw_held_since;
        fail($sformatf("write port held by fw_ready from cycle %0d for over %0d cycles, %s %0d",
                       fw_held_since, stop_limit, "expected at most", stop_limit));
      end
    end
  end

  // longest wait of a good frame from its last beat to its completion, or
  // to now for a frame still waiting
  task automatic longest_wait(output longint longest, output int longest_frame);
    longint wait_cycles;
    longest       = 0;
    longest_frame = -1;
    foreach (frames[s]) begin
      if (frames[s].expect_cpl != CPL_OK || frames[s].last_beat_at < 0) continue;
      wait_cycles = frames[s].completed ? frames[s].completed_at - frames[s].last_beat_at
                                        : cycle - frames[s].last_beat_at;
      if (wait_cycles > longest) begin
        longest       = wait_cycles;
        longest_frame = s;
      end
    end
  endtask

  task automatic test_horizon_walk(bit prefill);
    int     kept [$];
    int     kept_bursts;
    int     bursts;
    longint end_at;
    longint wait_longest;
    int     wait_frame;
    bring_up();
    apb_write(REG_REGION, region_word(16'h0400, 4, 3));
    apb_write(REG_LIVE_LIMIT, 32'd16384);

    // Above the default prefill the write port is expected to stop longer
    // than 20,000 cycles, so the run's limits become the specification's
    // bounds.
    if (prefill && prefill_bursts > PREFILL_BURSTS) begin
      stop_limit       = stop_bound();
      completion_limit = wait_bound();
    end
    note($sformatf("LIVE_LIMIT %0d: stop limit %0d, completion limit %0d, bounds %0d and %0d",
                   live_limit, stop_limit, completion_limit, stop_bound(), wait_bound()));

    end_at = cycle + 2 * longint'(lap_cycles(4, 3));
    enable();
    watch_write_port = 1;
    write_rate_bits = RATE_GBPS * period_ns;
    kept_bursts = 0;

    if (prefill) begin
      while (kept_bursts < prefill_bursts) begin
        bursts = random_range(8, 127);
        if (bursts > prefill_bursts - kept_bursts) bursts = prefill_bursts - kept_bursts;
        kept.push_back(send_frame(traffic_gen::take_id(), 64 * bursts));
        kept_bursts += bursts;
      end
      while (write_queue.size() > 0 || write_in_progress) @(posedge core_clk);
      whole_bursts    = 0;
      min_length      = 64;
      max_length      = 1563;
      min_age         = 300;
      max_age         = 800;
      release_percent = 100;
      while (cycle < end_at) begin
        @(posedge core_clk);
        traffic_gen::step();
      end
    end else begin
      make_reads = 0;
      while (cycle < end_at) begin
        @(posedge core_clk);
        traffic_gen::step();
        for (int n = 0; n < holding.size(); n++) begin
          if (holding[n].ready_at == longint'(64'h7FFF_FFFF_FFFF_FFFF)) continue;
          bursts = bursts_of(frames[holding[n].sequence_number].length);
          if (draw_below(3) == 0 && kept_bursts + bursts <= 11000) begin
            holding[n].ready_at = longint'(64'h7FFF_FFFF_FFFF_FFFF);
            kept_bursts += bursts;
          end else begin
            request_read(holding[n].id, 1);
            reading.push_back(holding[n].id);
            holding.delete(n);
            n--;
          end
        end
      end
    end
    note($sformatf("%0d bursts kept, longest write port stop %0d cycles", kept_bursts,
                   stall_longest));
    write_rate_bits = 0.0;
    traffic_drain(40000);
    foreach (kept[n]) request_read(frames[kept[n]].id, 1);
    // the kept frames read back at about 0.45 bursts a cycle
    wait_quiet(10000 + 3 * longint'(kept_bursts));
    watch_write_port = 0;
    check_counters();

    // the specification's bounds, apart from admission holds and full
    // descriptor update queues, which the ports do not show
    longest_wait(wait_longest, wait_frame);
    note($sformatf("longest write port stop %0d cycles, longest wait %s %0d cycles (frame %0d)",
                   stall_longest, "from a last beat to its completion", wait_longest, wait_frame));
    if (stall_longest > stop_bound()) begin
      fail($sformatf("write port stop of %0d cycles, over the bound of %0d (%s)", stall_longest,
                     stop_bound(), "2 x LIVE_LIMIT + 23,000"));
    end
    if (wait_longest > wait_bound()) begin
      fail($sformatf("frame %0d waited %0d cycles from its last beat to its completion, %s %0d (%s)",
                     wait_frame, wait_longest, "over the bound of", wait_bound(),
                     "2 x LIVE_LIMIT + 25,048"));
    end
  endtask

  // Run horizon_gaps: for a lap, kept frames of 64 bytes take turns with
  // frames of 8 to 24 bursts that are read with release as they complete,
  // so the kept frames leave gaps shorter than 128 slots all round the
  // region. Frames of 8 KB then follow back to back for several laps, each
  // read with release as it completes, and the kept frames are read back
  // with release at the end.
  localparam int     LONG_FRAME_LAPS = 4;
  localparam int     READ_CREDITS    = 16;
  localparam longint ID_REST_CYCLES  = 40000;

  typedef struct {
    int     id;
    longint free_at;
  } resting_id_t;

  int          release_pending [$];
  int          release_reading [$];
  resting_id_t resting_ids [$];

  // release reads of completed frames, and IDs back to the pool once rested
  function automatic void release_step();
    int sequence_number;
    for (int n = 0; n < release_pending.size(); n++) begin
      sequence_number = release_pending[n];
      if (!frames[sequence_number].completed) continue;
      if (requests.size() + read_queue.size() >= READ_CREDITS) break;
      request_read(frames[sequence_number].id, 1);
      release_reading.push_back(frames[sequence_number].id);
      release_pending.delete(n);
      n--;
    end
    for (int n = 0; n < release_reading.size(); n++) begin
      if (traffic_gen::read_outstanding(release_reading[n])) continue;
      resting_ids.push_back('{release_reading[n], cycle + ID_REST_CYCLES});
      release_reading.delete(n);
      n--;
    end
    while (resting_ids.size() > 0 && resting_ids[0].free_at <= cycle) begin
      id_free.push_back(resting_ids.pop_front().id);
    end
  endfunction

  // smallest and largest distance between the first slots of neighbouring
  // kept frames, round the region
  function automatic void kept_spacing(int kept [$], output longint smallest,
                                       output longint largest, output int wide);
    longint slots [$];
    longint region;
    longint distance;
    region = longint'(region_slots(row_bits, col_bits));
    foreach (kept[n]) slots.push_back(dram_access::global_slot(kept[n], 0) % region);
    slots.sort();
    smallest = region;
    largest  = 0;
    wide     = 0;
    foreach (slots[n]) begin
      distance = n + 1 < slots.size() ? slots[n + 1] - slots[n] : slots[0] + region - slots[n];
      if (distance < smallest) smallest = distance;
      if (distance > largest) largest = distance;
      if (distance > 128) wide++;
    end
  endfunction

  task automatic test_horizon_gaps();
    int          kept [$];
    int          long_frames [$];
    int          sequence_number;
    bit          keep_turn;
    longint      end_at;
    longint      no_id_cycles;
    longint      smallest;
    longint      largest;
    int          wide;
    logic [31:0] live_read;
    int          started;
    int          taken;
    int          completed;
    longint      wait_longest;
    int          wait_frame;
    longint      read_back_at;
    longint      held_from;
    longint      resumed_at;
    bring_up();
    apb_write(REG_REGION, 32'h0061_0000);
    apb_write(REG_LIVE_LIMIT, 32'd16384);
    stop_limit = stop_bound();
    note($sformatf("LIVE_LIMIT %0d: stop bound %0d, wait bound %0d", live_limit, stop_bound(),
                   wait_bound()));
    enable();
    watch_write_port = 1;

    // kept and released frames in turn
    end_at = cycle + longint'(lap_cycles(row_bits, col_bits));
    keep_turn = 1;
    no_id_cycles = 0;
    while (cycle < end_at) begin
      @(posedge core_clk);
      release_step();
      if (write_queue.size() >= 2) continue;
      if (id_free.size() == 0) begin
        no_id_cycles++;
        continue;
      end
      if (keep_turn) kept.push_back(send_frame(traffic_gen::take_id(), 64));
      else release_pending.push_back(send_frame(traffic_gen::take_id(), random_range(449, 1536)));
      keep_turn = !keep_turn;
    end

    // LIVE_BURSTS and the kept frames' slots, while the 8 KB frames start
    fork
      begin
        apb_read(REG_LIVE_BURSTS, live_read);
        note($sformatf("%0d frames of 64 bytes kept, LIVE_BURSTS %0d (bench %0d as the %s), %0d %s",
                       kept.size(), live_read, exp_live_bursts, "read ends", frame_copies,
                       "copies written"));
        while (!frames[kept[$]].completed) @(posedge core_clk);
        repeat (COMPLETION_DATA) @(posedge core_clk);
        kept_spacing(kept, smallest, largest, wide);
        note($sformatf("kept frames %0d to %0d slots apart, %0d spacings over 128 slots",
                       smallest, largest, wide));
      end
    join_none

    // frames of 8 KB back to back
    end_at = cycle + LONG_FRAME_LAPS * longint'(lap_cycles(row_bits, col_bits));
    while (cycle < end_at) begin
      @(posedge core_clk);
      release_step();
      if (write_queue.size() >= 2) continue;
      if (id_free.size() == 0) begin
        no_id_cycles++;
        continue;
      end
      long_frames.push_back(send_frame(traffic_gen::take_id(), random_range(8129, 8192)));
      release_pending.push_back(long_frames[$]);
    end

    // Frames still queued are withdrawn. The one on the port must be sent
    // whole, because fw_valid may not fall before its beat is taken.
    while (write_queue.size() > 0) begin
      sequence_number = write_queue.pop_back();
      release_pending.delete(release_pending.size() - 1);
      long_frames.delete(long_frames.size() - 1);
      id_free.push_back(frames[sequence_number].id);
      frames.delete(sequence_number);
    end
    started = 0;
    taken = 0;
    completed = 0;
    foreach (long_frames[n]) begin
      if (frames[long_frames[n]].first_beat_at >= 0) started++;
      if (frames[long_frames[n]].last_beat_at >= 0) taken++;
      if (frames[long_frames[n]].completed) completed++;
    end
    note($sformatf("frames of 8 KB: %0d started, %0d taken whole, %0d completed; %s %0d cycles",
                   started, taken, completed, "longest write port stop so far", stall_longest));
    if (no_id_cycles > 0) note($sformatf("no free ID in %0d cycles", no_id_cycles));

    // kept frames read back with release
    foreach (kept[n]) request_read(frames[kept[n]].id, 1);
    read_back_at = cycle;
    held_from    = fw_held_since;
    resumed_at   = -1;
    end_at = cycle + wait_bound();
    while (!scoreboard::idle() || release_pending.size() > 0 || release_reading.size() > 0) begin
      @(posedge core_clk);
      release_step();
      if (held_from >= 0 && resumed_at < 0 && fw_held_since != held_from) resumed_at = cycle;
      if (cycle > end_at) begin
        fail($sformatf("not drained %0d cycles after the read-back: %0d completions and %0d %s%s",
                       wait_bound(), ok_order.size(), requests.size() + read_queue.size(),
                       "reads outstanding", write_in_progress ? ", a frame on the write port" : ""));
        break;
      end
    end
    watch_write_port = 0;
    if (held_from >= 0) begin
      note($sformatf("write port held from cycle %0d, read-back from cycle %0d, %s", held_from,
                     read_back_at, resumed_at < 0 ? "port still held" :
                                   $sformatf("port free again at cycle %0d", resumed_at)));
    end
    check_counters();

    // bounds and completions
    started = 0;
    completed = 0;
    foreach (long_frames[n]) begin
      if (frames[long_frames[n]].first_beat_at >= 0) started++;
      if (frames[long_frames[n]].completed) completed++;
    end
    longest_wait(wait_longest, wait_frame);
    note($sformatf("longest write port stop %0d cycles, longest wait %s %0d cycles (frame %0d)",
                   stall_longest, "from a last beat to its completion", wait_longest, wait_frame));
    note($sformatf("frames of 8 KB: %0d sent, %0d completed", started, completed));
    if (stall_longest > stop_bound()) begin
      fail($sformatf("write port stop of %0d cycles, over the bound of %0d (%s)", stall_longest,
                     stop_bound(), "2 x LIVE_LIMIT + 23,000"));
    end
    if (wait_longest > wait_bound()) begin
      fail($sformatf("frame %0d waited %0d cycles from its last beat to its completion, %s %0d (%s)",
                     wait_frame, wait_longest, "over the bound of", wait_bound(),
                     "2 x LIVE_LIMIT + 25,048"));
    end
    if (completed < started) fail($sformatf("%0d of %0d frames of 8 KB not completed",
                                            started - completed, started));
  endtask

  // ==========================================================================
  // Run: commit_table
  // ==========================================================================
  // Isolated frames of 8 bursts, one every spacing cycles, each released
  // once it completes. A frame that meets an idle write path is committed 3
  // channel slots ahead of every write pointer, so every channel decides its
  // burst within two groups of the frame's last beat.
  localparam int IDLE_COMMIT_LIMIT = 2 * GROUP_CYCLES;

  task automatic idle_commits(int first_id, int count, int spacing);
    int     sequence_number;
    longint started;
    longint latency;
    longint shortest;
    longint longest;
    shortest = 64'h7FFF_FFFF;
    longest  = 0;
    for (int n = 0; n < count; n++) begin
      started = cycle;
      sequence_number = send_frame(first_id + n, 512);
      wait_completed(sequence_number, 2000);
      latency = frames[sequence_number].completed_at - frames[sequence_number].last_beat_at;
      if (latency > IDLE_COMMIT_LIMIT) begin
        fail($sformatf("frame %0d (ID %0d) met an idle write path and completed %0d cycles %s",
                       sequence_number, first_id + n, latency, "after its last beat"));
      end
      if (latency < shortest) shortest = latency;
      if (latency > longest) longest = latency;
      request_read(first_id + n, 1);
      while (cycle < started + spacing) @(posedge core_clk);
    end
    note($sformatf("%0d idle frames completed %0d to %0d cycles after their last beats", count,
                   shortest, longest));
  endtask

  // A plain read of a moving frame, held on the response port, keeps an
  // obstacle at the old start after the switch. Two reads of IDs never
  // written fill the first two read entries, so the held read takes the
  // third. Small frames keep the commit engine busy until the walk is past
  // the old start.
  task automatic held_read_passover(int sequence_number, longint old_written_at,
                                    output int followers [$]);
    read_event_t read_event;
    longint      end_at;
    bit          seen;
    end_at = smallest_region_lap(old_written_at);
    seen = 0;
    followers.delete();
    while (!seen && cycle < end_at) begin
      @(posedge core_clk);
      while (read_events.size() > 0) begin
        read_event = read_events.pop_front();
        if (read_event.sequence_number == sequence_number) seen = 1;
      end
    end
    if (!seen) begin
      fail($sformatf("no relocation read of frame %0d seen", sequence_number));
      return;
    end
    note($sformatf("relocation read of frame %0d seen, its read held", sequence_number));
    rsp_hold = 1;
    request_read(4000, 0);
    request_read(4001, 0);
    request_read(frames[sequence_number].id, 0);
    end_at = old_written_at + longint'(lap_cycles(4, 3)) + 600;
    while (cycle < end_at) begin
      if (cycle % 16 == 0) followers.push_back(send_frame(1000 + followers.size(), 64));
      @(posedge core_clk);
      read_events.delete();
    end
    rsp_hold = 0;
  endtask

  // Run commit_table: the commit point of an idle write path, a held read
  // met by the walk, and a full relocation table at an odd read delay.
  task automatic test_commit_table();
    int     kept [$];
    int     followers [$];
    int     held;
    longint held_written_at;
    longint region_at;
    longint end_at;
    bring_up();
    apb_write(REG_REGION, region_word(16'h0400, 4, 3));
    region_at = cycle;
    enable();
    keep_read_events = 1;

    // a frame of 40 bursts to be read while it moves, then 16 frames of
    // 8 KB in consecutive slots and in ID order, so one scan finds at least
    // 8 of them in its window and fills the table
    held = send_frame(40, 40 * 64);
    kept.push_back(held);
    for (int id = 0; id < 16; id++) kept.push_back(send_frame(id, 8192));
    foreach (kept[n]) wait_completed(kept[n], 20000);
    held_written_at = tag_location[tag_index(held, 0)].written_at;

    // isolated frames at 64 phases of the 2,048-slot period of the window
    // compares
    idle_commits(3000, 64, 331);
    wait_quiet(5000);
    read_events.delete();

    // After the commit point passes over the held read's obstacle, the next
    // candidate lies 40 to 47 slots past its start and must not be taken
    // for one inside it. No other obstacle stands in the commit point's way
    // in this run, so PASSOVERS counts this one at most.
    held_read_passover(held, held_written_at, followers);
    wait_quiet(20000);
    keep_read_events = 0;
    foreach (followers[n]) request_read(frames[followers[n]].id, 1);
    wait_quiet(20000);

    // the kept frames must all have been copied
    end_at = smallest_region_lap(region_at) + 16000;
    while (frame_copies < kept.size() && cycle < end_at) @(posedge core_clk);
    note($sformatf("%0d copies of kept frames written by cycle %0d", frame_copies, cycle));
    if (frame_copies < kept.size()) fail("not every kept frame was copied within a lap");

    // every kept frame reads back from its copy, then all are released, so
    // the table must empty and STATUS.EMPTY rise
    read_back(kept, 20000);
    check_counters();
    if (relocations_read < kept.size()) fail($sformatf("RELOCATIONS %0d", relocations_read));
    if (passovers_read > 1) fail($sformatf("PASSOVERS %0d with one obstacle met", passovers_read));
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    // At an odd read delay the relocation data reach the slices at the
    // other cycle parity from the other runs.
    if (test_name == "commit_table") read_delay = 7;
    void'($value$plusargs("read_delay=%d", read_delay));
    void'($value$plusargs("init_delay=%d", init_delay));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    max_cycles = 40000;
    if (test_name == "relocation") max_cycles = 120000;
    if (test_name == "workload") max_cycles = 150000;
    if (test_name inside {"region_live_limit", "region_lap", "horizon_passed", "passover_mark"}) begin
      max_cycles = 200000;
      completion_limit = 20000;
    end

    if (test_name == "phy_skew") completion_limit = 8000;
    if (test_name inside {"release_burst", "commit_table"}) max_cycles = 120000;
    if (test_name inside {"release_switch", "horizon_walk", "horizon_prefill", "horizon_full_run"}) begin
      max_cycles = 260000;
      completion_limit = 20000;
    end
    if (test_name == "horizon_full_run") prefill_bursts = FULL_RUN_BURSTS;

    // A frame held by the stop stays on the scoreboard past the wait bound,
    // so its late completion is still matched. The bound is checked on the
    // longest wait at the end.
    if (test_name == "horizon_gaps") begin
      max_cycles = 440000;
      completion_limit = max_cycles;
    end
    void'($value$plusargs("prefill_bursts=%d", prefill_bursts));
    // +bound_cut takes cycles off the horizon runs' bounds, so that their
    // checks can be seen to fail
    void'($value$plusargs("bound_cut=%d", bound_cut));

    // the horizon may hold new frames for a scan while a lap of frames moves
    if (test_name inside {"relocation", "workload"}) completion_limit = 20000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    verbose = $test$plusargs("verbose");
    seed_streams(seed);
    if (read_delay < 1 || read_delay > 16) begin
      fail($sformatf("read_delay %0d outside 1 to 16", read_delay));
      read_delay = 6;
    end
    if (prefill_bursts < 1 || prefill_bursts > 16256) begin
      fail($sformatf("prefill_bursts %0d outside 1 to 16,256", prefill_bursts));
      prefill_bursts = PREFILL_BURSTS;
    end
    traffic_gen::reset();
    $display("test %s, seed %0d, period %0.3f ns, read delay %0d", test_name, seed, period_ns,
             read_delay);
    case (test_name)
      "workload":     test_workload();
      "anylength":    test_anylength();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "relocation":   test_relocation();
      "full_buffer":  test_full_buffer();
      "crc_errors":   test_crc_errors();
      "ecc_errors":   test_ecc_errors();
      "apb_regs":     test_apb_regs();
      "backpressure": test_backpressure();
      "read_latency": test_read_latency();
      "reset_init_held": test_reset_init_held();
      "region_live_limit": test_region_live_limit();
      "region_lap":   test_region_lap();
      "horizon_passed": test_horizon_passed();
      "passover_mark": test_passover_mark();
      "phy_skew":     test_phy_skew();
      "release_burst": test_release_burst();
      "release_switch": test_release_switch();
      "horizon_walk": test_horizon_walk($test$plusargs("prefill"));
      "horizon_prefill": test_horizon_walk(1);
      "horizon_full_run": test_horizon_walk(1);
      "horizon_gaps": test_horizon_gaps();
      "commit_table": test_commit_table();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
