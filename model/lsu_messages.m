-- Sabah-LSU message model

const
  LINES: 3;
  SLOTS: 4;
  WINDOW: 2;
  HALFWARPS: 4;
  REQUESTS: 3;
  VERSIONS: 3;

  -- Seeded faults: 0 is the design, 1 lets stores keep window entries,
  -- 2 lets the L1 keep its responses through a core reset.
  FAULT: 0;

type
  Line: scalarset(LINES);
  Slot: scalarset(SLOTS);
  Version: 0..VERSIONS-1;
  WindowIndex: 0..WINDOW-1;
  Kind: enum {LOAD, STORE, EMPTY};
  SlotState: enum {FREE, WAITING, FILLED};

  WindowEntry: record
    valid: boolean;
    line: Line;
    slot: Slot;
  end;

  HalfWarp: record
    kind: Kind;
    line: Line;
    slot: Slot;
    expected: Version;
  end;

  Request: record
    write: boolean;
    line: Line;
    slot: Slot;
    version: Version;
  end;

  SlotRecord: record
    state: SlotState;
    line: Line;
    data: Version;
  end;

  Response: record
    pending: boolean;
    line: Line;
    data: Version;
  end;

var
  window: array[WindowIndex] of WindowEntry;
  window_pointer: WindowIndex;
  halfwarps: array[0..HALFWARPS-1] of HalfWarp;
  halfwarp_count: 0..HALFWARPS;
  requests: array[0..REQUESTS-1] of Request;
  request_count: 0..REQUESTS;
  slots: array[Slot] of SlotRecord;
  responses: array[Slot] of Response;
  memory: array[Line] of Version;
  program: array[Line] of Version;
  resets_left: 0..1;

-- Window lookup

function window_hit(line: Line): boolean;
begin
  return exists i: WindowIndex do window[i].valid & window[i].line = line end;
end;

function slot_referenced(slot: Slot): boolean;
begin
  if exists i: WindowIndex do window[i].valid & window[i].slot = slot end then
    return true;
  endif;
  for i := 0 to HALFWARPS-1 do
    if i < halfwarp_count then
      if halfwarps[i].kind = LOAD & halfwarps[i].slot = slot then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function write_queued(): boolean;
begin
  for i := 0 to REQUESTS-1 do
    if i < request_count then
      if requests[i].write then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function idle(): boolean;
begin
  return halfwarp_count = 0
       & request_count = 0
       & forall s: Slot do !responses[s].pending end;
end;

-- Slot release
-- A filled slot goes back to the pool once no half-warp and no window entry
-- refers to it. The ring of the pipeline model frees slots later than this,
-- so the pool here allows every allocation order that the ring allows.

procedure release_slots();
begin
  for s: Slot do
    if slots[s].state = FILLED & !slot_referenced(s) then
      slots[s].state := FREE;
      undefine slots[s].line;
      undefine slots[s].data;
    endif;
  endfor;
end;

procedure push_halfwarp(kind: Kind; line: Line; slot: Slot; expected: Version);
begin
  halfwarps[halfwarp_count].kind := kind;
  halfwarps[halfwarp_count].line := line;
  halfwarps[halfwarp_count].slot := slot;
  halfwarps[halfwarp_count].expected := expected;
  halfwarp_count := halfwarp_count + 1;
end;

procedure push_empty();
begin
  halfwarps[halfwarp_count].kind := EMPTY;
  halfwarp_count := halfwarp_count + 1;
end;

procedure invalidate_entry(i: WindowIndex);
begin
  window[i].valid := false;
  undefine window[i].line;
  undefine window[i].slot;
end;

startstate "reset"
begin
  undefine window;
  for i: WindowIndex do
    window[i].valid := false;
  endfor;
  window_pointer := 0;
  undefine halfwarps;
  halfwarp_count := 0;
  undefine requests;
  request_count := 0;
  undefine slots;
  undefine responses;
  for s: Slot do
    slots[s].state := FREE;
    responses[s].pending := false;
  endfor;
  for l: Line do
    memory[l] := 0;
    program[l] := 0;
  endfor;
  resets_left := 1;
end;

-- Issue a load whose line is in the window

ruleset line: Line do
  rule "issue load, window hit"
    halfwarp_count < HALFWARPS & window_hit(line)
  ==>
  begin
    for i: WindowIndex do
      if window[i].valid then
        if window[i].line = line then
          push_halfwarp(LOAD, line, window[i].slot, program[line]);
        endif;
      endif;
    endfor;
  end;
end;

-- Issue a load that misses

ruleset line: Line; slot: Slot do
  rule "issue load, new slot"
    halfwarp_count < HALFWARPS & request_count < REQUESTS
    & !window_hit(line) & slots[slot].state = FREE
  ==>
  begin
    slots[slot].state := WAITING;
    slots[slot].line := line;

    requests[request_count].write := false;
    requests[request_count].line := line;
    requests[request_count].slot := slot;
    request_count := request_count + 1;

    window[window_pointer].valid := true;
    window[window_pointer].line := line;
    window[window_pointer].slot := slot;
    window_pointer := (window_pointer + 1) % WINDOW;

    push_halfwarp(LOAD, line, slot, program[line]);
    release_slots();
  end;
end;

-- Issue a store

ruleset line: Line do
  rule "issue store"
    halfwarp_count < HALFWARPS & request_count < REQUESTS
  ==>
  begin
    program[line] := (program[line] + 1) % VERSIONS;

    if FAULT != 1 then
      for i: WindowIndex do
        if window[i].valid then
          if window[i].line = line then
            invalidate_entry(i);
          endif;
        endif;
      endfor;
    endif;

    requests[request_count].write := true;
    requests[request_count].line := line;
    requests[request_count].version := program[line];
    request_count := request_count + 1;

    halfwarps[halfwarp_count].kind := STORE;
    halfwarps[halfwarp_count].line := line;
    halfwarp_count := halfwarp_count + 1;
    release_slots();
  end;
end;

-- Issue a window flush

rule "issue window flush"
  halfwarp_count < HALFWARPS
==>
begin
  for i: WindowIndex do
    if window[i].valid then
      invalidate_entry(i);
    endif;
  endfor;
  push_empty();
  release_slots();
end;

-- Issue a half-warp with no line

rule "issue empty half-warp"
  halfwarp_count < HALFWARPS
==>
begin
  push_empty();
end;

-- Accept the oldest request at the L1
-- The L1 performs a request when it accepts it, which keeps request order on
-- every line as its contract requires.

rule "L1 accepts request"
  request_count > 0
==>
var
  head: Request;
begin
  head := requests[0];
  if head.write then
    memory[head.line] := head.version;
  else
    assert !responses[head.slot].pending "second read outstanding for one slot";
    responses[head.slot].pending := true;
    responses[head.slot].line := head.line;
    responses[head.slot].data := memory[head.line];
  endif;

  for i := 0 to REQUESTS-2 do
    requests[i] := requests[i+1];
  endfor;
  undefine requests[REQUESTS-1];
  request_count := request_count - 1;
end;

-- Deliver one L1 response, in any order

ruleset slot: Slot do
  rule "L1 responds"
    responses[slot].pending
  ==>
  begin
    assert slots[slot].state = WAITING "response for a slot that does not wait for a fill";
    assert slots[slot].line = responses[slot].line "fill carries another line";
    slots[slot].state := FILLED;
    slots[slot].data := responses[slot].data;
    responses[slot].pending := false;
    undefine responses[slot].line;
    undefine responses[slot].data;
  end;
end;

-- Write back the oldest half-warp

rule "writeback"
  halfwarp_count > 0
  & (halfwarps[0].kind = EMPTY
     | (halfwarps[0].kind = STORE & !write_queued())
     | (halfwarps[0].kind = LOAD & slots[halfwarps[0].slot].state = FILLED))
==>
begin
  if halfwarps[0].kind = LOAD then
    assert slots[halfwarps[0].slot].line = halfwarps[0].line "load reads a slot of another line";
    assert slots[halfwarps[0].slot].data = halfwarps[0].expected "load returns data older than an earlier store";
  endif;

  for i := 0 to HALFWARPS-2 do
    halfwarps[i] := halfwarps[i+1];
  endfor;
  undefine halfwarps[HALFWARPS-1];
  halfwarp_count := halfwarp_count - 1;
  release_slots();
end;

-- Core reset
-- The reset is taken as one step, since nothing moves while it is held. The
-- unit drops every half-warp and request, and the L1 drops every response.
-- Only writes that the L1 accepted before the reset reach memory.

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := 0;
  for i: WindowIndex do
    invalidate_entry(i);
  endfor;
  window_pointer := 0;
  undefine halfwarps;
  halfwarp_count := 0;
  undefine requests;
  request_count := 0;
  for s: Slot do
    slots[s].state := FREE;
    undefine slots[s].line;
    undefine slots[s].data;
    if FAULT != 2 then
      responses[s].pending := false;
      undefine responses[s].line;
      undefine responses[s].data;
    endif;
  endfor;
  for l: Line do
    program[l] := memory[l];
  endfor;
end;

-- Slot ownership

invariant "live load refers to a slot of its line"
  forall i: 0..HALFWARPS-1 do
    i < halfwarp_count & halfwarps[i].kind = LOAD
    -> slots[halfwarps[i].slot].state != FREE
     & slots[halfwarps[i].slot].line = halfwarps[i].line
  end;

invariant "window entry refers to a slot of its line"
  forall i: WindowIndex do
    window[i].valid
    -> slots[window[i].slot].state != FREE
     & slots[window[i].slot].line = window[i].line
  end;

invariant "window holds a line once"
  forall i: WindowIndex do
    forall j: WindowIndex do
      i != j & window[i].valid & window[j].valid -> window[i].line != window[j].line
    end
  end;

invariant "one outstanding read per slot"
  forall s: Slot do
    responses[s].pending -> slots[s].state = WAITING
  end;

-- Progress
-- Every state reaches an idle unit. Before the one core reset the reset
-- itself gets there, so the check that matters is on the states after it,
-- which include every configuration of the unit.

liveness "unit drains"
  resets_left = 0 & idle();
