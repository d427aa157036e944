-- Ersekujvar-L3 message protocol: two slices, their clusters, the ring and memory

-- Two lines share one set and each slice has a single way, so a kept castout
-- always meets the other line as its victim. Data packets travel as one
-- message each (beat order inside a slice is the tag pipeline model's job).
-- A snoop reaches every agent in the step that issues it, and a combined
-- response reaches every agent in one step, in snoop order.

const
  NODES: 2;
  LINES: 2;
  RING_DEPTH: 2;
  SKID_DEPTH: 1;
  LINK_DEPTH: 3;

  -- Rule fixes that this model relies on. Setting one false replays the
  -- counterexample that led to it.
  GUARD_VICTIM_LINE: true;
  MERGE_OWN_HIT: true;
  WRITEBACK_PASSES_ENTRIES: true;
  CASTOUT_ACKS_CASTOUT: true;
  REQUEST_WAITS_FOR_SNOOPS: true;

  -- A ring request may be retried this often while another requester's
  -- ring request of its line waits for its combined response. Requesters
  -- that keep each other retrying exceed any bound.
  CONTENDED_RETRIES: 2;

type
  Node: scalarset(NODES);
  Line: scalarset(LINES);
  Value: enum {STALE, CURRENT};
  RingIndex: 0..RING_DEPTH-1;

  State: enum {I, S, SS, E, O, M};
  SnoopKind: enum {READ, READ_OWN, UPGRADE, CASTOUT_CLEAN, CASTOUT_DIRTY, WRITEBACK};
  Class: enum {RETRY, MEMORY, CACHE, DROP, PLACE, WB_DONE};

  Snoop: record
    kind: SnoopKind;
    line: Line;
    source: Node;
    class: Class;
    target: Node;
    target_cluster: boolean;
  end;

  Request: enum {IDLE, LINK_READ, MISSED, RING, FILL_WAIT, CASTOUT_LINK, CASTOUT_RING};
  VictimPhase: enum {NONE, NOTICED, HELD, WRITING};

  ClusterLine: record
    state: State;
    value: Value;
    request: Request;
    victim: VictimPhase;
    victim_state: State;
    victim_value: Value;
    contended: 0..CONTENDED_RETRIES;
  end;

  L2Kind: enum {L2_READ, L2_CASTOUT};
  L2Request: record
    kind: L2Kind;
    line: Line;
    state: State;
  end;

  EntryKind: enum {FREE, SNOOP_HIT, TRANSFER, OWN_CASTOUT, ACCEPT, VICTIM};
  Phase: enum {WAIT_SNOOP, WAIT_CRESP, WAIT_DATA, SEND_FILL, SEND_VICTIM, WAIT_WRITEBACK};

  Entry: record
    kind: EntryKind;
    phase: Phase;
    snoop: SnoopKind;
    seq: RingIndex;
    requester: Node;
    state: State;
    value: Value;
    guard_valid: boolean;
    guard_line: Line;
  end;

  Way: record
    line: Line;
    state: State;
    value: Value;
  end;

  Slice: record
    way: Way;
    entry: array [Line] of Entry;
    skid: array [0..SKID_DEPTH-1] of L2Request;
    skid_count: 0..SKID_DEPTH;
  end;

  MessageKind: enum {FILL, MISS, CO_DATA, VNOTICE, VDATA};
  Message: record
    kind: MessageKind;
    line: Line;
    state: State;
    value: Value;
  end;

  Link: record
    slot: array [0..LINK_DEPTH-1] of Message;
    count: 0..LINK_DEPTH;
  end;

var
  cluster: array [Node] of array [Line] of ClusterLine;
  slice: array [Node] of Slice;
  ring: array [RingIndex] of Snoop;
  ring_count: 0..RING_DEPTH;
  down: array [Node] of array [Node] of Link;
  peer: array [Node] of Link;
  up: array [Node] of array [Node] of Link;
  memory: array [Line] of Value;


-- Links

procedure SendHeader(var link: Link; kind: MessageKind; line: Line; state: State);
begin
  assert link.count < LINK_DEPTH "link overflow";
  link.slot[link.count].kind := kind;
  link.slot[link.count].line := line;
  if state != I then
    link.slot[link.count].state := state;
  end;
  link.count := link.count + 1;
end;

procedure Send(var link: Link; kind: MessageKind; line: Line; state: State; value: Value);
begin
  SendHeader(link, kind, line, state);
  link.slot[link.count - 1].value := value;
end;

procedure Receive(var link: Link);
begin
  for i := 0 to LINK_DEPTH - 2 do
    link.slot[i] := link.slot[i + 1];
  end;
  undefine link.slot[LINK_DEPTH - 1];
  link.count := link.count - 1;
end;



-- Slice functions

function Dirty(state: State): boolean;
begin
  return state = M | state = O;
end;

function Supplies(state: State): boolean;
begin
  return state = SS | state = E | state = O | state = M;
end;

-- I, S, Ss, E, O, M in order of strength
function Rank(state: State): 0..5;
begin
  switch state
  case I: return 0;
  case S: return 1;
  case SS: return 2;
  case E: return 3;
  case O: return 4;
  else return 5;
  end;
end;

function TagHit(s: Node; line: Line): boolean;
begin
  return slice[s].way.state != I & slice[s].way.line = line;
end;

function CastoutType(kind: EntryKind): boolean;
begin
  return kind = OWN_CASTOUT | kind = ACCEPT;
end;

-- The victim guard stops only lookups that would take the reserved way
-- (snoops that allocate an entry, L2 reads). Castout and write-back snoops
-- pass, because two castouts guarding each other's line would nack each
-- other's ring castout for ever.
function TrackerHit(s: Node; line: Line; guarded: boolean): boolean;
begin
  if slice[s].entry[line].kind != FREE then
    return true;
  end;
  if GUARD_VICTIM_LINE & guarded then
    for l: Line do
      if CastoutType(slice[s].entry[l].kind) & slice[s].entry[l].guard_valid
         & slice[s].entry[l].guard_line = line then
        return true;
      end;
    end;
  end;
  return false;
end;

function CastoutEntryInSet(s: Node): boolean;
begin
  return exists l: Line do CastoutType(slice[s].entry[l].kind) end;
end;

-- Every entry but a victim entry holds the single way.
function WayReserved(s: Node): boolean;
begin
  return exists l: Line do
    slice[s].entry[l].kind != FREE & slice[s].entry[l].kind != VICTIM
  end;
end;

procedure FreeEntry(s: Node; line: Line);
begin
  undefine slice[s].entry[line];
  slice[s].entry[line].kind := FREE;
end;

procedure NewEntry(s: Node; line: Line; kind: EntryKind; phase: Phase);
begin
  undefine slice[s].entry[line];
  slice[s].entry[line].kind := kind;
  slice[s].entry[line].phase := phase;
  slice[s].entry[line].guard_valid := false;
end;

-- Victim guard: the line that the reserved way holds at the castout lookup
procedure SetGuard(s: Node; line: Line);
begin
  if slice[s].way.state != I & slice[s].way.line != line then
    slice[s].entry[line].guard_valid := true;
    slice[s].entry[line].guard_line := slice[s].way.line;
  end;
end;

-- Tag rewrite: the whole entry (tag and state) of the recorded way
procedure Rewrite(s: Node; line: Line; state: State);
begin
  if state = I then
    undefine slice[s].way;
    slice[s].way.state := I;
  else
    slice[s].way.line := line;
    slice[s].way.state := state;
  end;
end;


-- Partial responses

procedure SliceAnswer(s: Node; kind: SnoopKind; line: Line; source: Node;
                      keep: boolean;
                      var ack: boolean; var nack: boolean; var supplier: boolean);
var own: boolean;
begin
  ack := false;
  nack := false;
  supplier := false;
  own := source = s;

  -- tracker hit
  if TrackerHit(s, line, kind = READ | kind = READ_OWN | kind = UPGRADE) then
    if (kind = CASTOUT_CLEAN | kind = CASTOUT_DIRTY) & own
       & slice[s].entry[line].kind = OWN_CASTOUT
       & slice[s].entry[line].phase = WAIT_SNOOP then
      supplier := keep;
      slice[s].entry[line].phase := WAIT_CRESP;
      slice[s].entry[line].seq := ring_count;
    elsif kind = WRITEBACK & own
       & slice[s].entry[line].kind = VICTIM
       & slice[s].entry[line].phase = WAIT_WRITEBACK then
      ack := true;
      slice[s].entry[line].phase := WAIT_CRESP;
      slice[s].entry[line].seq := ring_count;
    elsif (kind = CASTOUT_CLEAN | kind = CASTOUT_DIRTY) & !own & CASTOUT_ACKS_CASTOUT
          & slice[s].entry[line].kind = OWN_CASTOUT then
      -- Two clusters casting out one line would nack each other's ring
      -- castout for ever. Our own castout holds the line, so ack.
      ack := true;
    elsif kind = WRITEBACK & !own & WRITEBACK_PASSES_ENTRIES then
      -- A write-back changes no cache state. Nacking it here would let an own
      -- castout of the line and the victim write-back retry each other for ever.
      ack := TagHit(s, line);
    else
      nack := true;
    end;
    return;
  end;

  -- tag state
  switch kind
  case READ, READ_OWN, UPGRADE:
    if TagHit(s, line) then
      ack := true;
      supplier := kind != UPGRADE & Supplies(slice[s].way.state);
      NewEntry(s, line, SNOOP_HIT, WAIT_CRESP);
      slice[s].entry[line].snoop := kind;
      slice[s].entry[line].seq := ring_count;
    end;
  case CASTOUT_CLEAN, CASTOUT_DIRTY:
    if own then
      nack := true;
    elsif TagHit(s, line) then
      ack := true;
    elsif !CastoutEntryInSet(s) & !WayReserved(s) then
      supplier := true;
      NewEntry(s, line, ACCEPT, WAIT_CRESP);
      slice[s].entry[line].seq := ring_count;
      slice[s].entry[line].state := (kind = CASTOUT_DIRTY ? O : S);
      SetGuard(s, line);
    end;
  case WRITEBACK:
    if own then
      nack := true;
    elsif TagHit(s, line) then
      ack := true;
    end;
  end;
end;

-- A cluster nacks snoops to a line from its L2 read until the fill or miss
-- notice is in, because a transferred line is in flight and neither the slice
-- nor the cluster would answer for it.
function Pending(request: Request): boolean;
begin
  return request = LINK_READ | request = RING | request = FILL_WAIT
         | request = CASTOUT_LINK | request = CASTOUT_RING;
end;

procedure ClusterAnswer(c: Node; kind: SnoopKind; line: Line;
                        var ack: boolean; var nack: boolean; var supplier: boolean);
begin
  ack := false;
  nack := false;
  supplier := false;

  -- castouts and write-backs change no cluster state and are never nacked
  if kind = CASTOUT_CLEAN | kind = CASTOUT_DIRTY | kind = WRITEBACK then
    return;
  end;
  if Pending(cluster[c][line].request) then
    nack := true;
    return;
  end;
  switch kind
  case READ, READ_OWN:
    ack := cluster[c][line].state != I;
    supplier := Supplies(cluster[c][line].state);
  case UPGRADE:
    ack := cluster[c][line].state != I;
  else
  end;
end;


-- Snoop issue, answer and collection

procedure IssueSnoop(kind: SnoopKind; line: Line; source: Node; keep: boolean);
var
  ack: array [Node] of boolean;
  nack: array [Node] of boolean;
  supplier: array [Node] of boolean;
  cluster_ack: array [Node] of boolean;
  cluster_nack: array [Node] of boolean;
  cluster_supplier: array [Node] of boolean;
  suppliers: 0..2*NODES;
  class: Class;
  target: Node;
  target_cluster: boolean;
begin
  assert ring_count < RING_DEPTH "ring overflow";

  -- partial responses
  for s: Node do
    SliceAnswer(s, kind, line, source, keep, ack[s], nack[s], supplier[s]);
  end;
  for c: Node do
    if c = source then
      cluster_ack[c] := false;
      cluster_nack[c] := false;
      cluster_supplier[c] := false;
    else
      ClusterAnswer(c, kind, line, cluster_ack[c], cluster_nack[c], cluster_supplier[c]);
    end;
  end;

  -- collection point
  target := source;
  target_cluster := false;
  if exists a: Node do nack[a] | cluster_nack[a] end then
    class := RETRY;
  else
    switch kind
    case READ, READ_OWN:
      suppliers := 0;
      class := MEMORY;
      for a: Node do
        if supplier[a] then
          suppliers := suppliers + 1;
          class := CACHE;
          target := a;
        end;
        if cluster_supplier[a] then
          suppliers := suppliers + 1;
          class := CACHE;
          target := a;
          target_cluster := true;
        end;
      end;
      assert suppliers <= 1 "two suppliers answered one snoop";
    case UPGRADE:
      class := MEMORY;
    case CASTOUT_CLEAN, CASTOUT_DIRTY:
      class := PLACE;
      if kind = CASTOUT_CLEAN & exists s: Node do s != source & ack[s] end then
        class := DROP;
      elsif !supplier[source] then
        for s: Node do
          if s != source & supplier[s] then
            target := s;
          end;
        end;
      end;
    case WRITEBACK:
      class := WB_DONE;
    end;
  end;

  ring[ring_count].kind := kind;
  ring[ring_count].line := line;
  ring[ring_count].source := source;
  ring[ring_count].class := class;
  ring[ring_count].target := target;
  ring[ring_count].target_cluster := target_cluster;
  ring_count := ring_count + 1;
end;


-- Combined response at a slice

-- Keep: the reserved way takes the castout line; a dirty line there leaves first
procedure Keep(s: Node; line: Line);
var state: State;
begin
  state := slice[s].entry[line].state;
  if TagHit(s, line) then
    assert MERGE_OWN_HIT "castout placed over its own line";
    if Rank(slice[s].way.state) > Rank(state) then
      state := slice[s].way.state;
    end;
  elsif slice[s].way.state != I & Dirty(slice[s].way.state) then
    assert slice[s].entry[slice[s].way.line].kind = FREE "victim line already has a tracker entry";
    NewEntry(s, slice[s].way.line, VICTIM, SEND_VICTIM);
    slice[s].entry[slice[s].way.line].state := slice[s].way.state;
  else
    undefine slice[s].way.value;
  end;
  Rewrite(s, line, state);
  slice[s].entry[line].phase := WAIT_DATA;
  slice[s].entry[line].guard_valid := false;
  undefine slice[s].entry[line].guard_line;
end;

procedure SliceCresp(s: Node; snoop: Snoop);
var
  line: Line;
  state: State;
begin
  line := snoop.line;

  -- cresps pair with entries in snoop order
  for l: Line do
    if slice[s].entry[l].kind != FREE & slice[s].entry[l].phase = WAIT_CRESP
       & slice[s].entry[l].seq = 0 then
      assert l = line "combined response paired with another line's entry";
    end;
  end;
  if !(slice[s].entry[line].kind != FREE & slice[s].entry[line].phase = WAIT_CRESP
       & slice[s].entry[line].seq = 0) then
    return;
  end;

  switch slice[s].entry[line].kind
  case SNOOP_HIT:
    assert slice[s].entry[line].snoop = snoop.kind "combined response of another snoop kind";
    if snoop.class = RETRY then
      FreeEntry(s, line);
      return;
    end;
    state := slice[s].way.state;
    switch snoop.kind
    case READ:
      assert snoop.class = MEMORY | snoop.class = CACHE "unexpected class for READ";
      if state = M then
        Rewrite(s, line, O);
      elsif state = E then
        Rewrite(s, line, SS);
      else
        Rewrite(s, line, state);
      end;
      if snoop.class = CACHE & snoop.target = s & Supplies(state) then
        slice[s].entry[line].phase := SEND_FILL;
        slice[s].entry[line].state := S;
        slice[s].entry[line].value := slice[s].way.value;
        slice[s].entry[line].requester := snoop.source;
      else
        FreeEntry(s, line);
      end;
    case READ_OWN:
      assert snoop.class = MEMORY | snoop.class = CACHE "unexpected class for READ_OWN";
      if snoop.class = CACHE & snoop.target = s & Supplies(state) then
        slice[s].entry[line].phase := SEND_FILL;
        slice[s].entry[line].state := (Dirty(state) ? M : E);
        slice[s].entry[line].value := slice[s].way.value;
        slice[s].entry[line].requester := snoop.source;
      else
        FreeEntry(s, line);
      end;
      Rewrite(s, line, I);
    case UPGRADE:
      assert snoop.class = MEMORY "unexpected class for UPGRADE";
      Rewrite(s, line, I);
      FreeEntry(s, line);
    else
      error "snoop-hit entry for a castout or write-back";
    end;

  case OWN_CASTOUT:
    switch snoop.class
    case RETRY:
      slice[s].entry[line].phase := WAIT_SNOOP;
      undefine slice[s].entry[line].seq;
    case DROP:
      FreeEntry(s, line);
    case PLACE:
      if snoop.target = s then
        Keep(s, line);
      else
        FreeEntry(s, line);
      end;
    else
      error "unexpected class for an own castout";
    end;

  case ACCEPT:
    if snoop.class = PLACE & snoop.target = s then
      Keep(s, line);
    else
      FreeEntry(s, line);
    end;

  case VICTIM:
    switch snoop.class
    case RETRY:
      slice[s].entry[line].phase := WAIT_WRITEBACK;
      undefine slice[s].entry[line].seq;
    case WB_DONE:
      FreeEntry(s, line);
    else
      error "unexpected class for a victim write-back";
    end;

  else
    error "combined response for an entry that waits for none";
  end;
end;


-- Combined response at a cluster and memory

-- Another requester's READ, READ_OWN or UPGRADE of the line behind the
-- snoop whose combined response is being delivered
function OtherRequestWaits(c: Node; line: Line): boolean;
begin
  return exists i: RingIndex do
    i > 0 & i < ring_count & ring[i].line = line & ring[i].source != c
    & (ring[i].kind = READ | ring[i].kind = READ_OWN | ring[i].kind = UPGRADE)
  end;
end;

-- Retry bound
procedure CountRetry(c: Node; line: Line);
begin
  if OtherRequestWaits(c, line) then
    assert cluster[c][line].contended < CONTENDED_RETRIES
           "ring request retried again and again while other requests of its line waited";
    cluster[c][line].contended := cluster[c][line].contended + 1;
  end;
end;

procedure ClusterCresp(c: Node; snoop: Snoop);
var
  line: Line;
  state: State;
begin
  line := snoop.line;
  state := cluster[c][line].state;

  -- requester
  if c = snoop.source then
    switch snoop.kind
    case READ, READ_OWN:
      assert cluster[c][line].request = RING "read response the cluster does not expect";
      switch snoop.class
      case RETRY:
        cluster[c][line].request := MISSED;
        CountRetry(c, line);
      case MEMORY:
        assert memory[line] = CURRENT "memory supplied a stale line";
        cluster[c][line].state := (snoop.kind = READ ? SS : E);
        cluster[c][line].value := memory[line];
        cluster[c][line].request := IDLE;
        cluster[c][line].contended := 0;
      case CACHE:
        cluster[c][line].request := FILL_WAIT;
        cluster[c][line].contended := 0;
      else
        error "unexpected class for a read";
      end;
    case UPGRADE:
      assert cluster[c][line].request = RING "upgrade response the cluster does not expect";
      switch snoop.class
      case RETRY:
        cluster[c][line].request := IDLE;
        CountRetry(c, line);
      case MEMORY:
        assert state = S | state = SS | state = O "upgrade granted for a line the cluster lost";
        cluster[c][line].state := M;
        cluster[c][line].request := IDLE;
        cluster[c][line].contended := 0;
      else
        error "unexpected class for an upgrade";
      end;
    case CASTOUT_CLEAN, CASTOUT_DIRTY:
      assert cluster[c][line].request = CASTOUT_RING "castout response the cluster does not expect";
      switch snoop.class
      case RETRY:
        cluster[c][line].request := CASTOUT_LINK;
      case DROP:
        assert !Dirty(state) "dirty castout dropped";
        cluster[c][line].state := I;
        undefine cluster[c][line].value;
        cluster[c][line].request := IDLE;
      case PLACE:
        Send(up[c][snoop.target], CO_DATA, line, I, cluster[c][line].value);
        cluster[c][line].state := I;
        undefine cluster[c][line].value;
        cluster[c][line].request := IDLE;
      else
        error "unexpected class for a castout";
      end;
    case WRITEBACK:
      assert cluster[c][line].victim = WRITING "write-back response the cluster does not expect";
      switch snoop.class
      case RETRY:
        cluster[c][line].victim := HELD;
      case WB_DONE:
        memory[line] := cluster[c][line].victim_value;
        cluster[c][line].victim := NONE;
        undefine cluster[c][line].victim_state;
        undefine cluster[c][line].victim_value;
      else
        error "unexpected class for a write-back";
      end;
    end;
    return;
  end;

  -- other clusters
  if snoop.class = RETRY | state = I then
    return;
  end;
  switch snoop.kind
  case READ:
    if snoop.class = CACHE & snoop.target_cluster & snoop.target = c then
      Send(peer[snoop.source], FILL, line, S, cluster[c][line].value);
    end;
    if state = M then
      cluster[c][line].state := O;
    elsif state = E then
      cluster[c][line].state := SS;
    end;
  case READ_OWN:
    if snoop.class = CACHE & snoop.target_cluster & snoop.target = c then
      Send(peer[snoop.source], FILL, line, (Dirty(state) ? M : E), cluster[c][line].value);
    end;
    cluster[c][line].state := I;
    undefine cluster[c][line].value;
  case UPGRADE:
    cluster[c][line].state := I;
    undefine cluster[c][line].value;
  else
  end;
end;


-- Start

startstate "reset"
begin
  undefine cluster;
  undefine slice;
  undefine ring;
  undefine down;
  undefine up;
  for c: Node do
    for l: Line do
      cluster[c][l].state := I;
      cluster[c][l].request := IDLE;
      cluster[c][l].victim := NONE;
      cluster[c][l].contended := 0;
    end;
  end;
  for s: Node do
    slice[s].way.state := I;
    for l: Line do
      slice[s].entry[l].kind := FREE;
    end;
    slice[s].skid_count := 0;
  end;
  ring_count := 0;
  undefine peer;
  for c: Node do
    for s: Node do
      down[s][c].count := 0;
    end;
    peer[c].count := 0;
  end;
  for c: Node do
    for s: Node do
      up[c][s].count := 0;
    end;
  end;
  for l: Line do
    memory[l] := CURRENT;
  end;
end;


-- Cluster requests

-- Data is tracked as current or stale: a write makes every other copy of the
-- line stale, wherever it sits.
procedure MarkStale(var link: Link; l: Line);
begin
  for i := 0 to LINK_DEPTH - 1 do
    if i < link.count & link.slot[i].line = l & !isundefined(link.slot[i].value) then
      link.slot[i].value := STALE;
    end;
  end;
end;

procedure Write(writer: Node; l: Line);
begin
  memory[l] := STALE;
  for c: Node do
    if c != writer & !isundefined(cluster[c][l].value) then
      cluster[c][l].value := STALE;
    end;
    if !isundefined(cluster[c][l].victim_value) then
      cluster[c][l].victim_value := STALE;
    end;
    MarkStale(peer[c], l);
    for s: Node do
      MarkStale(down[s][c], l);
      MarkStale(up[c][s], l);
    end;
  end;
  for s: Node do
    if slice[s].way.state != I & slice[s].way.line = l & !isundefined(slice[s].way.value) then
      slice[s].way.value := STALE;
    end;
    if !isundefined(slice[s].entry[l].value) then
      slice[s].entry[l].value := STALE;
    end;
  end;
  cluster[writer][l].value := CURRENT;
end;

-- A cluster starts no castout of a line while another requester's snoop to it
-- waits for its combined response, because that response may still take the
-- line away after the slice recorded the castout state.
-- One request at a time per cluster keeps the state space small.
function ClusterIdle(c: Node): boolean;
begin
  return forall l: Line do cluster[c][l].request = IDLE end;
end;

function SnoopInFlight(c: Node; l: Line): boolean;
begin
  return exists i: RingIndex do
    i < ring_count & ring[i].line = l & ring[i].source != c
  end;
end;

ruleset c: Node; l: Line do

  rule "cluster reads from its slice"
    ClusterIdle(c) & cluster[c][l].state = I
    & slice[c].skid_count < SKID_DEPTH
  ==>
  begin
    slice[c].skid[slice[c].skid_count].kind := L2_READ;
    slice[c].skid[slice[c].skid_count].line := l;
    slice[c].skid_count := slice[c].skid_count + 1;
    cluster[c][l].request := LINK_READ;
  end;

  rule "cluster writes"
    cluster[c][l].request = IDLE & (cluster[c][l].state = E | cluster[c][l].state = M)
  ==>
  begin
    cluster[c][l].state := M;
    Write(c, l);
  end;

  rule "cluster casts out on the L2 link"
    ClusterIdle(c) & cluster[c][l].state != I
    & slice[c].skid_count < SKID_DEPTH & !SnoopInFlight(c, l)
  ==>
  begin
    slice[c].skid[slice[c].skid_count].kind := L2_CASTOUT;
    slice[c].skid[slice[c].skid_count].line := l;
    slice[c].skid[slice[c].skid_count].state := cluster[c][l].state;
    slice[c].skid_count := slice[c].skid_count + 1;
    cluster[c][l].request := CASTOUT_LINK;
  end;

  -- A ring READ, READ_OWN or UPGRADE, first or again, waits while another
  -- requester's snoop of its line waits. Snoops reach every agent at once
  -- here, so two ring requests of one line never meet in flight, and the
  -- nack for a ring request acts only between CACHE and the fill.
  ruleset keep: boolean do

    rule "cluster issues a ring read"
      cluster[c][l].request = MISSED & ring_count < RING_DEPTH & !keep
      & (!REQUEST_WAITS_FOR_SNOOPS | !SnoopInFlight(c, l))
    ==>
    begin
      IssueSnoop(READ, l, c, keep);
      cluster[c][l].request := RING;
    end;

    rule "cluster issues a ring read for ownership"
      cluster[c][l].request = MISSED & ring_count < RING_DEPTH & !keep
      & (!REQUEST_WAITS_FOR_SNOOPS | !SnoopInFlight(c, l))
    ==>
    begin
      IssueSnoop(READ_OWN, l, c, keep);
      cluster[c][l].request := RING;
    end;

    rule "cluster issues an upgrade"
      ClusterIdle(c) & ring_count < RING_DEPTH & !keep
      & (cluster[c][l].state = S | cluster[c][l].state = SS | cluster[c][l].state = O)
      & (!REQUEST_WAITS_FOR_SNOOPS | !SnoopInFlight(c, l))
    ==>
    begin
      IssueSnoop(UPGRADE, l, c, keep);
      cluster[c][l].request := RING;
    end;

    rule "cluster issues its ring castout"
      cluster[c][l].request = CASTOUT_LINK & ring_count < RING_DEPTH
    ==>
    begin
      IssueSnoop((Dirty(cluster[c][l].state) ? CASTOUT_DIRTY : CASTOUT_CLEAN), l, c, keep);
      cluster[c][l].request := CASTOUT_RING;
    end;

    rule "cluster writes back an L3 victim"
      cluster[c][l].victim = HELD & ring_count < RING_DEPTH & !keep
    ==>
    begin
      IssueSnoop(WRITEBACK, l, c, keep);
      cluster[c][l].victim := WRITING;
    end;

  end;
end;


-- Cluster receives data

procedure ClusterReceives(c: Node; message: Message; own: boolean);
var line: Line;
begin
    line := message.line;
    switch message.kind
    case FILL:
      assert cluster[c][line].request = FILL_WAIT
             | (cluster[c][line].request = LINK_READ & own) "fill the cluster does not expect";
      assert message.value = CURRENT "fill carries a stale line";
      cluster[c][line].state := message.state;
      cluster[c][line].value := message.value;
      cluster[c][line].request := IDLE;
    case MISS:
      assert cluster[c][line].request = LINK_READ & own "miss notice the cluster does not expect";
      cluster[c][line].request := MISSED;
    case VNOTICE:
      assert cluster[c][line].victim = NONE & own "victim notice the cluster does not expect";
      cluster[c][line].victim := NOTICED;
      cluster[c][line].victim_state := message.state;
    case VDATA:
      assert cluster[c][line].victim = NOTICED & own "victim data the cluster does not expect";
      assert message.value = CURRENT "victim data is stale";
      cluster[c][line].victim := HELD;
      cluster[c][line].victim_value := message.value;
    else
      error "packet kind the cluster does not expect";
    end;
end;

ruleset s: Node; c: Node do
  rule "cluster receives a packet from a slice"
    down[s][c].count > 0
  ==>
  var message: Message;
  begin
    message := down[s][c].slot[0];
    Receive(down[s][c]);
    ClusterReceives(c, message, s = c);
  end;
end;

ruleset c: Node do
  rule "cluster receives a packet from the other cluster"
    peer[c].count > 0
  ==>
  var message: Message;
  begin
    message := peer[c].slot[0];
    Receive(peer[c]);
    ClusterReceives(c, message, false);
  end;
end;


-- Slice lookups of L2 requests

procedure PopSkid(s: Node);
begin
  for i := 0 to SKID_DEPTH - 1 do
    if i + 1 < SKID_DEPTH then
      slice[s].skid[i] := slice[s].skid[i + 1];
    end;
  end;
  undefine slice[s].skid[SKID_DEPTH - 1];
  slice[s].skid_count := slice[s].skid_count - 1;
end;

ruleset s: Node do

  rule "slice looks up an L2 read"
    slice[s].skid_count > 0 & slice[s].skid[0].kind = L2_READ
    & !TrackerHit(s, slice[s].skid[0].line, true)
  ==>
  var line: Line;
  begin
    line := slice[s].skid[0].line;
    if TagHit(s, line) then
      NewEntry(s, line, TRANSFER, SEND_FILL);
      slice[s].entry[line].state := slice[s].way.state;
      slice[s].entry[line].value := slice[s].way.value;
      slice[s].entry[line].requester := s;
      Rewrite(s, line, I);
    else
      SendHeader(down[s][s], MISS, line, I);
    end;
    PopSkid(s);
  end;

  rule "slice looks up an L2 castout"
    slice[s].skid_count > 0 & slice[s].skid[0].kind = L2_CASTOUT
    & !TrackerHit(s, slice[s].skid[0].line, true)
    & !CastoutEntryInSet(s) & !WayReserved(s)
  ==>
  var line: Line;
  begin
    line := slice[s].skid[0].line;
    assert MERGE_OWN_HIT | !TagHit(s, line) "castout of a line that its own L3 holds";
    NewEntry(s, line, OWN_CASTOUT, WAIT_SNOOP);
    slice[s].entry[line].state := slice[s].skid[0].state;
    SetGuard(s, line);
    PopSkid(s);
  end;

end;


-- Slice sends and receives data

ruleset s: Node; l: Line do

  rule "slice sends a fill"
    slice[s].entry[l].kind != FREE & slice[s].entry[l].phase = SEND_FILL
  ==>
  begin
    Send(down[s][slice[s].entry[l].requester], FILL, l, slice[s].entry[l].state, slice[s].entry[l].value);
    FreeEntry(s, l);
  end;

  rule "slice sends a dirty victim"
    slice[s].entry[l].kind = VICTIM & slice[s].entry[l].phase = SEND_VICTIM
  ==>
  begin
    SendHeader(down[s][s], VNOTICE, l, slice[s].entry[l].state);
    Send(down[s][s], VDATA, l, I, slice[s].way.value);
    slice[s].entry[l].phase := WAIT_WRITEBACK;
  end;

end;

ruleset c: Node; s: Node do
  rule "slice receives castout data"
    up[c][s].count > 0
    & !exists l: Line do
        slice[s].entry[l].kind = VICTIM & slice[s].entry[l].phase = SEND_VICTIM
      end
  ==>
  var line: Line;
  begin
    line := up[c][s].slot[0].line;
    assert CastoutType(slice[s].entry[line].kind) & slice[s].entry[line].phase = WAIT_DATA
           "castout data the slice does not expect";
    assert TagHit(s, line) "castout data for a way that lost its line";
    slice[s].way.value := up[c][s].slot[0].value;
    FreeEntry(s, line);
    Receive(up[c][s]);
  end;
end;


-- Combined response

rule "combined response"
  ring_count > 0
==>
var snoop: Snoop;
begin
  snoop := ring[0];
  for s: Node do
    SliceCresp(s, snoop);
  end;
  for c: Node do
    ClusterCresp(c, snoop);
  end;

  for i := 0 to RING_DEPTH - 2 do
    ring[i] := ring[i + 1];
  end;
  undefine ring[RING_DEPTH - 1];
  ring_count := ring_count - 1;
  for s: Node do
    for l: Line do
      if slice[s].entry[l].kind != FREE & slice[s].entry[l].phase = WAIT_CRESP then
        assert slice[s].entry[l].seq > 0 "entry missed its combined response";
        slice[s].entry[l].seq := slice[s].entry[l].seq - 1;
      end;
    end;
  end;
end;


-- Ownership

function Owners(l: Line): 0..8;
var count: 0..8;
begin
  count := 0;
  for c: Node do
    if cluster[c][l].state = E | Dirty(cluster[c][l].state) then
      count := count + 1;
    end;
  end;
  for s: Node do
    if TagHit(s, l) & (slice[s].way.state = E | Dirty(slice[s].way.state)) then
      count := count + 1;
    end;
  end;
  return count;
end;

function Suppliers(l: Line): 0..8;
var count: 0..8;
begin
  count := 0;
  for c: Node do
    if Supplies(cluster[c][l].state) then
      count := count + 1;
    end;
  end;
  for s: Node do
    if TagHit(s, l) & Supplies(slice[s].way.state) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Dirty holders include a line in flight under a victim entry or as an
-- exclusive fill.
function DirtyHolders(l: Line): 0..16;
var count: 0..16;
begin
  count := 0;
  for c: Node do
    if Dirty(cluster[c][l].state) then
      count := count + 1;
    end;
  end;
  for s: Node do
    if TagHit(s, l) & Dirty(slice[s].way.state) then
      count := count + 1;
    end;
    if slice[s].entry[l].kind = VICTIM then
      count := count + 1;
    end;
    if slice[s].entry[l].kind != FREE & slice[s].entry[l].phase = SEND_FILL
       & Dirty(slice[s].entry[l].state) then
      count := count + 1;
    end;
  end;
  for c: Node do
    for i := 0 to LINK_DEPTH - 1 do
      for s: Node do
        if i < down[s][c].count & down[s][c].slot[i].kind = FILL & down[s][c].slot[i].line = l
           & Dirty(down[s][c].slot[i].state) then
          count := count + 1;
        end;
      end;
      if i < peer[c].count & peer[c].slot[i].line = l & Dirty(peer[c].slot[i].state) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "at most one owner (E, O, M) per line"
  forall l: Line do Owners(l) <= 1 end;

invariant "at most one supplier (Ss, E, O, M) per line"
  forall l: Line do Suppliers(l) <= 1 end;

invariant "at most one dirty holder per line"
  forall l: Line do DirtyHolders(l) <= 1 end;


-- Data

invariant "every valid cluster copy holds the last written value"
  forall c: Node do forall l: Line do
    cluster[c][l].state != I -> cluster[c][l].value = CURRENT
  end end;

invariant "every valid L3 line holds the last written value"
  forall s: Node do
    slice[s].way.state != I
    & !(CastoutType(slice[s].entry[slice[s].way.line].kind)
        & slice[s].entry[slice[s].way.line].phase = WAIT_DATA)
    -> slice[s].way.value = CURRENT
  end;

invariant "memory is current when no cache holds the line dirty"
  forall l: Line do
    DirtyHolders(l) = 0
    & !exists c: Node do cluster[c][l].victim != NONE end
    -> memory[l] = CURRENT
  end;


-- Progress

liveness "every tracker entry is freed"
  forall s: Node do forall l: Line do slice[s].entry[l].kind = FREE end end;
