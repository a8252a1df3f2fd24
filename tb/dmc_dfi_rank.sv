// ============================================================================
// dmc_dfi_rank.sv : DDR5 rank model behind one channel's DFI
// ============================================================================
module dmc_dfi_rank (
  input  logic        dfi_clk,
  input  logic [2:0]  channel,
  input  logic        core_rst_n,
  input  logic [13:0] address_p0,
  input  logic [13:0] address_p1,
  input  logic        cs_p0,
  input  logic        cs_p1,
  input  logic        wrdata_en_p0,
  input  logic        wrdata_en_p1,
  input  logic [79:0] wrdata_p0,
  input  logic [79:0] wrdata_p1,
  input  logic        rddata_en_p0,
  input  logic        rddata_en_p1,
  output logic [79:0] rddata_w0,
  output logic [79:0] rddata_w1,
  output logic        rddata_valid_w0,
  output logic        rddata_valid_w1,
  input  logic        init_start,
  output logic        init_complete
);

  timeunit 1ns;
  timeprecision 1ps;

  import dmc_ref_pkg::*;
  import dmc_tb_pkg::*;

  localparam longint NEVER = -1000000;

  // commands within this many cycles of a reset are still in the pipeline
  localparam int RESET_DRAIN = 8;

  // slot 0 ACT at the pins after the sequencer's phase 0
  localparam int PHASE_TO_PINS = 5;

  // the first group starts at the first boundary of the channel's phase at
  // least this many cycles after the PREab (specification 4.6, step 5)
  localparam int FIRST_GROUP_MIN = 19;

  // ==========================================================================
  // Bank state
  // ==========================================================================
  bit        bank_open     [32];
  bit        bank_closing  [32];
  int        bank_row      [32];
  longint    bank_act_at   [32];
  longint    bank_pre_at   [32];
  longint    bank_ready_at [32];
  longint    bank_write_slot_at [32];
  longint    bank_read_slot_at  [32];

  longint    act_history [4];
  longint    act_any;
  longint    act_group   [8];
  longint    column_any;
  longint    column_group_at [8];
  longint    write_any;
  longint    write_group_at  [8];
  longint    read_any;
  longint    last_command;

  // ==========================================================================
  // Data in flight
  // ==========================================================================
  typedef struct {
    longint    due;
    longint    issued;
    bit [31:0] key;
    bit [18:0] channel_slot;
    burst_t    beats;
  } write_burst_t;

  typedef struct {
    longint    due;
    longint    issued;
    burst_t    beats;
  } read_burst_t;

  typedef struct {
    longint    first;
    burst_t    beats;
  } return_burst_t;

  write_burst_t  write_pipe [$];
  read_burst_t   read_pipe  [$];
  return_burst_t return_pipe [$];

  // ==========================================================================
  // Reset exit and slot groups
  // ==========================================================================
  typedef enum int { RANK_IDLE, RANK_EXIT, RANK_SLOTS } rank_state_t;

  rank_state_t state = RANK_IDLE;
  bit          armed = 0;
  bit          reset_seen = 0;
  longint      init_since;
  longint      init_done_at;
  longint      preab_at;
  longint      group_zero;
  longint      slots_from;
  int          group_write_ba;
  int          write_bank   [8];
  bit [18:0]   write_k      [8];
  bit          write_done   [8];
  bit          read_used    [8];
  int          read_bank    [8];
  bit [31:0]   read_banks_used;
  bit          column_unknown;

  longint      slots_from_cycle;

  // last activate of each row of the region, by bank and row offset
  longint      row_opened [32][256];
  longint      rows_since;
  longint      next_row_check;

  function automatic void open_error(string message, string kind = "");
    fail($sformatf("channel %0d: %s", channel, message), kind);
  endfunction

  // ==========================================================================
  // Device timing checks
  // ==========================================================================
  function automatic void check_act(longint now, int bank, int row);
    int group;
    group = bank % 8;
    if (bank_open[bank] && !bank_closing[bank]) begin
      open_error($sformatf("ACT to open bank %0d", bank));
    end
    if (now < bank_ready_at[bank]) begin
      open_error($sformatf("ACT to bank %0d %0d cycles after its precharge (tRP)", bank,
                           now - bank_pre_at[bank]));
    end
    if (now - bank_act_at[bank] < T_RC) begin
      open_error($sformatf("ACT to bank %0d %0d cycles after the last (tRC)", bank,
                           now - bank_act_at[bank]));
    end
    if (now - act_group[group] < T_RRD_L) begin
      open_error($sformatf("ACT in bank group %0d %0d cycles after the last (tRRD_L)", group,
                           now - act_group[group]));
    end
    if (now - act_any < T_RRD_S) begin
      open_error($sformatf("ACT %0d cycles after the last (tRRD_S)", now - act_any));
    end
    if (now - act_history[3] < T_FAW) begin
      open_error($sformatf("fifth ACT %0d cycles after the first of four (tFAW)",
                           now - act_history[3]));
    end
    bank_open[bank]    = 1;
    bank_closing[bank] = 0;
    bank_row[bank]     = row;
    bank_act_at[bank]  = now;
    act_group[group]   = now;
    act_any            = now;
    act_history[3]     = act_history[2];
    act_history[2]     = act_history[1];
    act_history[1]     = act_history[0];
    act_history[0]     = now;
  endfunction

  function automatic void check_column(longint now, int bank, bit write);
    int     group;
    longint precharge;
    group = bank % 8;
    if (!bank_open[bank] || bank_closing[bank]) begin
      open_error($sformatf("%s to bank %0d that is not open", write ? "WR" : "RD", bank));
    end
    if (now - bank_act_at[bank] < T_RCD) begin
      open_error($sformatf("%s to bank %0d %0d cycles after ACT (tRCD)", write ? "WR" : "RD",
                           bank, now - bank_act_at[bank]));
    end
    if (now - column_any < T_CCD_S) begin
      open_error($sformatf("column command %0d cycles after the last (tCCD_S)", now - column_any));
    end
    if (now - column_group_at[group] < T_CCD_L) begin
      open_error($sformatf("column command in bank group %0d %0d cycles after the last (tCCD_L)",
                           group, now - column_group_at[group]));
    end
    if (write) begin
      if (now - write_group_at[group] < T_CCD_L_WR) begin
        open_error($sformatf("WR in bank group %0d %0d cycles after a WR (tCCD_L_WR)", group,
                             now - write_group_at[group]));
      end
      if (now - read_any < T_RTW) begin
        open_error($sformatf("WR %0d cycles after a RD (tRTW)", now - read_any));
      end
      precharge = now + T_CWL + T_BURST + T_WR;
    end else begin
      if (now - write_group_at[group] < T_CWL + T_BURST + T_WTR_L) begin
        open_error($sformatf("RD in bank group %0d %0d cycles after a WR (tWTR_L)", group,
                             now - write_group_at[group]));
      end
      if (now - write_any < T_CWL + T_BURST + T_WTR_S) begin
        open_error($sformatf("RD %0d cycles after a WR (tWTR_S)", now - write_any));
      end
      precharge = now + T_RTP;
    end
    if (precharge < bank_act_at[bank] + T_RAS) precharge = bank_act_at[bank] + T_RAS;
    bank_closing[bank]     = 1;
    bank_pre_at[bank]      = precharge;
    bank_ready_at[bank]    = precharge + T_RP;
    column_any             = now;
    column_group_at[group] = now;
    if (write) begin
      write_any             = now;
      write_group_at[group] = now;
    end else begin
      read_any = now;
    end
  endfunction

  function automatic void check_precharge(longint now, int bank);
    if (!bank_open[bank] || bank_closing[bank]) begin
      open_error($sformatf("PREpb to bank %0d that is not open", bank));
    end
    if (now - bank_act_at[bank] < T_RAS) begin
      open_error($sformatf("PREpb to bank %0d %0d cycles after ACT (tRAS)", bank,
                           now - bank_act_at[bank]));
    end
    bank_open[bank]     = 0;
    bank_closing[bank]  = 0;
    bank_pre_at[bank]   = now;
    bank_ready_at[bank] = now + T_RP;
  endfunction

  function automatic void check_precharge_all(longint now);
    for (int bank = 0; bank < 32; bank++) begin
      if (bank_open[bank] && !bank_closing[bank] && now - bank_act_at[bank] < T_RAS) begin
        open_error($sformatf("PREab %0d cycles after ACT to bank %0d (tRAS)",
                             now - bank_act_at[bank], bank));
      end
      if (bank_open[bank] && bank_closing[bank] && now < bank_pre_at[bank]) begin
        open_error($sformatf("PREab %0d cycles before the auto-precharge of bank %0d",
                             bank_pre_at[bank] - now, bank));
      end
      bank_open[bank]     = 0;
      bank_closing[bank]  = 0;
      bank_pre_at[bank]   = now;
      bank_ready_at[bank] = now + T_RP;
    end
  endfunction

  // ==========================================================================
  // Write pointer and slot mapping
  // ==========================================================================
  function automatic bit address_matches(bit [18:0] k, int bank, int row, int base, int rbits,
                                         int cbits);
    slot_address_t expected;
    expected = slot_address(k, base, rbits, cbits);
    return int'(expected.bank) == bank && int'(expected.row) == row;
  endfunction

  // The write pointer counts every write slot of the channel's group phase
  // from the core reset's release, the groups before the channel runs
  // included, as the reset exit rule requires. Channel c
  // passes phase 0 at 16c cycles modulo 128 after the release, and its slot 0
  // ACT reaches the pins PHASE_TO_PINS cycles later.
  function automatic int groups_before(longint first_act);
    longint since;
    since = first_act - reset_release_at - PHASE_TO_PINS - CHANNEL_PHASE * int'(channel);
    if (since < 0) return 0;
    return int'((since + GROUP_CYCLES / 2) / GROUP_CYCLES);
  endfunction

  // after a REGION write, take the pointer from the first activate that fits
  function automatic bit [18:0] write_pointer(longint now, int slot, int bank, int row);
    bit [18:0] k;
    bit [18:0] low;
    k = 19'((now - group_zero) / GROUP_CYCLES * 8 + slot) + 19'(slots_from);
    if (address_matches(k, bank, row, row_base, row_bits, col_bits)) return k;
    if (now - region_changed_at < REGION_WINDOW) begin
      if (address_matches(k, bank, row, old_row_base, old_row_bits, old_col_bits)) return k;
      low = 19'(bank) + 19'((row - row_base) % (1 << row_bits)) * 19'd32;
      if (address_matches(low, bank, row, row_base, row_bits, col_bits)) begin
        slots_from     = int'(low) - int'(19'((now - group_zero) / GROUP_CYCLES * 8 + slot));
        column_unknown = 1;
        return low;
      end
    end
    open_error($sformatf("write slot ACT to bank %0d row %h, slot %0d maps to bank %0d row %h",
                         bank, row, k, slot_address(k, row_base, row_bits, col_bits).bank,
                         slot_address(k, row_base, row_bits, col_bits).row),
               "write slot mapping");
    return k;
  endfunction

  // ==========================================================================
  // Row refresh by the walk
  // ==========================================================================
  function automatic void rows_restart(longint now);
    foreach (row_opened[bank, row]) row_opened[bank][row] = now;
    rows_since     = now;
    next_row_check = now + longint'(lap_cycles(row_bits, col_bits));
  endfunction

  function automatic void rows_check(longint now);
    longint bound;
    bound = longint'(lap_cycles(row_bits, col_bits)) + GROUP_CYCLES;
    for (int bank = 0; bank < 32; bank++) begin
      for (int row = 0; row < (1 << row_bits); row++) begin
        if (now - row_opened[bank][row] > bound) begin
          open_error($sformatf("bank %0d row %h not opened for %0d cycles (lap bound %0d)", bank,
                               16'(row_base + row), now - row_opened[bank][row], bound));
          row_opened[bank][row] = now;
        end
      end
    end
    next_row_check = now + 1024;
  endfunction

  // a row activated in the region, or an error outside it
  function automatic void row_activated(longint now, int bank, int row);
    int offset;
    offset = row - row_base;
    if (offset >= 0 && offset < (1 << row_bits)) row_opened[bank][offset] = now;
    else if (now - region_changed_at >= REGION_WINDOW) begin
      open_error($sformatf("ACT to bank %0d row %h outside the region", bank, row));
    end
  endfunction

  // ==========================================================================
  // Slot schedule
  // ==========================================================================
  // kind and slot of a command due at this offset of the group
  function automatic void slot_due(longint now, output command_t kind, output int slot,
                                   output bit write_half, output bit previous_group);
    int offset;
    offset = int'((now - group_zero) % GROUP_CYCLES);
    kind = CMD_NONE;
    slot = -1;
    write_half = 0;
    previous_group = 0;
    if (offset % SLOT_STEP == WR_ACT_BASE % SLOT_STEP && offset <= write_act_offset(7)) begin
      kind = CMD_ACT;
      slot = offset / SLOT_STEP;
      write_half = 1;
    end else if (offset >= WR_CMD_BASE && offset <= write_cmd_offset(7) &&
                 (offset - WR_CMD_BASE) % SLOT_STEP == 0) begin
      kind = CMD_WR;
      slot = (offset - WR_CMD_BASE) / SLOT_STEP;
      write_half = 1;
    end else if (offset >= WR_PRE_BASE && offset <= write_pre_offset(7) &&
                 (offset - WR_PRE_BASE) % SLOT_STEP == 0) begin
      kind = CMD_PREPB;
      slot = (offset - WR_PRE_BASE) / SLOT_STEP;
      write_half = 1;
    end else if (offset >= RD_ACT_BASE && offset <= read_act_offset(7) &&
                 (offset - RD_ACT_BASE) % SLOT_STEP == 0) begin
      kind = CMD_ACT;
      slot = (offset - RD_ACT_BASE) / SLOT_STEP;
    end else if (offset >= RD_CMD_BASE && (offset - RD_CMD_BASE) % SLOT_STEP == 0) begin
      kind = CMD_RD;
      slot = (offset - RD_CMD_BASE) / SLOT_STEP;
    end else if (offset + GROUP_CYCLES <= read_cmd_offset(7) &&
                 (offset + GROUP_CYCLES - RD_CMD_BASE) % SLOT_STEP == 0) begin
      kind = CMD_RD;
      slot = (offset + GROUP_CYCLES - RD_CMD_BASE) / SLOT_STEP;
      previous_group = 1;
    end
  endfunction

  function automatic void schedule_check(longint now, decoded_t command);
    command_t      kind;
    int            slot;
    bit            write_half;
    bit            previous_group;
    slot_address_t expected;
    bit [31:0]     free;
    int            bank;

    if (now < group_zero) begin
      if (command.kind != CMD_NONE) open_error("command between PREab and the first group");
      return;
    end
    slot_due(now, kind, slot, write_half, previous_group);

    // first RD of a group wraps in from the previous group
    if (previous_group && now - group_zero < GROUP_CYCLES) kind = CMD_NONE;

    if (kind == CMD_NONE) begin
      if (command.kind != CMD_NONE) begin
        open_error($sformatf("command %0d at group offset %0d, where none is due", command.kind,
                             (now - group_zero) % GROUP_CYCLES));
      end
      return;
    end

    // write slot activate: every slot, at the bank and row of the walk
    if (kind == CMD_ACT && write_half) begin
      if (command.kind != CMD_ACT) begin
        open_error($sformatf("write slot %0d without ACT", slot));
        return;
      end
      bank = int'(command.bank);
      write_bank[slot] = bank;
      write_k[slot]    = write_pointer(now, slot, bank, int'(command.row));
      write_done[slot] = 0;
      if (slot == 0) begin
        group_write_ba  = bank / 8;
        read_banks_used = 0;
      end else if (bank / 8 != group_write_ba) begin
        open_error($sformatf("write slot %0d in bank %0d, group started with BA %0d", slot, bank,
                             group_write_ba));
      end
      bank_write_slot_at[bank] = now;
      write_slot[channel]    = write_k[slot];
      write_slot_at[channel] = now;
      return;
    end

    // written slot or an empty one
    if (kind == CMD_WR) begin
      if (command.kind == CMD_WR) begin
        if (int'(command.bank) != write_bank[slot]) begin
          open_error($sformatf("WR of write slot %0d to bank %0d, its ACT was to bank %0d", slot,
                               command.bank, write_bank[slot]));
        end
        expected = slot_address(write_k[slot], row_base, row_bits, col_bits);
        if (column_unknown) begin
          slots_from = slots_from + (int'(command.column[9:4]) - int'(expected.column_group)) *
                       (32 << row_bits);
          column_unknown = 0;
        end else if (int'(command.column) != 16 * int'(expected.column_group) &&
                     now - region_changed_at >= REGION_WINDOW) begin
          open_error($sformatf("WR of slot %0d to column %0d, expected %0d", write_k[slot],
                               command.column, 16 * expected.column_group));
        end
        write_done[slot] = 1;
      end else if (command.kind != CMD_NONE) begin
        open_error($sformatf("command %0d at the WR offset of write slot %0d", command.kind, slot));
      end
      return;
    end
    if (kind == CMD_PREPB) begin
      if (write_done[slot]) begin
        if (command.kind != CMD_NONE) open_error($sformatf("command after WR of write slot %0d", slot));
      end else if (command.kind != CMD_PREPB) begin
        open_error($sformatf("empty write slot %0d without PREpb", slot));
      end else if (int'(command.bank) != write_bank[slot]) begin
        open_error($sformatf("PREpb of write slot %0d to bank %0d, its ACT was to bank %0d", slot,
                             command.bank, write_bank[slot]));
      end
      return;
    end

    // read slot activate: bank rule and bank timers
    if (kind == CMD_ACT) begin
      free = 0;
      for (int b = 0; b < 32; b++) begin
        free[b] = read_bank_allowed(group_write_ba, slot, b) && !read_banks_used[b] &&
                  now - bank_write_slot_at[b] >= BANK_AFTER_WRITE &&
                  now - bank_read_slot_at[b] >= BANK_AFTER_READ;
      end
      read_used[slot] = 0;
      if (command.kind == CMD_ACT) begin
        bank = int'(command.bank);
        if (!read_bank_allowed(group_write_ba, slot, bank)) begin
          fail($sformatf("channel %0d: read slot %0d ACT to bank %0d after write group BA %0d",
                         channel, slot, bank, group_write_ba), "bank rule");
        end
        if (read_banks_used[bank]) begin
          open_error($sformatf("read slot %0d ACT to bank %0d a second time in the group", slot,
                               bank));
        end
        if (now - bank_write_slot_at[bank] < BANK_AFTER_WRITE ||
            now - bank_read_slot_at[bank] < BANK_AFTER_READ) begin
          open_error($sformatf("read slot %0d ACT to bank %0d before its bank timer", slot, bank));
        end
        read_used[slot]      = 1;
        read_bank[slot]      = bank;
        read_banks_used[bank] = 1;
        bank_read_slot_at[bank] = now;
      end else if (command.kind != CMD_NONE) begin
        open_error($sformatf("command %0d at the ACT offset of read slot %0d", command.kind, slot));
      end
      read_slots[channel].push_back('{now, read_used[slot], read_used[slot] ? read_bank[slot] : -1,
                                      free});
      if (read_slots[channel].size() > 256) void'(read_slots[channel].pop_front());
      return;
    end

    // read slot column command
    if (read_used[slot]) begin
      if (command.kind != CMD_RD || int'(command.bank) != read_bank[slot]) begin
        open_error($sformatf("read slot %0d: ACT to bank %0d not followed by its RD", slot,
                             read_bank[slot]));
      end
      read_used[slot] = 0;
    end else if (command.kind != CMD_NONE) begin
      open_error($sformatf("command %0d at the RD offset of unused read slot %0d", command.kind,
                           slot));
    end
  endfunction

  // ==========================================================================
  // Data checks
  // ==========================================================================
  // a burst as written: clean or poisoned, never mixed
  function automatic void write_complete(write_burst_t burst);
    int        poisoned;
    bit [7:0]  check;
    bit [63:0] tag;
    int        sequence_number;
    int        index;
    int        burst_index;
    bit [7:0]  expected;
    bit [7:0]  actual;
    location_t location;
    poisoned = 0;
    for (int beat = 0; beat < 16; beat++) begin
      check = dmc_code::encode(burst.beats[beat][31:0]);
      if (burst.beats[beat][39:32] == check) continue;
      if (burst.beats[beat][39:32] == (check ^ POISON_MASK)) poisoned++;
      else poisoned = -100;
    end
    if (poisoned != 0 && poisoned != 16) begin
      open_error($sformatf("burst written to %h with check bits neither clean nor poisoned",
                           burst.key));
    end
    dram[burst.key] = burst.beats;

    tag = {burst.beats[1][31:0], burst.beats[0][31:0]};
    sequence_number = frame_data::tag_decode(tag, burst_index);
    if (sequence_number < 0) return;
    if (frames[sequence_number].expect_cpl != CPL_OK) begin
      open_error($sformatf("burst of frame %0d, which has a bad FCS or length, written to DRAM",
                           sequence_number));
    end

    // Only a burst read uncorrectable is written poisoned, by its relocation.
    if (poisoned == 16 && frames[sequence_number].expect_rsp != RSP_UNCORRECTABLE) begin
      open_error($sformatf("burst %0d of frame %0d written poisoned, with no uncorrectable error",
                           burst_index, sequence_number));
    end
    if (!tag_location.exists(tag_index(sequence_number, burst_index))) begin
      frames[sequence_number].tags_written++;
    end else if (burst_index == 0) begin
      frame_copies++;
    end
    if (verbose) note($sformatf("channel %0d WR at %0d of frame %0d burst %0d, slot %0d", channel,
                                burst.issued, sequence_number, burst_index, burst.channel_slot));
    location.key          = burst.key;
    location.channel      = channel;
    location.channel_slot = burst.channel_slot;
    location.written_at   = burst.issued;
    tag_location[tag_index(sequence_number, burst_index)] = location;
    if (poisoned == 16) return;

    // tagged bursts are checked byte for byte as they are written
    for (int n = 0; n < 64; n++) begin
      index = 64 * burst_index + n;
      if (index >= frames[sequence_number].length) break;
      expected = frame_data::stored_byte(sequence_number, index);
      actual   = burst.beats[n / 4][8 * (n % 4) +: 8];
      if (actual != expected) begin
        open_error($sformatf("frame %0d burst %0d byte %0d written as %h, expected %h",
                             sequence_number, burst_index, n, actual, expected));
        break;
      end
    end
  endfunction

  // a burst as read: count ECC outcomes, inject, report tagged reads
  function automatic burst_t read_issue(longint now, bit [31:0] key, int bank, bit draining);
    burst_t       beats;
    bit [63:0]    tag;
    int           sequence_number;
    int           burst_index;
    bit           corrected;
    bit           uncorrectable;
    ecc_decoded_t decoded;
    if (!dram.exists(key)) begin
      if (!draining) open_error($sformatf("RD of bank %0d at %h, which was never written", bank, key));
      foreach (beats[n]) beats[n] = '0;
      return beats;
    end
    tag = {dram[key][1][31:0], dram[key][0][31:0]};
    sequence_number = frame_data::tag_decode(tag, burst_index);
    if (sequence_number >= 0 && sequence_number == poison_on_read_sequence &&
        burst_index == poison_on_read_burst) begin
      dram[key][poison_on_read_beat] ^= poison_on_read_mask;
      frames[sequence_number].expect_rsp = RSP_UNCORRECTABLE;
      poison_on_read_sequence = -1;
      poison_on_read_at = now;
    end
    beats = dram[key];
    corrected = 0;
    uncorrectable = 0;
    foreach (beats[n]) begin
      decoded = dmc_code::decode(beats[n]);
      if (decoded.result == ECC_CORRECTED) corrected = 1;
      if (decoded.result == ECC_UNCORRECTABLE) uncorrectable = 1;
    end
    if (now > reset_release_at) begin
      if (corrected) exp_ecc_corrected++;
      if (uncorrectable) exp_ecc_uncorr++;
    end
    if (verbose) note($sformatf("channel %0d RD at %0d of frame %0d burst %0d, bank %0d key %h",
                                channel, now, sequence_number, burst_index, bank, key));
    if (sequence_number >= 0) begin
      if (burst_index == 0) scoreboard::bound_resolve(channel, sequence_number, now - T_RCD, bank);
      if (keep_read_events) begin
        read_events.push_back('{channel, sequence_number, burst_index, now - T_RCD, bank});
      end
    end
    return beats;
  endfunction

  // ==========================================================================
  // Pins, one DFI cycle at a time
  // ==========================================================================
  decoded_t  command;
  longint    now;
  bit        draining;
  int        slot_index;
  bit [31:0] key;
  int        beat;

  initial begin
    rddata_w0       = '0;
    rddata_w1       = '0;
    rddata_valid_w0 = 0;
    rddata_valid_w1 = 0;
    init_complete   = 0;
    for (int bank = 0; bank < 32; bank++) begin
      bank_open[bank]     = 0;
      bank_closing[bank]  = 0;
      bank_act_at[bank]   = NEVER;
      bank_pre_at[bank]   = NEVER;
      bank_ready_at[bank] = NEVER;
      bank_write_slot_at[bank] = NEVER;
      bank_read_slot_at[bank]  = NEVER;
    end
    foreach (act_history[n]) act_history[n] = NEVER;
    foreach (act_group[n]) act_group[n] = NEVER;
    foreach (column_group_at[n]) column_group_at[n] = NEVER;
    foreach (write_group_at[n]) write_group_at[n] = NEVER;
    act_any      = NEVER;
    column_any   = NEVER;
    write_any    = NEVER;
    read_any     = NEVER;
    last_command = NEVER;
  end

  always @(posedge dfi_clk) begin
    now = cycle - 1;

    // reset and PHY initialization
    if (!core_rst_n) begin
      if (!reset_seen) begin
        reset_seen = 1;
        armed = 0;
      end
      if (state != RANK_IDLE) begin
        state = RANK_IDLE;
        slots_running[channel] = 0;
      end
      if (!(init_held && init_done_at != NEVER)) init_complete <= 0;
      init_since = NEVER;
    end else if (reset_seen && state == RANK_IDLE) begin
      armed = 1;
      state = RANK_EXIT;
      init_since = NEVER;
      init_done_at = NEVER;
      preab_at = NEVER;
    end

    if (armed && state == RANK_EXIT) begin
      if (init_start && init_since == NEVER) init_since = now;

      // a PHY still initialized drops init_complete a little after init_start
      if (init_held && init_since != NEVER && now - init_since == init_fall) init_complete <= 0;
      if (!init_start && init_since != NEVER && init_done_at == NEVER) begin
        open_error("init_start fell before init_complete");
        init_since = NEVER;
      end
      if (init_since != NEVER && init_done_at == NEVER &&
          now - init_since >= init_delay + init_skew * int'(channel)) begin
        init_complete <= 1;
        init_done_at = now;
      end
      if (init_done_at != NEVER && init_start && now - init_done_at > 8) begin
        open_error("init_start still high 8 cycles after init_complete");
        init_done_at = now;
      end
    end
    if (state == RANK_SLOTS && init_start) open_error("init_start while the slots run");

    // command bus
    if (armed) begin
      if (cs_p0 && (address_p0 != '0 || !cs_p1 || address_p1 != '0)) begin
        open_error($sformatf("idle cycle with CA %h/%h and cs_p1 %b", address_p0, address_p1, cs_p1));
      end
      command.kind = CMD_NONE;
      if (!cs_p0) begin
        command = decode_command(address_p0, address_p1, cs_p1);
        if (command.kind == CMD_BAD) begin
          open_error($sformatf("unknown command, CA %h/%h cs_p1 %b", address_p0, address_p1, cs_p1));
          command.kind = CMD_NONE;
        end
      end

      // commands still draining from before the reset are checked as device commands
      draining = reset_assert_at > 0 && now - reset_assert_at < RESET_DRAIN;
      if (command.kind != CMD_NONE) begin
        if (!core_rst_n && !draining) begin
          open_error($sformatf("command %0d %0d cycles into a core reset", command.kind,
                               now - reset_assert_at));
        end
        if (state == RANK_EXIT && !draining) begin
          if (command.kind != CMD_PREAB) begin
            if (preab_at == NEVER) open_error($sformatf("command %0d before PREab", command.kind));
          end else begin
            if (init_done_at == NEVER) open_error("PREab before init_complete");
            if (now - last_command < EXIT_WAIT) begin
              open_error($sformatf("PREab %0d cycles after the last command", now - last_command));
            end
            if (preab_at != NEVER) open_error("second PREab in the reset exit");
            preab_at = now;
          end
        end
        case (command.kind)
          CMD_ACT:   check_act(now, int'(command.bank), int'(command.row));
          CMD_WR:    check_column(now, int'(command.bank), 1);
          CMD_RD:    check_column(now, int'(command.bank), 0);
          CMD_PREPB: check_precharge(now, int'(command.bank));
          CMD_PREAB: begin
            if (state != RANK_EXIT) open_error("PREab outside the reset exit");
            check_precharge_all(now);
          end
          default: ;
        endcase
        last_command = now;
      end

      // first group after the exit sequence
      if (state == RANK_EXIT && preab_at != NEVER && command.kind == CMD_ACT) begin
        if (now - preab_at < FIRST_GROUP_MIN || now - preab_at >= FIRST_GROUP_MIN + GROUP_CYCLES)
          open_error($sformatf("first group %0d cycles after PREab, not at the first boundary %0d or more after it",
                               now - preab_at, FIRST_GROUP_MIN));
        state = RANK_SLOTS;
        group_zero = now;
        slots_from = 8 * groups_before(now);
        slots_from_cycle = now;
        column_unknown = 0;
        group_start[channel]   = now;
        slots_running[channel] = 1;
        read_slots[channel].delete();
        read_banks_used = 0;
        foreach (read_used[n]) read_used[n] = 0;
        rows_restart(now);
      end
      if (state == RANK_SLOTS && core_rst_n) begin
        schedule_check(now, command);
        if (now - region_changed_at == REGION_WINDOW) rows_restart(now);
        if (command.kind == CMD_ACT) row_activated(now, int'(command.bank), int'(command.row));
        if (now >= next_row_check) rows_check(now);
      end

      // column commands start their data
      if (command.kind == CMD_WR) begin
        slot_index = int'(((now - group_zero) % GROUP_CYCLES - WR_CMD_BASE) / SLOT_STEP) % 8;
        if (slot_index < 0) slot_index = 0;
        if (keep_write_commands) write_commands.push_back('{channel, write_k[slot_index], now});
        write_pipe.push_back('{now + WRDATA_DELAY, now,
                               dram_key(channel, int'(command.bank), bank_row[command.bank],
                                        int'(command.column[9:4])),
                               write_k[slot_index], '{default: '0}});
      end
      if (command.kind == CMD_RD) begin
        key = dram_key(channel, int'(command.bank), bank_row[command.bank], int'(command.column[9:4]));
        read_pipe.push_back('{now + RDDATA_EN_DELAY, now, read_issue(now, key, int'(command.bank), draining)});
      end

      // write data
      if (wrdata_en_p0 || wrdata_en_p1) begin
        if (write_pipe.size() == 0 || now < write_pipe[0].due || now > write_pipe[0].due + 3) begin
          open_error("write data enable with no WR due");
        end else begin
          if (!(wrdata_en_p0 && wrdata_en_p1)) open_error("wrdata_en_p0 and _p1 differ");
          beat = int'(now - write_pipe[0].due);
          write_pipe[0].beats[4 * beat]     = wrdata_p0[39:0];
          write_pipe[0].beats[4 * beat + 1] = wrdata_p0[79:40];
          write_pipe[0].beats[4 * beat + 2] = wrdata_p1[39:0];
          write_pipe[0].beats[4 * beat + 3] = wrdata_p1[79:40];
          if (beat == 3) write_complete(write_pipe.pop_front());
        end
      end else if (write_pipe.size() > 0 && now >= write_pipe[0].due) begin
        if (reset_assert_at >= write_pipe[0].issued - RESET_DRAIN) begin
          dram.delete(write_pipe[0].key);
        end else begin
          open_error($sformatf("write data of the WR at %0d missing at %0d", write_pipe[0].issued, now));
        end
        void'(write_pipe.pop_front());
      end

      // read data enable
      if (rddata_en_p0 || rddata_en_p1) begin
        if (read_pipe.size() == 0 || now < read_pipe[0].due || now > read_pipe[0].due + 3) begin
          open_error("read data enable with no RD due");
        end else begin
          if (!(rddata_en_p0 && rddata_en_p1)) open_error("rddata_en_p0 and _p1 differ");
          if (now == read_pipe[0].due) return_pipe.push_back('{now + read_delay, read_pipe[0].beats});
          if (now == read_pipe[0].due + 3) void'(read_pipe.pop_front());
        end
      end else if (read_pipe.size() > 0 && now >= read_pipe[0].due) begin
        if (reset_assert_at < read_pipe[0].issued - RESET_DRAIN) begin
          open_error($sformatf("read data enable of the RD at %0d missing", read_pipe[0].issued));
        end
        void'(read_pipe.pop_front());
      end
    end

    // read data, driven for the cycle that this edge starts
    if (return_pipe.size() > 0 && cycle >= return_pipe[0].first) begin
      beat = int'(cycle - return_pipe[0].first);
      rddata_valid_w0 <= 1;
      rddata_valid_w1 <= 1;
      rddata_w0 <= {return_pipe[0].beats[4 * beat + 1], return_pipe[0].beats[4 * beat]};
      rddata_w1 <= {return_pipe[0].beats[4 * beat + 3], return_pipe[0].beats[4 * beat + 2]};
      if (beat == 3) void'(return_pipe.pop_front());
    end else begin
      rddata_valid_w0 <= 0;
      rddata_valid_w1 <= 0;
      rddata_w0 <= '0;
      rddata_w1 <= '0;
    end
  end

endmodule
