// ============================================================================
// pfe_flit_model.sv      Flit layer and remote memory at the east port
// ============================================================================

`timescale 1ns/1ps

module pfe_flit_model
  import pfe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         strobe,
  input  longint       cycle,

  input  logic         e_req_valid,
  input  logic [41:0]  e_req_addr,
  input  logic [5:0]   e_req_tag,
  output logic         e_req_credit,
  output logic         e_ret_valid,
  output logic [255:0] e_ret_data,
  output logic [5:0]   e_ret_tag,
  output logic         e_ret_beat,
  input  logic         e_ret_credit,
  input  logic         e_active,
  input  logic         armed,

  input  longint       flush_cycle,
  input  longint       flush_answer,
  output int unsigned  strays_sent,
  output int unsigned  credits_held
);

  // ==========================================================================
  // Knobs
  // ==========================================================================

  // credit_budget counts the grants still allowed, -1 for no limit
  int              credit_limit    = MAX_REQ_CREDITS;
  int              credit_percent  = 100;
  int              credit_budget   = -1;
  int              trip_min        = 40;
  int              trip_max        = 40;
  int              half_gap_max    = 1;
  bit              shuffle         = 0;
  int              beat_percent    = 100;
  bit              hold_returns    = 0;
  bit              credit_in_reset = 0;
  int              ift_entries     = 0;
  int              stray_far       = 0;
  int              stray_near      = 0;
  int              repeat_half     = 0;
  int              near_tag        = 0;
  int              near_half       = 0;
  int              repeat_complete = 0;
  bit              rule_off        = 0;
  longint unsigned seed            = 1;

  // Lines whose returns wait until the test releases them
  bit              held_lines [longint unsigned];

  // Beats that a test places in chosen cycles. A stray carries poison on a
  // tag with no read in flight. An early beat is the own data of a read
  // whose e_req is expected in that same cycle on that tag.
  typedef struct {
    longint          cycle;
    int              tag;
    int              half;
    bit              early;
    longint unsigned line;
  } placed_t;

  placed_t         placed [$];

  // ==========================================================================
  // State
  // ==========================================================================

  typedef struct {
    bit              valid;
    longint unsigned line;
    int unsigned     version;
    longint          request_cycle;
    bit              sent [2];
    longint          due [2];
  } read_t;

  read_t       reads [64];
  longint      released [64];
  longint      old_due [$];
  longint      old_due_latest = 0;
  longint      deadline [$];
  longint      last_deadline  = 0;
  int          granted_unused = 0;
  int          ret_credits    = 0;
  bit          active_before  = 0;

  // Old reads whose beats still reach the flit layer with the rule off
  typedef struct {
    int              tag;
    longint unsigned line;
    int unsigned     version;
    bit              pending [2];
    longint          due [2];
  } old_read_t;

  old_read_t   old_reads [$];
  bit          rule_noted     = 0;

  longint      req_cycle [longint unsigned];
  longint      complete_cycle [longint unsigned];
  longint      beats_sent                        = 0;
  longint      reads_seen                        = 0;
  int          outstanding                       = 0;

  // Beats to drop that came in the cycle before the next read of their tag,
  // and early beats that met their read
  longint          drop_cycle [64];
  longint          early_cycle [64];
  int              early_half [64];
  longint unsigned early_line [64];
  longint unsigned completed_line [64];
  int              repeat_half_next  = 0;
  int              drops_before_read = 0;
  int              early_beats       = 0;

  logic         next_credit;
  logic         next_valid;
  logic [255:0] next_data;
  logic [5:0]   next_tag;
  logic         next_beat;

  pfe_random   random;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    rule_off       = $test$plusargs("flit_rule_off");
    random         = new(seed, 3);
    e_req_credit   = 0;
    e_ret_valid    = 0;
    e_ret_data     = '0;
    e_ret_tag      = '0;
    e_ret_beat     = 0;
    next_credit    = 0;
    next_valid     = 0;
    next_data      = '0;
    next_tag       = '0;
    next_beat      = 0;
    old_due_latest = -1;
    foreach (released[tag]) begin
      released[tag]    = -1;
      reads[tag].valid = 0;
      drop_cycle[tag]  = -1;
      early_cycle[tag] = -1;
    end
    if (rule_off)
      $display("flit: request credit rule after reset is off (+flit_rule_off)");
  end

  function automatic void fail(string text);
    bench_fail($sformatf("flit: %s", text));
  endfunction

  function automatic int tag_limit();
    return (ift_entries != 0) ? ift_entries + 2 : IFT_MAX + 2;
  endfunction

  function automatic bit idle();
    return outstanding == 0 && old_due.size() == 0;
  endfunction

  // ==========================================================================
  // Reset of the block
  // ==========================================================================

  // While e_active is low the flit layer sends nothing, keeps every read of
  // the old block for its round trip and then discards it, and clears both
  // credit pools.
  function automatic void enter_reset();
    old_read_t old_read;
    foreach (reads[tag]) begin
      if (reads[tag].valid) begin
        old_due.push_back(reads[tag].due[0] > reads[tag].due[1] ? reads[tag].due[0] : reads[tag].due[1]);
        if (old_due[$] > old_due_latest)
          old_due_latest = old_due[$];
        if (rule_off) begin
          old_read.tag     = tag;
          old_read.line    = reads[tag].line;
          old_read.version = reads[tag].version;
          for (int half = 0; half < 2; half++) begin
            old_read.pending[half] = !reads[tag].sent[half];
            old_read.due[half]     = reads[tag].due[half];
          end
          old_reads.push_back(old_read);
        end
      end
      reads[tag].valid = 0;
      released[tag]    = -1;
      drop_cycle[tag]  = -1;
      early_cycle[tag] = -1;
    end
    placed.delete();
    deadline.delete();
    granted_unused  = 0;
    ret_credits     = 0;
    outstanding     = 0;
    strays_sent     = 0;
    stray_far       = 0;
    stray_near      = 0;
    repeat_half     = 0;
    repeat_complete = 0;
    next_valid      = 0;
    next_credit     = 0;
    rule_noted      = 0;
  endfunction

  // ==========================================================================
  // Old returns with the rule off
  // ==========================================================================

  // The flit layer knows an old return only by its tag and half, and drops
  // the next beat that matches. The far side sends an old beat 1 ahead of a
  // new read's beat 1 on the same tag, but holds an old beat 0 back until the
  // new read's beat 0 has come, so the new beat 0 is the one dropped.
  function automatic int old_read_of(int tag, int half);
    foreach (old_reads[index])
      if (old_reads[index].tag == tag && old_reads[index].pending[half])
        return index;
    return -1;
  endfunction

  function automatic void drop_old_returns(longint when);
    for (int index = old_reads.size() - 1; index >= 0; index--) begin
      if (old_reads[index].pending[1] && old_reads[index].due[1] <= when)
        old_reads[index].pending[1] = 0;
      if (old_reads[index].pending[0] && old_reads[index].due[0] <= when
          && !(reads[old_reads[index].tag].valid && !reads[old_reads[index].tag].sent[0]))
        old_reads[index].pending[0] = 0;
      if (!old_reads[index].pending[0] && !old_reads[index].pending[1])
        old_reads.delete(index);
    end
  endfunction

  // ==========================================================================
  // Observed transfers
  // ==========================================================================

  function automatic void owe_credit(longint arrival);
    longint due;
    due = arrival + 2;
    if (due <= last_deadline)
      due = last_deadline + 1;
    deadline.push_back(due);
    last_deadline = due;
  endfunction

  function automatic void take_read();
    int     tag;
    longint trip;
    longint gap;
    tag = int'(e_req_tag);
    if (granted_unused < 1)
      fail($sformatf("east read of line 0x%011h without a request credit", e_req_addr));
    if (tag >= tag_limit())
      fail($sformatf("east read with tag %0d, outside 0 to %0d", tag, tag_limit() - 1));
    if (reads[tag].valid || cycle <= released[tag])
      fail($sformatf("tag %0d reused before both beats of its read landed", tag));
    // A FLUSH makes the reads in flight when it takes effect unmergeable. It
    // takes effect after it is accepted and before it is answered.
    foreach (reads[other])
      if (reads[other].valid && reads[other].line == longint'(e_req_addr)
          && !(flush_cycle < cycle && reads[other].request_cycle < flush_answer))
        fail($sformatf("second east read of line 0x%011h while tag %0d is in flight", e_req_addr, other));
    granted_unused--;
    trip = longint'(random.range(trip_min, trip_max));
    gap  = longint'(random.range(1, half_gap_max));
    reads[tag].valid         = 1;
    reads[tag].line          = longint'(e_req_addr);
    reads[tag].version       = version_of(longint'(e_req_addr));
    reads[tag].request_cycle = cycle;
    reads[tag].sent[0]       = 0;
    reads[tag].sent[1]       = 0;
    if (shuffle && random.chance(50)) begin
      reads[tag].due[1] = cycle + trip;
      reads[tag].due[0] = cycle + trip + gap;
    end else begin
      reads[tag].due[0] = cycle + trip;
      reads[tag].due[1] = cycle + trip + gap;
    end
    req_cycle[longint'(e_req_addr)] = cycle;
    reads_seen++;
    outstanding++;

    // Beats placed by a test around the cycle of this read
    if (drop_cycle[tag] == cycle - 1) begin
      drops_before_read++;
      $display("flit: dropped beat on tag %0d in cycle %0d, east read of line 0x%011h on that tag in cycle %0d",
               tag, cycle - 1, e_req_addr, cycle);
    end
    if (early_cycle[tag] == cycle) begin
      if (early_line[tag] != longint'(e_req_addr))
        fail($sformatf("early beat on tag %0d carried line 0x%011h, east read is of line 0x%011h", tag,
                       early_line[tag], e_req_addr));
      reads[tag].sent[early_half[tag]] = 1;
      early_beats++;
    end
  endfunction

  // ==========================================================================
  // Next cycle
  // ==========================================================================

  function automatic bit pick_injection(longint when);
    int tag;
    int half;
    while (placed.size() > 0 && placed[0].cycle < when)
      void'(placed.pop_front());
    if (placed.size() > 0 && placed[0].cycle == when) begin
      tag  = placed[0].tag;
      half = placed[0].half;
      if (placed[0].early) begin
        next_valid       = 1;
        next_tag         = 6'(tag);
        next_beat        = 1'(half);
        next_data        = line_beat(placed[0].line, half, version_of(placed[0].line));
        early_cycle[tag] = when;
        early_half[tag]  = half;
        early_line[tag]  = placed[0].line;
      end else begin
        schedule_poison(tag, half);
      end
      void'(placed.pop_front());
      return 1;
    end

    // A copy of a landed half right after its read completed, in the cycle
    // in which a waiting lookup may give the tag to a new read
    if (repeat_complete > 0)
      foreach (reads[index])
        if (!reads[index].valid && released[index] == when - 1) begin
          repeat_complete--;
          send_poison(index, repeat_half_next, completed_line[index]);
          repeat_half_next = 1 - repeat_half_next;
          return 1;
        end
    if (stray_far > 0 && tag_limit() < 64) begin
      tag = random.range(tag_limit(), 63);
      stray_far--;
      schedule_poison(tag, random.below(2));
      return 1;
    end
    // Free tags inside the table are walked in turn, so that a run that
    // asks for as many strays as the table has entries tries every one.
    // Each walk takes the other half, so two walks try both halves.
    if (stray_near > 0) begin
      for (int attempt = 0; attempt < tag_limit(); attempt++) begin
        tag      = near_tag;
        half     = near_half;
        near_tag = (near_tag + 1) % tag_limit();
        if (near_tag == 0)
          near_half = 1 - near_half;
        if (!reads[tag].valid && released[tag] < when - 4) begin
          stray_near--;
          schedule_poison(tag, half);
          return 1;
        end
      end
    end
    if (repeat_half > 0) begin
      foreach (reads[index])
        if (reads[index].valid && reads[index].sent[0] != reads[index].sent[1]) begin
          repeat_half--;
          schedule_poison(index, reads[index].sent[0] ? 0 : 1);
          return 1;
        end
    end
    return 0;
  endfunction

  function automatic void schedule_poison(int tag, int half);
    send_poison(tag, half, reads[tag].valid ? reads[tag].line : longint'(random.next()));
  endfunction

  function automatic void send_poison(int tag, int half, longint unsigned line);
    next_valid      = 1;
    next_tag        = 6'(tag);
    next_beat       = 1'(half);
    next_data       = poison_beat(line, half);
    drop_cycle[tag] = cycle + 1;
    strays_sent++;
  endfunction

  // The new beat is dropped for the old one, which takes its slot
  function automatic void pass_old_beat(int tag, int half);
    int index;
    index = old_read_of(tag, half);
    if (index < 0)
      return;
    old_reads[index].pending[half] = 0;
    next_data = line_beat(old_reads[index].line, half, old_reads[index].version);
    $display("flit: tag %0d beat %0d of old line 0x%011h passed on for line 0x%011h, data 0x%016h (cycle %0d)",
             tag, half, old_reads[index].line, reads[tag].line, next_data[63:0], cycle);
  endfunction

  function automatic void schedule_beat(longint when);
    int     choice;
    int     choice_half;
    int     ready_count;
    longint oldest;
    choice  = -1;
    oldest  = when + 1;
    ready_count = 0;
    foreach (reads[tag])
      for (int half = 0; half < 2; half++)
        if (reads[tag].valid && !reads[tag].sent[half] && reads[tag].due[half] <= when
            && !held_lines.exists(reads[tag].line) && !(rule_off && half == 1 && old_read_of(tag, 1) >= 0)) begin
          ready_count++;
          if (shuffle ? random.below(ready_count) == 0 : reads[tag].due[half] < oldest) begin
            choice      = tag;
            choice_half = half;
            oldest      = reads[tag].due[half];
          end
        end
    if (choice < 0)
      return;
    reads[choice].sent[choice_half] = 1;
    next_valid = 1;
    next_tag   = 6'(choice);
    next_beat  = 1'(choice_half);
    next_data  = line_beat(reads[choice].line, choice_half, reads[choice].version);
    if (rule_off)
      pass_old_beat(choice, choice_half);
    if (reads[choice].sent[0] && reads[choice].sent[1]) begin
      reads[choice].valid    = 0;
      released[choice]       = when;
      completed_line[choice] = reads[choice].line;
      complete_cycle[reads[choice].line] = when;
      outstanding--;
    end
  endfunction

  // ==========================================================================
  // Per cycle
  // ==========================================================================

  function automatic void reset_cycle();
    if (active_before)
      enter_reset();
    if (e_ret_credit)
      fail("return credit while e_active is low");
    next_credit = credit_in_reset && old_due.size() == 0 && random.chance(50);
  endfunction

  function automatic void active_cycle();
    if (!active_before) begin
      last_deadline = cycle - 1;
      for (int credit = 0; credit < RET_CREDITS; credit++)
        owe_credit(cycle - 1);
    end

    // Return credits owed to the flit layer
    if (e_ret_credit) begin
      if (deadline.size() == 0)
        fail("return credit that no beat earned");
      else
        void'(deadline.pop_front());
      ret_credits++;
    end
    if (deadline.size() > 0 && deadline[0] < cycle)
      fail($sformatf("return credit due by cycle %0d not granted", deadline[0]));
    if (e_ret_valid) begin
      beats_sent++;
      owe_credit(cycle);
    end

    // Request credits
    if (e_req_valid)
      take_read();
    if (e_req_credit)
      granted_unused++;

    // Grants and beats for the next cycle
    next_credit = (rule_off || old_due.size() == 0) && granted_unused < credit_limit && credit_budget != 0
                  && random.chance(credit_percent);
    if (next_credit && credit_budget > 0)
      credit_budget--;

    // With the rule off the check is printed once a reset and the run goes
    // on, so that the scoreboard can see what the block makes of it
    if (next_credit && cycle < old_due_latest) begin
      if (!rule_off)
        fail("flit model granted a request credit before the old reads were discarded");
      else if (!rule_noted)
        $display("flit: flit model granted a request credit before the old reads were discarded (cycle %0d, rule off)",
                 cycle);
      rule_noted = 1;
    end
    if (!hold_returns && ret_credits > 0 && random.chance(beat_percent)) begin
      if (!pick_injection(cycle + 1))
        schedule_beat(cycle + 1);
      if (next_valid)
        ret_credits--;
    end
  endfunction

  // Nothing is judged before the first reset has reached the block
  always @(posedge strobe) begin
    next_valid  = 0;
    next_credit = 0;
    for (int index = old_due.size() - 1; index >= 0; index--)
      if (old_due[index] <= cycle)
        old_due.delete(index);
    if (rule_off)
      drop_old_returns(cycle);
    if (armed && !e_active)
      reset_cycle();
    else if (armed)
      active_cycle();
    credits_held  = granted_unused;
    active_before = armed && e_active;
  end

  always @(negedge clk) begin
    e_req_credit <= next_credit;
    e_ret_valid  <= next_valid;
    e_ret_data   <= next_valid ? next_data : '0;
    e_ret_tag    <= next_valid ? next_tag : '0;
    e_ret_beat   <= next_valid ? next_beat : 1'b0;
  end

endmodule
