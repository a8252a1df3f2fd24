// ============================================================================
// dmc_tb_pkg.sv : bench state, frames, DRAM contents and scoreboard
// ============================================================================
package dmc_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import dmc_ref_pkg::*;

  // ==========================================================================
  // Run settings and time
  // ==========================================================================
  string  test_name   = "workload";
  int     seed        = 1;
  real    period_ns   = 0.952;
  int     read_delay  = 6;
  bit     verbose     = 0;
  int     init_delay  = 24;

  // the PHY keeps init_complete at 1 through a core reset
  bit     init_held   = 0;

  // cycles from init_start to the fall of a held init_complete
  int     init_fall   = 4;

  // extra PHY initialization cycles for each channel number
  int     init_skew   = 0;

  // core edges so far; a core_clk process sees the edge before its own
  longint cycle       = 0;

  // core reset as driven by the bench
  longint reset_assert_at  = 0;
  longint reset_release_at = -1000000;

  // ==========================================================================
  // Errors
  // ==========================================================================
  int error_count = 0;
  int error_print_limit = 200;
  int errors_printed = 0;

  // errors of a repeating kind are counted, and printed only the first times
  localparam int KIND_PRINTS = 3;

  int errors_of_kind [string];

  function automatic void fail(string message, string kind = "");
    error_count++;
    if (kind != "") begin
      if (!errors_of_kind.exists(kind)) errors_of_kind[kind] = 0;
      errors_of_kind[kind]++;
      if (errors_of_kind[kind] > KIND_PRINTS) return;
    end
    if (errors_printed < error_print_limit) begin
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
      errors_printed++;
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Seeded random streams
  // ==========================================================================
  // Every random value comes from these streams, so every simulator draws the
  // same values for a seed. Each process has a stream of its own, because
  // simulators run the processes of one edge in different orders.
  localparam int STREAM_TEST      = 0;
  localparam int STREAM_WRITE_GAP = 1;
  localparam int STREAM_RSP_READY = 2;
  localparam int STREAMS          = 3;

  bit [63:0] stream_state [STREAMS] = '{default: 64'h9E37_79B9_7F4A_7C15};

  // splitmix64 of the seed and the stream number, never zero
  function automatic void seed_streams(int value);
    bit [63:0] x;
    for (int s = 0; s < STREAMS; s++) begin
      x = 64'(value) * 64'h0000_0001_0000_0001 + 64'(s + 1) * 64'h9E37_79B9_7F4A_7C15;
      x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
      x = x ^ (x >> 31);
      stream_state[s] = (x == 0) ? 64'h9E37_79B9_7F4A_7C15 : x;
    end
  endfunction

  // xorshift64*, upper 32 bits
  function automatic bit [31:0] draw(int stream = STREAM_TEST);
    bit [63:0] x;
    bit [63:0] product;
    x = stream_state[stream];
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    stream_state[stream] = x;
    product = x * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  // 0 to limit - 1
  function automatic int draw_below(int limit, int stream = STREAM_TEST);
    return int'(draw(stream) % 32'(limit));
  endfunction

  // ==========================================================================
  // Region as configured over APB
  // ==========================================================================
  int     row_base     = 0;
  int     row_bits     = 8;
  int     col_bits     = 6;
  int     old_row_base = 0;
  int     old_row_bits = 8;
  int     old_col_bits = 6;
  longint region_changed_at = -1000000;

  // a write of REGION took effect somewhere in this window
  localparam int REGION_WINDOW = 400;

  function automatic void region_set(logic [31:0] word, longint now);
    old_row_base = row_base;
    old_row_bits = row_bits;
    old_col_bits = col_bits;
    row_base     = int'(word[15:0]);
    row_bits     = int'(word[19:16]);
    col_bits     = int'(word[22:20]);
    region_changed_at = now;
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================
  // Every burst of a frame that ends at least 12 bytes before the frame end
  // carries a tag in its first 8 bytes, so the rank model can tell which
  // frame, write and burst a DRAM burst holds.
  localparam bit [7:0] TAG_MAGIC = 8'hD5;
  localparam bit [7:0] TAG_SALT  = 8'h3C;

  typedef struct {
    int         id;
    int         length;
    int         beats;
    bit [31:0]  fcs;
    bit [31:0]  fcs_error;
    int         odd_beat;
    int         odd_bytes;
    logic [1:0] expect_cpl;
    logic [1:0] expect_rsp;
    longint     first_beat_at;
    longint     last_beat_at;
    longint     completed_at;
    bit         completed;
    bit         dropped;
    int         tags_written;
  } frame_t;

  frame_t frames [int];
  int     next_sequence = 1;

  // byte corruptions applied in DRAM, per frame: byte index to XOR mask
  bit [7:0] byte_errors [int][int];

  function automatic int bursts_of(int length);
    return (length + 63) / 64;
  endfunction

  function automatic bit burst_tagged(int length, int burst);
    return 64 * burst + 12 <= length;
  endfunction

  function automatic int tagged_bursts(int length);
    return length < 12 ? 0 : (length - 12) / 64 + 1;
  endfunction

  class frame_data;

    static function bit [7:0] mix_byte(int sequence_number, int index);
      bit [31:0] x;
      x = 32'(sequence_number) * 32'h9E37_79B1 ^ 32'(index) * 32'h85EB_CA77 ^ 32'(seed) * 32'hC2B2_AE3D;
      x = x ^ (x >> 15);
      x = x * 32'h2C1B_3C6D;
      x = x ^ (x >> 12);
      x = x * 32'h297A_2D39;
      x = x ^ (x >> 15);
      return x[7:0];
    endfunction

    static function bit [63:0] tag_word(int sequence_number, int burst);
      frame_t    frame;
      bit [63:0] tag;
      frame = frames[sequence_number];
      tag[7:0]   = TAG_MAGIC;
      tag[15:8]  = 8'(burst);
      tag[39:16] = 24'(sequence_number);
      tag[55:40] = 16'(frame.id);
      tag[63:56] = TAG_SALT ^ tag[7:0] ^ tag[15:8] ^ tag[23:16] ^ tag[31:24] ^ tag[39:32] ^
                   tag[47:40] ^ tag[55:48];
      return tag;
    endfunction

    // returns the sequence number and burst, or -1 when the word is no tag
    static function int tag_decode(bit [63:0] tag, output int burst);
      int sequence_number;
      burst = -1;
      if (tag[7:0] != TAG_MAGIC) return -1;
      if (tag[63:56] != (TAG_SALT ^ tag[7:0] ^ tag[15:8] ^ tag[23:16] ^ tag[31:24] ^ tag[39:32] ^
                         tag[47:40] ^ tag[55:48])) return -1;
      sequence_number = int'(tag[39:16]);
      if (!frames.exists(sequence_number)) return -1;
      if (frames[sequence_number].id != int'(tag[55:40])) return -1;
      if (!burst_tagged(frames[sequence_number].length, int'(tag[15:8]))) return -1;
      burst = int'(tag[15:8]);
      return sequence_number;
    endfunction

    // frame byte as sent on fw_, before any DRAM corruption
    static function bit [7:0] sent_byte(int sequence_number, int index);
      int        length;
      int        burst;
      int        offset;
      bit [31:0] fcs;
      bit [63:0] tag;
      length = frames[sequence_number].length;
      if (index >= length) return mix_byte(sequence_number ^ 32'h5A5A_0000, index);
      if (index >= length - 4) begin
        fcs = frames[sequence_number].fcs ^ frames[sequence_number].fcs_error;
        return fcs[8 * (index - (length - 4)) +: 8];
      end
      burst  = index / 64;
      offset = index % 64;
      if (offset < 8 && burst_tagged(length, burst)) begin
        tag = tag_word(sequence_number, burst);
        return tag[8 * offset +: 8];
      end
      return mix_byte(sequence_number, index);
    endfunction

    // frame byte as a read must return it
    static function bit [7:0] stored_byte(int sequence_number, int index);
      bit [7:0] value;
      value = sent_byte(sequence_number, index);
      if (byte_errors.exists(sequence_number) && byte_errors[sequence_number].exists(index)) begin
        value ^= byte_errors[sequence_number][index];
      end
      return value;
    endfunction

    // a new frame with a valid FCS unless fcs_error is set
    static function int create(int id, int length, bit [31:0] fcs_error = 0);
      frame_t frame;
      bit [31:0] crc;
      int sequence_number;
      sequence_number = next_sequence++;
      frame.id         = id;
      frame.length     = length;
      frame.beats      = (length + 63) / 64;
      frame.fcs        = 0;
      frame.fcs_error  = 0;
      frame.odd_beat   = -1;
      frame.odd_bytes  = 64;
      frame.expect_cpl = CPL_OK;
      frame.expect_rsp = RSP_OK;
      frame.first_beat_at = -1;
      frame.last_beat_at  = -1;
      frame.completed_at  = -1;
      frame.completed  = 0;
      frame.dropped    = 0;
      frame.tags_written = 0;
      frames[sequence_number] = frame;
      crc = 32'hFFFF_FFFF;
      for (int n = 0; n < length - 4; n++) begin
        crc = dmc_code::crc_update(crc, sent_byte(sequence_number, n));
      end
      frames[sequence_number].fcs       = ~crc;
      frames[sequence_number].fcs_error = fcs_error;
      if (fcs_error != 0) frames[sequence_number].expect_cpl = CPL_CRC_ERROR;
      if (length < 64 || length > 8192) frames[sequence_number].expect_cpl = CPL_LENGTH_ERROR;
      return sequence_number;
    endfunction

  endclass

  // ==========================================================================
  // Driver queues
  // ==========================================================================
  int write_queue [$];

  typedef struct {
    int     id;
    bit     with_release;
    longint not_before;
    bit     timed;
  } read_request_t;

  read_request_t read_queue [$];

  // offered rates in bits per cycle; zero means as fast as the port takes
  real write_rate_bits = 0.0;
  real read_rate_bits  = 0.0;

  // fw_valid gaps and fr_rsp_ready pattern, in percent
  int  write_gap_percent = 0;
  int  rsp_ready_percent = 100;
  bit  rsp_hold          = 0;

  // a frame is on its way through the write port, a request on fr_req_
  bit  write_in_progress = 0;
  bit  read_in_progress  = 0;

  // cycles with fw_valid held by fw_ready low
  longint write_stall_cycles = 0;

  // cycles with read credit but no stored frame old enough to read
  longint read_starved_cycles = 0;

  // LIVE_LIMIT as written, for the admission check
  longint live_limit = 64'h20_0000;

  // byte counts for the rate figures
  longint write_bytes_taken = 0;
  longint read_bytes_given  = 0;

  // ==========================================================================
  // APB requests
  // ==========================================================================
  typedef struct {
    int          ticket;
    bit          write;
    logic [7:0]  address;
    logic [31:0] wdata;
  } apb_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    longint      done_at;
  } apb_result_t;

  apb_request_t apb_requests [$];
  apb_result_t  apb_results [int];
  int           apb_tickets = 0;

  // ==========================================================================
  // DRAM contents
  // ==========================================================================
  typedef bit [39:0] burst_t [16];

  burst_t dram [bit [31:0]];

  typedef struct {
    bit [31:0] key;
    int        channel;
    bit [18:0] channel_slot;
    longint    written_at;
  } location_t;

  // latest DRAM copy of each tagged burst, by {sequence, burst}
  location_t tag_location [longint];

  function automatic bit [31:0] dram_key(int channel, int bank, int row, int column_group);
    return {2'b00, 3'(channel), 5'(bank), 16'(row), 6'(column_group)};
  endfunction

  function automatic longint tag_index(int sequence_number, int burst);
    return (longint'(sequence_number) << 8) | longint'(burst);
  endfunction

  class dram_access;

    // global slot of the latest copy of a tagged burst, or -1
    static function longint global_slot(int sequence_number, int burst);
      location_t location;
      if (!tag_location.exists(tag_index(sequence_number, burst))) return -1;
      location = tag_location[tag_index(sequence_number, burst)];
      return (longint'(location.channel_slot) << 3) | longint'(location.channel);
    endfunction

    // DRAM key of burst j of the latest copy, counted from its tagged first burst
    static function bit [31:0] burst_key(int sequence_number, int burst);
      longint        first_slot;
      slot_address_t address;
      bit [21:0]     slot;
      first_slot  = global_slot(sequence_number, 0);
      slot        = 22'(first_slot + burst);
      address     = slot_address(slot[21:3], row_base, row_bits, col_bits);
      return dram_key(int'(slot[2:0]), int'(address.bank), int'(address.row),
                      int'(address.column_group));
    endfunction

    // flip bits of one stored beat as they are, check bits included
    static function void flip(bit [31:0] key, int beat, bit [39:0] mask);
      if (!dram.exists(key)) begin
        fail($sformatf("injection into an unwritten burst %h", key));
        return;
      end
      dram[key][beat] ^= mask;
    endfunction

    // change one data byte and rewrite its check bits, so only the CRC sees it
    static function void corrupt_byte(int sequence_number, int index, bit [7:0] mask);
      bit [31:0] key;
      int        offset;
      int        beat;
      bit [31:0] data;
      key    = burst_key(sequence_number, index / 64);
      offset = index % 64;
      beat   = offset / 4;
      if (!dram.exists(key)) begin
        fail($sformatf("corruption of an unwritten burst of frame %0d", sequence_number));
        return;
      end
      data = dram[key][beat][31:0];
      data[8 * (offset % 4) +: 8] ^= mask;
      dram[key][beat] = {dmc_code::encode(data), data};
      if (!byte_errors.exists(sequence_number) || !byte_errors[sequence_number].exists(index)) begin
        byte_errors[sequence_number][index] = 0;
      end
      byte_errors[sequence_number][index] ^= mask;
    endfunction

  endclass

  // a double error added to a burst as a relocation read takes it
  int        poison_on_read_sequence = -1;
  int        poison_on_read_burst    = -1;
  bit [39:0] poison_on_read_mask     = 0;
  int        poison_on_read_beat     = 0;
  longint    poison_on_read_at       = -1;

  // ==========================================================================
  // Slot schedule seen at the pins
  // ==========================================================================
  longint group_start    [8];
  bit     slots_running  [8];
  bit [18:0] write_slot  [8];
  longint write_slot_at  [8];

  typedef struct {
    longint    act_at;
    bit        used;
    int        bank;
    bit [31:0] free_banks;
  } read_slot_t;

  read_slot_t read_slots [8][$];

  typedef struct {
    int     channel;
    int     sequence_number;
    int     burst;
    longint act_at;
    int     bank;
  } read_event_t;

  typedef struct {
    int        channel;
    bit [18:0] channel_slot;
    longint    at;
  } write_command_t;

  // every WR command with its channel slot, for the tests
  write_command_t write_commands [$];
  bit             keep_write_commands = 0;

  // every fabric or relocation read of a tagged burst, for the tests
  read_event_t read_events [$];
  bit          keep_read_events = 0;

  // ==========================================================================
  // Read-latency bound
  // ==========================================================================
  typedef struct {
    int     sequence_number;
    longint accepted;
    int     channel;
    longint held_at;
  } bound_t;

  bound_t bound_pending [$];
  int     bound_misses   = 0;
  int     bound_resolved = 0;
  int     bound_hits_first = 0;

  // ==========================================================================
  // Expected counters
  // ==========================================================================
  longint exp_frames_stored   = 0;
  longint exp_frames_read     = 0;
  longint exp_write_errors    = 0;
  longint exp_read_crc        = 0;
  longint exp_ecc_corrected   = 0;
  longint exp_ecc_uncorr      = 0;
  longint exp_live_bursts     = 0;
  longint frame_copies        = 0;

  // sequence number stored under each ID
  int live_frame [int];

  // ==========================================================================
  // Scoreboard: writes
  // ==========================================================================
  int ok_order [$];
  int error_wait [$];

  typedef struct {
    int     sequence_number;
    longint due;
  } completion_check_t;

  completion_check_t completion_checks [$];

  // WR data of a burst ends 20 cycles after its command
  localparam int COMPLETION_DATA = 24;

  // a completion may lead the WR of its last burst at the pins by this much
  localparam int COMPLETION_LEAD = 4;

  // Frames waiting at a core reset may still complete this many edges after
  // the first edge that samples core_rst_n low. The units take the reset
  // three edges later (synchronizer and local register), plus margin.
  localparam int CORE_RESET_LAG = 6;

  // frames waiting when the scoreboard last took a core reset
  int     reset_waiting [$];
  longint reset_late_until = -1;

  // ==========================================================================
  // Scoreboard: reads
  // ==========================================================================
  typedef struct {
    int     id;
    bit     with_release;
    longint accepted;
    int     current;
  } request_t;

  request_t requests [$];
  longint   last_request_at = -1;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  class scoreboard;

    // a read's own activate was seen: count a miss for any earlier free slot
    static function void bound_resolve(int channel, int sequence_number, longint act_at, int bank);
      longint first_due;
      longint horizon;
      bit     missed;
      bit     first;
      for (int n = 0; n < bound_pending.size(); n++) begin
        if (bound_pending[n].sequence_number != sequence_number ||
            bound_pending[n].channel != channel ||
            act_at < bound_pending[n].accepted + 10) continue;
        first_due = bound_pending[n].accepted + 10;
        horizon   = bound_pending[n].held_at >= 0 ? bound_pending[n].held_at : act_at;
        missed    = 0;
        first     = 1;
        for (int s = 0; s < read_slots[channel].size(); s++) begin
          if (read_slots[channel][s].act_at < first_due) continue;
          if (read_slots[channel][s].act_at >= act_at) break;
          first = 0;
          if (read_slots[channel][s].act_at >= horizon) break;
          if (!read_slots[channel][s].used && read_slots[channel][s].free_banks[bank]) missed = 1;
        end
        if (missed) begin
          bound_misses++;
          if (bound_misses <= 10) begin
            note($sformatf("read of frame %0d accepted at %0d missed the bound (ACT at %0d)",
                           sequence_number, bound_pending[n].accepted, act_at));
          end
        end
        if (first) bound_hits_first++;
        bound_resolved++;
        bound_pending.delete(n);
        return;
      end
    endfunction

    static function void first_beat(int sequence_number, longint now);
      frames[sequence_number].first_beat_at = now;
      if (exp_live_bursts + 128 > live_limit) begin
        fail($sformatf("first beat of frame %0d taken with %0d live bursts and LIVE_LIMIT %0d",
                       sequence_number, exp_live_bursts, live_limit));
      end
    endfunction

    static function void last_beat(int sequence_number, longint now);
      if (verbose) note($sformatf("last beat of frame %0d ID %0d (%0d bytes)", sequence_number,
                                  frames[sequence_number].id, frames[sequence_number].length));
      frames[sequence_number].last_beat_at = now;
      if (frames[sequence_number].expect_cpl == CPL_OK) ok_order.push_back(sequence_number);
      else error_wait.push_back(sequence_number);
    endfunction

    static function void completion(int id, logic [1:0] status, longint now);
      int sequence_number;
      int position;
      if (verbose) note($sformatf("completion of ID %0d status %0d", id, status));

      // late completion of a frame dropped by the core reset
      if (now <= reset_late_until) begin
        foreach (reset_waiting[n]) begin
          sequence_number = reset_waiting[n];
          if (frames[sequence_number].id != id || frames[sequence_number].expect_cpl != status) continue;
          if (verbose) note($sformatf("completion of ID %0d taken %0d cycles into a core reset", id,
                                      now - reset_assert_at));
          reset_waiting.delete(n);
          return;
        end
      end

      if (status == CPL_OK) begin
        if (ok_order.size() == 0) begin
          fail($sformatf("OK completion of ID %0d with no good frame waiting", id));
          return;
        end
        // an ID out of order is reported and still completes its own frame
        position = -1;
        foreach (ok_order[n]) begin
          if (frames[ok_order[n]].id == id) begin
            position = n;
            break;
          end
        end
        if (position < 0) begin
          fail($sformatf("OK completion of ID %0d, which has no good frame waiting", id));
          return;
        end
        if (position > 0) begin
          fail($sformatf("OK completion of ID %0d ahead of ID %0d, whose last beat came first",
                         id, frames[ok_order[0]].id), "completion order");
        end
        sequence_number = ok_order[position];
        ok_order.delete(position);
        frames[sequence_number].completed    = 1;
        frames[sequence_number].completed_at = now;
        if (live_frame.exists(id)) begin
          exp_live_bursts -= bursts_of(frames[live_frame[id]].length);
        end
        live_frame[id] = sequence_number;
        exp_live_bursts += bursts_of(frames[sequence_number].length);
        exp_frames_stored++;
        frame_store::complete(id, sequence_number, now);
        completion_checks.push_back('{sequence_number, now + COMPLETION_DATA});
        return;
      end
      foreach (error_wait[n]) begin
        sequence_number = error_wait[n];
        if (frames[sequence_number].id != id) continue;
        if (frames[sequence_number].expect_cpl != status) begin
          fail($sformatf("completion of ID %0d with status %0d, expected %0d", id, status,
                         frames[sequence_number].expect_cpl));
        end
        if (now - frames[sequence_number].last_beat_at < 1 ||
            now - frames[sequence_number].last_beat_at > 4) begin
          fail($sformatf("error completion of ID %0d %0d cycles after its last beat", id,
                         now - frames[sequence_number].last_beat_at));
        end
        frames[sequence_number].completed    = 1;
        frames[sequence_number].completed_at = now;
        exp_write_errors++;
        error_wait.delete(n);
        return;
      end
      fail($sformatf("completion of ID %0d with status %0d and no such frame waiting", id, status));
    endfunction

    // every tagged burst of a completed frame is in DRAM, in consecutive slots
    static function void completion_check(longint now);
      int        sequence_number;
      int        expected;
      longint    first_slot;
      longint    slot;
      longint    region;
      while (completion_checks.size() > 0 && completion_checks[0].due <= now) begin
        sequence_number = completion_checks.pop_front().sequence_number;
        expected = tagged_bursts(frames[sequence_number].length);
        if (frames[sequence_number].tags_written < expected) begin
          fail($sformatf("frame %0d (ID %0d) completed with %0d of %0d tagged bursts written",
                         sequence_number, frames[sequence_number].id,
                         frames[sequence_number].tags_written, expected));
          continue;
        end
        for (int burst = 0; burst < expected; burst++) begin
          if (tag_location[tag_index(sequence_number, burst)].written_at >
              frames[sequence_number].completed_at + COMPLETION_LEAD) begin
            fail($sformatf("frame %0d (ID %0d) completed at %0d, its burst %0d issued at %0d",
                           sequence_number, frames[sequence_number].id,
                           frames[sequence_number].completed_at, burst,
                           tag_location[tag_index(sequence_number, burst)].written_at));
            break;
          end
        end
        region     = longint'(region_slots(row_bits, col_bits));
        first_slot = dram_access::global_slot(sequence_number, 0);
        for (int burst = 1; burst < expected; burst++) begin
          slot = dram_access::global_slot(sequence_number, burst);
          if (((slot - first_slot - burst) % region + region) % region != 0) begin
            fail($sformatf("frame %0d burst %0d at global slot %0d, burst 0 at %0d",
                           sequence_number, burst, slot, first_slot));
            break;
          end
        end
      end
    endfunction

    static function void request(int id, bit with_release, longint now);
      request_t entry;
      int       current;
      int       channel;
      current = frame_store::current(id, now);
      last_request_at = now;
      if (verbose) note($sformatf("read of ID %0d%s accepted, frame %0d stored", id,
                                  with_release ? " with release" : "", current));
      entry = '{id, with_release, now, current};
      requests.push_back(entry);
      if (current >= 0 && tag_location.exists(tag_index(current, 0))) begin
        channel = tag_location[tag_index(current, 0)].channel;
        bound_pending.push_back('{current, now, channel, -1});
      end
      if (with_release && current >= 0) begin
        void'(frame_store::release_id(id, now));
        if (live_frame.exists(id) && live_frame[id] == current) begin
          exp_live_bursts -= bursts_of(frames[current].length);
          live_frame.delete(id);
        end
      end
    endfunction

    // one response frame, bytes gathered by the monitor
    static function void response(int id, const ref bit [7:0] data [$], input int length,
                                        input logic [1:0] status, input longint now);
      int        sequence_number;
      int        burst;
      bit [63:0] tag;
      int        chosen;
      int        mismatches;
      chosen = -1;
      sequence_number = -1;
      if (verbose) note($sformatf("response for ID %0d: %0d bytes, status %0d", id, length, status));

      // frame identity from the first tag, else the frame stored at acceptance
      if (status != RSP_NOT_FOUND && length >= 8) begin
        for (int n = 0; n < 8; n++) tag[8 * n +: 8] = data[n];
        sequence_number = frame_data::tag_decode(tag, burst);
        if (sequence_number >= 0 && burst != 0) sequence_number = -1;
      end

      foreach (requests[n]) begin
        if (requests[n].id != id) continue;
        if (status == RSP_NOT_FOUND) begin
          if (frame_store::may_miss(id, requests[n].accepted)) begin
            chosen = n;
            break;
          end
        end else begin
          if (sequence_number < 0) sequence_number = requests[n].current;
          if (sequence_number >= 0 && frame_store::may_return(id, sequence_number, requests[n].accepted)) begin
            chosen = n;
            break;
          end
        end
      end
      if (chosen < 0) begin
        fail($sformatf("response for ID %0d (status %0d, frame %0d) matches no request", id,
                       status, sequence_number));
        return;
      end
      for (int n = 0; n < bound_pending.size(); n++) begin
        if (bound_pending[n].accepted == requests[chosen].accepted) begin
          bound_pending.delete(n);
          break;
        end
      end
      requests.delete(chosen);

      if (status == RSP_NOT_FOUND) begin
        if (length != 0) fail($sformatf("NOT_FOUND for ID %0d with %0d bytes", id, length));
        return;
      end
      if (status == RSP_OK) exp_frames_read++;
      if (status == RSP_CRC_ERROR) exp_read_crc++;

      if (length != frames[sequence_number].length) begin
        fail($sformatf("response for frame %0d (ID %0d) has %0d bytes, expected %0d",
                       sequence_number, id, length, frames[sequence_number].length));
        return;
      end
      if (status != frames[sequence_number].expect_rsp) begin
        fail($sformatf("response for frame %0d (ID %0d) has status %0d, expected %0d",
                       sequence_number, id, status, frames[sequence_number].expect_rsp));
      end
      if (status == RSP_UNCORRECTABLE) return;
      mismatches = 0;
      for (int n = 0; n < length; n++) begin
        if (data[n] != frame_data::stored_byte(sequence_number, n)) begin
          if (mismatches == 0) begin
            fail($sformatf("response for frame %0d (ID %0d) byte %0d is %h, expected %h",
                           sequence_number, id, n, data[n], frame_data::stored_byte(sequence_number, n)));
          end
          mismatches++;
        end
      end
    endfunction

    static function void core_reset(longint now);
      frame_store::clear(now);
      foreach (ok_order[n]) frames[ok_order[n]].dropped = 1;
      foreach (error_wait[n]) frames[error_wait[n]].dropped = 1;
      reset_waiting    = {ok_order, error_wait};
      reset_late_until = reset_assert_at + CORE_RESET_LAG;
      ok_order.delete();
      error_wait.delete();
      requests.delete();
      bound_pending.delete();
      completion_checks.delete();
      live_frame.delete();
      exp_live_bursts   = 0;
      exp_frames_stored = 0;
      exp_frames_read   = 0;
      exp_write_errors  = 0;
      exp_read_crc      = 0;
      exp_ecc_corrected = 0;
      exp_ecc_uncorr    = 0;
    endfunction

    static function bit idle();
      return write_queue.size() == 0 && read_queue.size() == 0 && ok_order.size() == 0 &&
             error_wait.size() == 0 && requests.size() == 0 && !write_in_progress &&
             !read_in_progress;
    endfunction

  endclass

  // ==========================================================================
  // Traffic generator
  // ==========================================================================
  typedef struct {
    int     id;
    int     sequence_number;
    longint ready_at;
  } held_frame_t;

  int          id_free [$];
  int          writing [$];
  held_frame_t holding [$];
  int          reading [$];

  int  min_length      = 64;
  int  max_length      = 1536;
  bit  whole_bursts    = 1;
  int  min_age         = 200;
  int  max_age         = 3000;
  int  release_percent = 90;
  bit  make_writes     = 1;
  bit  make_reads      = 1;
  int  queue_depth     = 2;

  // a share of the frames stays stored far longer, so the walk meets them
  int  long_percent    = 0;
  int  long_age        = 0;

  function automatic int random_range(int low, int high);
    return low + draw_below(high - low + 1);
  endfunction

  class traffic_gen;

    static function void reset();
      id_free.delete();
      for (int id = 0; id < 4096; id++) id_free.push_back(id);
      writing.delete();
      holding.delete();
      reading.delete();
    endfunction

    static function int take_id();
      int index;
      int id;
      index = draw_below(id_free.size());
      id = id_free[index];
      id_free.delete(index);
      return id;
    endfunction

    static function int frame_length();
      if (whole_bursts) return 64 * random_range(min_length / 64, max_length / 64);
      return random_range(min_length, max_length);
    endfunction

    static function int frame_age();
      if (long_percent > 0 && draw_below(100) < long_percent) return long_age;
      return random_range(min_age, max_age);
    endfunction

    static function bit read_outstanding(int id);
      foreach (requests[n]) if (requests[n].id == id) return 1;
      foreach (read_queue[n]) if (read_queue[n].id == id) return 1;
      return 0;
    endfunction

    static function void step();
      int id;
      int sequence_number;
      int start;
      int index;
      bit with_release;

      // new frames
      if (make_writes && write_queue.size() < queue_depth && id_free.size() > 0) begin
        id = take_id();
        sequence_number = frame_data::create(id, frame_length());
        write_queue.push_back(sequence_number);
        writing.push_back(sequence_number);
      end

      // completed frames wait for their age
      for (int n = 0; n < writing.size(); n++) begin
        sequence_number = writing[n];
        if (frames[sequence_number].completed) begin
          holding.push_back('{frames[sequence_number].id, sequence_number,
                              frames[sequence_number].completed_at + frame_age()});
          writing.delete(n);
          n--;
        end else if (frames[sequence_number].dropped) begin
          id_free.push_back(frames[sequence_number].id);
          writing.delete(n);
          n--;
        end
      end

      // reads of frames old enough
      if (make_reads && read_queue.size() < queue_depth && holding.size() > 0) begin
        start = draw_below(holding.size());
        for (int n = 0; n < holding.size(); n++) begin
          index = (start + n) % holding.size();
          if (holding[index].ready_at > cycle) continue;
          with_release = draw_below(100) < release_percent;
          read_queue.push_back('{holding[index].id, with_release, 0, 0});
          if (with_release) begin
            reading.push_back(holding[index].id);
            holding.delete(index);
          end else begin
            holding[index].ready_at = cycle + random_range(min_age, max_age);
          end
          break;
        end
      end

      // released IDs return to the pool once answered
      for (int n = 0; n < reading.size(); n++) begin
        if (!read_outstanding(reading[n])) begin
          id_free.push_back(reading[n]);
          reading.delete(n);
          n--;
        end
      end
    endfunction

  endclass

endpackage
