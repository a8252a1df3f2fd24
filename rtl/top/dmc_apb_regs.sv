// ============================================================================
// dmc_apb_regs.sv : APB slave, reset-aware bridge, registers, counters
// ============================================================================
module dmc_apb_regs (
  // APB side
  input  logic          apb_clk,
  input  logic          apb_rst_n,              // APB reset on apb_clk
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [7:2]    apb_paddr,              // word address
  input  logic [22:0]   apb_pwdata,             // write data, bits in use
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // core side
  input  logic          clk,
  input  logic          rst_n,                  // core reset on core_clk
  input  logic          apb_rst_core_n,         // APB reset seen on core_clk

  // state
  input  logic          clearing,               // table clear running
  input  logic [7:0]    st_ready,               // partitions running
  input  logic [22:0]   live_bursts,            // bursts of stored frames
  input  logic          wr_idle,                // no frame in the write path
  input  logic          rd_idle,                // no read in flight
  input  logic          reloc_idle,             // relocation table empty

  // events
  input  logic          ev_stored,              // OK write completion
  input  logic          ev_write_error,         // error write completion
  input  logic          ev_read_ok,             // response frame OK
  input  logic          ev_read_crc,            // response frame CRC_ERROR
  input  logic          ev_relocation,          // switch written
  input  logic          ev_passover,            // obstacle passed over
  input  logic [7:0]    st_ecc_corrected,       // corrected burst, channel c
  input  logic [7:0]    st_ecc_uncorr,          // uncorrectable burst, channel c

  // configuration
  output logic          cfg_enable,             // CTRL.ENABLE
  output logic [15:0]   cfg_row_base,           // REGION.ROW_BASE
  output logic [3:0]    cfg_row_bits,           // REGION.ROW_BITS
  output logic [2:0]    cfg_col_bits,           // REGION.COL_BITS
  output logic [22:0]   cfg_live_limit          // LIVE_LIMIT
);

  // ==========================================================================
  // Register addresses
  // ==========================================================================
  localparam logic [5:0] ADDR_CTRL          = 6'h00;
  localparam logic [5:0] ADDR_REGION        = 6'h01;
  localparam logic [5:0] ADDR_LIVE_LIMIT    = 6'h02;
  localparam logic [5:0] ADDR_STATUS        = 6'h03;
  localparam logic [5:0] ADDR_LIVE_BURSTS   = 6'h04;
  localparam logic [5:0] ADDR_FRAMES_STORED = 6'h05;
  localparam logic [5:0] ADDR_FRAMES_READ   = 6'h06;
  localparam logic [5:0] ADDR_WRITE_ERRORS  = 6'h07;
  localparam logic [5:0] ADDR_READ_CRC_ERR  = 6'h08;
  localparam logic [5:0] ADDR_ECC_CORRECTED = 6'h09;
  localparam logic [5:0] ADDR_ECC_UNCORR    = 6'h0A;
  localparam logic [5:0] ADDR_RELOCATIONS   = 6'h0B;
  localparam logic [5:0] ADDR_PASSOVERS     = 6'h0C;

  // ==========================================================================
  // APB side
  // ==========================================================================
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DONE
  } apb_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic        request_write;
  logic [5:0]  request_address;
  logic [22:0] request_data;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        core_ready;
  logic        core_ready_sync;
  logic [31:0] response_data;
  logic        response_error;

  dmc_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  dmc_sync u_core_ready_sync (
    .clk      (apb_clk),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  // A request is raised only once the acknowledge of the previous one has
  // fallen, and it is given up with PSLVERR when the core side is in reset.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_state   <= APB_IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (apb_psel && apb_penable) begin
            if (!core_ready_sync) begin
              apb_state   <= APB_DONE;
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
            end else if (!acknowledge_sync) begin
              apb_state <= APB_WAIT;
              request   <= 1'b1;
            end
          end
        end
        APB_WAIT: begin
          if (acknowledge_sync) begin
            apb_state   <= APB_DONE;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata  <= response_data;
          end else if (!core_ready_sync) begin
            apb_state   <= APB_DONE;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end
        end
        default: begin
          apb_state   <= APB_IDLE;
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata  <= '0;
        end
      endcase
    end
  end

  // request payload, held while the request is up
  always_ff @(posedge apb_clk) begin
    if ((apb_state == APB_IDLE) && apb_psel && apb_penable) begin
      request_write   <= apb_pwrite;
      request_address <= apb_paddr;
      request_data    <= apb_pwdata;
    end
  end

  // ==========================================================================
  // Core side of the bridge
  // ==========================================================================
  logic request_sync;
  logic request_seen_idle;
  logic access;

  dmc_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // After a core reset a request is taken only when the APB side has been
  // seen idle, so a request raised before the reset is never served.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen_idle <= 1'b0;
      acknowledge       <= 1'b0;
    end else begin
      if (!request_sync) begin
        request_seen_idle <= 1'b1;
      end
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign core_ready = request_seen_idle;
  // No access is served while the core side is in reset, even when the
  // reset has not yet cleared request_seen_idle.
  assign access     = rst_n && request_sync && request_seen_idle && !acknowledge;

  // ==========================================================================
  // Event inputs
  // ==========================================================================
  logic       stored_event;
  logic       write_error_event;
  logic       read_ok_event;
  logic       read_crc_event;
  logic       relocation_event;
  logic       passover_event;
  logic [7:0] corrected_events;
  logic [7:0] uncorrectable_events;
  logic [3:0] corrected_count;
  logic [3:0] uncorrectable_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_event         <= 1'b0;
      write_error_event    <= 1'b0;
      read_ok_event        <= 1'b0;
      read_crc_event       <= 1'b0;
      relocation_event     <= 1'b0;
      passover_event       <= 1'b0;
      corrected_events     <= '0;
      uncorrectable_events <= '0;
    end else begin
      stored_event         <= ev_stored;
      write_error_event    <= ev_write_error;
      read_ok_event        <= ev_read_ok;
      read_crc_event       <= ev_read_crc;
      relocation_event     <= ev_relocation;
      passover_event       <= ev_passover;
      corrected_events     <= st_ecc_corrected;
      uncorrectable_events <= st_ecc_uncorr;
    end
  end

  always_comb begin
    corrected_count     = '0;
    uncorrectable_count = '0;
    for (int c = 0; c < 8; c++) begin
      corrected_count     = corrected_count + 4'(corrected_events[c]);
      uncorrectable_count = uncorrectable_count + 4'(uncorrectable_events[c]);
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic [31:0] frames_stored;
  logic [31:0] frames_read;
  logic [31:0] write_errors;
  logic [31:0] read_crc_errors;
  logic [31:0] ecc_corrected;
  logic [31:0] ecc_uncorrectable;
  logic [31:0] relocations;
  logic [31:0] passovers;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_stored     <= '0;
      frames_read       <= '0;
      write_errors      <= '0;
      read_crc_errors   <= '0;
      ecc_corrected     <= '0;
      ecc_uncorrectable <= '0;
      relocations       <= '0;
      passovers         <= '0;
    end else begin
      frames_stored     <= frames_stored + 32'(stored_event);
      frames_read       <= frames_read + 32'(read_ok_event);
      write_errors      <= write_errors + 32'(write_error_event);
      read_crc_errors   <= read_crc_errors + 32'(read_crc_event);
      ecc_corrected     <= ecc_corrected + 32'(corrected_count);
      ecc_uncorrectable <= ecc_uncorrectable + 32'(uncorrectable_count);
      relocations       <= relocations + 32'(relocation_event);
      passovers         <= passovers + 32'(passover_event);
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  logic status_ready;
  logic status_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_ready <= 1'b0;
      status_empty <= 1'b0;
    end else begin
      status_ready <= !clearing && (&st_ready);
      status_empty <= (live_bursts == '0) && wr_idle && rd_idle && reloc_idle;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  logic [16:0] region_end;
  logic        region_allowed;
  logic [22:0] region_half;
  logic        configuration_reset;

  assign region_end = {1'b0, request_data[15:0]} + (17'd1 << request_data[19:16]);

  assign region_allowed = !cfg_enable
                       && status_empty
                       && (request_data[19:16] <= 4'd8)
                       && (request_data[22:20] <= 3'd6)
                       && ({1'b0, request_data[19:16]} + {2'b00, request_data[22:20]} >= 5'd7)
                       && (region_end <= 17'h10000);

  // Relocation moves at most half the region in a lap, so a live limit above
  // half the new region is lowered with the REGION write.
  assign region_half = 23'd1 << (5'd7 + {1'b0, request_data[19:16]} + {2'b00, request_data[22:20]});

  // The configuration takes its reset values only when both sides are in
  // reset, because either reset alone keeps the registers.
  assign configuration_reset = !rst_n && !apb_rst_core_n;

  always_ff @(posedge clk) begin
    if (configuration_reset) begin
      cfg_enable     <= 1'b0;
      cfg_row_base   <= 16'd0;
      cfg_row_bits   <= 4'd8;
      cfg_col_bits   <= 3'd6;
      cfg_live_limit <= 23'h200000;
    end else if (access && request_write) begin
      case (request_address)
        ADDR_CTRL: begin
          cfg_enable <= request_data[0];
        end
        ADDR_REGION: begin
          if (region_allowed) begin
            cfg_row_base <= request_data[15:0];
            cfg_row_bits <= request_data[19:16];
            cfg_col_bits <= request_data[22:20];
            if (cfg_live_limit > region_half) begin
              cfg_live_limit <= region_half;
            end
          end
        end
        ADDR_LIVE_LIMIT: begin
          cfg_live_limit <= request_data[22:0];
        end
        default: begin
        end
      endcase
    end
  end

  // response, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (access) begin
      response_error <= 1'b0;
      response_data  <= '0;
      case (request_address)
        ADDR_CTRL: begin
          response_data[0] <= cfg_enable;
        end
        ADDR_REGION: begin
          response_data[22:0] <= {cfg_col_bits, cfg_row_bits, cfg_row_base};
          response_error      <= request_write && !region_allowed;
        end
        ADDR_LIVE_LIMIT: begin
          response_data[22:0] <= cfg_live_limit;
        end
        ADDR_STATUS: begin
          response_data[2:0] <= {clearing, status_empty, status_ready};
        end
        ADDR_LIVE_BURSTS: begin
          response_data[22:0] <= live_bursts;
        end
        ADDR_FRAMES_STORED: begin
          response_data <= frames_stored;
        end
        ADDR_FRAMES_READ: begin
          response_data <= frames_read;
        end
        ADDR_WRITE_ERRORS: begin
          response_data <= write_errors;
        end
        ADDR_READ_CRC_ERR: begin
          response_data <= read_crc_errors;
        end
        ADDR_ECC_CORRECTED: begin
          response_data <= ecc_corrected;
        end
        ADDR_ECC_UNCORR: begin
          response_data <= ecc_uncorrectable;
        end
        ADDR_RELOCATIONS: begin
          response_data <= relocations;
        end
        ADDR_PASSOVERS: begin
          response_data <= passovers;
        end
        default: begin
          response_error <= 1'b1;
        end
      endcase
    end
  end

endmodule
