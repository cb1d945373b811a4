-- Replay queues striped over the banks

const
  PORTS: 2;
  BANKS: 2;
  SLOTS: 2;
  POINTERS: 4;
  TAGS: 8;
  STAGES: 2;
  BROKEN_RULE: 0;

type
  port_t: 0..PORTS-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  pointer_t: 0..POINTERS-1;
  tag_t: 0..TAGS-1;
  stage_t: 0..STAGES-1;
  choice_t: 0..PORTS;

  -- One word of the distributor register
  word_t: record
    valid: boolean;
    port: port_t;
    tag: tag_t;
  end;

  -- Bank operation registered for the next cycle
  operation_t: record
    active: boolean;
    write: boolean;
    port: port_t;
    slot: slot_t;
    tag: tag_t;
  end;

  -- Word on its way to a link
  -- The RTL takes three cycles from the acknowledge to the inbound write on
  -- the bank path and the pass path alike, so the model keeps the first
  -- (bank read or pass register) and one delay.
  return_t: record
    valid: boolean;
    pending: boolean;
    tag: tag_t;
  end;

  queue_t: record
    storage: array[slot_t] of tag_t;
    head: pointer_t;
    tail: pointer_t;
    space: boolean;
    room_two: boolean;
    empty: boolean;
  end;

  link_t: record
    pipe: array[stage_t] of return_t;
    issued: 0..TAGS;
  end;

var
  beats_over: boolean;
  dist: array[0..1] of word_t;
  dist_wait: 0..2;
  operation: array[bank_t] of operation_t;
  queue: array[port_t] of queue_t;
  link: array[port_t] of link_t;
  priority: array[bank_t] of port_t;

-- Slot s of a port lives in bank s mod BANKS
function bank_of(pointer: pointer_t): bank_t;
begin
  return pointer % BANKS;
end;

function used(p: port_t): 0..POINTERS-1;
begin
  return (queue[p].tail + POINTERS - queue[p].head) % POINTERS;
end;

-- Renumber a port's tags so that the next word its link expects is 0
procedure rebase(p: port_t);
begin
  for k: 0..1 do
    if dist[k].valid & dist[k].port = p then
      dist[k].tag := dist[k].tag - 1;
    end;
  end;
  for s: slot_t do
    if !isundefined(queue[p].storage[s]) then
      queue[p].storage[s] := queue[p].storage[s] - 1;
    end;
  end;
  for b: bank_t do
    if operation[b].active & operation[b].write & operation[b].port = p then
      operation[b].tag := operation[b].tag - 1;
    end;
  end;
  for s: stage_t do
    if link[p].pipe[s].valid & !link[p].pipe[s].pending then
      link[p].pipe[s].tag := link[p].pipe[s].tag - 1;
    end;
  end;
  link[p].issued := link[p].issued - 1;
end;

startstate
begin
  beats_over := false;
  for k: 0..1 do
    dist[k].valid := false;
    dist[k].port := 0;
    dist[k].tag := 0;
  end;
  dist_wait := 0;
  for b: bank_t do
    operation[b].active := false;
    operation[b].write := false;
    operation[b].port := 0;
    operation[b].slot := 0;
    operation[b].tag := 0;
    priority[b] := 0;
  end;
  for p: port_t do
    queue[p].head := 0;
    queue[p].tail := 0;
    queue[p].space := true;
    queue[p].room_two := true;
    queue[p].empty := true;
    for s: stage_t do
      link[p].pipe[s].valid := false;
      link[p].pipe[s].pending := false;
      link[p].pipe[s].tag := 0;
    end;
    link[p].issued := 0;
  end;
end;

-- One clk_log cycle
-- The choices give each link's request for this cycle. A link asks whenever
-- its inbound buffer has room, so any pattern of requests can occur. Every
-- decision is taken from the registers of the cycle before, in the order of
-- the RTL.
ruleset request0: boolean; request1: boolean do
rule "log cycle"
  true
==>
var
  p0: port_t;
  p1: port_t;
  pair: boolean;
  take0: boolean;
  take1: boolean;
  pass0: boolean;
  pass1: boolean;
  bypass1: boolean;
  write0: boolean;
  write1: boolean;
  clash: boolean;
  slot1: pointer_t;
  bank0: bank_t;
  bank1: bank_t;
  written: array[bank_t] of boolean;
  want: array[port_t] of boolean;
  granted: array[port_t] of boolean;
  acked: array[port_t] of boolean;
  arrival: array[port_t] of return_t;
  delivered: array[port_t] of boolean;
  request: array[port_t] of boolean;
  added: array[port_t] of 0..2;
  old_used: array[port_t] of 0..POINTERS-1;
  q: port_t;
begin
  request[0] := request0;
  request[1] := request1;
  for p: port_t do
    old_used[p] := used(p);
  end;

  -- Take the distributor's words
  p0 := dist[0].port;
  p1 := dist[1].port;
  pair := dist[0].valid & dist[1].valid & p0 = p1;
  take0 := dist[0].valid & queue[p0].space;
  pass0 := take0 & request[p0] & (queue[p0].empty | BROKEN_RULE = 1);
  write0 := take0 & !pass0;
  bypass1 := request[p1] & queue[p1].empty;
  if BROKEN_RULE = 5 then
    clash := dist[0].valid & p0 != p1 & bank_of(queue[p0].tail) = bank_of(queue[p1].tail);
  else
    clash := write0 & p0 != p1 & !bypass1
           & bank_of(queue[p0].tail) = bank_of(queue[p1].tail) & BROKEN_RULE != 4;
  end;
  if pair then
    take1 := dist[1].valid & queue[p1].room_two;
  else
    take1 := dist[1].valid & queue[p1].space & !clash;
  end;
  pass1 := take1 & !pair & bypass1;
  write1 := take1 & !pass1;
  if pair & !pass0 & BROKEN_RULE != 2 then
    slot1 := (queue[p1].tail + 1) % POINTERS;
  else
    slot1 := queue[p1].tail;
  end;

  -- Count cycles a word with room in its queue is held back
  if dist[1].valid & !pair & queue[p1].space & !take1 then
    dist_wait := dist_wait + 1;
    if dist_wait > 1 then
      error "distributor word held back more than one cycle";
    end;
  else
    dist_wait := 0;
  end;

  -- Run the bank operations registered in the cycle before
  for p: port_t do
    arrival[p].valid := false;
    arrival[p].pending := false;
    arrival[p].tag := 0;
  end;
  for b: bank_t do
    if operation[b].active then
      q := operation[b].port;
      if operation[b].write then
        if !isundefined(queue[q].storage[operation[b].slot]) then
          error "unread slot overwritten";
        end;
        queue[q].storage[operation[b].slot] := operation[b].tag;
      else
        if isundefined(queue[q].storage[operation[b].slot]) then
          error "word read from an empty slot";
        end;
        link[q].pipe[0].tag := queue[q].storage[operation[b].slot];
        link[q].pipe[0].pending := false;
        undefine queue[q].storage[operation[b].slot];
      end;
    end;
    operation[b].active := false;
  end;

  -- Register the distributor's writes
  for b: bank_t do
    written[b] := false;
  end;
  if write0 then
    bank0 := bank_of(queue[p0].tail);
    written[bank0] := true;
    operation[bank0].active := true;
    operation[bank0].write := true;
    operation[bank0].port := p0;
    operation[bank0].slot := queue[p0].tail % SLOTS;
    operation[bank0].tag := dist[0].tag;
  end;
  if write1 then
    bank1 := bank_of(slot1);
    if written[bank1] then
      error "two operations on one bank";
    end;
    written[bank1] := true;
    operation[bank1].active := true;
    operation[bank1].write := true;
    operation[bank1].port := p1;
    operation[bank1].slot := slot1 % SLOTS;
    operation[bank1].tag := dist[1].tag;
  end;

  -- Give each free bank to one asking link, rotating
  for p: port_t do
    want[p] := request[p] & !queue[p].empty;
    granted[p] := false;
  end;
  for b: bank_t do
    if !written[b] then
      for offset: port_t do
        q := (priority[b] + offset) % PORTS;
        if want[q] & !granted[q] & bank_of(queue[q].head) = b & !operation[b].active then
          granted[q] := true;
          operation[b].active := true;
          operation[b].write := false;
          operation[b].port := q;
          operation[b].slot := queue[q].head % SLOTS;
          operation[b].tag := 0;
          priority[b] := (q + 1) % PORTS;
        end;
      end;
    end;
  end;

  -- Acknowledge the links, one word a link a cycle
  for p: port_t do
    acked[p] := granted[p];
    if pass0 & p0 = p then
      if acked[p] then
        error "two words for one link in a cycle";
      end;
      acked[p] := true;
      arrival[p].valid := true;
      arrival[p].tag := dist[0].tag;
    end;
    if pass1 & p1 = p then
      if acked[p] then
        error "two words for one link in a cycle";
      end;
      acked[p] := true;
      arrival[p].valid := true;
      arrival[p].tag := dist[1].tag;
    end;
    if granted[p] then
      arrival[p].valid := true;
      arrival[p].pending := true;
    end;
  end;

  -- Write the return register into the inbound buffer, checking the order
  for p: port_t do
    delivered[p] := false;
    if link[p].pipe[STAGES-1].valid then
      if link[p].pipe[STAGES-1].tag != 0 then
        error "word lost or out of order";
      end;
      delivered[p] := true;
    end;
    link[p].pipe[1] := link[p].pipe[0];
    link[p].pipe[0] := arrival[p];
  end;

  -- Move the pointers and register the flags from their new values
  for p: port_t do
    added[p] := 0;
  end;
  if write0 then
    added[p0] := added[p0] + 1;
  end;
  if write1 then
    added[p1] := added[p1] + 1;
  end;
  for p: port_t do
    queue[p].tail := (queue[p].tail + added[p]) % POINTERS;
    if granted[p] then
      queue[p].head := (queue[p].head + 1) % POINTERS;
    end;
    if BROKEN_RULE = 3 then
      queue[p].space := old_used[p] < SLOTS;
    else
      queue[p].space := used(p) < SLOTS;
    end;
    queue[p].room_two := used(p) < SLOTS - 1;
    queue[p].empty := used(p) = 0;
    if used(p) > SLOTS then
      error "queue holds more than its slots";
    end;
  end;

  -- Clear the taken words
  if take0 then
    dist[0].valid := false;
  end;
  if take1 then
    dist[1].valid := false;
  end;

  for p: port_t do
    if delivered[p] then
      rebase(p);
    end;
  end;

  -- Clear the fields of empty registers, so that equal states compare equal
  for k: 0..1 do
    if !dist[k].valid then
      dist[k].port := 0;
      dist[k].tag := 0;
    end;
  end;
  for b: bank_t do
    if !operation[b].active then
      operation[b].write := false;
      operation[b].port := 0;
      operation[b].slot := 0;
      operation[b].tag := 0;
    end;
  end;
end;
end;

-- Load a beat once both words of the last one are gone
-- A beat can arrive before any cycle, as in the cycle in which the last one
-- empties, or any number of cycles later. Each word goes to port 0 or port 1
-- or is a filler.
ruleset choice0: choice_t; choice1: choice_t do
rule "beat"
  !beats_over & !dist[0].valid & !dist[1].valid & (choice0 != PORTS | choice1 != PORTS)
==>
begin
  if choice0 != PORTS then
    dist[0].valid := true;
    dist[0].port := choice0;
    dist[0].tag := link[choice0].issued;
    link[choice0].issued := link[choice0].issued + 1;
  end;
  if choice1 != PORTS then
    dist[1].valid := true;
    dist[1].port := choice1;
    dist[1].tag := link[choice1].issued;
    link[choice1].issued := link[choice1].issued + 1;
  end;
end;
end;

-- Stop the beats from here on
rule "beats end"
  !beats_over
==>
begin
  beats_over := true;
end;

invariant "queue holds at most its slots"
  forall p: port_t do
    used(p) <= SLOTS
  end;

liveness "every word reaches its link after beats end"
  beats_over & forall p: port_t do
    link[p].issued = 0
  end;
