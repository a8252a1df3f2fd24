// ============================================================================
// dmc_apb_master.sv : APB master with transfer timing checks
// ============================================================================
module dmc_apb_master (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [7:0]  apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  import dmc_tb_pkg::*;

  // access-phase cycles up to and including the one with PREADY; a transfer
  // answered without PSLVERR has crossed to core_clk and back
  localparam int ACCESS_MINIMUM = 4;
  localparam int ACCESS_LIMIT   = 13;
  localparam int TIMEOUT        = 200;

  int shortest_access = 1000;
  int longest_access  = 0;
  int transfers       = 0;

  bit           active = 0;
  int           access;
  apb_request_t current;

  initial begin
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  end

  // Inputs are sampled at the rising edge and outputs driven at the falling
  // edge, so a request queued at a rising edge starts its setup phase in the
  // cycle that this edge begins.
  always @(posedge apb_clk) begin
    if (active && !apb_rst_n) begin
      apb_results[current.ticket] = '{'0, 0, 1, cycle};
      active = 0;
    end else if (active && apb_psel && apb_penable) begin
      access++;
      if (apb_pready) begin
        apb_results[current.ticket] = '{apb_prdata, apb_pslverr, 0, cycle};
        active = 0;
        transfers++;
        if (access < shortest_access) shortest_access = access;
        if (access > longest_access) longest_access = access;
        if (access > ACCESS_LIMIT || (!apb_pslverr && access < ACCESS_MINIMUM)) begin
          fail($sformatf("APB transfer to %h took %0d access cycles", current.address, access));
        end
      end else if (access > TIMEOUT) begin
        fail($sformatf("APB transfer to %h has no PREADY after %0d cycles", current.address, access));
        apb_results[current.ticket] = '{'0, 0, 1, cycle};
        active = 0;
      end
    end
  end

  always @(negedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_psel    <= 0;
      apb_penable <= 0;
    end else if (active && !apb_penable) begin
      apb_penable <= 1;
    end else if (!active && apb_requests.size() > 0) begin
      current = apb_requests.pop_front();
      active  = 1;
      access  = 0;
      apb_psel    <= 1;
      apb_penable <= 0;
      apb_pwrite  <= current.write;
      apb_paddr   <= current.address;
      apb_pwdata  <= current.write ? current.wdata : 32'h0;
    end else if (!active) begin
      apb_psel    <= 0;
      apb_penable <= 0;
    end
  end

endmodule
