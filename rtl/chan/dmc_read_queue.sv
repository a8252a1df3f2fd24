// ============================================================================
// dmc_read_queue.sv : fabric read jobs in arrival order
// ============================================================================
module dmc_read_queue (
  input  logic                clk,
  input  logic                rst_n,

  // jobs from the read unit
  input  logic                rq_valid,
  output logic                rq_ready,
  input  logic [18:0]         rq_slot,
  input  logic [4:0]          rq_count,
  input  logic [3:0] rq_tag,

  // return entries not yet reserved
  input  logic [5:0]          free_entries,

  // next burst of eight jobs with different banks, oldest first
  output logic [7:0][18:0]    job_slot,
  output logic [7:0]          job_pending,
  input  logic [7:0]          job_take,
  output logic [3:0] take_tag,
  output logic [3:0]          take_burst,
  output logic                take_last
);

  localparam int JOBS   = 16;
  localparam int WINDOW = 8;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic        accept;
  logic        in_valid;
  logic [18:0] in_slot;
  logic [4:0]  in_count;
  logic [3:0]  in_tag;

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
    in_tag   <= rq_tag;
  end

  // --------------------------------------------------------------------------
  // Job entries
  // --------------------------------------------------------------------------
  // Entry 0 is the oldest job with bursts still to read. A job leaves when
  // its last burst is taken, and the younger jobs move down one place.
  typedef struct packed {
    logic [3:0]  tag;
    logic [18:0] slot;
    logic [4:0]  left;
    logic [3:0]  burst;
  } job_t;

  job_t                  jobs  [JOBS];
  job_t                  taken [JOBS];
  logic [JOBS-1:0]       valid;
  logic [JOBS-1:0]       take;
  logic [JOBS-1:0]       remove;
  logic [JOBS-1:0]       shift;
  logic [JOBS-1:0][18:0] slot_plus;
  logic                  removed;
  logic [4:0]            occupancy;
  logic [4:0]            occupancy_next;
  logic [4:0]            insert_position;

  logic [WINDOW-1:0][JOBS-1:0] view_place;

  // The places of the view hold still between a choice and its take,
  // because jobs move only when a take is applied and takes are a read slot
  // apart.
  always_comb begin
    for (int j = 0; j < JOBS; j++) begin
      take[j] = 1'b0;
      for (int w = 0; w < WINDOW; w++) begin
        take[j] = take[j] || (job_take[w] && view_place[w][j]);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < JOBS; j++) begin
      taken[j]  = jobs[j];
      remove[j] = take[j] && (jobs[j].left == 5'd1);
      if (take[j]) begin
        taken[j].slot  = slot_plus[j];
        taken[j].left  = jobs[j].left - 5'd1;
        taken[j].burst = jobs[j].burst + 4'd1;
      end
    end
  end

  for (genvar j = 0; j < JOBS; j++) begin : g_shift
    assign shift[j] = |remove[j:0];
  end

  // The next slot of each job is formed a cycle ahead, which a take, a read
  // slot after the job last changed, always finds up to date.
  always_ff @(posedge clk) begin
    for (int j = 0; j < JOBS; j++) begin
      slot_plus[j] <= jobs[j].slot + 19'd1;
    end
  end

  assign removed         = remove != '0;
  assign insert_position = occupancy - 5'(removed);
  assign occupancy_next  = insert_position + 5'(in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < JOBS; j++) begin
        jobs[j] <= '0;
      end
      valid     <= '0;
      occupancy <= '0;
      rq_ready  <= 1'b0;
    end else begin
      for (int j = 0; j < JOBS; j++) begin
        if (in_valid && (insert_position == 5'(j))) begin
          jobs[j] <= '{tag: in_tag, slot: in_slot, left: in_count, burst: 4'd0};
        end else if (shift[j]) begin
          jobs[j] <= (j == JOBS - 1) ? '0 : taken[(j + 1) % JOBS];
        end else begin
          jobs[j] <= taken[j];
        end
        valid[j] <= 5'(j) < occupancy_next;
      end
      occupancy <= occupancy_next;
      rq_ready  <= accept ? (occupancy_next < 5'(JOBS - 1)) : (occupancy_next < 5'(JOBS));
    end
  end

  // --------------------------------------------------------------------------
  // Return room
  // --------------------------------------------------------------------------
  // A job may take a burst only while the free return entries outnumber the
  // bursts still to read of every older job. Entries taken by older jobs
  // come back when their frames leave, so whichever job becomes the oldest
  // read in flight then finds an entry for each of its bursts, and no
  // channel can wait on another for ever.
  logic [JOBS-1:0] above;
  logic [JOBS-1:0] room_now;
  logic            arrival_room;

  always_comb begin
    for (int j = 0; j < JOBS; j++) begin
      above[j] = free_entries > {1'b0, jobs[j].left};
    end
  end

  assign room_now[0] = free_entries != '0;

  for (genvar j = 1; j < JOBS; j++) begin : g_room
    assign room_now[j] = (free_entries != '0) && (&above[j-1:0]);
  end

  assign arrival_room = (free_entries != '0) && (above == '1);

  // --------------------------------------------------------------------------
  // View
  // --------------------------------------------------------------------------
  // Only the oldest job waiting for a bank can be read in a slot, so a
  // younger job whose next burst is in the same bank is left out, and the
  // sequencer sees the eight oldest jobs with different banks. The view is
  // built in two registered steps, the first of which already counts a job
  // arriving at the tail. It therefore trails a take by two cycles, well
  // within the read slot to the next take, and a newly arrived job with a
  // bank of its own joins it at once so that it can be chosen in its first
  // cycle.
  logic [JOBS-1:0]             arriving;
  logic [JOBS-1:0]             listed;
  logic [JOBS-1:0][4:0]        bank;
  logic [JOBS-1:0]             first;
  logic [JOBS:0][4:0]          rank;
  logic [JOBS-1:0]             first_q;
  logic [4:0]                  view_count;
  logic [WINDOW-1:0][JOBS-1:0] pick;
  logic                        arrival_first;
  logic [WINDOW-1:0]           view_valid;
  logic [WINDOW-1:0]           view_room;
  logic [WINDOW-1:0][18:0]     view_slot;
  logic [WINDOW-1:0][18:0]     view_slot_next;

  always_comb begin
    arrival_first = 1'b1;
    for (int j = 0; j < JOBS; j++) begin
      arriving[j] = in_valid && (occupancy == 5'(j));
      listed[j]   = valid[j] || arriving[j];
      bank[j]     = valid[j] ? jobs[j].slot[4:0] : in_slot[4:0];
      if (valid[j] && (jobs[j].slot[4:0] == in_slot[4:0])) begin
        arrival_first = 1'b0;
      end
    end
    for (int j = 0; j < JOBS; j++) begin
      first[j] = listed[j];
      for (int k = 0; k < j; k++) begin
        if (bank[k] == bank[j]) begin
          first[j] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= '0;
    end else begin
      first_q <= first;
    end
  end

  // The rank of a job is the number of listed jobs before it, summed in
  // log2(JOBS) steps of doubling span.
  always_comb begin
    logic [JOBS:0][4:0] span;
    logic [JOBS:0][4:0] wider;
    span[0] = '0;
    for (int j = 1; j <= JOBS; j++) begin
      span[j] = 5'(first_q[j-1]);
    end
    for (int step = 1; step <= JOBS; step = step * 2) begin
      wider = span;
      for (int j = step; j <= JOBS; j++) begin
        wider[j] = span[j] + span[j-step];
      end
      span = wider;
    end
    rank = span;
    for (int w = 0; w < WINDOW; w++) begin
      for (int j = 0; j < JOBS; j++) begin
        pick[w][j] = first_q[j] && (rank[j] == 5'(w));
      end
    end
  end

  assign view_count = rank[JOBS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_valid <= '0;
      view_room  <= '0;
      view_place <= '0;
    end else begin
      for (int w = 0; w < WINDOW; w++) begin
        if (in_valid && arrival_first && (view_count == 5'(w))) begin
          view_valid[w] <= 1'b1;
          view_room[w]  <= arrival_room;
          view_place[w] <= JOBS'(1) << insert_position;
        end else begin
          view_valid[w] <= pick[w] != '0;
          view_room[w]  <= (pick[w] & room_now) != '0;
          view_place[w] <= pick[w];
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WINDOW; w++) begin
      view_slot_next[w] = '0;
      for (int j = 0; j < JOBS; j++) begin
        view_slot_next[w] = view_slot_next[w] | (jobs[j].slot & {19{pick[w][j]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WINDOW; w++) begin
      if (in_valid && arrival_first && (view_count == 5'(w))) begin
        view_slot[w] <= in_slot;
      end else begin
        view_slot[w] <= view_slot_next[w];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign job_slot    = view_slot;
  assign job_pending = view_valid & view_room;

  always_comb begin
    take_tag   = '0;
    take_burst = '0;
    take_last  = 1'b0;
    for (int j = 0; j < JOBS; j++) begin
      if (take[j]) begin
        take_tag   = take_tag | jobs[j].tag;
        take_burst = take_burst | jobs[j].burst;
        take_last  = take_last | remove[j];
      end
    end
  end

endmodule
