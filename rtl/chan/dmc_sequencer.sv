// ============================================================================
// dmc_sequencer.sv : slot groups, reset exit and read choice
// ============================================================================
module dmc_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       cfg_channel,

  // PHY initialization and status
  output logic             init_start,
  input  logic             init_complete,
  output logic             running,

  // write slots
  output logic             group_load,
  output logic             slot_decided,
  input  logic             slot_committed,
  output logic             write_issue,
  input  logic [1:0]       write_bank_address,
  input  logic [15:0]      write_row,
  input  logic [5:0]       write_column_group,

  // read candidates
  input  logic [7:0][18:0] job_slot,
  input  logic [7:0]       job_pending,
  input  logic             reloc_ready,
  input  logic [18:0]      reloc_slot,
  input  logic             free_one,
  input  logic             free_two,
  input  logic             free_three,

  // chosen read, valid in the cycle of its activate
  output logic [7:0]       job_take,
  output logic             reloc_take,
  output logic             read_take,
  output logic [18:0]      read_slot,
  input  logic [4:0]       read_bank,
  input  logic [15:0]      read_row,
  input  logic [5:0]       read_column_group,

  // command to the launch registers
  output logic [13:0]      address_p0,
  output logic [13:0]      address_p1,
  output logic             cs_p0,
  output logic             cs_p1,
  output logic             rddata_en
);

  localparam int         WAIT_CYCLES = 56;
  localparam int         TRP_CYCLES  = 17;
  localparam logic [6:0] WRITE_TIMER = 7'd87;
  localparam logic [6:0] READ_TIMER  = 7'd51;

  // --------------------------------------------------------------------------
  // Group phase
  // --------------------------------------------------------------------------
  // The phase runs from reset on, so channel c passes phase 0 at 16c modulo
  // 128 cycles after reset.
  logic [6:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= {3'd0 - cfg_channel, 4'd0};
    end else begin
      phase <= phase + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Reset exit
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    S_INIT_FALL,
    S_INIT_RISE,
    S_WAIT,
    S_PREAB,
    S_TRP,
    S_ALIGN,
    S_RUN
  } state_t;

  state_t     state;
  logic [5:0] wait_count;
  logic       precharge_all;

  assign init_start    = (state == S_INIT_FALL) || (state == S_INIT_RISE);
  assign precharge_all = (state == S_PREAB);

  // A PHY that kept its state through a core reset still shows the
  // init_complete of its last initialization. The sequence waits for the
  // PHY to drop it in answer to init_start before it takes a 1 as done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= S_INIT_FALL;
      wait_count <= '0;
      running    <= 1'b0;
    end else begin
      case (state)
        S_INIT_FALL: begin
          if (!init_complete) begin
            state <= S_INIT_RISE;
          end
        end
        S_INIT_RISE: begin
          if (init_complete) begin
            state      <= S_WAIT;
            wait_count <= 6'(WAIT_CYCLES - 1);
          end
        end
        S_WAIT: begin
          if (wait_count == '0) begin
            state <= S_PREAB;
          end else begin
            wait_count <= wait_count - 6'd1;
          end
        end
        S_PREAB: begin
          state      <= S_TRP;
          wait_count <= 6'(TRP_CYCLES - 1);
        end
        S_TRP: begin
          if (wait_count == '0) begin
            state <= S_ALIGN;
          end else begin
            wait_count <= wait_count - 6'd1;
          end
        end
        S_ALIGN: begin
          if (group_load) begin
            state   <= S_RUN;
            running <= 1'b1;
          end
        end
        default: begin
          state <= S_RUN;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------
  // Slot events are decoded from the coming phase and registered, so every
  // command and choice starts from a flip-flop.
  logic [6:0] phase_next;
  logic       event_write_act;
  logic       event_write_decide;
  logic       event_write_wr;
  logic       event_write_pre;
  logic       event_read_choose;
  logic       event_read_act;
  logic       event_read_rd;
  logic       event_group_start;
  logic [2:0] event_write_index;
  logic [2:0] event_decide_index;
  logic [1:0] event_act_ring;
  logic [1:0] event_rd_ring;

  logic       write_act_q;
  logic       write_decide_q;
  logic       write_wr_q;
  logic       write_pre_q;
  logic       read_choose_q;
  logic       read_act_q;
  logic       group_start_q;
  logic [2:0] write_index;
  logic [2:0] decide_index;
  logic [1:0] act_ring;

  logic       write_act;
  logic       write_decide;
  logic       write_wr;
  logic       write_pre;
  logic       read_choose;
  logic       read_act;
  logic       group_start;

  assign phase_next = phase + 7'd1;

  always_comb begin
    event_write_act    = 1'b0;
    event_write_decide = 1'b0;
    event_write_wr     = 1'b0;
    event_write_pre    = 1'b0;
    event_read_choose  = 1'b0;
    event_read_act     = 1'b0;
    event_read_rd      = 1'b0;
    event_group_start  = (phase_next == 7'd0);
    event_write_index  = '0;
    event_decide_index = '0;
    event_act_ring     = '0;
    event_rd_ring      = '0;
    for (int i = 0; i < 8; i++) begin
      if (phase_next == 7'(6 * i)) begin
        event_write_act   = 1'b1;
        event_write_index = 3'(i);
      end
      if (phase_next == 7'(6 * i + 17)) begin
        event_write_wr    = 1'b1;
        event_write_index = 3'(i);
      end
      if (phase_next == 7'(6 * i + 34)) begin
        event_write_pre   = 1'b1;
        event_write_index = 3'(i);
      end
      if (phase_next == 7'(6 * i + 15)) begin
        event_write_decide = 1'b1;
        event_decide_index = 3'(i);
      end
      if (phase_next == 7'(6 * i + 73)) begin
        event_read_choose = 1'b1;
      end
      if (phase_next == 7'(6 * i + 74)) begin
        event_read_act = 1'b1;
        event_act_ring = 2'(i);
      end
      // The read of the last slot falls into the next group
      if (phase_next == 7'((6 * i + 91) % 128)) begin
        event_read_rd = 1'b1;
        event_rd_ring = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_act_q    <= 1'b0;
      write_decide_q <= 1'b0;
      write_wr_q     <= 1'b0;
      write_pre_q    <= 1'b0;
      read_choose_q  <= 1'b0;
      read_act_q     <= 1'b0;
      group_start_q  <= 1'b0;
      group_load     <= 1'b0;
      write_index    <= '0;
      decide_index   <= '0;
      act_ring       <= '0;
    end else begin
      write_act_q    <= event_write_act;
      write_decide_q <= event_write_decide;
      write_wr_q     <= event_write_wr;
      write_pre_q    <= event_write_pre;
      read_choose_q  <= event_read_choose;
      read_act_q     <= event_read_act;
      group_start_q  <= event_group_start;
      group_load     <= (phase_next == 7'd127);
      write_index    <= event_write_index;
      decide_index   <= event_decide_index;
      act_ring       <= event_act_ring;
    end
  end

  assign write_act    = write_act_q && running;
  assign write_decide = write_decide_q && running;
  assign write_wr     = write_wr_q && running;
  assign write_pre    = write_pre_q && running;
  assign read_choose  = read_choose_q && running;
  assign read_act     = read_act_q && running;
  assign group_start  = group_start_q && running;

  // The write pointer counts every write slot of the channel's phase from the
  // first group boundary after the reset, whether the channel runs yet or
  // not, so slot k of channel c is decided 16c cycles after slot k of channel
  // 0 whatever order the PHYs finish their handshakes in. Slots decided
  // before the channel runs are empty: no frame is committed before every
  // channel is ready.
  logic pointer_counting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_counting <= 1'b0;
    end else if (phase == 7'd0) begin
      pointer_counting <= 1'b1;
    end
  end

  assign slot_decided = write_decide_q && pointer_counting;

  // --------------------------------------------------------------------------
  // Write slot decisions
  // --------------------------------------------------------------------------
  logic [7:0] write_hit;
  logic       write_command;
  logic       precharge_command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hit <= '0;
    end else if (write_decide) begin
      write_hit[decide_index] <= slot_committed;
    end
  end

  assign write_command     = write_wr && write_hit[write_index];
  assign precharge_command = write_pre && !write_hit[write_index];
  assign write_issue       = write_command;

  // --------------------------------------------------------------------------
  // Bank timers
  // --------------------------------------------------------------------------
  logic [6:0]  timer [32];
  logic [4:0]  write_bank;
  logic [31:0] used;
  logic        read_activate;

  assign write_bank    = {write_bank_address, write_index};
  assign read_activate = read_act && read_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 32; b++) begin
        timer[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 32; b++) begin
        if (precharge_all || (write_act && (write_bank == 5'(b)))) begin
          timer[b] <= WRITE_TIMER;
        end else if (read_activate && (read_bank == 5'(b))) begin
          timer[b] <= READ_TIMER;
        end else if (timer[b] != '0) begin
          timer[b] <= timer[b] - 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      for (int b = 0; b < 32; b++) begin
        if (group_start) begin
          used[b] <= 1'b0;
        end else if (read_activate && (read_bank == 5'(b))) begin
          used[b] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank eligibility
  // --------------------------------------------------------------------------
  // Eligibility is registered two cycles before the activate it serves. A
  // timer that reads 3 or less then reads 1 or less at the activate, which
  // puts the activate at least its load value after the previous one. The
  // bank rule depends on the coming read slot: this group's write banks are
  // free once their write recovery has run out, and the next group's must
  // still see tRC before their write activates.
  logic [31:0] eligible;
  logic [2:0]  read_index;
  logic [1:0]  next_write_bank_address;

  assign next_write_bank_address = write_bank_address + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
    end else if (group_start) begin
      read_index <= '0;
    end else if (read_act) begin
      read_index <= read_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      for (int b = 0; b < 32; b++) begin
        eligible[b] <= running
                       && !used[b]
                       && (timer[b] <= 7'd3)
                       && ((2'(b >> 3) != write_bank_address) || (4'(b & 7) + 4'd3 <= 4'(read_index)))
                       && ((2'(b >> 3) != next_write_bank_address) || (3'(b & 7) >= read_index));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Relocation reads per group
  // --------------------------------------------------------------------------
  logic [2:0] reloc_reads;
  logic       reloc_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reloc_reads <= '0;
      reloc_room  <= 1'b1;
    end else if (group_start) begin
      reloc_reads <= '0;
      reloc_room  <= 1'b1;
    end else if (reloc_take) begin
      reloc_reads <= reloc_reads + 3'd1;
      reloc_room  <= (reloc_reads != 3'd3);
    end
  end

  // --------------------------------------------------------------------------
  // Read choice
  // --------------------------------------------------------------------------
  // One cycle before the activate: the head job's next burst, else the next
  // relocation read, else the oldest other job with an eligible bank.
  logic [7:0]  job_ok;
  logic        reloc_ok;
  logic [7:0]  other_first;
  logic [7:0]  pick_job;
  logic        pick_reloc;
  logic [18:0] pick_slot;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      job_ok[j] = job_pending[j] && eligible[job_slot[j][4:0]] && ((j == 0) ? free_two : free_three);
    end
    reloc_ok = reloc_ready && reloc_room && free_one && eligible[reloc_slot[4:0]];

    other_first = '0;
    for (int j = 7; j >= 1; j--) begin
      if (job_ok[j]) begin
        other_first    = '0;
        other_first[j] = 1'b1;
      end
    end

    pick_job   = '0;
    pick_reloc = 1'b0;
    if (job_ok[0]) begin
      pick_job[0] = 1'b1;
    end else if (reloc_ok) begin
      pick_reloc = 1'b1;
    end else begin
      pick_job = other_first;
    end

    pick_slot = reloc_slot & {19{pick_reloc}};
    for (int j = 0; j < 8; j++) begin
      pick_slot = pick_slot | (job_slot[j] & {19{pick_job[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_take   <= '0;
      reloc_take <= 1'b0;
      read_take  <= 1'b0;
    end else begin
      job_take   <= pick_job & {8{read_choose}};
      reloc_take <= pick_reloc && read_choose;
      read_take  <= ((pick_job != '0) || pick_reloc) && read_choose;
    end
  end

  always_ff @(posedge clk) begin
    if (read_choose) begin
      read_slot <= pick_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Reads waiting for their RD
  // --------------------------------------------------------------------------
  // The RD of read slot i comes 17 cycles after its activate, before the
  // activate of slot i + 4, so four places are enough. The place is read a
  // cycle ahead of the RD.
  logic [3:0] pend_valid;
  logic [4:0] pend_bank   [4];
  logic [5:0] pend_column [4];
  logic       rd_issue;
  logic [4:0] rd_bank;
  logic [5:0] rd_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= '0;
      rd_issue   <= 1'b0;
    end else begin
      if (read_act) begin
        pend_valid[act_ring] <= read_take;
      end
      if (event_read_rd) begin
        pend_valid[event_rd_ring] <= 1'b0;
      end
      rd_issue <= event_read_rd && pend_valid[event_rd_ring];
    end
  end

  always_ff @(posedge clk) begin
    if (read_activate) begin
      pend_bank[act_ring]   <= read_bank;
      pend_column[act_ring] <= read_column_group;
    end
    if (event_read_rd) begin
      rd_bank   <= pend_bank[event_rd_ring];
      rd_column <= pend_column[event_rd_ring];
    end
  end

  // --------------------------------------------------------------------------
  // Read data enable
  // --------------------------------------------------------------------------
  logic [19:0] rd_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_pipe <= '0;
    end else begin
      rd_pipe <= {rd_pipe[18:0], rd_issue};
    end
  end

  assign rddata_en = (rd_pipe[19:16] != '0);

  // --------------------------------------------------------------------------
  // Command encoding
  // --------------------------------------------------------------------------
  // Fields follow the command truth table, lowest CA bit on the right. The
  // schedule never puts two commands into one cycle, so the commands are
  // simply ORed.
  always_comb begin
    address_p0 = ({14{precharge_all}}     & {9'd0, 5'b01011})
               | ({14{write_act}}         & {3'd0, write_index, write_bank_address, write_row[3:0], 2'b00})
               | ({14{write_command}}     & {3'd0, write_index, write_bank_address, 1'b1, 5'b01101})
               | ({14{precharge_command}} & {3'd0, write_index, write_bank_address, 1'b0, 5'b11011})
               | ({14{read_activate}}     & {3'd0, read_bank[2:0], read_bank[4:3], read_row[3:0], 2'b00})
               | ({14{rd_issue}}          & {3'd0, rd_bank[2:0], rd_bank[4:3], 1'b1, 5'b11101});
    address_p1 = ({14{write_act}}         & {2'b00, write_row[15:4]})
               | ({14{write_command}}     & {2'b11, 1'b1, 1'b0, 1'b1, 1'b0, write_column_group, 1'b0, 1'b1})
               | ({14{read_activate}}     & {2'b00, read_row[15:4]})
               | ({14{rd_issue}}          & {3'b111, 1'b0, 1'b1, 1'b0, rd_column, 2'b00});
    cs_p0      = !(precharge_all || write_act || write_command || precharge_command || read_activate || rd_issue);
    cs_p1      = 1'b1;
  end

endmodule
