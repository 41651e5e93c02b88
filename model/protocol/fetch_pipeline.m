-- ============================================================================
-- fetch_pipeline.m : window, lookup and fill pipeline, cycle by cycle
-- ============================================================================

const
  ENTRIES    : 3;
  RAYS       : 3;
  LINES      : 3;
  WAYS       : 2;
  FILL_WAIT  : 2;
  OVERTAKE   : 2 * (ENTRIES - 1);

type
  Entry      : 0..ENTRIES-1;
  EntryPtr   : 0..ENTRIES;
  Ray        : scalarset(RAYS);
  Line       : scalarset(LINES);
  Way        : 0..WAYS-1;
  Count      : 0..ENTRIES;
  EntryState : enum { FREE, WAIT, ISSUED, STREAM, MISS, READY };
  RayPlace   : enum { OUTSIDE, INSERTING, WINDOW, PIPELINE };
  FillState  : enum { F_IDLE, F_INVALIDATE, F_WAIT, F_DATA, F_TAG_VALID };

  RayPtr : record
    valid : boolean;
    ray   : Ray;
  end;

  EntryRec : record
    state  : EntryState;
    line   : Line;
    head   : RayPtr;
    tail   : RayPtr;
    cursor : RayPtr;
    stop   : RayPtr;
    way    : Way;
  end;

  TagRec : record
    valid : boolean;
    line  : Line;
  end;

  LineData : record
    lo : Line;
    hi : Line;
  end;

  Stage : record
    valid : boolean;
    ray   : Ray;
    entry : Entry;
    first : boolean;
  end;

  Insert : record
    valid : boolean;
    ray   : Ray;
    line  : Line;
  end;

  MissQueue : record
    count : Count;
    entry : array [Entry] of Entry;
  end;

  L2Rec : record
    count : Count;
    line  : array [Entry] of Line;
    beat  : 0..1;
  end;

  FillRec : record
    state      : FillState;
    way        : Way;
    wait       : 0..FILL_WAIT;
    lo         : Line;
    hi         : Line;
    lo_written : boolean;
    hi_written : boolean;
  end;

  Decision : record
    valid : boolean;
    line  : Line;
  end;

  Take : record
    valid     : boolean;
    entry     : Entry;
    ray       : Ray;
    committed : boolean;
  end;

  State : record
    phase      : 0..1;
    ent        : array [Entry] of EntryRec;
    older      : array [Entry] of array [Entry] of boolean;
    next       : array [Ray] of RayPtr;
    place      : array [Ray] of RayPlace;
    ray_line   : array [Ray] of Line;
    cur        : EntryPtr;
    take       : Take;
    ins        : Insert;
    c1         : Stage;
    c2         : Stage;
    c3         : Stage;
    c4         : Stage;
    c5         : Stage;
    c2_tags    : array [Way] of TagRec;
    c3_hit     : boolean;
    c3_data    : LineData;
    line_reg   : LineData;
    tag        : array [Way] of TagRec;
    data       : array [Way] of LineData;
    send       : MissQueue;
    outst      : MissQueue;
    l2         : L2Rec;
    fill       : FillRec;
    fill_ready : boolean;
    line_done  : boolean;
    last       : Decision;
    overtaken  : array [Entry] of 0..OVERTAKE;
  end;

var
  s : State;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function eligible(st : EntryState) : boolean;
begin
  return st = WAIT | st = READY;
end;

function needed(x : State; w : Way) : boolean;
begin
  return exists e : Entry do x.ent[e].state = READY & x.ent[e].way = w end;
end;

function any_way_free(x : State) : boolean;
begin
  return exists w : Way do !needed(x, w) end;
end;

function ptr(r : Ray) : RayPtr;
var p : RayPtr;
begin
  p.valid := true;
  p.ray := r;
  return p;
end;

function same(p : RayPtr; q : RayPtr) : boolean;
begin
  if p.valid != q.valid then
    return false;
  end;
  if !p.valid then
    return true;
  end;
  return p.ray = q.ray;
end;

procedure set_none(var p : RayPtr);
begin
  p.valid := false;
  undefine p.ray;
end;

procedure clear_stage(var st : Stage);
begin
  st.valid := false;
  undefine st.ray;
  undefine st.entry;
  undefine st.first;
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

procedure make_youngest(var x : State; e : Entry);
begin
  for j : Entry do
    if j != e then
      if x.ent[j].state != FREE then
        x.older[j][e] := true;
        x.older[e][j] := false;
      else
        undefine x.older[j][e];
        undefine x.older[e][j];
      end;
    end;
  end;
  x.overtaken[e] := 0;
end;

procedure free_entry(var x : State; e : Entry);
begin
  x.ent[e].state := FREE;
  undefine x.ent[e].line;
  undefine x.ent[e].head;
  undefine x.ent[e].tail;
  undefine x.ent[e].cursor;
  undefine x.ent[e].stop;
  undefine x.ent[e].way;
  for j : Entry do
    undefine x.older[j][e];
    undefine x.older[e][j];
  end;
  x.overtaken[e] := 0;
end;

-- Rays of a list from head, bounded by the ray count.
function in_list(x : State; e : Entry; r : Ray) : boolean;
var p : RayPtr;
    found : boolean;
begin
  found := false;
  if x.ent[e].state = FREE then
    return false;
  end;
  p := x.ent[e].head;
  for k : Ray do
    if p.valid then
      if p.ray = r then
        found := true;
      end;
      p := x.next[p.ray];
    end;
  end;
  return found;
end;

-- ----------------------------------------------------------------------------
-- Start state (end of the core reset walk)
-- ----------------------------------------------------------------------------

startstate
begin
  s.phase := 0;
  for e : Entry do
    free_entry(s, e);
  end;
  for r : Ray do
    undefine s.next[r];
    s.place[r] := OUTSIDE;
    undefine s.ray_line[r];
  end;
  s.cur := ENTRIES;
  s.take.valid := false;
  undefine s.take.entry;
  undefine s.take.ray;
  undefine s.take.committed;
  s.ins.valid := false;
  undefine s.ins.ray;
  undefine s.ins.line;
  clear_stage(s.c1);
  clear_stage(s.c2);
  clear_stage(s.c3);
  clear_stage(s.c4);
  clear_stage(s.c5);
  undefine s.c2_tags;
  undefine s.c3_hit;
  undefine s.c3_data;
  undefine s.line_reg;
  for w : Way do
    s.tag[w].valid := false;
    undefine s.tag[w].line;
    undefine s.data[w];
  end;
  clear_queue(s.send);
  clear_queue(s.outst);
  s.l2.count := 0;
  s.l2.beat := 0;
  undefine s.l2.line;
  s.fill.state := F_IDLE;
  undefine s.fill.way;
  undefine s.fill.wait;
  undefine s.fill.lo;
  undefine s.fill.hi;
  undefine s.fill.lo_written;
  undefine s.fill.hi_written;
  s.fill_ready := false;
  s.line_done := false;
  s.last.valid := false;
  undefine s.last.line;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Inputs: one insert (a ray outside the window with any line), a slot hold
-- (issue_hold or no credit), the L2's miss_ready and fill_valid, and the
-- victim way that the replacement pointer offers.
function inputs_ok(hold : boolean; miss_ready : boolean; fill_valid : boolean;
                   victim : Way) : boolean;
begin
  return (s.phase = 1 -> !hold)
    & (s.send.count = 0 -> !miss_ready)
    & (s.l2.count = 0 -> !fill_valid)
    & ((fill_valid & s.fill_ready & s.fill.state = F_IDLE & any_way_free(s))
         -> !needed(s, victim))
    & (!(fill_valid & s.fill_ready & s.fill.state = F_IDLE) -> victim = 0);
end;

procedure clock(ins : Insert; hold : boolean; miss_ready : boolean;
                fill_valid : boolean; victim : Way);
var o        : State;
    even     : boolean;
    take     : boolean;
    first    : boolean;
    te       : Entry;
    tr       : Ray;
    found    : boolean;
    e        : Entry;
    r        : Ray;
    p        : RayPtr;
    hit      : boolean;
    hw       : Way;
    beat     : boolean;
    beat_idx : 0..1;
    beat_ln  : Line;
    target   : Entry;
    matched  : boolean;
    me       : Entry;
    joins    : boolean;
    others   : boolean;
    killed_c1 : boolean;
begin
  o := s;
  even := o.phase = 0;

  -- Decision: next ray of the current stream, else oldest waiting or ready entry
  take := false;
  first := false;
  if even & !hold then
    if o.cur != ENTRIES then
      if (o.ent[o.cur].state = ISSUED | o.ent[o.cur].state = STREAM) then
        if o.ent[o.cur].cursor.valid
           & !same(o.ent[o.cur].cursor, o.ent[o.cur].stop) then
          take := true;
          te := o.cur;
          tr := o.ent[o.cur].cursor.ray;
        end;
      end;
    end;
    if !take then
      for i : Entry do
        if eligible(o.ent[i].state)
           & (forall j : Entry do
                (j != i & eligible(o.ent[j].state)) -> o.older[i][j]
              end) then
          assert !take "two oldest entries";
          take := true;
          first := true;
          te := i;
          tr := o.ent[i].head.ray;
        end;
      end;
    end;
  end;

  -- Order check: no entry is overtaken by more than two decisions per older entry
  if take & first then
    for i : Entry do
      if i != te & eligible(o.ent[i].state) then
        assert o.overtaken[i] < OVERTAKE "an eligible entry is overtaken too often";
        s.overtaken[i] := o.overtaken[i] + 1;
      end;
    end;
  end;

  -- Consecutive decisions
  if even then
    if take & first then
      if o.last.valid then
        assert o.last.line != o.ent[te].line "consecutive decisions name one line";
      end;
      s.last.valid := true;
      s.last.line := o.ent[te].line;
    else
      s.last.valid := false;
      undefine s.last.line;
    end;
  end;

  -- Entry change of the decision. The list pointers follow in the next
  -- cycle, which has no decision.
  if take then
    s.place[tr] := PIPELINE;
    s.take.valid := true;
    s.take.entry := te;
    s.take.ray := tr;
    s.take.committed := o.ent[te].state = STREAM;
    if first then
      s.ent[te].state := ISSUED;
      s.ent[te].cursor := ptr(tr);
      set_none(s.ent[te].stop);
      undefine s.ent[te].way;
      s.cur := te;
      s.overtaken[te] := 0;
    end;
  else
    s.take.valid := false;
    undefine s.take.entry;
    undefine s.take.ray;
    undefine s.take.committed;
  end;

  -- Pointer step of the previous cycle's take
  if o.take.valid then
    e := o.take.entry;
    r := o.take.ray;
    s.ent[e].cursor := o.next[r];
    if o.take.committed then
      s.ent[e].head := o.next[r];
      if !o.next[r].valid then
        set_none(s.ent[e].tail);
      end;
      undefine s.next[r];
    end;
  end;

  -- Pipeline cycle 1: ray enters, tags sampled at the odd edge
  if take then
    s.c1.valid := true;
    s.c1.ray := tr;
    s.c1.entry := te;
    s.c1.first := first;
  else
    clear_stage(s.c1);
  end;

  s.c2 := o.c1;
  if o.c1.valid & o.c1.first then
    s.c2_tags := o.tag;
  else
    undefine s.c2_tags;
  end;

  -- Pipeline cycle 2: tag compare, data sampled at the even edge
  s.c3 := o.c2;
  undefine s.c3_hit;
  undefine s.c3_data;
  if o.c2.valid & o.c2.first then
    hit := false;
    for w : Way do
      if o.c2_tags[w].valid then
        if o.c2_tags[w].line = o.ent[o.c2.entry].line then
          assert !hit "line valid in two ways";
          hit := true;
          hw := w;
        end;
      end;
    end;
    s.c3_hit := hit;
    if hit then
      s.c3_data := o.data[hw];
    end;
  end;

  -- Pipeline cycle 3: confirm, line register, kill on a miss
  s.c4 := o.c3;
  killed_c1 := false;
  if o.c3.valid & o.c3.first then
    e := o.c3.entry;
    if o.c3_hit then
      assert !isundefined(o.c3_data.lo) & !isundefined(o.c3_data.hi)
        "a hit reads a line under fill";
      assert o.c3_data.lo = o.ent[e].line & o.c3_data.hi = o.ent[e].line
        "a hit reads another line";
      s.line_reg := o.c3_data;
      -- rays before the cursor are now committed
      p := s.ent[e].head;
      for k : Ray do
        if p.valid then
          if !same(p, s.ent[e].cursor) then
            undefine s.next[p.ray];
            p := o.next[p.ray];
          end;
        end;
      end;
      s.ent[e].head := s.ent[e].cursor;
      if !s.ent[e].cursor.valid then
        set_none(s.ent[e].tail);
      end;
      s.ent[e].state := STREAM;
    else
      s.ent[e].state := MISS;
      undefine s.ent[e].cursor;
      undefine s.ent[e].stop;
      s.place[o.c3.ray] := WINDOW;
      clear_stage(s.c4);
      if o.c1.valid then
        if o.c1.entry = e then
          assert !o.c1.first "first ray of one entry twice in flight";
          s.place[o.c1.ray] := WINDOW;
          killed_c1 := true;
        end;
      end;
      if o.cur = e then
        s.cur := ENTRIES;
      end;
      push_queue(s.send, e);
    end;
  end;
  if killed_c1 then
    clear_stage(s.c2);
    undefine s.c2_tags;
  end;

  -- Pipeline cycles 4 and 5: the tester reads the line register
  s.c5 := o.c4;
  if o.c4.valid then
    assert !isundefined(o.line_reg.lo) & !isundefined(o.line_reg.hi)
      & o.line_reg.lo = o.ray_line[o.c4.ray] & o.line_reg.hi = o.ray_line[o.c4.ray]
      "a ray tests another line (cycle 4)";
  end;
  if o.c5.valid then
    assert o.line_reg.lo = o.ray_line[o.c5.ray] & o.line_reg.hi = o.ray_line[o.c5.ray]
      "a ray tests another line (cycle 5)";
    s.place[o.c5.ray] := OUTSIDE;
    undefine s.ray_line[o.c5.ray];
  end;

  -- Miss port
  if miss_ready then
    s.l2.line[o.l2.count] := o.ent[o.send.entry[0]].line;
    s.l2.count := o.l2.count + 1;
    push_queue(s.outst, o.send.entry[0]);
    for i : Entry do
      if i + 1 < s.send.count then
        s.send.entry[i] := s.send.entry[i + 1];
      else
        undefine s.send.entry[i];
      end;
    end;
    s.send.count := s.send.count - 1;
  end;

  -- Fill beat from the L2
  beat := fill_valid & o.fill_ready;
  if beat then
    beat_idx := o.l2.beat;
    beat_ln := o.l2.line[0];
    assert o.outst.count > 0 "fill beat with no miss outstanding";
    target := o.outst.entry[0];
    assert beat_ln = o.ent[target].line "fill out of request order";
    if o.l2.beat = 1 then
      for i : Entry do
        if i + 1 < s.l2.count then
          s.l2.line[i] := s.l2.line[i + 1];
        else
          undefine s.l2.line[i];
        end;
      end;
      s.l2.count := s.l2.count - 1;
      s.l2.beat := 0;
    else
      s.l2.beat := 1;
    end;
  end;

  -- Fill engine
  if o.fill.state = F_IDLE then
    if beat then
      assert beat_idx = 0 "high beat where a low beat is expected";
      assert any_way_free(o) "fill accepted with every way needed";
      s.fill.state := F_INVALIDATE;
      s.fill.way := victim;
      s.fill.lo := beat_ln;
      undefine s.fill.hi;
      s.fill.lo_written := false;
      s.fill.hi_written := false;
    end;
  else
    if beat then
      assert beat_idx = 1 & isundefined(o.fill.hi) "low beat where a high beat is expected";
      s.fill.hi := beat_ln;
    end;
    switch o.fill.state
    case F_INVALIDATE:
      if even then
        s.tag[o.fill.way].valid := false;
        undefine s.tag[o.fill.way].line;
        if FILL_WAIT = 0 then
          s.fill.state := F_DATA;
        else
          s.fill.state := F_WAIT;
          s.fill.wait := FILL_WAIT;
        end;
      end;
    case F_WAIT:
      if o.fill.wait = 1 then
        s.fill.state := F_DATA;
        undefine s.fill.wait;
      else
        s.fill.wait := o.fill.wait - 1;
      end;
    case F_DATA:
      if !even then
        if !o.fill.lo_written then
          s.data[o.fill.way].lo := o.fill.lo;
          s.fill.lo_written := true;
        end;
        if !isundefined(o.fill.hi) & !o.fill.hi_written then
          s.data[o.fill.way].hi := o.fill.hi;
          s.fill.hi_written := true;
        end;
        if s.fill.hi_written then
          s.fill.state := F_TAG_VALID;
        end;
      end;
    case F_TAG_VALID:
      if even then
        target := o.outst.entry[0];
        s.tag[o.fill.way].valid := true;
        s.tag[o.fill.way].line := o.ent[target].line;
        assert s.ent[target].state = MISS "fill for an entry not in miss";
        s.ent[target].state := READY;
        s.ent[target].way := o.fill.way;
        for i : Entry do
          if i + 1 < s.outst.count then
            s.outst.entry[i] := s.outst.entry[i + 1];
          else
            undefine s.outst.entry[i];
          end;
        end;
        s.outst.count := s.outst.count - 1;
        s.fill.state := F_IDLE;
        undefine s.fill.way;
        undefine s.fill.wait;
        undefine s.fill.lo;
        undefine s.fill.hi;
        undefine s.fill.lo_written;
        undefine s.fill.hi_written;
      end;
    end;
  end;

  -- fill_ready is a flop: high for the high beat of the line in progress, or
  -- for a new line when the engine has been idle for a cycle since its last
  -- line, a miss is outstanding and some way of its set is not needed by a
  -- ready entry.
  s.line_done := o.fill.state = F_TAG_VALID & even;
  if s.fill.state != F_IDLE then
    s.fill_ready := isundefined(s.fill.hi);
  else
    s.fill_ready := o.fill.state = F_IDLE & !o.line_done & s.outst.count > 0 & any_way_free(o);
  end;

  -- Insert: merge into the entry of its line, else take the lowest free entry
  if o.ins.valid then
    r := o.ins.ray;
    matched := false;
    for i : Entry do
      if o.ent[i].state != FREE then
        if o.ent[i].line = o.ins.line then
          assert !matched "insert matches two entries";
          matched := true;
          me := i;
        end;
      end;
    end;
    s.place[r] := WINDOW;
    set_none(s.next[r]);
    if matched then
      if !s.ent[me].head.valid then
        s.ent[me].head := ptr(r);
      else
        s.next[s.ent[me].tail.ray] := ptr(r);
      end;
      s.ent[me].tail := ptr(r);
      if s.ent[me].state = ISSUED | s.ent[me].state = STREAM then
        others := exists j : Entry do j != me & eligible(o.ent[j].state) end;
        joins := s.cur = me & !s.ent[me].stop.valid & !others;
        if !s.ent[me].cursor.valid then
          s.ent[me].cursor := ptr(r);
          if s.ent[me].state = STREAM then
            s.ent[me].head := ptr(r);
          end;
        end;
        if !joins & !s.ent[me].stop.valid then
          s.ent[me].stop := ptr(r);
        end;
      end;
    else
      found := false;
      for i : Entry do
        if !found & o.ent[i].state = FREE then
          found := true;
          me := i;
        end;
      end;
      assert found "insert finds no free entry";
      s.ent[me].state := WAIT;
      s.ent[me].line := o.ins.line;
      s.ent[me].head := ptr(r);
      s.ent[me].tail := ptr(r);
      make_youngest(s, me);
    end;
  end;

  -- End of a stream, decided from the registers at the start of the cycle:
  -- empty entries are freed, held rays wait as the youngest. An entry that
  -- takes a merge or a pointer step in this cycle is looked at in the next.
  for i : Entry do
    if o.ent[i].state = STREAM
       & !(o.ins.valid & matched & me = i)
       & !(o.take.valid & o.take.entry = i) then
      if !o.ent[i].head.valid then
        free_entry(s, i);
        if s.cur = i then
          s.cur := ENTRIES;
        end;
      elsif same(o.ent[i].cursor, o.ent[i].stop) | o.cur != i then
        s.ent[i].state := WAIT;
        undefine s.ent[i].cursor;
        undefine s.ent[i].stop;
        if s.cur = i then
          s.cur := ENTRIES;
        end;
        make_youngest(s, i);
        -- a new entry allocated in this cycle stays the youngest
        if o.ins.valid & !matched then
          make_youngest(s, me);
        end;
      end;
    end;
  end;

  -- Registered insert
  s.ins := ins;
  if ins.valid then
    s.place[ins.ray] := INSERTING;
    s.ray_line[ins.ray] := ins.line;
  end;

  s.phase := 1 - o.phase;
end;

ruleset ins_ray : Ray; ins_line : Line; hold : boolean; miss_ready : boolean;
        fill_valid : boolean; victim : Way do
  rule "clock with insert"
    s.place[ins_ray] = OUTSIDE & inputs_ok(hold, miss_ready, fill_valid, victim)
  ==>
  var ins : Insert;
  begin
    ins.valid := true;
    ins.ray := ins_ray;
    ins.line := ins_line;
    clock(ins, hold, miss_ready, fill_valid, victim);
  end;
end;

ruleset hold : boolean; miss_ready : boolean; fill_valid : boolean; victim : Way do
  rule "clock"
    inputs_ok(hold, miss_ready, fill_valid, victim)
  ==>
  var ins : Insert;
  begin
    ins.valid := false;
    undefine ins.ray;
    undefine ins.line;
    clock(ins, hold, miss_ready, fill_valid, victim);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one entry per line"
  forall e : Entry do forall f : Entry do
    (e != f & s.ent[e].state != FREE & s.ent[f].state != FREE)
      -> s.ent[e].line != s.ent[f].line
  end end;

invariant "a ray in the window is listed in exactly one entry of its line"
  forall r : Ray do
    s.place[r] = WINDOW ->
      (exists e : Entry do in_list(s, e, r) & s.ent[e].line = s.ray_line[r] end
       & forall e : Entry do forall f : Entry do
           (e != f & in_list(s, e, r)) -> !in_list(s, f, r)
         end end)
  end;

invariant "an allocated entry holds rays"
  forall e : Entry do
    (s.ent[e].state = WAIT | s.ent[e].state = MISS | s.ent[e].state = READY)
      -> s.ent[e].head.valid
  end;

invariant "a miss entry has exactly one miss queued or outstanding"
  forall e : Entry do
    (s.ent[e].state = MISS) =
      ((exists i : Entry do i < s.send.count & s.send.entry[i] = e end)
       | (exists i : Entry do i < s.outst.count & s.outst.entry[i] = e end))
  end;

invariant "at most one miss per entry"
  forall i : Entry do forall j : Entry do
    ((i < s.send.count & j < s.outst.count) -> s.send.entry[i] != s.outst.entry[j])
    & ((i < j & j < s.send.count) -> s.send.entry[i] != s.send.entry[j])
    & ((i < j & j < s.outst.count) -> s.outst.entry[i] != s.outst.entry[j])
  end end;

function fill_staged(x : State) : 0..1;
begin
  if x.fill.state != F_IDLE then
    if !isundefined(x.fill.hi) then
      return 1;
    end;
  end;
  return 0;
end;

invariant "the L2 owes exactly the outstanding misses, in request order"
  s.l2.count + fill_staged(s) = s.outst.count
  & forall i : Entry do
      i < s.l2.count -> s.l2.line[i] = s.ent[s.outst.entry[i + fill_staged(s)]].line
    end;

invariant "no way replaced while a ready entry needs it"
  forall e : Entry do
    s.ent[e].state = READY
      -> (s.tag[s.ent[e].way].valid & s.tag[s.ent[e].way].line = s.ent[e].line
          & !(s.fill.state != F_IDLE & s.fill.way = s.ent[e].way))
  end;

invariant "two ready entries never share a way"
  forall e : Entry do forall f : Entry do
    (e != f & s.ent[e].state = READY & s.ent[f].state = READY) -> s.ent[e].way != s.ent[f].way
  end end;

invariant "a valid tag names the line held in its data"
  forall w : Way do
    s.tag[w].valid -> (!isundefined(s.data[w].lo) & !isundefined(s.data[w].hi)
                       & s.data[w].lo = s.tag[w].line & s.data[w].hi = s.tag[w].line)
  end;

invariant "a line is valid in at most one way"
  forall v : Way do forall w : Way do
    (v != w & s.tag[v].valid & s.tag[w].valid) -> s.tag[v].line != s.tag[w].line
  end end;

function streamable(x : State; e : Entry) : boolean;
begin
  if x.ent[e].state != ISSUED & x.ent[e].state != STREAM then
    return false;
  end;
  return x.ent[e].cursor.valid & !same(x.ent[e].cursor, x.ent[e].stop);
end;

invariant "at most one entry has rays to stream, and it is the current one"
  forall e : Entry do
    streamable(s, e) -> s.cur = e
  end;

invariant "a streaming entry that is not current has been passed over"
  forall e : Entry do
    (s.ent[e].state = STREAM & s.cur != e) -> s.cur != ENTRIES | !s.ent[e].cursor.valid
      | same(s.ent[e].cursor, s.ent[e].stop)
  end;

invariant "the engine works only for an outstanding miss"
  s.fill.state != F_IDLE -> s.outst.count > 0;

liveness "every ray leaves the window"
  forall r : Ray do s.place[r] != WINDOW end;
