-- =============================================================================
-- insert_pipeline.m    Bucket engine insert pipeline, cycle by cycle
-- =============================================================================

-- =============================================================================
-- Sizes
-- =============================================================================

-- With three window entries a write-back waits at most two cycles for the
-- reads of its bank, which WAIT_LIMIT holds as the progress bound.
const
  BANKS          : 2;
  SETS           : 2;
  TAGS           : 3;
  OFFSETS        : 2;
  WINDOW         : 3;
  RESPONSE_LIMIT : 8;
  WAIT_LIMIT     : 2;
  TRACKED_BANK   : 0;
  TRACKED_SET    : 0;

type
  bank_t   : 0 .. BANKS - 1;
  set_t    : 0 .. SETS - 1;
  tag_t    : 0 .. TAGS - 1;
  offset_t : 1 .. OFFSETS;
  way_t    : 0 .. 1;
  entry_t  : 0 .. WINDOW - 1;
  rank_t   : 0 .. WINDOW - 1;
  cycle_t  : 1 .. RESPONSE_LIMIT;
  wait_t   : 0 .. WAIT_LIMIT;

  head_t : record
    valid  : boolean;
    recent : boolean;
    tag    : tag_t;
    offset : offset_t;
  end;

  -- Only the tracked bucket holds data. Every other bucket is one constant
  -- value with tracked clear, so a forward across buckets shows at C.
  bucket_t : record
    tracked : boolean;
    way     : array [way_t] of head_t;
  end;

  table_t : array [bank_t] of array [set_t] of bucket_t;

  result_t : record
    found       : boolean;
    predecessor : offset_t;
    evicted     : boolean;
    victim      : head_t;
  end;

  -- H, R, M and C share one layout. At M the word is the bank read data,
  -- at C the registered SRAM word, unused when the insert forwards.
  stage_t : record
    valid   : boolean;
    entry   : entry_t;
    bank    : bank_t;
    set     : set_t;
    cycle   : cycle_t;
    word    : bucket_t;
    forward : boolean;
    source  : entry_t;
  end;

  response_t : record
    valid : boolean;
    cycle : cycle_t;
  end;

  -- LANDED is the cycle after the write-back. The entry is free again in
  -- the RTL but its bucket register still holds the value that a C stage
  -- matched at M may read.
  status_t : enum { FREE, ALLOCATED, FILLED, MERGED, LANDED };

  slot_t : record
    status : status_t;
    rank   : rank_t;
    bank   : bank_t;
    set    : set_t;
    bucket : bucket_t;
    wait   : wait_t;
  end;

  pipe_t : record
    sram      : table_t;
    reference : bucket_t;
    window    : array [entry_t] of slot_t;
    h         : stage_t;
    r         : stage_t;
    m         : stage_t;
    c         : stage_t;
    w         : response_t;
  end;

var
  pipe : pipe_t;

-- =============================================================================
-- Bucket rules
-- =============================================================================

procedure clear_head(var head : head_t);
begin
  head.valid := false;
  undefine head.recent;
  undefine head.tag;
  undefine head.offset;
end;

procedure clear_stage(var stage : stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

function same_head(a : head_t; b : head_t) : boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.recent = b.recent & a.tag = b.tag & a.offset = b.offset;
end;

function same_bucket(a : bucket_t; b : bucket_t) : boolean;
begin
  if a.tracked != b.tracked then
    return false;
  end;
  if !a.tracked then
    return true;
  end;
  return same_head(a.way[0], b.way[0]) & same_head(a.way[1], b.way[1]);
end;

function tracked(bank : bank_t; set : set_t) : boolean;
begin
  return bank = TRACKED_BANK & set = TRACKED_SET;
end;

function same_result(a : result_t; b : result_t) : boolean;
begin
  if a.found != b.found | a.evicted != b.evicted then
    return false;
  end;
  if a.found & a.predecessor != b.predecessor then
    return false;
  end;
  if a.evicted & !same_head(a.victim, b.victim) then
    return false;
  end;
  return true;
end;

-- Hit on way 0 first, else fill an invalid way (way 0 first), else replace
-- the way whose recent bit is clear (way 0 when both are equal).
procedure merge(var bucket : bucket_t; tag : tag_t; offset : offset_t; var result : result_t);
var
  hit     : array [way_t] of boolean;
  replace : way_t;
  other   : way_t;
begin
  for w : way_t do
    hit[w] := bucket.way[w].valid & bucket.way[w].tag = tag;
  end;

  if hit[0] then
    replace := 0;
  elsif hit[1] then
    replace := 1;
  elsif bucket.way[0].valid & (!bucket.way[1].valid | (bucket.way[0].recent & !bucket.way[1].recent)) then
    replace := 1;
  else
    replace := 0;
  end;
  other := 1 - replace;

  undefine result;
  result.found   := hit[0] | hit[1];
  result.evicted := !result.found & bucket.way[0].valid & bucket.way[1].valid;
  if result.found then
    result.predecessor := bucket.way[replace].offset;
  end;
  if result.evicted then
    result.victim := bucket.way[replace];
  end;

  bucket.way[replace].valid  := true;
  bucket.way[replace].recent := true;
  bucket.way[replace].tag    := tag;
  bucket.way[replace].offset := offset;
  if bucket.way[other].valid then
    bucket.way[other].recent := false;
  end;
end;

-- =============================================================================
-- Window queries
-- =============================================================================

function in_window(slot : slot_t) : boolean;
begin
  return slot.status = ALLOCATED | slot.status = FILLED | slot.status = MERGED;
end;

function entry_free() : boolean;
begin
  for e : entry_t do
    if !in_window(pipe.window[e]) then
      return true;
    end;
  end;
  return false;
end;

function pipeline_idle() : boolean;
begin
  if pipe.h.valid | pipe.r.valid | pipe.m.valid | pipe.c.valid | pipe.w.valid then
    return false;
  end;
  for e : entry_t do
    if in_window(pipe.window[e]) then
      return false;
    end;
  end;
  return true;
end;

-- =============================================================================
-- One clk_core cycle
-- =============================================================================

-- Every stage reads the registers as they were at the start of the cycle
-- (now) and writes its next value into pipe, as the RTL flops do.
procedure clock(read : boolean; bank : bank_t; set : set_t; tag : tag_t; offset : offset_t);
var
  now       : pipe_t;
  bank_read : array [bank_t] of boolean;
  landed    : array [entry_t] of boolean;
  candidate : boolean;
  chosen    : entry_t;
  bucket    : bucket_t;
  expected  : result_t;
  actual    : result_t;
  older     : rank_t;
begin
  now := pipe;

  -- Bank reads at R
  for b : bank_t do
    bank_read[b] := now.r.valid & now.r.bank = b;
  end;

  -- Write-back in age order
  for e : entry_t do
    landed[e] := false;
  end;
  for e : entry_t do
    if now.window[e].status = MERGED then
      candidate := true;
      for x : entry_t do
        if now.window[x].status = MERGED & now.window[x].bank = now.window[e].bank
           & now.window[x].rank < now.window[e].rank then
          candidate := false;
        end;
      end;
      if candidate & !bank_read[now.window[e].bank] then
        for x : entry_t do
          if in_window(now.window[x]) & now.window[x].rank < now.window[e].rank then
            assert now.window[x].status != ALLOCATED "order: write-back ahead of an older insert not yet hashed";
            assert now.window[x].bank != now.window[e].bank "order: write-back ahead of an older insert of its bank";
          end;
        end;
        landed[e] := true;
        pipe.sram[now.window[e].bank][now.window[e].set] := now.window[e].bucket;
        pipe.window[e].status := LANDED;
        undefine pipe.window[e].rank;
        undefine pipe.window[e].wait;
      else
        assert now.window[e].wait < WAIT_LIMIT "deadlock: write-back waits past its limit";
        pipe.window[e].wait := now.window[e].wait + 1;
      end;
    end;
  end;

  -- Response at W
  if now.w.valid then
    assert now.w.cycle <= RESPONSE_LIMIT "latency: response later than 8 cycles after the FIFO read";
  end;
  undefine pipe.w;
  pipe.w.valid := false;

  -- Merge at C
  if now.c.valid then
    assert now.window[now.c.entry].status = FILLED "ownership: insert lost its window entry before C";
    if now.c.forward then
      assert now.window[now.c.source].status = MERGED | now.window[now.c.source].status = LANDED
             "ownership: forward source reused before C read it";
      bucket := now.window[now.c.source].bucket;
    else
      bucket := now.c.word;
    end;

    if tracked(now.c.bank, now.c.set) then
      assert same_bucket(bucket, now.reference) "data: C sees a stale or foreign bucket";
      merge(pipe.reference, tag, offset, expected);
      merge(bucket, tag, offset, actual);
      assert same_result(actual, expected) "data: response differs from the reference table";
    else
      assert !bucket.tracked "data: C of another bucket sees the tracked bucket";
    end;

    pipe.window[now.c.entry].bucket := bucket;
    pipe.window[now.c.entry].status := MERGED;
    pipe.window[now.c.entry].wait   := 0;
    pipe.w.valid := true;
    pipe.w.cycle := now.c.cycle + 1;
  end;

  -- Match vector at M
  clear_stage(pipe.c);
  if now.m.valid then
    assert now.window[now.m.entry].status = FILLED "ownership: insert lost its window entry before M";
    pipe.c := now.m;
    pipe.c.cycle := now.m.cycle + 1;
    pipe.c.forward := false;
    undefine pipe.c.source;
    for e : entry_t do
      if in_window(now.window[e]) & now.window[e].rank < now.window[now.m.entry].rank then
        assert now.window[e].status != ALLOCATED "order: older insert not yet hashed at M";
        if now.window[e].bank = now.m.bank & now.window[e].set = now.m.set then
          if !pipe.c.forward then
            pipe.c.forward := true;
            pipe.c.source  := e;
          elsif now.window[e].rank > now.window[pipe.c.source].rank then
            pipe.c.source  := e;
          end;
        end;
      end;
    end;
    if pipe.c.forward then
      undefine pipe.c.word;
    end;
  end;

  -- Bank read data at M
  clear_stage(pipe.m);
  if now.r.valid then
    pipe.m := now.r;
    pipe.m.cycle := now.r.cycle + 1;
    pipe.m.word := now.sram[now.r.bank][now.r.set];
  end;

  -- Entry fill at H
  clear_stage(pipe.r);
  if now.h.valid then
    assert now.window[now.h.entry].status = ALLOCATED "ownership: insert lost its window entry before H";
    pipe.window[now.h.entry].status := FILLED;
    pipe.window[now.h.entry].bank   := now.h.bank;
    pipe.window[now.h.entry].set    := now.h.set;
    pipe.r := now.h;
    pipe.r.cycle := now.h.cycle + 1;
  end;

  -- Retire landed entries
  for e : entry_t do
    if now.window[e].status = LANDED then
      undefine pipe.window[e];
      pipe.window[e].status := FREE;
    end;
  end;

  -- Age ranks after landing
  for e : entry_t do
    if in_window(now.window[e]) & !landed[e] then
      older := 0;
      for x : entry_t do
        if in_window(now.window[x]) & !landed[x] & now.window[x].rank < now.window[e].rank then
          older := older + 1;
        end;
      end;
      pipe.window[e].rank := older;
    end;
  end;

  -- FIFO read at F, lowest free entry
  clear_stage(pipe.h);
  if read then
    candidate := false;
    for e : entry_t do
      if !candidate & !in_window(now.window[e]) then
        candidate := true;
        chosen := e;
      end;
    end;
    assert candidate "ownership: FIFO read without a free window entry";
    assert !(pipe.c.valid & pipe.c.forward & pipe.c.source = chosen)
           "ownership: entry reallocated while an insert will still forward from it";

    older := 0;
    for e : entry_t do
      if in_window(pipe.window[e]) then
        older := older + 1;
      end;
    end;
    undefine pipe.window[chosen];
    pipe.window[chosen].status := ALLOCATED;
    pipe.window[chosen].rank   := older;

    pipe.h.valid := true;
    pipe.h.entry := chosen;
    pipe.h.bank  := bank;
    pipe.h.set   := set;
    pipe.h.cycle := 2;
    undefine pipe.h.word;
    undefine pipe.h.forward;
    undefine pipe.h.source;
  end;
end;

-- =============================================================================
-- Reset state
-- =============================================================================

-- The table clear after reset is taken as done.
startstate "table cleared"
begin
  undefine pipe;
  for b : bank_t do
    for s : set_t do
      pipe.sram[b][s].tracked := tracked(b, s);
      for w : way_t do
        if tracked(b, s) then
          clear_head(pipe.sram[b][s].way[w]);
        end;
      end;
    end;
  end;
  pipe.reference := pipe.sram[TRACKED_BANK][TRACKED_SET];
  for e : entry_t do
    pipe.window[e].status := FREE;
  end;
  clear_stage(pipe.h);
  clear_stage(pipe.r);
  clear_stage(pipe.m);
  clear_stage(pipe.c);
  pipe.w.valid := false;
end;

-- =============================================================================
-- Cycles
-- =============================================================================

function tracked_merge() : boolean;
begin
  return pipe.c.valid & tracked(pipe.c.bank, pipe.c.set);
end;

-- The tag and offset ride unchanged from F to C, so they are chosen when C
-- merges into the tracked bucket. Bank and set are chosen at the FIFO read.
ruleset b : bank_t; s : set_t do
  rule "FIFO read"
    entry_free() & !tracked_merge()
  ==>
  begin
    clock(true, b, s, 0, 1);
  end;
end;

ruleset b : bank_t; s : set_t; t : tag_t; o : offset_t do
  rule "FIFO read, merge"
    entry_free() & tracked_merge()
  ==>
  begin
    clock(true, b, s, t, o);
  end;
end;

rule "no FIFO read"
  !tracked_merge()
==>
begin
  clock(false, 0, 0, 0, 1);
end;

ruleset t : tag_t; o : offset_t do
  rule "no FIFO read, merge"
    tracked_merge()
  ==>
  begin
    clock(false, 0, 0, t, o);
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "data: SRAM equals the reference table when idle"
  pipeline_idle() ->
    forall b : bank_t do
      forall s : set_t do
        tracked(b, s) -> same_bucket(pipe.sram[b][s], pipe.reference)
      end
    end;

liveness "deadlock: the pipeline can always drain"
  pipeline_idle();
