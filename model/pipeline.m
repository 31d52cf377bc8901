-- redgum_iotlb pipeline by cycle

const
  SLOTS : 2;
  PAGES : 2;
  TAGS : 2;
  INVS : 2;
  MAX_COUNT : 6;
  DRAIN_LIMIT : 32;
  DRAIN_CHECK : true;

  -- rule switches, all false for the specified rules
  FLAW_R1 : false;
  FLAW_R2 : false;
  FLAW_R3 : false;
  FLAW_R12 : false;
  FLAW_FILLED_COUNT : false;
  FLAW_OLDEST_OUTSTANDING : false;
  FLAW_NO_PENDING_COMPARE : false;
  FLAW_FAULT_KEEPS_COUNT : false;
  FLAW_SHORT_DRAIN : false;
  FLAW_LARGE_AT_WRITE : false;
  FLAW_FILL_IGNORES_ACCEPT : false;

  -- A lookup that reads a bank in the cycle after a sweep of it still sees the
  -- old valid bit, and allocates two edges after its read, so an invalidation
  -- stays active for three cycles after its last bank cycle.
  DRAIN : (FLAW_SHORT_DRAIN ? 2 : 3);

type
  -- slots are scanned in order, so only pages, tags and ids are symmetric
  slot_t : 0..SLOTS-1;
  page_t : scalarset(PAGES);
  tag_t : scalarset(TAGS);
  inv_t : scalarset(INVS);
  count_t : 0..MAX_COUNT;
  drain_t : 0..3;
  size_t : enum { SMALL, LARGE };
  status_t : enum { FRESH, COVERED, DONE };
  walk_result_t : enum { WALK_FAULT, WALK_SMALL, WALK_LARGE };

  owner_t : record
    owned : boolean;
    id : inv_t;
  end;

  -- A translation carries the page and size it was walked for, and the
  -- invalidation that first made it stale at the host.  It becomes DONE when
  -- that invalidation completes, and must then be nowhere but in a dropped fill.
  translation_t : record
    page : page_t;
    size : size_t;
    status : status_t;
    covered_by : inv_t;
  end;

  engine_state_t : enum { IDLE, WAIT, HOLD };
  engine_t : record
    state : engine_state_t;
    held : translation_t;
  end;

  queue_entry_t : record
    valid : boolean;
    slot : slot_t;
    page : page_t;
  end;

  stage_kind_t : enum { EMPTY, LOOKUP, HOLE };
  stage_t : record
    kind : stage_kind_t;
    slot : slot_t;
    page : page_t;
    hit : boolean;
    data : translation_t;
  end;

  bank_t : record
    valid : boolean;
    data : translation_t;
  end;

  -- valid and owner are flops, page and size the macro word
  descriptor_t : record
    valid : boolean;
    owner : owner_t;
    page : page_t;
    size : size_t;
  end;

  pending_t : record
    valid : boolean;
    slot : slot_t;
    page : page_t;
    size : size_t;
  end;

  answer_t : record
    valid : boolean;
    hole : boolean;
    slot : slot_t;
    fault : boolean;
    data : translation_t;
  end;

  miss_state_t : enum { M_FREE, M_ALLOC, M_SENT, M_FILLED, M_PROBED };
  miss_t : record
    state : miss_state_t;
    slot : slot_t;
    page : page_t;
    stale : boolean;
    owner : owner_t;
    data : translation_t;
  end;

  walk_t : record
    valid : boolean;
    fault : boolean;
    data : translation_t;
  end;

  entry_t : record
    valid : boolean;
    wide : boolean;
    page : page_t;
    widened : boolean;
    swept : boolean;
    drain : drain_t;
    next : 0..SLOTS;
    scanned : boolean;
    count : count_t;
  end;

  scan_t : record
    valid : boolean;
    id : inv_t;
    slot : slot_t;
    found : boolean;
    page : page_t;
    size : size_t;
    flag : boolean;
  end;

  busy_t : array [page_t] of boolean;

  input_t : record
    request : 0..SLOTS;
    request_page : page_t;
    retire : 0..SLOTS;
    invalidate : 0..2;
    inv_page : page_t;
    filling : boolean;
    fill : tag_t;
  end;

  block_t : record
    engine : array [slot_t] of engine_t;
    queue : array [slot_t] of queue_entry_t;
    s4 : stage_t;
    s5 : stage_t;
    bank : array [page_t] of bank_t;
    clearing : array [page_t] of boolean;
    descriptor : array [slot_t] of descriptor_t;
    pending : pending_t;
    answer : answer_t;
    miss : array [tag_t] of miss_t;
    walk : array [tag_t] of walk_t;
    large : boolean;
    inv : array [inv_t] of entry_t;
    oldest : inv_t;
    scan : scan_t;
    outstanding : array [inv_t] of boolean;
    first : inv_t;
  end;

var
  now : block_t;
  -- state at the start of the cycle, defined only inside the clock rule
  was : block_t;

-- owners

function no_owner() : owner_t;
var o : owner_t;
begin
  o.owned := false;
  undefine o.id;
  return o;
end;

function owner_of(q : inv_t) : owner_t;
var o : owner_t;
begin
  o.owned := true;
  o.id := q;
  return o;
end;

function pick_older(o : owner_t; q : inv_t) : owner_t;
begin
  if !o.owned then
    return owner_of(q);
  end;
  if q != o.id & q = now.oldest then
    return owner_of(q);
  end;
  return o;
end;

-- matching

function entry_matches(q : inv_t; page : page_t; size : size_t) : boolean;
begin
  if !now.inv[q].valid then
    return false;
  end;
  if now.inv[q].wide | now.inv[q].widened | size = LARGE then
    return true;
  end;
  return now.inv[q].page = page;
end;

-- Miss entries are compared with the range widened to its 2 MB region, because
-- the page size of a miss is known only at its fill.  The model has one region.
function miss_matches(q : inv_t; page : page_t) : boolean;
begin
  if FLAW_R3 then
    return entry_matches(q, page, SMALL);
  end;
  return now.inv[q].valid;
end;

function active(q : inv_t) : boolean;
begin
  return now.inv[q].valid & (!now.inv[q].swept | now.inv[q].drain > 0);
end;

function open(q : inv_t) : boolean;
begin
  return active(q) | (now.inv[q].valid & !now.inv[q].scanned);
end;

-- oldest matching invalidation that is active or scanning
function oldest_open(page : page_t; size : size_t) : owner_t;
var o : owner_t;
begin
  o := no_owner();
  for q : inv_t do
    if entry_matches(q, page, size) & (FLAW_OLDEST_OUTSTANDING | open(q)) then
      o := pick_older(o, q);
    end;
  end;
  return o;
end;

function owner_at_allocation(page : page_t; size : size_t) : owner_t;
var o : owner_t;
begin
  if FLAW_R2 then
    o := no_owner();
    for q : inv_t do
      if entry_matches(q, page, size) then
        o := pick_older(o, q);
      end;
    end;
    if o.owned then
      if !active(o.id) then
        o := no_owner();
      end;
    end;
    return o;
  end;
  if exists q : inv_t do entry_matches(q, page, size) & active(q) end then
    return oldest_open(page, size);
  end;
  return no_owner();
end;

function miss_owner(page : page_t) : owner_t;
var o : owner_t;
begin
  o := no_owner();
  for q : inv_t do
    if miss_matches(q, page) & active(q) then
      o := pick_older(o, q);
    end;
  end;
  return o;
end;

procedure charge(o : owner_t);
begin
  if o.owned then
    assert "count charged to a live invalidation" now.inv[o.id].valid;
    now.inv[o.id].count := now.inv[o.id].count + 1;
  end;
end;

procedure release(o : owner_t);
begin
  if o.owned then
    assert "count released on a live invalidation" now.inv[o.id].valid;
    assert "count never negative" now.inv[o.id].count > 0;
    now.inv[o.id].count := now.inv[o.id].count - 1;
  end;
end;

function charged(q : inv_t) : 0..SLOTS+TAGS;
var n : 0..SLOTS+TAGS;
begin
  n := 0;
  for s : slot_t do
    if now.descriptor[s].valid then
      if now.descriptor[s].owner.owned then
        if now.descriptor[s].owner.id = q then
          n := n + 1;
        end;
      end;
    end;
  end;
  for t : tag_t do
    if now.miss[t].state != M_FREE then
      if now.miss[t].owner.owned then
        if now.miss[t].owner.id = q then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- host view of coverage

procedure mark_cover(var t : translation_t; id : inv_t; wide : boolean; page : page_t);
begin
  if t.status = FRESH then
    if wide | t.size = LARGE | t.page = page then
      t.status := COVERED;
      t.covered_by := id;
    end;
  end;
end;

procedure close_cover(var t : translation_t; id : inv_t);
begin
  if t.status = COVERED then
    if t.covered_by = id then
      t.status := DONE;
      undefine t.covered_by;
    end;
  end;
end;

procedure cover_all(id : inv_t; wide : boolean; page : page_t; close : boolean);
begin
  for s : slot_t do
    if now.engine[s].state = HOLD then
      if close then close_cover(now.engine[s].held, id); else mark_cover(now.engine[s].held, id, wide, page); end;
    end;
  end;
  if now.s4.kind = LOOKUP & now.s4.hit then
    if close then close_cover(now.s4.data, id); else mark_cover(now.s4.data, id, wide, page); end;
  end;
  if now.s5.kind = LOOKUP & now.s5.hit then
    if close then close_cover(now.s5.data, id); else mark_cover(now.s5.data, id, wide, page); end;
  end;
  if now.answer.valid & !now.answer.fault then
    if close then close_cover(now.answer.data, id); else mark_cover(now.answer.data, id, wide, page); end;
  end;
  for b : page_t do
    if now.bank[b].valid then
      if close then close_cover(now.bank[b].data, id); else mark_cover(now.bank[b].data, id, wide, page); end;
    end;
  end;
  for t : tag_t do
    if (now.miss[t].state = M_FILLED | now.miss[t].state = M_PROBED) & !now.miss[t].stale then
      if close then close_cover(now.miss[t].data, id); else mark_cover(now.miss[t].data, id, wide, page); end;
    end;
    if now.walk[t].valid & !now.walk[t].fault then
      if close then close_cover(now.walk[t].data, id); else mark_cover(now.walk[t].data, id, wide, page); end;
    end;
  end;
end;

-- frees and answers

procedure clear_stage(var s : stage_t);
begin
  s.kind := EMPTY;
  undefine s.slot;
  undefine s.page;
  undefine s.hit;
  undefine s.data;
end;

procedure free_miss(t : tag_t);
begin
  now.miss[t].state := M_FREE;
  undefine now.miss[t].slot;
  undefine now.miss[t].page;
  undefine now.miss[t].stale;
  undefine now.miss[t].owner;
  undefine now.miss[t].data;
end;

procedure free_entry(q : inv_t);
begin
  now.inv[q].valid := false;
  undefine now.inv[q].wide;
  undefine now.inv[q].page;
  undefine now.inv[q].widened;
  undefine now.inv[q].swept;
  undefine now.inv[q].drain;
  undefine now.inv[q].next;
  undefine now.inv[q].scanned;
  undefine now.inv[q].count;
end;

procedure free_descriptor(s : slot_t);
begin
  now.descriptor[s].valid := false;
  undefine now.descriptor[s].owner;
  undefine now.descriptor[s].page;
  undefine now.descriptor[s].size;
end;

procedure answer(s : slot_t; fault : boolean; t : translation_t);
begin
  assert "response for a slot with no request" was.engine[s].state = WAIT;
  if fault then
    now.engine[s].state := IDLE;
  else
    now.engine[s].state := HOLD;
    now.engine[s].held := t;
  end;
end;

-- miss credit

function free_tags() : 0..TAGS;
var n : 0..TAGS;
begin
  n := 0;
  for t : tag_t do
    if was.miss[t].state = M_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_flight() : 0..2;
var n : 0..2;
begin
  n := 0;
  if was.s4.kind = LOOKUP then
    n := n + 1;
  end;
  if was.s5.kind = LOOKUP then
    n := n + 1;
  end;
  return n;
end;

function walked() : boolean;
begin
  return forall t : tag_t do now.miss[t].state != M_SENT | now.walk[t].valid end;
end;

-- retire, applied before the request checks of this cycle
procedure retire_slot(input : input_t);
var s : slot_t;
begin
  if input.retire > 0 then
    s := input.retire - 1;
    now.engine[s].state := IDLE;
    undefine now.engine[s].held;
    assert "retire of a descriptor still pending" !(was.pending.valid & was.pending.slot = s);
    if now.descriptor[s].valid then
      release(now.descriptor[s].owner);
      free_descriptor(s);
    end;
  end;
end;

-- accept an invalidation and mark the miss table
procedure accept_invalidation(input : input_t);
var id : inv_t;
    wide : boolean;
begin
  if input.invalidate > 0 then
    wide := input.invalidate = 1;
    for i : inv_t do
      if !now.outstanding[i] then
        id := i;
      end;
    end;
    if !(exists i : inv_t do now.outstanding[i] end) then
      now.first := id;
    end;
    now.outstanding[id] := true;
    if !(exists i : inv_t do now.inv[i].valid end) then
      now.oldest := id;
    end;
    alias e : now.inv[id] do
      e.valid := true;
      e.wide := wide;
      if !wide then
        e.page := input.inv_page;
      end;
      e.widened := was.large;
      e.swept := false;
      e.drain := 0;
      e.next := 0;
      e.scanned := false;
      e.count := 0;
    end;
    if !FLAW_R1 then
      for u : tag_t do
        alias m : now.miss[u] do
          if m.state != M_FREE then
            if miss_matches(id, m.page) then
              m.stale := true;
              undefine m.data;
              if (m.state = M_ALLOC | m.state = M_SENT | FLAW_FILLED_COUNT) & !m.owner.owned then
                m.owner := owner_of(id);
                charge(m.owner);
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- accept a fill, allocating its descriptor into the pending register
procedure accept_fill(input : input_t);
var o : owner_t;
begin
  if input.filling then
    alias m : now.miss[input.fill] do
      -- take a count marked by an invalidation accepted in this same cycle
      if FLAW_FILL_IGNORES_ACCEPT then
        o := was.miss[input.fill].owner;
      else
        o := m.owner;
      end;
      now.answer.valid := true;
      now.answer.hole := false;
      now.answer.slot := m.slot;
      now.answer.fault := was.walk[input.fill].fault;
      if was.walk[input.fill].fault then
        cover "a fault fill releases a miss count" o.owned;
        undefine now.answer.data;
        if !FLAW_FAULT_KEEPS_COUNT then
          release(o);
        end;
        free_miss(input.fill);
      else
        now.answer.data := was.walk[input.fill].data;
        cover "a stale fill answers its request" m.stale;
        cover "a miss count passes to the fill's descriptor" o.owned;
        cover "a count marked in the cycle of the fill passes to its descriptor" o.owned & !was.miss[input.fill].owner.owned;
        assert "one descriptor a slot" !now.descriptor[m.slot].valid;
        now.descriptor[m.slot].valid := true;
        now.descriptor[m.slot].owner := o;
        now.pending.valid := true;
        now.pending.slot := m.slot;
        now.pending.page := m.page;
        now.pending.size := was.walk[input.fill].data.size;
        if was.walk[input.fill].data.size = LARGE & !FLAW_LARGE_AT_WRITE then
          now.large := true;
        end;
        if m.stale then
          free_miss(input.fill);
        else
          m.state := M_FILLED;
          m.owner := no_owner();
          m.data := was.walk[input.fill].data;
        end;
      end;
    end;
    now.walk[input.fill].valid := false;
    undefine now.walk[input.fill].fault;
    undefine now.walk[input.fill].data;
  end;
end;

-- bank operations ahead of lookups
procedure use_banks(var busy : busy_t);
var sweeper : owner_t;
    sweep_bank : busy_t;
begin
  -- land the sweep clears read in the last cycle
  for c : page_t do
    if was.clearing[c] then
      now.bank[c].valid := false;
      undefine now.bank[c].data;
      now.clearing[c] := false;
    end;
    busy[c] := false;
    sweep_bank[c] := false;
  end;

  -- write fills probed in the last cycle, and drop stale ones
  for u : tag_t do
    alias m : now.miss[u] do
      if was.miss[u].state = M_PROBED then
        busy[m.page] := true;
        if !was.miss[u].stale then
          cover "a 2 MB fill is written" was.miss[u].data.size = LARGE;
          now.bank[m.page].valid := true;
          now.bank[m.page].data := was.miss[u].data;
          if was.miss[u].data.size = LARGE & FLAW_LARGE_AT_WRITE then
            now.large := true;
          end;
        end;
        free_miss(u);
      elsif was.miss[u].state = M_FILLED & was.miss[u].stale then
        free_miss(u);
      end;
    end;
  end;

  -- sweep or probe for the oldest invalidation not yet swept
  sweeper := no_owner();
  for q : inv_t do
    if was.inv[q].valid & !was.inv[q].swept then
      sweeper := pick_older(sweeper, q);
    end;
  end;
  if sweeper.owned then
    for c : page_t do
      alias e : was.inv[sweeper.id] do
        sweep_bank[c] := e.wide | e.widened | e.page = c;
      end;
    end;

    -- wait for a fill write in progress on any of its banks
    cover "a sweep waits for a fill write" exists c : page_t do sweep_bank[c] & busy[c] end;
    if !(exists c : page_t do sweep_bank[c] & busy[c] end) then
      for c : page_t do
        if sweep_bank[c] then
          busy[c] := true;
          if was.bank[c].valid then
            now.clearing[c] := entry_matches(sweeper.id, c, was.bank[c].data.size);
          end;
        end;
      end;
      now.inv[sweeper.id].swept := true;
      now.inv[sweeper.id].drain := DRAIN;
    end;
  end;

  -- probe for filled misses
  for u : tag_t do
    if was.miss[u].state = M_FILLED & !was.miss[u].stale then
      if !busy[was.miss[u].page] then
        busy[was.miss[u].page] := true;
        now.miss[u].state := M_PROBED;
      end;
    end;
  end;
end;

-- allocation and the compare stage
procedure allocate();
var o : owner_t;
    t : tag_t;
    found : boolean;
begin
  -- allocate from the stage after the compare, and answer the DMA engine
  alias a : was.s5 do
    switch a.kind
    case HOLE:
      -- write the pending descriptor and send the fill answer in the reserved cycle
      if was.pending.valid then
        now.descriptor[was.pending.slot].page := was.pending.page;
        now.descriptor[was.pending.slot].size := was.pending.size;
        now.pending.valid := false;
        undefine now.pending.slot;
        undefine now.pending.page;
        undefine now.pending.size;
      end;
      assert "fill answer waits for its reserved cycle" was.answer.valid;
      answer(was.answer.slot, was.answer.fault, was.answer.data);
      now.answer.valid := false;
      undefine now.answer.hole;
      undefine now.answer.slot;
      undefine now.answer.fault;
      undefine now.answer.data;
    case LOOKUP:
      if a.hit then
        assert "one descriptor a slot" !now.descriptor[a.slot].valid;
        o := owner_at_allocation(a.page, a.data.size);
        cover "a hit is counted at allocation" o.owned;
        now.descriptor[a.slot].valid := true;
        now.descriptor[a.slot].owner := o;
        now.descriptor[a.slot].page := a.page;
        now.descriptor[a.slot].size := a.data.size;
        charge(o);
        answer(a.slot, false, a.data);
      else
        found := false;
        for u : tag_t do
          if !found & was.miss[u].state = M_FREE then
            t := u;
            found := true;
          end;
        end;
        assert "miss table has room" found;
        now.miss[t].state := M_ALLOC;
        now.miss[t].slot := a.slot;
        now.miss[t].page := a.page;
        now.miss[t].stale := exists q : inv_t do miss_matches(q, a.page) & active(q) end;
        now.miss[t].owner := miss_owner(a.page);
        charge(now.miss[t].owner);
      end;
    end;
  end;

  -- move the compare stage
  now.s5 := was.s4;
end;

-- issue one lookup, or leave the cycle empty for a waiting fill answer
procedure issue(busy : busy_t);
var issued : boolean;
    b : page_t;
begin
  clear_stage(now.s4);
  if was.answer.valid & !was.answer.hole then
    now.s4.kind := HOLE;
    now.answer.hole := true;
  elsif free_tags() > in_flight() then
    issued := false;
    for k : slot_t do
      if !issued & was.queue[k].valid then
        b := was.queue[k].page;
        if !busy[b] then
          issued := true;
          now.s4.kind := LOOKUP;
          now.s4.slot := was.queue[k].slot;
          now.s4.page := b;
          now.s4.hit := was.bank[b].valid;
          cover "a lookup hits an entry whose clear is still landing" was.bank[b].valid & was.clearing[b];
          if was.bank[b].valid then
            now.s4.data := was.bank[b].data;
          end;
          if k = 0 then
            now.queue[0] := was.queue[1];
          end;
          now.queue[SLOTS - 1].valid := false;
          undefine now.queue[SLOTS - 1].slot;
          undefine now.queue[SLOTS - 1].page;
        end;
      end;
    end;
  end;
end;

-- take the request into the issue queue
procedure take_request(input : input_t);
var s : slot_t;
begin
  if input.request > 0 then
    s := input.request - 1;
    assert "slot not in flight" !now.descriptor[s].valid;
    now.engine[s].state := WAIT;
    undefine now.engine[s].held;
    if now.queue[0].valid then
      assert "issue queue has room" !now.queue[1].valid;
      now.queue[1].valid := true;
      now.queue[1].slot := s;
      now.queue[1].page := input.request_page;
    else
      now.queue[0].valid := true;
      now.queue[0].slot := s;
      now.queue[0].page := input.request_page;
    end;
  end;
end;

-- send the allocated miss, one a cycle
procedure send_miss();
begin
  for u : tag_t do
    if was.miss[u].state = M_ALLOC then
      assert "miss for a tag already outstanding" !was.walk[u].valid;
      now.miss[u].state := M_SENT;
    end;
  end;
end;

-- descriptor scan, one slot a cycle
procedure scan(input : input_t);
var flag : boolean;
    o : owner_t;
    s : slot_t;
begin
  -- update the count for the slot read in the last cycle
  if was.scan.valid then
    alias r : was.scan do
      if FLAW_R12 then
        flag := r.flag;
      else
        flag := was.descriptor[r.slot].valid & input.retire != r.slot + 1;
      end;
      cover "a retire lands in the update cycle of its slot" r.flag & input.retire = r.slot + 1;
      if flag & r.found then
        if !was.descriptor[r.slot].owner.owned & entry_matches(r.id, r.page, r.size) then
          o := oldest_open(r.page, r.size);
          now.descriptor[r.slot].owner := o;
          charge(o);
        end;
      end;
      if r.slot = SLOTS - 1 then
        now.inv[r.id].scanned := true;
      end;
    end;
  end;

  -- read the next slot for the oldest scan still reading
  now.scan.valid := false;
  undefine now.scan.id;
  undefine now.scan.slot;
  undefine now.scan.found;
  undefine now.scan.page;
  undefine now.scan.size;
  undefine now.scan.flag;
  o := no_owner();
  for q : inv_t do
    if was.inv[q].valid then
      if was.inv[q].next < SLOTS then
        o := pick_older(o, q);
      end;
    end;
  end;
  if o.owned then
    s := was.inv[o.id].next;
    now.inv[o.id].next := s + 1;
    now.scan.valid := true;
    now.scan.id := o.id;
    now.scan.slot := s;
    now.scan.flag := was.descriptor[s].valid;
    now.scan.found := false;
    if !FLAW_NO_PENDING_COMPARE & was.pending.valid & was.pending.slot = s then
      cover "the scan reads the pending descriptor" true;
      now.scan.found := true;
      now.scan.page := was.pending.page;
      now.scan.size := was.pending.size;
    elsif was.descriptor[s].valid & !isundefined(was.descriptor[s].page) then
      now.scan.found := true;
      now.scan.page := was.descriptor[s].page;
      now.scan.size := was.descriptor[s].size;
    end;
  end;
end;

-- completion and drain
procedure complete(input : input_t);
var id : inv_t;
begin
  -- complete the oldest invalidation once it is done and drained
  if exists q : inv_t do was.inv[q].valid end then
    id := was.oldest;
    alias e : was.inv[id] do
      if e.swept & e.drain = 0 & e.scanned & e.count = 0 then
        assert "completion of an outstanding invalidation" was.outstanding[id];
        assert "completions in arrival order" was.first = id;
        cover "an invalidation completes ahead of a younger one" exists q : inv_t do q != id & was.inv[q].valid end;
        free_entry(id);
        now.outstanding[id] := false;
        undefine now.oldest;
        undefine now.first;
        for q : inv_t do
          if now.inv[q].valid then
            now.oldest := q;
          end;
          if now.outstanding[q] then
            now.first := q;
          end;
        end;
        cover_all(id, false, input.inv_page, true);
      end;
    end;
  end;

  -- count down the drain of swept invalidations
  for q : inv_t do
    if was.inv[q].valid & now.inv[q].valid then
      if was.inv[q].swept & was.inv[q].drain > 0 then
        now.inv[q].drain := was.inv[q].drain - 1;
      end;
    end;
  end;
end;

-- cover every copy of the old mapping at the host
procedure cover_new(input : input_t);
begin
  if input.invalidate > 0 then
    for i : inv_t do
      if now.outstanding[i] & !was.outstanding[i] then
        cover_all(i, input.invalidate = 1, input.inv_page, false);
      end;
    end;
  end;
end;

-- one cycle

procedure clock(input : input_t);
var busy : busy_t;
begin
  was := now;
  retire_slot(input);
  accept_invalidation(input);
  accept_fill(input);
  use_banks(busy);
  allocate();
  issue(busy);
  take_request(input);
  send_miss();
  scan(input);
  complete(input);
  cover_new(input);
  undefine was;
end;

startstate
begin
  for s : slot_t do
    now.engine[s].state := IDLE;
    undefine now.engine[s].held;
    now.queue[s].valid := false;
    undefine now.queue[s].slot;
    undefine now.queue[s].page;
    free_descriptor(s);
  end;
  clear_stage(now.s4);
  clear_stage(now.s5);
  for b : page_t do
    now.bank[b].valid := false;
    undefine now.bank[b].data;
    now.clearing[b] := false;
  end;
  now.pending.valid := false;
  undefine now.pending.slot;
  undefine now.pending.page;
  undefine now.pending.size;
  now.answer.valid := false;
  undefine now.answer.hole;
  undefine now.answer.slot;
  undefine now.answer.fault;
  undefine now.answer.data;
  for t : tag_t do
    free_miss(t);
    now.walk[t].valid := false;
    undefine now.walk[t].fault;
    undefine now.walk[t].data;
  end;
  now.large := false;
  for q : inv_t do
    free_entry(q);
    now.outstanding[q] := false;
  end;
  undefine now.oldest;
  now.scan.valid := false;
  undefine now.scan.id;
  undefine now.scan.slot;
  undefine now.scan.found;
  undefine now.scan.page;
  undefine now.scan.size;
  undefine now.scan.flag;
  undefine now.first;
  undefine was;
end;

-- The host walks a miss as soon as it takes it, between two cycles, so that
-- every later invalidation covers the result.
ruleset t : tag_t; walk : walk_result_t do
  rule "host walk"
    now.miss[t].state = M_SENT & !now.walk[t].valid
  ==>
  begin
    now.walk[t].valid := true;
    now.walk[t].fault := walk = WALK_FAULT;
    if walk != WALK_FAULT then
      now.walk[t].data.page := now.miss[t].page;
      now.walk[t].data.size := (walk = WALK_LARGE ? LARGE : SMALL);
      now.walk[t].data.status := FRESH;
      undefine now.walk[t].data.covered_by;
    end;
  end;
end;

-- cycle inputs

function quiet(retire : 0..SLOTS; wide : boolean) : input_t;
var input : input_t;
begin
  input.request := 0;
  undefine input.request_page;
  input.retire := retire;
  input.invalidate := (wide ? 1 : 0);
  undefine input.inv_page;
  input.filling := false;
  undefine input.fill;
  return input;
end;

function with_request(input : input_t; slot : slot_t; page : page_t) : input_t;
var result : input_t;
begin
  result := input;
  result.request := slot + 1;
  result.request_page := page;
  return result;
end;

function with_page_inv(input : input_t; page : page_t) : input_t;
var result : input_t;
begin
  result := input;
  result.invalidate := 2;
  result.inv_page := page;
  return result;
end;

function with_fill(input : input_t; tag : tag_t) : input_t;
var result : input_t;
begin
  result := input;
  result.filling := true;
  result.fill := tag;
  return result;
end;

function legal(input : input_t) : boolean;
var s : slot_t;
begin
  if !walked() then
    return false;
  end;
  if input.retire > 0 then
    if now.engine[input.retire - 1].state != HOLD then
      return false;
    end;
  end;
  if input.request > 0 then
    s := input.request - 1;
    if now.engine[s].state = WAIT then
      return false;
    end;
    if now.engine[s].state = HOLD & input.retire != input.request then
      return false;
    end;
  end;
  if input.filling then
    if !now.walk[input.fill].valid | now.pending.valid | now.answer.valid then
      return false;
    end;
  end;
  if input.invalidate > 0 then
    if forall i : inv_t do now.outstanding[i] end then
      return false;
    end;
  end;
  return true;
end;

-- Each combination of inputs is a ruleset of its own, so that no rule carries
-- a page or tag that it does not use.
ruleset retire : 0..SLOTS; wide : boolean do
  rule "cycle"
    legal(quiet(retire, wide))
  ==>
  begin
    clock(quiet(retire, wide));
  end;

  ruleset tag : tag_t do
    rule "cycle with fill"
      legal(with_fill(quiet(retire, wide), tag))
    ==>
    begin
      clock(with_fill(quiet(retire, wide), tag));
    end;
  end;

  ruleset slot : slot_t; page : page_t do
    rule "cycle with request"
      legal(with_request(quiet(retire, wide), slot, page))
    ==>
    begin
      clock(with_request(quiet(retire, wide), slot, page));
    end;

    ruleset tag : tag_t do
      rule "cycle with request and fill"
        legal(with_fill(with_request(quiet(retire, wide), slot, page), tag))
      ==>
      begin
        clock(with_fill(with_request(quiet(retire, wide), slot, page), tag));
      end;
    end;
  end;
end;

ruleset retire : 0..SLOTS; inv_page : page_t do
  rule "cycle with page invalidation"
    legal(with_page_inv(quiet(retire, false), inv_page))
  ==>
  begin
    clock(with_page_inv(quiet(retire, false), inv_page));
  end;

  ruleset tag : tag_t do
    rule "cycle with page invalidation and fill"
      legal(with_fill(with_page_inv(quiet(retire, false), inv_page), tag))
    ==>
    begin
      clock(with_fill(with_page_inv(quiet(retire, false), inv_page), tag));
    end;
  end;

  ruleset slot : slot_t; page : page_t do
    rule "cycle with request and page invalidation"
      legal(with_request(with_page_inv(quiet(retire, false), inv_page), slot, page))
    ==>
    begin
      clock(with_request(with_page_inv(quiet(retire, false), inv_page), slot, page));
    end;

    ruleset tag : tag_t do
      rule "cycle with request, page invalidation and fill"
        legal(with_fill(with_request(with_page_inv(quiet(retire, false), inv_page), slot, page), tag))
      ==>
      begin
        clock(with_fill(with_request(with_page_inv(quiet(retire, false), inv_page), slot, page), tag));
      end;
    end;
  end;
end;

-- Drain from this state with the engines retiring everything they hold and the
-- host answering every miss, and check that the block empties within
-- DRAIN_LIMIT cycles.  This stands in for a liveness property, which rumur
-- cannot prove on this state space in reasonable time.
function work_left() : boolean;
begin
  return (exists i : inv_t do now.outstanding[i] end)
         | (exists s : slot_t do now.engine[s].state = WAIT end);
end;

rule "drain check"
  DRAIN_CHECK & work_left()
==>
var saved : block_t;
    input : input_t;
    cycles : 0..DRAIN_LIMIT;
begin
  saved := now;
  cycles := 0;
  while work_left() & cycles < DRAIN_LIMIT do
    for t : tag_t do
      if now.miss[t].state = M_SENT & !now.walk[t].valid then
        now.walk[t].valid := true;
        now.walk[t].fault := false;
        now.walk[t].data.page := now.miss[t].page;
        now.walk[t].data.size := SMALL;
        now.walk[t].data.status := FRESH;
        undefine now.walk[t].data.covered_by;
      end;
    end;
    input := quiet(0, false);
    for s : slot_t do
      if input.retire = 0 & now.engine[s].state = HOLD then
        input.retire := s + 1;
      end;
    end;
    if !now.pending.valid & !now.answer.valid then
      for t : tag_t do
        if !input.filling & now.walk[t].valid then
          input := with_fill(input, t);
        end;
      end;
    end;
    clock(input);
    cycles := cycles + 1;
  end;
  assert "deadlock: the block drains once the engines retire and the host fills" !work_left();
  now := saved;
end;

-- properties

invariant "ownership: no DMA engine holds a translation of a completed invalidation"
  forall s : slot_t do
    now.engine[s].state = HOLD -> now.engine[s].held.status != DONE
  end;

invariant "data: no bank holds a translation of a completed invalidation"
  forall b : page_t do
    now.bank[b].valid -> now.bank[b].data.status != DONE
  end;

invariant "data: no waiting fill answer carries a translation of a completed invalidation"
  (now.answer.valid & !now.answer.fault) -> now.answer.data.status != DONE;

invariant "deadlock: a descriptor belongs to a slot that is held or being answered"
  forall s : slot_t do
    now.descriptor[s].valid -> now.engine[s].state != IDLE
  end;

invariant "count equals the descriptors and miss entries charged to it"
  forall q : inv_t do
    now.inv[q].valid -> now.inv[q].count = charged(q)
  end;

invariant "nothing is charged to a free queue entry"
  forall q : inv_t do
    !now.inv[q].valid -> charged(q) = 0
  end;

