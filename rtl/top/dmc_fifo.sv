// ============================================================================
// dmc_fifo.sv : small register FIFO with a visible head
// ============================================================================
module dmc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,          // write push_data
  input  logic [WIDTH-1:0]           push_data,     // entry
  input  logic                       pop,           // drop the head
  output logic                       not_empty,     // head valid
  output logic [WIDTH-1:0]           head_data,     // oldest entry
  output logic [$clog2(DEPTH+1)-1:0] count          // entries held
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]    entries [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // storage, qualified by the count
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    dmc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_ptr == PTR_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  assign not_empty = (count != '0);
  assign head_data = entries[read_ptr];

endmodule
