-- Main-TLB pipeline, cycle by cycle, with the micro-TLB, replay queues and miss-address file.

const
  PORTS: 2;
  REPLAY_ENTRIES: 1;                    -- per port
  PAGES: 2;
  MAF_ENTRIES: 2;
  WAYS: 2;                              -- one main-TLB set
  UTLB_ENTRIES: 2;
  CHANGED_PAGE: 0;

  -- Fault switch, 0 for the design as specified
  FAULT: 0;
  MAF_FREED_AT_WRITE: 1;
  EARLY_FREE_WITHOUT_OVERLAP: 2;
  LOOKUPS_WHILE_SWEEP_REQUESTED: 3;
  NOFILL_NOT_MARKED: 4;
  REPLAY_NOT_FREED: 5;
  NO_STALL_FOR_FREE_ENTRIES: 6;
  DONE_AFTER_SWEEP: 7;
  OWED_NOT_RELEASED: 8;

  -- Input choices of one cycle
  PORT_CHOICES: PAGES + 1;              -- no request, or a page
  WALK_CHOICES: MAF_ENTRIES * 2 + 1;    -- no step, or an entry ending with the old or new table
  MAINT_CHOICES: 4;                     -- bit 0 mt_valid, bit 1 page-table change

type
  Port: 0..PORTS-1;
  ReplayIndex: 0..REPLAY_ENTRIES-1;
  Page: 0..PAGES-1;
  MafIndex: 0..MAF_ENTRIES-1;
  Way: 0..WAYS-1;
  UtlbIndex: 0..UTLB_ENTRIES-1;
  Version: 0..1;
  Count: 0..REPLAY_ENTRIES+4;
  PortChoice: 0..PORT_CHOICES-1;
  WalkChoice: 0..WALK_CHOICES-1;
  MaintChoice: 0..MAINT_CHOICES-1;

  Translation: record
    valid: boolean;
    page: Page;
    version: Version;
  end;

  Request: record
    valid: boolean;
    page: Page;
  end;

  ReplayState: enum { FREE, NEED_LOOKUP, IN_LOOKUP, WAIT_WALK, READY };
  ReplayEntry: record
    state: ReplayState;
    page: Page;
    maf: MafIndex;
    version: Version;
  end;

  MafState: enum { MAF_FREE, WALK, WALK_DONE, IN_FILL, FILLED };
  MafEntry: record
    state: MafState;
    page: Page;
    nofill: boolean;
    may_stale: boolean;                 -- allocated before the walk cache was swept
    version: Version;
  end;

  OpKind: enum { OP_NONE, OP_LOOKUP, OP_FILL, OP_SWEEP };
  Op: record
    kind: OpKind;
    page: Page;                         -- lookup
    hit: boolean;                       -- lookup
    version: Version;                   -- lookup hit
    maf: MafIndex;                      -- fill
    way: Way;                           -- fill
    mask: array[Way] of boolean;        -- sweep
  end;

  MaintState: enum { MT_IDLE, MT_ACCEPTED, MT_WAIT_EMPTY, MT_SWEEP, MT_SWEPT, MT_ANSWER, MT_FINAL };

var
  -- ports
  p0: array[Port] of Request;
  p1: array[Port] of Request;           -- micro-TLB misses
  stall: array[Port] of boolean;        -- rs_stall in this cycle
  stall_before: array[Port] of boolean; -- rs_stall in the cycle before
  replay: array[Port] of array[ReplayIndex] of ReplayEntry;
  owed: array[Port] of array[ReplayIndex] of boolean;   -- mt_done waits for the entry to issue
  outstanding: array[Port] of Count;    -- requester side

  -- tables
  utlb: array[UtlbIndex] of Translation;
  mtlb: array[Way] of Translation;
  maf: array[MafIndex] of MafEntry;

  -- main-TLB pipeline
  m1: Op;
  m2: Op;

  -- maintenance and page table
  mt_state: MaintState;
  mt_covers_change: boolean;
  owed_window: 0..2;                    -- cycles in which new replay entries are still owed
  table_version: Version;
  walks_fresh: boolean;
  fresh_required: boolean;

-- HELPERS

function page_version(page: Page): Version;
begin
  if page = CHANGED_PAGE then
    return table_version;
  end;
  return 0;
end;

function sweep_pending(): boolean;
begin
  return mt_state = MT_ACCEPTED | mt_state = MT_WAIT_EMPTY | mt_state = MT_SWEEP;
end;

function sweeping(): boolean;
begin
  return mt_state = MT_WAIT_EMPTY | mt_state = MT_SWEEP;
end;

procedure clear_op(var op: Op);
begin
  undefine op;
  op.kind := OP_NONE;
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

procedure clear_request(var request: Request);
begin
  undefine request;
  request.valid := false;
end;

-- Every answer in a cycle after mt_done counts, whenever its request was accepted.
procedure answer(port: Port; page: Page; version: Version);
begin
  assert outstanding[port] > 0 "final answer for a request that is not outstanding";
  assert !fresh_required | version = page_version(page) "stale translation after mt_done";
  outstanding[port] := outstanding[port] - 1;
end;

procedure invalidate_utlb(var table: array[UtlbIndex] of Translation);
begin
  for i: UtlbIndex do
    if table[i].valid & table[i].page = CHANGED_PAGE then
      undefine table[i];
      table[i].valid := false;
    end;
  end;
end;

procedure utlb_refill(var table: array[UtlbIndex] of Translation; page: Page; version: Version);
var
  slot: UtlbIndex;
  found: boolean;
begin
  found := false;
  for i: UtlbIndex do
    if !found & table[i].valid & table[i].page = page then
      slot := i;
      found := true;
    end;
  end;
  for i: UtlbIndex do
    if !found & !table[i].valid then
      slot := i;
      found := true;
    end;
  end;
  if !found then
    slot := 0;
  end;
  table[slot].valid := true;
  table[slot].page := page;
  table[slot].version := version;
end;

function free_entries(port: Port): Count;
var
  count: Count;
begin
  count := 0;
  for e: ReplayIndex do
    if replay[port][e].state = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Completion waits for every no-fill walk and for every answer owed since the sweep ended.
function completion_allowed(): boolean;
begin
  if owed_window != 0 then
    return false;
  end;
  for m: MafIndex do
    if maf[m].state != MAF_FREE & maf[m].nofill then
      return false;
    end;
  end;
  for p: Port do
    for e: ReplayIndex do
      if owed[p][e] then
        return false;
      end;
    end;
  end;
  return true;
end;

function live_requests(port: Port): Count;
var
  count: Count;
begin
  count := REPLAY_ENTRIES - free_entries(port);
  if p0[port].valid then
    count := count + 1;
  end;
  if p1[port].valid then
    count := count + 1;
  end;
  return count;
end;

-- START STATE

startstate
begin
  for p: Port do
    clear_request(p0[p]);
    clear_request(p1[p]);
    stall[p] := true;                   -- high from reset
    stall_before[p] := true;
    outstanding[p] := 0;
    for e: ReplayIndex do
      free_replay(p, e);
      owed[p][e] := false;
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
  for m: MafIndex do
    free_maf(m);
  end;
  clear_op(m1);
  clear_op(m2);
  mt_state := MT_IDLE;
  undefine mt_covers_change;
  owed_window := 0;
  table_version := 0;
  walks_fresh := false;
  fresh_required := false;
end;

-- ONE CLOCK CYCLE

ruleset in0: PortChoice; in1: PortChoice; walk: WalkChoice; maint: MaintChoice do
  rule "cycle"
    (in0 = 0 | !stall_before[0]) &
    (in1 = 0 | !stall_before[1]) &
    (walk = 0 | maf[(walk - 1) / 2].state = WALK) &
    (walk = 0 | !sweeping()) &
    (walk = 0 | (walk - 1) % 2 = page_version(maf[(walk - 1) / 2].page) | ((walk - 1) % 2 = 0 & maf[(walk - 1) / 2].may_stale)) &
    (maint % 2 = 0 | mt_state = MT_IDLE) &
    (maint < 2 | table_version = 0)
  ==>
  var
    -- state after the edge
    next_utlb: array[UtlbIndex] of Translation;
    next_mtlb: array[Way] of Translation;
    next_m1: Op;
    next_p0: array[Port] of Request;
    next_p1: array[Port] of Request;

    -- select slot
    slot: OpKind;
    slot_busy: boolean;
    fill_index: MafIndex;
    found: boolean;
    grant_port: Port;
    grant_entry: ReplayIndex;
    grant_replay: boolean;
    grant_p1: boolean;
    lookups_allowed: boolean;
    page: Page;
    index: MafIndex;
    slot_entry: ReplayIndex;
    issued: boolean;
    ready_waiting: array[Port] of boolean;
    hit: boolean;
    version: Version;
    need: Count;
    choice: PortChoice;
    sweep_done: boolean;
    done_allowed: boolean;
  begin
    done_allowed := completion_allowed();
    next_utlb := utlb;
    next_mtlb := mtlb;
    clear_op(next_m1);
    sweep_done := false;

    -- MS SLOT
    lookups_allowed := !sweeping() | FAULT = LOOKUPS_WHILE_SWEEP_REQUESTED;
    slot_busy := false;
    grant_replay := false;
    grant_p1 := false;

    -- write driven by the op in M2
    if m2.kind = OP_FILL then
      if !maf[m2.maf].nofill then
        slot_busy := true;
      end;
    elsif m2.kind = OP_SWEEP then
      if exists w: Way do m2.mask[w] endexists then
        slot_busy := true;
      end;
    end;

    -- sweep read once the pipeline is empty
    if !slot_busy & mt_state = MT_WAIT_EMPTY & m1.kind = OP_NONE & m2.kind = OP_NONE then
      slot_busy := true;
      next_m1.kind := OP_SWEEP;
      for w: Way do
        next_m1.mask[w] := mtlb[w].valid & mtlb[w].page = CHANGED_PAGE;
      end;
    end;

    -- fill op, one in the pipeline at a time
    if !slot_busy & lookups_allowed & m1.kind != OP_FILL & m2.kind != OP_FILL then
      found := false;
      for m: MafIndex do
        if !found & maf[m].state = WALK_DONE then
          fill_index := m;
          found := true;
        end;
      end;
      if found then
        slot_busy := true;
        next_m1.kind := OP_FILL;
        next_m1.maf := fill_index;
        page := maf[fill_index].page;
        found := false;
        if FAULT != EARLY_FREE_WITHOUT_OVERLAP then
          for w: Way do
            if !found & mtlb[w].valid & mtlb[w].page = page then
              next_m1.way := w;
              found := true;
            end;
          end;
        end;
        for w: Way do
          if !found & !mtlb[w].valid then
            next_m1.way := w;
            found := true;
          end;
        end;
        if !found then
          next_m1.way := 0;
        end;
      end;
    end;

    -- lookups: queued replay entries, then new misses of port 0, then port 1
    if !slot_busy & lookups_allowed then
      for p: Port do
        for e: ReplayIndex do
          if !slot_busy & replay[p][e].state = NEED_LOOKUP then
            slot_busy := true;
            grant_replay := true;
            grant_port := p;
            grant_entry := e;
          end;
        end;
      end;
      for p: Port do
        if !slot_busy & p1[p].valid then
          slot_busy := true;
          grant_p1 := true;
          grant_port := p;
        end;
      end;
    end;
    if grant_replay | grant_p1 then
      if grant_replay then
        page := replay[grant_port][grant_entry].page;
        replay[grant_port][grant_entry].state := IN_LOOKUP;
      else
        page := p1[grant_port].page;
      end;
      next_m1.kind := OP_LOOKUP;
      next_m1.page := page;
      next_m1.hit := false;
      for w: Way do
        if mtlb[w].valid & mtlb[w].page = page then
          next_m1.hit := true;
          next_m1.version := mtlb[w].version;
        end;
      end;
    end;

    -- P0 COMPARE, OR A READY REPLAY ENTRY IN THE EMPTY SLOT
    for p: Port do
      clear_request(next_p1[p]);
      issued := false;
      ready_waiting[p] := false;
      if p0[p].valid then
        hit := false;
        for i: UtlbIndex do
          if utlb[i].valid & utlb[i].page = p0[p].page then
            hit := true;
            version := utlb[i].version;
          end;
        end;
        if hit then
          answer(p, p0[p].page, version);
        else
          next_p1[p] := p0[p];
        end;
      end;
      for e: ReplayIndex do
        if replay[p][e].state = READY then
          if !issued & !p0[p].valid then
            issued := true;
            answer(p, replay[p][e].page, replay[p][e].version);
            if FAULT != REPLAY_NOT_FREED then
              free_replay(p, e);
            end;
            if FAULT != OWED_NOT_RELEASED then
              owed[p][e] := false;
            end;
          else
            ready_waiting[p] := true;
          end;
        end;
      end;
    end;

    -- M2 RESULT
    if m2.kind = OP_LOOKUP then
      page := m2.page;
      if m2.hit then
        utlb_refill(next_utlb, page, m2.version);
        for p: Port do
          for e: ReplayIndex do
            if (replay[p][e].state = NEED_LOOKUP | replay[p][e].state = IN_LOOKUP) & replay[p][e].page = page then
              replay[p][e].state := READY;
              replay[p][e].version := m2.version;
            end;
          end;
        end;
      else
        -- merge, else allocate, else back to NEED_LOOKUP
        found := false;
        for m: MafIndex do
          if !found & maf[m].state != MAF_FREE & maf[m].page = page & !maf[m].nofill then
            index := m;
            found := true;
          end;
        end;
        if !found then
          for m: MafIndex do
            if !found & maf[m].state = MAF_FREE then
              index := m;
              found := true;
            end;
          end;
          if found then
            -- A no-fill walk may repeat one whose entry was marked no-fill after this lookup read the set.
            -- One fault variant goes on past this check, so that the duplicate that follows is seen.
            if !sweep_pending() & FAULT != EARLY_FREE_WITHOUT_OVERLAP then
              assert (!exists w: Way do mtlb[w].valid & mtlb[w].page = page endexists) "filling walk for a page that the main TLB holds";
            end;
            maf[index].state := WALK;
            maf[index].page := page;
            maf[index].nofill := sweep_pending();
            maf[index].may_stale := !walks_fresh;
          end;
        end;
        for p: Port do
          for e: ReplayIndex do
            if (replay[p][e].state = NEED_LOOKUP | replay[p][e].state = IN_LOOKUP) & replay[p][e].page = page then
              if !found then
                replay[p][e].state := NEED_LOOKUP;
              elsif maf[index].state = WALK then
                replay[p][e].state := WAIT_WALK;
                replay[p][e].maf := index;
              else
                replay[p][e].state := READY;
                replay[p][e].version := maf[index].version;
              end;
            end;
          end;
        end;
      end;
    elsif m2.kind = OP_FILL then
      index := m2.maf;
      page := maf[index].page;
      version := maf[index].version;
      if !maf[index].nofill then
        next_mtlb[m2.way].valid := true;
        next_mtlb[m2.way].page := page;
        next_mtlb[m2.way].version := version;
        utlb_refill(next_utlb, page, version);
      end;
      for p: Port do
        for e: ReplayIndex do
          if replay[p][e].state = WAIT_WALK & replay[p][e].maf = index then
            assert replay[p][e].page = page "fill result for a request of another page";
            replay[p][e].state := READY;
            replay[p][e].version := version;
            undefine replay[p][e].maf;
          end;
        end;
      end;
    elsif m2.kind = OP_SWEEP then
      for w: Way do
        if m2.mask[w] then
          undefine next_mtlb[w];
          next_mtlb[w].valid := false;
        end;
      end;
      sweep_done := true;
    end;

    -- MAF ENTRIES
    -- A fill leaves its entry live for one more cycle after the write, so a lookup that read the set before the write merges into it.
    for m: MafIndex do
      if maf[m].state = FILLED then
        free_maf(m);
      end;
    end;
    if m2.kind = OP_FILL then
      if FAULT = MAF_FREED_AT_WRITE | FAULT = EARLY_FREE_WITHOUT_OVERLAP then
        free_maf(m2.maf);
      else
        maf[m2.maf].state := FILLED;
      end;
    end;
    if next_m1.kind = OP_FILL then
      maf[next_m1.maf].state := IN_FILL;
    end;
    if walk != 0 then
      index := (walk - 1) / 2;
      maf[index].state := WALK_DONE;
      maf[index].version := (walk - 1) % 2;
    end;

    -- P1 MISSES AND PINS
    for p: Port do
      -- P1 miss takes a replay entry
      if p1[p].valid then
        found := false;
        for e: ReplayIndex do
          if !found & replay[p][e].state = FREE then
            slot_entry := e;
            found := true;
          end;
        end;
        assert found "replay queue overflow";
        replay[p][slot_entry].page := p1[p].page;
        if owed_window != 0 then
          owed[p][slot_entry] := true;
        end;
        if grant_p1 & grant_port = p then
          replay[p][slot_entry].state := IN_LOOKUP;
        else
          replay[p][slot_entry].state := NEED_LOOKUP;
        end;
      end;

      -- pins
      if p = 0 then
        choice := in0;
      else
        choice := in1;
      end;
      clear_request(next_p0[p]);
      if choice != 0 then
        next_p0[p].valid := true;
        next_p0[p].page := choice - 1;
        outstanding[p] := outstanding[p] + 1;
      end;

      -- Stall. The model counts the requests that can still miss: the next P1 and P0, the pins in the next cycle unless
      -- already stalled, and the pins in the cycle after.
      need := 1;
      if next_p1[p].valid then
        need := need + 1;
      end;
      if next_p0[p].valid then
        need := need + 1;
      end;
      if !stall[p] then
        need := need + 1;
      end;
      stall_before[p] := stall[p];
      stall[p] := p1[p].valid | ready_waiting[p] | (free_entries(p) < need & FAULT != NO_STALL_FOR_FREE_ENTRIES);
    end;

    -- MAINTENANCE
    if owed_window != 0 then
      owed_window := owed_window - 1;
    end;
    if mt_state = MT_ACCEPTED then
      invalidate_utlb(next_utlb);
      mt_state := MT_WAIT_EMPTY;
    elsif mt_state = MT_WAIT_EMPTY & next_m1.kind = OP_SWEEP then
      mt_state := MT_SWEEP;
    elsif mt_state = MT_SWEEP & sweep_done then
      mt_state := MT_SWEPT;
      if mt_covers_change then
        walks_fresh := true;
      end;
    elsif mt_state = MT_SWEPT then
      -- Entries live at the end of this cycle are owed, and so are those taken in the next two cycles, which
      -- hold the requests now in P0 and at the pins.
      invalidate_utlb(next_utlb);
      if FAULT = DONE_AFTER_SWEEP then
        mt_state := MT_FINAL;
      else
        for p: Port do
          for e: ReplayIndex do
            owed[p][e] := replay[p][e].state != FREE;
          end;
        end;
        owed_window := 2;
        mt_state := MT_ANSWER;
      end;
    elsif mt_state = MT_ANSWER then
      if done_allowed then
        mt_state := MT_FINAL;
      end;
    elsif mt_state = MT_FINAL then
      -- mt_done in this cycle
      if mt_covers_change then
        fresh_required := true;
      end;
      undefine mt_covers_change;
      mt_state := MT_IDLE;
    end;
    if maint % 2 = 1 then
      mt_state := MT_ACCEPTED;
      mt_covers_change := table_version = 1;
      for m: MafIndex do
        if maf[m].state != MAF_FREE & FAULT != NOFILL_NOT_MARKED then
          maf[m].nofill := true;
        end;
      end;
    end;
    if maint >= 2 then
      table_version := 1;
      walks_fresh := false;
    end;

    -- EDGE
    utlb := next_utlb;
    mtlb := next_mtlb;
    m2 := m1;
    m1 := next_m1;
    p0 := next_p0;
    p1 := next_p1;
  end;
end;

-- PROPERTIES

invariant "no two copies in the main-TLB set"
  forall i: Way do forall j: Way do
    i = j | !mtlb[i].valid | !mtlb[j].valid | mtlb[i].page != mtlb[j].page
  endforall endforall;

invariant "no duplicate micro-TLB entry"
  forall i: UtlbIndex do forall j: UtlbIndex do
    i = j | !utlb[i].valid | !utlb[j].valid | utlb[i].page != utlb[j].page
  endforall endforall;

invariant "every open request is held once"
  forall p: Port do
    outstanding[p] = live_requests(p)
  endforall;

liveness "every request answered"
  forall p: Port do
    outstanding[p] = 0
  endforall;

liveness "every maintenance operation completes"
  mt_state = MT_IDLE;
