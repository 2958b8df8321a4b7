-- ============================================================================
-- pfe_messages.m      Gauja-PFE west, east and credit messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  ID_COUNT     : 2;
  ADDR_COUNT   : 2;
  ENTRY_COUNT  : 2;
  OPEN_COUNT   : 2;
  READS_MAX    : 2;
  REQ_CREDITS  : 2;
  RET_CREDITS  : 2;
  RESET_COUNT  : 1;

  -- Fault for the negative runs of the Makefile, 0 in the checked model
  FAULT        : 0;

  STRAY_DATA   : 2 * ADDR_COUNT;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  id_t      : 0..ID_COUNT-1;
  addr_t    : 0..ADDR_COUNT-1;
  tag_t     : 0..ENTRY_COUNT-1;
  slot_t    : 0..OPEN_COUNT-1;
  count_t   : 0..OPEN_COUNT;
  read_t    : 0..READS_MAX-1;
  length_t  : 1..READS_MAX;
  half_t    : 0..1;
  remote_t  : 0..2*ENTRY_COUNT-1;
  stale_t   : 0..RESET_COUNT;

  -- Ghost data: line address times two plus half, or the stray pattern
  data_t    : 0..STRAY_DATA;
  line_t    : array [half_t] of data_t;

  phase_t   : enum { LOOKUP, WAITING, READY, SENT };

  read_r : record
    phase : phase_t;
    tag   : tag_t;
    data  : line_t;
  end;

  request_r : record
    valid  : boolean;
    id     : id_t;
    addr   : addr_t;
    length : length_t;
    read   : array [read_t] of read_r;
  end;

  entry_r : record
    valid  : boolean;
    addr   : addr_t;
    landed : array [half_t] of boolean;
    data   : line_t;
  end;

  -- A read at the far side. old marks a read issued before the last reset.
  remote_r : record
    valid   : boolean;
    old     : boolean;
    tag     : tag_t;
    addr    : addr_t;
    pending : array [half_t] of boolean;
  end;

  expect_r : record
    slot   : slot_t;
    addr   : addr_t;
    length : length_t;
    next   : read_t;
  end;

  host_r : record
    count : count_t;
    item  : array [slot_t] of expect_r;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- block
  active        : boolean;
  credits       : 0..REQ_CREDITS;
  credits_owed  : 0..RET_CREDITS;
  request       : array [slot_t] of request_r;
  order         : array [slot_t] of slot_t;
  order_count   : count_t;
  entry         : array [tag_t] of entry_r;

  -- flit layer and remote die
  remote        : array [remote_t] of remote_r;
  stale         : array [tag_t] of array [half_t] of stale_t;
  link_credits  : 0..REQ_CREDITS;
  link_ret      : 0..RET_CREDITS;

  -- host fabric
  host          : array [id_t] of host_r;
  resets_left   : 0..RESET_COUNT;

-- ----------------------------------------------------------------------------
-- Block helpers
-- ----------------------------------------------------------------------------

function data_of(a : addr_t; h : half_t) : data_t;
begin
  return a * 2 + h;
end;

function line_addr(s : slot_t; k : read_t) : addr_t;
begin
  return (request[s].addr + k) % ADDR_COUNT;
end;

procedure clear_request(s : slot_t);
begin
  undefine request[s];
  request[s].valid := false;
end;

procedure clear_entry(t : tag_t);
begin
  undefine entry[t];
  entry[t].valid := false;
end;

function entry_of(a : addr_t) : boolean;
begin
  return exists t : tag_t do entry[t].valid & entry[t].addr = a end;
end;

-- Lookup runs in acceptance order, and in line order within a request
function lookup_waits() : boolean;
begin
  for p : slot_t do
    if p < order_count then
      for k : read_t do
        if k < request[order[p]].length then
          if request[order[p]].read[k].phase = LOOKUP then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function lookup_slot() : slot_t;
begin
  for p : slot_t do
    if p < order_count then
      for k : read_t do
        if k < request[order[p]].length then
          if request[order[p]].read[k].phase = LOOKUP then
            return order[p];
          end;
        end;
      end;
    end;
  end;
  error "no read waits for lookup";
end;

function lookup_read(s : slot_t) : read_t;
begin
  for k : read_t do
    if k < request[s].length then
      if request[s].read[k].phase = LOOKUP then
        return k;
      end;
    end;
  end;
  error "no read of the request waits for lookup";
end;

-- Oldest open request of an ID, in acceptance order
function head_exists(i : id_t) : boolean;
begin
  return exists p : slot_t do p < order_count & request[order[p]].id = i end;
end;

function head_slot(i : id_t) : slot_t;
begin
  for p : slot_t do
    if p < order_count then
      if request[order[p]].id = i then
        return order[p];
      end;
    end;
  end;
  error "no open request for the ID";
end;

function next_answer(s : slot_t) : read_t;
begin
  for k : read_t do
    if k < request[s].length then
      if request[s].read[k].phase != SENT then
        return k;
      end;
    end;
  end;
  error "request has no read left to answer";
end;

function head_ready(i : id_t) : boolean;
var s : slot_t;
begin
  if !head_exists(i) then
    return false;
  end;
  s := head_slot(i);
  return request[s].read[next_answer(s)].phase = READY;
end;

-- ----------------------------------------------------------------------------
-- Flit layer receives a read
-- ----------------------------------------------------------------------------

procedure link_take_read(t : tag_t; a : addr_t);
var placed : boolean;
begin
  if link_credits = 0 then
    error "read sent without a request credit";
  end;
  link_credits := link_credits - 1;

  if exists r : remote_t do remote[r].valid & !remote[r].old & remote[r].tag = t end then
    error "tag reused while its read is in flight";
  end;

  placed := false;
  for r : remote_t do
    if !placed & !remote[r].valid then
      remote[r].valid      := true;
      remote[r].old        := false;
      remote[r].tag        := t;
      remote[r].addr       := a;
      remote[r].pending[0] := true;
      remote[r].pending[1] := true;
      placed := true;
    end;
  end;
  if !placed then
    error "far side holds more reads than the model allows";
  end;
end;

procedure send_read(t : tag_t; a : addr_t);
begin
  entry[t].valid     := true;
  entry[t].addr      := a;
  entry[t].landed[0] := false;
  entry[t].landed[1] := false;
  credits := credits - 1;
  link_take_read(t, a);
end;

-- ----------------------------------------------------------------------------
-- Block takes a return beat
-- ----------------------------------------------------------------------------

procedure complete_entry(t : tag_t);
begin
  for s : slot_t do
    if request[s].valid then
      for k : read_t do
        if k < request[s].length then
          if request[s].read[k].phase = WAITING then
            if request[s].read[k].tag = t then
              request[s].read[k].phase := READY;
              request[s].read[k].data  := entry[t].data;
              undefine request[s].read[k].tag;
            end;
          end;
        end;
      end;
    end;
  end;
  clear_entry(t);
end;

procedure block_take_beat(t : tag_t; h : half_t; d : data_t);
var taken : boolean;
begin
  if !active then
    error "return beat while e_active is low";
  end;

  taken := entry[t].valid & (FAULT = 2 | !entry[t].landed[h]);

  -- credit
  if taken | FAULT != 3 then
    if credits_owed = RET_CREDITS then
      error "more beats than return credits";
    end;
    credits_owed := credits_owed + 1;
  end;

  if taken then
    if d = STRAY_DATA then
      error "dropped beat taken as data";
    end;
    if d != data_of(entry[t].addr, h) then
      error "return beat taken as data of another address";
    end;
    entry[t].landed[h] := true;
    entry[t].data[h]   := d;
    if entry[t].landed[0] & entry[t].landed[1] then
      complete_entry(t);
    end;
  end;
end;

procedure link_free_done(r : remote_t);
begin
  if !remote[r].pending[0] & !remote[r].pending[1] then
    undefine remote[r];
    remote[r].valid := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Host receives a response
-- ----------------------------------------------------------------------------

procedure host_take_response(i : id_t; s : slot_t; k : read_t; d : line_t);
var a : addr_t;
begin
  if host[i].count = 0 then
    error "response for an ID with no open request";
  end;

  alias x : host[i].item[0] do
    if x.slot != s | x.next != k then
      error "response out of order for its ID";
    end;

    a := (x.addr + k) % ADDR_COUNT;
    for h : half_t do
      if d[h] != STRAY_DATA & d[h] / 2 != a then
        error "response carries data of another address";
      end;
      if d[h] != data_of(a, h) then
        error "response data is not its own half";
      end;
    end;

    if k + 1 < x.length then
      x.next := k + 1;
    else
      for j : slot_t do
        if j + 1 < host[i].count then
          host[i].item[j] := host[i].item[j + 1];
        end;
      end;
      undefine host[i].item[host[i].count - 1];
      host[i].count := host[i].count - 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset released"
begin
  active       := true;
  credits      := 0;
  credits_owed := RET_CREDITS;
  for s : slot_t do
    clear_request(s);
  end;
  undefine order;
  order_count := 0;
  for t : tag_t do
    clear_entry(t);
  end;

  for r : remote_t do
    undefine remote[r];
    remote[r].valid := false;
  end;
  for t : tag_t do
    for h : half_t do
      stale[t][h] := 0;
    end;
  end;
  link_credits := 0;
  link_ret     := 0;

  for i : id_t do
    undefine host[i];
    host[i].count := 0;
  end;
  resets_left := RESET_COUNT;
end;

-- ----------------------------------------------------------------------------
-- West requests and responses
-- ----------------------------------------------------------------------------

ruleset i : id_t; a : addr_t; n : length_t do
  rule "west request"
    active & order_count < OPEN_COUNT
  ==>
  var s : slot_t;
      found : boolean;
  begin
    found := false;
    for j : slot_t do
      if !found & !request[j].valid then
        s := j;
        found := true;
      end;
    end;

    request[s].valid  := true;
    request[s].id     := i;
    request[s].addr   := a;
    request[s].length := n;
    for k : read_t do
      if k < n then
        request[s].read[k].phase := LOOKUP;
      end;
    end;
    order[order_count] := s;
    order_count := order_count + 1;

    alias x : host[i].item[host[i].count] do
      x.slot   := s;
      x.addr   := a;
      x.length := n;
      x.next   := 0;
    end;
    host[i].count := host[i].count + 1;
  end;
end;

ruleset i : id_t do
  rule "west response"
    active & head_ready(i)
  ==>
  var s : slot_t;
      k : read_t;
  begin
    s := head_slot(i);
    k := next_answer(s);
    host_take_response(i, s, k, request[s].read[k].data);
    request[s].read[k].phase := SENT;
    undefine request[s].read[k].data;

    if k + 1 = request[s].length then
      for p : slot_t do
        if p < order_count then
          if order[p] = s then
            for q : slot_t do
              if q >= p & q + 1 < order_count then
                order[q] := order[q + 1];
              end;
            end;
          end;
        end;
      end;
      order_count := order_count - 1;
      undefine order[order_count];
      clear_request(s);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Lookup and east requests
-- ----------------------------------------------------------------------------

ruleset t : tag_t do
  rule "lookup merges onto an entry"
    active & lookup_waits()
    & entry[t].valid
    & entry[t].addr = line_addr(lookup_slot(), lookup_read(lookup_slot()))
  ==>
  var s : slot_t;
      k : read_t;
  begin
    s := lookup_slot();
    k := lookup_read(s);
    request[s].read[k].phase := WAITING;
    request[s].read[k].tag   := t;
  end;

  -- A read with no entry and no credit waits here, and later reads wait behind it
  rule "lookup allocates an entry"
    active & lookup_waits() & credits > 0 & !entry[t].valid
    & !entry_of(line_addr(lookup_slot(), lookup_read(lookup_slot())))
  ==>
  var s : slot_t;
      k : read_t;
  begin
    s := lookup_slot();
    k := lookup_read(s);
    send_read(t, line_addr(s, k));
    request[s].read[k].phase := WAITING;
    request[s].read[k].tag   := t;
  end;
end;

-- Demand reads go first, and a line already in flight is not prefetched again
ruleset t : tag_t; a : addr_t do
  rule "speculative read"
    active & !lookup_waits() & credits > 0 & !entry[t].valid & !entry_of(a)
  ==>
  begin
    send_read(t, a);
  end;
end;

-- ----------------------------------------------------------------------------
-- Flit layer
-- ----------------------------------------------------------------------------

-- No request credit while a return from before the reset is still due
rule "request credit"
  active & link_credits < REQ_CREDITS
  & (FAULT = 1 | forall t : tag_t do forall h : half_t do stale[t][h] = 0 end end)
==>
begin
  link_credits := link_credits + 1;
  credits := credits + 1;
end;

-- The flit layer tells an old return by its tag and half alone, which is
-- all that a beat carries
ruleset r : remote_t; h : half_t do
  rule "old return discarded"
    remote[r].valid & remote[r].pending[h] & stale[remote[r].tag][h] > 0
  ==>
  begin
    if FAULT != 5 then
      stale[remote[r].tag][h] := stale[remote[r].tag][h] - 1;
    end;
    remote[r].pending[h] := false;
    link_free_done(r);
  end;

  rule "return beat"
    active & link_ret > 0
    & remote[r].valid & remote[r].pending[h] & stale[remote[r].tag][h] = 0
  ==>
  var t : tag_t;
      a : addr_t;
  begin
    t := remote[r].tag;
    a := remote[r].addr;
    link_ret := link_ret - 1;
    remote[r].pending[h] := false;
    link_free_done(r);
    block_take_beat(t, h, data_of(a, h));
  end;
end;

-- A beat that the block must drop: a tag not in flight or a half already landed
ruleset t : tag_t; h : half_t do
  rule "stray return beat"
    active & link_ret > 0 & !(entry[t].valid & !entry[t].landed[h])
  ==>
  var entry_before   : array [tag_t] of entry_r;
      request_before : array [slot_t] of request_r;
  begin
    entry_before   := entry;
    request_before := request;
    link_ret := link_ret - 1;
    block_take_beat(t, h, STRAY_DATA);
    if entry != entry_before | request != request_before then
      error "a dropped beat changed the block's state";
    end;
  end;
end;

rule "return credit"
  active & credits_owed > 0
==>
begin
  if link_ret = RET_CREDITS then
    error "return credit beyond the flit layer's pool";
  end;
  credits_owed := credits_owed - 1;
  link_ret := link_ret + 1;
end;

-- ----------------------------------------------------------------------------
-- Reset of the clk domain alone
-- ----------------------------------------------------------------------------

-- The host's open requests are lost with the block's state
rule "clk domain reset"
  active & resets_left > 0
==>
begin
  resets_left  := resets_left - 1;
  active       := false;
  credits      := 0;
  credits_owed := 0;
  for s : slot_t do
    clear_request(s);
  end;
  undefine order;
  order_count := 0;
  for t : tag_t do
    clear_entry(t);
  end;

  for i : id_t do
    undefine host[i];
    host[i].count := 0;
  end;

  link_credits := 0;
  if FAULT != 4 then
    link_ret := 0;
  end;
  for r : remote_t do
    if remote[r].valid & !remote[r].old then
      remote[r].old := true;
      for h : half_t do
        if remote[r].pending[h] then
          stale[remote[r].tag][h] := stale[remote[r].tag][h] + 1;
        end;
      end;
    end;
  end;
end;

rule "reset release"
  !active
==>
begin
  active       := true;
  credits_owed := RET_CREDITS;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a waiting read holds an entry of its own address"
  forall s : slot_t do forall k : read_t do
    (request[s].valid & k < request[s].length) ->
    (request[s].read[k].phase = WAITING ->
       (entry[request[s].read[k].tag].valid
        & entry[request[s].read[k].tag].addr = line_addr(s, k)))
  end end;

invariant "one entry per line address"
  forall t : tag_t do forall u : tag_t do
    (t != u & entry[t].valid & entry[u].valid) -> entry[t].addr != entry[u].addr
  end end;

invariant "request credits agree across the link"
  credits = link_credits;

invariant "return credits are conserved"
  active -> credits_owed + link_ret = RET_CREDITS;

invariant "no return beat waits while e_active is low"
  !active -> link_ret = 0;

liveness "every accepted request is answered"
  forall i : id_t do host[i].count = 0 end;

-- ----------------------------------------------------------------------------
-- Cases that must be reached
-- ----------------------------------------------------------------------------

cover "e_active high while reads from before the reset are still out"
  active & exists t : tag_t do exists h : half_t do stale[t][h] > 0 end end;

cover "reads of two IDs merged onto one entry"
  exists s : slot_t do exists u : slot_t do exists k : read_t do exists j : read_t do
    request[s].valid & request[u].valid & request[s].id != request[u].id
    & k < request[s].length & j < request[u].length
    & request[s].read[k].phase = WAITING & request[u].read[j].phase = WAITING
    & request[s].read[k].tag = request[u].read[j].tag
  end end end end;

cover "second half landed before the first"
  exists t : tag_t do entry[t].valid & entry[t].landed[1] & !entry[t].landed[0] end;
