// ============================================================================
// dmc_lookahead.sv : relocation jobs to this channel's relocation reads
// ============================================================================
module dmc_lookahead (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  cfg_channel,

  // relocation jobs
  input  logic        lk_valid,
  output logic        lk_ready,
  input  logic [21:0] lk_start,
  input  logic [7:0]  lk_bursts,
  input  logic        lk_credit,

  // next relocation read
  output logic        reloc_ready,
  output logic [18:0] reloc_slot,
  input  logic        reloc_take
);

  localparam int JOBS    = 8;
  localparam int CREDITS = 16;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic        accept;
  logic        in_valid;
  logic [21:0] in_start;
  logic [7:0]  in_bursts;
  logic        credit_q;

  assign accept = lk_valid && lk_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      in_valid <= accept;
      credit_q <= lk_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_start  <= lk_start;
    in_bursts <= lk_bursts;
  end

  // --------------------------------------------------------------------------
  // This channel's share of the job
  // --------------------------------------------------------------------------
  // The channel holds bursts j0, j0 + 8 and so on, with j0 = (channel - S)
  // mod 8, in consecutive channel slots from (S + j0) / 8.
  logic [2:0]  first_burst;
  logic [18:0] first_slot;
  logic [4:0]  share;
  logic        has_bursts;

  assign first_burst = cfg_channel - in_start[2:0];
  assign first_slot  = in_start[21:3] + 19'(in_start[2:0] > cfg_channel);
  assign share       = 5'((in_bursts - {5'd0, first_burst} + 8'd7) >> 3);
  assign has_bursts  = ({5'd0, first_burst} < in_bursts);

  // --------------------------------------------------------------------------
  // Job queue
  // --------------------------------------------------------------------------
  logic [18:0] queue_slot  [JOBS];
  logic [4:0]  queue_count [JOBS];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  occupancy;
  logic        push;
  logic        pop;
  logic [3:0]  occupancy_next;

  assign push           = in_valid && has_bursts;
  assign occupancy_next = occupancy + 4'(push) - 4'(pop);

  always_ff @(posedge clk) begin
    if (push) begin
      queue_slot[write_pointer]  <= first_slot;
      queue_count[write_pointer] <= share;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
      lk_ready      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      occupancy <= occupancy_next;
      lk_ready  <= accept ? (occupancy_next < 4'(JOBS - 1)) : (occupancy_next < 4'(JOBS));
    end
  end

  // --------------------------------------------------------------------------
  // Current job and credits
  // --------------------------------------------------------------------------
  logic [4:0] remaining;
  logic [4:0] remaining_taken;
  logic [4:0] remaining_next;
  logic [4:0] credits;
  logic [4:0] credits_next;

  assign remaining_taken = remaining - 5'(reloc_take);
  assign pop             = (remaining_taken == '0) && (occupancy != '0);
  assign remaining_next  = pop ? queue_count[read_pointer] : remaining_taken;
  assign credits_next    = credits + 5'(credit_q) - 5'(reloc_take);

  always_ff @(posedge clk) begin
    if (pop) begin
      reloc_slot <= queue_slot[read_pointer];
    end else if (reloc_take) begin
      reloc_slot <= reloc_slot + 19'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining   <= '0;
      credits     <= 5'(CREDITS);
      reloc_ready <= 1'b0;
    end else begin
      remaining   <= remaining_next;
      credits     <= credits_next;
      reloc_ready <= (remaining_next != '0) && (credits_next != '0);
    end
  end

endmodule
