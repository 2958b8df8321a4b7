-- ============================================================================
-- pfe_lookup.m        Gauja-PFE lookup pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  ID_COUNT     : 2;
  ADDR_COUNT   : 3;
  WAY_COUNT    : 2;
  LINE_COUNT   : 3;
  ENTRY_COUNT  : 2;
  COUNT_MAX    : 2;
  ID_READS     : 2;
  READS_MAX    : 2;

  -- Remote write and FLUSH in the run, and the liveness check, 1 or 0
  FLUSH_RUN    : 1;
  LIVENESS_RUN : 0;

  -- Fault for the negative runs of the Makefile, 0 in the checked model
  FAULT        : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  id_t      : scalarset(ID_COUNT);
  addr_t    : scalarset(ADDR_COUNT);
  way_t     : 0..WAY_COUNT-1;
  line_t    : 0..LINE_COUNT-1;
  tag_t     : 0..ENTRY_COUNT-1;
  half_t    : 0..1;
  count_t   : 0..COUNT_MAX;
  queue_t   : 0..ID_READS-1;
  depth_t   : 0..ID_READS;
  total_t   : 0..ID_COUNT*ID_READS;
  beat_t    : 0..2*ENTRY_COUNT;

  -- Ghost data: the address read and whether it was read after the remote write
  data_r : record
    addr  : addr_t;
    fresh : boolean;
  end;

  -- FREE is busy 0, PENDING is busy 1 and ready 0, VALID is busy 1 and ready 1
  line_r : record
    busy   : boolean;
    ready  : boolean;
    count  : count_t;
    demand : boolean;
    tagged : boolean;
    back   : way_t;
    owner  : addr_t;
    row    : array [half_t] of data_r;
  end;

  way_r : record
    valid : boolean;
    addr  : addr_t;
    line  : line_t;
  end;

  entry_r : record
    valid     : boolean;
    mergeable : boolean;
    addr      : addr_t;
    line      : line_t;
    fresh     : boolean;
    landed    : array [half_t] of boolean;
  end;

  lookup_r : record
    valid  : boolean;
    demand : boolean;
    id     : id_t;
    addr   : addr_t;
  end;

  -- Host side: what each ID expects, in request order
  expect_r : record
    addr      : addr_t;
    needs_new : boolean;
  end;

  host_r : record
    count : depth_t;
    item  : array [queue_t] of expect_r;
  end;

  -- Block side: line pointers of the reads past lookup, in order per ID
  pointer_r : record
    count : depth_t;
    line  : array [queue_t] of line_t;
  end;

  copy_r : record
    valid : boolean;
    id    : id_t;
    index : queue_t;
    line  : line_t;
  end;

  -- Last allocation, kept only for the fault that hides it from lookup
  recent_r : record
    valid : boolean;
    tag   : tag_t;
    way   : way_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  line         : array [line_t] of line_r;
  way          : array [way_t] of way_r;
  replace_way  : way_t;
  entry        : array [tag_t] of entry_r;
  lookup       : lookup_r;
  pointer      : array [id_t] of pointer_r;
  copy         : copy_r;
  host         : array [id_t] of host_r;
  recent       : recent_r;
  flush_due    : boolean;
  flushed      : boolean;

  -- Functions of the state above, kept to make the clock guard cheap
  hold         : boolean;
  hold_ending  : boolean;
  selectable   : array [id_t] of boolean;
  room         : array [id_t] of boolean;

-- ----------------------------------------------------------------------------
-- Lookup signals, from the registered state
-- ----------------------------------------------------------------------------

function entry_visible(t : tag_t) : boolean;
begin
  return entry[t].valid & entry[t].mergeable
         & !(FAULT = 6 & recent.valid & recent.tag = t);
end;

function way_visible(w : way_t) : boolean;
begin
  return way[w].valid & !(FAULT = 6 & recent.valid & recent.way = w);
end;

function inflight_match() : boolean;
begin
  return exists t : tag_t do entry_visible(t) & entry[t].addr = lookup.addr end;
end;

function tag_hit() : boolean;
begin
  return exists w : way_t do way_visible(w) & way[w].addr = lookup.addr end;
end;

function found() : boolean;
begin
  return lookup.valid & (inflight_match() | tag_hit());
end;

function found_line() : line_t;
begin
  for t : tag_t do
    if entry_visible(t) & entry[t].addr = lookup.addr then
      return entry[t].line;
    end;
  end;
  for w : way_t do
    if way_visible(w) & way[w].addr = lookup.addr then
      return way[w].line;
    end;
  end;
  error "lookup found no line";
end;

function line_free(l : line_t) : boolean;
begin
  return !line[l].busy;
end;

-- An unused speculative line, the only kind of VALID line that may be reused
function line_spare(l : line_t) : boolean;
begin
  if FAULT = 1 then
    return line[l].busy & line[l].ready;
  end;
  return line[l].busy & line[l].ready & line[l].count = 0 & !line[l].demand;
end;

-- An entry whose second beat is written in this cycle may be given out again
function can_allocate(entry_ends : boolean) : boolean;
begin
  return (exists l : line_t do line_free(l) | line_spare(l) end)
         & (entry_ends | exists t : tag_t do !entry[t].valid end);
end;

-- A hit or merge waits while any line holds the most pending copies
function stalls(entry_ends : boolean) : boolean;
begin
  if !lookup.valid | !lookup.demand then
    return false;
  end;
  if found() then
    return exists l : line_t do line[l].count = COUNT_MAX end;
  end;
  return !can_allocate(entry_ends);
end;

-- ----------------------------------------------------------------------------
-- Copy selection
-- ----------------------------------------------------------------------------

-- The scheduler takes the oldest read of an ID once its line is VALID. The
-- ID whose copy ends in this cycle is not chosen again until the next.
function head_index(i : id_t) : queue_t;
begin
  if FAULT = 4 then
    for k : queue_t do
      if k < pointer[i].count then
        if line[pointer[i].line[k]].ready then
          return k;
        end;
      end;
    end;
  end;
  return 0;
end;

function can_select(i : id_t) : boolean;
begin
  if copy.valid & copy.id = i then
    return false;
  end;
  if FAULT = 4 then
    return exists k : queue_t do k < pointer[i].count & line[pointer[i].line[k]].ready end;
  end;
  return pointer[i].count > 0 & line[pointer[i].line[0]].ready;
end;

procedure update_derived();
var total : total_t;
begin
  hold        := stalls(false);
  hold_ending := stalls(true);
  total := 0;
  for i : id_t do
    total := total + host[i].count;
  end;
  for i : id_t do
    selectable[i] := can_select(i);
    room[i]       := host[i].count < ID_READS & total < READS_MAX;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure cycle(beat : beat_t; pick : id_t);
var
  flush        : boolean;
  land_accept  : boolean;
  land_tag     : tag_t;
  land_half    : half_t;
  write_line   : line_t;
  complete     : boolean;
  release      : boolean;
  copy_line    : line_t;
  expected     : expect_r;
  select       : boolean;
  pick_index   : queue_t;
  pick_line    : line_t;

  stall        : boolean;
  found_now    : boolean;
  tag_hit_now  : boolean;
  send         : boolean;
  demand_hit   : boolean;
  hit_line     : line_t;
  hit_way      : way_t;
  chosen       : line_t;
  reuse_spare  : boolean;
  victim       : way_t;
  free_tag     : tag_t;
  picked       : boolean;
  tag_replaced : boolean;
  spare_untag  : boolean;
  spare_way    : way_t;
  release_way  : way_t;
  release_ends : boolean;

  add_here     : boolean;
  release_here : boolean;
  untag_here   : boolean;
  old_count    : count_t;
  old_tagged   : boolean;
  old_ready    : boolean;
  next_count   : 0..COUNT_MAX+1;
begin
  flush := flush_due;

  -- Return beat into a data row
  land_accept := false;
  complete    := false;
  if beat != 0 then
    land_tag  := (beat - 1) / 2;
    land_half := (beat - 1) % 2;
    land_accept := true;
    write_line  := entry[land_tag].line;
    complete    := entry[land_tag].landed[1 - land_half];
  end;

  -- Copy into staging: both rows are read and the line released
  release := copy.valid;
  if release then
    copy_line := copy.line;
    if !line[copy_line].busy | !line[copy_line].ready then
      error "copy reads a line that is not VALID";
    end;
    if land_accept & write_line = copy_line then
      error "a data row is read and written in one cycle";
    end;
    if copy.index != 0 then
      error "copy out of order for its ID";
    end;
    expected := host[copy.id].item[copy.index];
    for h : half_t do
      if line[copy_line].row[h].addr != expected.addr then
        error "copy reads data of another address";
      end;
      if expected.needs_new & !line[copy_line].row[h].fresh then
        error "copy reads data from before the flush";
      end;
    end;
  end;

  -- Copy selection
  select := exists i : id_t do selectable[i] end;
  if select then
    pick_index := head_index(pick);
    pick_line  := pointer[pick].line[pick_index];
  end;

  -- Lookup
  stall       := stalls(complete);
  send        := false;
  demand_hit  := false;
  found_now   := found();
  tag_hit_now := lookup.valid & tag_hit();
  if found_now then
    hit_line   := found_line();
    demand_hit := lookup.demand & !stall;
    for w : way_t do
      if way_visible(w) & way[w].addr = lookup.addr then
        hit_way := w;
        if way[w].line != hit_line then
          error "in-flight table and tag name different lines";
        end;
      end;
    end;
  elsif lookup.valid then
    send := can_allocate(complete);
  end;

  -- Lowest free line, else lowest spare line, first invalid way, else the
  -- way not used last, lowest free entry, else the entry that completes now
  reuse_spare  := false;
  tag_replaced := false;
  spare_untag  := false;
  if send then
    picked := false;
    for l : line_t do
      if !picked & line_free(l) then
        chosen := l;
        picked := true;
      end;
    end;
    reuse_spare := !picked;
    for l : line_t do
      if !picked & line_spare(l) then
        chosen := l;
        picked := true;
      end;
    end;

    picked := false;
    for w : way_t do
      if !picked & !way[w].valid then
        victim := w;
        picked := true;
      end;
    end;
    if !picked then
      victim := replace_way;
    end;
    tag_replaced := way[victim].valid;

    picked := false;
    for t : tag_t do
      if !picked & !entry[t].valid then
        free_tag := t;
        picked := true;
      end;
    end;
    if !picked then
      free_tag := land_tag;
    end;

    spare_untag := reuse_spare & line[chosen].tagged;
    if spare_untag then
      spare_way := line[chosen].back;
    end;
  end;

  release_ends := false;
  if release then
    if line[copy_line].tagged then
      release_way := line[copy_line].back;
    end;
  end;

  -- Data write
  if land_accept then
    line[write_line].row[land_half].addr  := entry[land_tag].addr;
    line[write_line].row[land_half].fresh := entry[land_tag].fresh;
    entry[land_tag].landed[land_half] := true;
  end;

  -- Line state
  for l : line_t do
    add_here     := demand_hit & hit_line = l;
    release_here := release & copy_line = l;
    untag_here   := tag_replaced & line[l].tagged & line[l].back = victim;
    old_count    := line[l].count;
    old_tagged   := line[l].tagged;
    old_ready    := line[l].ready;

    if send & chosen = l then
      undefine line[l];
      line[l].busy   := true;
      line[l].ready  := false;
      line[l].count  := lookup.demand ? 1 : 0;
      line[l].demand := lookup.demand;
      line[l].tagged := true;
      line[l].back   := victim;
      line[l].owner  := lookup.addr;
    else
      next_count := old_count;
      if add_here & !release_here then
        next_count := next_count + 1;
      elsif release_here & !add_here then
        next_count := next_count - 1;
      end;
      line[l].count := next_count;
      if add_here then
        line[l].demand := true;
      end;
      if complete & write_line = l then
        line[l].ready := true;
      end;

      -- Consume once: the last demand copy frees the line
      if release_here & (!add_here | FAULT = 2) & old_count = 1 & FAULT != 5 then
        release_ends := old_tagged;
        undefine line[l];
        line[l].busy   := false;
        line[l].ready  := false;
        line[l].count  := 0;
        line[l].tagged := false;
      elsif (flush | untag_here) & old_ready & next_count = 0 then
        undefine line[l];
        line[l].busy   := false;
        line[l].ready  := false;
        line[l].count  := 0;
        line[l].tagged := false;
      elsif flush | untag_here then
        line[l].tagged := false;
        undefine line[l].back;
      end;
    end;
  end;

  -- Tag valid bits: the new tag wins over every clear in the same cycle
  for w : way_t do
    if send & victim = w then
      way[w].valid := true;
      way[w].addr  := lookup.addr;
      way[w].line  := chosen;
    elsif flush | (spare_untag & spare_way = w) | (release_ends & release_way = w) then
      undefine way[w];
      way[w].valid := false;
    end;
  end;

  if send then
    replace_way := (victim = 0) ? 1 : 0;
  elsif demand_hit & tag_hit_now then
    replace_way := (hit_way = 0) ? 1 : 0;
  end;

  -- In-flight entries
  for t : tag_t do
    if send & free_tag = t then
      entry[t].valid     := true;
      entry[t].mergeable := true;
      entry[t].addr      := lookup.addr;
      entry[t].line      := chosen;
      entry[t].fresh     := flush_due | flushed;
      entry[t].landed[0] := false;
      entry[t].landed[1] := false;
    elsif complete & land_tag = t then
      undefine entry[t];
      entry[t].valid := false;
    elsif flush & entry[t].valid & FAULT != 3 then
      entry[t].mergeable := false;
    end;
  end;

  if FAULT = 6 & send then
    recent.valid := true;
    recent.tag   := free_tag;
    recent.way   := victim;
  elsif FAULT = 6 then
    undefine recent;
    recent.valid := false;
  end;

  -- Lookup done: demand reads join their ID's pointer queue
  if lookup.valid & lookup.demand & !stall & (found_now | send) then
    alias p : pointer[lookup.id] do
      p.line[p.count] := found_now ? hit_line : chosen;
      p.count := p.count + 1;
    end;
  end;

  -- Copy end
  if release then
    alias h : host[copy.id] do
      for k : queue_t do
        if k >= copy.index & k + 1 < h.count then
          h.item[k] := h.item[k + 1];
        end;
      end;
      undefine h.item[h.count - 1];
      h.count := h.count - 1;
    end;
    alias p : pointer[copy.id] do
      for k : queue_t do
        if k >= copy.index & k + 1 < p.count then
          p.line[k] := p.line[k + 1];
        end;
      end;
      undefine p.line[p.count - 1];
      p.count := p.count - 1;
    end;
  end;

  -- Copy start
  if select then
    copy.valid := true;
    copy.id    := pick;
    copy.index := pick_index;
    copy.line  := pick_line;
  else
    undefine copy;
    copy.valid := false;
  end;

  if flush then
    flush_due := false;
    flushed   := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Next read into lookup
-- ----------------------------------------------------------------------------

procedure arrive_demand(i : id_t; a : addr_t);
begin
  lookup.valid  := true;
  lookup.demand := true;
  lookup.id     := i;
  lookup.addr   := a;
  alias h : host[i] do
    h.item[h.count].addr      := a;
    h.item[h.count].needs_new := flushed;
    h.count := h.count + 1;
  end;
end;

procedure arrive_speculative(a : addr_t);
begin
  undefine lookup;
  lookup.valid  := true;
  lookup.demand := false;
  lookup.addr   := a;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for l : line_t do
    undefine line[l];
    line[l].busy   := false;
    line[l].ready  := false;
    line[l].count  := 0;
    line[l].tagged := false;
  end;
  for w : way_t do
    undefine way[w];
    way[w].valid := false;
  end;
  replace_way := 0;
  for t : tag_t do
    undefine entry[t];
    entry[t].valid := false;
  end;
  undefine lookup;
  lookup.valid := false;
  for i : id_t do
    undefine pointer[i];
    pointer[i].count := 0;
    undefine host[i];
    host[i].count := 0;
  end;
  undefine copy;
  copy.valid := false;
  undefine recent;
  recent.valid := false;
  flush_due := false;
  flushed   := false;
  update_derived();
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

-- Beat 0 is none, then tag and half of a beat written in this cycle. pick
-- names the ID whose copy starts, and either value fires when none can.
function inputs_legal(beat : beat_t; pick : id_t) : boolean;
begin
  return (beat != 0 -> (entry[(beat - 1) / 2].valid & !entry[(beat - 1) / 2].landed[(beat - 1) % 2]))
         & (selectable[pick] | !exists i : id_t do selectable[i] end);
end;

function waits(beat : beat_t) : boolean;
begin
  if beat != 0 then
    if entry[(beat - 1) / 2].landed[1 - (beat - 1) % 2] then
      return hold_ending;
    end;
  end;
  return hold;
end;

-- Data at the remote die changes and software writes FLUSH, which takes
-- effect in the next cycle. A read sent from then on returns the new data.
rule "remote write and flush"
  FLUSH_RUN = 1 & !flush_due & !flushed
==>
begin
  flush_due := true;
end;

ruleset beat : beat_t; pick : id_t do
  rule "clock, no new read"
    inputs_legal(beat, pick)
  ==>
  var stall : boolean;
  begin
    stall := waits(beat);
    cycle(beat, pick);
    if !stall then
      undefine lookup;
      lookup.valid := false;
    end;
    update_derived();
  end;

  ruleset i : id_t; a : addr_t do
    rule "clock, demand read"
      room[i] & inputs_legal(beat, pick) & !waits(beat)
    ==>
    begin
      cycle(beat, pick);
      arrive_demand(i, a);
      update_derived();
    end;
  end;

  ruleset a : addr_t do
    rule "clock, speculative read"
      inputs_legal(beat, pick) & !waits(beat)
    ==>
    begin
      cycle(beat, pick);
      arrive_speculative(a);
      update_derived();
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

function copies_of(l : line_t) : total_t;
var total : total_t;
begin
  total := 0;
  for i : id_t do
    for k : queue_t do
      if k < pointer[i].count then
        if pointer[i].line[k] = l then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

invariant "a read in flight holds a PENDING line of its own address"
  forall t : tag_t do
    entry[t].valid ->
      (line[entry[t].line].busy & !line[entry[t].line].ready
       & line[entry[t].line].owner = entry[t].addr)
  end;

invariant "a PENDING line has its read in flight"
  forall l : line_t do
    (line[l].busy & !line[l].ready) ->
      exists t : tag_t do entry[t].valid & entry[t].line = l end
  end;

invariant "a read waiting for its copy holds a line of its own address"
  forall i : id_t do forall k : queue_t do
    k < pointer[i].count ->
      (line[pointer[i].line[k]].busy
       & line[pointer[i].line[k]].owner = host[i].item[k].addr)
  end end;

invariant "a line's count equals the copies that depend on it"
  forall l : line_t do line[l].count = copies_of(l) end;

invariant "a valid tag names a busy line of its own address"
  forall w : way_t do
    way[w].valid ->
      (line[way[w].line].busy & line[way[w].line].tagged
       & line[way[w].line].back = w & line[way[w].line].owner = way[w].addr)
  end;

invariant "one valid tag per address"
  forall v : way_t do forall w : way_t do
    (v != w & way[v].valid & way[w].valid) -> way[v].addr != way[w].addr
  end end;

invariant "one mergeable entry per address"
  forall t : tag_t do forall u : tag_t do
    (t != u & entry[t].valid & entry[u].valid & entry[t].mergeable & entry[u].mergeable)
      -> entry[t].addr != entry[u].addr
  end end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

-- A demand read that waits for a line waits on something that drains
invariant "a stalled demand read waits on a read in flight or a pending copy"
  (lookup.valid & lookup.demand & !found() & !can_allocate(false)) ->
    ((exists t : tag_t do entry[t].valid end)
     | (exists l : line_t do line[l].count > 0 end));

-- Off in the run with FLUSH, because the check is single-threaded and too
-- slow at that size
liveness "every demand read is copied"
  LIVENESS_RUN = 0 | forall i : id_t do host[i].count = 0 end;

-- ----------------------------------------------------------------------------
-- Cases that must be reached
-- ----------------------------------------------------------------------------

-- P of one ID in flight, Q of the same ID held on a VALID tagged line behind
-- it, and S missing on the set
cover "P in flight, Q held on a VALID line, S misses"
  lookup.valid & !found()
  & exists i : id_t do
      pointer[i].count = 2
      & !line[pointer[i].line[0]].ready
      & line[pointer[i].line[1]].ready & line[pointer[i].line[1]].tagged
    end;
