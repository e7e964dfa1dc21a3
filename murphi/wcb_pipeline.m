-- ============================================================================
-- wcb_pipeline.m  Slice pipeline cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
-- Cut to run in minutes: three entries, regions of two lines of two bytes
-- (two beats), probe, release and egress queues of two, and at most STORES
-- stores per run. run.sh also checks two entries with four stores, the
-- smallest size at which the two-free rule of store_ready meets a full table.
-- Left out are other regions, and with them the drain priority, which only
-- orders regions. Partial stores come only from scope A to line 0. The fill
-- threshold is a full table. Memory BIST and reset are out of scope. Rows of
-- a freed entry hold STALE with every mask bit set, the worst case that an
-- earlier occupant can leave.

const
  ENTRIES    : 3;
  LINES      : 2;
  BYTES      : 2;
  STORES     : 3;
  PROBES     : 2;
  RELEASES   : 2;
  EGRESS     : 2;
  FILL       : 3;
  STALE      : STORES + 1;

  -- Fault planted by the self-test in run.sh. Every real run uses 0.
  PLANT      : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Entry     : scalarset(ENTRIES);
  Line      : 0..LINES - 1;
  Byte      : 0..BYTES - 1;
  Scope     : enum { SCOPE_A, SCOPE_B };
  Phase     : enum { OPEN, CLOSED, DRAINING };
  Enables   : enum { LOW_BYTE, FULL_LINE };
  StoreIn   : enum { NO_STORE, A0_LOW, A0_FULL, A1_FULL, B0_FULL, B1_FULL };
  ReleaseIn : enum { NO_RELEASE, RELEASE_A, RELEASE_B };
  Value     : 0..STALE;
  Count     : 0..STORES;
  StoreId   : 1..STORES;
  EntrySet  : array [Entry] of boolean;
  LineFlags : array [Line] of boolean;
  Bytes     : array [Byte] of Value;
  ByteFlags : array [Byte] of boolean;

  EntryRecord: record
    valid    : boolean;
    scope    : Scope;
    phase    : Phase;
    has_pred : boolean;
    pred     : Entry;
    bars     : 0..PROBES + 1;
    written  : LineFlags;
    full     : LineFlags;
  end;

  Row: record
    data     : Bytes;
    mask     : ByteFlags;
  end;

  StoreIngress: record
    valid    : boolean;
    scope    : Scope;
    line     : Line;
    enables  : Enables;
    id       : StoreId;
  end;

  WriteStage: record
    valid    : boolean;
    entry    : Entry;
    line     : Line;
    first    : boolean;
    enables  : Enables;
    id       : StoreId;
  end;

  ProbeStage: record
    valid    : boolean;
    expect   : Count;
  end;

  ProbeRecord: record
    mask     : EntrySet;
    expect   : Count;
  end;

  ReleaseStage: record
    valid    : boolean;
    scope    : Scope;
    covered  : Count;
  end;

  ReleaseRecord: record
    scope    : Scope;
    snapshot : EntrySet;
    covered  : Count;
  end;

  Selection: record
    entry    : Entry;
    line     : Line;
    wait     : 0..1;
  end;

  ReadStage: record
    valid    : boolean;
    entry    : Entry;
    line     : Line;
  end;

  BeatRecord: record
    entry    : Entry;
    line     : Line;
    data     : Bytes;
    be       : ByteFlags;
  end;

  RetireEvent: record
    valid    : boolean;
    entry    : Entry;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- port flops
  store_ready    : boolean;
  probe_in_ready : boolean;

  -- store path
  ingress        : StoreIngress;
  write_stage    : WriteStage;

  -- region table and macros
  table          : array [Entry] of EntryRecord;
  older          : array [Entry] of EntrySet;
  sram           : array [Entry] of array [Line] of Row;
  retire         : RetireEvent;

  -- probe path
  probe_ingress  : ProbeStage;
  probe_queue    : array [0..PROBES - 1] of ProbeRecord;
  probe_count    : 0..PROBES;
  probe_out      : ProbeStage;

  -- releases
  release_stage  : ReleaseStage;
  release_queue  : array [0..RELEASES - 1] of ReleaseRecord;
  release_count  : 0..RELEASES;

  -- drain
  selection      : array [0..1] of Selection;
  select_count   : 0..2;
  read_stage     : ReadStage;
  egress         : array [0..EGRESS - 1] of BeatRecord;
  egress_count   : 0..EGRESS;

  -- L2 image of the region
  image          : array [Line] of Bytes;

  -- store history
  stores         : Count;
  store_line     : array [StoreId] of Line;
  store_enables  : array [StoreId] of Enables;
  store_scope    : array [StoreId] of Scope;
  holder         : array [StoreId] of Entry;
  landed         : array [StoreId] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function writes_byte(k: StoreId; l: Line; b: Byte): boolean;
begin
  return store_line[k] = l & (store_enables[k] = FULL_LINE | b = 0);
end;

-- byte of the region after stores 1..m in acceptance order
function expected(m: Count; l: Line; b: Byte): Value;
var v: Value;
begin
  v := 0;
  for k: StoreId do
    if k <= m then
      if writes_byte(k, l, b) then
        v := k;
      end;
    end;
  end;
  return v;
end;

function fill(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if table[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function complete(e: Entry): boolean;
begin
  return forall l: Line do table[e].full[l] endforall;
end;

-- e itself or a younger entry of its region is named
function named(e: Entry): boolean;
begin
  for f: Entry do
    if table[f].valid & (f = e | older[e][f]) then
      for r: 0..RELEASES - 1 do
        if r < release_count then
          if release_queue[r].snapshot[f] then
            return true;
          end;
        end;
      end;
      for p: 0..PROBES - 1 do
        if p < probe_count then
          if probe_queue[p].mask[f] then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function eligible(e: Entry): boolean;
begin
  return table[e].phase = CLOSED | complete(e) | fill() >= FILL | named(e);
end;

function candidate(e: Entry): boolean;
begin
  return table[e].valid & table[e].phase != DRAINING
         & !table[e].has_pred & table[e].bars = 0 & eligible(e);
end;

-- ----------------------------------------------------------------------------
-- Start after reset
-- ----------------------------------------------------------------------------

startstate
begin
  store_ready := false;
  probe_in_ready := false;

  undefine ingress;
  ingress.valid := false;
  undefine write_stage;
  write_stage.valid := false;

  for e: Entry do
    undefine table[e];
    table[e].valid := false;
    for f: Entry do
      older[e][f] := false;
    end;
    for l: Line do
      for b: Byte do
        sram[e][l].data[b] := STALE;
        sram[e][l].mask[b] := true;
      end;
    end;
  end;
  undefine retire;
  retire.valid := false;

  undefine probe_ingress;
  probe_ingress.valid := false;
  undefine probe_queue;
  probe_count := 0;
  undefine probe_out;
  probe_out.valid := false;

  undefine release_stage;
  release_stage.valid := false;
  undefine release_queue;
  release_count := 0;

  undefine selection;
  select_count := 0;
  undefine read_stage;
  read_stage.valid := false;
  undefine egress;
  egress_count := 0;

  for l: Line do
    for b: Byte do
      image[l][b] := 0;
    end;
  end;

  stores := 0;
  undefine store_line;
  undefine store_enables;
  undefine store_scope;
  undefine holder;
  for k: StoreId do
    landed[k] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

ruleset store: StoreIn; probe: boolean; release: ReleaseIn;
        drain_ready: boolean; probe_out_ready: boolean do
rule "cycle"
  (store != NO_STORE -> (store_ready & stores < STORES))
  & (probe -> probe_in_ready)
  & (release != NO_RELEASE -> release_count + (release_stage.valid ? 1 : 0) < RELEASES)
  & (egress_count = 0 -> drain_ready)
  & (!probe_out.valid -> probe_out_ready)
==>
var
  present     : EntrySet;
  seen        : EntrySet;
  retiring    : boolean;
  gone        : Entry;
  has_tail    : boolean;
  tail        : Entry;
  merge       : boolean;
  allocate    : boolean;
  fresh       : Entry;
  target      : Entry;
  first       : boolean;
  hit         : EntrySet;
  snap        : EntrySet;
  ready_entry : EntrySet;
  selected    : boolean;
  chosen      : Entry;
  read        : boolean;
  read_entry  : Entry;
  read_line   : Line;
  beat_taken  : boolean;
  beat        : BeatRecord;
  out_taken   : boolean;
  pass        : boolean;
  done        : boolean;
  bars_new    : 0..PROBES + 1;
  progress    : boolean;
begin
  -- retire event of this cycle
  retiring := retire.valid;
  if retiring then
    gone := retire.entry;
  end;
  for e: Entry do
    present[e] := table[e].valid & !(retiring & e = gone);
    seen[e] := (PLANT = 3) ? table[e].valid : present[e];
  end;

  -- handshakes and queue heads
  beat_taken := egress_count > 0 & drain_ready;
  if beat_taken then
    beat := egress[0];
  end;
  out_taken := probe_out.valid & probe_out_ready;
  pass := probe_count > 0 & (!probe_out.valid | out_taken);
  if pass then
    pass := !(exists e: Entry do probe_queue[0].mask[e] endexists);
  end;
  done := release_count > 0;
  if done then
    done := !(exists e: Entry do release_queue[0].snapshot[e] endexists);
  end;

  -- store match against the tail
  has_tail := false;
  for e: Entry do
    if present[e] & !(exists f: Entry do present[f] & older[e][f] endexists) then
      has_tail := true;
      tail := e;
    end;
  end;
  merge := ingress.valid & has_tail;
  if merge then
    merge := table[tail].phase = OPEN & table[tail].scope = ingress.scope;
  end;
  allocate := ingress.valid & !merge;
  if allocate then
    assert exists e: Entry do !table[e].valid endexists "store accepted without a free entry";
    for e: Entry do
      if !table[e].valid then
        fresh := e;
      end;
    end;
    target := fresh;
    first := true;
  elsif merge then
    target := tail;
    first := !table[tail].written[ingress.line];
  end;

  -- probes barring a new entry
  bars_new := probe_count;
  if PLANT = 7 then
    if pass then
      bars_new := bars_new - 1;
    end;
  elsif probe_out.valid & !out_taken then
    bars_new := bars_new + 1;
  end;
  if PLANT = 4 then
    bars_new := 0;
  end;

  -- probe match after the store
  for e: Entry do
    hit[e] := probe_ingress.valid & seen[e];
  end;
  if probe_ingress.valid & ingress.valid then
    hit[target] := true;
  end;

  -- release snapshot with the store
  for e: Entry do
    snap[e] := release_stage.valid & seen[e];
    if snap[e] then
      snap[e] := table[e].scope = release_stage.scope;
    end;
  end;
  if release_stage.valid & ingress.valid then
    if ingress.scope = release_stage.scope then
      snap[target] := true;
    end;
  end;

  -- oldest candidate selected
  selected := false;
  if select_count < 2 then
    for e: Entry do
      ready_entry[e] := candidate(e);
    end;
    for e: Entry do
      if ready_entry[e] & !(exists f: Entry do ready_entry[f] & older[f][e] endexists) then
        selected := true;
        chosen := e;
      end;
    end;
  end;

  -- read issue against credits
  read := select_count > 0 & egress_count + (read_stage.valid ? 1 : 0) < EGRESS;
  if read then
    read := selection[0].wait = 0;
  end;
  if read then
    read_entry := selection[0].entry;
    read_line := selection[0].line;
    if write_stage.valid then
      assert !(write_stage.entry = read_entry & write_stage.line = read_line)
        "read meets a write of the same row";
    end;
  end;

  -- colliding cases reached
  cover "store merges" merge;
  cover "store merges into a line not yet written" merge & first;
  cover "store closes the open entry of another scope" allocate & has_tail & table[tail].phase = OPEN;
  cover "store merges into the entry selected this cycle" merge & selected & chosen = tail;
  cover "store and probe in one cycle 1" ingress.valid & probe_ingress.valid;
  cover "store and release in one cycle 1" ingress.valid & release_stage.valid;
  cover "probe in a retire cycle" probe_ingress.valid & retiring;
  cover "release in a retire cycle" release_stage.valid & retiring;
  cover "probe held behind its mask" probe_count > 0 & exists e: Entry do probe_queue[0].mask[e] endexists;
  cover "second probe waits behind a held probe" probe_count = PROBES & exists e: Entry do probe_queue[0].mask[e] endexists;
  cover "entry barred while probe_out stalls" probe_out.valid & !probe_out_ready & exists e: Entry do table[e].valid & table[e].bars > 0 endexists;
  cover "release done after its stores drained"
    done & exists k: StoreId do
      k <= release_queue[0].covered & store_scope[k] = release_queue[0].scope endexists;
  cover "probe passes after its stores drained" out_taken & probe_out.expect > 0;
  cover "table full" fill() = ENTRIES;
  cover "drain stalled with a full egress queue" egress_count = EGRESS & !drain_ready;
  cover "unwritten line drains with no enables" beat_taken & forall b: Byte do !beat.be[b] endforall;

  -- with two entries the two-free rule admits no store behind a valid entry
  cover "store allocates behind a draining entry"
    ENTRIES < 3 | (allocate & has_tail & table[tail].phase = DRAINING);
  cover "store allocates in a retire cycle" ENTRIES < 3 | (allocate & retiring);

  -- With idle inputs and ready ports, a cycle with nothing in flight leaves
  -- the state as it is, so a probe or release still queued then waits forever.
  progress := retiring | ingress.valid | write_stage.valid | selected
              | select_count > 0 | read_stage.valid | egress_count > 0
              | pass | done | probe_ingress.valid | release_stage.valid | probe_out.valid;
  if store = NO_STORE & !probe & release = NO_RELEASE & drain_ready & probe_out_ready & !progress then
    assert release_count = 0 & probe_count = 0 "probe or release waits with nothing in flight";
  end;

  -- probe_out handshake
  if out_taken then
    assert !beat_taken "drain and probe_out handshakes of one region in one cycle";
    for l: Line do
      for b: Byte do
        assert image[l][b] = expected(probe_out.expect, l, b)
          "probe_out sees an L2 image other than its stores";
      end;
    end;
    for k: StoreId do
      if k <= probe_out.expect then
        assert landed[k] "probe_out before a covered store drained";
      end;
    end;
  end;
  if (out_taken & PLANT != 7) | (pass & PLANT = 7) then
    for e: Entry do
      if table[e].valid & table[e].bars > 0 then
        table[e].bars := table[e].bars - 1;
      end;
    end;
  end;

  -- drain handshake
  if beat_taken then
    for b: Byte do
      if beat.be[b] then
        assert beat.data[b] != STALE "stale byte drained";
        image[beat.line][b] := beat.data[b];
      end;
    end;
    for i: 0..EGRESS - 2 do
      if i + 1 < egress_count then
        egress[i] := egress[i + 1];
      end;
    end;
    egress_count := egress_count - 1;
    undefine egress[egress_count];
    if beat.line = LINES - 1 then
      for k: StoreId do
        if !isundefined(holder[k]) then
          if holder[k] = beat.entry then
            landed[k] := true;
            undefine holder[k];
          end;
        end;
      end;
    end;
  end;

  -- egress push of the last read
  if read_stage.valid then
    assert egress_count < EGRESS "egress queue overflow";
    egress[egress_count].entry := read_stage.entry;
    egress[egress_count].line := read_stage.line;
    for b: Byte do
      egress[egress_count].be[b] := sram[read_stage.entry][read_stage.line].mask[b];
      if PLANT != 9 then
        egress[egress_count].be[b] := egress[egress_count].be[b]
                                      & table[read_stage.entry].written[read_stage.line];
      end;
      if egress[egress_count].be[b] then
        egress[egress_count].data[b] := sram[read_stage.entry][read_stage.line].data[b];
      else
        undefine egress[egress_count].data[b];
      end;
    end;
    egress_count := egress_count + 1;
  end;

  -- release done at the pop
  if done then
    for k: StoreId do
      if k <= release_queue[0].covered then
        if store_scope[k] = release_queue[0].scope then
          assert landed[k] "release done before a covered store drained";
        end;
      end;
    end;
    for r: 0..RELEASES - 2 do
      if r + 1 < release_count then
        release_queue[r] := release_queue[r + 1];
      end;
    end;
    release_count := release_count - 1;
    undefine release_queue[release_count];
  end;

  -- probe pass
  if pass then
    probe_out.valid := true;
    probe_out.expect := probe_queue[0].expect;
    for p: 0..PROBES - 2 do
      if p + 1 < probe_count then
        probe_queue[p] := probe_queue[p + 1];
      end;
    end;
    probe_count := probe_count - 1;
    undefine probe_queue[probe_count];
  elsif out_taken then
    undefine probe_out;
    probe_out.valid := false;
  end;

  -- retired entry freed
  if retiring then
    assert table[gone].phase = DRAINING "retire of an entry that is not draining";
    for f: Entry do
      older[gone][f] := false;
      older[f][gone] := false;
      if table[f].valid & table[f].has_pred then
        if table[f].pred = gone then
          table[f].has_pred := false;
          undefine table[f].pred;
        end;
      end;
    end;
    for p: 0..PROBES - 1 do
      if p < probe_count then
        probe_queue[p].mask[gone] := false;
      end;
    end;
    for r: 0..RELEASES - 1 do
      if r < release_count then
        release_queue[r].snapshot[gone] := false;
      end;
    end;
    undefine table[gone];
    table[gone].valid := false;
    for l: Line do
      for b: Byte do
        sram[gone][l].data[b] := STALE;
        sram[gone][l].mask[b] := true;
      end;
    end;
  end;

  -- store cycle 2 macro write
  if write_stage.valid then
    for b: Byte do
      if write_stage.enables = FULL_LINE | b = 0 then
        sram[write_stage.entry][write_stage.line].data[b] := write_stage.id;
        sram[write_stage.entry][write_stage.line].mask[b] := true;
      elsif write_stage.first then
        sram[write_stage.entry][write_stage.line].mask[b] := false;
      end;
    end;
    if PLANT = 8 then
      table[write_stage.entry].written[write_stage.line] := true;
      if write_stage.enables = FULL_LINE then
        table[write_stage.entry].full[write_stage.line] := true;
      end;
    end;
  end;

  -- store cycle 1 table update
  if allocate then
    table[fresh].valid := true;
    table[fresh].scope := ingress.scope;
    table[fresh].phase := OPEN;
    table[fresh].bars := bars_new;
    table[fresh].has_pred := has_tail;
    if has_tail then
      table[fresh].pred := tail;
      if table[tail].phase = OPEN then
        table[tail].phase := CLOSED;
      end;
    else
      undefine table[fresh].pred;
    end;
    for l: Line do
      table[fresh].written[l] := false;
      table[fresh].full[l] := false;
    end;
    for e: Entry do
      if table[e].valid & e != fresh then
        older[e][fresh] := true;
      end;
    end;
  end;
  if ingress.valid then
    holder[ingress.id] := target;
    if allocate | PLANT != 8 then
      table[target].written[ingress.line] := true;
      if ingress.enables = FULL_LINE then
        table[target].full[ingress.line] := true;
      end;
    end;
  end;

  -- probe closes its open hit
  if probe_ingress.valid then
    assert probe_count < PROBES "probe queue overflow";
    for e: Entry do
      if hit[e] & table[e].valid & PLANT != 5 then
        if table[e].phase = OPEN then
          table[e].phase := CLOSED;
        end;
      end;
    end;
    probe_queue[probe_count].mask := hit;
    probe_queue[probe_count].expect := probe_ingress.expect;
    probe_count := probe_count + 1;
  end;

  -- release snapshot queued
  if release_stage.valid then
    assert release_count < RELEASES "release queue overflow";
    release_queue[release_count].scope := release_stage.scope;
    release_queue[release_count].snapshot := snap;
    release_queue[release_count].covered := release_stage.covered;
    release_count := release_count + 1;
  end;

  -- select closes the entry
  if selected then
    table[chosen].phase := DRAINING;
  end;

  -- selections advance
  for i: 0..1 do
    if i < select_count then
      if selection[i].wait > 0 then
        selection[i].wait := selection[i].wait - 1;
      end;
    end;
  end;
  if read then
    if read_line = LINES - 1 then
      selection[0] := selection[1];
      select_count := select_count - 1;
      undefine selection[1];
    else
      selection[0].line := read_line + 1;
    end;
  end;
  if selected then
    selection[select_count].entry := chosen;
    selection[select_count].line := 0;
    selection[select_count].wait := (PLANT = 6) ? 0 : 1;
    select_count := select_count + 1;
  end;
  if read then
    read_stage.valid := true;
    read_stage.entry := read_entry;
    read_stage.line := read_line;
  else
    undefine read_stage;
    read_stage.valid := false;
  end;

  -- completion at the last read
  if PLANT = 2 & read then
    if read_line = LINES - 1 then
      for p: 0..PROBES - 1 do
        if p < probe_count then
          probe_queue[p].mask[read_entry] := false;
        end;
      end;
      for r: 0..RELEASES - 1 do
        if r < release_count then
          release_queue[r].snapshot[read_entry] := false;
        end;
      end;
    end;
  end;

  -- registered retire event
  if beat_taken & beat.line = LINES - 1 then
    retire.valid := true;
    retire.entry := beat.entry;
  else
    undefine retire;
    retire.valid := false;
  end;

  -- port ready flops
  if PLANT = 1 then
    store_ready := ENTRIES - fill() >= 1;
  else
    store_ready := ENTRIES - fill() >= 2;
  end;
  probe_in_ready := probe_count + (probe ? 1 : 0) + 1 <= PROBES;

  -- write stage
  if ingress.valid then
    write_stage.valid := true;
    write_stage.entry := target;
    write_stage.line := ingress.line;
    write_stage.first := first;
    write_stage.enables := ingress.enables;
    write_stage.id := ingress.id;
  else
    undefine write_stage;
    write_stage.valid := false;
  end;

  -- ingress registers
  if store != NO_STORE then
    stores := stores + 1;
    ingress.valid := true;
    switch store
      case A0_LOW, A0_FULL, A1_FULL: ingress.scope := SCOPE_A;
      else ingress.scope := SCOPE_B;
    end;
    switch store
      case A0_LOW, A0_FULL, B0_FULL: ingress.line := 0;
      else ingress.line := 1;
    end;
    switch store
      case A0_LOW: ingress.enables := LOW_BYTE;
      else ingress.enables := FULL_LINE;
    end;
    ingress.id := stores;
    store_line[stores] := ingress.line;
    store_enables[stores] := ingress.enables;
    store_scope[stores] := ingress.scope;
  else
    undefine ingress;
    ingress.valid := false;
  end;

  if probe then
    probe_ingress.valid := true;
    probe_ingress.expect := stores;
  else
    undefine probe_ingress;
    probe_ingress.valid := false;
  end;

  if release != NO_RELEASE then
    release_stage.valid := true;
    release_stage.scope := (release = RELEASE_A) ? SCOPE_A : SCOPE_B;
    release_stage.covered := stores;
  else
    undefine release_stage;
    release_stage.valid := false;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one open entry, the youngest"
  forall e: Entry do
    (table[e].valid & table[e].phase = OPEN)
      -> !(exists f: Entry do table[f].valid & older[e][f] endexists)
  endforall;

invariant "entries of the region in one age order"
  forall e: Entry do forall f: Entry do
    (table[e].valid & table[f].valid & e != f) -> (older[e][f] != older[f][e])
  endforall endforall;

invariant "predecessor is valid and older"
  forall e: Entry do
    (table[e].valid & table[e].has_pred)
      -> (table[table[e].pred].valid & older[table[e].pred][e])
  endforall;

invariant "free entries are in no mask or snapshot"
  forall e: Entry do
    !table[e].valid ->
      (forall p: 0..PROBES - 1 do p < probe_count -> !probe_queue[p].mask[e] endforall)
      & (forall r: 0..RELEASES - 1 do r < release_count -> !release_queue[r].snapshot[e] endforall)
  endforall;

invariant "drain owns only draining entries"
  (forall i: 0..1 do i < select_count -> table[selection[i].entry].phase = DRAINING endforall)
  & (read_stage.valid -> table[read_stage.entry].phase = DRAINING)
  & (forall i: 0..EGRESS - 1 do i < egress_count -> table[egress[i].entry].phase = DRAINING endforall);

invariant "final image is the last store of each byte"
  (forall k: StoreId do k <= stores -> landed[k] endforall)
  -> (forall l: Line do forall b: Byte do image[l][b] = expected(stores, l, b) endforall endforall);
