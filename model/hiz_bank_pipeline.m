-- Periclase-HIZ bank pipeline, cycle by cycle

const
  LINES: 3;
  WAYS: 2;
  UPDATES: 3;
  MERGE_ENTRIES: 2;
  TRACKER_ENTRIES: 2;

  -- An entry written back at edge w stays searchable for edges w+1 and w+2,
  -- because a read issued at w-1 searches at w+1 and forwards at w+2.
  WINDOW: 2;

  FILL_WAIT_LIMIT: 4;

  -- Rule switches. The checked model sets all of them to true, and model/run.sh
  -- clears one at a time to show the failure that each rule prevents.
  FILL_WAITS_FOR_UPDATES: true;
  FILL_BLOCKS_NEW_UPDATES: true;
  VICTIM_SKIPS_MERGES: true;
  VICTIM_SKIPS_FILLS: true;
  ENTRY_KEPT_FOR_WINDOW: true;
  MERGE_REARMS_WRITE: true;
  TEST_WAITS_FOR_UPDATE: true;
  STALE_TEST_MISS_DROPPED: true;

  -- A test miss for the line of a fill confirmed at this edge or the next STALE_EDGES is dropped
  STALE_EDGES: 3;

type
  line_t: scalarset(LINES);
  update_t: 0..UPDATES-1;
  way_t: 0..WAYS-1;
  entry_t: 0..MERGE_ENTRIES-1;
  data_t: array [update_t] of boolean;

  op_t: enum { OP_NONE, OP_TEST, OP_UPDATE, OP_WRITEBACK, OP_FILL_READ, OP_FILL_WRITE };

  -- issue register, edge 3
  issue_stage_t: record
    kind: op_t;
    line: line_t;
    update: update_t;
    need: data_t;
    way: way_t;
    data: data_t;
    dirty: boolean;
  end;

  -- SRAM read data, edge 4
  read_stage_t: record
    kind: op_t;
    line: line_t;
    update: update_t;
    need: data_t;
    tag: array [way_t] of line_t;
    data: array [way_t] of data_t;
    -- the valid flops, read with the SRAMs, because a fill write may land behind a test
    valid: array [way_t] of boolean;
  end;

  -- tag compare and merge search, edge 5
  compare_stage_t: record
    kind: op_t;
    line: line_t;
    update: update_t;
    need: data_t;
    hit: boolean;
    data: data_t;
    entry_hit: boolean;
    allocated: boolean;
    entry: entry_t;
  end;

  entry_state_t: enum { ENTRY_FREE, ENTRY_WAITING, ENTRY_LOADING, ENTRY_ACTIVE, ENTRY_WRITTEN };

  merge_entry_t: record
    state: entry_state_t;
    line: line_t;
    way: way_t;
    data: data_t;
    age: 0..WINDOW;
    miss_pending: boolean;
  end;

  fill_phase_t: enum { FILL_IDLE, FILL_WAIT, FILL_READING, FILL_EVICT, FILL_WRITE };

  fill_engine_t: record
    phase: fill_phase_t;
    line: line_t;
    data: data_t;
    victim: way_t;
    victim_valid: boolean;
    victim_line: line_t;
    victim_data: data_t;
    victim_dirty: boolean;
  end;

  request_t: record
    valid: boolean;
    line: line_t;
    need: data_t;
  end;

  fill_request_t: record
    valid: boolean;
    line: line_t;
    data: data_t;
  end;

  miss_register_t: record
    valid: boolean;
    line: line_t;
  end;

var
  -- bank state
  tag_sram: array [way_t] of line_t;
  data_sram: array [way_t] of data_t;
  valid: array [way_t] of boolean;
  dirty: array [way_t] of boolean;
  rotate: way_t;
  entry: array [entry_t] of merge_entry_t;
  stage3: issue_stage_t;
  stage4: read_stage_t;
  stage5: compare_stage_t;
  test_queue: request_t;
  update_queue: request_t;
  update_queue_id: update_t;
  fill_queue: fill_request_t;
  fill: fill_engine_t;
  miss: miss_register_t;
  evict_busy: boolean;

  -- environment and checks
  updates_used: 0..UPDATES;
  accepted: array [line_t] of data_t;
  outside: array [line_t] of data_t;
  outstanding: array [line_t] of boolean;
  fill_sent: array [line_t] of boolean;
  fill_wait: 0..FILL_WAIT_LIMIT+1;
  confirmed_line: line_t;
  confirmed_age: 0..STALE_EDGES+1;

-- Data helpers

function covers(newer: data_t; older: data_t): boolean;
begin
  return forall u: update_t do older[u] -> newer[u] end;
end;

function merged(a: data_t; b: data_t): data_t;
var result: data_t;
begin
  for u: update_t do
    result[u] := a[u] | b[u];
  end;
  return result;
end;

function empty_data(): data_t;
var result: data_t;
begin
  for u: update_t do
    result[u] := false;
  end;
  return result;
end;

function with_update(d: data_t; u: update_t): data_t;
var result: data_t;
begin
  result := d;
  result[u] := true;
  return result;
end;

-- State queries

function cached(l: line_t): boolean;
begin
  return exists w: way_t do valid[w] & tag_sram[w] = l end;
end;

function entry_pending_on(w: way_t): boolean;
begin
  return exists e: entry_t do
    (entry[e].state = ENTRY_LOADING | entry[e].state = ENTRY_ACTIVE) & entry[e].way = w
  end;
end;

function searchable(e: entry_t): boolean;
begin
  return entry[e].state = ENTRY_WAITING
       | entry[e].state = ENTRY_LOADING
       | entry[e].state = ENTRY_ACTIVE
       | (entry[e].state = ENTRY_WRITTEN & entry[e].age < WINDOW);
end;

function free_entries(): 0..MERGE_ENTRIES;
var count: 0..MERGE_ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if entry[e].state = ENTRY_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function updates_before_search(): 0..2;
var count: 0..2;
begin
  count := 0;
  if stage3.kind = OP_UPDATE then
    count := count + 1;
  end;
  if stage4.kind = OP_UPDATE then
    count := count + 1;
  end;
  return count;
end;

function is_lookup(kind: op_t): boolean;
begin
  return kind = OP_TEST | kind = OP_UPDATE;
end;

-- Tests change nothing, so a fill waits only for updates
function updates_in_flight(): boolean;
begin
  return stage3.kind = OP_UPDATE | stage4.kind = OP_UPDATE | stage5.kind = OP_UPDATE;
end;

function outstanding_count(): 0..LINES;
var count: 0..LINES;
begin
  count := 0;
  for l: line_t do
    if outstanding[l] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- A fill write issued at the last edge has not yet set its way's state flops
function fill_pending_on(w: way_t): boolean;
begin
  return stage3.kind = OP_FILL_WRITE & stage3.way = w;
end;

-- Victim choice: an invalid way, else the rotating way, skipping pending merges and fills
function victim_ok(w: way_t): boolean;
begin
  return (!VICTIM_SKIPS_MERGES | !entry_pending_on(w)) & (!VICTIM_SKIPS_FILLS | !fill_pending_on(w));
end;

function victim_exists(): boolean;
begin
  return exists w: way_t do victim_ok(w) end;
end;

function victim_of(): way_t;
var choice: way_t;
var found: boolean;
begin
  found := false;
  choice := rotate;
  for w: way_t do
    if !found & !valid[w] & victim_ok(w) then
      choice := w;
      found := true;
    end;
  end;
  if !found & victim_ok(rotate) then
    choice := rotate;
    found := true;
  end;
  for w: way_t do
    if !found & victim_ok(w) then
      choice := w;
      found := true;
    end;
  end;
  return choice;
end;

function fill_holds_set(): boolean;
begin
  if FILL_BLOCKS_NEW_UPDATES then
    return fill.phase != FILL_IDLE;
  else
    return fill.phase != FILL_IDLE & fill.phase != FILL_WAIT;
  end;
end;

function bank_idle(): boolean;
begin
  return stage3.kind = OP_NONE & stage4.kind = OP_NONE & stage5.kind = OP_NONE
       & !test_queue.valid & !update_queue.valid & !fill_queue.valid
       & fill.phase = FILL_IDLE & !miss.valid
       & (forall e: entry_t do entry[e].state = ENTRY_FREE end)
       & (forall l: line_t do !outstanding[l] end);
end;

function line_current(l: line_t): boolean;
begin
  for w: way_t do
    if valid[w] & tag_sram[w] = l then
      return data_sram[w] = accepted[l] & (dirty[w] | outside[l] = accepted[l]);
    end;
  end;
  return outside[l] = accepted[l];
end;

-- Register helpers

procedure clear_issue();
begin
  undefine stage3;
  stage3.kind := OP_NONE;
end;

procedure clear_read();
begin
  undefine stage4;
  stage4.kind := OP_NONE;
end;

procedure clear_compare();
begin
  undefine stage5;
  stage5.kind := OP_NONE;
end;

procedure free_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := ENTRY_FREE;
end;

procedure drop_bank_miss(l: line_t);
begin
  if miss.valid & miss.line = l then
    undefine miss;
    miss.valid := false;
  end;
end;

procedure confirm_fill(l: line_t);
begin
  drop_bank_miss(l);
  confirmed_line := l;
  confirmed_age := STALE_EDGES + 1;
  outstanding[l] := false;
  fill_sent[l] := false;
  undefine fill;
  fill.phase := FILL_IDLE;
end;

-- Initial state

startstate "reset"
begin
  undefine tag_sram;
  undefine data_sram;
  for w: way_t do
    valid[w] := false;
    dirty[w] := false;
  end;
  rotate := 0;
  for e: entry_t do
    free_entry(e);
  end;
  clear_issue();
  clear_read();
  clear_compare();
  undefine test_queue;
  test_queue.valid := false;
  undefine update_queue;
  update_queue.valid := false;
  undefine update_queue_id;
  undefine fill_queue;
  fill_queue.valid := false;
  undefine fill;
  fill.phase := FILL_IDLE;
  undefine miss;
  miss.valid := false;
  evict_busy := false;
  updates_used := 0;
  for l: line_t do
    accepted[l] := empty_data();
    outside[l] := empty_data();
    outstanding[l] := false;
    fill_sent[l] := false;
  end;
  fill_wait := 0;
  undefine confirmed_line;
  confirmed_age := 0;
end;

-- One clock edge. Every decision reads the registers as they were before the edge.
procedure clock_edge(credit: boolean);
  var s3: issue_stage_t;
  var s4: read_stage_t;
  var s5: compare_stage_t;
  var before: array [entry_t] of merge_entry_t;
  var next3: issue_stage_t;
  var next4: read_stage_t;
  var next5: compare_stage_t;
  var issued: boolean;
  var chosen: entry_t;
  var found: boolean;
  var lock: boolean;
  var test_miss: boolean;
  var test_miss_line: line_t;
  var seen: data_t;
  var was_free: array [entry_t] of boolean;
  var victim: way_t;
  var l: line_t;
  begin
    s3 := stage3;
    s4 := stage4;
    s5 := stage5;
    before := entry;
    undefine next3;
    next3.kind := OP_NONE;
    undefine next4;
    next4.kind := OP_NONE;
    undefine next5;
    next5.kind := OP_NONE;
    issued := false;
    test_miss := false;
    undefine test_miss_line;
    for e: entry_t do
      was_free[e] := entry[e].state = ENTRY_FREE;
    end;

    -- Scheduler, edge 3
    lock := fill_holds_set();

    if fill.phase = FILL_WRITE then
      -- Merge the waiting entry into the fill line
      l := fill.line;
      next3.kind := OP_FILL_WRITE;
      next3.line := l;
      next3.way := fill.victim;
      next3.data := fill.data;
      next3.dirty := false;
      for e: entry_t do
        if entry[e].state = ENTRY_WAITING & entry[e].line = l then
          next3.data := merged(fill.data, entry[e].data);
          next3.dirty := true;
          entry[e].state := ENTRY_WRITTEN;
          entry[e].way := fill.victim;
          entry[e].data := next3.data;
          entry[e].age := 0;
          undefine entry[e].miss_pending;
        end;
      end;
      rotate := (fill.victim + 1) % WAYS;
      confirm_fill(l);
      issued := true;
    elsif fill.phase = FILL_WAIT
          & (!FILL_WAITS_FOR_UPDATES | !updates_in_flight())
          & victim_exists() then
      victim := victim_of();
      next3.kind := OP_FILL_READ;
      next3.line := fill.line;
      next3.way := victim;
      fill.victim := victim;
      fill.victim_valid := valid[victim];
      fill.phase := FILL_READING;
      issued := true;
    end;

    -- Urgent write-back when the merge buffer is full
    if !issued & free_entries() = 0 then
      for e: entry_t do
        if !issued & entry[e].state = ENTRY_ACTIVE then
          next3.kind := OP_WRITEBACK;
          next3.way := entry[e].way;
          next3.line := entry[e].line;
          next3.data := entry[e].data;
          dirty[entry[e].way] := true;
          entry[e].state := ENTRY_WRITTEN;
          entry[e].age := 0;
          issued := true;
        end;
      end;
    end;

    if !issued & update_queue.valid & !lock & free_entries() > updates_before_search() then
      next3.kind := OP_UPDATE;
      next3.line := update_queue.line;
      next3.update := update_queue_id;
      undefine update_queue;
      update_queue.valid := false;
      undefine update_queue_id;
      issued := true;
    end;

    if !issued & test_queue.valid
       & (!TEST_WAITS_FOR_UPDATE | !(update_queue.valid & update_queue.line = test_queue.line)) then
      next3.kind := OP_TEST;
      next3.line := test_queue.line;
      next3.need := test_queue.need;
      undefine test_queue;
      test_queue.valid := false;
      issued := true;
    end;

    if !issued then
      for e: entry_t do
        if !issued & entry[e].state = ENTRY_ACTIVE then
          next3.kind := OP_WRITEBACK;
          next3.way := entry[e].way;
          next3.line := entry[e].line;
          next3.data := entry[e].data;
          dirty[entry[e].way] := true;
          entry[e].state := ENTRY_WRITTEN;
          entry[e].age := 0;
          issued := true;
        end;
      end;
    end;

    -- Entries past their window are freed
    for e: entry_t do
      if before[e].state = ENTRY_WRITTEN then
        if !ENTRY_KEPT_FOR_WINDOW | before[e].age >= WINDOW then
          free_entry(e);
        else
          entry[e].age := before[e].age + 1;
        end;
      end;
    end;

    -- SRAM access, edge 4
    switch s3.kind
    case OP_TEST, OP_UPDATE, OP_FILL_READ:
      next4.kind := s3.kind;
      next4.line := s3.line;
      if s3.kind = OP_UPDATE then
        next4.update := s3.update;
      end;
      next4.need := s3.need;
      next4.tag := tag_sram;
      next4.data := data_sram;
      next4.valid := valid;
    case OP_WRITEBACK:
      data_sram[s3.way] := s3.data;
      next4.kind := OP_WRITEBACK;
    case OP_FILL_WRITE:
      tag_sram[s3.way] := s3.line;
      data_sram[s3.way] := s3.data;
      valid[s3.way] := true;
      dirty[s3.way] := s3.dirty;
      next4.kind := OP_FILL_WRITE;
    else
    end;

    -- Tag compare and merge search, edge 5
    switch s4.kind
    case OP_TEST, OP_UPDATE:
      next5.kind := s4.kind;
      next5.line := s4.line;
      if s4.kind = OP_UPDATE then
        next5.update := s4.update;
      end;
      next5.need := s4.need;
      next5.hit := false;
      for w: way_t do
        if s4.valid[w] & s4.tag[w] = s4.line then
          assert !next5.hit "tag compare matches two ways";
          next5.hit := true;
          next5.data := s4.data[w];
        end;
      end;
      next5.entry_hit := false;
      next5.allocated := false;
      for e: entry_t do
        if before[e].state != ENTRY_FREE & before[e].line = s4.line then
          if before[e].state = ENTRY_WAITING | before[e].state = ENTRY_LOADING | before[e].state = ENTRY_ACTIVE
             | (before[e].state = ENTRY_WRITTEN & before[e].age < WINDOW & ENTRY_KEPT_FOR_WINDOW) then
            assert !next5.entry_hit "merge search matches two entries";
            next5.entry_hit := true;
            next5.entry := e;
          end;
        end;
      end;
      if s4.kind = OP_UPDATE & !next5.entry_hit then
        found := false;
        for e: entry_t do
          if !found & was_free[e] & entry[e].state = ENTRY_FREE then
            chosen := e;
            found := true;
          end;
        end;
        assert found "update reached the search without a free entry";
        next5.entry_hit := true;
        next5.allocated := true;
        next5.entry := chosen;
        entry[chosen].line := s4.line;
        if next5.hit then
          entry[chosen].state := ENTRY_LOADING;
          for w: way_t do
            if s4.valid[w] & s4.tag[w] = s4.line then
              entry[chosen].way := w;
            end;
          end;
        else
          entry[chosen].state := ENTRY_WAITING;
          entry[chosen].data := with_update(empty_data(), s4.update);
          entry[chosen].miss_pending := true;
        end;
      end;
      if !next5.hit then
        undefine next5.data;
      end;
      if !next5.entry_hit then
        undefine next5.entry;
      end;
    case OP_FILL_READ:
      next5.kind := OP_FILL_READ;
      next5.line := s4.line;
      next5.hit := exists w: way_t do valid[w] & s4.tag[w] = s4.line end;
      next5.data := s4.data[fill.victim];
      if fill.victim_valid then
        fill.victim_line := s4.tag[fill.victim];
      end;
    case OP_WRITEBACK, OP_FILL_WRITE:
      next5.kind := s4.kind;
    else
    end;

    -- Way select and forwarding, edge 6
    switch s5.kind
    case OP_TEST:
      if s5.entry_hit & before[s5.entry].state != ENTRY_WAITING then
        assert before[s5.entry].state = ENTRY_ACTIVE | before[s5.entry].state = ENTRY_WRITTEN
          "forwarding from an entry without data";
        assert before[s5.entry].line = s5.line "forwarding from an entry of another line";
        seen := before[s5.entry].data;
        assert covers(seen, s5.need) "test sees a copy older than an earlier update";
      elsif s5.hit then
        seen := s5.data;
        assert covers(seen, s5.need) "test sees a copy older than an earlier update";
      else
        test_miss := true;
        test_miss_line := s5.line;
      end;
    case OP_UPDATE:
      assert s5.entry_hit "update without a merge entry";
      if s5.allocated & before[s5.entry].state = ENTRY_LOADING then
        entry[s5.entry].data := with_update(s5.data, s5.update);
        entry[s5.entry].state := ENTRY_ACTIVE;
      elsif before[s5.entry].state = ENTRY_WAITING then
        entry[s5.entry].data := with_update(before[s5.entry].data, s5.update);
      else
        assert before[s5.entry].line = s5.line "update merged into an entry of another line";
        assert before[s5.entry].state = ENTRY_ACTIVE | before[s5.entry].state = ENTRY_WRITTEN
          "update merged into an entry without data";
        if entry[s5.entry].state = ENTRY_FREE then
          if MERGE_REARMS_WRITE then
            entry[s5.entry] := before[s5.entry];
            entry[s5.entry].data := with_update(before[s5.entry].data, s5.update);
            entry[s5.entry].state := ENTRY_ACTIVE;
            undefine entry[s5.entry].age;
          end;
        else
          entry[s5.entry].data := with_update(before[s5.entry].data, s5.update);
          if entry[s5.entry].state = ENTRY_WRITTEN & MERGE_REARMS_WRITE then
            entry[s5.entry].state := ENTRY_ACTIVE;
            undefine entry[s5.entry].age;
          end;
        end;
      end;
    case OP_FILL_READ:
      if s5.hit then
        confirm_fill(s5.line);
      else
        fill.victim_data := s5.data;
        fill.victim_dirty := fill.victim_valid & dirty[fill.victim];
        if fill.victim_dirty then
          fill.phase := FILL_EVICT;
        else
          fill.phase := FILL_WRITE;
        end;
      end;
    else
    end;

    stage3 := next3;
    stage4 := next4;
    stage5 := next5;

    -- Victim leaves on evict_ before the fill is written
    if fill.phase = FILL_EVICT & !evict_busy then
      assert covers(fill.victim_data, outside[fill.victim_line]) "memory overwritten by an older copy";
      outside[fill.victim_line] := fill.victim_data;
      evict_busy := true;
      fill.phase := FILL_WRITE;
    elsif credit then
      evict_busy := false;
    end;

    -- Miss register to the tracker, then new keys in
    if miss.valid then
      if outstanding[miss.line] then
        undefine miss;
        miss.valid := false;
      elsif outstanding_count() < TRACKER_ENTRIES then
        assert !cached(miss.line) "miss sent for a line that the bank holds";
        outstanding[miss.line] := true;
        undefine miss;
        miss.valid := false;
      end;
    end;
    if !miss.valid then
      found := false;
      for e: entry_t do
        if !found & entry[e].state = ENTRY_WAITING then
          if entry[e].miss_pending then
            miss.valid := true;
            miss.line := entry[e].line;
            entry[e].miss_pending := false;
            found := true;
          end;
        end;
      end;
      if !found & test_miss
         & !(STALE_TEST_MISS_DROPPED & confirmed_age > 0 & confirmed_line = test_miss_line) then
        miss.valid := true;
        miss.line := test_miss_line;
      end;
    end;

    -- Age the last confirmation
    if confirmed_age > 0 then
      confirmed_age := confirmed_age - 1;
      if confirmed_age = 0 then
        undefine confirmed_line;
      end;
    end;

    -- Fill queue into the fill engine
    if fill.phase = FILL_IDLE & fill_queue.valid then
      fill.phase := FILL_WAIT;
      fill.line := fill_queue.line;
      fill.data := fill_queue.data;
      undefine fill_queue;
      fill_queue.valid := false;
    end;

    -- Progress counters
    if fill.phase = FILL_WAIT then
      if fill_wait <= FILL_WAIT_LIMIT then
        fill_wait := fill_wait + 1;
      end;
    else
      fill_wait := 0;
    end;

  end;

-- Inputs from the top, at most one an edge
rule "edge, no input"
  true
==>
begin
  clock_edge(false);
end;

rule "edge, eviction credit returned"
  evict_busy
==>
begin
  clock_edge(true);
end;

ruleset l: line_t do
  rule "edge, test accepted"
    !test_queue.valid
  ==>
  var need: data_t;
  begin
    need := accepted[l];
    clock_edge(false);
    test_queue.valid := true;
    test_queue.line := l;
    test_queue.need := need;
  end;

  rule "edge, update accepted"
    !update_queue.valid & updates_used < UPDATES
  ==>
  begin
    clock_edge(false);
    update_queue.valid := true;
    update_queue.line := l;
    update_queue_id := updates_used;
    accepted[l][updates_used] := true;
    updates_used := updates_used + 1;
  end;

  rule "edge, fill arrives"
    !fill_queue.valid & outstanding[l] & !fill_sent[l]
  ==>
  var data: data_t;
  begin
    data := outside[l];
    clock_edge(false);
    fill_queue.valid := true;
    fill_queue.line := l;
    fill_queue.data := data;
    fill_sent[l] := true;
  end;
end;

-- Ownership

invariant "line in at most one way"
  forall a: way_t do forall b: way_t do
    (a != b & valid[a] & valid[b]) -> tag_sram[a] != tag_sram[b]
  end end;

invariant "at most one merge entry per line"
  forall a: entry_t do forall b: entry_t do
    (a != b & entry[a].state != ENTRY_FREE & entry[b].state != ENTRY_FREE) -> entry[a].line != entry[b].line
  end end;

-- A waiting entry takes its way when the fill write issues, one edge before the tag write
invariant "merge entry points at its own way"
  forall e: entry_t do
    (entry[e].state = ENTRY_LOADING | entry[e].state = ENTRY_ACTIVE | entry[e].state = ENTRY_WRITTEN)
      -> ((stage3.kind = OP_FILL_WRITE & stage3.way = entry[e].way & stage3.line = entry[e].line)
          | (valid[entry[e].way] & tag_sram[entry[e].way] = entry[e].line))
  end;

invariant "waiting entry only for a line not cached"
  forall e: entry_t do
    entry[e].state = ENTRY_WAITING -> !cached(entry[e].line)
  end;

-- Data

invariant "no update lost once the bank is idle"
  bank_idle() -> forall l: line_t do line_current(l) end;

-- Progress

invariant "fill read issues within the wait limit"
  fill_wait <= FILL_WAIT_LIMIT;

liveness "bank drains"
  bank_idle();
