// ============================================================================
// pfe_ref_model.sv      Reference model and west port scoreboard
// ============================================================================

`timescale 1ns/1ps

module pfe_ref_model
  import pfe_tb_pkg::*;
(
  input  logic         strobe,
  input  longint       cycle,
  input  logic         rst_n,

  input  logic         w_req_valid,
  input  logic         w_req_ready,
  input  logic [79:0]  w_req_pkt,
  input  logic         w_rsp_valid,
  input  logic         w_rsp_ready,
  input  logic [255:0] w_rsp_data,
  input  logic [7:0]   w_rsp_id,
  input  logic [1:0]   w_rsp_beat,
  input  logic         w_rsp_last,
  input  logic [1:0]   w_rsp_status,

  input  logic         e_req_valid,
  input  logic [41:0]  e_req_addr,
  input  logic         e_active,

  input  int unsigned  strays_sent,
  input  int unsigned  credits_held
);

  // ==========================================================================
  // Expected answers
  // ==========================================================================

  typedef struct {
    logic [47:0] address;
    int          lines;
    int unsigned floor_version [8];
    int          line;
    int          beat;
  } read_t;

  typedef enum int {CHECK_ZERO, CHECK_CTRL, CHECK_PARAMS, CHECK_STATUS, CHECK_COUNTER} check_t;

  typedef struct {
    logic [7:0]  id;
    int          status;
    logic [7:0]  offset;
    check_t      check;
    bit          quiet;
    int          ctrl_index;
    logic [31:0] low;
    logic [31:0] exact;
    int          flush_batch;
    bit          stops_prefetch;
  } answer_t;

  typedef struct {
    longint unsigned line;
    int unsigned     version;
    int              batch;
  } raise_t;

  read_t       reads [256][$];
  answer_t     answers [$];
  raise_t      pending_raise [$];
  logic [31:0] ctrl_history [$];
  int unsigned floor_version [longint unsigned];
  int          demand_lines [longint unsigned];
  longint unsigned spec_lines [$];

  // ==========================================================================
  // State seen by the testbench
  // ==========================================================================

  // Knobs that the test sets: the block has settled, speculation must stop
  bit          quiet          = 0;
  bit          no_speculation = 0;
  int          ift_entries    = 0;

  int          open_reads          = 0;
  int          max_open_reads      = 0;
  longint      flush_cycle         = -1000;
  longint      flush_answer        = -1000;
  int          answers_by_id [256] = '{default: 0};
  logic [31:0] value_by_id [256]   = '{default: 0};
  longint      data_beats          = 0;
  longint      accepted_packets    = 0;
  longint      last_accept_cycle   = 0;
  longint      reset_entry_cycles  = 0;
  longint      reset_exit_cycles   = 0;

  // Since the last reset of the clk domain
  logic [31:0] ctrl                   = 0;
  int unsigned demand_halves          = 0;
  int unsigned demand_halves_answered = 0;
  int unsigned e_reqs                 = 0;
  int unsigned malformed_accepted     = 0;
  int unsigned malformed_answered     = 0;
  logic [31:0] last_counter [9]       = '{default: 0};
  int          flush_batches          = 0;
  longint      prefetch_off_cycle     = 0;
  bit          prefetch_off           = 0;

  // Counter values read while the block was quiet, for the east read balance
  int          quiet_epoch     = 0;
  int          epoch_seen [3]  = '{default: 0};
  logic [31:0] epoch_value [3] = '{default: 0};

  // Reset and response tracking
  bit           armed               = 0;
  longint       reset_assert_cycle  = 0;
  longint       reset_release_cycle = 0;
  bit           in_line             = 0;
  logic [7:0]   line_id             = 0;
  bit           held                = 0;
  logic [268:0] held_outputs        = 0;
  bit           quiet_before        = 0;

  // ==========================================================================
  // Common functions
  // ==========================================================================

  function automatic void fail(string text);
    bench_fail($sformatf("model: %s", text));
  endfunction

  function automatic void raise_floor(longint unsigned line);
    floor_version[line] = version_of(line);
  endfunction

  // The buffer holds nothing older than now after a reset, a memory test or
  // a directed case that the test knows to be clean.
  function automatic void raise_all_floors();
    foreach (remote_version[line])
      floor_version[line] = remote_version[line];
  endfunction

  function automatic int unsigned floor_of(longint unsigned line);
    if (floor_version.exists(line))
      return floor_version[line];
    return 0;
  endfunction

  function automatic longint unsigned half_line(logic [47:0] address, int half);
    return (longint'(address[47:6]) + longint'(half)) & 64'h3FF_FFFF_FFFF;
  endfunction

  function automatic bit idle();
    return open_reads == 0 && answers.size() == 0;
  endfunction

  // Lines already sent of the oldest open read of an ID, -1 with none open
  function automatic int lines_answered(logic [7:0] id);
    if (reads[id].size() == 0)
      return -1;
    return reads[id][0].line;
  endfunction

  function automatic int reads_open(logic [7:0] id);
    return reads[id].size();
  endfunction

  function automatic void clear_state();
    for (int id = 0; id < 256; id++)
      reads[id].delete();
    answers.delete();
    pending_raise.delete();
    demand_lines.delete();
    ctrl_history.delete();
    ctrl = CTRL_RESET;
    ctrl_history.push_back(ctrl);
    open_reads             = 0;
    demand_halves          = 0;
    demand_halves_answered = 0;
    e_reqs                 = 0;
    malformed_accepted     = 0;
    malformed_answered     = 0;
    flush_batches          = 0;
    prefetch_off           = 0;
    in_line                = 0;
    held                   = 0;
    foreach (last_counter[index])
      last_counter[index] = 0;
    foreach (epoch_seen[index])
      epoch_seen[index] = -1;
    raise_all_floors();
  endfunction

  initial
    clear_state();

  // ==========================================================================
  // Request decode
  // ==========================================================================

  function automatic bit known_offset(logic [7:0] offset);
    return offset <= REG_MALFORMED && offset[1:0] == 2'b00;
  endfunction

  function automatic bit read_only(logic [7:0] offset);
    return offset != REG_CTRL && offset != REG_FLUSH;
  endfunction

  function automatic void push_answer(answer_t answer);
    answer.ctrl_index   = ctrl_history.size() - 1;
    answer.quiet        = quiet;
    answers.push_back(answer);
  endfunction

  function automatic void accept_packet(logic [79:0] packet);
    int         opcode;
    logic [7:0] id;
    logic [7:0] offset;
    answer_t    answer;
    read_t      read;
    bit         malformed;

    opcode = int'(packet[1:0]);
    id     = packet[11:4];
    offset = packet[19:12];
    answer = '{id: id, status: ST_ERROR, offset: offset, check: CHECK_ZERO, quiet: 0,
               ctrl_index: 0, low: 0, exact: 0, flush_batch: -1, stops_prefetch: 0};
    accepted_packets++;
    last_accept_cycle = cycle;

    // Malformed packets
    malformed = opcode == OP_RESERVED || packet[79:60] != 0;
    if (opcode == OP_READ && packet[18:12] != 0)
      malformed = 1;
    if (opcode != OP_READ && !known_offset(offset))
      malformed = 1;
    if (opcode == OP_CFG_WRITE && read_only(offset))
      malformed = 1;
    if (malformed) begin
      malformed_accepted++;
      push_answer(answer);
      return;
    end

    // Reads
    if (opcode == OP_READ) begin
      read.address = packet[59:12];
      read.lines   = int'(packet[3:2]) + 1;
      read.line    = 0;
      read.beat    = 0;
      for (int half = 0; half < 8; half++) begin
        longint unsigned line;
        line = half_line(read.address, half);
        read.floor_version[half] = floor_of(line);
        if (half < 2 * read.lines) begin
          if (demand_lines.exists(line))
            demand_lines[line]++;
          else
            demand_lines[line] = 1;
        end
      end
      reads[id].push_back(read);
      open_reads++;
      if (open_reads > max_open_reads)
        max_open_reads = open_reads;
      if (open_reads > 64)
        fail($sformatf("read request of ID %0d accepted with 64 read requests open", id));
      demand_halves += 2 * read.lines;
      return;
    end

    // Configuration writes
    if (opcode == OP_CFG_WRITE) begin
      answer.status = ST_WRITE;
      if (offset == REG_CTRL) begin
        ctrl = packet[51:20] & CTRL_MASK;
        ctrl_history.push_back(ctrl);
        answer.stops_prefetch = !ctrl[0];
        if (ctrl[0])
          prefetch_off = 0;
      end else begin
        answer.flush_batch = flush_batches;
        flush_cycle        = cycle;
        flush_answer       = 64'h7FFF_FFFF_FFFF_FFFF;
        foreach (remote_version[line])
          if (floor_of(line) < remote_version[line])
            pending_raise.push_back('{line: line, version: remote_version[line], batch: flush_batches});
        flush_batches++;
      end
      push_answer(answer);
      return;
    end

    // Configuration reads
    answer.status = ST_READ;
    case (offset)
      REG_CTRL:   answer.check = CHECK_CTRL;
      REG_FLUSH:  answer.check = CHECK_ZERO;
      REG_STATUS: answer.check = CHECK_STATUS;
      REG_PARAMS: answer.check = CHECK_PARAMS;
      default:    answer.check = CHECK_COUNTER;
    endcase
    case (offset)
      REG_DEMAND_READS: begin
        answer.low   = demand_halves_answered;
        answer.exact = demand_halves;
      end
      REG_DROPPED_BEATS: answer.exact = strays_sent;
      REG_MALFORMED: begin
        answer.low   = malformed_answered;
        answer.exact = malformed_accepted;
      end
      REG_STATUS: answer.exact = credits_held;
      default:    answer.exact = 0;
    endcase
    push_answer(answer);
  endfunction

  // ==========================================================================
  // Answer checks
  // ==========================================================================

  function automatic void check_register(answer_t answer, logic [31:0] value);
    int          index;
    logic [31:0] high;
    logic [31:0] low;
    bit          found;

    case (answer.check)
      CHECK_ZERO:
        if (value != 0)
          fail($sformatf("register 0x%02h reads 0x%08h, expected 0", answer.offset, value));

      CHECK_CTRL: begin
        found = 0;
        for (int entry = answer.ctrl_index; entry < ctrl_history.size(); entry++)
          if (value == ctrl_history[entry])
            found = 1;
        if (!found)
          fail($sformatf("CTRL reads 0x%08h, expected 0x%08h", value, ctrl_history[answer.ctrl_index]));
      end

      CHECK_PARAMS: begin
        if (value[31:16] != PARAMS_MAGIC || value[15:8] != 8'(RET_CREDITS))
          fail($sformatf("PARAMS reads 0x%08h", value));
        if (int'(value[7:0]) < IFT_MIN || int'(value[7:0]) > IFT_MAX)
          fail($sformatf("PARAMS gives IFT_ENTRIES %0d, outside %0d to %0d", value[7:0], IFT_MIN, IFT_MAX));
        if (ift_entries != 0 && int'(value[7:0]) != ift_entries)
          fail($sformatf("PARAMS gives IFT_ENTRIES %0d after %0d", value[7:0], ift_entries));
        ift_entries = int'(value[7:0]);
      end

      CHECK_STATUS: begin
        if (answer.quiet && value != {25'b0, answer.exact[6:0]})
          fail($sformatf("STATUS reads 0x%08h while quiet, expected 0x%08h", value, {25'b0, answer.exact[6:0]}));
        if (value[31:23] != 0 || value[15:14] != 0 || value[7] != 0)
          fail($sformatf("STATUS reads 0x%08h with unused bits set", value));
        if (value[6:0] > 7'(MAX_REQ_CREDITS) || value[22:16] > 7'd64)
          fail($sformatf("STATUS reads 0x%08h, a field over its range", value));
        if (ift_entries != 0 && int'(value[13:8]) > ift_entries + 2)
          fail($sformatf("STATUS reads 0x%08h, more in-flight entries than the table holds", value));
      end

      CHECK_COUNTER: begin
        index = int'(answer.offset) >> 2;
        case (answer.offset)
          REG_DEMAND_READS:  high = demand_halves;
          REG_BUFFER_HITS:   high = demand_halves;
          REG_SPEC_READS:    high = e_reqs;
          REG_DROPPED_BEATS: high = strays_sent;
          default:           high = malformed_accepted;
        endcase
        low = last_counter[index];
        if (answer.low > low)
          low = answer.low;
        if (answer.quiet && answer.offset inside {REG_DEMAND_READS, REG_DROPPED_BEATS, REG_MALFORMED}) begin
          if (value != answer.exact)
            fail($sformatf("counter 0x%02h reads %0d while quiet, expected %0d", answer.offset, value, answer.exact));
        end else if (value < low || value > high) begin
          fail($sformatf("counter 0x%02h reads %0d, expected %0d to %0d", answer.offset, value, low, high));
        end
        last_counter[index] = value;
        if (answer.quiet && answer.offset inside {REG_DEMAND_READS, REG_BUFFER_HITS, REG_SPEC_READS})
          record_quiet_counter(answer.offset, value);
      end

      default: ;
    endcase
  endfunction

  // Every east read is a demand read that missed or a speculative read, so
  // the three counters balance against the reads seen at the east port.
  function automatic void record_quiet_counter(logic [7:0] offset, logic [31:0] value);
    int slot;
    slot = (offset == REG_DEMAND_READS) ? 0 : (offset == REG_BUFFER_HITS) ? 1 : 2;
    epoch_seen[slot]  = quiet_epoch;
    epoch_value[slot] = value;
    if (epoch_seen[0] == quiet_epoch && epoch_seen[1] == quiet_epoch && epoch_seen[2] == quiet_epoch) begin
      if (epoch_value[1] > epoch_value[0])
        fail($sformatf("BUFFER_HITS %0d exceeds DEMAND_READS %0d", epoch_value[1], epoch_value[0]));
      if (epoch_value[0] - epoch_value[1] + epoch_value[2] != e_reqs)
        fail($sformatf("DEMAND_READS %0d - BUFFER_HITS %0d + SPEC_READS %0d differs from %0d east reads",
                       epoch_value[0], epoch_value[1], epoch_value[2], e_reqs));
      foreach (epoch_seen[index])
        epoch_seen[index] = -1;
    end
  endfunction

  function automatic void check_answer(logic [255:0] data);
    answer_t answer;
    if (answers.size() == 0) begin
      fail($sformatf("answer with status %0d for ID %0d, none expected", w_rsp_status, w_rsp_id));
      return;
    end
    answer = answers.pop_front();
    if (int'(w_rsp_status) != answer.status || w_rsp_id != answer.id)
      fail($sformatf("answer status %0d ID %0d, expected status %0d ID %0d (offset 0x%02h)",
                     w_rsp_status, w_rsp_id, answer.status, answer.id, answer.offset));
    if (!w_rsp_last || w_rsp_beat != 0)
      fail($sformatf("single-beat answer with last %0d beat %0d", w_rsp_last, w_rsp_beat));
    if (answer.status == ST_READ) begin
      if (data[255:32] != 0)
        fail("configuration read answer with data above bit 31");
      check_register(answer, data[31:0]);
    end else if (data != 0) begin
      fail($sformatf("answer with status %0d carries data", answer.status));
    end
    if (answer.status == ST_ERROR)
      malformed_answered++;
    if (answer.flush_batch >= 0 && answer.flush_batch == flush_batches - 1)
      flush_answer = cycle;
    answers_by_id[answer.id]++;
    value_by_id[answer.id] = data[31:0];
    if (answer.stops_prefetch && !ctrl[0] && !prefetch_off) begin
      prefetch_off       = 1;
      prefetch_off_cycle = cycle;
    end
    while (pending_raise.size() > 0 && pending_raise[0].batch == answer.flush_batch) begin
      if (floor_of(pending_raise[0].line) < pending_raise[0].version)
        floor_version[pending_raise[0].line] = pending_raise[0].version;
      void'(pending_raise.pop_front());
    end
  endfunction

  function automatic bit data_matches(longint unsigned line, int half, int unsigned low, logic [255:0] data);
    for (int unsigned version = low; version <= version_of(line); version++)
      if (data == line_beat(line, half, version))
        return 1;
    return 0;
  endfunction

  function automatic void check_data_beat(logic [255:0] data);
    longint unsigned line;
    int              half;
    int              lines;
    logic [255:0]    expected;
    if (reads[w_rsp_id].size() == 0) begin
      fail($sformatf("data beat for ID %0d, which has no open read", w_rsp_id));
      return;
    end
    half = 2 * reads[w_rsp_id][0].line + int'(w_rsp_beat[1]);
    line = half_line(reads[w_rsp_id][0].address, half);
    lines = reads[w_rsp_id][0].lines;
    if (int'(w_rsp_beat) != reads[w_rsp_id][0].beat)
      fail($sformatf("ID %0d sends beat %0d of line %0d, expected beat %0d", w_rsp_id, w_rsp_beat,
                     reads[w_rsp_id][0].line, reads[w_rsp_id][0].beat));
    expected = line_beat(line, int'(w_rsp_beat[0]), version_of(line));
    if (!data_matches(line, int'(w_rsp_beat[0]), reads[w_rsp_id][0].floor_version[half], data))
      fail($sformatf("ID %0d address 0x%012h line %0d beat %0d: data 0x%016h, expected 0x%016h (version %0d to %0d)",
                     w_rsp_id, reads[w_rsp_id][0].address, reads[w_rsp_id][0].line, w_rsp_beat, data[63:0],
                     expected[63:0], reads[w_rsp_id][0].floor_version[half], version_of(line)));
    if (w_rsp_last != (reads[w_rsp_id][0].line == lines - 1 && w_rsp_beat == 3))
      fail($sformatf("ID %0d line %0d beat %0d has last %0d", w_rsp_id, reads[w_rsp_id][0].line, w_rsp_beat, w_rsp_last));
    data_beats++;

    // Next beat, next line, next read
    if (reads[w_rsp_id][0].beat < 3) begin
      reads[w_rsp_id][0].beat++;
      in_line = 1;
      line_id = w_rsp_id;
      return;
    end
    in_line = 0;
    reads[w_rsp_id][0].beat = 0;
    reads[w_rsp_id][0].line++;
    if (reads[w_rsp_id][0].line < lines)
      return;
    for (int index = 0; index < 2 * lines; index++) begin
      line = half_line(reads[w_rsp_id][0].address, index);
      demand_lines[line]--;
      if (demand_lines[line] == 0)
        demand_lines.delete(line);
    end
    demand_halves_answered += 2 * lines;
    void'(reads[w_rsp_id].pop_front());
    open_reads--;
  endfunction

  function automatic void check_beat();
    if (in_line && (w_rsp_status != 2'(ST_DATA) || w_rsp_id != line_id)) begin
      fail($sformatf("status %0d ID %0d sent inside a line of ID %0d", w_rsp_status, w_rsp_id, line_id));
      return;
    end
    if (w_rsp_status == 2'(ST_DATA))
      check_data_beat(w_rsp_data);
    else
      check_answer(w_rsp_data);
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // Between rst_n falling and e_active falling the block may still move
  // transfers, which the reset then discards, so the model ignores them.
  // Outputs are judged from the third cycle of rst_n on, when the reset
  // synchronizer has reached every flop, also from a random start.
  typedef enum int {RUNNING, ENTERING, HELD} reset_state_t;
  reset_state_t reset_state = ENTERING;

  always @(posedge strobe) begin
    bench_cycle = cycle;

    // Reset of the clk domain
    case (reset_state)
      RUNNING:
        if (!rst_n) begin
          reset_state        = ENTERING;
          reset_assert_cycle = cycle;
        end else if (!e_active) begin
          fail("e_active fell without rst_n");
        end
      ENTERING:
        if (!e_active && cycle - reset_assert_cycle >= 3) begin
          reset_state        = HELD;
          reset_entry_cycles = cycle - reset_assert_cycle;
          armed              = 1;
          clear_state();
        end else if (cycle - reset_assert_cycle > 8) begin
          fail("e_active did not fall within 8 cycles of rst_n");
        end
      default:
        if (e_active) begin
          reset_state       = RUNNING;
          reset_exit_cycles = cycle - reset_release_cycle;
        end
    endcase
    if (!rst_n)
      reset_release_cycle = cycle + 1;

    if (reset_state == HELD && (w_req_ready || w_rsp_valid || e_req_valid))
      fail($sformatf("port active in reset: w_req_ready %0d w_rsp_valid %0d e_req_valid %0d",
                     w_req_ready, w_rsp_valid, e_req_valid));

    if (reset_state == RUNNING) begin
      if (quiet && !quiet_before)
        quiet_epoch++;

      // Requests are taken before answers, so an answer in the same cycle
      // does not count as sent before the request
      if (w_req_valid && w_req_ready)
        accept_packet(w_req_pkt);

      if (held && (!w_rsp_valid || held_outputs != {w_rsp_data, w_rsp_id, w_rsp_beat, w_rsp_last, w_rsp_status}))
        fail($sformatf("response outputs changed before the beat was taken: ID %0d beat %0d status %0d, held ID %0d beat %0d status %0d",
                       w_rsp_id, w_rsp_beat, w_rsp_status, held_outputs[12:5], held_outputs[4:3], held_outputs[1:0]));
      held         = w_rsp_valid && !w_rsp_ready;
      held_outputs = {w_rsp_data, w_rsp_id, w_rsp_beat, w_rsp_last, w_rsp_status};
      if (w_rsp_valid && w_rsp_ready)
        check_beat();

      if (e_req_valid)
        check_east_read();
    end
    quiet_before = quiet;
  end

  // ==========================================================================
  // East reads
  // ==========================================================================

  // With prefetch disabled, or while a memory test waits, every east read
  // must fetch a line that an open request still needs. The 64-cycle margin
  // after the CTRL answer lets speculative reads already queued drain.
  function automatic void check_east_read();
    e_reqs++;
    if (!demand_lines.exists(longint'(e_req_addr)))
      spec_lines.push_back(longint'(e_req_addr));
    if (((prefetch_off && cycle - prefetch_off_cycle > 64) || no_speculation)
        && !demand_lines.exists(longint'(e_req_addr)))
      fail($sformatf("speculative east read of line 0x%011h while speculation is off", e_req_addr));
  endfunction

endmodule
