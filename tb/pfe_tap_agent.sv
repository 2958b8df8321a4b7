// ============================================================================
// pfe_tap_agent.sv      TAP driver with a reference model of the TAP
// ============================================================================

`timescale 1ns/1ps

module pfe_tap_agent
  import pfe_tb_pkg::*;
(
  output logic   tck,
  output logic   tms,
  output logic   tdi,
  output logic   trst_n,
  input  logic   tdo,
  input  longint cycle
);

  localparam real HALF_PERIOD = 10.0;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  typedef struct {
    tap_state_t  state;
    logic [3:0]  ir;
    logic [3:0]  ir_shift;
    logic [31:0] dr_shift;
    logic [31:0] dr_known;
    int          dr_length;
  } tap_model_t;

  tap_model_t  model;

  // Status value that the test knows, if any, for Capture-DR of MBIST_STATUS
  logic [15:0] status_expect;
  logic [15:0] status_known;

  // Per-bit checks, or one signature per segment (compact checking)
  bit          compact            = 0;
  logic [31:0] signature_observed;
  logic [31:0] signature_expected;
  int          ones_observed;
  int          ones_expected;
  longint      tdo_bits           = 0;

  longint      start_update_cycle;
  int          start_updates      = 0;

  longint unsigned seed   = 1;
  pfe_random       random;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random             = new(seed, 4);
    tck                = 0;
    tms                = 1;
    tdi                = 0;
    trst_n             = 1;
    model              = '{state: TLR, ir: IR_IDCODE, ir_shift: IR_CAPTURE, dr_shift: '0, dr_known: '1, dr_length: 32};
    status_expect      = '0;
    status_known       = '0;
    start_update_cycle = -1;
    segment_start();
  end

  function automatic void fail(string text);
    bench_fail($sformatf("tap: %s", text));
  endfunction

  function automatic int selected_length(logic [3:0] code);
    case (code)
      IR_IDCODE:       return 32;
      IR_MBIST_STATUS: return 16;
      default:         return 1;
    endcase
  endfunction

  // Actions at the rising edge of tck, from the state before it
  function automatic void model_edge(inout tap_model_t m, input logic mode, input logic data_in);
    logic [31:0] top;
    top = 32'b1 << (m.dr_length - 1);
    case (m.state)
      CAP_IR: m.ir_shift = IR_CAPTURE;
      SH_IR:  m.ir_shift = {data_in, m.ir_shift[3:1]};
      CAP_DR: begin
        m.dr_length = selected_length(m.ir);
        m.dr_known  = '1;
        case (m.ir)
          IR_IDCODE:       m.dr_shift = IDCODE_VALUE;
          IR_MBIST_STATUS: begin
            m.dr_shift = {16'b0, status_expect};
            m.dr_known = {16'hFFFF, status_known};
          end
          default:         m.dr_shift = '0;
        endcase
      end
      SH_DR: begin
        m.dr_shift = (m.dr_shift >> 1) | (data_in ? top : 32'b0);
        m.dr_known = (m.dr_known >> 1) | top;
      end
      default: ;
    endcase
    m.state = tap_next(m.state, mode);
    if (m.state == TLR)
      m.ir = IR_IDCODE;
    if (m.state == UPD_IR)
      m.ir = m.ir_shift;
  endfunction

  // tdo follows the selected register in the two shift states, else 0
  function automatic logic model_tdo(tap_model_t m, output bit known);
    known = 1;
    if (m.state == SH_IR)
      return m.ir_shift[0];
    if (m.state == SH_DR) begin
      known = m.dr_known[0];
      return m.dr_shift[0];
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Signatures
  // ==========================================================================

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic bit_value);
    return (crc[31] ^ bit_value) ? ((crc << 1) ^ 32'h04C1_1DB7) : (crc << 1);
  endfunction

  function automatic void segment_start();
    signature_observed = '1;
    signature_expected = '1;
    ones_observed      = 0;
    ones_expected      = 0;
  endfunction

  function automatic bit segment_matches();
    return signature_observed == signature_expected && ones_observed == ones_expected;
  endfunction

  // ==========================================================================
  // Pin level
  // ==========================================================================

  // One process drives every tck cycle, so the pin-level code exists once
  // however many scans the tests run
  bit          step_pending  = 0;
  logic        step_mode;
  logic        step_data;
  logic        step_observed;

  initial forever begin
    logic expected;
    bit   known;
    wait (step_pending);
    tms = step_mode;
    tdi = step_data;
    #(HALF_PERIOD);
    step_observed = tdo;
    expected = model_tdo(model, known);
    if (!known)
      expected = step_observed;
    if (!compact && step_observed !== expected)
      fail($sformatf("tdo %b in %s with IR %04b, expected %b", step_observed, model.state.name(), model.ir, expected));
    signature_observed = crc_step(signature_observed, step_observed === 1'b1);
    signature_expected = crc_step(signature_expected, expected);
    ones_observed += int'(step_observed === 1'b1);
    ones_expected += int'(expected);
    tdo_bits++;
    tck = 1;
    model_edge(model, step_mode, step_data);
    if (model.state == UPD_DR && model.ir == IR_MBIST_START && model.dr_shift[0]) begin
      start_update_cycle = cycle;
      start_updates++;
    end
    #(HALF_PERIOD);
    tck = 0;
    step_pending = 0;
  end

  task automatic step(logic mode, logic data_in, output logic observed);
    step_mode    = mode;
    step_data    = data_in;
    step_pending = 1;
    wait (!step_pending);
    observed = step_observed;
  endtask

  task automatic clock(logic mode, logic data_in = 1'b0);
    logic observed;
    step(mode, data_in, observed);
  endtask

  task automatic gap(real delay);
    #(delay);
  endtask

  task automatic hold_reset();
    trst_n      = 0;
    model.state = TLR;
    model.ir    = IR_IDCODE;
  endtask

  task automatic release_reset();
    trst_n = 1;
  endtask

  task automatic reset_pin(real width);
    hold_reset();
    #(width);
    release_reset();
  endtask

  task automatic reset_by_tms();
    repeat (5)
      clock(1);
    clock(0);
  endtask

  task automatic idle(int count);
    repeat (count)
      clock(0);
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  // In test_mode the registers shift on clk while the controller state
  // stays on tck (Test Logic section 3.1). The test parks tck, drives tdi
  // and reports each clk edge, and the model takes one shift per edge.
  task automatic park(logic level);
    tck = level;
  endtask

  task automatic drive_data(logic value);
    tdi = value;
  endtask

  function automatic void clock_edge(logic observed, logic data_in);
    logic expected;
    bit   known;
    if (model.state != SH_DR && model.state != SH_IR)
      fail($sformatf("test mode shift in %s", model.state.name()));
    expected = model_tdo(model, known);
    if (known && observed !== expected)
      fail($sformatf("tdo %b in test mode, %s with IR %04b, expected %b", observed, model.state.name(),
                     model.ir, expected));
    tdo_bits++;
    model_edge(model, 1'b0, data_in);
  endfunction

  // ==========================================================================
  // Scans, from and back to Run-Test/Idle
  // ==========================================================================

  task automatic scan_ir(logic [3:0] code, output logic [3:0] captured);
    logic observed;
    if (model.state == TLR)
      clock(0);
    if (model.state != RTI)
      fail($sformatf("IR scan started in %s", model.state.name()));
    clock(1);
    clock(1);
    clock(0);
    clock(0);
    for (int index = 0; index < 4; index++) begin
      step(index == 3, code[index], observed);
      captured[index] = observed;
    end
    clock(1);
    clock(0);
  endtask

  task automatic load_ir(logic [3:0] code);
    logic [3:0] captured;
    scan_ir(code, captured);
  endtask

  task automatic scan_dr(logic [63:0] value, int length, output logic [63:0] captured);
    logic observed;
    if (model.state == TLR)
      clock(0);
    if (model.state != RTI)
      fail($sformatf("DR scan started in %s", model.state.name()));
    captured = '0;
    clock(1);
    clock(0);
    clock(0);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, value[index], observed);
      captured[index] = observed;
    end
    clock(1);
    clock(0);
  endtask

  task automatic read_status(output logic [15:0] status);
    logic [63:0] captured;
    if (model.ir != IR_MBIST_STATUS)
      load_ir(IR_MBIST_STATUS);
    scan_dr(64'h0, 16, captured);
    status = captured[15:0];
  endtask

  task automatic write_start(logic value);
    logic [63:0] captured;
    if (model.ir != IR_MBIST_START)
      load_ir(IR_MBIST_START);
    scan_dr(64'(value), 1, captured);
  endtask

  task automatic request_test();
    write_start(1'b1);
  endtask

  // ==========================================================================
  // Transition tour
  // ==========================================================================

  // The tour follows the checking approach for communicating automata in
  // "Testing of interacting discrete systems" (chapter 4, section 4.1): every
  // one of the 32 transitions of the TAP controller is taken once, and the
  // state it reaches is then identified by a short tms sequence whose tdo
  // response no other state gives. The responses of each transition and its
  // identifying sequence are compressed into a CRC-32 signature and a count
  // of ones and compared with the model's, after "Methods of compact testing
  // and self-diagnosis of digital devices" (chapter 1, signature analysis),
  // so that a mismatch names the transition that caused it.

  // Loop bounds are variables, so the compiler keeps these searches as loops
  int          probe_limit = 8;
  int          state_count = 16;

  function automatic bit probe_response(tap_model_t start, tap_state_t from, logic [15:0] probe,
                                        int length, output logic [15:0] response);
    tap_model_t m;
    bit         known;
    m       = start;
    m.state = from;
    response = '0;
    for (int index = 0; index < length; index++) begin
      response[index] = model_tdo(m, known);
      model_edge(m, probe[index], 1'b1);
    end
    return 1;
  endfunction

  // Shortest tms sequence that tells the present state from every other
  // state with the same registers. States that no sequence of up to eight
  // steps tells apart (Run-Test/Idle and the two Update states, whose only
  // difference is the update itself) count as one. Eight steps reach a
  // shift state from every state.
  function automatic int identify(output logic [15:0] probe);
    logic [15:0] own;
    logic [15:0] other;
    bit          separated;
    bit          separable [16];
    for (int candidate = 0; candidate < state_count; candidate++)
      separable[candidate] = 0;
    for (int length = 1; length <= probe_limit; length++)
      for (int pattern = 0; pattern < (1 << length); pattern++) begin
        void'(probe_response(model, model.state, 16'(pattern), length, own));
        for (int candidate = 0; candidate < state_count; candidate++) begin
          void'(probe_response(model, tap_state_t'(candidate), 16'(pattern), length, other));
          if (other != own)
            separable[candidate] = 1;
        end
      end
    for (int length = 1; length <= probe_limit; length++)
      for (int pattern = 0; pattern < (1 << length); pattern++) begin
        void'(probe_response(model, model.state, 16'(pattern), length, own));
        separated = 1;
        for (int candidate = 0; candidate < state_count; candidate++) begin
          void'(probe_response(model, tap_state_t'(candidate), 16'(pattern), length, other));
          if (separable[candidate] && other == own)
            separated = 0;
        end
        if (separated) begin
          probe = 16'(pattern);
          return length;
        end
      end
    probe = '0;
    return 0;
  endfunction

  // Data shifted during the tour. Instruction codes are chosen so that no
  // rotation of them is MBIST_START, and the start register only ever
  // shifts zeros, so the tour never starts a memory test.
  logic [3:0]  tour_code  = 4'b1111;
  int          tour_index = 0;

  function automatic logic tour_data();
    logic [3:0] safe [6] = '{4'b1001, 4'b1111, 4'b0101, 4'b0111, 4'b0000, 4'b0011};
    if (model.state == CAP_IR || model.state == SEL_IR)
      tour_code = safe[random.below(6)];
    tour_index++;
    if (model.state == SH_IR)
      return tour_code[tour_index % 4];
    if (model.state == SH_DR && model.ir != IR_MBIST_START)
      return random.next()[0];
    return 1'b0;
  endfunction

  function automatic int path_to_open(bit covered [16][2], output logic [15:0] path);
    tap_state_t  queue [$];
    int          depth [16];
    logic [15:0] route [16];
    tap_state_t  current;
    tap_state_t  following;
    foreach (depth[index])
      depth[index] = -1;
    depth[model.state] = 0;
    route[model.state] = '0;
    queue.push_back(model.state);
    while (queue.size() > 0) begin
      current = queue.pop_front();
      if (!covered[current][0] || !covered[current][1]) begin
        path = route[current];
        return depth[current];
      end
      for (int mode = 0; mode < 2; mode++) begin
        following = tap_next(current, 1'(mode));
        if (depth[following] < 0) begin
          depth[following] = depth[current] + 1;
          route[following] = route[current] | (16'(mode) << depth[current]);
          queue.push_back(following);
        end
      end
    end
    path = '0;
    return -1;
  endfunction

  task automatic transition_tour(output int transitions, output int merged);
    bit          covered [16][2];
    logic [15:0] path;
    logic [15:0] probe;
    int          length;
    tap_state_t  from;
    logic        mode;

    foreach (covered[index, direction])
      covered[index][direction] = 0;
    transitions = 0;
    merged      = 0;
    compact     = 1;
    forever begin
      length = path_to_open(covered, path);
      if (length < 0)
        break;
      for (int index = 0; index < length; index++)
        clock(path[index], tour_data());

      // One transition and the sequence that identifies its end state
      from = model.state;
      mode = covered[from][0] ? 1'b1 : 1'b0;
      segment_start();
      clock(mode, tour_data());
      covered[from][mode] = 1;
      transitions++;
      length = identify(probe);
      if (model.state inside {RTI, UPD_DR, UPD_IR})
        merged++;
      for (int index = 0; index < length; index++)
        clock(probe[index], 1'b1);
      if (!segment_matches())
        fail($sformatf("transition %s with tms %0d: signature %08h ones %0d, model %08h ones %0d",
                       from.name(), mode, signature_observed, ones_observed, signature_expected, ones_expected));
    end
    compact = 0;
  endtask

endmodule
