-- Messages of the lookup, miss, walk, fill, replay and maintenance protocol.

const
  PORTS: 2;
  REPLAY_ENTRIES: 1;                    -- per port
  PAGES: 2;
  MAF_ENTRIES: 2;
  WAYS: 2;                              -- one main-TLB set
  UTLB_ENTRIES: 2;
  CHANGED_PAGE: 0;                      -- the page whose table pointer software rewrites

  -- Fault switch, 0 for the design as specified
  FAULT: 0;
  MERGE_INTO_NOFILL: 1;
  NOFILL_AT_ACCEPT_ONLY: 2;
  NOFILL_STILL_FILLS: 3;
  REFILL_WITHOUT_OVERLAP: 4;
  NO_SECOND_UTLB_INVALIDATE: 5;
  REPLAY_NOT_FREED: 6;
  NOFILL_NEVER_COMPLETES: 7;
  DONE_BEFORE_ANSWERS: 8;

type
  Port: scalarset(PORTS);
  ReplayIndex: 0..REPLAY_ENTRIES-1;
  Page: 0..PAGES-1;
  MafIndex: 0..MAF_ENTRIES-1;
  Way: 0..WAYS-1;
  UtlbIndex: 0..UTLB_ENTRIES-1;
  Version: 0..1;

  Translation: record
    valid: boolean;
    page: Page;
    version: Version;
  end;

  TableCopy: record
    valid: boolean;
    pointer: Version;                   -- which copy of the leaf table
  end;

  ReplayState: enum { FREE, NEED_LOOKUP, WAIT_WALK, READY };
  ReplayEntry: record
    state: ReplayState;
    page: Page;
    fresh: boolean;                     -- accepted after mt_done of an operation that covers the change
    before_end: boolean;                -- live when the sweeps of the open operation ended
    maf: MafIndex;                      -- WAIT_WALK
    version: Version;                   -- READY
  end;

  MafState: enum { MAF_FREE, WALK_START, TABLE_READ, LEAF_READ, WALK_DONE, FILLED };
  MafEntry: record
    state: MafState;
    page: Page;
    nofill: boolean;
    buffered: boolean;                  -- descriptor buffer holds a response
    data: Version;                      -- buffer, or the result from WALK_DONE on
  end;

  ReadState: enum { READ_IDLE, READ_REQUEST, READ_RESPONSE };
  DescriptorRead: record
    state: ReadState;
    table: boolean;
    page: Page;
    data: Version;                      -- leaf read: table copy addressed, response: data returned
  end;

  MaintState: enum { MT_IDLE, MT_ACCEPTED, MT_CLEARED, MT_SWEEP, MT_SWEPT, MT_FINAL };

var
  replay: array[Port] of array[ReplayIndex] of ReplayEntry;
  outstanding: array[Port] of array[ReplayIndex] of boolean;   -- requester side
  utlb: array[UtlbIndex] of Translation;
  mtlb: array[Way] of Translation;
  walk_cache: TableCopy;                                        -- table pointer of the changed page
  maf: array[MafIndex] of MafEntry;
  l2: array[MafIndex] of DescriptorRead;                        -- one read per wk_req_id
  table_version: Version;
  mt_state: MaintState;
  mt_covers_change: boolean;
  mtlb_swept: boolean;
  walk_cache_swept: boolean;
  software_waiting: boolean;                                    -- mt_done expected
  fresh_required: boolean;

-- HELPERS

function page_version(page: Page): Version;
begin
  if page = CHANGED_PAGE then
    return table_version;
  end;
  return 0;
end;

function lookups_allowed(): boolean;
begin
  return mt_state != MT_SWEEP;
end;

function walker_may_step(): boolean;
begin
  return mt_state != MT_SWEEP;
end;

function sweep_pending(): boolean;
begin
  return mt_state = MT_ACCEPTED | mt_state = MT_CLEARED | mt_state = MT_SWEEP;
end;

procedure check_answer(page: Page; fresh: boolean; version: Version);
begin
  assert !fresh | version = page_version(page) "stale translation after mt_done";
end;

procedure free_replay(port: Port; index: ReplayIndex);
begin
  undefine replay[port][index];
  replay[port][index].state := FREE;
end;

procedure free_maf(index: MafIndex);
begin
  undefine maf[index];
  maf[index].state := MAF_FREE;
end;

procedure clear_read(index: MafIndex);
begin
  undefine l2[index];
  l2[index].state := READ_IDLE;
end;

procedure invalidate_utlb();
begin
  for i: UtlbIndex do
    if utlb[i].valid & utlb[i].page = CHANGED_PAGE then
      undefine utlb[i];
      utlb[i].valid := false;
    end;
  end;
end;

procedure utlb_refill(page: Page; version: Version);
var
  slot: UtlbIndex;
  found: boolean;
begin
  found := false;
  if FAULT != REFILL_WITHOUT_OVERLAP then
    for i: UtlbIndex do
      if !found & utlb[i].valid & utlb[i].page = page then
        slot := i;
        found := true;
      end;
    end;
  end;
  for i: UtlbIndex do
    if !found & !utlb[i].valid then
      slot := i;
      found := true;
    end;
  end;
  if !found then
    slot := 0;
  end;
  utlb[slot].valid := true;
  utlb[slot].page := page;
  utlb[slot].version := version;
end;

procedure mtlb_fill(page: Page; version: Version);
var
  slot: Way;
  found: boolean;
begin
  found := false;
  for w: Way do
    if !found & mtlb[w].valid & mtlb[w].page = page then
      slot := w;
      found := true;
    end;
  end;
  for w: Way do
    if !found & !mtlb[w].valid then
      slot := w;
      found := true;
    end;
  end;
  if !found then
    slot := 0;
  end;
  mtlb[slot].valid := true;
  mtlb[slot].page := page;
  mtlb[slot].version := version;
end;

-- Every queued request of the page takes the result of one lookup
procedure wake_lookups(page: Page; version: Version);
begin
  for p: Port do
    for e: ReplayIndex do
      if replay[p][e].state = NEED_LOOKUP & replay[p][e].page = page then
        replay[p][e].state := READY;
        replay[p][e].version := version;
      end;
    end;
  end;
end;

procedure wait_lookups(page: Page; index: MafIndex);
begin
  for p: Port do
    for e: ReplayIndex do
      if replay[p][e].state = NEED_LOOKUP & replay[p][e].page = page then
        replay[p][e].state := WAIT_WALK;
        replay[p][e].maf := index;
      end;
    end;
  end;
end;

-- START STATE

startstate
begin
  for p: Port do
    for e: ReplayIndex do
      free_replay(p, e);
      outstanding[p][e] := false;
    end;
  end;
  for i: UtlbIndex do
    undefine utlb[i];
    utlb[i].valid := false;
  end;
  for w: Way do
    undefine mtlb[w];
    mtlb[w].valid := false;
  end;
  undefine walk_cache;
  walk_cache.valid := false;
  for m: MafIndex do
    free_maf(m);
    clear_read(m);
  end;
  table_version := 0;
  mt_state := MT_IDLE;
  undefine mt_covers_change;
  undefine mtlb_swept;
  undefine walk_cache_swept;
  software_waiting := false;
  fresh_required := false;
end;

-- LOOKUP PORTS

-- A free replay entry stands for the stall rule, which admits a request only when its miss can be queued.
ruleset p: Port; g: Page do
  rule "lookup"
    exists e: ReplayIndex do replay[p][e].state = FREE endexists
  ==>
  var
    hit: boolean;
    version: Version;
    slot: ReplayIndex;
    found: boolean;
  begin
    hit := false;
    for i: UtlbIndex do
      if utlb[i].valid & utlb[i].page = g then
        hit := true;
        version := utlb[i].version;
      end;
    end;

    if hit then
      check_answer(g, fresh_required, version);
    else
      found := false;
      for e: ReplayIndex do
        if !found & replay[p][e].state = FREE then
          slot := e;
          found := true;
        end;
      end;
      assert !outstanding[p][slot] "request tag reused before its final answer";
      outstanding[p][slot] := true;
      replay[p][slot].state := NEED_LOOKUP;
      replay[p][slot].page := g;
      replay[p][slot].fresh := fresh_required & g = CHANGED_PAGE;
      replay[p][slot].before_end := false;
    end;
  end;
end;

ruleset p: Port; e: ReplayIndex do
  rule "replay final answer"
    replay[p][e].state = READY
  ==>
  begin
    assert outstanding[p][e] "final answer for a request that is not outstanding";
    -- Any answer given after mt_done counts, whenever its request was accepted.
    check_answer(replay[p][e].page, replay[p][e].fresh | fresh_required, replay[p][e].version);
    outstanding[p][e] := false;
    if FAULT != REPLAY_NOT_FREED then
      free_replay(p, e);
    end;
  end;
end;

-- MAIN TLB

ruleset p: Port; e: ReplayIndex do
  rule "main-TLB lookup"
    replay[p][e].state = NEED_LOOKUP & lookups_allowed()
  ==>
  var
    page: Page;
    hit: boolean;
    version: Version;
    index: MafIndex;
    found: boolean;
  begin
    page := replay[p][e].page;
    hit := false;
    for w: Way do
      if mtlb[w].valid & mtlb[w].page = page then
        hit := true;
        version := mtlb[w].version;
      end;
    end;

    if hit then
      utlb_refill(page, version);
      wake_lookups(page, version);
    else
      -- merge
      found := false;
      for m: MafIndex do
        if !found & maf[m].state != MAF_FREE & maf[m].page = page & (!maf[m].nofill | FAULT = MERGE_INTO_NOFILL) then
          index := m;
          found := true;
        end;
      end;
      if found then
        if maf[index].state = WALK_DONE | maf[index].state = FILLED then
          wake_lookups(page, maf[index].data);
        else
          wait_lookups(page, index);
        end;
      else
        -- allocate, or stay queued when full
        for m: MafIndex do
          if !found & maf[m].state = MAF_FREE then
            index := m;
            found := true;
          end;
        end;
        if found then
          maf[index].state := WALK_START;
          maf[index].page := page;
          maf[index].nofill := sweep_pending() & FAULT != NOFILL_AT_ACCEPT_ONLY;
          maf[index].buffered := false;
          wait_lookups(page, index);
        end;
      end;
    end;
  end;
end;

-- WALKER

ruleset m: MafIndex do
  rule "walk start"
    maf[m].state = WALK_START & walker_may_step()
  ==>
  var
    page: Page;
  begin
    page := maf[m].page;
    assert l2[m].state = READ_IDLE "second descriptor read on one id";
    l2[m].state := READ_REQUEST;
    l2[m].page := page;
    if page != CHANGED_PAGE then
      maf[m].state := LEAF_READ;
      l2[m].table := false;
      l2[m].data := 0;
    elsif walk_cache.valid then
      maf[m].state := LEAF_READ;
      l2[m].table := false;
      l2[m].data := walk_cache.pointer;
    else
      maf[m].state := TABLE_READ;
      l2[m].table := true;
    end;
  end;

  -- The L2 reads memory at some time between request and response.
  rule "descriptor read"
    l2[m].state = READ_REQUEST
  ==>
  begin
    l2[m].state := READ_RESPONSE;
    if l2[m].table then
      l2[m].data := page_version(l2[m].page);
    end;
  end;

  rule "descriptor response"
    l2[m].state = READ_RESPONSE
  ==>
  begin
    if !(maf[m].state = TABLE_READ | maf[m].state = LEAF_READ) then
      error "descriptor response for an entry that is not walking";
    end;
    if maf[m].buffered then
      error "descriptor response while the buffer is full";
    end;
    maf[m].buffered := true;
    maf[m].data := l2[m].data;
    clear_read(m);
  end;

  rule "walk step"
    (maf[m].state = TABLE_READ | maf[m].state = LEAF_READ) & maf[m].buffered & walker_may_step()
  ==>
  var
    page: Page;
  begin
    page := maf[m].page;
    maf[m].buffered := false;
    if maf[m].state = TABLE_READ then
      if !maf[m].nofill then
        walk_cache.valid := true;
        walk_cache.pointer := maf[m].data;
      end;
      maf[m].state := LEAF_READ;
      l2[m].state := READ_REQUEST;
      l2[m].table := false;
      l2[m].page := page;
      l2[m].data := maf[m].data;
      undefine maf[m].data;
    else
      maf[m].state := WALK_DONE;
    end;
  end;

  rule "fill"
    maf[m].state = WALK_DONE & lookups_allowed() & (FAULT != NOFILL_NEVER_COMPLETES | !maf[m].nofill)
  ==>
  var
    page: Page;
    version: Version;
  begin
    page := maf[m].page;
    version := maf[m].data;
    if !maf[m].nofill | FAULT = NOFILL_STILL_FILLS then
      mtlb_fill(page, version);
      utlb_refill(page, version);
    end;
    for p: Port do
      for e: ReplayIndex do
        if replay[p][e].state = WAIT_WALK & replay[p][e].maf = m then
          assert replay[p][e].page = page "fill result for a request of another page";
          replay[p][e].state := READY;
          replay[p][e].version := version;
          undefine replay[p][e].maf;
        end;
      end;
    end;
    maf[m].state := FILLED;
    undefine maf[m].buffered;
  end;

  rule "free MAF entry"
    maf[m].state = FILLED
  ==>
  begin
    free_maf(m);
  end;
end;

-- MAINTENANCE

rule "page-table change"
  table_version = 0
==>
begin
  table_version := 1;
end;

rule "maintenance accepted"
  mt_state = MT_IDLE
==>
begin
  assert !software_waiting "maintenance accepted while the previous one is open";
  software_waiting := true;
  mt_state := MT_ACCEPTED;
  mt_covers_change := table_version = 1;
  for m: MafIndex do
    if maf[m].state != MAF_FREE then
      maf[m].nofill := true;
    end;
  end;
end;

rule "micro-TLB invalidate"
  mt_state = MT_ACCEPTED
==>
begin
  invalidate_utlb();
  mt_state := MT_CLEARED;
end;

rule "sweep start"
  mt_state = MT_CLEARED
==>
begin
  mt_state := MT_SWEEP;
  mtlb_swept := false;
  walk_cache_swept := false;
end;

rule "main-TLB sweep"
  mt_state = MT_SWEEP & !mtlb_swept
==>
begin
  for w: Way do
    if mtlb[w].valid & mtlb[w].page = CHANGED_PAGE then
      undefine mtlb[w];
      mtlb[w].valid := false;
    end;
  end;
  mtlb_swept := true;
end;

-- Every walk-cache entry of the VMID goes, which is more than the operation asks.
rule "walk-cache sweep"
  mt_state = MT_SWEEP & !walk_cache_swept
==>
begin
  undefine walk_cache;
  walk_cache.valid := false;
  walk_cache_swept := true;
end;

rule "sweep end"
  mt_state = MT_SWEEP & mtlb_swept & walk_cache_swept
==>
begin
  undefine mtlb_swept;
  undefine walk_cache_swept;
  for p: Port do
    for e: ReplayIndex do
      if replay[p][e].state != FREE then
        replay[p][e].before_end := true;
      end;
    end;
  end;
  mt_state := MT_SWEPT;
end;

rule "micro-TLB invalidate again"
  mt_state = MT_SWEPT
==>
begin
  if FAULT != NO_SECOND_UTLB_INVALIDATE then
    invalidate_utlb();
  end;
  mt_state := MT_FINAL;
end;

-- Completion waits for every no-fill walk and for every request that was live when the sweeps ended.
function completion_allowed(): boolean;
begin
  if FAULT = DONE_BEFORE_ANSWERS then
    return true;
  end;
  for m: MafIndex do
    if maf[m].state != MAF_FREE & maf[m].nofill then
      return false;
    end;
  end;
  for p: Port do
    for e: ReplayIndex do
      if replay[p][e].state != FREE & replay[p][e].before_end then
        return false;
      end;
    end;
  end;
  return true;
end;

rule "mt_done"
  mt_state = MT_FINAL & completion_allowed()
==>
begin
  assert software_waiting "mt_done without an open operation";
  software_waiting := false;
  if mt_covers_change then
    fresh_required := true;
  end;
  undefine mt_covers_change;
  mt_state := MT_IDLE;
end;

-- PROPERTIES

invariant "no duplicate micro-TLB entry"
  forall i: UtlbIndex do forall j: UtlbIndex do
    i = j | !utlb[i].valid | !utlb[j].valid | utlb[i].page != utlb[j].page
  endforall endforall;

invariant "no duplicate main-TLB entry"
  forall i: Way do forall j: Way do
    i = j | !mtlb[i].valid | !mtlb[j].valid | mtlb[i].page != mtlb[j].page
  endforall endforall;

invariant "requester and replay queue agree"
  forall p: Port do forall e: ReplayIndex do
    outstanding[p][e] = (replay[p][e].state != FREE)
  endforall endforall;

invariant "no read without a walking entry"
  forall m: MafIndex do
    l2[m].state = READ_IDLE | ((maf[m].state = TABLE_READ | maf[m].state = LEAF_READ) & !maf[m].buffered)
  endforall;

liveness "every request answered"
  forall p: Port do forall e: ReplayIndex do
    !outstanding[p][e]
  endforall endforall;
