-- Sabah-LSU allocation pipeline model

const
  LANES: 2;
  LINES: 3;
  SLOTS: 4;
  WINDOW: 2;
  ENTRIES: 2;
  MAP_DEPTH: 1;
  QUEUE_DEPTH: 2;
  ORDER_DEPTH: 2;
  TAGS: 2;
  ISSUES: 4;
  L1_STALLS: 0;

  -- Seeded faults: 0 is the design.
  -- 1 stage 3 compares with the previous allocation but cancels nothing
  -- 2 the ring bound is the tail at allocation
  -- 3 stores may hold every staging entry
  -- 4 stage 3 keeps the raw precompare over a wait
  -- 5 a half-warp with no line gets no beat
  -- 6 stage 3 cancels matches on replaced entries only
  FAULT: 0;

type
  Lane: 0..LANES-1;
  Line: scalarset(LINES);
  Slot: 0..SLOTS-1;
  Pointer: 0..2*SLOTS-1;
  Count: 0..SLOTS;
  WindowIndex: 0..WINDOW-1;
  Entry: 0..ENTRIES-1;
  Tag: 0..TAGS-1;
  Op: enum {LOAD, STORE, FLUSH};
  Change: enum {NO_CHANGE, REPLACED, INVALIDATED, FLUSHED};
  ItemKind: enum {LINE_READ, STORE_PASS, NO_LINE};
  EntryState: enum {FREE, LOADING, STORING};

  LaneState: record
    active: boolean;
    line: Line;
    hit: boolean;
    index: WindowIndex;
    slot: Slot;
    todo: boolean;
    pending: boolean;
  end;

  HalfWarp: record
    valid: boolean;
    op: Op;
    lanes: array[Lane] of LaneState;
    tag: Tag;
    entry: Entry;
    allocated: boolean;
    bound: Pointer;
  end;

  Item: record
    valid: boolean;
    kind: ItemKind;
    slot: Slot;
    line: Line;
    first: boolean;
    last: boolean;
    tag: Tag;
    bound: Pointer;
    entry: Entry;
  end;

  Token: record
    kind: ItemKind;
    entry: Entry;
    tag: Tag;
  end;

  Request: record
    write: boolean;
    line: Line;
    slot: Slot;
    entry: Entry;
  end;

  SlotRecord: record
    line: Line;
    waiting: boolean;
    filled: boolean;
    stale: boolean;
    response: boolean;
  end;

  WindowEntry: record
    valid: boolean;
    line: Line;
    slot: Slot;
  end;

  StagingEntry: record
    state: EntryState;
    writes: 0..LANES;
  end;

var
  offer: HalfWarp;
  stage1: HalfWarp;
  stage2: HalfWarp;
  stage3: HalfWarp;
  lane_map: array[0..MAP_DEPTH-1] of HalfWarp;
  map_count: 0..MAP_DEPTH;
  prefetch: HalfWarp;
  read_register: Item;
  order: array[0..ORDER_DEPTH-1] of Token;
  order_count: 0..ORDER_DEPTH;

  window: array[WindowIndex] of WindowEntry;
  window_pointer: WindowIndex;
  change: Change;
  change_index: WindowIndex;
  change_line: Line;
  change_slot: Slot;

  head: Pointer;
  tail: Pointer;
  slots: array[Slot] of SlotRecord;
  fill_valid: boolean;
  fill_slot: Slot;
  queue: array[0..QUEUE_DEPTH-1] of Request;
  queue_count: 0..QUEUE_DEPTH;
  staging: array[Entry] of StagingEntry;
  return_entry: Entry;

  issue_tag: Tag;
  issued: 0..ISSUES;
  resting: boolean;
  writeback_tag: Tag;

-- Ring arithmetic
-- Pointers carry a wrap bit so that a full ring and an empty one differ.

function ring_used(): Count;
begin
  return (head + 2*SLOTS - tail) % (2*SLOTS);
end;

function slot_distance(s: Slot): 0..SLOTS-1;
begin
  return (s + SLOTS - (tail % SLOTS)) % SLOTS;
end;

function in_ring(s: Slot): boolean;
begin
  return slot_distance(s) < ring_used();
end;

function slot_pointer(s: Slot): Pointer;
begin
  return (tail + slot_distance(s)) % (2*SLOTS);
end;

function pointer_distance(p: Pointer): 0..2*SLOTS-1;
begin
  return (p + 2*SLOTS - tail) % (2*SLOTS);
end;

function oldest_window_pointer(): Pointer;
var
  best: Pointer;
begin
  best := head;
  for i: WindowIndex do
    if window[i].valid then
      if pointer_distance(slot_pointer(window[i].slot)) < pointer_distance(best) then
        best := slot_pointer(window[i].slot);
      endif;
    endif;
  endfor;
  return best;
end;

-- Slot references

function item_refers(item: Item; s: Slot): boolean;
begin
  return item.valid & item.kind = LINE_READ & item.slot = s;
end;

function halfwarp_refers(h: HalfWarp; s: Slot): boolean;
begin
  if !h.valid then
    return false;
  endif;
  for l: Lane do
    if h.lanes[l].active then
      if !isundefined(h.lanes[l].slot) then
        if h.lanes[l].slot = s then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function slot_referenced(s: Slot): boolean;
begin
  if exists i: WindowIndex do window[i].valid & window[i].slot = s end then
    return true;
  endif;
  if halfwarp_refers(stage3, s) | halfwarp_refers(prefetch, s) then
    return true;
  endif;
  for i := 0 to MAP_DEPTH-1 do
    if i < map_count then
      if halfwarp_refers(lane_map[i], s) then
        return true;
      endif;
    endif;
  endfor;
  return item_refers(read_register, s);
end;

function store_entries(): 0..ENTRIES;
var
  count: 0..ENTRIES;
begin
  count := 0;
  for e: Entry do
    if staging[e].state = STORING then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function bucket_leader(h: HalfWarp; l: Lane): boolean;
begin
  if !h.lanes[l].active then
    return false;
  endif;
  for k: Lane do
    if k < l & h.lanes[k].active then
      if h.lanes[k].line = h.lanes[l].line then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function bucket_count(h: HalfWarp): 0..LANES;
var
  count: 0..LANES;
begin
  count := 0;
  for l: Lane do
    if bucket_leader(h, l) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function has_lanes(h: HalfWarp): boolean;
begin
  return exists l: Lane do h.lanes[l].active end;
end;

function idle(): boolean;
begin
  return !offer.valid & !stage1.valid & !stage2.valid & !stage3.valid
       & map_count = 0 & !prefetch.valid
       & !read_register.valid & order_count = 0
       & queue_count = 0 & !fill_valid
       & forall s: Slot do !slots[s].waiting end;
end;

procedure clear_halfwarp(var h: HalfWarp);
begin
  undefine h;
  h.valid := false;
end;

procedure clear_item(var item: Item);
begin
  undefine item;
  item.valid := false;
end;

procedure free_slot(s: Slot);
begin
  undefine slots[s].line;
  slots[s].waiting := false;
  slots[s].filled := false;
  slots[s].stale := false;
  slots[s].response := false;
end;

startstate "reset"
begin
  clear_halfwarp(offer);
  clear_halfwarp(stage1);
  clear_halfwarp(stage2);
  clear_halfwarp(stage3);
  clear_halfwarp(prefetch);
  undefine lane_map;
  map_count := 0;
  clear_item(read_register);
  undefine order;
  order_count := 0;

  undefine window;
  for i: WindowIndex do
    window[i].valid := false;
  endfor;
  window_pointer := 0;
  change := NO_CHANGE;
  undefine change_index;
  undefine change_line;
  undefine change_slot;

  head := 0;
  tail := 0;
  for s: Slot do
    free_slot(s);
  endfor;
  fill_valid := false;
  undefine fill_slot;
  undefine queue;
  queue_count := 0;
  undefine staging;
  for e: Entry do
    staging[e].state := FREE;
  endfor;
  undefine return_entry;

  issue_tag := 0;
  issued := 0;
  resting := false;
  writeback_tag := 0;
end;

-- Offer a half-warp on the issue port
-- A flush is sent with no active lane. A second lane is active only with
-- the first, since lane order only sets the order of buckets.

ruleset op: Op; active0: boolean; line0: Line; active1: boolean; line1: Line do
  rule "offer half-warp"
    !offer.valid & issued < ISSUES
    & (active0 | !active1)
    & (op != STORE | !active1)
    & (op != FLUSH | (!active0 & !active1))
  ==>
  begin
    issued := issued + 1;
    offer.valid := true;
    offer.op := op;
    offer.lanes[0].active := active0;
    if active0 then
      offer.lanes[0].line := line0;
    endif;
    offer.lanes[1].active := active1;
    if active1 then
      offer.lanes[1].line := line1;
    endif;
  end;
end;

-- Rest after the last half-warp
-- A drained pipeline with no issue left toggles this flag, so that it does
-- not count as a deadlock, while every other state without progress does.

rule "rest"
  issued = ISSUES & idle()
==>
begin
  resting := !resting;
end;

-- One clock cycle
-- Every decision is taken from the state at the start of the cycle, and the
-- registers are then written from the back of the pipeline to the front.

ruleset request_ready: boolean; response: 0..SLOTS; writeback_ready: boolean do
  rule "clock"
    (writeback_ready -> order_count > 0)
    & (request_ready -> queue_count > 0)
    & (L1_STALLS = 1 | request_ready = (queue_count > 0))
    & (response < SLOTS -> slots[response].response)
  ==>
  var
    order_move: boolean;
    token: Token;
    request_take: boolean;
    read_move: boolean;
    read_free: boolean;
    book_entry: boolean;
    booked: Entry;
    retire: boolean;
    new_tail: Pointer;
    launch: boolean;
    sequencer_done: boolean;
    new_item: Item;
    lowest: Lane;
    found: boolean;
    served: Slot;
    prefetch_free: boolean;
    map_read: boolean;
    map_bypass: boolean;
    map_write_ok: boolean;
    queue_ok: boolean;
    matches: array[Lane] of LaneState;
    need: Count;
    allocate: boolean;
    bound: Pointer;
    next_slot: Pointer;
    step: boolean;
    step_lane: Lane;
    remaining: boolean;
    leave3: boolean;
    stage3_free: boolean;
    precompare: array[Lane] of LaneState;
    move2: boolean;
    stage2_free: boolean;
    move1: boolean;
    stage1_free: boolean;
    store_limit: 0..ENTRIES;
    entry_found: boolean;
    store_entry: Entry;
  begin
    -- Decide writeback
    order_move := false;
    if order_count > 0 & writeback_ready then
      token := order[0];
      if token.kind = STORE_PASS then
        order_move := staging[token.entry].writes = 0;
      else
        order_move := true;
      endif;
    endif;

    -- Decide L1 request
    request_take := request_ready & queue_count > 0;

    -- Decide read register
    read_move := false;
    book_entry := false;
    retire := false;
    if read_register.valid then
      if read_register.kind = LINE_READ & read_register.first then
        entry_found := false;
        for e: Entry do
          if !entry_found & staging[e].state = FREE then
            entry_found := true;
            booked := e;
          endif;
        endfor;
        book_entry := entry_found;
        read_move := entry_found;
      else
        read_move := true;
      endif;
      if read_register.kind != LINE_READ | read_register.last then
        if order_count = ORDER_DEPTH & !order_move then
          read_move := false;
          book_entry := false;
        endif;
        retire := read_move;
      endif;
    endif;
    read_free := !read_register.valid | read_move;

    -- Find the next tail
    -- The tail moves to the bound of the next live half-warp, or to the
    -- oldest window slot when none is live.
    if retire then
      if prefetch.valid then
        new_tail := prefetch.bound;
      elsif map_count > 0 then
        new_tail := lane_map[0].bound;
      elsif stage3.valid & stage3.allocated then
        new_tail := stage3.bound;
      elsif FAULT = 2 then
        new_tail := tail;
      else
        new_tail := oldest_window_pointer();
      endif;
    endif;

    -- Decide return sequencer
    launch := false;
    sequencer_done := false;
    clear_item(new_item);
    if prefetch.valid & read_free then
      found := false;
      for l: Lane do
        if !found & prefetch.lanes[l].pending then
          found := true;
          lowest := l;
        endif;
      endfor;
      if found then
        served := prefetch.lanes[lowest].slot;
        if slots[served].filled
           & !(fill_valid & fill_slot % 2 = served % 2) then
          launch := true;
          new_item.kind := LINE_READ;
          new_item.slot := served;
          new_item.line := prefetch.lanes[lowest].line;
          new_item.first := forall l: Lane do prefetch.lanes[l].active -> prefetch.lanes[l].pending end;
          new_item.last := forall l: Lane do prefetch.lanes[l].pending -> prefetch.lanes[l].slot = served end;
          sequencer_done := new_item.last;
        endif;
      else
        launch := true;
        if prefetch.op = STORE & has_lanes(prefetch) then
          new_item.kind := STORE_PASS;
          new_item.entry := prefetch.entry;
        else
          new_item.kind := NO_LINE;
        endif;
        sequencer_done := true;
      endif;
      if launch then
        new_item.valid := true;
        new_item.tag := prefetch.tag;
        new_item.bound := prefetch.bound;
      endif;
    endif;
    prefetch_free := !prefetch.valid | sequencer_done;

    -- Decide lane map port
    -- A refill read wins over the stage 3 write, and stage 3 writes the
    -- prefetch register itself when the FIFO is empty.
    map_read := prefetch_free & map_count > 0;
    map_bypass := prefetch_free & map_count = 0;
    map_write_ok := !map_read & (map_bypass | map_count < MAP_DEPTH);
    queue_ok := queue_count < QUEUE_DEPTH | request_take;

    -- Precompare stage 2 against the window as it stands
    undefine precompare;
    if stage2.valid then
      for l: Lane do
        precompare[l].hit := false;
        if stage2.lanes[l].active then
          for i: WindowIndex do
            if window[i].valid then
              if window[i].line = stage2.lanes[l].line then
                precompare[l].hit := true;
                precompare[l].index := i;
              endif;
            endif;
          endfor;
        endif;
      endfor;
    endif;

    -- Correct the stage 3 matches
    -- Matches on the entry changed in the previous cycle are cancelled, and
    -- the line that the previous cycle allocated is compared afresh.
    allocate := false;
    need := 0;
    if stage3.valid & !stage3.allocated then
      for l: Lane do
        matches[l] := stage3.lanes[l];
        if matches[l].active then
          if matches[l].hit & FAULT != 1 then
            if change = FLUSHED
               | (change = REPLACED & matches[l].index = change_index)
               | (change = INVALIDATED & matches[l].index = change_index & FAULT != 6) then
              matches[l].hit := false;
              undefine matches[l].index;
            endif;
          endif;
          if change = REPLACED then
            if matches[l].line = change_line then
              matches[l].hit := true;
              matches[l].index := change_index;
            endif;
          endif;
        endif;
      endfor;
      if stage3.op = LOAD then
        for l: Lane do
          if bucket_leader(stage3, l) & !matches[l].hit then
            need := need + 1;
          endif;
        endfor;
      endif;
      allocate := need <= SLOTS - ring_used();
    endif;

    -- Decide stage 3 step
    -- A half-warp holds stage 3 for one cycle per request, and the last
    -- cycle also writes its lane map entry.
    step := false;
    leave3 := false;
    if stage3.valid & (stage3.allocated | allocate) then
      found := false;
      for l: Lane do
        if !found then
          if stage3.allocated then
            if stage3.lanes[l].active then
              if stage3.lanes[l].todo then
                found := true;
                step_lane := l;
              endif;
            endif;
          elsif bucket_leader(stage3, l) & (stage3.op = STORE | !matches[l].hit) then
            found := true;
            step_lane := l;
          endif;
        endif;
      endfor;
      remaining := false;
      if found then
        for l: Lane do
          if l > step_lane then
            if stage3.allocated then
              if stage3.lanes[l].active then
                if stage3.lanes[l].todo then
                  remaining := true;
                endif;
              endif;
            elsif bucket_leader(stage3, l) & (stage3.op = STORE | !matches[l].hit) then
              remaining := true;
            endif;
          endif;
        endfor;
      endif;
      if found & remaining then
        step := queue_ok;
      elsif found then
        step := queue_ok & map_write_ok;
        leave3 := step;
      else
        leave3 := map_write_ok;
      endif;
    endif;
    stage3_free := !stage3.valid | leave3;

    -- Decide stage 2 and stage 1
    move2 := stage2.valid & stage3_free;
    stage2_free := !stage2.valid | move2;
    move1 := false;
    entry_found := false;
    if stage1.valid & stage2_free then
      if stage1.op = STORE & has_lanes(stage1) then
        store_limit := ENTRIES - 1;
        if FAULT = 3 then
          store_limit := ENTRIES;
        endif;
        -- Take the highest free entry, since the read register books the
        -- lowest one in the same cycle.
        if store_entries() < store_limit then
          for e: Entry do
            if staging[e].state = FREE & !(book_entry & booked = e) then
              entry_found := true;
              store_entry := e;
            endif;
          endfor;
        endif;
        move1 := entry_found;
      else
        move1 := true;
      endif;
    endif;
    stage1_free := !stage1.valid | move1;

    -- Send the oldest beat
    if order_move then
      assert token.tag = writeback_tag "writeback out of issue order";
      writeback_tag := (writeback_tag + 1) % TAGS;
      if token.kind != NO_LINE then
        staging[token.entry].state := FREE;
        undefine staging[token.entry].writes;
      endif;
      for i := 0 to ORDER_DEPTH-1 do
        if i < ORDER_DEPTH-1 then
          order[i] := order[i+1];
        endif;
      endfor;
      undefine order[ORDER_DEPTH-1];
      order_count := order_count - 1;
    endif;

    -- Send the oldest L1 request
    -- The L1 performs requests in order, so a read sees every write before it.
    if request_take then
      if queue[0].write then
        assert staging[queue[0].entry].writes > 0 "write for an entry with no write left";
        staging[queue[0].entry].writes := staging[queue[0].entry].writes - 1;
      else
        assert !slots[queue[0].slot].response "second read outstanding for one slot";
        slots[queue[0].slot].response := true;
      endif;
      for i := 0 to QUEUE_DEPTH-1 do
        if i < QUEUE_DEPTH-1 then
          queue[i] := queue[i+1];
        endif;
      endfor;
      undefine queue[QUEUE_DEPTH-1];
      queue_count := queue_count - 1;
    endif;

    -- Write the fill into its bank
    if fill_valid then
      assert slots[fill_slot].waiting "fill for a slot that does not wait";
      slots[fill_slot].waiting := false;
      slots[fill_slot].filled := true;
      fill_valid := false;
      undefine fill_slot;
    endif;

    -- Register an L1 response
    if response < SLOTS then
      slots[response].response := false;
      fill_valid := true;
      fill_slot := response;
    endif;

    -- Move the read register into staging
    -- A multi-line load keeps the entry that its first line booked.
    if read_move then
      if read_register.kind = LINE_READ then
        assert slots[read_register.slot].filled "read of a slot that is not filled";
        assert slots[read_register.slot].line = read_register.line "read of a slot that holds another line";
        if book_entry then
          staging[booked].state := LOADING;
          undefine staging[booked].writes;
          return_entry := booked;
        endif;
      endif;
      if retire then
        if !(read_register.kind = NO_LINE & FAULT = 5) then
          order[order_count].kind := read_register.kind;
          order[order_count].tag := read_register.tag;
          if read_register.kind = LINE_READ then
            order[order_count].entry := return_entry;
          elsif read_register.kind = STORE_PASS then
            order[order_count].entry := read_register.entry;
          endif;
          order_count := order_count + 1;
        endif;
        undefine return_entry;
      endif;
      clear_item(read_register);
    endif;

    -- Move the tail and free the slots behind it
    if retire then
      assert pointer_distance(new_tail) <= ring_used() "tail passes the head";
      for s: Slot do
        if slot_distance(s) < pointer_distance(new_tail) & in_ring(s) then
          assert !slot_referenced(s) "tail passes a referenced slot";
          free_slot(s);
        endif;
      endfor;
      tail := new_tail;
    endif;

    -- Launch the next read
    if launch then
      read_register := new_item;
    endif;

    -- Advance the return sequencer
    if launch & new_item.kind = LINE_READ then
      for l: Lane do
        if prefetch.lanes[l].pending then
          if prefetch.lanes[l].slot = served then
            prefetch.lanes[l].pending := false;
            undefine prefetch.lanes[l].line;
            undefine prefetch.lanes[l].slot;
          endif;
        endif;
      endfor;
    endif;
    if sequencer_done then
      clear_halfwarp(prefetch);
    endif;
    if map_read then
      prefetch := lane_map[0];
      for l: Lane do
        prefetch.lanes[l].pending := prefetch.lanes[l].active & prefetch.op = LOAD;
      endfor;
      for i := 0 to MAP_DEPTH-1 do
        if i < MAP_DEPTH-1 then
          lane_map[i] := lane_map[i+1];
        endif;
      endfor;
      undefine lane_map[MAP_DEPTH-1];
      map_count := map_count - 1;
    endif;

    -- Allocate in stage 3
    change := NO_CHANGE;
    undefine change_index;
    undefine change_line;
    undefine change_slot;
    if stage3.valid & !stage3.allocated then
      if allocate then
        next_slot := head;
        bound := head;
        for l: Lane do
          if stage3.lanes[l].active then
            if stage3.op != LOAD then
              stage3.lanes[l].todo := bucket_leader(stage3, l);
            elsif matches[l].hit then
              assert window[matches[l].index].valid "load reuses a window entry that a store invalidated";
              stage3.lanes[l].slot := window[matches[l].index].slot;
              assert slots[stage3.lanes[l].slot].line = stage3.lanes[l].line "load reuses a slot that holds another line";
              assert !slots[stage3.lanes[l].slot].stale "load reuses a line older than a store";
              stage3.lanes[l].todo := false;
              if pointer_distance(slot_pointer(stage3.lanes[l].slot)) < pointer_distance(bound) then
                bound := slot_pointer(stage3.lanes[l].slot);
              endif;
            elsif bucket_leader(stage3, l) then
              assert !slot_referenced(next_slot % SLOTS) "slot handed out while referenced";
              assert !slots[next_slot % SLOTS].waiting & !slots[next_slot % SLOTS].response "slot handed out while a fill is due";
              stage3.lanes[l].slot := next_slot % SLOTS;
              stage3.lanes[l].todo := true;
              slots[next_slot % SLOTS].line := stage3.lanes[l].line;
              slots[next_slot % SLOTS].waiting := true;
              slots[next_slot % SLOTS].filled := false;
              slots[next_slot % SLOTS].stale := false;
              next_slot := (next_slot + 1) % (2*SLOTS);
            else
              for k: Lane do
                if k < l & stage3.lanes[k].active then
                  if stage3.lanes[k].line = stage3.lanes[l].line then
                    stage3.lanes[l].slot := stage3.lanes[k].slot;
                  endif;
                endif;
              endfor;
              stage3.lanes[l].todo := false;
            endif;
          endif;
          undefine stage3.lanes[l].hit;
          undefine stage3.lanes[l].index;
        endfor;
        if oldest_window_pointer() != head then
          if pointer_distance(oldest_window_pointer()) < pointer_distance(bound) then
            bound := oldest_window_pointer();
          endif;
        endif;
        if FAULT = 2 then
          bound := tail;
        endif;
        stage3.bound := bound;
        stage3.allocated := true;
        head := next_slot;
      elsif FAULT != 4 then
        for l: Lane do
          if stage3.lanes[l].active then
            stage3.lanes[l].hit := matches[l].hit;
            if matches[l].hit then
              stage3.lanes[l].index := matches[l].index;
            else
              undefine stage3.lanes[l].index;
            endif;
          endif;
        endfor;
      endif;
    endif;

    -- Send one request from stage 3
    if step | (leave3 & found) then
      if stage3.op = LOAD then
        queue[queue_count].write := false;
        queue[queue_count].line := stage3.lanes[step_lane].line;
        queue[queue_count].slot := stage3.lanes[step_lane].slot;
        queue_count := queue_count + 1;
        change := REPLACED;
        change_index := window_pointer;
        change_line := stage3.lanes[step_lane].line;
        change_slot := stage3.lanes[step_lane].slot;
        window[window_pointer].valid := true;
        window[window_pointer].line := stage3.lanes[step_lane].line;
        window[window_pointer].slot := stage3.lanes[step_lane].slot;
        window_pointer := (window_pointer + 1) % WINDOW;
      else
        queue[queue_count].write := true;
        queue[queue_count].line := stage3.lanes[step_lane].line;
        queue[queue_count].entry := stage3.entry;
        queue_count := queue_count + 1;
        for i: WindowIndex do
          if window[i].valid then
            if window[i].line = stage3.lanes[step_lane].line then
              window[i].valid := false;
              undefine window[i].line;
              undefine window[i].slot;
              change := INVALIDATED;
              change_index := i;
            endif;
          endif;
        endfor;
        for s: Slot do
          if in_ring(s) then
            if slots[s].line = stage3.lanes[step_lane].line then
              slots[s].stale := true;
            endif;
          endif;
        endfor;
      endif;
      stage3.lanes[step_lane].todo := false;
    endif;

    -- Leave stage 3 through the lane map
    if leave3 then
      if stage3.op = FLUSH then
        for i: WindowIndex do
          window[i].valid := false;
          undefine window[i].line;
          undefine window[i].slot;
        endfor;
        change := FLUSHED;
      endif;
      for l: Lane do
        undefine stage3.lanes[l].todo;
        undefine stage3.lanes[l].pending;
      endfor;
      undefine stage3.allocated;
      if map_bypass then
        prefetch := stage3;
        for l: Lane do
          prefetch.lanes[l].pending := prefetch.lanes[l].active & prefetch.op = LOAD;
        endfor;
      else
        lane_map[map_count] := stage3;
        map_count := map_count + 1;
      endif;
      clear_halfwarp(stage3);
    endif;

    -- Move stage 2 into stage 3 with its precompare
    if move2 then
      stage3 := stage2;
      for l: Lane do
        if stage3.lanes[l].active then
          stage3.lanes[l].hit := precompare[l].hit;
          if precompare[l].hit then
            stage3.lanes[l].index := precompare[l].index;
          endif;
        endif;
      endfor;
      stage3.allocated := false;
      clear_halfwarp(stage2);
    endif;

    -- Move stage 1 into stage 2, booking a store's staging entry
    if move1 then
      stage2 := stage1;
      if entry_found then
        stage2.entry := store_entry;
        staging[store_entry].state := STORING;
        staging[store_entry].writes := bucket_count(stage1);
      endif;
      clear_halfwarp(stage1);
    endif;

    -- Accept the offered half-warp
    if offer.valid & stage1_free then
      stage1 := offer;
      stage1.tag := issue_tag;
      issue_tag := (issue_tag + 1) % TAGS;
      clear_halfwarp(offer);
    endif;
  end;
end;

-- Slot ownership

invariant "referenced slot inside the ring"
  forall s: Slot do
    slot_referenced(s) -> in_ring(s)
  end;

invariant "window entry holds its slot's line"
  forall i: WindowIndex do
    window[i].valid -> slots[window[i].slot].line = window[i].line
  end;

invariant "window holds a line once"
  forall i: WindowIndex do
    forall j: WindowIndex do
      i != j & window[i].valid & window[j].valid -> window[i].line != window[j].line
    end
  end;

invariant "lane map slots hold their lines"
  forall i: 0..MAP_DEPTH-1 do
    i < map_count ->
      forall l: Lane do
        lane_map[i].lanes[l].active & lane_map[i].op = LOAD
        -> slots[lane_map[i].lanes[l].slot].line = lane_map[i].lanes[l].line
      end
  end;

-- Staging booking
-- Fault 3 lifts the limit, and this check is left out with it to show the
-- deadlock that the limit prevents.

invariant "stores leave one staging entry"
  FAULT = 3 | store_entries() < ENTRIES;

-- Progress
-- Deadlock is checked by the verifier as a state whose every step leaves it
-- unchanged. A liveness property is not used here, because its proof takes
-- far longer than the search at this size.
