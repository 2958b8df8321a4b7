// ============================================================================
// gauja_pfe_tb.sv      Self-checking top-level testbench of Gauja-PFE
// ============================================================================

`timescale 1ns/1ps

module gauja_pfe_tb;
  import pfe_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Inputs change at the falling edge of clk. Every agent samples at the
  // strobe, a quarter period before the rising edge, where both the inputs
  // and the outputs hold the values that the rising edge will see.
  real         period_ns   = 1.111;
  logic        clk;
  logic        strobe;
  longint      cycle;
  longint      cycle_limit = 400000;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk    = 0;
    strobe = 0;
    cycle  = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 0;
      cycle++;
      if (cycle > cycle_limit)
        bench_fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      #(period_ns / 4.0);
      strobe = 1;
      #(period_ns / 4.0);
      strobe = 0;
      clk    = 1;
    end
  end

  // ==========================================================================
  // Block under test
  // ==========================================================================

  logic         rst_n;
  logic         w_req_valid;
  logic         w_req_ready;
  logic [79:0]  w_req_pkt;
  logic         w_rsp_valid;
  logic         w_rsp_ready;
  logic [255:0] w_rsp_data;
  logic [7:0]   w_rsp_id;
  logic [1:0]   w_rsp_beat;
  logic         w_rsp_last;
  logic [1:0]   w_rsp_status;
  logic         e_req_valid;
  logic [41:0]  e_req_addr;
  logic [5:0]   e_req_tag;
  logic         e_req_credit;
  logic         e_ret_valid;
  logic [255:0] e_ret_data;
  logic [5:0]   e_ret_tag;
  logic         e_ret_beat;
  logic         e_ret_credit;
  logic         e_active;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  gauja_pfe dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .w_req_valid  (w_req_valid),
    .w_req_ready  (w_req_ready),
    .w_req_pkt    (w_req_pkt),
    .w_rsp_valid  (w_rsp_valid),
    .w_rsp_ready  (w_rsp_ready),
    .w_rsp_data   (w_rsp_data),
    .w_rsp_id     (w_rsp_id),
    .w_rsp_beat   (w_rsp_beat),
    .w_rsp_last   (w_rsp_last),
    .w_rsp_status (w_rsp_status),
    .e_req_valid  (e_req_valid),
    .e_req_addr   (e_req_addr),
    .e_req_tag    (e_req_tag),
    .e_req_credit (e_req_credit),
    .e_ret_valid  (e_ret_valid),
    .e_ret_data   (e_ret_data),
    .e_ret_tag    (e_ret_tag),
    .e_ret_beat   (e_ret_beat),
    .e_ret_credit (e_ret_credit),
    .e_active     (e_active),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Models
  // ==========================================================================

  int unsigned strays_sent;
  int unsigned credits_held;
  longint      flush_cycle;
  longint      flush_answer;
  logic        model_armed;

  pfe_ref_model model (
    .strobe       (strobe),
    .cycle        (cycle),
    .rst_n        (rst_n),
    .w_req_valid  (w_req_valid),
    .w_req_ready  (w_req_ready),
    .w_req_pkt    (w_req_pkt),
    .w_rsp_valid  (w_rsp_valid),
    .w_rsp_ready  (w_rsp_ready),
    .w_rsp_data   (w_rsp_data),
    .w_rsp_id     (w_rsp_id),
    .w_rsp_beat   (w_rsp_beat),
    .w_rsp_last   (w_rsp_last),
    .w_rsp_status (w_rsp_status),
    .e_req_valid  (e_req_valid),
    .e_req_addr   (e_req_addr),
    .e_active     (e_active),
    .strays_sent  (strays_sent),
    .credits_held (credits_held)
  );

  pfe_flit_model flit (
    .clk          (clk),
    .strobe       (strobe),
    .cycle        (cycle),
    .e_req_valid  (e_req_valid),
    .e_req_addr   (e_req_addr),
    .e_req_tag    (e_req_tag),
    .e_req_credit (e_req_credit),
    .e_ret_valid  (e_ret_valid),
    .e_ret_data   (e_ret_data),
    .e_ret_tag    (e_ret_tag),
    .e_ret_beat   (e_ret_beat),
    .e_ret_credit (e_ret_credit),
    .e_active     (e_active),
    .armed        (model_armed),
    .flush_cycle  (flush_cycle),
    .flush_answer (flush_answer),
    .strays_sent  (strays_sent),
    .credits_held (credits_held)
  );

  pfe_tap_agent tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo),
    .cycle  (cycle)
  );

  assign flush_cycle  = model.flush_cycle;
  assign flush_answer = model.flush_answer;
  assign model_armed  = model.armed;

  // ==========================================================================
  // Host
  // ==========================================================================

  logic [79:0]     host_queue [$];
  bit              presenting       = 0;
  int              host_gap_percent = 0;
  int              ready_percent    = 100;
  bit              ready_hold       = 0;
  longint unsigned seed             = 1;
  string           test_name        = "workload";
  pfe_random       random;
  pfe_random       host_random;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    random      = new(seed, 1);
    host_random = new(seed, 2);
    w_req_valid = 0;
    w_req_pkt   = '0;
    w_rsp_ready = 0;
  end

  always @(negedge clk) begin
    if (!presenting && host_queue.size() > 0 && !host_random.chance(host_gap_percent)) begin
      presenting = 1;
      w_req_pkt  = host_queue[0];
    end
    w_req_valid = presenting;
    if (!presenting)
      w_req_pkt = {host_random.next()[15:0], host_random.next()};
    w_rsp_ready = !ready_hold && host_random.chance(ready_percent);
  end

  always @(posedge strobe)
    if (w_req_valid && w_req_ready) begin
      void'(host_queue.pop_front());
      presenting = 0;
    end

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // A memory test keeps w_req_ready low on an idle block for over a
  // thousand cycles, which nothing else does. Each such closure is counted
  // when w_req_ready rises again; a reset cuts it without a count.
  longint      rsp_transfers   = 0;
  longint      east_reads      = 0;
  longint      closure_start   = 0;
  longint      closure_end     = 0;
  int          closures        = 0;
  int          idle_closed     = 0;
  bit          closed          = 0;
  longint      rsp_watch_from  = 0;
  longint      rsp_valid_cycle = 0;
  bit          line_watch      = 0;
  logic [7:0]  line_ids [$];
  longint      line_cycles [$];

  always @(posedge strobe) begin
    if (w_rsp_valid && w_rsp_ready)
      rsp_transfers++;
    if (line_watch && w_rsp_valid && w_rsp_ready && w_rsp_status == 2'(ST_DATA) && w_rsp_beat == 2'd0) begin
      line_ids.push_back(w_rsp_id);
      line_cycles.push_back(cycle);
    end
    if (e_req_valid)
      east_reads++;
    if (w_rsp_valid && rsp_valid_cycle < rsp_watch_from)
      rsp_valid_cycle = cycle;
    if (!e_active) begin
      closed      = 0;
      idle_closed = 0;
    end else if (w_req_ready) begin
      if (closed) begin
        closures++;
        closure_end = cycle;
      end
      closed      = 0;
      idle_closed = 0;
    end else if (model.idle() && flit.idle()) begin
      idle_closed++;
      if (idle_closed == 64 && !closed) begin
        closed        = 1;
        closure_start = cycle - 63;
      end
    end else begin
      idle_closed = 0;
    end
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================

  int              ift_entries       = 0;
  longint unsigned seq_next [4]      = '{default: 0};
  longint unsigned stride_next [4]   = '{default: 0};
  int              mix_seq           = 30;
  int              mix_stride        = 15;
  int              mix_hot           = 20;
  int              mix_set           = 15;
  int              mix_random        = 10;
  int              mix_config        = 10;
  int              id_span           = 16;
  int              lines_max         = 4;
  int              malformed_percent = 20;
  logic [7:0]      register_id       = 8'hF0;

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  // Fails the run when a wait that began at start has lasted over limit
  task automatic deadline(longint start, longint limit, string what);
    if (cycle - start > limit)
      bench_fail($sformatf("%s not seen within %0d cycles", what, limit));
  endtask

  task automatic send(logic [79:0] packet);
    host_queue.push_back(packet);
  endtask

  task automatic wait_sent(longint limit = 20000);
    longint start;
    start = cycle;
    while (host_queue.size() > 0) begin
      tick();
      if (cycle - start > limit)
        bench_fail($sformatf("requests not accepted within %0d cycles", limit));
    end
  endtask

  task automatic wait_drain(longint limit = 40000);
    longint start;
    start = cycle;
    while (host_queue.size() > 0 || !model.idle() || !flit.idle()) begin
      tick();
      if (cycle - start > limit)
        bench_fail($sformatf("block not drained within %0d cycles: %0d queued, %0d reads open, %0d answers, %0d east reads out",
                             limit, host_queue.size(), model.open_reads, model.answers.size(), flit.outstanding));
    end
  endtask

  // Register reads use IDs F0 to FF in turn, and wait for their own answer
  task automatic read_register(logic [7:0] offset, output logic [31:0] value);
    logic [7:0] id;
    int         answered;
    longint     start;
    id          = register_id;
    register_id = (register_id == 8'hFF) ? 8'hF0 : register_id + 1;
    answered    = model.answers_by_id[id];
    send(config_packet(OP_CFG_READ, offset, 32'h0, id, {random.next()[7:0], random.next()[31:0]}));
    start = cycle;
    while (model.answers_by_id[id] == answered) begin
      tick();
      if (cycle - start > 20000)
        bench_fail($sformatf("no answer to the read of register 0x%02h", offset));
    end
    value = model.value_by_id[id];
  endtask

  task automatic write_register(logic [7:0] offset, logic [31:0] value, bit wait_answer = 1);
    logic [7:0] id;
    int         answered;
    longint     start;
    id          = register_id;
    register_id = (register_id == 8'hFF) ? 8'hF0 : register_id + 1;
    answered    = model.answers_by_id[id];
    send(config_packet(OP_CFG_WRITE, offset, value, id, {random.next()[7:0], random.next()[31:0]}));
    start = cycle;
    while (wait_answer && model.answers_by_id[id] == answered) begin
      tick();
      if (cycle - start > 20000)
        bench_fail($sformatf("no answer to the write of register 0x%02h", offset));
    end
  endtask

  task automatic startup(bit release_tap = 1);
    logic [31:0] params;
    longint      start;
    test_mode = 0;
    scan_en   = 0;
    scan_in   = '0;
    rst_n     = 0;

    // trst_n falls after time zero, so that a two-state simulator sees the
    // edge of the asynchronous reset
    tick(2);
    tap.hold_reset();
    tick(12);
    @(negedge clk);
    rst_n = 1;
    if (release_tap)
      tap.release_reset();
    start = cycle;
    while (!e_active) begin
      tick();
      if (cycle - start > 16)
        bench_fail("e_active did not rise after reset");
    end
    read_register(REG_PARAMS, params);
    ift_entries      = int'(params[7:0]);
    flit.ift_entries = ift_entries;
    $display("PARAMS 0x%08h: IFT_ENTRIES %0d, RET_CREDITS %0d", params, ift_entries, params[15:8]);
  endtask

  // Every register while the block is quiet
  task automatic settle();
    longint reads_before;
    longint start;
    start = cycle;
    do begin
      reads_before = east_reads;
      tick(64);
      wait_drain();
      deadline(start, 20000, "an end of speculative reads");
    end while (east_reads != reads_before);
  endtask

  task automatic quiet_check();
    logic [31:0] value;
    int          percent;
    wait_drain();
    percent = flit.credit_percent;
    flit.credit_percent = 0;
    settle();
    model.quiet = 1;
    for (int offset = 0; offset <= int'(REG_MALFORMED); offset += 4)
      read_register(8'(offset), value);
    model.quiet = 0;
    flit.credit_percent = percent;
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------

  function automatic logic [79:0] malformed_packet(logic [7:0] id);
    logic [79:0] packet;
    logic [39:0] noise;
    noise = {random.next()[7:0], random.next()[31:0]};
    case (random.below(6))
      0: begin
        packet = read_packet(48'(random.next()) & ~48'h7F, random.range(1, 4), id);
        packet[1:0] = 2'(OP_RESERVED);
      end
      1: begin
        packet = read_packet(48'(random.next()) & ~48'h7F, random.range(1, 4), id);
        packet[60 + random.below(20)] = 1'b1;
      end
      2: begin
        packet = read_packet(48'(random.next()) & ~48'h7F, random.range(1, 4), id);
        packet[12 + random.below(7)] = 1'b1;
      end
      3:  packet = config_packet(random.range(1, 2), 8'(random.range(9, 63) * 4), random.next()[31:0], id, noise);
      4:  packet = config_packet(random.range(1, 2), 8'(random.range(0, 8) * 4 + random.range(1, 3)), random.next()[31:0], id, noise);
      default:
        packet = config_packet(OP_CFG_WRITE, 8'(random.range(2, 8) * 4), random.next()[31:0], id, noise);
    endcase
    return packet;
  endfunction

  function automatic logic [79:0] config_mix(logic [7:0] id);
    logic [39:0] noise;
    logic [31:0] value;
    noise = {random.next()[7:0], random.next()[31:0]};
    if (random.chance(malformed_percent))
      return malformed_packet(id);
    case (random.below(8))
      0: begin
        value = random.next()[31:0];
        value[0] = random.chance(80);
        return config_packet(OP_CFG_WRITE, REG_CTRL, value, id, noise);
      end
      1:       return config_packet(OP_CFG_WRITE, REG_FLUSH, random.next()[31:0], id, noise);
      default: return config_packet(OP_CFG_READ, 8'(random.below(9) * 4), 32'h0, id, noise);
    endcase
  endfunction

  function automatic logic [79:0] random_packet();
    int          kind;
    int          lines;
    int          stream;
    logic [7:0]  id;
    logic [47:0] address;
    kind   = random.below(mix_seq + mix_stride + mix_hot + mix_set + mix_random + mix_config);
    lines  = random.range(1, lines_max);
    stream = random.below(4);
    id     = 8'(random.below(id_span));
    if (random.chance(10))
      id = 8'(random.below(240));
    if (kind < mix_seq) begin
      address = 48'h0100_0000_0000 + 48'(stream) * 48'h0010_0000_0000 + 48'(seq_next[stream]);
      seq_next[stream] += 64'(lines * 128);
    end else if ((kind -= mix_seq) < mix_stride) begin
      address = 48'h0200_0000_0000 + 48'(stream) * 48'h0001_0000_0000 + 48'(stride_next[stream]);
      stride_next[stream] += 64'h800 << random.below(2);
    end else if ((kind -= mix_stride) < mix_hot) begin
      address = 48'h0300_0000_0000 + 48'(random.below(16)) * 48'h80;
    end else if ((kind -= mix_hot) < mix_set) begin
      address = 48'h0400_0000_0000 + 48'(random.below(8)) * 48'h10_0000 + 48'(random.below(2)) * 48'h80;
    end else if ((kind -= mix_set) < mix_random) begin
      address = 48'(random.next()) & ~48'h7F;
      if (random.chance(30))
        address = 48'hFFFF_FFFF_FE00 + 48'(random.below(4)) * 48'h80;
    end else begin
      return config_mix(id);
    end
    return read_packet(address, lines, id);
  endfunction

  // Random requests for a number of cycles
  task automatic traffic(int cycles, int depth = 4);
    repeat (cycles) begin
      while (host_queue.size() < depth)
        send(random_packet());
      tick();
    end
  endtask

  // Flit layer settings drawn at random
  task automatic shake_flit();
    case (random.below(4))
      0: begin
        flit.trip_min = 4;
        flit.trip_max = 30;
      end
      1: begin
        flit.trip_min = 20;
        flit.trip_max = 2 * ift_entries + 20;
      end
      2: begin
        flit.trip_min = 100;
        flit.trip_max = 300;
      end
      default: begin
        flit.trip_min = 2 * ift_entries;
        flit.trip_max = 2 * ift_entries;
      end
    endcase
    flit.shuffle        = random.chance(60);
    flit.half_gap_max   = random.range(1, 16);
    flit.credit_limit   = random.chance(70) ? MAX_REQ_CREDITS : random.range(1, 16);
    flit.credit_percent = random.chance(60) ? 100 : random.range(10, 90);
    flit.beat_percent   = random.chance(60) ? 100 : random.range(20, 90);
    ready_percent       = random.chance(50) ? 100 : random.range(20, 90);
    host_gap_percent    = random.chance(50) ? 0 : random.range(10, 80);
  endtask

  task automatic calm_flit();
    flit.trip_min       = 20;
    flit.trip_max       = 20;
    flit.shuffle        = 0;
    flit.half_gap_max   = 1;
    flit.credit_limit   = MAX_REQ_CREDITS;
    flit.credit_percent = 100;
    flit.beat_percent   = 100;
    ready_percent       = 100;
    host_gap_percent    = 0;
  endtask

  // Remote writes, then FLUSH
  task automatic change_and_flush(logic [47:0] base, int lines);
    for (int line = 0; line < lines; line++)
      remote_write(line_of(base) + 64'(line));
    write_register(REG_FLUSH, random.next()[31:0], 0);
  endtask

  // ==========================================================================
  // Memory test through the TAP
  // ==========================================================================

  task automatic wait_test_end(longint limit, output logic [15:0] status);
    longint start;
    start = cycle;
    forever begin
      tap.read_status(status);
      if (status[15:14] != 0)
        bench_fail($sformatf("MBIST_STATUS 0x%04h has bits 15:14 set", status));
      if (!status[STATUS_BUSY])
        return;
      if (cycle - start > limit)
        bench_fail($sformatf("memory test busy for more than %0d cycles", limit));
      tap.idle(random.range(1, 8));
    end
  endtask

  function automatic void expect_status(logic [15:0] status, bit done, bit aborted, string when);
    if (status[STATUS_DONE] != done || status[STATUS_ABORTED] != aborted || status[13:3] != 0)
      bench_fail($sformatf("%s: MBIST_STATUS 0x%04h, expected done %0d aborted %0d and no fail flag",
                           when, status, done, aborted));
  endfunction

  // Both resets together return the test logic to its power-up state, so the
  // aborted bit may read either way (Test Logic section 1.3)
  function automatic void expect_status_reset(logic [15:0] status, string when);
    if (status[STATUS_DONE] != 1'b0 || status[13:3] != 0)
      bench_fail($sformatf("%s: MBIST_STATUS 0x%04h, expected done 0 and no fail flag",
                           when, status));
  endfunction

  task automatic wait_closure(int prior, longint limit);
    longint start;
    start = cycle;
    while (closures == prior) begin
      tick();
      if (cycle - start > limit)
        bench_fail("w_req_ready did not reopen after the memory test");
    end
  endtask

  // One test on an idle block, timed from Update-DR to the reopened port.
  // The ports are closed for as long as mbist_hold is high. w_req_ready may
  // follow mbist_hold by a cycle at either end, so one cycle either way is
  // accepted.
  task automatic memory_test(output longint length, output logic [15:0] status);
    int     prior;
    longint closed_for;
    prior = closures;
    tap.request_test();
    wait_test_end(60000, status);
    wait_closure(prior, 2000);
    length     = closure_end - tap.start_update_cycle;
    closed_for = closure_end - closure_start;
    if (closed_for < HOLD_CYCLES - 1 || closed_for > HOLD_CYCLES + 1)
      bench_fail($sformatf("memory test closed the ports for %0d cycles from cycle %0d, expected %0d +/- 1",
                           closed_for, closure_start, HOLD_CYCLES));
    model.raise_all_floors();
  endtask

  task automatic check_no_test(int prior, string when);
    if (closures != prior)
      bench_fail($sformatf("%s: a memory test closed the ports from cycle %0d to %0d", when, closure_start, closure_end));
    if (closed)
      bench_fail($sformatf("%s: the ports are closed since cycle %0d", when, closure_start));
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  // Review finding R1. Q hits lines fetched ahead by the stride detector
  // and waits behind P, while S misses on the same sets.
  task automatic held_line_case();
    logic [47:0] q;
    longint      seen;
    longint      start;
    wait_drain();
    calm_flit();
    write_register(REG_CTRL, CTRL_RESET);
    q = 48'h0500_0000_0000 + 48'(random.below(32)) * 48'h1000;
    send(read_packet(q - 48'h200, 4, 8'd9));
    wait_drain();
    flit.trip_min = 300;
    flit.trip_max = 300;
    seen  = flit.reads_seen;
    start = cycle;
    send(read_packet(q + 48'h10_0000, 1, 8'd5));
    while (flit.reads_seen == seen) begin
      tick();
      deadline(start, 1000, "the east read of P");
    end
    flit.trip_min = 20;
    flit.trip_max = 20;
    send(read_packet(q, 1, 8'd5));
    send(read_packet(q + 48'h20_0000, 1, 8'd5));
    wait_drain();
    calm_flit();
  endtask

  // Review finding R2: 128 B and 512 B requests back to back
  task automatic back_to_back_case();
    wait_drain();
    calm_flit();
    for (int index = 0; index < 32; index++)
      send(read_packet(48'h0300_0000_0000 + 48'(random.below(64)) * 48'h80, (index % 2 == 1) ? 4 : 1,
                       8'(random.below(4))));
    wait_drain();
  endtask

  // Requests while the host takes no response, first on distinct lines,
  // then all on one 512 B block. Held lines stop the block well below 64
  // open requests: on distinct lines no data line is left free, and on one
  // block a line reaches 7 pending copies, so later hits wait.
  task automatic full_case();
    for (int one_block = 0; one_block < 2; one_block++) begin
      wait_drain();
      calm_flit();
      ready_hold = 1;
      model.max_open_reads = model.open_reads;
      for (int index = 0; index < 90; index++)
        send(read_packet(48'h0900_0000_0000 + (one_block ? 48'h0 : 48'(index) * 48'h200), random.range(3, 4),
                         8'(index)));
      tick(1500);
      if (one_block)
        $display("open requests with responses held, on one block: at most %0d", model.max_open_reads);
      else
        $display("open requests with responses held, on distinct lines: at most %0d", model.max_open_reads);
      ready_hold = 0;
      wait_drain();
    end
  endtask

  // Waiting bound between IDs (Interface section 2.4). The host holds its
  // responses while five 512 B fillers fill all 16 staging lines, and 59
  // heads of their own IDs follow, so that every head is ready when the
  // host opens. The heads are 256 B reads, six to a block on sets of their
  // own. With the fillers they make 64 open requests, so the slots at the
  // top of the range take part.
  //
  // The second line of a head becomes ready after its first is queued,
  // which the ports do not show. Its window therefore starts READY_MARGIN
  // cycles after the first line's beat 0, which can only leave lines out.
  task automatic wait_bound_case();
    localparam int         FILLERS      = 5;
    localparam int         HEADS        = 59;
    localparam int         QUEUED_LINES = 16;
    localparam int         READY_MARGIN = 8;
    localparam logic [7:0] FILLER_ID    = 8'h70;
    localparam logic [7:0] HEAD_ID      = 8'h80;
    logic [47:0] base;
    logic [47:0] block;
    longint      accepted;
    longint      start;
    longint      first_cycle [256];
    int          group;
    int          head_lines;
    int          waited;
    int          longest;
    int          seen [256];

    wait_drain();
    calm_flit();
    write_register(REG_CTRL, 32'h40);
    base = 48'h0E80_0000_0000 + 48'(random.below(256)) * 48'h10_0000;
    ready_hold = 1;

    // Fillers on one block, until staging is full
    accepted = model.accepted_packets;
    for (int filler = 0; filler < FILLERS; filler++)
      send(read_packet(base, 4, FILLER_ID + 8'(filler)));
    start = cycle;
    while (model.accepted_packets < accepted + FILLERS || !flit.idle()) begin
      tick();
      deadline(start, 2000, "the returns of the fillers");
    end
    tick(100);

    // Heads, six to a 256 B block, at most two blocks on a set
    for (int head = 0; head < HEADS; head++) begin
      group = head / 6;
      block = base + 48'(group + 1) * 48'h1_0000 + 48'((8 + 4 * group) % 32) * 48'h40;
      send(read_packet(block, 2, HEAD_ID + 8'(head)));
    end
    start = cycle;
    while (model.accepted_packets < accepted + FILLERS + HEADS || !flit.idle()) begin
      tick();
      deadline(start, 4000, "the returns of the heads");
    end
    tick(100);

    line_ids.delete();
    line_cycles.delete();
    line_watch = 1;
    ready_hold = 0;
    wait_drain();
    line_watch = 0;

    // Window of each head line: from the opening for the first line
    head_lines  = 0;
    longest     = 0;
    first_cycle = '{default: -1};
    foreach (line_ids[index]) begin
      logic [7:0] id;
      int         from;
      id = line_ids[index];
      if (id < HEAD_ID || id >= HEAD_ID + 8'(HEADS))
        continue;
      head_lines++;
      from = 0;
      if (first_cycle[id] >= 0)
        while (from < index && line_cycles[from] < first_cycle[id] + READY_MARGIN)
          from++;
      else
        first_cycle[id] = line_cycles[index];

      seen   = '{default: 0};
      waited = 0;
      for (int other = from; other < index; other++) begin
        waited++;
        if (other - from >= QUEUED_LINES)
          seen[line_ids[other]]++;
        if (seen[line_ids[other]] > 1)
          bench_fail($sformatf("wait bound: ID 0x%02h sent a second line after the queued ones while ID 0x%02h waited, lines %0d to %0d",
                               line_ids[other], id, from, index));
      end
      if (waited > longest)
        longest = waited;
    end
    if (head_lines != 2 * HEADS)
      bench_fail($sformatf("wait bound: %0d lines of the heads, expected %0d", head_lines, 2 * HEADS));
    $display("wait bound: %0d lines of %0d heads, at most %0d lines of other requests ahead of one", head_lines,
             HEADS, longest);
    write_register(REG_CTRL, CTRL_RESET);
  endtask

  // Request credits for exactly the reads that follow, while the flit
  // layer grants no others
  task automatic grant_credits(int count);
    longint start;
    flit.credit_budget += count;
    start = cycle;
    while (flit.credit_budget > 0) begin
      tick();
      deadline(start, 200, "the request credits granted by the test");
    end
    tick(2);
  endtask

  task automatic wait_east_reads(longint count, string what);
    longint start;
    start = cycle;
    while (flit.reads_seen < count) begin
      tick();
      deadline(start, 1000, what);
    end
  endtask

  // Every split-tracker slot in turn, up to 64 open requests. A read held
  // at the east port keeps one request open, and requests of its ID park
  // behind it, one more after each step. In each step a 512 B request
  // takes the next slot with credits for its first line only, so that line
  // is sent before the other halves are looked up. Line addresses are
  // placed so that every parked request after the first of its group hits
  // the group's lines, and no line reaches 7 pending copies.
  task automatic slot_walk_case();
    localparam logic [7:0] PARK_ID = 8'hB0;
    longint unsigned base;
    longint unsigned head;
    longint unsigned group_line;
    longint unsigned walk_line;
    logic [7:0]      walk_id;
    longint          seen;
    longint          start;
    longint          accepted;
    int              group;

    // Clean start: no request credit, every data line free, prefetch off
    wait_drain();
    calm_flit();
    flit.credit_budget = 0;
    reset_pulse(4, 0);
    write_register(REG_CTRL, 32'h40);
    base = longint'(random.range(1, 255)) << 32;

    // Held request in slot 0
    head = base + 20;
    flit.held_lines[head]     = 1;
    flit.held_lines[head + 1] = 1;
    seen = flit.reads_seen;
    grant_credits(2);
    send(read_packet(48'(head << 6), 1, PARK_ID));
    wait_east_reads(seen + 2, "the east reads of the held request");

    for (int slot = 1; slot < 64; slot++) begin

      // 512 B request whose later halves wait for request credits
      walk_line = base + (longint'(slot + 16) << 20) + 24;
      walk_id   = 8'hC0 + 8'(slot % 16);
      seen = flit.reads_seen;
      grant_credits(2);
      send(read_packet(48'(walk_line << 6), 4, walk_id));
      wait_east_reads(seen + 2, "the first line of a request with credits for it alone");
      start = cycle;
      while (model.lines_answered(walk_id) < 1) begin
        tick();
        deadline(start, 2000, $sformatf("the first line of the request in slot %0d", slot));
      end
      grant_credits(6);
      start = cycle;
      while (model.reads_open(walk_id) > 0) begin
        tick();
        deadline(start, 2000, $sformatf("the rest of the request in slot %0d", slot));
      end

      // One more request parked behind the held one, 256 B, six to a group
      group      = (slot - 1) / 6;
      group_line = base + (longint'(group + 1) << 20) + longint'(4 * (group % 6));
      seen       = flit.reads_seen;
      accepted   = model.accepted_packets;
      if ((slot - 1) % 6 == 0)
        grant_credits(4);
      send(read_packet(48'(group_line << 6), 2, PARK_ID));
      if ((slot - 1) % 6 == 0)
        wait_east_reads(seen + 4, "the east reads of a parked group");
      start = cycle;
      while (model.accepted_packets == accepted) begin
        tick();
        deadline(start, 200, $sformatf("the parked request in slot %0d", slot));
      end
      tick(8);
    end
    $display("slot walk: %0d read requests open", model.open_reads);

    // With 64 open, a further request must wait until one completes
    flit.credit_budget = -1;
    accepted = model.accepted_packets;
    send(read_packet(48'((base + (longint'(90) << 20) + 24) << 6), 1, 8'hD0));
    tick(200);
    if (model.accepted_packets != accepted)
      bench_fail("request accepted with 64 read requests open");
    flit.held_lines.delete();
    wait_drain();
    write_register(REG_CTRL, CTRL_RESET);
  endtask

  // Review case S1 without FLUSH
  task automatic stale_case();
    logic [47:0] address;
    wait_drain();
    write_register(REG_CTRL, 32'h40);
    address = 48'h0700_0000_0000 + 48'(random.below(256)) * 48'h1000;
    send(read_packet(address, 4, 8'd3));
    wait_drain();
    for (int line = 0; line < 8; line++) begin
      remote_write(line_of(address) + 64'(line));
      model.raise_floor(line_of(address) + 64'(line));
    end
    send(read_packet(address, 4, 8'd3));
    wait_drain();
    write_register(REG_CTRL, CTRL_RESET);
  endtask

  // Review case S1 with FLUSH
  task automatic flush_case();
    logic [47:0] address;
    wait_drain();
    write_register(REG_CTRL, CTRL_RESET);
    address = 48'h0800_0000_0000 + 48'(random.below(256)) * 48'h1000;
    send(read_packet(address, 4, 8'd4));
    wait_drain();
    for (int line = 8; line < 16; line++)
      remote_write(line_of(address) + 64'(line));
    send(read_packet(address + 48'h200, 1, 8'd6));
    wait_drain();
    write_register(REG_FLUSH, 32'h1);
    send(read_packet(address + 48'h200, 4, 8'd4));
    wait_drain();
  endtask

  // 128 B request that misses, parked behind a held one of its ID
  task automatic park_request(longint unsigned unit, logic [7:0] id);
    longint seen;
    seen = flit.reads_seen;
    send(read_packet(48'(unit << 7), 1, id));
    wait_east_reads(seen + 2, "the east reads of a parked request");
  endtask

  // A miss with no FREE line reuses the lowest VALID line that no demand
  // has used (Specification section 4.3). Every line but two is held, by a
  // request whose reads wait at the east port and by requests parked
  // behind it. One line is FREE and one, at each even position in turn,
  // holds an unused prefetched line. A 128 B miss needs both and must not
  // wait for the held lines. The parked requests keep off the set of the
  // prefetched line, so its tag stays, and never repeat a stride.
  task automatic spare_line_case();
    localparam logic [7:0] PARK_ID  = 8'hB1;
    localparam logic [7:0] TRAIN_ID = 8'hB2;
    localparam logic [7:0] PROBE_ID = 8'hB3;
    longint unsigned region;
    longint unsigned head;
    longint          seen;
    longint          start;
    longint          accepted;

    // Sixteen new regions replace every stream, so that only the one
    // trained below has a speculative read to send
    wait_drain();
    calm_flit();
    write_register(REG_CTRL, 32'h10);
    for (int index = 0; index < 16; index++)
      send(read_packet(48'h3300_0000_0000 + 48'(index) * 48'h0040_0000, 1, TRAIN_ID));

    for (int spare = 2; spare < 64; spare += 2) begin
      wait_drain();
      write_register(REG_FLUSH, 32'h0);
      region = (64'h4400 + longint'(spare)) << 18;

      // Stream trained with prefetch off: four 128 B reads 4 KB apart
      for (int step = 0; step < 4; step++)
        send(read_packet(48'((region + 64'(32 * step)) << 7), 1, TRAIN_ID));
      wait_drain();

      // Held request in lines 0 and 1, parked requests up to the spare line
      head = region + (64'h1 << 16) + 1;
      flit.held_lines[2 * head]     = 1;
      flit.held_lines[2 * head + 1] = 1;
      park_request(head, PARK_ID);
      for (int park = 1; park < spare / 2; park++)
        park_request(region + (64'h2 << 16) + 64'(16 * park * park + park % 15 + 1), PARK_ID);

      // One speculative read, which lands in line spare
      seen = flit.reads_seen;
      write_register(REG_CTRL, 32'h11);
      wait_east_reads(seen + 1, "the speculative read");
      start = cycle;
      while (flit.outstanding > 2) begin
        tick();
        deadline(start, 1000, "the return of the speculative read");
      end
      write_register(REG_CTRL, 32'h10);
      if (flit.reads_seen != seen + 1)
        bench_fail($sformatf("%0d speculative reads at depth 1", flit.reads_seen - seen));

      // Parked requests above it, up to line 62
      for (int park = spare / 2; park <= 30; park++)
        park_request(region + (64'h2 << 16) + 64'(16 * park * park + park % 15 + 1), PARK_ID);

      // Probe: its first half takes line 63 and its second the spare line
      seen     = flit.reads_seen;
      accepted = model.accepted_packets;
      send(read_packet(48'((region + (64'h3 << 16) + 5) << 7), 1, PROBE_ID));
      while (model.accepted_packets == accepted)
        tick();
      start = cycle;
      while (flit.reads_seen < seen + 2) begin
        tick();
        if (cycle - start > 40)
          bench_fail($sformatf("a miss waited with an unused prefetched line in line %0d", spare));
      end
      flit.held_lines.delete();
    end
    wait_drain();
    write_register(REG_CTRL, CTRL_RESET);
  endtask

  // A speculative read that takes way 1 of a set, followed at once by a
  // demand read of the same set, which must see the new tag through the
  // bypass of Specification section 3.3. Way 0 holds a read waiting at the
  // east port. The CTRL write that enables prefetch acts at the end of its
  // decode cycle, so the demand request that follows it back to back
  // enters the demand queue one cycle after the speculative read is taken.
  task automatic bypass_case();
    longint unsigned region;
    longint unsigned head;
    for (int attempt = 0; attempt < 2; attempt++) begin
      wait_drain();
      calm_flit();
      write_register(REG_CTRL, 32'h10);
      write_register(REG_FLUSH, 32'h0);
      region = (64'h5500 + longint'(attempt)) << 18;
      for (int step = 0; step < 4; step++)
        send(read_packet(48'((region + 64'(32 * step)) << 7), 1, 8'hB4));
      wait_drain();
      head = region + (64'h1 << 16);
      flit.held_lines[2 * head]     = 1;
      flit.held_lines[2 * head + 1] = 1;
      park_request(head, 8'hB5);
      write_register(REG_CTRL, 32'h11, 0);
      send(read_packet(48'((region + (64'h2 << 16) + 64'(16 * attempt)) << 7), 1 + 3 * attempt, 8'hB6));
      tick(100);
      flit.held_lines.delete();
    end
    wait_drain();
    write_register(REG_CTRL, CTRL_RESET);
  endtask

  // Sixteen streams trained at once, each in its own 4 MB region from a
  // random start with a random signed stride, so that every stream learns
  // strides that change the low address bits. Training runs with prefetch
  // disabled, because a speculative read that finds no resources is
  // dropped. Prefetch is then enabled at depth 1 on an idle block, and
  // each trained stream must send exactly the first 64 B line of the
  // request it predicts (Specification section 6).
  //
  // Region bits above the round and stream number are random, and bit 23
  // of the 128 B unit (byte address bit 30) follows the round. Every round
  // replaces all sixteen streams, so each stream's exact match is trained
  // with that bit at 0 and at 1 whatever stream the replacement picks.
  task automatic stride_case();
    longint unsigned first [16];
    longint signed   stride [16];
    longint unsigned region;
    bit              found;
    wait_drain();
    calm_flit();
    for (int round = 0; round < 4; round++) begin
      write_register(REG_CTRL, 32'h10);
      foreach (first[stream]) begin
        region         = ((64'(random.next()[25:6]) << 6) | longint'(16 * round + stream)) << 15;
        region[23]     = round[0];
        first[stream]  = region + 64'h2000 + 64'(random.below(64'h4000));
        stride[stream] = longint'(random.range(1, 2047));
        if (random.chance(50))
          stride[stream] = -stride[stream];
      end
      for (int step = 0; step < 4; step++)
        foreach (first[stream])
          send(read_packet(48'((first[stream] + 64'(stride[stream] * step)) << 7), 1, 8'h50 + 8'(stream)));
      wait_drain();
      model.spec_lines.delete();
      write_register(REG_CTRL, 32'h11);
      settle();
      foreach (first[stream]) begin
        found = 0;
        foreach (model.spec_lines[entry])
          if (model.spec_lines[entry] == 2 * (first[stream] + 64'(stride[stream] * 4)))
            found = 1;
        if (!found)
          bench_fail($sformatf("no speculative read of line 0x%011h, predicted from 128 B unit 0x%010h with stride %0d",
                               2 * (first[stream] + 64'(stride[stream] * 4)), first[stream], stride[stream]));
      end
      if (model.spec_lines.size() != 16)
        bench_fail($sformatf("%0d speculative reads from 16 streams at depth 1", model.spec_lines.size()));
    end
    write_register(REG_CTRL, CTRL_RESET);
  endtask

  // Prefetch depth on four sequential streams of 512 B reads, 1 GB apart,
  // at six depths in turn. At depth 0 no speculative read is sent.
  // Otherwise every one lies in a stream trained so far, at most the depth
  // past its end, and at a depth of 4 or more every new stream gets some.
  task automatic depth_case();
    int              depths [6] = '{0, 1, 2, 4, 8, 15};
    longint unsigned firsts [$];
    logic [47:0]     base;
    int              found;
    int              counted;
    foreach (depths[index]) begin
      wait_drain();
      write_register(REG_CTRL, 32'(depths[index] << 4) | 32'h1);
      model.spec_lines.delete();
      base = 48'h1000_0000_0000 + 48'(index) * 48'h10_0000_0000;
      for (int stream = 0; stream < 4; stream++)
        firsts.push_back(line_of(base + 48'(stream) * 48'h4000_0000));
      for (int request = 0; request < 6; request++)
        for (int stream = 0; stream < 4; stream++)
          send(read_packet(base + 48'(stream) * 48'h4000_0000 + 48'(request) * 48'h200, 4, 8'h40 + 8'(stream)));
      settle();
      counted = 0;
      foreach (firsts[stream]) begin
        found = 0;
        foreach (model.spec_lines[entry])
          if (model.spec_lines[entry] >= firsts[stream] && model.spec_lines[entry] <= firsts[stream] + 47 + 64'(depths[index]))
            found++;
        counted += found;
        if (depths[index] == 0 && found != 0)
          bench_fail($sformatf("%0d speculative reads at depth 0", found));
        if (depths[index] >= 4 && stream >= firsts.size() - 4 && found == 0)
          bench_fail($sformatf("no speculative read on a trained stream at depth %0d", depths[index]));
      end
      if (counted != model.spec_lines.size())
        bench_fail($sformatf("%0d speculative reads beyond depth %0d or outside the streams",
                             model.spec_lines.size() - counted, depths[index]));
    end
    write_register(REG_CTRL, CTRL_RESET);
  endtask

  // Request of one 128 B read, returning the cycle of its transfer
  task automatic send_timed(logic [47:0] address, logic [7:0] id, output longint accepted);
    longint packets;
    longint start;
    packets = model.accepted_packets;
    start   = cycle;
    send(read_packet(address, 1, id));
    while (model.accepted_packets == packets) begin
      tick();
      deadline(start, 1000, "the transfer of a timed request");
    end
    accepted = model.last_accept_cycle;
  endtask

  // The two lowest tags with no read in flight, which the next two
  // allocations take
  function automatic void next_tags(output int tags [2]);
    int found;
    found = 0;
    for (int tag = 0; tag < ift_entries + 2 && found < 2; tag++)
      if (!flit.reads[tag].valid) begin
        tags[found] = tag;
        found++;
      end
  endfunction

  // Beats on the tag of a new read next to the cycle T in which it is sent,
  // whose entry the lookup of cycle T - 1 takes. A stray in cycle T - 1
  // must be dropped, and the read's own beat in cycle T must be taken. The
  // beats are placed by the lead from request transfer to east read of an
  // identical read measured first, and the flit layer confirms each one.
  task automatic lookup_edge_case();
    logic [47:0] address;
    longint      accepted;
    longint      seen;
    longint      start;
    longint      lead [2];
    int          tags [2];
    int          drops;
    int          early;
    bit          own;
    wait_drain();
    write_register(REG_CTRL, 32'h0);
    calm_flit();
    flit.trip_min = 10;
    flit.trip_max = 10;
    tick(40);

    // Request transfer to the east read of each line
    address = 48'h0F40_0000_0000;
    send_timed(address, 8'd2, accepted);
    wait_drain();
    for (int half = 0; half < 2; half++)
      lead[half] = flit.req_cycle[line_of(address) + 64'(half)] - accepted;
    $display("lookup edge: east reads %0d and %0d cycles after the request", lead[0], lead[1]);

    // Strays into an empty table, strays on the two top tags, own beats
    for (int trial = 0; trial < 3; trial++) begin
      own = (trial == 2);
      tick(40);
      if (trial == 1) begin
        seen = flit.reads_seen;
        for (int index = 0; index < ift_entries / 2; index++) begin
          address = 48'h0F50_0000_0000 + 48'(index) * 48'h80;
          flit.held_lines[line_of(address)]     = 1;
          flit.held_lines[line_of(address) + 1] = 1;
          send(read_packet(address, 1, 8'h30 + 8'(index)));
        end
        start = cycle;
        while (flit.reads_seen < seen + 2 * (ift_entries / 2)) begin
          tick();
          deadline(start, 1000, "the east reads of the held lines");
        end
        tick(20);
      end
      next_tags(tags);
      drops   = flit.drops_before_read;
      early   = flit.early_beats;
      address = 48'h0F40_0000_0000 + 48'(trial + 1) * 48'h1000;
      send_timed(address, 8'd2, accepted);
      for (int half = 0; half < 2; half++)
        flit.placed.push_back('{cycle: accepted + lead[half] - (own ? 0 : 1), tag: tags[half], half: half,
                                early: own, line: line_of(address) + 64'(half)});
      tick(int'(lead[1]) + 4);
      flit.held_lines.delete();
      wait_drain();
      if (!own && flit.drops_before_read - drops != 2)
        bench_fail($sformatf("lookup edge: %0d of 2 strays on tags %0d and %0d in the cycle before their read",
                             flit.drops_before_read - drops, tags[0], tags[1]));
      if (own && flit.early_beats - early != 2)
        bench_fail($sformatf("lookup edge: %0d of 2 own beats on tags %0d and %0d in the cycle of their read",
                             flit.early_beats - early, tags[0], tags[1]));
    end
    write_register(REG_CTRL, CTRL_RESET);
    quiet_check();
  endtask

  // A copy of a landed half in the cycle after its read completes, while
  // lookups wait for entries. With a round trip of 3 x IFT_ENTRIES the
  // table is full, so each entry is given out again at the edge at which
  // its second beat is written, and the copy meets the new read's lookup.
  task automatic reuse_edge_case();
    localparam int COPIES = 16;
    int drops;
    wait_drain();
    write_register(REG_CTRL, 32'h0);
    calm_flit();
    flit.trip_min = 3 * ift_entries;
    flit.trip_max = 3 * ift_entries;
    tick(40);
    drops = flit.drops_before_read;
    flit.repeat_complete = COPIES;
    for (int index = 0; index < 60; index++)
      send(read_packet(48'h0F60_0000_0000 + 48'(index) * 48'h200, 4, 8'h40 + 8'(index % 16)));
    wait_drain();
    if (flit.repeat_complete != 0 || flit.drops_before_read - drops != COPIES)
      bench_fail($sformatf("reuse edge: %0d of %0d copies in the cycle before the read that reuses their tag",
                           flit.drops_before_read - drops, COPIES));
    write_register(REG_CTRL, CTRL_RESET);
    quiet_check();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  longint      ready_rise_cycle = 0;
  bit          awaiting_ready   = 0;

  always @(posedge strobe)
    if (!e_active)
      awaiting_ready = 1;
    else if (awaiting_ready && w_req_ready) begin
      awaiting_ready   = 0;
      ready_rise_cycle = cycle;
    end

  // Reset with a request waiting through it
  task automatic reset_pulse(int length, bit present = 1);
    longint accepted;
    longint start;
    @(negedge clk);
    rst_n = 0;
    repeat (length) @(negedge clk);
    rst_n = 1;
    start = cycle;
    while (e_active) begin
      tick();
      if (cycle - start > 8)
        bench_fail("e_active still high after rst_n");
    end
    host_queue.delete();
    presenting       = 0;
    host_gap_percent = 0;
    if (present)
      send(read_packet(48'h0A00_0000_0000 + 48'(random.below(4096)) * 48'h80, random.range(1, 4), 8'(random.below(256))));
    accepted = model.accepted_packets;
    start    = cycle;
    while (!e_active) begin
      tick();
      if (cycle - start > 16)
        bench_fail("e_active did not rise after rst_n");
    end
    start = cycle;
    while (present && model.accepted_packets == accepted) begin
      tick();
      if (cycle - start > 64)
        bench_fail("no request taken after reset");
    end
    if (present && model.last_accept_cycle != ready_rise_cycle)
      bench_fail($sformatf("request after reset taken in cycle %0d, w_req_ready rose in cycle %0d",
                           model.last_accept_cycle, ready_rise_cycle));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic stream(int cycles, int lines, int depth, bit strided);
    int          count;
    logic [47:0] address;
    count = 0;
    repeat (cycles) begin
      while (host_queue.size() < depth) begin
        if (strided)
          address = 48'h0B00_0000_0000 + 48'(count % 4) * 48'h0100_0000 + 48'(count / 4) * 48'h800;
        else if (count % 4 < 2)
          address = 48'h0C00_0000_0000 + 48'(count % 4) * 48'h0100_0000 + 48'(count / 4) * 48'h200;
        else
          address = 48'h0D00_0000_0000 + 48'(count % 4) * 48'h0100_0000 + 48'(count / 4) * 48'h1000;
        send(read_packet(address, lines, 8'(count % 16)));
        count++;
      end
      tick();
    end
  endtask

  task automatic measure(int lines, bit strided, output int beats_rate, output int reads_rate);
    longint beats;
    longint reads;
    localparam int WARMUP = 600;
    localparam int WINDOW = 4000;
    fork
      stream(WARMUP + WINDOW, lines, 8, strided);
      begin
        tick(WARMUP);
        beats = rsp_transfers;
        reads = east_reads;
        tick(WINDOW);
        beats_rate = int'((rsp_transfers - beats) * 1000 / longint'(WINDOW));
        reads_rate = int'((east_reads - reads) * 1000 / longint'(WINDOW));
      end
    join
    wait_drain();
  endtask

  task automatic test_workload();
    int beats_rate;
    int reads_rate;
    startup();
    calm_flit();
    flit.trip_min = 2 * ift_entries;
    flit.trip_max = 2 * ift_entries;
    tick(100);

    // Sequential and strided 512 B reads
    measure(4, 0, beats_rate, reads_rate);
    $display("FIGURE rsp_beats_per_kcycle %0d", beats_rate);
    $display("FIGURE east_reads_per_kcycle %0d", reads_rate);
    if (beats_rate < 999 || reads_rate < 499)
      bench_fail($sformatf("stream below full rate: %0d beats and %0d east reads per kcycle", beats_rate, reads_rate));

    // 128 B reads at a 2 KB stride, which need the same two sets
    measure(1, 1, beats_rate, reads_rate);
    $display("FIGURE strided_rsp_beats_per_kcycle %0d", beats_rate);
    $display("FIGURE strided_east_reads_per_kcycle %0d", reads_rate);
    if (beats_rate < 999 || reads_rate < 499)
      bench_fail($sformatf("strided stream below full rate: %0d beats and %0d east reads per kcycle", beats_rate, reads_rate));
    quiet_check();
  endtask

  task automatic test_latency();
    longint      accepted;
    longint      first_read;
    longint      completed;
    longint      worst_request = 0;
    longint      worst_return  = 0;
    logic [47:0] address;
    startup();
    calm_flit();
    flit.trip_min = 24;
    flit.trip_max = 24;
    tick(100);
    for (int trial = 0; trial < 8; trial++) begin
      wait_drain();
      tick(40);
      flit.shuffle      = trial[0];
      flit.half_gap_max = 1 + trial / 2;
      address  = 48'h0600_0000_0000 + (48'(random.next()) & 48'h00FF_FFFF_FF80);
      accepted = model.accepted_packets;
      rsp_watch_from = cycle + 1;
      send(read_packet(address, 1, 8'(trial)));
      wait_drain();
      if (model.accepted_packets != accepted + 1)
        bench_fail("latency trial took no request");
      first_read = flit.req_cycle[line_of(address)];
      if (flit.req_cycle[line_of(address) + 1] < first_read)
        first_read = flit.req_cycle[line_of(address) + 1];
      completed = flit.complete_cycle[line_of(address)];
      if (flit.complete_cycle[line_of(address) + 1] > completed)
        completed = flit.complete_cycle[line_of(address) + 1];
      $display("latency trial %0d: request %0d cycles, return %0d cycles", trial,
               first_read - model.last_accept_cycle, rsp_valid_cycle - completed);
      if (first_read - model.last_accept_cycle > worst_request)
        worst_request = first_read - model.last_accept_cycle;
      if (rsp_valid_cycle - completed > worst_return)
        worst_return = rsp_valid_cycle - completed;
    end
    $display("FIGURE req_to_east_cycles %0d", worst_request);
    $display("FIGURE ret_to_rsp_cycles %0d", worst_return);
    if (worst_request > 6 || worst_return > 8)
      bench_fail($sformatf("latency over the limit: %0d and %0d cycles", worst_request, worst_return));
    quiet_check();
  endtask

  task automatic test_random();
    startup();
    for (int epoch = 0; epoch < 12; epoch++) begin
      shake_flit();
      lines_max = random.range(1, 4);
      id_span   = random.chance(50) ? random.range(1, 4) : random.range(8, 64);
      mix_hot   = 20;
      mix_set   = 15;

      // Every third epoch crowds a few sets with slow returns and a slow
      // host, so that lines wait for copies while misses look for victims
      if (epoch % 3 == 2) begin
        flit.trip_min = 100;
        flit.trip_max = 300;
        ready_percent = 30;
        id_span       = 2;
        mix_hot       = 30;
        mix_set       = 80;
      end
      traffic(1200, random.range(1, 8));
      if (random.chance(40))
        change_and_flush(48'h0300_0000_0000, 32);
    end
    wait_drain();
    calm_flit();
    held_line_case();
    back_to_back_case();
    full_case();
    wait_bound_case();
    slot_walk_case();
    quiet_check();
  endtask

  task automatic test_config();
    logic [31:0] value;
    logic [39:0] noise;
    logic [7:0]  bad_offsets [13] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h0E, 8'h21, 8'h23,
                                      8'h24, 8'h28, 8'h3C, 8'h40, 8'h80, 8'hFC};
    startup();
    calm_flit();
    quiet_check();

    // CTRL keeps its own fields only
    for (int index = 0; index < 8; index++) begin
      write_register(REG_CTRL, random.next()[31:0]);
      read_register(REG_CTRL, value);
    end
    write_register(REG_CTRL, CTRL_RESET);

    // Malformed packets of every kind
    noise = {random.next()[7:0], random.next()[31:0]};
    send(read_packet(48'h0E00_0000_0000, 1, 8'h10) | 80'h3);
    send(config_packet(OP_CFG_READ, REG_CTRL, 32'h0, 8'h11, noise) | 80'h3);
    for (int position = 60; position < 80; position++) begin
      send(read_packet(48'h0E00_0000_0000, 2, 8'(position)) | (80'h1 << position));
      send(config_packet(OP_CFG_WRITE, REG_CTRL, 32'h41, 8'(position), noise) | (80'h1 << position));
      send(config_packet(OP_CFG_READ, REG_PARAMS, 32'h0, 8'(position), noise) | (80'h1 << position));
    end
    for (int position = 0; position < 7; position++)
      send(read_packet(48'h0E00_0000_0000 | (48'h1 << position), 1, 8'(position)));
    foreach (bad_offsets[index]) begin
      send(config_packet(OP_CFG_READ, bad_offsets[index], 32'h0, 8'h20, noise));
      send(config_packet(OP_CFG_WRITE, bad_offsets[index], 32'h0, 8'h21, noise));
    end
    for (int offset = int'(REG_STATUS); offset <= int'(REG_MALFORMED); offset += 4)
      send(config_packet(OP_CFG_WRITE, 8'(offset), random.next()[31:0], 8'h22, noise));
    send(config_packet(OP_CFG_READ, REG_FLUSH, 32'h0, 8'h23, noise));
    wait_drain();
    quiet_check();

    // Enough malformed packets to carry MALFORMED into bit 10
    for (int index = 0; index < 1100; index++) begin
      send(malformed_packet(8'(index)));
      if (host_queue.size() > 8)
        wait_sent();
    end
    wait_drain();
    quiet_check();

    // Configuration packets among reads
    mix_config        = 30;
    malformed_percent = 10;
    for (int epoch = 0; epoch < 4; epoch++) begin
      shake_flit();
      traffic(800, 4);
    end
    wait_drain();
    calm_flit();
    stale_case();
    flush_case();
    depth_case();
    stride_case();
    spare_line_case();
    bypass_case();
    quiet_check();
  endtask

  task automatic test_returns();
    logic [47:0] address;
    longint      seen;
    longint      start;
    startup();
    calm_flit();
    flit.trip_min     = 30;
    flit.trip_max     = 80;
    flit.shuffle      = 1;
    flit.half_gap_max = 12;
    mix_config        = 0;

    // Every tag of the table, none of them used since reset
    flit.stray_near = ift_entries + 2;
    start = cycle;
    while (flit.stray_near > 0) begin
      tick();
      deadline(start, 1000, "the stray beats");
    end

    // Stray tags above the table and repeated halves among traffic
    for (int epoch = 0; epoch < 6; epoch++) begin
      flit.stray_far   += 3;
      flit.repeat_half += 3;
      traffic(600, 4);
    end
    wait_drain();

    // Tags inside the table but free, while one read waits for its halves
    write_register(REG_CTRL, 32'h40);
    flit.trip_min     = 20;
    flit.trip_max     = 20;
    flit.half_gap_max = 200;
    flit.shuffle      = 0;
    address = 48'h0F00_0000_0000 + 48'(random.below(4096)) * 48'h80;
    seen    = flit.reads_seen;
    start   = cycle;
    send(read_packet(address, 1, 8'd7));
    while (flit.reads_seen < seen + 2) begin
      tick();
      deadline(start, 1000, "both east reads of one line");
    end
    tick(8);
    flit.stray_near  = ift_entries + 2;
    flit.repeat_half = 2;
    wait_drain();
    write_register(REG_CTRL, CTRL_RESET);
    quiet_check();
    $display("dropped beats sent: %0d", strays_sent);

    // Beats on a tag next to the lookup that gives it to a new read
    lookup_edge_case();
    reuse_edge_case();
    $display("dropped beats sent with the lookup edge cases: %0d", strays_sent);

    // Every tag of the table, both halves, after a reset that cut reads
    // in flight with none or one of their halves landed
    flit.trip_min     = 150;
    flit.trip_max     = 150;
    flit.half_gap_max = 120;
    flit.shuffle      = 1;
    seen = flit.reads_seen;
    for (int index = 0; index < 14; index++)
      send(read_packet(48'h0F80_0000_0000 + 48'(index) * 48'h200, 4, 8'(index)));
    start = cycle;
    while (flit.reads_seen < seen + ift_entries + 2) begin
      tick();
      deadline(start, 1000, "a read on every tag");
    end
    tick(random.range(90, 130));
    reset_pulse(4, 0);
    calm_flit();
    flit.stray_near = 2 * (ift_entries + 2);
    start = cycle;
    while (flit.stray_near > 0) begin
      tick();
      deadline(start, 1000, "the stray beats after reset");
    end
    quiet_check();
    $display("dropped beats after reset: %0d", strays_sent);
  endtask

  // A reset of the clk domain that meets a start request either aborts it,
  // and no test runs later, or lets exactly one test complete after it
  task automatic start_outcome(string name, inout int done_count, inout int aborted_count);
    logic [15:0] status;
    int          prior;
    prior = closures;
    wait_test_end(60000, status);
    tick(1000);
    if (status[STATUS_ABORTED] && !status[STATUS_DONE]) begin
      aborted_count++;
      check_no_test(prior, $sformatf("%s, aborted", name));
    end else if (status[STATUS_DONE] && !status[STATUS_ABORTED]) begin
      done_count++;
      if (closures != prior + 1)
        bench_fail($sformatf("%s, completed: %0d tests ran", name, closures - prior));
    end else begin
      bench_fail($sformatf("%s: MBIST_STATUS 0x%04h", name, status));
    end
    if (status[13:3] != 0)
      bench_fail($sformatf("%s: fail flags 0x%03h", name, status[13:3]));
    model.raise_all_floors();
    traffic(200, 2);
    prior = closures;
    wait_drain();
    check_no_test(prior, $sformatf("%s, traffic after it", name));
  endtask

  task automatic test_reset();
    longint      start;
    int          outcome_done;
    int          outcome_aborted;
    logic [15:0] status_before;
    logic [15:0] status_during;
    startup();

    // rst_n alone from random traffic states
    for (int round = 0; round < 10; round++) begin
      shake_flit();
      flit.credit_in_reset = (round % 3 == 0);
      traffic(random.range(100, 1500), 4);
      reset_pulse(round < 4 ? 4 : random.range(5, 40));
      flit.credit_in_reset = 0;
      $display("reset %0d: e_active fell %0d cycles after rst_n, rose %0d cycles after release",
               round, model.reset_entry_cycles, model.reset_exit_cycles);
      traffic(300, 4);
    end
    wait_drain();
    calm_flit();

    // rst_n in each cycle after the Update-DR that requests a memory test
    outcome_done    = 0;
    outcome_aborted = 0;
    for (int offset = 0; offset < 24; offset++) begin
      wait_drain();
      fork
        tap.request_test();
        begin
          int updates;
          updates = tap.start_updates;
          while (tap.start_updates == updates)
            tick();
          while (cycle < tap.start_update_cycle + longint'(offset))
            tick();
          reset_pulse(4, 0);
        end
      join
      start_outcome($sformatf("reset %0d cycles after Update-DR", offset), outcome_done, outcome_aborted);
    end

    // A start written while the clk domain is held in reset
    for (int round = 0; round < 2; round++) begin
      wait_drain();
      @(negedge clk);
      rst_n = 0;
      tap.request_test();
      tick(random.range(1, 40));
      @(negedge clk);
      rst_n = 1;
      start = cycle;
      while (!e_active) begin
        tick();
        deadline(start, 16, "e_active");
      end
      start_outcome("start during reset", outcome_done, outcome_aborted);
    end
    $display("reset during the start handshake: %0d completed, %0d aborted", outcome_done, outcome_aborted);

    // rst_n alone leaves the TAP as it is: MBIST_STATUS read while the clk
    // domain is held in reset, with no test pending, reads as before it
    wait_drain();
    tap.read_status(status_before);
    fork
      reset_pulse(600, 0);
      begin
        tick(20);
        tap.read_status(status_during);
      end
    join
    if (status_during != status_before || status_before[STATUS_BUSY])
      bench_fail($sformatf("MBIST_STATUS 0x%04h during rst_n, 0x%04h before it", status_during, status_before));
    quiet_check();
  endtask

  // Review finding R6 and review case S6
  task automatic test_tap_reset();
    logic [15:0] status;
    logic [63:0] captured;
    longint      start;
    int          prior;
    startup(0);
    shake_flit();
    traffic(3000, 4);
    wait_drain();
    check_no_test(0, "trst_n held with tck stopped");

    for (int round = 0; round < 6; round++) begin
      prior = closures;
      tap.hold_reset();
      tap.gap(20.0 + 2.5 * real'(random.below(16)));
      tap.release_reset();
      tap.gap(real'(random.below(20)) + 0.1 * real'(random.below(10)));
      repeat (random.range(0, 2))
        tap.clock(1);
      tap.clock(0);
      tap.idle(4);
      traffic(300, 2);
      wait_drain();
      check_no_test(prior, "trst_n pulse and the first tck edges");
      tap.read_status(status);
      if (status[STATUS_BUSY] || status[STATUS_DONE] || status[13:3] != 0)
        bench_fail($sformatf("MBIST_STATUS 0x%04h after a TAP reset", status));
    end

    // trst_n alone, at its minimum length, in mid-traffic and mid-scan
    for (int round = 0; round < 4; round++) begin
      prior = closures;
      fork
        traffic(1000, 4);
        begin
          tap.load_ir(IR_BYPASS);
          tap.clock(1);
          tap.clock(0);
          repeat (random.range(1, 30))
            tap.clock(0, random.next()[0]);
          tap.reset_pin(20.0);
          tap.clock(0);
          tap.scan_dr(64'h0, 32, captured);
          if (captured[31:0] != IDCODE_VALUE)
            bench_fail($sformatf("DR after trst_n reads 0x%08h, expected IDCODE", captured[31:0]));
        end
      join
      wait_drain();
      check_no_test(prior, "trst_n during traffic");
    end

    // trst_n during a memory test
    wait_drain();
    calm_flit();
    prior = closures;
    tap.request_test();
    start = cycle;
    while (!closed) begin
      tick();
      deadline(start, 30000, "the ports closed by the test");
    end
    tick(random.range(10, 400));
    tap.reset_pin(20.0);
    tap.clock(0);
    wait_closure(prior, 30000);
    wait_test_end(30000, status);
    expect_status(status, 0, 1, "trst_n during a memory test");
    model.raise_all_floors();
    prior = closures;
    shake_flit();
    traffic(1500, 4);
    wait_drain();
    check_no_test(prior, "traffic after a test aborted by trst_n");

    // Both resets together, in mid-traffic and while a test runs
    prior = closures;
    fork
      traffic(800, 4);
      begin
        tick(random.range(100, 600));
        fork
          reset_pulse(20, 0);
          tap.reset_pin(20.0);
        join
        tap.clock(0);
      end
    join
    wait_drain();
    check_no_test(prior, "both resets in mid-traffic");
    calm_flit();
    tap.request_test();
    start = cycle;
    while (!closed) begin
      tick();
      deadline(start, 30000, "the ports closed by the test");
    end
    tick(random.range(10, 400));
    fork
      reset_pulse(20, 0);
      tap.reset_pin(20.0);
    join
    tap.clock(0);
    wait_test_end(30000, status);
    expect_status_reset(status, "both resets during a memory test");
    prior = closures;
    model.raise_all_floors();
    traffic(1500, 4);
    wait_drain();
    check_no_test(prior, "traffic after both resets");
    quiet_check();
  endtask

  task automatic test_mbist();
    logic [15:0] status;
    longint      length;
    longint      start;
    int          prior;
    int          seen;
    startup();

    // Buffered lines changed remotely before the test
    mix_hot = 60;
    shake_flit();
    traffic(2000, 4);
    wait_drain();
    calm_flit();
    for (int line = 0; line < 32; line++)
      remote_write(line_of(48'h0300_0000_0000) + 64'(line));
    memory_test(length, status);
    expect_status(status, 1, 0, "memory test on an idle block");
    $display("FIGURE mbist_cycles %0d", length);
    if (length > 19999)
      bench_fail($sformatf("memory test took %0d cycles", length));
    traffic(2000, 4);
    wait_drain();

    // Test requested in mid-traffic
    shake_flit();
    prior = closures;
    fork
      traffic(4000, 4);
      begin
        tick(random.range(200, 800));
        tap.request_test();
        while (cycle < tap.start_update_cycle + 64)
          tick();
        model.no_speculation = 1;
        wait_test_end(60000, status);
        model.no_speculation = 0;
        expect_status(status, 1, 0, "memory test requested in mid-traffic");
        model.raise_all_floors();
      end
    join
    wait_drain();
    if (closures == prior)
      bench_fail("memory test in mid-traffic never closed the ports");

    // Review case S5, responses held in staging
    calm_flit();
    ready_hold = 1;
    for (int index = 0; index < 4; index++)
      send(read_packet(48'h0900_0000_0000 + 48'(random.below(4096)) * 48'h200, 4, 8'(index)));
    wait_sent();
    start = cycle;
    while (!flit.idle()) begin
      tick();
      deadline(start, 20000, "the last return");
    end
    tick(100);
    prior = closures;
    tap.request_test();
    tick(3000);
    tap.read_status(status);
    if (!status[STATUS_BUSY] || status[STATUS_DONE])
      bench_fail($sformatf("MBIST_STATUS 0x%04h while the host holds responses", status));
    ready_hold = 0;
    wait_test_end(60000, status);
    expect_status(status, 1, 0, "memory test after held responses");
    wait_closure(prior, 2000);
    if (closures != prior + 1)
      bench_fail($sformatf("%0d tests ran after the held responses", closures - prior));
    model.raise_all_floors();
    wait_drain();

    // rst_n during a test
    tap.request_test();
    start = cycle;
    while (!closed) begin
      tick();
      deadline(start, 30000, "the ports closed by the test");
    end
    tick(random.range(50, 500));
    reset_pulse(4, 0);
    prior = closures;
    wait_test_end(30000, status);
    if (!status[STATUS_ABORTED] || status[STATUS_DONE])
      bench_fail($sformatf("MBIST_STATUS 0x%04h after rst_n during a test", status));
    shake_flit();
    traffic(3000, 4);
    wait_drain();
    check_no_test(prior, "traffic after rst_n during a test");
    seen = closures;
    quiet_check();
    check_no_test(seen, "quiet check");
  endtask

  function automatic bit contains(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  task automatic test_mbist_fault();
    logic [15:0] status;
    longint      length;
    string       fault;
    int          expected;
    startup();
    if (!$value$plusargs("sram_fault=%s", fault))
      bench_fail("no +sram_fault given");
    expected = -1;
    for (int index = 0; index < MACROS; index++)
      if (contains(macro_name(index), fault))
        expected = index;
    if (expected < 0)
      bench_fail($sformatf("+sram_fault=%s names no macro", fault));
    memory_test(length, status);
    for (int index = 0; index < MACROS; index++)
      if (status[STATUS_FAIL + index])
        $display("MBIST fail flag: %s", macro_name(index));
    if (!status[STATUS_DONE] || status[STATUS_ABORTED] || status[13:3] != 11'(1 << expected))
      bench_fail($sformatf("MBIST_STATUS 0x%04h with a fault in %s, expected only fail flag %0d",
                           status, fault, expected));
  endtask

  // Handshake between the TAP and the clk side, after "Testing of interacting
  // discrete systems" (chapter 3, section 3.4.1): from a reset, each state of
  // the handshake is reached by a fixed sequence, then each input is applied
  // once, and the pair must settle (busy falls and no second test starts)
  // with the outcome that the specification gives. Inputs may reach both
  // sides in the same window (chapter 4, multiple stimulation), as when
  // both resets are asserted together.
  typedef enum int {H_IDLE, H_PENDING, H_RUNNING, H_DONE} handshake_t;
  typedef enum int {X_START, X_ZERO, X_TRST, X_RST, X_BOTH} stimulus_t;

  task automatic handshake_case(handshake_t from, stimulus_t input_kind);
    logic [15:0] status;
    logic [15:0] before_status;
    longint      length;
    longint      start;
    bit          expect_done;
    bit          expect_aborted;
    int          expect_closures;
    int          closures_before;
    string       name;
    name = $sformatf("%s with %s", from.name(), input_kind.name());

    // Reset and transfer sequence
    wait_drain();
    calm_flit();
    tap.reset_by_tms();
    case (from)
      H_DONE: begin
        memory_test(length, status);
        expect_status(status, 1, 0, name);
      end
      H_PENDING: begin
        ready_hold = 1;
        send(read_packet(48'h0900_0000_0000 + 48'(random.below(4096)) * 48'h200, 2, 8'h31));
        wait_sent();
        start = cycle;
        while (!flit.idle()) begin
          tick();
          deadline(start, 20000, "the last return");
        end
        tick(50);
        tap.request_test();
        tick(200);
      end
      H_RUNNING: begin
        tap.request_test();
        start = cycle;
        while (!closed) begin
          tick();
          deadline(start, 30000, "the ports closed by the test");
        end
        tick(random.range(10, 200));
      end
      default: ;
    endcase
    tap.read_status(before_status);
    closures_before = closures;

    // Tests that end after the input, each counted when the ports reopen
    case (from)
      H_PENDING: expect_closures = (input_kind == X_START || input_kind == X_ZERO) ? 1 : 0;
      H_RUNNING: expect_closures = (input_kind == X_RST || input_kind == X_BOTH) ? 0 : 1;
      default:   expect_closures = (input_kind == X_START) ? 1 : 0;
    endcase

    // Input
    case (input_kind)
      X_START: tap.write_start(1'b1);
      X_ZERO:  tap.write_start(1'b0);
      X_TRST: begin
        tap.reset_pin(20.0);
        tap.clock(0);
      end
      X_RST:   reset_pulse(4, 0);
      default: begin
        fork
          reset_pulse(20, 0);
          tap.reset_pin(20.0);
        join
        tap.clock(0);
      end
    endcase
    ready_hold = 0;

    // Outcome
    wait_test_end(60000, status);
    wait_drain();
    tick(1000);
    case (from)
      H_IDLE: begin
        expect_done    = input_kind == X_START;
        expect_aborted = (input_kind == X_START) ? 1'b0 : before_status[STATUS_ABORTED];
      end
      H_PENDING, H_RUNNING: begin
        expect_done    = input_kind == X_START || input_kind == X_ZERO;
        expect_aborted = !expect_done;
      end
      default: begin
        expect_done    = input_kind != X_TRST && input_kind != X_BOTH;
        expect_aborted = 0;
      end
    endcase
    if (input_kind == X_BOTH && from != H_IDLE && from != H_DONE)
      expect_status_reset(status, name);
    else
      expect_status(status, expect_done, expect_aborted, name);
    if (closures - closures_before != expect_closures || closed)
      bench_fail($sformatf("%s: the ports closed %0d times after the input, expected %0d",
                           name, closures - closures_before, expect_closures));
    model.raise_all_floors();
    traffic(200, 2);
    wait_drain();
  endtask

  // Test mode with the controller in Shift-DR and tck parked high: the
  // data register shifts on clk and tdo follows the falling edge of clk
  // (Test Logic section 3.1)
  task automatic test_mode_shift(logic [3:0] code);
    logic [47:0] pattern;
    tap.load_ir(code);
    tap.clock(1);
    tap.clock(0);
    tap.clock(0);
    pattern = random.next()[47:0];
    @(negedge clk);
    test_mode = 1;
    #(period_ns / 8.0);
    tap.park(1);
    for (int index = 0; index < 48; index++) begin
      tap.drive_data(pattern[index]);
      @(posedge strobe);
      tap.clock_edge(tdo, pattern[index]);
      @(negedge clk);
    end
    tap.park(0);
    #(period_ns / 8.0);
    test_mode = 0;

    // Back on tck, still in Shift-DR
    repeat (8)
      tap.clock(0, random.next()[0]);
    tap.clock(1);
    tap.clock(1);
    tap.clock(0);
  endtask

  task automatic test_tap();
    logic [15:0] status;
    logic [63:0] captured;
    logic [63:0] pattern;
    int          transitions;
    int          merged;
    startup();

    // Transition tour with compact checking, from a known status
    tap.reset_by_tms();
    tap.read_status(status);
    if (status[STATUS_BUSY] || status[STATUS_DONE] || status[13:3] != 0)
      bench_fail($sformatf("MBIST_STATUS 0x%04h after reset", status));
    tap.status_expect = status;
    tap.status_known  = 16'hFFFF;
    tap.reset_by_tms();
    tap.segment_start();
    tap.transition_tour(transitions, merged);
    $display("TAP tour: %0d transitions, %0d tdo bits, %0d ending in Run-Test/Idle or an Update state",
             transitions, tap.tdo_bits, merged);

    // Every instruction code and its register length. Each pattern is sent
    // again inverted, so every bit of every register is seen at 0 and at 1
    // ("Methods of compact testing and self-diagnosis of digital devices",
    // chapter 3, sets of responses with no constant column).
    tap.reset_by_tms();
    for (int code = 0; code < 16; code++) begin
      tap.load_ir(4'(code));
      pattern = (code == int'(IR_MBIST_START)) ? 64'h0 : random.next();
      tap.scan_dr(pattern, 48, captured);
      if (code != int'(IR_MBIST_START))
        tap.scan_dr(~pattern, 48, captured);
    end
    tap.status_known = 16'h0;
    if (tap.start_updates != 0)
      bench_fail("the TAP tests wrote a 1 to MBIST_START");

    // Registers clocked from clk in test mode
    test_mode_shift(IR_IDCODE);
    test_mode_shift(IR_BYPASS);

    // Handshake states and inputs, the double reset last
    for (int input_kind = 0; input_kind < 5; input_kind++)
      for (int from = 0; from < 4; from++)
        handshake_case(handshake_t'(from), stimulus_t'(input_kind));
    quiet_check();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":    test_workload();
      "latency":     test_latency();
      "random":      test_random();
      "config":      test_config();
      "returns":     test_returns();
      "reset":       test_reset();
      "tap_reset":   test_tap_reset();
      "mbist":       test_mbist();
      "mbist_fault": test_mbist_fault();
      "tap":         test_tap();
      default:       bench_fail($sformatf("unknown test %s", test_name));
    endcase
    $display("cycles %0d, packets %0d, response beats %0d, east reads %0d", cycle, model.accepted_packets,
             rsp_transfers, east_reads);
    if (!bench_failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
