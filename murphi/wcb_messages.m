-- ============================================================================
-- wcb_messages.m  Slice ordering protocol as messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
-- One region, two scopes, three entries and one byte, held in the last line.
-- A run accepts at most STORES stores and any number of probes and releases.
-- The fill threshold is a full table. Region completion is left out (an open
-- entry drains when it is named or at the fill threshold), as are other
-- regions, the drain priority (any selectable entry may go next) and the
-- cycle timing, which the pipeline model has.

const
  ENTRIES   : 3;
  STORES    : 4;
  PROBES    : 2;
  RELEASES  : 2;
  EGRESS    : 2;
  BEATS     : 4;
  BYTE_BEAT : 3;
  FILL      : 3;

  -- Fault planted by the self-test in run.sh. Every real run uses 0.
  PLANT     : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Entry    : scalarset(ENTRIES);
  Scope    : enum { SCOPE_A, SCOPE_B };
  Phase    : enum { FREE, OPEN, CLOSED, DRAINING };
  Value    : 0..STORES;
  StoreId  : 1..STORES;
  Beat     : 0..BEATS - 1;
  BeatCount: 0..BEATS;
  EntrySet : array [Entry] of boolean;

  EntryRecord: record
    phase    : Phase;
    scope    : Scope;
    value    : Value;
    has_pred : boolean;
    pred     : Entry;
    bars     : 0..PROBES + 1;
    reads    : BeatCount;
  end;

  ProbeRecord: record
    mask     : EntrySet;
    expect   : Value;
  end;

  ReleaseRecord: record
    snapshot : EntrySet;
  end;

  BeatMessage: record
    entry    : Entry;
    beat     : Beat;
    value    : Value;
  end;

  Outstanding: record
    scope    : Scope;
    covered  : Value;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- slice
  table                 : array [Entry] of EntryRecord;
  older                 : array [Entry] of EntrySet;
  probe_queue           : array [0..PROBES - 1] of ProbeRecord;
  probe_count           : 0..PROBES;
  probe_out             : boolean;
  probe_out_expect      : Value;
  release_queue         : array [0..RELEASES - 1] of ReleaseRecord;
  release_count         : 0..RELEASES;
  reading               : boolean;
  read_entry            : Entry;

  -- channels
  egress                : array [0..EGRESS - 1] of BeatMessage;
  egress_count          : 0..EGRESS;
  retire_messages       : array [0..ENTRIES - 1] of Entry;
  retire_count          : 0..ENTRIES;
  release_messages      : array [0..RELEASES - 1] of Scope;
  release_message_count : 0..RELEASES;
  done_messages         : 0..RELEASES;

  -- L2
  image                 : Value;
  l2_busy               : boolean;
  l2_entry              : Entry;
  l2_next               : Beat;

  -- top
  top_queue             : array [0..RELEASES - 1] of Outstanding;
  top_count             : 0..RELEASES;

  -- crossbar and store history
  quiet                 : boolean;
  stores                : Value;
  store_scope           : array [StoreId] of Scope;
  holder                : array [StoreId] of Entry;
  landed                : array [StoreId] of boolean;

-- ----------------------------------------------------------------------------
-- Table helpers
-- ----------------------------------------------------------------------------

function valid(e: Entry): boolean;
begin
  return table[e].phase != FREE;
end;

function writable(e: Entry): boolean;
begin
  return table[e].phase = OPEN | table[e].phase = CLOSED;
end;

function has_tail(): boolean;
begin
  return exists e: Entry do valid(e) endexists;
end;

function tail(): Entry;
begin
  for e: Entry do
    if valid(e) & !(exists f: Entry do older[e][f] endexists) then
      return e;
    end;
  end;
  error "no tail";
end;

function fill(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if valid(e) then
      n := n + 1;
    end;
  end;
  return n;
end;

function probes_in_flight(): 0..PROBES + 1;
begin
  return probe_count + (probe_out ? 1 : 0);
end;

-- e itself or a younger entry of its region is named
function named(e: Entry): boolean;
begin
  for f: Entry do
    if valid(f) & (f = e | older[e][f]) then
      for r: 0..RELEASES - 1 do
        if r < release_count & release_queue[r].snapshot[f] then
          return true;
        end;
      end;
      for p: 0..PROBES - 1 do
        if p < probe_count & probe_queue[p].mask[f] then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function eligible(e: Entry): boolean;
begin
  if PLANT = 5 then
    return table[e].phase = CLOSED | fill() >= FILL;
  end;
  return writable(e)
         & (table[e].phase = CLOSED | fill() >= FILL | named(e));
end;

function selectable(e: Entry): boolean;
begin
  return eligible(e) & !table[e].has_pred & table[e].bars = 0;
end;

function can_store(): boolean;
begin
  return !quiet & stores < STORES;
end;

function merges(s: Scope): boolean;
var t: Entry;
begin
  if PLANT = 3 then
    return exists e: Entry do writable(e) & table[e].scope = s endexists;
  end;
  if !has_tail() then
    return false;
  end;
  t := tail();
  return table[t].phase = OPEN & table[t].scope = s;
end;

procedure free_entry(e: Entry);
begin
  for f: Entry do
    older[e][f] := false;
    older[f][e] := false;
    if valid(f) & table[f].has_pred & table[f].pred = e then
      table[f].has_pred := false;
      undefine table[f].pred;
    end;
  end;
  for p: 0..PROBES - 1 do
    if p < probe_count then
      probe_queue[p].mask[e] := false;
    end;
  end;
  for r: 0..RELEASES - 1 do
    if r < release_count then
      release_queue[r].snapshot[e] := false;
    end;
  end;
  undefine table[e];
  table[e].phase := FREE;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for e: Entry do
    undefine table[e];
    table[e].phase := FREE;
    for f: Entry do
      older[e][f] := false;
    end;
  end;
  undefine probe_queue;
  probe_count := 0;
  probe_out := false;
  undefine probe_out_expect;
  undefine release_queue;
  release_count := 0;
  reading := false;
  undefine read_entry;

  undefine egress;
  egress_count := 0;
  undefine retire_messages;
  retire_count := 0;
  undefine release_messages;
  release_message_count := 0;
  done_messages := 0;

  image := 0;
  l2_busy := false;
  undefine l2_entry;
  undefine l2_next;

  undefine top_queue;
  top_count := 0;

  quiet := false;
  stores := 0;
  undefine store_scope;
  undefine holder;
  for k: StoreId do
    landed[k] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Crossbar stores and probes
-- ----------------------------------------------------------------------------

ruleset s: Scope do
  rule "store merges"
    can_store() & merges(s)
  ==>
  var t: Entry;
  begin
    if PLANT = 3 then
      for e: Entry do
        if writable(e) & table[e].scope = s
           & !(exists f: Entry do older[e][f] & writable(f) & table[f].scope = s endexists) then
          t := e;
        end;
      end;
    else
      t := tail();
    end;
    stores := stores + 1;
    store_scope[stores] := s;
    holder[stores] := t;
    table[t].value := stores;
    cover "store merges" true;
  end;
end;

ruleset s: Scope; n: Entry do
  rule "store allocates"
    can_store() & !merges(s) & table[n].phase = FREE
  ==>
  var t: Entry;
  begin
    stores := stores + 1;
    store_scope[stores] := s;
    holder[stores] := n;

    table[n].has_pred := false;
    undefine table[n].pred;
    if has_tail() then
      t := tail();
      table[n].has_pred := true;
      table[n].pred := t;
      cover "store closes the open entry of another scope" table[t].phase = OPEN;
      cover "store allocates behind a draining entry" table[t].phase = DRAINING;
      if table[t].phase = OPEN then
        table[t].phase := CLOSED;
      end;
    end;

    table[n].phase := OPEN;
    table[n].scope := s;
    table[n].value := stores;
    table[n].reads := 0;
    table[n].bars := (PLANT = 1) ? 0 : probes_in_flight();
    cover "new entry barred by a probe" table[n].bars > 0;

    for e: Entry do
      if valid(e) & e != n then
        older[e][n] := true;
      end;
    end;
  end;
end;

rule "probe matches"
  !quiet & probe_count < PROBES
==>
begin
  cover "probe hits an open entry" exists e: Entry do table[e].phase = OPEN endexists;
  cover "probe hits an entry whose last beat is taken" retire_count > 0;
  for e: Entry do
    probe_queue[probe_count].mask[e] := valid(e);
    if table[e].phase = OPEN & PLANT != 2 then
      table[e].phase := CLOSED;
    end;
  end;
  probe_queue[probe_count].expect := stores;
  probe_count := probe_count + 1;
end;

rule "crossbar goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- Every rule of a quiet run retires work, so each path ends. The verifier
-- runs with stuck detection, which makes any end short of this rule an error.
rule "quiet run complete"
  quiet & top_count = 0 & probe_count = 0 & !probe_out
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Slice drain engine
-- ----------------------------------------------------------------------------

ruleset e: Entry do
  rule "drain selects"
    !reading & selectable(e)
  ==>
  begin
    cover "open entry drains" table[e].phase = OPEN;
    table[e].phase := DRAINING;
    reading := true;
    read_entry := e;
  end;
end;

rule "drain reads beat"
  reading & egress_count < EGRESS
==>
var e: Entry;
begin
  e := read_entry;
  egress[egress_count].entry := e;
  egress[egress_count].beat := table[e].reads;
  if table[e].reads = BYTE_BEAT then
    egress[egress_count].value := table[e].value;
  else
    undefine egress[egress_count].value;
  end;
  egress_count := egress_count + 1;
  table[e].reads := table[e].reads + 1;

  if table[e].reads = BEATS then
    reading := false;
    undefine read_entry;
    if PLANT = 4 then
      for p: 0..PROBES - 1 do
        if p < probe_count then
          probe_queue[p].mask[e] := false;
        end;
      end;
      for r: 0..RELEASES - 1 do
        if r < release_count then
          release_queue[r].snapshot[e] := false;
        end;
      end;
    end;
  end;
end;

rule "slice retires entry"
  retire_count > 0
==>
var e: Entry;
begin
  e := retire_messages[0];
  for i: 0..ENTRIES - 2 do
    if i + 1 < retire_count then
      retire_messages[i] := retire_messages[i + 1];
    end;
  end;
  retire_count := retire_count - 1;
  undefine retire_messages[retire_count];

  assert table[e].phase = DRAINING & table[e].reads = BEATS "retire of an entry that is not drained";
  free_entry(e);
end;

-- ----------------------------------------------------------------------------
-- Slice probe pass-through and releases
-- ----------------------------------------------------------------------------

rule "probe passes"
  probe_count > 0 & !probe_out
  & !(exists e: Entry do probe_queue[0].mask[e] endexists)
==>
begin
  probe_out := true;
  probe_out_expect := probe_queue[0].expect;
  for p: 0..PROBES - 2 do
    if p + 1 < probe_count then
      probe_queue[p] := probe_queue[p + 1];
    end;
  end;
  probe_count := probe_count - 1;
  undefine probe_queue[probe_count];
end;

rule "slice takes release"
  release_message_count > 0
==>
var s: Scope;
begin
  s := release_messages[0];
  for i: 0..RELEASES - 2 do
    if i + 1 < release_message_count then
      release_messages[i] := release_messages[i + 1];
    end;
  end;
  release_message_count := release_message_count - 1;
  undefine release_messages[release_message_count];

  assert release_count < RELEASES "release with a full release queue";
  cover "release while an entry of the other scope is valid" exists e: Entry do valid(e) & table[e].scope != s endexists;
  for e: Entry do
    release_queue[release_count].snapshot[e] := valid(e) & table[e].scope = s;
  end;
  release_count := release_count + 1;
end;

rule "slice reports release done"
  release_count > 0
  & !(exists e: Entry do release_queue[0].snapshot[e] endexists)
==>
begin
  for r: 0..RELEASES - 2 do
    if r + 1 < release_count then
      release_queue[r] := release_queue[r + 1];
    end;
  end;
  release_count := release_count - 1;
  undefine release_queue[release_count];

  assert done_messages < RELEASES "done channel overflow";
  done_messages := done_messages + 1;
end;

-- ----------------------------------------------------------------------------
-- L2 drain beats and probe_out
-- ----------------------------------------------------------------------------

rule "L2 takes beat"
  egress_count > 0
==>
var m: BeatMessage;
begin
  m := egress[0];
  for i: 0..EGRESS - 2 do
    if i + 1 < egress_count then
      egress[i] := egress[i + 1];
    end;
  end;
  egress_count := egress_count - 1;
  undefine egress[egress_count];

  if l2_busy then
    assert m.entry = l2_entry & m.beat = l2_next "beat out of sequence";
  else
    assert m.beat = 0 "region starts with a later beat";
  end;

  if m.beat = BYTE_BEAT then
    image := m.value;
  end;

  if m.beat = BEATS - 1 then
    l2_busy := false;
    undefine l2_entry;
    undefine l2_next;
    for k: StoreId do
      if !isundefined(holder[k]) then
        if holder[k] = m.entry then
          landed[k] := true;
          undefine holder[k];
        end;
      end;
    end;
    retire_messages[retire_count] := m.entry;
    retire_count := retire_count + 1;
  else
    l2_busy := true;
    l2_entry := m.entry;
    l2_next := m.beat + 1;
  end;
end;

rule "L2 takes probe"
  probe_out
==>
begin
  assert image = probe_out_expect "probe_out sees an L2 image other than its stores";
  cover "probe passes after its stores drained" probe_out_expect > 0;
  for k: StoreId do
    if k <= probe_out_expect then
      assert landed[k] "probe_out before a covered store drained";
    end;
  end;

  probe_out := false;
  undefine probe_out_expect;
  for e: Entry do
    if valid(e) & table[e].bars > 0 then
      table[e].bars := table[e].bars - 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Top release sequencer
-- ----------------------------------------------------------------------------

ruleset s: Scope do
  rule "top accepts release"
    !quiet & top_count < RELEASES
  ==>
  begin
    top_queue[top_count].scope := s;
    top_queue[top_count].covered := stores;
    top_count := top_count + 1;
    release_messages[release_message_count] := s;
    release_message_count := release_message_count + 1;
  end;
end;

rule "top acknowledges release"
  done_messages > 0
==>
begin
  assert top_count > 0 "done without an outstanding release";
  cover "release acknowledged after its stores drained" top_queue[0].covered > 0;
  for k: StoreId do
    if k <= top_queue[0].covered & store_scope[k] = top_queue[0].scope then
      assert landed[k] "release acknowledged before a covered store drained";
    end;
  end;

  for r: 0..RELEASES - 2 do
    if r + 1 < top_count then
      top_queue[r] := top_queue[r + 1];
    end;
  end;
  top_count := top_count - 1;
  undefine top_queue[top_count];
  done_messages := done_messages - 1;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one open entry, the youngest"
  forall e: Entry do
    table[e].phase = OPEN -> !(exists f: Entry do older[e][f] endexists)
  endforall;

invariant "entries of the region in one age order"
  forall e: Entry do forall f: Entry do
    (valid(e) & valid(f) & e != f) -> (older[e][f] != older[f][e])
  endforall endforall;

invariant "free entries are in no mask or snapshot"
  forall e: Entry do
    !valid(e) ->
      (forall p: 0..PROBES - 1 do p < probe_count -> !probe_queue[p].mask[e] endforall)
      & (forall r: 0..RELEASES - 1 do r < release_count -> !release_queue[r].snapshot[e] endforall)
  endforall;

invariant "draining entry owned by the read pointer or the egress path"
  forall e: Entry do
    table[e].phase = DRAINING ->
      ((reading & read_entry = e) | table[e].reads = BEATS)
  endforall;

invariant "final byte is the last store"
  (stores > 0 & forall k: StoreId do k <= stores -> landed[k] endforall)
  -> image = stores;

