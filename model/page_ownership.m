-- =============================================================================
-- page_ownership.m    Page seal, drain and segment end messages
-- =============================================================================

-- =============================================================================
-- Sizes
-- =============================================================================

-- Pages are scaled down from 512 and 256 entries. A segment of at most
-- INTERIOR_ENTRIES squared leaf pages fills the level-2 page exactly.
const
  LEAF_ENTRIES     : 2;
  INTERIOR_ENTRIES : 2;
  MAX_PAGES        : INTERIOR_ENTRIES * INTERIOR_ENTRIES;
  WINDOW           : 2;
  QUEUE            : 4;
  FLUSH_HEADS      : 2;

type
  label_t       : 0 .. 1;
  leaf_count_t  : 0 .. LEAF_ENTRIES;
  committed_t   : 0 .. 2 * LEAF_ENTRIES;
  page_count_t  : 0 .. MAX_PAGES;
  pages_m1_t    : 0 .. MAX_PAGES - 1;
  level_t       : 1 .. 2;
  level_count_t : 0 .. INTERIOR_ENTRIES;
  address_t     : 0 .. INTERIOR_ENTRIES - 1;
  entries_t     : 0 .. LEAF_ENTRIES + INTERIOR_ENTRIES;
  inflight_t    : 0 .. WINDOW;
  queue_count_t : 0 .. QUEUE;
  flush_t       : 0 .. FLUSH_HEADS;
  page_t        : 0 .. 1;

  control_state_t : enum {
    RUN, STOP, CLOSE_LEAF, FLUSH, CLOSE_EVICT, CLOSE_LEVEL1, CLOSE_LEVEL2, DRAIN
  };

  -- One-place channel. A send into a full channel is an overrun.
  seal_message_t : record
    full       : boolean;
    page       : page_t;
    entries    : entries_t;
    generation : label_t;
    label      : label_t;
  end;

  interior_page_t : record
    count      : level_count_t;
    owned      : boolean;
    promotion  : boolean;
    generation : label_t;
    version    : array [address_t] of label_t;
  end;

var
  -- Segment control
  state          : control_state_t;
  segment        : label_t;
  pages_m1       : pages_m1_t;
  seed_pending   : boolean;
  seed_change    : boolean;

  -- Bucket engine
  inflight       : inflight_t;
  leaf_due       : inflight_t;
  inflight_label : array [0 .. WINDOW - 1] of label_t;
  flush_left     : flush_t;
  flush_active   : boolean;

  -- Index builder, leaf pages
  open_page      : page_t;
  open_count     : leaf_count_t;
  committed      : committed_t;
  leaf_owned     : boolean;
  page_number    : page_count_t;
  segment_done   : boolean;

  -- Index builder, interior pages
  level          : array [level_t] of interior_page_t;

  -- Builder to packer and back
  leaf_seal      : seal_message_t;
  level_seal     : array [level_t] of seal_message_t;
  leaf_drained   : boolean;
  level_drained  : array [level_t] of boolean;

  -- Packer, leaf drain
  leaf_active    : boolean;
  leaf_page      : page_t;
  leaf_left      : leaf_count_t;
  leaf_label     : label_t;

  -- Packer, interior drain
  interior_active     : boolean;
  interior_level      : level_t;
  interior_entries    : level_count_t;
  interior_generation : label_t;
  interior_label      : label_t;
  drain_count         : level_count_t;
  first_held          : boolean;

  -- Packer, eviction queue
  stored         : queue_count_t;
  reserved       : inflight_t;
  queue_label    : array [0 .. QUEUE - 1] of label_t;

  -- Egress monitor
  had_entries    : boolean;
  had_records    : boolean;
  level2_last    : boolean;
  evict_last     : boolean;

-- =============================================================================
-- Status levels
-- =============================================================================

function engine_idle() : boolean;
begin
  return inflight = 0 & !flush_active;
end;

function last_page() : boolean;
begin
  return page_number >= pages_m1;
end;

function leaf_free() : boolean;
begin
  return !leaf_owned & !level[1].promotion;
end;

function leaf_room() : boolean;
begin
  return !segment_done & committed < 2 * LEAF_ENTRIES
         & ((leaf_free() & !last_page()) | committed < LEAF_ENTRIES);
end;

function evict_room() : boolean;
begin
  return stored + reserved < QUEUE - 1;
end;

function evict_close() : boolean;
begin
  return state = CLOSE_EVICT | state = CLOSE_LEVEL1 | state = CLOSE_LEVEL2 | state = DRAIN;
end;

function interior_free() : boolean;
begin
  return !level[1].owned & !level[2].owned;
end;

function level_closed(l : level_t) : boolean;
begin
  return level[l].count = 0 & !level[l].promotion;
end;

-- A seal still in its channel counts as work of the packer.
function egress_empty() : boolean;
begin
  return !leaf_active & !interior_active & !leaf_seal.full
         & !level_seal[1].full & !level_seal[2].full
         & stored = 0 & reserved = 0;
end;

function block_idle() : boolean;
begin
  return state = RUN & engine_idle() & egress_empty() & committed = 0
         & !leaf_owned & !leaf_drained & interior_free()
         & !level_drained[1] & !level_drained[2]
         & level_closed(1) & level_closed(2);
end;

-- =============================================================================
-- Shared steps
-- =============================================================================

procedure clear_message(var message : seal_message_t);
begin
  undefine message;
  message.full := false;
end;

procedure send_seal(var message : seal_message_t; page : page_t; entries : entries_t;
                    generation : label_t);
begin
  assert !message.full "message: seal overruns a seal not yet taken";
  message.full       := true;
  message.page       := page;
  message.entries    := entries;
  message.generation := generation;
  message.label      := segment;
end;

procedure queue_push(label : label_t);
begin
  assert stored < QUEUE "overflow: eviction queue";
  queue_label[stored] := label;
  stored := stored + 1;
  had_records := true;
end;

procedure queue_pop(count : queue_count_t);
begin
  for i : 0 .. QUEUE - 1 do
    if i + count < stored then
      queue_label[i] := queue_label[i + count];
    end;
  end;
  stored := stored - count;
  for i : 0 .. QUEUE - 1 do
    if i >= stored then
      undefine queue_label[i];
    end;
  end;
end;

procedure seal_open_page();
begin
  assert page_number < MAX_PAGES "overflow: segment longer than level 2 can hold";
  send_seal(leaf_seal, open_page, open_count, 0);
  if last_page() then
    segment_done := true;
  end;
  committed := committed - open_count;
  open_count := 0;
  open_page := 1 - open_page;
  leaf_owned := true;
  page_number := page_number + 1;
  level[1].promotion := true;
end;

-- A full page seals in the cycle that its seal becomes possible, so no
-- insert can be started for it in between.
procedure seal_full_page();
begin
  if open_count = LEAF_ENTRIES & leaf_free() then
    seal_open_page();
  end;
end;

-- Every beat must belong to the segment that is open at the egress, and
-- none may follow the level-2 TLAST of its segment.
procedure egress_beat(label : label_t);
begin
  assert label = segment "order: beat of a closed segment after the next one started";
  assert !level2_last "order: beat after the level-2 TLAST of its segment";
end;

-- =============================================================================
-- Reset state
-- =============================================================================

startstate "segment 0 running"
begin
  state        := RUN;
  segment      := 0;
  pages_m1     := MAX_PAGES - 1;
  seed_pending := false;
  seed_change  := false;

  inflight     := 0;
  leaf_due     := 0;
  undefine inflight_label;
  flush_left   := 0;
  flush_active := false;

  open_page    := 0;
  open_count   := 0;
  committed    := 0;
  leaf_owned   := false;
  page_number  := 0;
  segment_done := false;

  for l : level_t do
    level[l].count      := 0;
    level[l].owned      := false;
    level[l].promotion  := false;
    level[l].generation := 0;
    undefine level[l].version;
    clear_message(level_seal[l]);
    level_drained[l] := false;
  end;
  clear_message(leaf_seal);
  leaf_drained := false;

  leaf_active := false;
  undefine leaf_page;
  undefine leaf_left;
  undefine leaf_label;

  interior_active := false;
  undefine interior_level;
  undefine interior_entries;
  undefine interior_generation;
  undefine interior_label;
  drain_count := 0;
  first_held  := false;

  stored   := 0;
  reserved := 0;
  undefine queue_label;

  had_entries := false;
  had_records := false;
  level2_last := false;
  evict_last  := false;
end;

-- =============================================================================
-- Configuration and commands
-- =============================================================================

ruleset n : pages_m1_t do
  rule "SEGMENT_PAGES write"
    pages_m1 != n
  ==>
  begin
    pages_m1 := n;
  end;
end;

rule "SEED write"
  !seed_pending
==>
begin
  seed_pending := true;
end;

-- A roll-over during a segment end is dropped.
rule "ROLLOVER command"
  state = RUN
==>
begin
  state := STOP;
end;

-- =============================================================================
-- Bucket engine
-- =============================================================================

rule "FIFO read"
  state = RUN & inflight < WINDOW & leaf_room() & evict_room()
==>
begin
  inflight_label[inflight] := segment;
  inflight := inflight + 1;
  leaf_due := leaf_due + 1;
  committed := committed + 1;
  reserved := reserved + 1;
end;

-- Leaf entries arrive in insert order and are written into the open page.
rule "leaf entry"
  leaf_due > 0
==>
begin
  assert inflight_label[inflight - leaf_due] = segment "order: leaf entry of another segment";
  assert open_count < LEAF_ENTRIES "overflow: leaf entry past the end of the open page";
  assert !(leaf_active & leaf_page = open_page) "ownership: leaf entry written into a draining page";
  assert !(leaf_seal.full & leaf_seal.page = open_page) "ownership: leaf entry written into a sealed page";
  open_count := open_count + 1;
  leaf_due := leaf_due - 1;
  had_entries := true;
  seal_full_page();
end;

-- The eviction outcome of the oldest insert, after its leaf entry.
ruleset evicts : boolean do
  rule "eviction outcome"
    inflight > leaf_due
  ==>
  begin
    assert reserved > 0 "message: eviction outcome without a reserved slot";
    reserved := reserved - 1;
    if evicts then
      queue_push(inflight_label[0]);
    end;
    for i : 0 .. WINDOW - 2 do
      if i + 1 < inflight then
        inflight_label[i] := inflight_label[i + 1];
      end;
    end;
    inflight := inflight - 1;
    undefine inflight_label[inflight];
  end;
end;

rule "flush record"
  flush_active & flush_left > 0 & evict_room()
==>
begin
  queue_push(segment);
  flush_left := flush_left - 1;
end;

rule "flush done"
  flush_active & flush_left = 0
==>
begin
  flush_active := false;
end;

-- =============================================================================
-- Index builder
-- =============================================================================

rule "leaf seal"
  leaf_free() & (open_count = LEAF_ENTRIES | (state = CLOSE_LEAF & open_count != 0))
==>
begin
  seal_open_page();
end;

rule "leaf drained"
  leaf_drained
==>
begin
  assert leaf_owned "message: leaf drained while no leaf page is sealed";
  leaf_drained := false;
  leaf_owned := false;
  seal_full_page();
end;

-- A level-1 promotion into a page that drains waits until the drain has
-- read its address. Level 2 waits for the whole drain and has no full test,
-- since a segment never holds more level-1 pages than it has entries.
ruleset l : level_t do
  rule "promotion"
    level[l].promotion
    & (l = 1 -> (level[l].count < INTERIOR_ENTRIES & (!level[l].owned | level[l].count < drain_count)))
    & (l = 2 -> !level[l].owned)
  ==>
  begin
    assert level[l].count < INTERIOR_ENTRIES "overflow: promotion into a full interior page";
    if interior_active & interior_level = l then
      assert level[l].count < drain_count "ownership: promotion written ahead of the drain";
    end;
    level[l].version[level[l].count] := level[l].generation;
    level[l].count := level[l].count + 1;
    level[l].promotion := false;
    seal_full_page();
  end;
end;

rule "level-1 seal"
  interior_free() & !level[2].promotion
  & (level[1].count = INTERIOR_ENTRIES
     | (state = CLOSE_LEVEL1 & level[1].count != 0 & !level[1].promotion))
==>
begin
  send_seal(level_seal[1], 0, level[1].count, level[1].generation);
  level[1].count := 0;
  level[1].owned := true;
  level[1].generation := 1 - level[1].generation;
  level[2].promotion := true;
end;

-- Level 2 seals last, after every other page of the segment has left.
rule "level-2 seal"
  interior_free() & state = CLOSE_LEVEL2 & level[2].count != 0 & !level[2].promotion
  & level_closed(1) & !leaf_owned
==>
begin
  send_seal(level_seal[2], 0, level[2].count, level[2].generation);
  level[2].count := 0;
  level[2].owned := true;
  level[2].generation := 1 - level[2].generation;
end;

ruleset l : level_t do
  rule "level drained"
    level_drained[l]
  ==>
  begin
    assert level[l].owned "message: level drained while its page is not sealed";
    level_drained[l] := false;
    level[l].owned := false;
  end;
end;

-- =============================================================================
-- Egress packer
-- =============================================================================

rule "leaf seal taken"
  leaf_seal.full
==>
begin
  assert !leaf_active "message: leaf seal while a leaf page drains";
  leaf_active := true;
  leaf_page   := leaf_seal.page;
  leaf_left   := leaf_seal.entries;
  leaf_label  := leaf_seal.label;
  clear_message(leaf_seal);
end;

rule "leaf beat"
  leaf_active
==>
begin
  assert leaf_page != open_page "ownership: drain reads the open leaf page";
  egress_beat(leaf_label);
  if leaf_left <= 2 then
    assert !leaf_drained "message: leaf drained overruns the last one";
    leaf_drained := true;
    leaf_active := false;
    undefine leaf_page;
    undefine leaf_left;
    undefine leaf_label;
  else
    leaf_left := leaf_left - 2;
  end;
end;

ruleset l : level_t do
  rule "level seal taken"
    level_seal[l].full
  ==>
  begin
    assert !interior_active "message: level seal while an interior page drains";
    interior_active     := true;
    interior_level      := l;
    interior_entries    := level_seal[l].entries;
    interior_generation := level_seal[l].generation;
    interior_label      := level_seal[l].label;
    drain_count         := 0;
    first_held          := false;
    clear_message(level_seal[l]);
  end;
end;

-- The lower entry of a beat is read ahead, the upper one with the grant.
rule "interior read ahead"
  interior_active & !first_held & drain_count < interior_entries
==>
begin
  assert level[interior_level].version[drain_count] = interior_generation
         "ownership: drain reads an entry of the next page";
  drain_count := drain_count + 1;
  first_held := true;
end;

-- Interior beats take the cycles that leaf and eviction beats leave free.
rule "interior beat"
  interior_active & first_held & !leaf_active & !(stored >= 3 | (evict_close() & stored != 0))
==>
begin
  egress_beat(interior_label);
  if drain_count < interior_entries then
    assert level[interior_level].version[drain_count] = interior_generation
           "ownership: drain reads an entry of the next page";
    drain_count := drain_count + 1;
  end;
  first_held := false;
  if drain_count = interior_entries then
    if interior_level = 2 then
      level2_last := true;
    end;
    assert !level_drained[interior_level] "message: level drained overruns the last one";
    level_drained[interior_level] := true;
    interior_active := false;
    drain_count := 0;
    undefine interior_level;
    undefine interior_entries;
    undefine interior_generation;
    undefine interior_label;
  end;
end;

-- While the segment runs a pair leaves only with a third record held, so
-- the beat that closes the segment is known to carry TLAST.
rule "eviction beat"
  stored >= 3 | (evict_close() & stored != 0)
==>
begin
  egress_beat(queue_label[0]);
  if evict_close() & stored <= 2 then
    evict_last := true;
    queue_pop(stored);
  else
    queue_pop(2);
  end;
end;

-- =============================================================================
-- Segment control
-- =============================================================================

rule "segment full"
  state = RUN & segment_done
==>
begin
  state := STOP;
end;

rule "inserts landed"
  state = STOP & engine_idle() & committed = open_count & reserved = 0
==>
begin
  state := CLOSE_LEAF;
end;

ruleset heads : flush_t do
  rule "leaf closed"
    state = CLOSE_LEAF & committed = 0 & (heads = 0 | seed_pending)
  ==>
  begin
    if seed_pending then
      assert engine_idle() "message: flush start while inserts are in flight";
      seed_change  := true;
      flush_active := true;
      flush_left   := heads;
      state        := FLUSH;
    else
      state := CLOSE_EVICT;
    end;
  end;
end;

rule "flush finished"
  state = FLUSH & engine_idle()
==>
begin
  state := CLOSE_EVICT;
end;

rule "evictions closed"
  state = CLOSE_EVICT & stored = 0
==>
begin
  state := CLOSE_LEVEL1;
end;

rule "level 1 closed"
  state = CLOSE_LEVEL1 & level_closed(1)
==>
begin
  state := CLOSE_LEVEL2;
end;

rule "level 2 closed"
  state = CLOSE_LEVEL2 & level_closed(2)
==>
begin
  state := DRAIN;
end;

rule "segment applied"
  state = DRAIN & egress_empty()
==>
begin
  assert !had_entries | level2_last "order: segment with entries ended without a level-2 TLAST";
  assert !had_records | evict_last "order: segment with records ended without an eviction TLAST";
  assert committed = 0 & open_count = 0 & leaf_due = 0 "ownership: next segment starts with leaf entries left";
  assert level_closed(1) & level_closed(2) "ownership: next segment starts with interior entries left";
  assert stored = 0 "ownership: next segment starts with records queued";

  if seed_change then
    seed_pending := false;
  end;
  seed_change  := false;
  segment      := 1 - segment;
  page_number  := 0;
  segment_done := false;
  had_entries  := false;
  had_records  := false;
  level2_last  := false;
  evict_last   := false;
  state        := RUN;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "ownership: the open leaf page is never the one sealed"
  (leaf_active -> leaf_page != open_page) & (leaf_seal.full -> leaf_seal.page != open_page);

liveness "deadlock: every segment end completes"
  block_idle();
