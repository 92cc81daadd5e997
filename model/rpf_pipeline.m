-- Isonoe-RPF lookup pipeline model, one rule per core cycle

const
  SLOTS: 2;
  PAGES: 2;
  SET_PAGES: 2;
  LINES: 2;
  WAITS: 2;
  READS: 3;
  RING_WRITES: true;

  -- Setting one of these false removes that rule of the specification, and
  -- make model checks that the model then fails.
  FIX_FORWARD_MISSES: true;
  FIX_ROW_FORWARD: true;
  FIX_BANK_WAIT: true;
  FIX_CLEAR_FREED_MATCH: true;
  FIX_FREE_AFTER_READS: true;
  FIX_CAM_AUTHORITATIVE: true;
  FIX_WAIT_POINTER_MASK: true;
  FIX_FILL_BYPASS: true;
  FIX_REPLAY: true;
  FIX_RING_REFUSED: true;

type
  Page: 0..PAGES-1;
  Bank: 0..(PAGES - 1) / SET_PAGES;
  Line: scalarset(LINES);
  Slot: 0..SLOTS-1;
  WaitIndex: 0..WAITS-1;
  Pointer: 0..WAITS;
  ReadCount: 0..READS;

  -- what C0 is offered in a cycle
  OfferKind: enum { IDLE, NEW_READ, NEW_RING, NEW_RETIRE };
  Offer: record
    kind: OfferKind;
    page: Page;
    line: Line;
    slot: Slot;
  end;

  -- the fill at F1 in a cycle
  Fill: record
    valid: boolean;
    slot: Slot;
    line: Line;
  end;

  EntryState: enum { INVALID, REMOTE, FILLING, LOCAL };
  Entry: record
    state: EntryState;
    slot: Slot;
  end;
  Row: array [Page] of Entry;

  -- slot: the slot a retire frees, or a miss allocates at C4
  Kind: enum { READ, RING, RETIRE };
  Op: record
    kind: Kind;
    page: Page;
    line: Line;
    value: EntryState;
    slot: Slot;
  end;

  -- match from C1 on, row from C2 on, write and alloc at C4
  Stage: record
    op: Op;
    match: array [Slot] of boolean;
    row: Row;
    write: boolean;
    alloc: boolean;
  end;

  CamEntry: record
    valid: boolean;
    page: Page;
  end;

  Waiter: record
    slot: Slot;
    line: Line;
    page: Page;
  end;

var
  -- table bank holding the set, and the entries as the operations left them
  table: Row;
  committed: Row;

  c1: Stage;
  c2: Stage;
  c3: Stage;
  c4: Stage;
  replay: array [0..READS-1] of Op;
  replay_count: ReadCount;

  cam: array [Slot] of CamEntry;
  bitmap: array [Slot] of array [Line] of boolean;
  staging: array [Slot] of array [Line] of Page;
  waits: array [WaitIndex] of Waiter;
  wait_pointer: Pointer;
  staging_reads: array [0..READS-1] of Waiter;
  staging_count: ReadCount;

  reads_outstanding: ReadCount;
  reset_done: boolean;

-- pages 0 and 1 share a set, page 2 sits in another bank
function bank(p: Page): Bank;
begin
  return p / SET_PAGES;
end;

function bank_row(p: Page): Row;
var r: Row;
begin
  undefine r;
  for q: Page do
    if bank(q) = bank(p) then
      r[q] := table[q];
    end;
  end;
  return r;
end;

function valid(s: Stage): boolean;
begin
  return !isundefined(s.op.kind);
end;

function waiting_on(s: Slot): boolean;
begin
  return exists w: WaitIndex do !isundefined(waits[w].slot) & waits[w].slot = s end;
end;

function queued_on(s: Slot): boolean;
begin
  return exists i: 0..READS-1 do i < staging_count & staging_reads[i].slot = s end;
end;

function complete(s: Slot): boolean;
begin
  return cam[s].valid & (forall l: Line do bitmap[s][l] end) & !waiting_on(s);
end;

function retire_in_flight(s: Slot): boolean;
begin
  return (valid(c1) & c1.op.kind = RETIRE & c1.op.slot = s) |
         (valid(c2) & c2.op.kind = RETIRE & c2.op.slot = s) |
         (valid(c3) & c3.op.kind = RETIRE & c3.op.slot = s) |
         (valid(c4) & c4.op.kind = RETIRE & c4.op.slot = s);
end;

function same_entry(a: Entry; b: Entry): boolean;
begin
  if a.state != b.state then
    return false;
  end;
  return a.state != FILLING | a.slot = b.slot;
end;

function wait_free(w: WaitIndex): boolean;
begin
  return isundefined(waits[w].slot);
end;

procedure push_staging_read(e: Waiter);
begin
  assert staging_count < READS "staging read queue overflow";
  staging_reads[staging_count] := e;
  staging_count := staging_count + 1;
end;

procedure answer();
begin
  assert reads_outstanding > 0 "answer without a read";
  reads_outstanding := reads_outstanding - 1;
end;

startstate "full reset"
begin
  -- software has written both entries remote
  for p: Page do
    table[p].state := REMOTE;
    undefine table[p].slot;
  end;
  committed := table;
  undefine c1;
  undefine c2;
  undefine c3;
  undefine c4;
  undefine replay;
  replay_count := 0;
  for s: Slot do
    cam[s].valid := false;
    undefine cam[s].page;
    for l: Line do
      bitmap[s][l] := false;
    end;
  end;
  undefine staging;
  undefine waits;
  wait_pointer := 0;
  undefine staging_reads;
  staging_count := 0;
  reads_outstanding := 0;
  reset_done := false;
end;

procedure cycle(offer: Offer; fill: Fill; serve: boolean);
var
  -- C4
  write4: boolean;
  free4: boolean;
  alloc4: boolean;
  freed_slot: Slot;
  alloc_slot: Slot;
  alloc_page: Page;

  -- F1
  filling: boolean;
  fill_slot: Slot;
  fill_line: Line;

  -- C3
  match3: array [Slot] of boolean;
  hits: 0..SLOTS;
  hit_slot: Slot;
  replayed: boolean;
  hold: boolean;
  take_wait: boolean;
  landed: boolean;
  wait_entry: Waiter;
  next4: Stage;
  new_row: Row;
  writes3: boolean;

  -- C2 and C1
  next3: Stage;
  next2: Stage;
  stall: boolean;
  keep1: boolean;
  next1: Stage;
  flushed: array [0..READS-1] of Op;
  queue: array [0..READS-1] of Op;
  count: ReadCount;
  s: Slot;
  e: Waiter;
  pointer: Pointer;
  p: Page;
begin
  undefine next4;
  undefine next3;
  undefine next2;
  undefine next1;
  undefine flushed;
  undefine queue;

  -- C4 of this cycle
  write4 := valid(c4) & c4.write;
  free4 := write4 & c4.op.kind = RETIRE;
  alloc4 := valid(c4) & c4.op.kind = READ & c4.alloc;
  if free4 then
    freed_slot := c4.op.slot;
  end;
  if alloc4 then
    alloc_slot := c4.op.slot;
    alloc_page := c4.op.page;
  end;

  -- F1 of this cycle
  filling := fill.valid;
  if filling then
    fill_slot := fill.slot;
    fill_line := fill.line;
  end;

  -- C3: decision
  replayed := false;
  take_wait := false;
  writes3 := false;
  if valid(c3) then
    match3 := c3.match;
    if free4 & FIX_CLEAR_FREED_MATCH then
      match3[freed_slot] := false;
    end;
    if alloc4 & FIX_FORWARD_MISSES & alloc_page = c3.op.page then
      match3[alloc_slot] := true;
    end;
    hits := 0;
    for t: Slot do
      if match3[t] then
        hits := hits + 1;
        hit_slot := t;
      end;
    end;
    if hits > 1 then
      error "slot match is not one-hot";
    end;
    new_row := c3.row;
    next4.op := c3.op;
    next4.write := false;
    next4.alloc := false;

    switch c3.op.kind
    case READ:
      -- the table's filling state without a slot counts only when the CAM
      -- is not authoritative
      if hits = 0 & !FIX_CAM_AUTHORITATIVE & c3.row[c3.op.page].state = FILLING then
        hits := 1;
        hit_slot := c3.row[c3.op.page].slot;
      end;

      if hits = 1 then
        if !cam[hit_slot].valid & !(alloc4 & alloc_slot = hit_slot) then
          error "test-and-set on a free slot";
        end;
        landed := !(alloc4 & alloc_slot = hit_slot) & bitmap[hit_slot][c3.op.line];
        if FIX_FILL_BYPASS & filling then
          if fill_slot = hit_slot & fill_line = c3.op.line then
            landed := true;
          end;
        end;
        e.slot := hit_slot;
        e.line := c3.op.line;
        e.page := c3.op.page;
        if landed then
          push_staging_read(e);
        elsif wait_pointer = WAITS then
          replayed := true;
        else
          take_wait := true;
          wait_entry := e;
        end;

      elsif c3.row[c3.op.page].state = INVALID | c3.row[c3.op.page].state = LOCAL then
        answer();

      else
        -- miss: lowest free slot, not the one that C4 allocates now
        s := 0;
        hits := 0;
        for t: Slot do
          if hits = 0 & !cam[t].valid & !(alloc4 & alloc_slot = t) then
            s := t;
            hits := 1;
          end;
        end;
        if hits = 0 | wait_pointer = WAITS then
          replayed := true;
        else
          next4.op.slot := s;
          next4.alloc := true;
          next4.write := true;
          new_row[c3.op.page].state := FILLING;
          new_row[c3.op.page].slot := s;
          writes3 := true;
          take_wait := true;
          wait_entry.slot := s;
          wait_entry.line := c3.op.line;
          wait_entry.page := c3.op.page;
        end;
      end;

    case RING:
      -- refused while the page fills
      if hits = 0 | !FIX_RING_REFUSED then
        new_row[c3.op.page].state := c3.op.value;
        undefine new_row[c3.op.page].slot;
        next4.write := true;
        writes3 := true;
      end;

    case RETIRE:
      -- the slot frees only with no read of it waiting or queued, else the
      -- turn to local is tried again later
      if !FIX_FREE_AFTER_READS | (!queued_on(c3.op.slot) & !waiting_on(c3.op.slot)) then
        new_row[c3.op.page].state := LOCAL;
        undefine new_row[c3.op.page].slot;
        next4.write := true;
        writes3 := true;
      end;
    end;

    if replayed then
      undefine next4;
    else
      next4.row := new_row;
      if !next4.write then
        undefine next4.row;
      end;
      if c3.op.kind = READ & !next4.alloc then
        -- a read that did not miss is done with the table
        undefine next4;
      end;
      if c3.op.kind != READ & !next4.write then
        undefine next4;
      end;
    end;
  end;

  -- Without replay a read that cannot go on holds C3 and everything behind
  hold := replayed & !FIX_REPLAY;
  if hold then
    replayed := false;
  end;

  -- C2: newest copy of the row
  if valid(c2) then
    next3 := c2;
    if free4 & FIX_CLEAR_FREED_MATCH then
      next3.match[freed_slot] := false;
    end;
    if alloc4 & FIX_FORWARD_MISSES & alloc_page = c2.op.page then
      next3.match[alloc_slot] := true;
    end;
    if FIX_ROW_FORWARD then
      if writes3 & bank(c3.op.page) = bank(c2.op.page) then
        next3.row := new_row;
      elsif write4 & bank(c4.op.page) = bank(c2.op.page) then
        next3.row := c4.row;
      end;
    end;
  end;

  -- C1: table read and CAM compare. A C4 write takes the bank's only port.
  stall := valid(c1) & write4 & FIX_BANK_WAIT;
  if stall then
    stall := bank(c4.op.page) = bank(c1.op.page);
  end;
  if valid(c1) & !stall then
    next2 := c1;
    for t: Slot do
      next2.match[t] := cam[t].valid & cam[t].page = c1.op.page;
    end;
    if free4 & FIX_CLEAR_FREED_MATCH then
      next2.match[freed_slot] := false;
    end;
    if alloc4 & alloc_page = c1.op.page then
      next2.match[alloc_slot] := true;
    end;
    next2.row := bank_row(c1.op.page);
  end;
  keep1 := stall;

  -- replay: the read and every younger read go back to C0 in order, ahead
  -- of the reads already waiting there
  if replayed then
    flushed[0] := c3.op;
    count := 1;
    if valid(next3) & next3.op.kind = READ then
      flushed[count] := next3.op;
      count := count + 1;
      undefine next3;
    end;
    if keep1 & c1.op.kind = READ then
      flushed[count] := c1.op;
      count := count + 1;
      keep1 := false;
    elsif valid(next2) & next2.op.kind = READ then
      flushed[count] := next2.op;
      count := count + 1;
      undefine next2;
    end;
    assert count + replay_count <= READS "replay queue overflow";
    for i: 0..READS-1 do
      if i < count then
        queue[i] := flushed[i];
      elsif i < count + replay_count then
        queue[i] := replay[i - count];
      end;
    end;
    replay := queue;
    replay_count := replay_count + count;
  end;

  -- C0: the retire's turn to local, then replays, then ring writes and reads
  if hold then
    keep1 := true;
  end;
  if !keep1 then
    if offer.kind = NEW_RETIRE then
      next1.op.kind := RETIRE;
      next1.op.slot := offer.slot;
      next1.op.page := cam[offer.slot].page;
    elsif replay_count > 0 & !replayed then
      next1.op := replay[0];
      for i: 0..READS-2 do
        replay[i] := replay[i + 1];
      end;
      undefine replay[READS - 1];
      replay_count := replay_count - 1;
    elsif offer.kind = NEW_RING then
      next1.op.kind := RING;
      next1.op.page := offer.page;
      next1.op.value := REMOTE;
    elsif offer.kind = NEW_READ & replay_count = 0 then
      next1.op.kind := READ;
      next1.op.page := offer.page;
      next1.op.line := offer.line;
      reads_outstanding := reads_outstanding + 1;
    end;
  else
    next1 := c1;
  end;

  -- staging read for a host read, when a bank is free
  if serve then
    e := staging_reads[0];
    for i: 0..READS-2 do
      staging_reads[i] := staging_reads[i + 1];
    end;
    undefine staging_reads[READS - 1];
    staging_count := staging_count - 1;
    if !cam[e.slot].valid then
      error "staging read of a free slot";
    end;
    if !bitmap[e.slot][e.line] then
      error "staging read of a line that has not landed";
    end;
    if staging[e.slot][e.line] != e.page | cam[e.slot].page != e.page then
      error "read answered with the data of another page";
    end;
    answer();
  end;

  -- wait list: the pointer for the next cycle comes from this cycle's valid
  -- bits with the entry being taken masked out
  pointer := WAITS;
  for w: WaitIndex do
    if pointer = WAITS & wait_free(w) & !(FIX_WAIT_POINTER_MASK & take_wait & wait_pointer = w) then
      pointer := w;
    end;
  end;
  if take_wait then
    if !wait_free(wait_pointer) then
      error "wait entry handed out while in use";
    end;
  end;

  -- F1: write, bitmap and wake-up
  if filling then
    bitmap[fill_slot][fill_line] := true;
    staging[fill_slot][fill_line] := cam[fill_slot].page;
    for w: WaitIndex do
      if !wait_free(w) then
        if waits[w].slot = fill_slot & waits[w].line = fill_line then
          push_staging_read(waits[w]);
          undefine waits[w];
        end;
      end;
    end;
  end;

  if take_wait then
    waits[wait_pointer] := wait_entry;
  end;
  wait_pointer := pointer;

  -- C4: table write, slot allocation and free
  if write4 then
    for q: Page do
      if bank(q) = bank(c4.op.page) then
        if q != c4.op.page & !same_entry(c4.row[q], committed[q]) then
          error "table write loses an older update";
        end;
        table[q] := c4.row[q];
      end;
    end;
    p := c4.op.page;
    committed[p] := c4.row[p];
  end;
  if alloc4 then
    if cam[alloc_slot].valid then
      error "allocated slot is in use";
    end;
    cam[alloc_slot].valid := true;
    cam[alloc_slot].page := alloc_page;
  end;
  if free4 then
    cam[freed_slot].valid := false;
    undefine cam[freed_slot].page;
    for l: Line do
      bitmap[freed_slot][l] := false;
    end;
    undefine staging[freed_slot];
  end;

  -- a held C3 and C2 still take the forwarded slot and row
  if hold then
    c3.match := match3;
    if write4 & bank(c4.op.page) = bank(c3.op.page) then
      c3.row := c4.row;
    end;
    c2 := next3;
  else
    c3 := next3;
    c2 := next2;
  end;
  c4 := next4;
  c1 := next1;
end;

-- inputs of a cycle

function fill_ok(s: Slot; l: Line): boolean;
begin
  return cam[s].valid & !bitmap[s][l];
end;

function no_fill(): Fill;
var f: Fill;
begin
  undefine f;
  f.valid := false;
  return f;
end;

function a_fill(s: Slot; l: Line): Fill;
var f: Fill;
begin
  f.valid := true;
  f.slot := s;
  f.line := l;
  return f;
end;

function idle_offer(): Offer;
var o: Offer;
begin
  undefine o;
  o.kind := IDLE;
  return o;
end;

function read_offer(p: Page; l: Line): Offer;
var o: Offer;
begin
  undefine o;
  o.kind := NEW_READ;
  o.page := p;
  o.line := l;
  return o;
end;

function ring_offer(p: Page): Offer;
var o: Offer;
begin
  undefine o;
  o.kind := NEW_RING;
  o.page := p;
  return o;
end;

function retire_offer(r: Slot): Offer;
var o: Offer;
begin
  undefine o;
  o.kind := NEW_RETIRE;
  o.slot := r;
  return o;
end;

function serve_ok(serve: boolean): boolean;
begin
  return !serve | staging_count > 0;
end;

-- One rule for each choice of the inputs of a cycle: what C0 is offered,
-- which fill reaches F1, and whether the staging banks give a host read a
-- free cycle.

ruleset serve: boolean do
  rule "idle"
    serve_ok(serve)
  ==>
  begin
    cycle(idle_offer(), no_fill(), serve);
  end;

  ruleset p: Page; l: Line do
    rule "read"
      reads_outstanding < READS & serve_ok(serve)
    ==>
    begin
      cycle(read_offer(p, l), no_fill(), serve);
    end;
  end;

  ruleset p: Page do
    rule "ring write"
      RING_WRITES & serve_ok(serve)
    ==>
    begin
      cycle(ring_offer(p), no_fill(), serve);
    end;
  end;

  ruleset r: Slot do
    rule "turn to local"
      complete(r) & !retire_in_flight(r) & serve_ok(serve)
    ==>
    begin
      cycle(retire_offer(r), no_fill(), serve);
    end;
  end;

  ruleset fs: Slot; fl: Line do
    rule "idle, fill"
      fill_ok(fs, fl) & serve_ok(serve)
    ==>
    begin
      cycle(idle_offer(), a_fill(fs, fl), serve);
    end;

    ruleset p: Page; l: Line do
      rule "read, fill"
        reads_outstanding < READS & fill_ok(fs, fl) & serve_ok(serve)
      ==>
      begin
        cycle(read_offer(p, l), a_fill(fs, fl), serve);
      end;
    end;

    ruleset p: Page do
      rule "ring write, fill"
        RING_WRITES & fill_ok(fs, fl) & serve_ok(serve)
      ==>
      begin
        cycle(ring_offer(p), a_fill(fs, fl), serve);
      end;
    end;

    ruleset r: Slot do
      rule "turn to local, fill"
        complete(r) & !retire_in_flight(r) & fill_ok(fs, fl) & serve_ok(serve)
      ==>
      begin
        cycle(retire_offer(r), a_fill(fs, fl), serve);
      end;
    end;
  end;
end;

-- Core reset alone: the table SRAM keeps its rows, everything else clears.
-- One reset per run is enough to reach every state after a reset, and it
-- keeps the liveness checks from being met by a reset that discards reads.

rule "core reset"
  !reset_done
==>
begin
  reset_done := true;
  undefine c1;
  undefine c2;
  undefine c3;
  undefine c4;
  undefine replay;
  replay_count := 0;
  for s: Slot do
    cam[s].valid := false;
    undefine cam[s].page;
    for l: Line do
      bitmap[s][l] := false;
    end;
  end;
  undefine staging;
  undefine waits;
  wait_pointer := 0;
  undefine staging_reads;
  staging_count := 0;
  reads_outstanding := 0;
end;

-- properties

invariant "one slot per page"
  forall s: Slot do forall u: Slot do
    (s != u & cam[s].valid & cam[u].valid) -> cam[s].page != cam[u].page
  end end;

invariant "no read waits on a landed line"
  forall w: WaitIndex do
    !isundefined(waits[w].slot) ->
      ((cam[waits[w].slot].valid & !bitmap[waits[w].slot][waits[w].line]) |
       (valid(c4) & c4.alloc & c4.op.slot = waits[w].slot))
  end;

invariant "a slot's page is filling in that slot"
  forall s: Slot do
    cam[s].valid -> (table[cam[s].page].state = FILLING & table[cam[s].page].slot = s)
  end;

cover "a read replayed"
  replay_count > 0;

cover "wait list full"
  forall w: WaitIndex do !wait_free(w) end;

cover "a C1 read waits for a C4 write"
  valid(c1) & valid(c4) & c4.write & bank(c1.op.page) = bank(c4.op.page);

cover "an older miss forwards its slot into C3"
  valid(c3) & valid(c4) & c4.alloc & c4.op.page = c3.op.page & c3.op.kind = READ;

cover "a younger read matches the slot being freed"
  valid(c4) & c4.op.kind = RETIRE &
  ((valid(c3) & c3.op.kind = READ & c3.match[c4.op.slot]) |
   (valid(c2) & c2.op.kind = READ & c2.match[c4.op.slot]));

cover "both slots busy"
  forall s: Slot do cam[s].valid end;

-- only the slots configuration has more pages than slots
cover "a miss waits for a free slot"
  PAGES = SET_PAGES |
  (replay_count > 0 &
   forall s: Slot do cam[s].valid & cam[s].page != replay[0].page end);

liveness "every read is answered"
  reads_outstanding = 0;

liveness "every fetch retires"
  forall s: Slot do !cam[s].valid end;
