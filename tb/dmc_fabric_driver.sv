// ============================================================================
// dmc_fabric_driver.sv : fabric write and read port drivers and monitors
// ============================================================================
module dmc_fabric_driver (
  input  logic          core_clk,

  // fabric write
  output logic          fw_valid,
  input  logic          fw_ready,
  output logic [511:0]  fw_data,
  output logic [11:0]   fw_id,
  output logic          fw_last,
  output logic [6:0]    fw_bytes,
  input  logic          fw_cpl_valid,
  input  logic [11:0]   fw_cpl_id,
  input  logic [1:0]    fw_cpl_status,

  // fabric read
  output logic          fr_req_valid,
  input  logic          fr_req_ready,
  output logic [11:0]   fr_req_id,
  output logic          fr_req_release,
  input  logic          fr_rsp_valid,
  output logic          fr_rsp_ready,
  input  logic [511:0]  fr_rsp_data,
  input  logic [11:0]   fr_rsp_id,
  input  logic          fr_rsp_last,
  input  logic [6:0]    fr_rsp_bytes,
  input  logic [1:0]    fr_rsp_status
);

  timeunit 1ns;
  timeprecision 1ps;

  import dmc_ref_pkg::*;
  import dmc_tb_pkg::*;

  // credit cap of the rate limiters, in bits
  localparam real CREDIT_CAP = 262144.0;

  // the edge this process runs at; values driven now are sampled at the next
  function automatic longint this_edge();
    return cycle + 1;
  endfunction

  function automatic bit in_reset(longint edge_index);
    return reset_assert_at > reset_release_at || edge_index < reset_release_at;
  endfunction

  initial begin
    fw_valid       = 0;
    fw_data        = '0;
    fw_id          = '0;
    fw_last        = 0;
    fw_bytes       = '0;
    fr_req_valid   = 0;
    fr_req_id      = '0;
    fr_req_release = 0;
    fr_rsp_ready   = 1;
  end

  // ==========================================================================
  // Write port
  // ==========================================================================
  int     write_sequence = -1;
  int     write_beat;
  real    write_credit = 0.0;
  longint edge_now;

  function automatic void present_beat();
    int     frame_bytes;
    int     beat_bytes;
    frame_t frame;
    logic [511:0] data;
    frame = frames[write_sequence];
    frame_bytes = frame.beats == write_beat + 1 ? frame.length - 64 * write_beat : 64;
    beat_bytes  = write_beat == frame.odd_beat ? frame.odd_bytes : frame_bytes;
    for (int n = 0; n < 64; n++) data[8 * n +: 8] = frame_data::sent_byte(write_sequence, 64 * write_beat + n);
    fw_valid <= 1;
    fw_data  <= data;
    fw_id    <= 12'(frame.id);
    fw_last  <= write_beat + 1 == frame.beats;
    fw_bytes <= 7'(beat_bytes);
  endfunction

  always @(posedge core_clk) begin
    edge_now = this_edge();

    if (fw_valid && !fw_ready) write_stall_cycles++;

    // beat taken at this edge
    if (fw_valid && fw_ready && !in_reset(edge_now - 1)) begin
      write_bytes_taken += fw_bytes;
      if (write_rate_bits > 0.0) write_credit -= 8.0 * real'(fw_bytes);
      if (write_beat == 0) scoreboard::first_beat(write_sequence, edge_now);
      if (fw_last) begin
        scoreboard::last_beat(write_sequence, edge_now);
        write_sequence = -1;
      end else begin
        write_beat++;
      end
      fw_valid <= 0;
    end

    // completions
    if (fw_cpl_valid) begin
      if (in_reset(edge_now - 1) && edge_now - reset_assert_at > CORE_RESET_LAG) begin
        fail($sformatf("completion of ID %0d during a core reset", fw_cpl_id));
      end else if (reset_release_at >= 0) begin
        scoreboard::completion(int'(fw_cpl_id), fw_cpl_status, edge_now);
      end
      // Before the first reset release, the outputs in the first cycles of
      // the reset show the registers' power-up state: nothing is scored.
    end

    // rate limiter
    if (write_rate_bits > 0.0) begin
      write_credit += write_rate_bits;
      if (write_credit > CREDIT_CAP) write_credit = CREDIT_CAP;
    end

    // next beat
    if (in_reset(edge_now)) begin
      if (write_sequence >= 0) frames[write_sequence].dropped = 1;
      write_sequence = -1;
      fw_valid <= 0;
    end else if (!(fw_valid && !fw_ready)) begin
      if (write_sequence < 0 && write_queue.size() > 0) begin
        write_sequence = write_queue.pop_front();
        write_beat = 0;
      end
      if (write_sequence >= 0 && draw_below(100, STREAM_WRITE_GAP) >= write_gap_percent &&
          (write_rate_bits <= 0.0 || write_credit >= 512.0)) begin
        present_beat();
      end else begin
        fw_valid <= 0;
      end
    end
    write_in_progress = write_sequence >= 0;
  end

  // ==========================================================================
  // Read requests
  // ==========================================================================
  real read_credit = 0.0;
  bit  request_pending = 0;

  always @(posedge core_clk) begin
    edge_now = this_edge();
    if (fr_req_valid && fr_req_ready && !in_reset(edge_now - 1)) begin
      scoreboard::request(int'(fr_req_id), fr_req_release, edge_now);
      fr_req_valid <= 0;
      request_pending = 0;
    end

    if (read_rate_bits > 0.0) begin
      read_credit += read_rate_bits;
      if (read_credit > CREDIT_CAP) read_credit = CREDIT_CAP;
      if (read_credit >= 0.0 && read_queue.size() == 0 && !request_pending) read_starved_cycles++;
    end

    if (in_reset(edge_now)) begin
      fr_req_valid <= 0;
      request_pending = 0;
    end else if (!(fr_req_valid && !fr_req_ready)) begin
      if (read_queue.size() > 0 && read_queue[0].not_before <= edge_now + 1 &&
          (read_rate_bits <= 0.0 || read_queue[0].timed || read_credit >= 0.0)) begin
        fr_req_valid   <= 1;
        request_pending = 1;
        fr_req_id      <= 12'(read_queue[0].id);
        fr_req_release <= read_queue[0].with_release;
        if (read_rate_bits > 0.0 && live_frame.exists(read_queue[0].id)) begin
          read_credit -= 8.0 * real'(frames[live_frame[read_queue[0].id]].length);
        end
        void'(read_queue.pop_front());
      end else begin
        fr_req_valid <= 0;
      end
    end
    read_in_progress = request_pending || read_queue.size() > 0;
  end

  // ==========================================================================
  // Responses
  // ==========================================================================
  bit [7:0]     response_bytes [$];
  int           response_id = -1;
  bit           held = 0;
  logic [511:0] held_data;
  logic [11:0]  held_id;
  logic         held_last;
  logic [6:0]   held_bytes;
  logic [1:0]   held_status;

  always @(posedge core_clk) begin
    edge_now = this_edge();
    if (in_reset(edge_now - 1)) begin
      response_bytes.delete();
      response_id = -1;
      held = 0;
      if (fr_rsp_valid && edge_now - reset_assert_at > CORE_RESET_LAG) fail("response beat during a core reset");
    end else begin

      // a held beat stays as it was
      if (held) begin
        if (!fr_rsp_valid) fail("fr_rsp_valid fell before its beat was taken");
        else if (fr_rsp_data != held_data || fr_rsp_id != held_id || fr_rsp_last != held_last ||
                 fr_rsp_bytes != held_bytes || fr_rsp_status != held_status) begin
          fail("response beat changed while held");
        end
      end
      held = fr_rsp_valid && !fr_rsp_ready;
      held_data   = fr_rsp_data;
      held_id     = fr_rsp_id;
      held_last   = fr_rsp_last;
      held_bytes  = fr_rsp_bytes;
      held_status = fr_rsp_status;
      if (held) begin
        foreach (bound_pending[n]) begin
          if (bound_pending[n].held_at < 0) bound_pending[n].held_at = edge_now;
        end
      end

      // beat taken
      if (fr_rsp_valid && fr_rsp_ready) begin
        if (response_id >= 0 && int'(fr_rsp_id) != response_id) begin
          fail($sformatf("response beat of ID %0d inside the frame of ID %0d", fr_rsp_id,
                         response_id));
        end
        response_id = int'(fr_rsp_id);
        if (!fr_rsp_last) begin
          if (fr_rsp_bytes != 7'd64) fail($sformatf("response beat of %0d bytes before the last", fr_rsp_bytes));
          if (fr_rsp_status != 2'd0) fail("response status on a beat before the last");
        end else if (fr_rsp_status != RSP_NOT_FOUND && (fr_rsp_bytes == 0 || fr_rsp_bytes > 64)) begin
          fail($sformatf("last response beat of %0d bytes", fr_rsp_bytes));
        end
        if (fr_rsp_status == RSP_NOT_FOUND && fr_rsp_last && fr_rsp_data != '0) begin
          fail("NOT_FOUND beat with data");
        end
        for (int n = 0; n < int'(fr_rsp_bytes) && n < 64; n++) response_bytes.push_back(fr_rsp_data[8 * n +: 8]);
        read_bytes_given += fr_rsp_bytes;
        if (fr_rsp_last) begin
          scoreboard::response(response_id, response_bytes, response_bytes.size(), fr_rsp_status, edge_now);
          response_bytes.delete();
          response_id = -1;
        end
      end
    end

    // ready pattern for the next edge
    if (rsp_hold) fr_rsp_ready <= 0;
    else if (rsp_ready_percent >= 100) fr_rsp_ready <= 1;
    else fr_rsp_ready <= draw_below(100, STREAM_RSP_READY) < rsp_ready_percent;
  end

endmodule
