// ============================================================================
// pfe_tb_pkg.sv      Testbench constants, packets and remote data
// ============================================================================

`timescale 1ns/1ps

package pfe_tb_pkg;

  // --------------------------------------------------------------------------
  // Packet and answer codes
  // --------------------------------------------------------------------------

  localparam int OP_READ      = 0;
  localparam int OP_CFG_WRITE = 1;
  localparam int OP_CFG_READ  = 2;
  localparam int OP_RESERVED  = 3;

  localparam int ST_DATA  = 0;
  localparam int ST_WRITE = 1;
  localparam int ST_READ  = 2;
  localparam int ST_ERROR = 3;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  localparam logic [7:0] REG_CTRL          = 8'h00;
  localparam logic [7:0] REG_FLUSH         = 8'h04;
  localparam logic [7:0] REG_STATUS        = 8'h08;
  localparam logic [7:0] REG_PARAMS        = 8'h0C;
  localparam logic [7:0] REG_DEMAND_READS  = 8'h10;
  localparam logic [7:0] REG_BUFFER_HITS   = 8'h14;
  localparam logic [7:0] REG_SPEC_READS    = 8'h18;
  localparam logic [7:0] REG_DROPPED_BEATS = 8'h1C;
  localparam logic [7:0] REG_MALFORMED     = 8'h20;

  localparam logic [31:0] CTRL_RESET   = 32'h0000_0041;
  localparam logic [31:0] CTRL_MASK    = 32'h0000_00F1;
  localparam logic [15:0] PARAMS_MAGIC = 16'h4750;

  localparam int RET_CREDITS     = 8;
  localparam int MAX_REQ_CREDITS = 64;
  localparam int IFT_MIN         = 24;
  localparam int IFT_MAX         = 48;

  // --------------------------------------------------------------------------
  // TAP
  // --------------------------------------------------------------------------

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_START  = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1475_0001;

  localparam int STATUS_BUSY    = 0;
  localparam int STATUS_DONE    = 1;
  localparam int STATUS_ABORTED = 2;
  localparam int STATUS_FAIL    = 3;
  localparam int MACROS         = 11;

  // mbist_hold on an idle block: the taken request, the wait for core_idle,
  // the March elements with their drain, and mbist_clear
  localparam int MARCH_CYCLES   = 1284;
  localparam int HOLD_CYCLES    = 1 + 3 + MARCH_CYCLES + 1;

  typedef enum logic [3:0] {
    TLR, RTI, SEL_DR, CAP_DR, SH_DR, EX1_DR, PAUSE_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SH_IR, EX1_IR, PAUSE_IR, EX2_IR, UPD_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TLR:      return tms ? TLR    : RTI;
      RTI:      return tms ? SEL_DR : RTI;
      SEL_DR:   return tms ? SEL_IR : CAP_DR;
      CAP_DR:   return tms ? EX1_DR : SH_DR;
      SH_DR:    return tms ? EX1_DR : SH_DR;
      EX1_DR:   return tms ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EX2_DR : PAUSE_DR;
      EX2_DR:   return tms ? UPD_DR : SH_DR;
      UPD_DR:   return tms ? SEL_DR : RTI;
      SEL_IR:   return tms ? TLR    : CAP_IR;
      CAP_IR:   return tms ? EX1_IR : SH_IR;
      SH_IR:    return tms ? EX1_IR : SH_IR;
      EX1_IR:   return tms ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EX2_IR : PAUSE_IR;
      EX2_IR:   return tms ? UPD_IR : SH_IR;
      default:  return tms ? SEL_DR : RTI;
    endcase
  endfunction

  function automatic string macro_name(int index);
    case (index)
      0:       return "u_tracker.u_tracker_ram";
      1:       return "u_pbuf.u_data_ram0";
      2:       return "u_pbuf.u_data_ram1";
      3:       return "u_pbuf.u_data_ram2";
      4:       return "u_pbuf.u_data_ram3";
      5:       return "u_pbuf.u_tag_ram0";
      6:       return "u_pbuf.u_tag_ram1";
      7:       return "u_staging.u_staging_ram0";
      8:       return "u_staging.u_staging_ram1";
      9:       return "u_staging.u_staging_ram2";
      10:      return "u_staging.u_staging_ram3";
      default: return "none";
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Request packets
  // --------------------------------------------------------------------------

  function automatic logic [79:0] read_packet(logic [47:0] address, int lines, logic [7:0] id);
    logic [79:0] packet;
    packet        = '0;
    packet[1:0]   = 2'(OP_READ);
    packet[3:2]   = 2'(lines - 1);
    packet[11:4]  = id;
    packet[59:12] = address;
    return packet;
  endfunction

  // The length field and bits 59:52 are ignored by every configuration packet,
  // and bits 51:20 by a configuration read, so they carry noise in the tests.
  function automatic logic [79:0] config_packet(int opcode, logic [7:0] offset, logic [31:0] value,
                                                logic [7:0] id, logic [39:0] noise);
    logic [79:0] packet;
    packet        = '0;
    packet[1:0]   = 2'(opcode);
    packet[3:2]   = noise[1:0];
    packet[11:4]  = id;
    packet[19:12] = offset;
    packet[51:20] = (opcode == OP_CFG_WRITE) ? value : noise[39:8];
    packet[59:52] = noise[9:2];
    return packet;
  endfunction

  // --------------------------------------------------------------------------
  // Remote memory
  // --------------------------------------------------------------------------

  // Every 64 B line holds data that is a function of its line address and of
  // a version number, which a test raises to model a remote write.
  int unsigned remote_version [longint unsigned];

  function automatic longint unsigned line_of(logic [47:0] address);
    return longint'(address[47:6]);
  endfunction

  function automatic int unsigned version_of(longint unsigned line);
    if (remote_version.exists(line))
      return remote_version[line];
    return 0;
  endfunction

  function automatic void remote_write(longint unsigned line);
    remote_version[line] = version_of(line) + 1;
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [255:0] line_beat(longint unsigned line, int half, int unsigned version);
    logic [255:0] data;
    for (int word = 0; word < 4; word++)
      data[64*word +: 64] = mix64({version[15:0], 4'(word), 1'(half), 1'b0, line[41:0]});
    return data;
  endfunction

  // Returns that the block must drop carry the inverse of real data, so a
  // beat that is wrongly taken shows up in the response check.
  function automatic logic [255:0] poison_beat(longint unsigned line, int half);
    return ~line_beat(line, half, version_of(line));
  endfunction

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  // $finish ends the run at the end of the time step, so the flag keeps any
  // process that is still running from printing a pass.
  bit          bench_failed = 0;
  longint      bench_cycle  = 0;

  function automatic void bench_fail(string reason);
    if (!bench_failed)
      $display("BENCH FAIL: %s (cycle %0d, %0t)", reason, bench_cycle, $time);
    bench_failed = 1;
    $finish;
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Each agent owns a generator seeded from +seed, so runs repeat exactly and
  // do not depend on the simulator's own random state.
  class pfe_random;
    logic [63:0] state;

    function new(longint unsigned seed, int stream);
      state = mix64(64'(seed) ^ (64'(stream) << 32));
      if (state == 0)
        state = 64'd1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return mix64(state);
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage
