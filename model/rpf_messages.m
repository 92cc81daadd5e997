-- Isonoe-RPF message model

const
  SLOTS: 2;
  PAGES: 2;
  LINES: 2;
  WAITS: 2;
  CREDITS: 2;
  REQUESTS: 3;
  HELD: 2;

  -- Setting one of these false removes that rule of the specification, and
  -- make model checks that the model then fails.
  FIX_EPOCH_DROP: true;
  FIX_CREDITS_KEPT: true;
  FIX_CAM_AUTHORITATIVE: true;
  FIX_EVICT_WAITS: true;
  FIX_HOLD_BEHIND_EVICT: true;
  FIX_SNOOP_WAITS: true;
  FIX_FREE_AFTER_READS: true;
  FIX_RING_REFUSED: true;

type
  Page: scalarset(PAGES);
  Slot: scalarset(SLOTS);
  WaitIndex: scalarset(WAITS);
  ReadIndex: scalarset(REQUESTS);
  Line: 0..LINES-1;
  Credit: 0..CREDITS;
  Count: 0..REQUESTS;
  HeldCount: 0..HELD;

  EntryState: enum { INVALID, REMOTE, FILLING, LOCAL };
  Entry: record
    state: EntryState;
    slot: Slot;
  end;

  Kind: enum { READ, EVICT, SNOOP };
  Request: record
    kind: Kind;
    page: Page;
    line: Line;
  end;

  -- the credit of a get comes back with its fill
  LineState: enum { UNSENT, SENT, LANDED };
  SlotState: enum { FREE, FETCHING };
  SlotRecord: record
    state: SlotState;
    page: Page;
    critical: Line;
    line: array [Line] of LineState;
    good: array [Line] of boolean;
  end;

  -- gets sent before the last core reset
  StaleRecord: record
    line: array [Line] of boolean;
    page: Page;
  end;

  -- a read waiting on a line, or queued for a staging read
  Waiter: record
    slot: Slot;
    line: Line;
    page: Page;
  end;

var
  -- host
  request_fifo: array [0..REQUESTS-1] of Request;
  request_count: Count;
  snoop_fifo: Request;
  outstanding: Count;
  snoop_outstanding: boolean;

  -- core
  table: array [Page] of Entry;
  slots: array [Slot] of SlotRecord;
  stale: array [Slot] of StaleRecord;
  waits: array [WaitIndex] of Waiter;
  staging_reads: array [ReadIndex] of Waiter;
  held: array [0..HELD-1] of Request;
  held_count: HeldCount;
  credits: Credit;
  reset_done: boolean;

-- slot CAM and the page state that the design sees

function cam_hit(p: Page): boolean;
begin
  return exists s: Slot do slots[s].state = FETCHING & slots[s].page = p end;
end;

function cam_slot(p: Page): Slot;
begin
  for s: Slot do
    if slots[s].state = FETCHING & slots[s].page = p then
      return s;
    end;
  end;
  error "cam_slot of a page that no slot holds";
end;

function is_filling(p: Page): boolean;
begin
  if FIX_CAM_AUTHORITATIVE then
    return cam_hit(p);
  else
    return table[p].state = FILLING;
  end;
end;

function filling_slot(p: Page): Slot;
begin
  if FIX_CAM_AUTHORITATIVE then
    return cam_slot(p);
  else
    return table[p].slot;
  end;
end;

function free_slot_exists(): boolean;
begin
  return exists s: Slot do slots[s].state = FREE end;
end;

function free_wait_exists(): boolean;
begin
  return exists w: WaitIndex do isundefined(waits[w].slot) end;
end;

function free_read_exists(): boolean;
begin
  return exists r: ReadIndex do isundefined(staging_reads[r].slot) end;
end;

function waiting_on(s: Slot): boolean;
begin
  return exists w: WaitIndex do !isundefined(waits[w].slot) & waits[w].slot = s end;
end;

function queued_on(s: Slot): boolean;
begin
  return exists r: ReadIndex do
    !isundefined(staging_reads[r].slot) & staging_reads[r].slot = s
  end;
end;

function all_landed(s: Slot): boolean;
begin
  return forall l: Line do slots[s].line[l] = LANDED end;
end;

function gets_out(): 0..SLOTS * LINES * 2;
var n: 0..SLOTS * LINES * 2;
begin
  n := 0;
  for s: Slot do
    for l: Line do
      if slots[s].state = FETCHING then
        if slots[s].line[l] = SENT then
          n := n + 1;
        end;
      end;
      if stale[s].line[l] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- order queue

function held_of(p: Page; not_snoop: boolean): boolean;
begin
  for i: 0..HELD-1 do
    if i < held_count then
      if held[i].page = p & (!not_snoop | held[i].kind != SNOOP) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A request is held when an eviction of its page is held ahead of it. An
-- eviction or a snoop is held also while its page fills.
function must_hold(r: Request): boolean;
begin
  switch r.kind
  case READ:
    return FIX_HOLD_BEHIND_EVICT & held_of(r.page, true);
  case EVICT:
    return (FIX_EVICT_WAITS & is_filling(r.page)) | held_of(r.page, false);
  case SNOOP:
    return (FIX_SNOOP_WAITS & is_filling(r.page)) | held_of(r.page, true);
  end;
  return false;
end;

-- whether a request that is not held can be carried out now
function can_serve(r: Request): boolean;
var s: Slot;
begin
  if r.kind != READ then
    return true;
  end;
  if is_filling(r.page) then
    s := filling_slot(r.page);
    if slots[s].state = FREE then
      return true;
    end;
    if slots[s].line[r.line] = LANDED then
      return free_read_exists();
    end;
    return free_wait_exists();
  end;
  if table[r.page].state = INVALID | table[r.page].state = LOCAL then
    return true;
  end;
  return free_slot_exists() & free_wait_exists();
end;

procedure push_held(r: Request);
begin
  assert held_count < HELD "order queue overflow";
  held[held_count] := r;
  held_count := held_count + 1;
end;

procedure drop_held(i: 0..HELD-1);
begin
  for j: 0..HELD-2 do
    if j >= i & j + 1 < held_count then
      held[j] := held[j + 1];
    end;
  end;
  held_count := held_count - 1;
  undefine held[held_count];
end;

procedure pop_request();
begin
  for j: 0..REQUESTS-2 do
    if j + 1 < request_count then
      request_fifo[j] := request_fifo[j + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine request_fifo[request_count];
end;

-- answers and waits

procedure answer_request();
begin
  assert outstanding > 0 "response without a request";
  outstanding := outstanding - 1;
end;

procedure queue_staging_read(s: Slot; r: Request);
var done: boolean;
begin
  done := false;
  for i: ReadIndex do
    if !done & isundefined(staging_reads[i].slot) then
      staging_reads[i].slot := s;
      staging_reads[i].line := r.line;
      staging_reads[i].page := r.page;
      done := true;
    end;
  end;
  assert done "staging read queue overflow";
end;

procedure add_waiter(s: Slot; r: Request);
var done: boolean;
begin
  done := false;
  for w: WaitIndex do
    if !done & isundefined(waits[w].slot) then
      waits[w].slot := s;
      waits[w].line := r.line;
      waits[w].page := r.page;
      done := true;
    end;
  end;
  assert done "wait list overflow";
end;

procedure test_and_set(s: Slot; r: Request);
begin
  if slots[s].state = FREE then
    error "test-and-set on a free slot";
  end;
  if slots[s].line[r.line] = LANDED then
    queue_staging_read(s, r);
  else
    add_waiter(s, r);
  end;
end;

procedure allocate(r: Request);
var done: boolean;
begin
  done := false;
  for s: Slot do
    if !done & slots[s].state = FREE then
      slots[s].state := FETCHING;
      slots[s].page := r.page;
      slots[s].critical := r.line;
      for l: Line do
        slots[s].line[l] := UNSENT;
      end;
      table[r.page].state := FILLING;
      table[r.page].slot := s;
      add_waiter(s, r);
      done := true;
    end;
  end;
  assert done "miss without a free slot";
end;

-- a request or snoop that is not, or no longer, held
procedure serve(r: Request);
var p: Page;
begin
  p := r.page;
  switch r.kind
  case READ:
    if is_filling(p) then
      test_and_set(filling_slot(p), r);
    elsif table[p].state = INVALID | table[p].state = LOCAL then
      answer_request();
    else
      allocate(r);
    end;

  case EVICT:
    if cam_hit(p) then
      error "eviction applied while its page fills";
    end;
    if table[p].state != INVALID then
      table[p].state := REMOTE;
      undefine table[p].slot;
    end;
    answer_request();

  case SNOOP:
    if cam_hit(p) then
      error "snoop of a filling page answered before the page is local";
    end;
    snoop_outstanding := false;
  end;
end;

procedure land(s: Slot; l: Line; good: boolean);
begin
  if slots[s].state != FETCHING then
    error "fill for a slot that is not fetching";
  end;
  if slots[s].line[l] != SENT then
    error "fill for a line that was not asked for";
  end;
  slots[s].line[l] := LANDED;
  slots[s].good[l] := good;

  -- wake-up of the reads waiting on the line
  for w: WaitIndex do
    if !isundefined(waits[w].slot) then
      if waits[w].slot = s & waits[w].line = l then
        for i: ReadIndex do
          if !isundefined(waits[w].slot) & isundefined(staging_reads[i].slot) then
            staging_reads[i] := waits[w];
            undefine waits[w];
          end;
        end;
        assert isundefined(waits[w].slot) "staging read queue overflow";
      end;
    end;
  end;
end;

procedure return_credit();
begin
  if credits = CREDITS then
    error "credit returned beyond the count";
  end;
  credits := credits + 1;
end;

startstate "full reset"
begin
  undefine request_fifo;
  request_count := 0;
  undefine snoop_fifo;
  outstanding := 0;
  snoop_outstanding := false;
  undefine table;
  for p: Page do
    table[p].state := REMOTE;
  end;
  undefine slots;
  undefine stale;
  for s: Slot do
    slots[s].state := FREE;
    for l: Line do
      stale[s].line[l] := false;
    end;
  end;
  undefine waits;
  undefine staging_reads;
  undefine held;
  held_count := 0;
  credits := CREDITS;
  reset_done := false;
end;

-- host

ruleset p: Page; l: Line do
  rule "host sends a read"
    outstanding < REQUESTS
  ==>
  begin
    request_fifo[request_count].kind := READ;
    request_fifo[request_count].page := p;
    request_fifo[request_count].line := l;
    request_count := request_count + 1;
    outstanding := outstanding + 1;
  end;
end;

ruleset p: Page do
  rule "host sends an eviction"
    outstanding < REQUESTS
  ==>
  begin
    request_fifo[request_count].kind := EVICT;
    request_fifo[request_count].page := p;
    request_count := request_count + 1;
    outstanding := outstanding + 1;
  end;

  rule "host sends a snoop"
    !snoop_outstanding
  ==>
  begin
    snoop_fifo.kind := SNOOP;
    snoop_fifo.page := p;
    snoop_outstanding := true;
  end;
end;

-- Lookup of the request FIFO head and of the snoop FIFO head. The lookup is
-- one step here, and the pipeline model covers the races inside it.

rule "lookup request"
  request_count > 0 &
  (must_hold(request_fifo[0]) -> held_count < HELD) &
  (!must_hold(request_fifo[0]) -> can_serve(request_fifo[0]))
==>
var r: Request;
begin
  r := request_fifo[0];
  pop_request();
  if must_hold(r) then
    push_held(r);
  else
    if r.kind = READ & held_of(r.page, true) then
      error "read looked up while an older eviction of its page is held";
    end;
    serve(r);
  end;
end;

rule "lookup snoop"
  !isundefined(snoop_fifo.kind) &
  (must_hold(snoop_fifo) -> held_count < HELD)
==>
var r: Request;
begin
  r := snoop_fifo;
  undefine snoop_fifo;
  if must_hold(r) then
    push_held(r);
  else
    serve(r);
  end;
end;

-- order queue: the oldest held request of a page goes once the page is local
ruleset i: 0..HELD-1 do
  rule "release held request"
    i < held_count &
    !(exists j: 0..HELD-1 do j < i & held[j].page = held[i].page end) &
    (held[i].kind = READ | !is_filling(held[i].page)) &
    can_serve(held[i])
  ==>
  var r: Request;
  begin
    r := held[i];
    drop_held(i);
    serve(r);
  end;
end;

ruleset s: Slot do
  -- sequencer: critical line first, one credit per get
  rule "send get"
    slots[s].state = FETCHING &
    (exists l: Line do slots[s].line[l] = UNSENT end) &
    credits > 0
  ==>
  begin
    if slots[s].line[slots[s].critical] = UNSENT then
      slots[s].line[slots[s].critical] := SENT;
    else
      slots[s].line[(slots[s].critical + 1) % LINES] := SENT;
    end;
    credits := credits - 1;
  end;

  -- retire, whose turn to local frees the slot in the same operation
  rule "retire turns page local"
    slots[s].state = FETCHING & all_landed(s) & !waiting_on(s) &
    (FIX_FREE_AFTER_READS -> !queued_on(s))
  ==>
  var p: Page;
  begin
    p := slots[s].page;
    if exists l: Line do !slots[s].good[l] end then
      error "retired line is not the data of its page";
    end;
    if table[p].state != FILLING | table[p].slot != s then
      error "retire found its entry changed";
    end;
    table[p].state := LOCAL;
    undefine table[p].slot;
    undefine slots[s];
    slots[s].state := FREE;
  end;

  ruleset l: Line do
    rule "fill arrives"
      slots[s].state = FETCHING & slots[s].line[l] = SENT
    ==>
    begin
      return_credit();
      land(s, l, true);
    end;

    -- a fill of a get sent before the last core reset carries the old epoch
    rule "stale fill arrives"
      stale[s].line[l]
    ==>
    var good: boolean;
    begin
      return_credit();
      if !FIX_EPOCH_DROP then
        if slots[s].state != FETCHING then
          error "fill for a slot that is not fetching";
        end;
        good := stale[s].page = slots[s].page;
        land(s, l, good);
      end;
      stale[s].line[l] := false;
      if forall k: Line do !stale[s].line[k] end then
        undefine stale[s].page;
      end;
    end;
  end;
end;

-- staging read

ruleset i: ReadIndex do
  rule "staging read"
    !isundefined(staging_reads[i].slot)
  ==>
  var e: Waiter;
  begin
    e := staging_reads[i];
    undefine staging_reads[i];
    if slots[e.slot].state = FREE then
      error "staging read of a free slot";
    end;
    if slots[e.slot].line[e.line] != LANDED then
      error "staging read of a line that has not landed";
    end;
    if !slots[e.slot].good[e.line] | slots[e.slot].page != e.page then
      error "read answered with the data of another page";
    end;
    answer_request();
  end;
end;

-- ring table write, refused while the page fills

ruleset p: Page; v: EntryState do
  rule "ring table write"
    v != FILLING & table[p].state != v & (FIX_RING_REFUSED -> !is_filling(p))
  ==>
  begin
    table[p].state := v;
    undefine table[p].slot;
  end;
end;

-- Core reset alone. One reset per run is enough to reach every state after a
-- reset, and it keeps the liveness checks from being met by a reset that
-- discards requests. The epoch needs two values for it.

rule "core reset"
  !reset_done
==>
begin
  reset_done := true;
  undefine request_fifo;
  request_count := 0;
  undefine snoop_fifo;
  outstanding := 0;
  snoop_outstanding := false;
  for s: Slot do
    if slots[s].state = FETCHING then
      for l: Line do
        stale[s].line[l] := slots[s].line[l] = SENT;
      end;

      -- the old page matters only when stale fills are written
      if !FIX_EPOCH_DROP & exists l: Line do stale[s].line[l] end then
        stale[s].page := slots[s].page;
      end;
    end;
    undefine slots[s];
    slots[s].state := FREE;
  end;
  undefine waits;
  undefine staging_reads;
  undefine held;
  held_count := 0;
  if !FIX_CREDITS_KEPT then
    credits := CREDITS;
  end;
end;

-- properties

invariant "one slot per page"
  forall s: Slot do forall u: Slot do
    (s != u & slots[s].state = FETCHING & slots[u].state = FETCHING) ->
      slots[s].page != slots[u].page
  end end;

invariant "a fetching slot owns its entry"
  forall s: Slot do
    slots[s].state = FETCHING ->
      (table[slots[s].page].state = FILLING & table[slots[s].page].slot = s)
  end;

invariant "credits are exact"
  FIX_CREDITS_KEPT -> credits + gets_out() = CREDITS;

invariant "no read waits on a landed line"
  forall w: WaitIndex do
    !isundefined(waits[w].slot) ->
      (slots[waits[w].slot].state = FETCHING &
       slots[waits[w].slot].line[waits[w].line] != LANDED)
  end;

cover "a read held behind an eviction"
  exists i: 0..HELD-1 do i < held_count & held[i].kind = READ end;

cover "a snoop held while its page fills"
  exists i: 0..HELD-1 do i < held_count & held[i].kind = SNOOP end;

cover "wait list full"
  forall w: WaitIndex do !isundefined(waits[w].slot) end;

cover "a stale fill on its way to a reused slot"
  exists s: Slot do
    slots[s].state = FETCHING & exists l: Line do stale[s].line[l] end
  end;

cover "a read queued for a complete page"
  exists i: ReadIndex do
    !isundefined(staging_reads[i].slot) & all_landed(staging_reads[i].slot)
  end;

liveness "every request and snoop is answered"
  outstanding = 0 & !snoop_outstanding;

liveness "every fetch retires"
  forall s: Slot do slots[s].state = FREE end;
