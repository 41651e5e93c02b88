-- ============================================================================
-- miss_fill.m : miss, fill and core reset message model
-- ============================================================================

const
  ENTRIES           : 3;
  LINES             : 3;
  WAYS              : 2;
  RESETS            : 2;
  L2_CHANNEL_RESET  : true;

type
  Entry      : 0..ENTRIES-1;
  Line       : 0..LINES-1;
  Way        : 0..WAYS-1;
  Count      : 0..ENTRIES;
  Beat       : 0..1;
  EntryState : enum { FREE, WAIT, MISS, READY };
  CoreState  : enum { RUNNING, SYNC, IN_RESET, RESET_WALK };
  WalkState  : enum { NO_WALK, PENDING, BUSY };

  EntryRec : record
    state : EntryState;
    line  : Line;
    way   : Way;
  end;

  TagRec : record
    valid : boolean;
    line  : Line;
  end;

  DataRec : record
    lo : Line;
    hi : Line;
  end;

  MissQueue : record
    count : Count;
    entry : array [Entry] of Entry;
  end;

  L2Rec : record
    in_reset : boolean;
    count    : Count;
    line     : array [Entry] of Line;
    beat     : Beat;
  end;

  FillMessage : record
    valid : boolean;
    line  : Line;
    beat  : Beat;
  end;

  FillEngine : record
    busy  : boolean;
    way   : Way;
  end;

var
  entry        : array [Entry] of EntryRec;
  tag          : array [Way] of TagRec;
  data         : array [Way] of DataRec;
  send_queue   : MissQueue;
  fill_queue   : MissQueue;
  l2           : L2Rec;
  fill_channel : FillMessage;
  engine       : FillEngine;
  core         : CoreState;
  walk         : WalkState;
  resets_left  : 0..RESETS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function needed(w : Way) : boolean;
begin
  return exists e : Entry do entry[e].state = READY & entry[e].way = w end;
end;

function way_free_for_fill() : boolean;
begin
  return exists w : Way do !needed(w) end;
end;

function fill_ready() : boolean;
begin
  if core != RUNNING | fill_queue.count = 0 then
    return false;
  end;
  if engine.busy then
    return true;
  end;
  return walk = NO_WALK & way_free_for_fill();
end;

procedure clear_queue(var q : MissQueue);
begin
  q.count := 0;
  for i : Entry do
    undefine q.entry[i];
  end;
end;

procedure push_queue(var q : MissQueue; e : Entry);
begin
  assert q.count < ENTRIES "miss queue overflow";
  q.entry[q.count] := e;
  q.count := q.count + 1;
end;

procedure pop_queue(var q : MissQueue);
begin
  for i : Entry do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    else
      undefine q.entry[i];
    end;
  end;
  q.count := q.count - 1;
end;

procedure free_entry(e : Entry);
begin
  entry[e].state := FREE;
  undefine entry[e].line;
  undefine entry[e].way;
end;

procedure reset_l2();
begin
  l2.count := 0;
  l2.beat := 0;
  for i : Entry do
    undefine l2.line[i];
  end;
  fill_channel.valid := false;
  undefine fill_channel.line;
  undefine fill_channel.beat;
end;

procedure invalidate_tags();
begin
  for w : Way do
    tag[w].valid := false;
    undefine tag[w].line;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for e : Entry do
    free_entry(e);
  end;
  invalidate_tags();
  for w : Way do
    undefine data[w];
  end;
  clear_queue(send_queue);
  clear_queue(fill_queue);
  l2.in_reset := false;
  reset_l2();
  engine.busy := false;
  undefine engine.way;
  core := RUNNING;
  walk := NO_WALK;
  resets_left := RESETS;
end;

-- ----------------------------------------------------------------------------
-- Window insert and lookup
-- ----------------------------------------------------------------------------

-- A merge into an existing entry changes no state here.
ruleset l : Line; e : Entry do
  rule "insert allocates"
    (core = RUNNING | core = SYNC)
    & entry[e].state = FREE
    & !(exists f : Entry do entry[f].state != FREE & entry[f].line = l end)
    & !(exists f : Entry do f < e & entry[f].state = FREE end)
  ==>
  begin
    entry[e].state := WAIT;
    entry[e].line := l;
  end;
end;

ruleset e : Entry do
  rule "issue and lookup"
    (core = RUNNING | core = SYNC)
    & (entry[e].state = WAIT | entry[e].state = READY)
  ==>
  var hit : boolean;
  begin
    hit := exists w : Way do tag[w].valid & tag[w].line = entry[e].line end;
    if entry[e].state = READY then
      assert hit "a ready entry misses";
    end;
    if hit then
      free_entry(e);
    else
      entry[e].state := MISS;
      undefine entry[e].way;
      push_queue(send_queue, e);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Miss port and L2 channel
-- ----------------------------------------------------------------------------

rule "L2 accepts a miss"
  core = RUNNING & !l2.in_reset & send_queue.count > 0
==>
begin
  l2.line[l2.count] := entry[send_queue.entry[0]].line;
  l2.count := l2.count + 1;
  push_queue(fill_queue, send_queue.entry[0]);
  pop_queue(send_queue);
end;

rule "L2 presents a fill beat"
  !l2.in_reset & l2.count > 0 & !fill_channel.valid
==>
begin
  fill_channel.valid := true;
  fill_channel.line := l2.line[0];
  fill_channel.beat := l2.beat;
end;

-- The L2 advances on the handshake of each beat.
procedure l2_beat_taken();
begin
  if l2.beat = 1 then
    for i : Entry do
      if i + 1 < l2.count then
        l2.line[i] := l2.line[i + 1];
      else
        undefine l2.line[i];
      end;
    end;
    l2.count := l2.count - 1;
    l2.beat := 0;
  else
    l2.beat := 1;
  end;
  fill_channel.valid := false;
  undefine fill_channel.line;
  undefine fill_channel.beat;
end;

-- ----------------------------------------------------------------------------
-- Fill engine
-- ----------------------------------------------------------------------------

ruleset w : Way do
  rule "low beat taken"
    fill_channel.valid & fill_ready() & !engine.busy & !needed(w)
  ==>
  var target : Entry;
  begin
    target := fill_queue.entry[0];
    assert fill_channel.beat = 0 "high beat where a low beat is expected";
    assert fill_channel.line = entry[target].line "fill out of request order";
    tag[w].valid := false;
    undefine tag[w].line;
    data[w].lo := fill_channel.line;
    undefine data[w].hi;
    engine.busy := true;
    engine.way := w;
    l2_beat_taken();
  end;
end;

rule "high beat taken"
  fill_channel.valid & fill_ready() & engine.busy
==>
var target : Entry;
begin
  target := fill_queue.entry[0];
  assert fill_channel.beat = 1 "low beat where a high beat is expected";
  assert fill_channel.line = entry[target].line "high beat of another line";
  data[engine.way].hi := fill_channel.line;
  tag[engine.way].valid := true;
  tag[engine.way].line := entry[target].line;
  entry[target].state := READY;
  entry[target].way := engine.way;
  pop_queue(fill_queue);
  engine.busy := false;
  undefine engine.way;
  l2_beat_taken();
end;

-- ----------------------------------------------------------------------------
-- Invalidate-all walk
-- ----------------------------------------------------------------------------

rule "invalidate requested"
  core = RUNNING & walk = NO_WALK
==>
begin
  walk := PENDING;
end;

-- The walk waits for the fill engine to finish its line, so no tag write
-- meets the walk, and ready entries lose their protection.
rule "walk starts"
  core = RUNNING & walk = PENDING & !engine.busy
==>
begin
  walk := BUSY;
  for e : Entry do
    if entry[e].state = READY then
      entry[e].state := WAIT;
      undefine entry[e].way;
    end;
  end;
end;

ruleset w : Way do
  rule "walk clears a way"
    core = RUNNING & walk = BUSY & tag[w].valid
  ==>
  begin
    tag[w].valid := false;
    undefine tag[w].line;
  end;
end;

rule "walk ends"
  core = RUNNING & walk = BUSY & !(exists w : Way do tag[w].valid end)
==>
begin
  walk := NO_WALK;
end;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

-- The raw reset reaches the L2 channel at once and the fetch unit after its
-- synchronizer, so the fetch unit may still act in state SYNC.
rule "core reset asserted"
  resets_left > 0 & (core = RUNNING | core = RESET_WALK)
==>
begin
  resets_left := resets_left - 1;
  core := SYNC;
  if L2_CHANNEL_RESET then
    l2.in_reset := true;
    reset_l2();
  end;
end;

rule "fetch unit enters reset"
  core = SYNC
==>
begin
  core := IN_RESET;
  for e : Entry do
    free_entry(e);
  end;
  clear_queue(send_queue);
  clear_queue(fill_queue);
  engine.busy := false;
  undefine engine.way;
  walk := NO_WALK;
end;

rule "core reset released"
  core = IN_RESET
==>
begin
  core := RESET_WALK;
  l2.in_reset := false;
end;

rule "reset walk ends"
  core = RESET_WALK
==>
begin
  invalidate_tags();
  core := RUNNING;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one entry per line"
  forall e : Entry do forall f : Entry do
    (e != f & entry[e].state != FREE & entry[f].state != FREE)
      -> entry[e].line != entry[f].line
  end end;

invariant "a miss entry has exactly one request queued or outstanding"
  forall e : Entry do
    (entry[e].state = MISS) =
      ((exists i : Entry do i < send_queue.count & send_queue.entry[i] = e end)
       | (exists i : Entry do i < fill_queue.count & fill_queue.entry[i] = e end))
  end;

invariant "at most one miss per entry"
  forall i : Entry do forall j : Entry do
    (i < send_queue.count & j < fill_queue.count) -> send_queue.entry[i] != fill_queue.entry[j]
  end end
  & forall i : Entry do forall j : Entry do
    (i < j & j < send_queue.count) -> send_queue.entry[i] != send_queue.entry[j]
  end end
  & forall i : Entry do forall j : Entry do
    (i < j & j < fill_queue.count) -> fill_queue.entry[i] != fill_queue.entry[j]
  end end;

invariant "no way replaced while a ready entry needs it"
  forall e : Entry do
    entry[e].state = READY
      -> (tag[entry[e].way].valid & tag[entry[e].way].line = entry[e].line
          & !(engine.busy & engine.way = entry[e].way))
  end;

invariant "a valid tag names the line held in its data"
  forall w : Way do
    tag[w].valid -> (!isundefined(data[w].lo) & !isundefined(data[w].hi)
                     & data[w].lo = tag[w].line & data[w].hi = tag[w].line)
  end;

invariant "a line is valid in at most one way"
  forall v : Way do forall w : Way do
    (v != w & tag[v].valid & tag[w].valid) -> tag[v].line != tag[w].line
  end end;

invariant "the L2 owes exactly the outstanding misses, in request order"
  !L2_CHANNEL_RESET
  | l2.in_reset
  | (l2.count = fill_queue.count
     & forall i : Entry do
         i < l2.count -> l2.line[i] = entry[fill_queue.entry[i]].line
       end);

invariant "no fill beat arrives without a miss outstanding"
  fill_channel.valid -> fill_queue.count > 0;

liveness "the window drains"
  forall e : Entry do entry[e].state = FREE end;
