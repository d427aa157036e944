-- Ersekujvar-L3 slice tag pipeline, one set, cycle by cycle

-- Every rule but two runs one clk_core cycle, so the states between rules
-- are cycle boundaries. The ingress registers hold cycle 0, T1 the end of
-- cycle 1 and T2 the end of cycle 2. Cycle 3 answers from T2 and allocates
-- the tracker entry.

const
  WAYS: 1;
  LINES: 2;
  ENTRIES: 3;
  WRITE_QUEUE: 3;
  SWEEP_CYCLES: 2;

  -- A peer's castout of a line that no other request of the model uses
  NEW_LINE: LINES;

  -- Snoop and accept entries may hold this many, as TRACKER_ENTRIES minus 2
  -- does in the slice
  SNOOP_SHARE: ENTRIES - 2;

  -- At most two snoop lookups in the pipe at once outside a retry storm
  SNOOP_LIMIT: true;

  -- CTRL.accept
  ACCEPT: true;

  -- The environment may start a retry storm while an L2 request waits
  RETRY_STORMS: true;

  -- Design rules under test. Setting one false replays its counterexample,
  -- except that R24's lock-up needs both DECLINE_WHILE_CASTOUT_WAITS and
  -- CLEAR_WAY false, because in one slice either rule lets the castout in.
  COMPARE_T1_T2: true;
  SKIP_RESERVED_WAYS: true;
  SWEEP_AFTER_RESET: true;
  L2_WINS_AFTER_LOSS: true;
  GUARD_VICTIM_LINE: true;
  DECLINE_WHILE_CASTOUT_WAITS: true;
  CLEAR_WAY: true;
  CASTOUT_SNOOP_PASSES: true;

type
  Way: 0..WAYS-1;
  Line: 0..LINES-1;
  LineId: 0..LINES;
  EntryIndex: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  WayMask: array [Way] of boolean;
  EntryMask: array [0..ENTRIES-1] of boolean;

  State: enum {I, S, O};

  Tag: record
    line: Line;
    state: State;
  end;
  TagSet: array [Way] of Tag;

  PendingWrite: record
    way: Way;
    tag: Tag;
  end;
  WriteQueue: record
    slot: array [0..WRITE_QUEUE-1] of PendingWrite;
    count: 0..WRITE_QUEUE;
  end;

  SnoopKind: enum {READ_OWN, CASTOUT_FOREIGN, CASTOUT_OWN};
  L2Kind: enum {L2_READ, L2_CASTOUT};

  Lookup: record
    valid: boolean;
    from_l2: boolean;
    snoop: SnoopKind;
    l2: L2Kind;
    line: LineId;
    holds: boolean;
    tracker_hit: boolean;
    entry_hit: boolean;
    castout_in_set: boolean;
    crowded: boolean;
    guard_hit: boolean;
    line_entries: EntryMask;
    castout_entries: EntryMask;
    way_entries: EntryMask;
    released: EntryMask;
    freed: boolean;
    own_freed: boolean;
    written: boolean;
    own_entry: EntryIndex;
    entry_ways: WayMask;
    ahead_ways: WayMask;
    view: TagSet;
    hit: boolean;
    hit_way: Way;
    hit_state: State;
    victim_ok: boolean;
    victim_way: Way;
    victim_valid: boolean;
    victim_line: Line;
    victim_dirty: boolean;
    ahead_free: WayMask;
  end;

  EntryKind: enum {FREE, SNOOP_HIT, TRANSFER, OWN_CASTOUT, ACCEPT_ENTRY, VICTIM};
  Phase: enum {WAIT_SNOOP, WAIT_CRESP, WAIT_DATA, READ_OUT, WAIT_WRITEBACK};

  Entry: record
    kind: EntryKind;
    phase: Phase;
    line: LineId;
    way: Way;
    state: State;
    order: 0..ENTRIES-1;
    own: boolean;
    guard_valid: boolean;
    guard_line: Line;
  end;
  Tracker: array [EntryIndex] of Entry;

  -- The skid buffer holds the oldest request and a younger READ
  Cause: enum {ENTRY_FREED, TAG_WRITTEN};
  Request: record
    valid: boolean;
    kind: L2Kind;
    line: Line;
    in_flight: boolean;
    waiting: boolean;
    cause: Cause;
    wait_entries: EntryMask;
    wait_any: boolean;
    wait_own: boolean;
    yielding: boolean;
    lost: 0..3;
    step: 0..2;
  end;

  CrespClass: enum {RETRY, DONE, PLACE_HERE, PLACE_ELSEWHERE};
  CastoutPhase: enum {NO_CASTOUT, CASTOUT_SENT};

var
  true_set: TagSet;
  sram: TagSet;
  writes: WriteQueue;
  sweep: 0..SWEEP_CYCLES;

  snoop_pin: Lookup;
  request: Request;
  younger: Request;
  l2_lost: boolean;

  t1: Lookup;
  t2: Lookup;

  entry: Tracker;
  waiting: EntryCount;

  cresp_valid: boolean;
  cresp_class: CrespClass;

  castout: CastoutPhase;
  castout_line: Line;

  storm: boolean;
  storm_kind: SnoopKind;
  storm_line: LineId;

  -- release events of the cycle
  freed: boolean;
  own_freed: boolean;
  released: EntryMask;
  written: boolean;


-- Tags

function Valid(tag: Tag): boolean;
begin
  return tag.state != I;
end;

function Dirty(state: State): boolean;
begin
  return state = O;
end;

function Merge(set: TagSet; bypass: WriteQueue): TagSet;
var merged: TagSet;
begin
  merged := set;
  for i := 0 to WRITE_QUEUE - 1 do
    if i < bypass.count then
      merged[bypass.slot[i].way] := bypass.slot[i].tag;
    end;
  end;
  return merged;
end;

-- Tag rewrite: the abstract set changes now, the SRAM through the queue
procedure Rewrite(way: Way; line: Line; state: State);
begin
  undefine true_set[way];
  true_set[way].state := state;
  if state != I then
    true_set[way].line := line;
  end;
  assert writes.count < WRITE_QUEUE "tag write queue overflow";
  writes.slot[writes.count].way := way;
  writes.slot[writes.count].tag := true_set[way];
  writes.count := writes.count + 1;
end;


-- Tracker

function SameLine(a: LineId; b: LineId): boolean;
begin
  return a = b & a != NEW_LINE;
end;

function Live(e: EntryIndex): boolean;
begin
  return entry[e].kind != FREE;
end;

function CastoutType(kind: EntryKind): boolean;
begin
  return kind = OWN_CASTOUT | kind = ACCEPT_ENTRY;
end;

-- A castout or accept entry whose way holds a dirty line keeps a dormant
-- entry until its combined response
function Dormant(e: EntryIndex): boolean;
begin
  return CastoutType(entry[e].kind) & (entry[e].phase = WAIT_SNOOP | entry[e].phase = WAIT_CRESP)
         & Valid(true_set[entry[e].way]) & Dirty(true_set[entry[e].way].state)
         & true_set[entry[e].way].line != entry[e].line;
end;

function Available(): EntryCount;
var count: EntryCount;
begin
  count := 0;
  for e: EntryIndex do
    if !Live(e) then
      count := count + 1;
    end;
  end;
  for e: EntryIndex do
    if Dormant(e) then
      count := count - 1;
    end;
  end;
  return count;
end;

-- Room for a snoop or accept entry that needs this many
function SnoopRoom(need: EntryCount): boolean;
var share: EntryCount;
begin
  if Available() < need then
    return false;
  end;
  share := 0;
  for e: EntryIndex do
    if entry[e].kind = SNOOP_HIT | entry[e].kind = ACCEPT_ENTRY then
      share := share + 1;
      if Dormant(e) then
        share := share + 1;
      end;
    end;
  end;
  return share + need <= SNOOP_SHARE;
end;

function FirstFree(): EntryIndex;
begin
  for e: EntryIndex do
    if !Live(e) then
      return e;
    end;
  end;
  error "no free tracker entry";
end;

-- Ways that live entries hold (a victim entry holds none)
function EntryWays(tracker: Tracker): WayMask;
var mask: WayMask;
begin
  for w: Way do
    mask[w] := false;
  end;
  for e: EntryIndex do
    if tracker[e].kind != FREE & tracker[e].kind != VICTIM then
      mask[tracker[e].way] := true;
    end;
  end;
  return mask;
end;

-- Ways that a lookup in T2 holds: its hit way and its victim way
function LookupWays(lookup: Lookup): WayMask;
var mask: WayMask;
begin
  for w: Way do
    mask[w] := false;
  end;
  if lookup.valid then
    if lookup.hit then
      mask[lookup.hit_way] := true;
    end;
    if lookup.holds & lookup.victim_ok then
      mask[lookup.victim_way] := true;
    end;
  end;
  return mask;
end;

procedure Wait(e: EntryIndex);
begin
  entry[e].phase := WAIT_CRESP;
  entry[e].order := waiting;
  waiting := waiting + 1;
end;

-- Leaving WAIT_CRESP: only the oldest entry does, on its combined response
procedure Unwait(e: EntryIndex);
begin
  assert entry[e].order = 0 "combined response out of snoop order";
  for f: EntryIndex do
    if Live(f) & entry[f].phase = WAIT_CRESP & f != e then
      entry[f].order := entry[f].order - 1;
    end;
  end;
  waiting := waiting - 1;
  undefine entry[e].order;
end;

procedure Release(e: EntryIndex);
begin
  if entry[e].kind = TRANSFER | entry[e].kind = OWN_CASTOUT then
    own_freed := true;
  elsif entry[e].kind = VICTIM then
    if entry[e].own then
      own_freed := true;
    end;
  end;
  undefine entry[e];
  entry[e].kind := FREE;
  freed := true;
  released[e] := true;
end;

function Oldest(): EntryIndex;
begin
  for e: EntryIndex do
    if Live(e) & entry[e].phase = WAIT_CRESP & entry[e].order = 0 then
      return e;
    end;
  end;
  error "no entry waits for a combined response";
end;


-- Combined response for the oldest waiting entry

procedure Keep(e: EntryIndex);
var
  way: Way;
  victim: EntryIndex;
begin
  way := entry[e].way;
  if Valid(true_set[way]) & Dirty(true_set[way].state) & true_set[way].line != entry[e].line then
    victim := FirstFree();
    entry[victim].kind := VICTIM;
    entry[victim].own := entry[e].kind = OWN_CASTOUT;
    entry[victim].phase := READ_OUT;
    entry[victim].line := true_set[way].line;
    entry[victim].way := way;
  end;
  Rewrite(way, entry[e].line, entry[e].state);
  entry[e].phase := WAIT_DATA;
  entry[e].guard_valid := false;
  undefine entry[e].guard_line;
  if entry[e].kind = OWN_CASTOUT then
    castout := NO_CASTOUT;
    undefine castout_line;
  end;
end;

procedure CombinedResponse();
var
  e: EntryIndex;
begin
  e := Oldest();
  Unwait(e);
  switch entry[e].kind
  case SNOOP_HIT:
    if cresp_class = DONE then
      Rewrite(entry[e].way, entry[e].line, I);
    end;
    Release(e);
  case OWN_CASTOUT:
    switch cresp_class
    case RETRY:
      entry[e].phase := WAIT_SNOOP;
    case PLACE_HERE:
      Keep(e);
    else
      Release(e);
      castout := NO_CASTOUT;
      undefine castout_line;
    end;
  case ACCEPT_ENTRY:
    if cresp_class = PLACE_HERE then
      Keep(e);
    else
      Release(e);
    end;
  else
    error "combined response for an entry that waits for none";
  end;
end;


-- Data bank, abstracted: a line read ends, or a kept line's fourth CO_DATA
-- beat is written (not before its victim's read has ended)

function ReadOut(): EntryCount;
begin
  for e: EntryIndex do
    if Live(e) & entry[e].phase = READ_OUT then
      return e;
    end;
  end;
  return ENTRIES;
end;

function Written(): EntryCount;
begin
  for e: EntryIndex do
    if CastoutType(entry[e].kind) & entry[e].phase = WAIT_DATA
       & !exists f: EntryIndex do
            entry[f].kind = VICTIM & entry[f].phase = READ_OUT & entry[f].way = entry[e].way
          end then
      return e;
    end;
  end;
  return ENTRIES;
end;

procedure DataCycle(data: 0..2);
var e: EntryCount;
begin
  if data = 1 then
    e := ReadOut();
    if entry[e].kind = TRANSFER then
      Release(e);
    else
      entry[e].phase := WAIT_WRITEBACK;
    end;
  elsif data = 2 then
    Release(Written());
  end;
end;


-- Cycle 3: partial response, tracker allocation, L2 retire or replay

procedure SetGuard(e: EntryIndex; valid: boolean; line: Line);
begin
  entry[e].guard_valid := valid;
  if valid then
    entry[e].guard_line := line;
  end;
end;

-- A castout takes an empty way that only a castout lookup ahead held, if
-- that lookup took no entry, rather than evict a line
function TakesAheadFree(lookup: Lookup): boolean;
begin
  return (exists w: Way do lookup.ahead_free[w] end) & (!lookup.victim_ok | lookup.victim_valid);
end;

function AheadFreeWay(lookup: Lookup): Way;
begin
  for w: Way do
    if lookup.ahead_free[w] then
      return w;
    end;
  end;
  error "no empty way freed by a lookup ahead";
end;

-- Entries whose release can lift the failure of an L2 lookup. None left
-- means any release.
procedure WaitFor(lookup: Lookup; line: boolean; castout: boolean; ways: boolean;
                  var wait_entries: EntryMask; var wait_any: boolean);
begin
  for e: EntryIndex do
    wait_entries[e] := (line & lookup.line_entries[e]) | (castout & lookup.castout_entries[e])
                       | (ways & lookup.way_entries[e]);
  end;
  if !exists e: EntryIndex do wait_entries[e] end then
    wait_any := true;
  end;
end;

procedure Answer(lookup: Lookup; old_true: TagSet; var taken: boolean; var taken_entry: EntryIndex;
                 var replay: boolean; var held: boolean; var cause: Cause;
                 var wait_entries: EntryMask; var wait_any: boolean; var wait_own: boolean);
var
  e: EntryIndex;
  hit: boolean;
  found: boolean;
  way: Way;
  victim_valid: boolean;
  victim_line: Line;
  need: EntryCount;
begin
  if !lookup.valid then
    return;
  end;

  -- The tag answer must match the abstract set. A foreign castout passes the
  -- victim guard, so it may ack a line that a castout placement has just
  -- evicted. That ack can only drop a clean castout, which memory backs.
  hit := exists w: Way do Valid(old_true[w]) & old_true[w].line = lookup.line end;
  if !lookup.tracker_hit
     & !(!lookup.from_l2 & lookup.snoop = CASTOUT_FOREIGN & lookup.hit & !hit) then
    assert lookup.hit = hit "lookup answered from stale tag state";
    if hit then
      assert Valid(old_true[lookup.hit_way]) & old_true[lookup.hit_way].line = lookup.line
             & old_true[lookup.hit_way].state = lookup.hit_state "lookup answered from stale tag state";
    end;
  end;

  -- final victim way of a castout lookup
  found := false;
  victim_valid := false;
  need := 1;
  if lookup.from_l2 & lookup.holds & lookup.hit then
    found := true;
    way := lookup.hit_way;
  elsif lookup.holds & !lookup.hit then
    if TakesAheadFree(lookup) then
      found := true;
      way := AheadFreeWay(lookup);
    elsif lookup.victim_ok then
      found := true;
      way := lookup.victim_way;
      victim_valid := lookup.victim_valid;
      if victim_valid then
        victim_line := lookup.victim_line;
        if lookup.victim_dirty then
          need := 2;
        end;
      end;
    end;
  end;

  if !lookup.from_l2 then
    if lookup.tracker_hit & lookup.snoop != CASTOUT_FOREIGN then
      if lookup.snoop = CASTOUT_OWN & !isundefined(lookup.own_entry) then
        assert entry[lookup.own_entry].kind = OWN_CASTOUT & entry[lookup.own_entry].phase = WAIT_SNOOP
               "own castout entry changed under its snoop";
        Wait(lookup.own_entry);
      end;
      return;
    end;
    switch lookup.snoop
    case READ_OWN:
      if lookup.hit & SnoopRoom(1) then
        e := FirstFree();
        entry[e].kind := SNOOP_HIT;
        entry[e].line := lookup.line;
        entry[e].way := lookup.hit_way;
        Wait(e);
      end;
    case CASTOUT_FOREIGN:
      if lookup.holds & !lookup.hit & !lookup.tracker_hit & !lookup.castout_in_set & found
         & SnoopRoom(need) then
        assert victim_valid = Valid(old_true[way])
               & (victim_valid -> (old_true[way].line = victim_line
                                   & Dirty(old_true[way].state) = (need = 2)))
               "victim chosen from stale tag state";
        e := FirstFree();
        entry[e].kind := ACCEPT_ENTRY;
        entry[e].line := lookup.line;
        entry[e].way := way;
        entry[e].state := O;
        SetGuard(e, victim_valid, victim_line);
        Wait(e);
        taken := true;
        taken_entry := e;
      end;
    else
    end;
    return;
  end;

  -- L2 request: retire, or replay and say whether an event must come first
  if lookup.l2 = L2_READ then
    if lookup.tracker_hit | (lookup.hit & (Available() = 0 | writes.count = WRITE_QUEUE)) then
      replay := true;
      held := lookup.entry_hit | !lookup.tracker_hit;
      if !lookup.tracker_hit & Available() > 0 then
        cause := TAG_WRITTEN;
      elsif lookup.entry_hit then
        WaitFor(lookup, true, lookup.guard_hit, false, wait_entries, wait_any);
      elsif lookup.tracker_hit then
        wait_any := true;
      else
        -- no entry free: only the end of the link's own work can make room
        wait_own := true;
      end;
      return;
    end;
    if lookup.hit then
      e := FirstFree();
      entry[e].kind := TRANSFER;
      entry[e].phase := READ_OUT;
      entry[e].line := lookup.line;
      entry[e].way := lookup.hit_way;
      Rewrite(lookup.hit_way, lookup.line, I);
    end;
  else
    if lookup.tracker_hit | lookup.castout_in_set | !found | Available() < need then
      replay := true;
      held := lookup.entry_hit | lookup.castout_in_set | Available() = 0;
      WaitFor(lookup, lookup.entry_hit, lookup.castout_in_set | (lookup.entry_hit & lookup.guard_hit),
              !found, wait_entries, wait_any);
      if Available() < need then
        wait_own := true;
        wait_any := false;
      end;
      return;
    end;
    e := FirstFree();
    entry[e].kind := OWN_CASTOUT;
    entry[e].phase := WAIT_SNOOP;
    entry[e].line := lookup.line;
    entry[e].way := way;

    -- A line already in the set keeps its way and the stronger state
    if lookup.hit then
      entry[e].state := lookup.hit_state;
    else
      assert victim_valid = Valid(old_true[way])
             & (victim_valid -> (old_true[way].line = victim_line
                                 & Dirty(old_true[way].state) = (need = 2)))
             "victim chosen from stale tag state";
      entry[e].state := S;
    end;
    SetGuard(e, victim_valid, victim_line);
    taken := true;
    taken_entry := e;
  end;
  undefine request;
  request.valid := false;
end;


-- The victim guard stops snoops that allocate an entry and every L2 lookup
function Guarded(lookup: Lookup): boolean;
begin
  return lookup.from_l2 | lookup.snoop = READ_OWN;
end;


-- Cycle 2: compare on SRAM and bypass data, victim choice

procedure Compare(var lookup: Lookup; ahead: Lookup);
var
  merged: TagSet;
  mask: WayMask;
  ahead_now: WayMask;
begin
  if !lookup.valid then
    return;
  end;
  merged := lookup.view;
  undefine lookup.view;

  lookup.hit := false;
  for w: Way do
    if Valid(merged[w]) & merged[w].line = lookup.line then
      lookup.hit := true;
      lookup.hit_way := w;
      lookup.hit_state := merged[w].state;
    end;
  end;

  -- A hit on the victim way of the castout lookup just ahead is a tracker hit
  if GUARD_VICTIM_LINE & Guarded(lookup) & lookup.hit & !lookup.tracker_hit
     & ahead.valid & ahead.holds & ahead.victim_ok & ahead.victim_way = lookup.hit_way then
    lookup.tracker_hit := true;
  end;

  -- victim: an unreserved invalid way, else the first unreserved way
  lookup.victim_ok := false;
  if !lookup.holds | lookup.hit then
    undefine lookup.entry_ways;
    undefine lookup.ahead_ways;
    return;
  end;
  ahead_now := LookupWays(ahead);
  for w: Way do
    mask[w] := SKIP_RESERVED_WAYS & (lookup.entry_ways[w] | lookup.ahead_ways[w] | ahead_now[w]);
    lookup.ahead_free[w] := mask[w] & !lookup.entry_ways[w] & !Valid(merged[w]);
  end;
  for w: Way do
    if !lookup.victim_ok & !mask[w] & !Valid(merged[w]) then
      lookup.victim_ok := true;
      lookup.victim_way := w;
    end;
  end;
  for w: Way do
    if !lookup.victim_ok & !mask[w] then
      lookup.victim_ok := true;
      lookup.victim_way := w;
    end;
  end;
  if lookup.victim_ok then
    lookup.victim_valid := Valid(merged[lookup.victim_way]);
    if lookup.victim_valid then
      lookup.victim_line := merged[lookup.victim_way].line;
      lookup.victim_dirty := Dirty(merged[lookup.victim_way].state);
    end;
  end;
  undefine lookup.entry_ways;
  undefine lookup.ahead_ways;
end;


-- Cycle 1: arbitration, tracker search, T1 and T2 compare, SRAM read

-- An own castout waits in the skid buffer from the cycle after its transfer
-- at the pin until cycle 3 of the lookup that takes its entry
function CastoutWaits(arrived: boolean): boolean;
begin
  return request.valid & request.kind = L2_CASTOUT & !arrived;
end;

-- Only an L2 castout, and a castout from another node that the slice may
-- accept, holds a victim way during its lookup
function SnoopHolds(kind: SnoopKind; arrived: boolean): boolean;
begin
  return kind = CASTOUT_FOREIGN & ACCEPT
         & !(DECLINE_WHILE_CASTOUT_WAITS & CastoutWaits(arrived));
end;

-- A lookup that an L2 request giving way may not follow: one of its line, or
-- a castout that holds a victim way in its set
function Crowds(lookup: Lookup): boolean;
begin
  return lookup.valid & (lookup.line = request.line | lookup.holds);
end;

procedure Arbitrate(var lookup: Lookup; old_entry: Tracker; old_t1: Lookup; old_t2: Lookup;
                    old_sram: TagSet; old_writes: WriteQueue; arrived: boolean);
var
  eligible: boolean;
  snoop_request: boolean;
  own_snoop: boolean;
  cleared: boolean;
  l2_wins: boolean;
  younger_wins: boolean;
  lost_before: boolean;
begin
  undefine lookup;
  lookup.valid := false;
  lost_before := l2_lost;

  eligible := request.valid & !request.in_flight & !request.waiting;
  snoop_request := snoop_pin.valid & sweep = 0;
  own_snoop := snoop_request & snoop_pin.snoop = CASTOUT_OWN;
  if snoop_request then
    snoop_pin.holds := SnoopHolds(snoop_pin.snoop, arrived);
  end;

  -- A request that has lost 3 lookups clears its way: two cycles in which
  -- snoops of its set other than own castouts are answered nack without a
  -- lookup, and a third in which it takes the slot unless an own castout
  -- snoop comes.
  cleared := false;
  if eligible & CLEAR_WAY & request.lost = 3 then
    if request.step < 2 then
      l2_wins := false;
      cleared := snoop_request & !own_snoop;
      request.step := request.step + 1;
    else
      l2_wins := !own_snoop;
    end;
    l2_lost := false;

  -- Otherwise snoop first, except for an L2 request that lost once. A
  -- request that gives way counts a loss only to a snoop that, like the
  -- lookup in T1, does not crowd it.
  else
    l2_wins := eligible & sweep = 0 & (!snoop_request | (l2_lost & L2_WINS_AFTER_LOSS));
    if eligible & snoop_request & !l2_wins & !request.yielding then
      assert !l2_lost "L2 request lost arbitration twice";
    end;
    l2_lost := eligible & !l2_wins
               & (!request.yielding | (!Crowds(snoop_pin) & !Crowds(old_t1)));
  end;
  if CLEAR_WAY & eligible & !l2_wins & snoop_request & !cleared & request.lost < 3 then
    request.lost := request.lost + 1;
  end;

  -- The younger request of the link asks while the older one is in flight
  -- and wins by the lost-once rule too. A cycle that it loses counts once it
  -- is the oldest.
  younger_wins := false;
  if younger.valid & !younger.in_flight & request.in_flight then
    younger_wins := sweep = 0 & (!snoop_request | lost_before);
    l2_lost := !younger_wins;
    if CLEAR_WAY & !younger_wins & sweep = 0 then
      younger.lost := 1;
    end;
  end;

  if l2_wins then
    lookup.valid := true;
    lookup.from_l2 := true;
    lookup.l2 := request.kind;
    lookup.line := request.line;
    lookup.holds := request.kind = L2_CASTOUT;
    request.in_flight := true;
    request.yielding := false;
    if CLEAR_WAY then
      request.step := 0;
    end;
  elsif younger_wins then
    lookup.valid := true;
    lookup.from_l2 := true;
    lookup.l2 := younger.kind;
    lookup.line := younger.line;
    lookup.holds := younger.kind = L2_CASTOUT;
    younger.in_flight := true;
  elsif snoop_request & !cleared then
    lookup := snoop_pin;
  else
    return;
  end;

  -- tracker search and T1/T2 compare
  lookup.tracker_hit := false;
  lookup.entry_hit := false;
  if lookup.from_l2 then
    lookup.guard_hit := false;
    for e: EntryIndex do
      lookup.line_entries[e] := old_entry[e].kind != FREE & SameLine(old_entry[e].line, lookup.line);
      lookup.castout_entries[e] := CastoutType(old_entry[e].kind);
      lookup.way_entries[e] := old_entry[e].kind != FREE & old_entry[e].kind != VICTIM;
      lookup.released[e] := false;
    end;
  end;
  if lookup.holds then
    lookup.castout_in_set := false;
  end;
  for e: EntryIndex do
    if CastoutType(old_entry[e].kind) then
      if lookup.holds then
        lookup.castout_in_set := true;
      end;
      if GUARD_VICTIM_LINE & Guarded(lookup)
         & old_entry[e].guard_valid & old_entry[e].guard_line = lookup.line then
        lookup.tracker_hit := true;
        lookup.entry_hit := true;
        if lookup.from_l2 then
          lookup.guard_hit := true;
        end;
      end;
    end;
    if old_entry[e].kind != FREE & SameLine(old_entry[e].line, lookup.line) then
      lookup.tracker_hit := true;
      lookup.entry_hit := true;
      if !lookup.from_l2 & lookup.snoop = CASTOUT_OWN
         & old_entry[e].kind = OWN_CASTOUT & old_entry[e].phase = WAIT_SNOOP then
        lookup.own_entry := e;
      end;
    end;
  end;
  if GUARD_VICTIM_LINE & Guarded(lookup) & old_t2.valid & old_t2.holds
     & old_t2.victim_ok & old_t2.victim_valid & old_t2.victim_line = lookup.line then
    lookup.tracker_hit := true;
  end;
  if COMPARE_T1_T2 then
    if (old_t1.valid & SameLine(old_t1.line, lookup.line))
       | (old_t2.valid & SameLine(old_t2.line, lookup.line)) then
      lookup.tracker_hit := true;
      if !CASTOUT_SNOOP_PASSES then
        undefine lookup.own_entry;
      end;
    end;
  end;
  if lookup.from_l2 then
    lookup.crowded := old_t1.valid | old_t2.valid;
    lookup.freed := false;
    lookup.own_freed := false;
    lookup.written := false;
  end;

  -- Reserved ways, SRAM read and pending writes for the bypass. The SRAM
  -- returns the set as it was before this cycle's write, and the bypass
  -- takes every write pending in this cycle, the one being written too.
  if lookup.holds then
    lookup.entry_ways := EntryWays(old_entry);
    lookup.ahead_ways := LookupWays(old_t2);
  end;
  lookup.view := Merge(old_sram, old_writes);
end;


-- One clk_core cycle. Every stage reads the registers as they were at the
-- start of the cycle.

procedure Clock(arrived: boolean; data: 0..2);
var
  old_entry: Tracker;
  old_t1: Lookup;
  old_t2: Lookup;
  old_sram: TagSet;
  old_writes: WriteQueue;
  old_true: TagSet;
  next_t1: Lookup;
  taken: boolean;
  taken_entry: EntryIndex;
  replay: boolean;
  held: boolean;
  cause: Cause;
  wait_entries: EntryMask;
  wait_any: boolean;
  wait_own: boolean;
  seen: boolean;
begin
  old_entry := entry;
  old_t1 := t1;
  old_t2 := t2;
  old_sram := sram;
  old_writes := writes;
  old_true := true_set;
  taken := false;
  replay := false;
  held := false;
  cause := ENTRY_FREED;
  for e: EntryIndex do
    wait_entries[e] := false;
  end;
  wait_any := false;
  wait_own := false;

  -- cycle 1
  Arbitrate(next_t1, old_entry, old_t1, old_t2, old_sram, old_writes, arrived);
  undefine snoop_pin;
  snoop_pin.valid := false;

  -- combined response register
  if cresp_valid then
    CombinedResponse();
    cresp_valid := false;
    undefine cresp_class;
  end;

  -- cycle 3
  Answer(old_t2, old_true, taken, taken_entry, replay, held, cause, wait_entries, wait_any, wait_own);

  DataCycle(data);

  -- cycle 2
  t2 := old_t1;
  Compare(t2, old_t2);
  t1 := next_t1;

  -- tag write port: the sweep, else the oldest pending write
  if sweep > 0 then
    for w: Way do
      undefine sram[w];
      sram[w].state := I;
    end;
    sweep := sweep - 1;
  elsif old_writes.count > 0 then
    sram[writes.slot[0].way] := writes.slot[0].tag;
    for i := 0 to WRITE_QUEUE - 1 do
      if i + 1 < WRITE_QUEUE then
        writes.slot[i] := writes.slot[i + 1];
      end;
    end;
    undefine writes.slot[WRITE_QUEUE - 1];
    writes.count := writes.count - 1;
    written := true;
  end;

  -- The lookups behind a castout or accept entry taken now count it for
  -- their set, because their tracker search came too early to see it.
  if taken then
    if t1.valid & t1.holds then
      t1.castout_in_set := true;
    end;
    if t2.valid & t2.holds then
      t2.castout_in_set := true;
    end;
    if t1.valid & t1.from_l2 then
      t1.castout_entries[taken_entry] := true;
    end;
    if t2.valid & t2.from_l2 then
      t2.castout_entries[taken_entry] := true;
    end;
  end;

  -- Release events count from cycle 1 of an L2 lookup. A replayed request
  -- that saw none of the kind it needs waits for one, unless only lookups
  -- ahead failed it. It then asks again at once but gives way to snoops.
  if t1.valid & t1.from_l2 then
    t1.freed := freed;
    t1.own_freed := own_freed;
    t1.released := released;
    t1.written := written;
  end;
  if t2.valid & t2.from_l2 then
    t2.freed := t2.freed | freed;
    t2.own_freed := t2.own_freed | own_freed;
    for e: EntryIndex do
      t2.released[e] := t2.released[e] | released[e];
    end;
    t2.written := t2.written | written;
  end;

  -- A release wakes the request only when the entry is one that held its
  -- failure, or when it waits for any entry
  -- The older request's failure discards the younger lookups
  if replay then
    if t1.valid & t1.from_l2 then
      undefine t1;
      t1.valid := false;
      younger.in_flight := false;
    end;
    if t2.valid & t2.from_l2 then
      undefine t2;
      t2.valid := false;
      younger.in_flight := false;
    end;
  end;

  if replay then
    if cause = ENTRY_FREED then
      seen := (wait_any & (old_t2.freed | freed))
              | (wait_own & (old_t2.own_freed | own_freed))
              | exists e: EntryIndex do wait_entries[e] & (old_t2.released[e] | released[e]) end;
    else
      seen := old_t2.written | written;
    end;
    request.in_flight := false;
    request.waiting := !seen & !(old_t2.crowded & !held);
    request.yielding := !seen & old_t2.crowded & !held;
    if request.waiting then
      request.cause := cause;
      if cause = ENTRY_FREED then
        request.wait_entries := wait_entries;
        request.wait_any := wait_any;
        request.wait_own := wait_own;
      end;
    end;
    if CLEAR_WAY & request.lost < 3 then
      request.lost := request.lost + 1;
    end;
  elsif request.valid & !request.in_flight then
    if request.waiting & request.cause = ENTRY_FREED then
      seen := (request.wait_any & freed)
              | (request.wait_own & own_freed)
              | exists e: EntryIndex do request.wait_entries[e] & released[e] end;
    elsif request.waiting then
      seen := written;
    else
      seen := freed | written;
    end;
    if seen then
      request.waiting := false;
      undefine request.cause;
      undefine request.wait_entries;
      undefine request.wait_any;
      undefine request.wait_own;
      request.yielding := false;
    end;
  end;
  freed := false;
  own_freed := false;
  for e: EntryIndex do
    released[e] := false;
  end;
  written := false;

  -- The younger request becomes the oldest when the older one is taken
  if !request.valid & younger.valid then
    request := younger;
    request.waiting := false;
    request.yielding := false;
    if CLEAR_WAY then
      request.step := 0;
    end;
    undefine younger;
    younger.valid := false;
  end;
end;


-- Start: tag SRAM holds unwritten data that passes parity as a valid line

startstate "reset"
begin
  undefine true_set;
  undefine sram;
  for w: Way do
    true_set[w].state := I;
    sram[w].state := O;
    sram[w].line := 0;
  end;
  undefine writes;
  writes.count := 0;
  sweep := (SWEEP_AFTER_RESET ? SWEEP_CYCLES : 0);

  undefine snoop_pin;
  snoop_pin.valid := false;
  undefine request;
  request.valid := false;
  undefine younger;
  younger.valid := false;
  l2_lost := false;
  undefine t1;
  t1.valid := false;
  undefine t2;
  t2.valid := false;

  undefine entry;
  for e: EntryIndex do
    entry[e].kind := FREE;
  end;
  waiting := 0;
  cresp_valid := false;
  undefine cresp_class;

  castout := NO_CASTOUT;
  undefine castout_line;
  storm := false;
  undefine storm_kind;
  undefine storm_line;
  freed := false;
  own_freed := false;
  for e: EntryIndex do
    released[e] := false;
  end;
  written := false;
end;


-- Environment

-- The cluster sends its ring castout again only after a retry
function OwnSnoopPending(): boolean;
begin
  return (exists e: EntryIndex do entry[e].kind = OWN_CASTOUT & entry[e].phase = WAIT_CRESP end)
         | (t1.valid & !t1.from_l2 & t1.snoop = CASTOUT_OWN)
         | (t2.valid & !t2.from_l2 & t2.snoop = CASTOUT_OWN);
end;

-- In a retry storm a snoop of one kind and line comes every cycle, unless
-- the own castout snoop that a castout entry waits for takes the cycle, and
-- every combined response to a snoop or accept entry is RETRY. It stands for
-- requesters that retry for ever because other agents answer nack (R24, R25,
-- R28). A storm of peer castouts may bring a new line every cycle. A storm
-- starts only while an L2 request waits and never ends.
ruleset kind: SnoopKind; line: LineId do
  rule "retry storm"
    RETRY_STORMS & !storm & request.valid
    & kind != CASTOUT_OWN
    & (kind = READ_OWN -> line != NEW_LINE)
    & (kind = CASTOUT_FOREIGN
       -> (line = NEW_LINE | (line = LINES - 1 & (castout = NO_CASTOUT | line != castout_line))))
  ==>
  begin
    storm := true;
    storm_kind := kind;
    storm_line := line;
  end;
end;

function CastoutEntryWaits(): boolean;
begin
  return exists e: EntryIndex do entry[e].kind = OWN_CASTOUT & entry[e].phase = WAIT_SNOOP end;
end;

-- Peer victims come only for the last line outside a storm, to bound the
-- state space
function SnoopAllowed(kind: SnoopKind; line: LineId): boolean;
begin
  return (storm -> ((kind = CASTOUT_OWN & CastoutEntryWaits())
                    | (kind = storm_kind & line = storm_line)))
         & (storm | !SNOOP_LIMIT | !(t1.valid & !t1.from_l2 & t2.valid & !t2.from_l2))
         & (kind != CASTOUT_OWN | (castout = CASTOUT_SENT & line = castout_line & !OwnSnoopPending()))
         & (kind != CASTOUT_FOREIGN | line = LINES - 1 | (line = NEW_LINE & storm))
         & (kind != CASTOUT_FOREIGN | castout = NO_CASTOUT | line != castout_line);
end;

-- l2_ready is low while the skid buffer is full or the slice sweeps. One own
-- castout is out at a time, of a line that the L3 does not hold when it is
-- sent. Own castouts are clean; dirty lines come in as accepted peer victims.
function L2Allowed(kind: L2Kind; line: Line): boolean;
begin
  if kind = L2_READ then
    return castout = NO_CASTOUT | line != castout_line;
  end;
  return castout = NO_CASTOUT
         & !(storm & storm_kind = CASTOUT_FOREIGN & storm_line = line)
         & !(exists w: Way do Valid(true_set[w]) & true_set[w].line = line end)
         & !(exists e: EntryIndex do CastoutType(entry[e].kind) & entry[e].line = line end);
end;

function ClassOf(code: 1..4): CrespClass;
begin
  switch code
  case 1: return RETRY;
  case 2: return DONE;
  case 3: return PLACE_HERE;
  else return PLACE_ELSEWHERE;
  end;
end;

function CrespAllowed(class: CrespClass): boolean;
var kind: EntryKind;
begin
  kind := entry[Oldest()].kind;
  return (kind = SNOOP_HIT -> (class = RETRY | class = DONE))
         & (kind != SNOOP_HIT -> class != DONE)
         & ((storm & kind != OWN_CASTOUT) -> class = RETRY);
end;

-- One clk_core cycle. The parameters fill the input registers: the snoop
-- pin (none, READ_OWN of a line, the peer victim, the own castout, a peer
-- castout of a new line), the L2 link (none, READ of a line, CASTOUT of a
-- line) and the combined response for the oldest waiting entry (none or a
-- class), and say what the data bank finishes. A younger request is a READ
-- behind a castout, the case where an older request fails most often.
ruleset snoop: 0..LINES + 3; l2: 0..2 * LINES; cresp: 0..4; data: 0..2 do
  rule "cycle"
    (l2 > 0 -> ((!request.valid | (!younger.valid & l2 <= LINES & request.kind = L2_CASTOUT)) & sweep = 0))
    & (cresp > 0 -> waiting > 0)
    & (data = 1 -> ReadOut() < ENTRIES)
    & (data = 2 -> Written() < ENTRIES)
    & (snoop = 0 -> !storm)
    & (snoop = LINES + 2 -> castout = CASTOUT_SENT)
    & (snoop > 0 & snoop <= LINES -> SnoopAllowed(READ_OWN, snoop - 1))
    & (snoop = LINES + 1 -> SnoopAllowed(CASTOUT_FOREIGN, LINES - 1))
    & (snoop = LINES + 3 -> SnoopAllowed(CASTOUT_FOREIGN, NEW_LINE))
    & (snoop = LINES + 2 -> SnoopAllowed(CASTOUT_OWN, castout_line))
    & (l2 > 0 & l2 <= LINES -> L2Allowed(L2_READ, l2 - 1))
    & (l2 > LINES -> L2Allowed(L2_CASTOUT, l2 - LINES - 1))
    & (cresp > 0 -> CrespAllowed(ClassOf(cresp)))
  ==>
  begin
    if snoop > 0 then
      undefine snoop_pin;
      snoop_pin.valid := true;
      snoop_pin.from_l2 := false;
      if snoop <= LINES then
        snoop_pin.snoop := READ_OWN;
        snoop_pin.line := snoop - 1;
      elsif snoop = LINES + 1 then
        snoop_pin.snoop := CASTOUT_FOREIGN;
        snoop_pin.line := LINES - 1;
      elsif snoop = LINES + 2 then
        snoop_pin.snoop := CASTOUT_OWN;
        snoop_pin.line := castout_line;
      else
        snoop_pin.snoop := CASTOUT_FOREIGN;
        snoop_pin.line := NEW_LINE;
      end;
    end;
    if l2 > 0 & request.valid then
      younger.valid := true;
      younger.in_flight := false;
      younger.kind := L2_READ;
      younger.line := l2 - 1;
      if CLEAR_WAY then
        younger.lost := 0;
      end;
    elsif l2 > 0 then
      request.valid := true;
      request.in_flight := false;
      request.waiting := false;
      request.yielding := false;
      if CLEAR_WAY then
        request.lost := 0;
        request.step := 0;
      end;
      if l2 <= LINES then
        request.kind := L2_READ;
        request.line := l2 - 1;
      else
        request.kind := L2_CASTOUT;
        request.line := l2 - LINES - 1;
        castout := CASTOUT_SENT;
        castout_line := request.line;
      end;
    end;
    if cresp > 0 then
      cresp_valid := true;
      cresp_class := ClassOf(cresp);
    end;
    Clock(l2 > 0, data);
  end;
end;

-- The write-back of a dirty victim completes. Its WB_DONE comes at least 12
-- cycles after the write-back snoop, which follows the victim data, so every
-- lookup of the line still in the pipe started after the eviction and has
-- a tracker hit on the victim entry.
ruleset e: EntryIndex do
  rule "victim written back"
    entry[e].kind = VICTIM & entry[e].phase = WAIT_WRITEBACK
    & !(t1.valid & t1.line = entry[e].line & !t1.tracker_hit)
    & !(t2.valid & t2.line = entry[e].line & !t2.tracker_hit)
  ==>
  begin
    Release(e);
  end;
end;


-- Checks

invariant "no two valid ways of the set hold one line"
  forall v: Way do forall w: Way do
    v != w & Valid(true_set[v]) & Valid(true_set[w]) -> true_set[v].line != true_set[w].line
  end end;

invariant "no two live entries hold one way"
  forall e: EntryIndex do forall f: EntryIndex do
    e != f & entry[e].kind != FREE & entry[f].kind != FREE
    & entry[e].kind != VICTIM & entry[f].kind != VICTIM
    -> entry[e].way != entry[f].way
  end end;

invariant "no two live entries hold one line"
  forall e: EntryIndex do forall f: EntryIndex do
    e != f & entry[e].kind != FREE & entry[f].kind != FREE -> !SameLine(entry[e].line, entry[f].line)
  end end;

invariant "the SRAM equals the abstract set once the write queue drains"
  SWEEP_AFTER_RESET & writes.count = 0 & sweep = 0 ->
  forall w: Way do
    sram[w].state = true_set[w].state & (Valid(sram[w]) -> sram[w].line = true_set[w].line)
  end;

liveness "every L2 request is taken"
  !request.valid;

liveness "every tracker entry is freed"
  forall e: EntryIndex do entry[e].kind = FREE end;
