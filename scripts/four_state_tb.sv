// ============================================================================
// four_state_tb.sv : top-level outputs known after reset, four-state
// ============================================================================
module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.952;
  localparam real DFI_OFFSET  = 0.200;
  localparam real APB_PERIOD  = 10.0;
  localparam int  INIT_DELAY  = 16;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic       core_clk   = 1'b0;
  logic [7:0] dfi_clk    = '0;
  logic       apb_clk    = 1'b0;
  logic       scan_clk   = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       apb_rst_n  = 1'b0;
  logic       test_mode  = 1'b0;
  logic       scan_en    = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // Every dfi_clk follows core_clk inside the PHY window.
  initial begin
    #(DFI_OFFSET);
    forever #(CORE_PERIOD / 2) dfi_clk = ~dfi_clk;
  end

  initial begin
    #(3.137);
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [47:0]  scan_in        = '0;
  logic [47:0]  scan_out;

  logic         fw_valid       = 1'b0;
  logic         fw_ready;
  logic [511:0] fw_data        = '0;
  logic [11:0]  fw_id          = '0;
  logic         fw_last        = 1'b0;
  logic [6:0]   fw_bytes       = '0;
  logic         fw_cpl_valid;
  logic [11:0]  fw_cpl_id;
  logic [1:0]   fw_cpl_status;

  logic         fr_req_valid   = 1'b0;
  logic         fr_req_ready;
  logic [11:0]  fr_req_id      = '0;
  logic         fr_req_release = 1'b0;
  logic         fr_rsp_valid;
  logic         fr_rsp_ready   = 1'b1;
  logic [511:0] fr_rsp_data;
  logic [11:0]  fr_rsp_id;
  logic         fr_rsp_last;
  logic [6:0]   fr_rsp_bytes;
  logic [1:0]   fr_rsp_status;

  // DFI of channel 0
  logic [13:0] dfi0_address_p0;
  logic [13:0] dfi0_address_p1;
  logic        dfi0_cs_p0;
  logic        dfi0_cs_p1;
  logic        dfi0_wrdata_en_p0;
  logic        dfi0_wrdata_en_p1;
  logic [79:0] dfi0_wrdata_p0;
  logic [79:0] dfi0_wrdata_p1;
  logic        dfi0_rddata_en_p0;
  logic        dfi0_rddata_en_p1;
  logic [79:0] dfi0_rddata_w0       = '0;
  logic [79:0] dfi0_rddata_w1       = '0;
  logic        dfi0_rddata_valid_w0 = 1'b0;
  logic        dfi0_rddata_valid_w1 = 1'b0;
  logic        dfi0_init_start;
  logic        dfi0_init_complete;

  // DFI of channel 1
  logic [13:0] dfi1_address_p0;
  logic [13:0] dfi1_address_p1;
  logic        dfi1_cs_p0;
  logic        dfi1_cs_p1;
  logic        dfi1_wrdata_en_p0;
  logic        dfi1_wrdata_en_p1;
  logic [79:0] dfi1_wrdata_p0;
  logic [79:0] dfi1_wrdata_p1;
  logic        dfi1_rddata_en_p0;
  logic        dfi1_rddata_en_p1;
  logic [79:0] dfi1_rddata_w0       = '0;
  logic [79:0] dfi1_rddata_w1       = '0;
  logic        dfi1_rddata_valid_w0 = 1'b0;
  logic        dfi1_rddata_valid_w1 = 1'b0;
  logic        dfi1_init_start;
  logic        dfi1_init_complete;

  // DFI of channel 2
  logic [13:0] dfi2_address_p0;
  logic [13:0] dfi2_address_p1;
  logic        dfi2_cs_p0;
  logic        dfi2_cs_p1;
  logic        dfi2_wrdata_en_p0;
  logic        dfi2_wrdata_en_p1;
  logic [79:0] dfi2_wrdata_p0;
  logic [79:0] dfi2_wrdata_p1;
  logic        dfi2_rddata_en_p0;
  logic        dfi2_rddata_en_p1;
  logic [79:0] dfi2_rddata_w0       = '0;
  logic [79:0] dfi2_rddata_w1       = '0;
  logic        dfi2_rddata_valid_w0 = 1'b0;
  logic        dfi2_rddata_valid_w1 = 1'b0;
  logic        dfi2_init_start;
  logic        dfi2_init_complete;

  // DFI of channel 3
  logic [13:0] dfi3_address_p0;
  logic [13:0] dfi3_address_p1;
  logic        dfi3_cs_p0;
  logic        dfi3_cs_p1;
  logic        dfi3_wrdata_en_p0;
  logic        dfi3_wrdata_en_p1;
  logic [79:0] dfi3_wrdata_p0;
  logic [79:0] dfi3_wrdata_p1;
  logic        dfi3_rddata_en_p0;
  logic        dfi3_rddata_en_p1;
  logic [79:0] dfi3_rddata_w0       = '0;
  logic [79:0] dfi3_rddata_w1       = '0;
  logic        dfi3_rddata_valid_w0 = 1'b0;
  logic        dfi3_rddata_valid_w1 = 1'b0;
  logic        dfi3_init_start;
  logic        dfi3_init_complete;

  // DFI of channel 4
  logic [13:0] dfi4_address_p0;
  logic [13:0] dfi4_address_p1;
  logic        dfi4_cs_p0;
  logic        dfi4_cs_p1;
  logic        dfi4_wrdata_en_p0;
  logic        dfi4_wrdata_en_p1;
  logic [79:0] dfi4_wrdata_p0;
  logic [79:0] dfi4_wrdata_p1;
  logic        dfi4_rddata_en_p0;
  logic        dfi4_rddata_en_p1;
  logic [79:0] dfi4_rddata_w0       = '0;
  logic [79:0] dfi4_rddata_w1       = '0;
  logic        dfi4_rddata_valid_w0 = 1'b0;
  logic        dfi4_rddata_valid_w1 = 1'b0;
  logic        dfi4_init_start;
  logic        dfi4_init_complete;

  // DFI of channel 5
  logic [13:0] dfi5_address_p0;
  logic [13:0] dfi5_address_p1;
  logic        dfi5_cs_p0;
  logic        dfi5_cs_p1;
  logic        dfi5_wrdata_en_p0;
  logic        dfi5_wrdata_en_p1;
  logic [79:0] dfi5_wrdata_p0;
  logic [79:0] dfi5_wrdata_p1;
  logic        dfi5_rddata_en_p0;
  logic        dfi5_rddata_en_p1;
  logic [79:0] dfi5_rddata_w0       = '0;
  logic [79:0] dfi5_rddata_w1       = '0;
  logic        dfi5_rddata_valid_w0 = 1'b0;
  logic        dfi5_rddata_valid_w1 = 1'b0;
  logic        dfi5_init_start;
  logic        dfi5_init_complete;

  // DFI of channel 6
  logic [13:0] dfi6_address_p0;
  logic [13:0] dfi6_address_p1;
  logic        dfi6_cs_p0;
  logic        dfi6_cs_p1;
  logic        dfi6_wrdata_en_p0;
  logic        dfi6_wrdata_en_p1;
  logic [79:0] dfi6_wrdata_p0;
  logic [79:0] dfi6_wrdata_p1;
  logic        dfi6_rddata_en_p0;
  logic        dfi6_rddata_en_p1;
  logic [79:0] dfi6_rddata_w0       = '0;
  logic [79:0] dfi6_rddata_w1       = '0;
  logic        dfi6_rddata_valid_w0 = 1'b0;
  logic        dfi6_rddata_valid_w1 = 1'b0;
  logic        dfi6_init_start;
  logic        dfi6_init_complete;

  // DFI of channel 7
  logic [13:0] dfi7_address_p0;
  logic [13:0] dfi7_address_p1;
  logic        dfi7_cs_p0;
  logic        dfi7_cs_p1;
  logic        dfi7_wrdata_en_p0;
  logic        dfi7_wrdata_en_p1;
  logic [79:0] dfi7_wrdata_p0;
  logic [79:0] dfi7_wrdata_p1;
  logic        dfi7_rddata_en_p0;
  logic        dfi7_rddata_en_p1;
  logic [79:0] dfi7_rddata_w0       = '0;
  logic [79:0] dfi7_rddata_w1       = '0;
  logic        dfi7_rddata_valid_w0 = 1'b0;
  logic        dfi7_rddata_valid_w1 = 1'b0;
  logic        dfi7_init_start;
  logic        dfi7_init_complete;

  logic         apb_psel       = 1'b0;
  logic         apb_penable    = 1'b0;
  logic         apb_pwrite     = 1'b0;
  logic [7:0]   apb_paddr      = '0;
  logic [31:0]  apb_pwdata     = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         dfi_clk0;
  logic         dfi_clk1;
  logic         dfi_clk2;
  logic         dfi_clk3;
  logic         dfi_clk4;
  logic         dfi_clk5;
  logic         dfi_clk6;
  logic         dfi_clk7;

  assign {dfi_clk7, dfi_clk6, dfi_clk5, dfi_clk4, dfi_clk3, dfi_clk2, dfi_clk1, dfi_clk0} = dfi_clk;

  geelbek_dmc dut (.*);

  // ==========================================================================
  // PHY initialization
  // ==========================================================================
  // init_complete follows init_start after INIT_DELAY cycles of dfi_clk. An
  // unknown init_start counts as low here and is reported by the check.
  logic [7:0] init_start;
  logic [7:0] init_complete;
  logic [INIT_DELAY-1:0] init_delay [8];

  assign init_start = {dfi7_init_start, dfi6_init_start,
                       dfi5_init_start, dfi4_init_start,
                       dfi3_init_start, dfi2_init_start,
                       dfi1_init_start, dfi0_init_start};
  assign {dfi7_init_complete, dfi6_init_complete,
          dfi5_init_complete, dfi4_init_complete,
          dfi3_init_complete, dfi2_init_complete,
          dfi1_init_complete, dfi0_init_complete} = init_complete;

  for (genvar c = 0; c < 8; c++) begin : g_phy
    initial init_delay[c] = '0;
    always @(posedge dfi_clk[c]) begin
      init_delay[c] <= {init_delay[c][INIT_DELAY-2:0], init_start[c] === 1'b1};
    end
    assign init_complete[c] = init_delay[c][INIT_DELAY-1];
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  logic [13:0] address_p0   [8];
  logic [13:0] address_p1   [8];
  logic [1:0]  chip_select  [8];
  logic [1:0]  write_enable [8];
  logic [1:0]  read_enable  [8];

  assign address_p0   = '{dfi0_address_p0, dfi1_address_p0,
                          dfi2_address_p0, dfi3_address_p0,
                          dfi4_address_p0, dfi5_address_p0,
                          dfi6_address_p0, dfi7_address_p0};
  assign address_p1   = '{dfi0_address_p1, dfi1_address_p1,
                          dfi2_address_p1, dfi3_address_p1,
                          dfi4_address_p1, dfi5_address_p1,
                          dfi6_address_p1, dfi7_address_p1};
  assign chip_select  = '{{dfi0_cs_p1, dfi0_cs_p0}, {dfi1_cs_p1, dfi1_cs_p0},
                          {dfi2_cs_p1, dfi2_cs_p0}, {dfi3_cs_p1, dfi3_cs_p0},
                          {dfi4_cs_p1, dfi4_cs_p0}, {dfi5_cs_p1, dfi5_cs_p0},
                          {dfi6_cs_p1, dfi6_cs_p0}, {dfi7_cs_p1, dfi7_cs_p0}};
  assign write_enable = '{{dfi0_wrdata_en_p1, dfi0_wrdata_en_p0}, {dfi1_wrdata_en_p1, dfi1_wrdata_en_p0},
                          {dfi2_wrdata_en_p1, dfi2_wrdata_en_p0}, {dfi3_wrdata_en_p1, dfi3_wrdata_en_p0},
                          {dfi4_wrdata_en_p1, dfi4_wrdata_en_p0}, {dfi5_wrdata_en_p1, dfi5_wrdata_en_p0},
                          {dfi6_wrdata_en_p1, dfi6_wrdata_en_p0}, {dfi7_wrdata_en_p1, dfi7_wrdata_en_p0}};
  assign read_enable  = '{{dfi0_rddata_en_p1, dfi0_rddata_en_p0}, {dfi1_rddata_en_p1, dfi1_rddata_en_p0},
                          {dfi2_rddata_en_p1, dfi2_rddata_en_p0}, {dfi3_rddata_en_p1, dfi3_rddata_en_p0},
                          {dfi4_rddata_en_p1, dfi4_rddata_en_p0}, {dfi5_rddata_en_p1, dfi5_rddata_en_p0},
                          {dfi6_rddata_en_p1, dfi6_rddata_en_p0}, {dfi7_rddata_en_p1, dfi7_rddata_en_p0}};

  // ==========================================================================
  // Check
  // ==========================================================================
  // Each name keeps the first cycle, counted from the release of core_rst_n,
  // at which it held an X or a Z.
  int check_cycles;
  int cycle = -1;
  int samples;
  int commands;
  int unknown_first [string];
  int unknown_count [string];

  function automatic void look(string name, logic [15:0] value);
    if (cycle < 0) begin
      return;
    end
    samples++;
    if ($isunknown(value)) begin
      if (!unknown_first.exists(name)) begin
        unknown_first[name] = cycle;
        unknown_count[name] = 0;
      end
      unknown_count[name]++;
    end
  endfunction

  // Core and DFI outputs at the middle of each core cycle. The completion and
  // response fields count only while their valid is high.
  always @(negedge core_clk) begin
    look("fw_ready", 16'(fw_ready));
    look("fw_cpl_valid", 16'(fw_cpl_valid));
    look("fr_req_ready", 16'(fr_req_ready));
    look("fr_rsp_valid", 16'(fr_rsp_valid));
    if (fw_cpl_valid === 1'b1) begin
      look("fw_cpl_id", 16'(fw_cpl_id));
      look("fw_cpl_status", 16'(fw_cpl_status));
    end
    if (fr_rsp_valid === 1'b1) begin
      look("fr_rsp_id", 16'(fr_rsp_id));
      look("fr_rsp_last", 16'(fr_rsp_last));
      look("fr_rsp_bytes", 16'(fr_rsp_bytes));
      look("fr_rsp_status", 16'(fr_rsp_status));
    end
    for (int c = 0; c < 8; c++) begin
      look($sformatf("dfi%0d_address_p0", c), 16'(address_p0[c]));
      look($sformatf("dfi%0d_address_p1", c), 16'(address_p1[c]));
      look($sformatf("dfi%0d_cs_p0/p1", c), 16'(chip_select[c]));
      look($sformatf("dfi%0d_wrdata_en_p0/p1", c), 16'(write_enable[c]));
      look($sformatf("dfi%0d_rddata_en_p0/p1", c), 16'(read_enable[c]));
      look($sformatf("dfi%0d_init_start", c), 16'(init_start[c]));
      if (cycle >= 0 && chip_select[c] !== 2'b11) begin
        commands++;
      end
    end
    // The RTL ties every scan output low; the layout's chains leave them
    // unreset, so a netlist run would drop them from this list.
    for (int chain = 0; chain < 48; chain++) begin
      look($sformatf("scan_out[%0d]", chain), 16'(scan_out[chain]));
    end
  end

  // APB outputs at the middle of each APB cycle; read data only with PREADY.
  always @(negedge apb_clk) begin
    look("apb_pready", 16'(apb_pready));
    look("apb_pslverr", 16'(apb_pslverr));
    if (apb_pready === 1'b1 && !apb_pwrite) begin
      look("apb_prdata[15:0]", apb_prdata[15:0]);
      look("apb_prdata[31:16]", apb_prdata[31:16]);
    end
  end

  // ==========================================================================
  // APB accesses
  // ==========================================================================
  task automatic apb_access(input bit write, input logic [7:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    @(posedge apb_clk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_clk);
    end while (apb_pready !== 1'b1);
    read_data   = apb_prdata;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // ==========================================================================
  // Reset and run
  // ==========================================================================
  // Both resets are low together from time zero, so the configuration takes
  // its reset values. The APB reset is released first, after four APB
  // cycles, and the core reset 20 core cycles later at a falling edge.
  // +no_apb_reset keeps apb_rst_n high throughout, which leaves the APB side
  // and the configuration unknown.
  int ready_cycle = -1;

  initial begin
    logic [31:0] status;
    logic [31:0] unused;
    if (!$value$plusargs("cycles=%d", check_cycles)) begin
      check_cycles = 4000;
    end
    if ($test$plusargs("no_apb_reset")) begin
      apb_rst_n = 1'b1;
    end
    repeat (4) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cycle = 0;

    // STATUS is read every 256 cycles; once READY is seen, CTRL.ENABLE is set.
    forever begin
      repeat (256) @(posedge core_clk);
      apb_access(1'b0, 8'h0C, '0, status);
      if (ready_cycle < 0 && status[0] === 1'b1) begin
        ready_cycle = cycle;
        apb_access(1'b1, 8'h00, 32'h1, unused);
      end
    end
  end

  always @(posedge core_clk) begin
    if (cycle >= 0) begin
      cycle++;
      if (cycle == check_cycles) begin
        report();
        $finish;
      end
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================
  // Each line goes to the log and to the file that +report names.
  int report_file;

  function automatic void say(string text);
    $display("%s", text);
    if (report_file != 0) begin
      $fdisplay(report_file, "%s", text);
    end
  endfunction

  function automatic void report();
    string path;
    int    outputs;
    report_file = 0;
    if ($value$plusargs("report=%s", path)) begin
      report_file = $fopen(path, "w");
    end
    outputs = 0;
    say($sformatf("cycles_checked     %0d after core_rst_n rose", check_cycles));
    say($sformatf("samples            %0d", samples));
    say($sformatf("dfi_commands       %0d channel cycles with a chip select low", commands));
    if (ready_cycle < 0) begin
      say("status_ready       not seen");
    end else begin
      say($sformatf("status_ready       read as 1 at cycle %0d", ready_cycle));
    end
    foreach (unknown_first[name]) begin
      say($sformatf("unknown            %s, first at cycle %0d, %0d samples", name,
                    unknown_first[name], unknown_count[name]));
      outputs++;
    end
    say($sformatf("unknown_outputs    %0d", outputs));
    say((outputs == 0 && samples > 0) ? "PASS" : "FAIL");
    if (report_file != 0) begin
      $fclose(report_file);
    end
  endfunction

endmodule
