// ============================================================================
// dmc_ref_pkg.sv : reference model of codes, slots and frame store
// ============================================================================
package dmc_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Device timings in DFI cycles
  // ==========================================================================
  localparam int T_CWL       = 17;
  localparam int T_BURST     = 4;
  localparam int T_RCD       = 17;
  localparam int T_RP        = 17;
  localparam int T_RAS       = 34;
  localparam int T_RC        = 51;
  localparam int T_WR        = 32;
  localparam int T_RTP       = 8;
  localparam int T_WTR_L     = 11;
  localparam int T_WTR_S     = 3;
  localparam int T_CCD_L     = 6;
  localparam int T_CCD_S     = 4;
  localparam int T_CCD_L_WR  = 22;
  localparam int T_RRD_L     = 6;
  localparam int T_RRD_S     = 4;
  localparam int T_FAW       = 16;
  localparam int T_RTW       = 7;

  // write data and read enable offsets from the column command
  localparam int WRDATA_DELAY = 16;
  localparam int RDDATA_EN_DELAY = 17;

  // ==========================================================================
  // Slot schedule
  // ==========================================================================
  localparam int GROUP_CYCLES   = 128;
  localparam int CHANNEL_PHASE  = 16;
  localparam int WR_ACT_BASE    = 0;
  localparam int WR_CMD_BASE    = 17;
  localparam int WR_PRE_BASE    = 34;
  localparam int RD_ACT_BASE    = 74;
  localparam int RD_CMD_BASE    = 91;
  localparam int SLOT_STEP      = 6;

  // reset exit
  localparam int EXIT_WAIT      = 56;

  // bank timers of the sequencer
  localparam int BANK_AFTER_WRITE = 87;
  localparam int BANK_AFTER_READ  = 51;

  // descriptor clear after a core reset
  localparam int CLEAR_CYCLES   = 2048;

  // ==========================================================================
  // Command codes
  // ==========================================================================
  typedef enum logic [2:0] {
    CMD_NONE  = 3'd0,
    CMD_ACT   = 3'd1,
    CMD_WR    = 3'd2,
    CMD_RD    = 3'd3,
    CMD_PREPB = 3'd4,
    CMD_PREAB = 3'd5,
    CMD_BAD   = 3'd7
  } command_t;

  typedef struct packed {
    command_t    kind;
    logic [4:0]  bank;
    logic [15:0] row;
    logic [10:0] column;
  } decoded_t;

  // ==========================================================================
  // Fabric status codes
  // ==========================================================================
  localparam logic [1:0] CPL_OK           = 2'd0;
  localparam logic [1:0] CPL_CRC_ERROR    = 2'd1;
  localparam logic [1:0] CPL_LENGTH_ERROR = 2'd2;

  localparam logic [1:0] RSP_OK            = 2'd0;
  localparam logic [1:0] RSP_CRC_ERROR     = 2'd1;
  localparam logic [1:0] RSP_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] RSP_NOT_FOUND     = 2'd3;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [7:0] REG_CTRL          = 8'h00;
  localparam logic [7:0] REG_REGION        = 8'h04;
  localparam logic [7:0] REG_LIVE_LIMIT    = 8'h08;
  localparam logic [7:0] REG_STATUS        = 8'h0C;
  localparam logic [7:0] REG_LIVE_BURSTS   = 8'h10;
  localparam logic [7:0] REG_FRAMES_STORED = 8'h14;
  localparam logic [7:0] REG_FRAMES_READ   = 8'h18;
  localparam logic [7:0] REG_WRITE_ERRORS  = 8'h1C;
  localparam logic [7:0] REG_READ_CRC_ERR  = 8'h20;
  localparam logic [7:0] REG_ECC_CORRECTED = 8'h24;
  localparam logic [7:0] REG_ECC_UNCORR    = 8'h28;
  localparam logic [7:0] REG_RELOCATIONS   = 8'h2C;
  localparam logic [7:0] REG_PASSOVERS     = 8'h30;

  localparam logic [31:0] RESET_CTRL       = 32'h0000_0000;
  localparam logic [31:0] RESET_REGION     = 32'h0068_0000;
  localparam logic [31:0] RESET_LIVE_LIMIT = 32'h0020_0000;

  // REGION fields and write rule
  function automatic logic [31:0] region_word(int row_base, int row_bits, int col_bits);
    return (32'(col_bits) << 20) | (32'(row_bits) << 16) | 32'(row_base & 16'hFFFF);
  endfunction

  function automatic bit region_write_ok(logic [31:0] word, bit enable, bit empty);
    int base;
    int row_bits;
    int col_bits;
    base     = int'(word[15:0]);
    row_bits = int'(word[19:16]);
    col_bits = int'(word[22:20]);
    if (enable || !empty) return 0;
    if (row_bits > 8 || col_bits > 6) return 0;
    if (row_bits + col_bits < 7) return 0;
    if (base + (1 << row_bits) > 65536) return 0;
    return 1;
  endfunction

  // ==========================================================================
  // CRC-32 and SEC-DED
  // ==========================================================================
  typedef enum logic [1:0] {
    ECC_CLEAN         = 2'd0,
    ECC_CORRECTED     = 2'd1,
    ECC_UNCORRECTABLE = 2'd2
  } ecc_result_t;

  typedef struct packed {
    ecc_result_t result;
    logic [31:0] data;
  } ecc_decoded_t;

  // Static class methods are called rather than expanded at every call site,
  // which keeps the compiled bench small.
  class dmc_code;

    static bit [31:0] crc_table [256];
    static bit        crc_ready = 0;

    // code position of data bit i: 3, 5, 6, 7, 9, ..., 38
    static int        code_position [32];
    static int        data_at_position [128];
    static bit [31:0] check_mask [7];
    static bit        secded_ready = 0;

    static function void crc_build();
      bit [31:0] value;
      for (int n = 0; n < 256; n++) begin
        value = 32'(n);
        for (int k = 0; k < 8; k++) begin
          value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
        end
        crc_table[n] = value;
      end
      crc_ready = 1;
    endfunction

    // Ethernet FCS: start at 32'hFFFF_FFFF, invert at the end
    static function bit [31:0] crc_update(bit [31:0] crc, bit [7:0] data);
      if (!crc_ready) crc_build();
      return (crc >> 8) ^ crc_table[crc[7:0] ^ data];
    endfunction

    static function void secded_build();
      int position;
      position = 2;
      foreach (data_at_position[n]) data_at_position[n] = -1;
      for (int i = 0; i < 32; i++) begin
        position++;
        while ((position & (position - 1)) == 0) position++;
        code_position[i] = position;
        data_at_position[position] = i;
      end
      for (int j = 0; j < 7; j++) begin
        check_mask[j] = '0;
        for (int i = 0; i < 32; i++) check_mask[j][i] = ((code_position[i] >> j) & 1) != 0;
      end
      secded_ready = 1;
    endfunction

    static function bit [7:0] encode(bit [31:0] data);
      bit [7:0] check;
      if (!secded_ready) secded_build();
      for (int j = 0; j < 7; j++) check[j] = ^(data & check_mask[j]);
      check[7] = ^data ^ ^check[6:0];
      return check;
    endfunction

    static function ecc_decoded_t decode(bit [39:0] word);
      ecc_decoded_t decoded;
      bit [7:0]     check;
      bit [6:0]     syndrome;
      bit           parity;
      int           position;
      check    = encode(word[31:0]);
      syndrome = check[6:0] ^ word[38:32];
      parity   = ^word;
      decoded.data   = word[31:0];
      decoded.result = ECC_CLEAN;
      if (parity) begin
        decoded.result = ECC_CORRECTED;
        position = int'(syndrome);
        if (position != 0 && (position & (position - 1)) != 0) begin
          if (position > 38) begin
            decoded.result = ECC_UNCORRECTABLE;
          end else begin
            decoded.data[data_at_position[position]] = ~word[data_at_position[position]];
          end
        end
      end else if (syndrome != 0) begin
        decoded.result = ECC_UNCORRECTABLE;
      end
      return decoded;
    endfunction

    static function int position_of(int bit_index);
      if (!secded_ready) secded_build();
      return code_position[bit_index];
    endfunction

  endclass

  // poisoned bursts carry check bits 0 and 1 inverted in every beat
  localparam bit [7:0] POISON_MASK = 8'h03;

  // ==========================================================================
  // Slot mapping and barrel walk
  // ==========================================================================
  typedef struct packed {
    logic [4:0]  bank;
    logic [15:0] row;
    logic [5:0]  column_group;
  } slot_address_t;

  function automatic slot_address_t slot_address(bit [18:0] channel_slot, int row_base,
                                                 int row_bits, int col_bits);
    slot_address_t address;
    int unsigned   k;
    k = channel_slot;
    address.bank         = 5'(k % 32);
    address.row          = 16'(row_base + int'((k / 32) % (1 << row_bits)));
    address.column_group = 6'((k / (32 << row_bits)) % (1 << col_bits));
    return address;
  endfunction

  function automatic int unsigned region_slots(int row_bits, int col_bits);
    return 32'd1 << (8 + row_bits + col_bits);
  endfunction

  function automatic int unsigned lap_cycles(int row_bits, int col_bits);
    return 32'd1 << (9 + row_bits + col_bits);
  endfunction

  // ==========================================================================
  // Slot schedule and bank rule
  // ==========================================================================
  function automatic int write_act_offset(int slot);
    return WR_ACT_BASE + SLOT_STEP * slot;
  endfunction

  function automatic int write_cmd_offset(int slot);
    return WR_CMD_BASE + SLOT_STEP * slot;
  endfunction

  function automatic int write_pre_offset(int slot);
    return WR_PRE_BASE + SLOT_STEP * slot;
  endfunction

  function automatic int read_act_offset(int slot);
    return RD_ACT_BASE + SLOT_STEP * slot;
  endfunction

  function automatic int read_cmd_offset(int slot);
    return RD_CMD_BASE + SLOT_STEP * slot;
  endfunction

  // read slot i after write group m: this group's banks once their write
  // recovery has run out (BG <= i - 3), the next group's while tRC still
  // holds before their write activate (BG >= i), the other two always
  function automatic bit read_bank_allowed(int write_bank_address, int slot, int bank);
    int bank_address;
    int bank_group;
    bank_address = bank / 8;
    bank_group   = bank % 8;
    if (bank_address == write_bank_address % 4) return bank_group <= slot - 3;
    if (bank_address == (write_bank_address + 1) % 4) return bank_group >= slot;
    return 1;
  endfunction

  // ==========================================================================
  // Command decoding
  // ==========================================================================
  function automatic decoded_t decode_command(logic [13:0] ca0, logic [13:0] ca1, logic cs1);
    decoded_t command;
    command.kind   = CMD_BAD;
    command.bank   = {ca0[7:6], ca0[10:8]};
    command.row    = '0;
    command.column = '0;
    if (!cs1) return command;

    // ACT
    if (ca0[1:0] == 2'b00) begin
      if (ca0[13:11] == 3'b000 && ca1[13:12] == 2'b00) begin
        command.kind = CMD_ACT;
        command.row  = {ca1[11:0], ca0[5:2]};
      end
      return command;
    end

    // WR with auto-precharge
    if (ca0[5:0] == 6'b101101) begin
      if (ca0[13:11] == 3'b000 && ca1[0] && ca1[9] && !ca1[10] && ca1[11] &&
          ca1[13:12] == 2'b11) begin
        command.kind   = CMD_WR;
        command.column = {ca1[8:1], 3'b000};
      end
      return command;
    end

    // RD with auto-precharge
    if (ca0[5:0] == 6'b111101) begin
      if (ca0[13:11] == 3'b000 && ca1[9] && !ca1[10] && ca1[13:11] == 3'b111) begin
        command.kind   = CMD_RD;
        command.column = {ca1[8:0], 2'b00};
      end
      return command;
    end

    // PREpb
    if (ca0[5:0] == 6'b011011) begin
      if (ca0[13:11] == 3'b000 && ca1 == '0) command.kind = CMD_PREPB;
      return command;
    end

    // PREab
    if (ca0[4:0] == 5'b01011) begin
      if (ca0[13:5] == '0 && ca1 == '0) command.kind = CMD_PREAB;
      return command;
    end
    return command;
  endfunction

  // ==========================================================================
  // Frame store
  // ==========================================================================
  // A version is one completed frame of an ID, stored from its OK completion
  // until a newer frame of the ID completes, a read with release is taken or
  // the core is reset. Reads are judged against these intervals.
  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // a release clears the descriptor through the update queue, so a lookup
  // that follows it closely may still find the frame
  localparam longint RELEASE_SLACK = 64;

  // the descriptor may be written before the completion is reported
  localparam longint COMMIT_LEAD = 48;

  typedef struct {
    int     sequence_number;
    longint start;
    longint finish;
    bit     released;
  } version_t;

  class frame_store;

    static version_t versions [int][$];

    static function void clear(longint now);
      foreach (versions[id]) begin
        for (int n = 0; n < versions[id].size(); n++) begin
          if (versions[id][n].finish > now) versions[id][n].finish = now;
        end
      end
    endfunction

    static function void complete(int id, int sequence_number, longint now);
      version_t version;
      if (versions.exists(id)) begin
        for (int n = 0; n < versions[id].size(); n++) begin
          if (versions[id][n].finish > now) versions[id][n].finish = now;
        end
      end
      version.sequence_number = sequence_number;
      version.start           = now;
      version.finish          = FOREVER;
      version.released        = 0;
      versions[id].push_back(version);
    endfunction

    // returns the sequence number of the frame released, or -1
    static function int release_id(int id, longint now);
      int released;
      released = -1;
      if (!versions.exists(id)) return released;
      for (int n = 0; n < versions[id].size(); n++) begin
        if (versions[id][n].start < now && versions[id][n].finish > now) begin
          versions[id][n].finish   = now;
          versions[id][n].released = 1;
          released = versions[id][n].sequence_number;
        end
      end
      return released;
    endfunction

    // sequence number of the frame stored at the start of cycle now, or -1
    static function int current(int id, longint now);
      if (!versions.exists(id)) return -1;
      for (int n = 0; n < versions[id].size(); n++) begin
        if (versions[id][n].start < now && versions[id][n].finish >= now) begin
          return versions[id][n].sequence_number;
        end
      end
      return -1;
    endfunction

    // a read accepted at edge accepted may return this frame
    static function bit may_return(int id, int sequence_number, longint accepted);
      longint last;
      if (!versions.exists(id)) return 0;
      for (int n = 0; n < versions[id].size(); n++) begin
        if (versions[id][n].sequence_number == sequence_number) begin
          last = versions[id][n].finish;
          if (versions[id][n].released) last = last + RELEASE_SLACK;
          return accepted + COMMIT_LEAD >= versions[id][n].start && accepted <= last;
        end
      end
      return 0;
    endfunction

    // a read accepted at edge accepted may answer NOT_FOUND
    static function bit may_miss(int id, longint accepted);
      if (!versions.exists(id)) return 1;
      for (int n = 0; n < versions[id].size(); n++) begin
        if (versions[id][n].start < accepted) begin
          if (accepted < versions[id][n].finish) return 0;
          if (accepted == versions[id][n].finish && !versions[id][n].released) return 0;
        end
      end
      return 1;
    endfunction

    // drop versions that ended before any read still waiting was accepted
    static function void prune(longint oldest_request);
      foreach (versions[id]) begin
        while (versions[id].size() > 0 &&
               versions[id][0].finish < oldest_request - RELEASE_SLACK) begin
          void'(versions[id].pop_front());
        end
      end
    endfunction

  endclass

endpackage
