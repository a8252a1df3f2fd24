// ============================================================================
// dmc_read_queue.sv : fabric read jobs in arrival order
// ============================================================================
module dmc_read_queue (
  input  logic             clk,
  input  logic             rst_n,

  // jobs from the read unit
  input  logic             rq_valid,
  output logic             rq_ready,
  input  logic [18:0]      rq_slot,
  input  logic [4:0]       rq_count,

  // next burst of each job, oldest job first
  output logic [7:0][18:0] job_slot,
  output logic [7:0]       job_pending,
  input  logic [7:0]       job_take,
  output logic [2:0]       take_id,
  output logic [3:0]       take_burst,

  // head job
  input  logic             retire,
  output logic [2:0]       head_id,
  output logic [4:0]       head_count
);

  localparam int JOBS = 8;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic        accept;
  logic        in_valid;
  logic [18:0] in_slot;
  logic [4:0]  in_count;

  assign accept = rq_valid && rq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_slot  <= rq_slot;
    in_count <= rq_count;
  end

  // --------------------------------------------------------------------------
  // Job entries
  // --------------------------------------------------------------------------
  // Entry 0 is always the oldest job. The head job leaves when its last
  // burst has been returned, and the others move down one place, so the
  // choice sees the jobs in age order at fixed positions. A job keeps its
  // arrival number as the tag of its returned bursts.
  typedef struct packed {
    logic        pending;
    logic [2:0]  id;
    logic [18:0] slot;
    logic [4:0]  count;
    logic [4:0]  issued;
  } job_t;

  job_t       jobs [JOBS];
  job_t       taken [JOBS];
  logic [3:0] occupancy;
  logic [2:0] arrival;
  logic [3:0] occupancy_next;
  logic [3:0] insert_position;

  assign occupancy_next  = occupancy - 4'(retire) + 4'(in_valid);
  assign insert_position = occupancy - 4'(retire);

  // A take names the place its job held in the cycle of the choice. When the
  // head job retired in that cycle, the job has moved one place down since.
  logic       moved;
  logic [7:0] take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved <= 1'b0;
    end else begin
      moved <= retire;
    end
  end

  assign take = moved ? {1'b0, job_take[7:1]} : job_take;

  // The next values are formed from the registers alone and only selected by
  // the take, which comes late in its cycle.
  logic [18:0] slot_step   [JOBS];
  logic [4:0]  issued_step [JOBS];

  always_comb begin
    for (int j = 0; j < JOBS; j++) begin
      slot_step[j]   = jobs[j].slot + 19'd1;
      issued_step[j] = jobs[j].issued + 5'd1;
      taken[j]       = jobs[j];
      if (take[j]) begin
        taken[j].slot    = slot_step[j];
        taken[j].issued  = issued_step[j];
        taken[j].pending = (issued_step[j] != jobs[j].count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < JOBS; j++) begin
        jobs[j] <= '0;
      end
      occupancy <= '0;
      arrival   <= '0;
      rq_ready  <= 1'b0;
    end else begin
      for (int j = 0; j < JOBS; j++) begin
        if (in_valid && (insert_position == 4'(j))) begin
          jobs[j] <= '{pending: 1'b1, id: arrival, slot: in_slot, count: in_count, issued: 5'd0};
        end else if (retire) begin
          jobs[j] <= (j == JOBS - 1) ? '0 : taken[(j + 1) % JOBS];
        end else begin
          jobs[j] <= taken[j];
        end
      end
      occupancy <= occupancy_next;
      if (in_valid) begin
        arrival <= arrival + 3'd1;
      end
      rq_ready <= accept ? (occupancy_next < 4'(JOBS - 1)) : (occupancy_next < 4'(JOBS));
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  always_comb begin
    take_id    = '0;
    take_burst = '0;
    for (int j = 0; j < JOBS; j++) begin
      job_slot[j]    = jobs[j].slot;
      job_pending[j] = jobs[j].pending;
      if (take[j]) begin
        take_id    = take_id | jobs[j].id;
        take_burst = take_burst | jobs[j].issued[3:0];
      end
    end
  end

  assign head_id    = jobs[0].id;
  assign head_count = jobs[0].count;

endmodule
