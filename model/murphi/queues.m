-- Replay queues striped over the banks

const
  PORTS: 2;
  BANKS: 2;
  SLOTS: 2;
  POINTERS: 4;
  TAGS: 8;
  BROKEN_RULE: 0;

type
  port_t: 0..PORTS-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  pointer_t: 0..POINTERS-1;
  tag_t: 0..TAGS-1;
  choice_t: 0..PORTS+BANKS;

  -- One word of the distributor register
  -- An outside word belongs to a port that the model leaves out. Its queue
  -- always has room, its link never asks, and its tail is in the given bank.
  word_t: record
    valid: boolean;
    outside: boolean;
    bank: bank_t;
    port: port_t;
    tag: tag_t;
  end;

  -- Bank operation registered for the next cycle
  -- A write whose other flag is set carries a word other than the one
  -- acknowledged for its slot.
  operation_t: record
    active: boolean;
    write: boolean;
    outside: boolean;
    port: port_t;
    slot: slot_t;
    tag: tag_t;
    other: boolean;
  end;

  -- Deferred write: defer_valid, defer_addr and the word slot_c will hold
  deferred_t: record
    valid: boolean;
    outside: boolean;
    bank: bank_t;
    port: port_t;
    slot: slot_t;
    tag: tag_t;
    other: boolean;
  end;

  -- The taken array is not RTL state. It holds the word acknowledged for
  -- each slot until that word is written into the bank.
  queue_t: record
    storage: array[slot_t] of tag_t;
    taken: array[slot_t] of tag_t;
    head: pointer_t;
    tail: pointer_t;
    space: boolean;
    room_two: boolean;
    empty: boolean;
  end;

var
  beats_over: boolean;
  dist: array[0..1] of word_t;
  dist_wait: array[0..1] of 0..2;
  deferred: deferred_t;
  operation: array[bank_t] of operation_t;
  queue: array[port_t] of queue_t;
  issued: array[port_t] of 0..TAGS;
  priority: array[bank_t] of port_t;

-- Slot s of port p lives in bank (s + p) mod BANKS
function bank_of(p: port_t; pointer: pointer_t): bank_t;
begin
  return (pointer + p) % BANKS;
end;

function used(p: port_t): 0..POINTERS-1;
begin
  return (queue[p].tail + POINTERS - queue[p].head) % POINTERS;
end;

-- Tell whether a link's request can change this cycle
-- A link without words in its queue or at the distributor gets the same
-- cycle whether it asks or not, so the model leaves out its request.
function asks(p: port_t): boolean;
begin
  return !queue[p].empty | (dist[0].valid & !dist[0].outside & dist[0].port = p)
       | (dist[1].valid & !dist[1].outside & dist[1].port = p);
end;

-- Renumber a port's tags after n words reached its link
procedure rebase(p: port_t; n: 0..2);
begin
  for k: 0..1 do
    if dist[k].valid & !dist[k].outside & dist[k].port = p then
      dist[k].tag := dist[k].tag - n;
    end;
  end;
  for s: slot_t do
    if !isundefined(queue[p].storage[s]) then
      queue[p].storage[s] := queue[p].storage[s] - n;
    end;
    if !isundefined(queue[p].taken[s]) then
      queue[p].taken[s] := queue[p].taken[s] - n;
    end;
  end;
  if deferred.valid & !deferred.outside & deferred.port = p then
    deferred.tag := deferred.tag - n;
  end;
  for b: bank_t do
    if operation[b].active & operation[b].write & !operation[b].outside
       & operation[b].port = p then
      operation[b].tag := operation[b].tag - n;
    end;
  end;
  issued[p] := issued[p] - n;
end;

startstate
begin
  beats_over := false;
  for k: 0..1 do
    dist[k].valid := false;
    dist[k].outside := false;
    dist[k].bank := 0;
    dist[k].port := 0;
    dist[k].tag := 0;
    dist_wait[k] := 0;
  end;
  deferred.valid := false;
  deferred.outside := false;
  deferred.bank := 0;
  deferred.port := 0;
  deferred.slot := 0;
  deferred.tag := 0;
  deferred.other := false;
  for b: bank_t do
    operation[b].active := false;
    operation[b].write := false;
    operation[b].outside := false;
    operation[b].port := 0;
    operation[b].slot := 0;
    operation[b].tag := 0;
    operation[b].other := false;
    priority[b] := 0;
  end;
  for p: port_t do
    queue[p].head := 0;
    queue[p].tail := 0;
    queue[p].space := true;
    queue[p].room_two := true;
    queue[p].empty := true;
    issued[p] := 0;
  end;
end;

-- One clk_log cycle
-- The choices give each link's request for this cycle. A link asks whenever
-- its inbound buffer has room, so any pattern of requests can occur. Every
-- decision is taken from the registers of the cycle before, in the order of
-- the RTL. A word is checked where it leaves the queue, a bank read when it
-- runs and a passed word at its acknowledge. Both paths take three cycles
-- from there to the inbound buffer, so the link sees the words in this
-- order.
ruleset request0: boolean; request1: boolean do
rule "log cycle"
  (!request0 | asks(0)) & (!request1 | asks(1))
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
  defer0: boolean;
  defer1: boolean;
  clash: boolean;
  held: boolean;
  inside0: boolean;
  inside1: boolean;
  alone1: bank_t;
  keep: boolean;
  picked: boolean;
  slot1: pointer_t;
  own1: pointer_t;
  bank0: bank_t;
  bank1: bank_t;
  bank_deferred: bank_t;
  written: array[bank_t] of boolean;
  written_deferred: array[bank_t] of boolean;
  want: array[port_t] of boolean;
  granted: array[port_t] of boolean;
  acked: array[port_t] of boolean;
  delivered: array[port_t] of 0..2;
  request: array[port_t] of boolean;
  added: array[port_t] of 0..2;
  old_used: array[port_t] of 0..POINTERS-1;
  next_deferred: deferred_t;
  q: port_t;
  s: slot_t;
begin
  request[0] := request0;
  request[1] := request1;
  for p: port_t do
    old_used[p] := used(p);
    delivered[p] := 0;
  end;
  bank_deferred := deferred.bank;

  -- Take the distributor's words
  p0 := dist[0].port;
  p1 := dist[1].port;
  inside0 := dist[0].valid & !dist[0].outside;
  inside1 := dist[1].valid & !dist[1].outside;
  pair := inside0 & inside1 & p0 = p1;
  take0 := dist[0].valid & (dist[0].outside | queue[p0].space);
  pass0 := take0 & inside0 & request[p0] & (queue[p0].empty | BROKEN_RULE = 1);
  write0 := take0 & !pass0;
  if dist[0].outside then
    bank0 := dist[0].bank;
  else
    bank0 := bank_of(p0, queue[p0].tail);
  end;
  if dist[1].outside then
    alone1 := dist[1].bank;
  else
    alone1 := bank_of(p1, queue[p1].tail);
  end;
  bypass1 := inside1 & request[p1] & queue[p1].empty;
  if BROKEN_RULE = 5 then
    clash := dist[0].valid & !pair & bank0 = alone1;
  elsif BROKEN_RULE = 9 then
    clash := dist[1].valid & !pair & !bypass1 & deferred.valid & alone1 = bank_deferred;
  else
    clash := write0 & !pair & !bypass1 & deferred.valid & bank0 = bank_deferred
           & alone1 = bank_deferred & BROKEN_RULE != 4;
  end;
  if pair then
    take1 := dist[1].valid & queue[p1].room_two;
  else
    take1 := dist[1].valid & (dist[1].outside | queue[p1].space) & !clash;
  end;
  pass1 := take1 & !pair & bypass1;
  write1 := take1 & !pass1;
  if pair & !pass0 & BROKEN_RULE != 2 then
    slot1 := (queue[p1].tail + 1) % POINTERS;
  else
    slot1 := queue[p1].tail;
  end;
  if dist[1].outside then
    bank1 := alone1;
  else
    bank1 := bank_of(p1, slot1);
  end;

  -- Defer a word whose bank the other word or the deferred write takes
  defer0 := write0 & deferred.valid & bank0 = bank_deferred;
  defer1 := write1 & ((deferred.valid & bank1 = bank_deferred)
                      | (write0 & bank1 = bank0));

  -- Count cycles a word with room in its queue is held back
  for k: 0..1 do
    if k = 0 then
      held := dist[0].valid & (dist[0].outside | queue[p0].space) & !take0;
    elsif pair then
      held := dist[1].valid & queue[p1].room_two & !take1;
    else
      held := dist[1].valid & (dist[1].outside | queue[p1].space) & !take1;
    end;
    if held then
      dist_wait[k] := dist_wait[k] + 1;
      if dist_wait[k] > 1 then
        error "distributor word held back more than one cycle";
      end;
    else
      dist_wait[k] := 0;
    end;
  end;

  -- Run the bank operations registered in the cycle before
  for b: bank_t do
    if operation[b].active & !operation[b].outside then
      q := operation[b].port;
      s := operation[b].slot;
      if operation[b].write then
        if operation[b].other | isundefined(queue[q].taken[s]) then
          error "word not written exactly once into its own slot";
        end;
        if queue[q].taken[s] != operation[b].tag then
          error "word not written exactly once into its own slot";
        end;
        if !isundefined(queue[q].storage[s]) then
          error "unread slot overwritten";
        end;
        queue[q].storage[s] := operation[b].tag;
        undefine queue[q].taken[s];
      else
        if isundefined(queue[q].storage[s]) then
          if !isundefined(queue[q].taken[s]) then
            error "word read before its write";
          end;
          error "word read from an empty slot";
        end;
        if queue[q].storage[s] != delivered[q] then
          error "word lost or out of order";
        end;
        delivered[q] := delivered[q] + 1;
        undefine queue[q].storage[s];
      end;
    end;
    operation[b].active := false;
  end;

  -- Mark the slot each written word belongs to, in queue order
  if write0 & inside0 then
    queue[p0].taken[queue[p0].tail % SLOTS] := dist[0].tag;
  end;
  if write1 & inside1 then
    own1 := queue[p1].tail;
    if pair & write0 then
      own1 := (own1 + 1) % POINTERS;
    end;
    queue[p1].taken[own1 % SLOTS] := dist[1].tag;
  end;

  -- Register the deferred write first at its bank
  for b: bank_t do
    written[b] := false;
    written_deferred[b] := false;
  end;
  if deferred.valid & BROKEN_RULE != 7 then
    written_deferred[bank_deferred] := true;
    operation[bank_deferred].active := true;
    operation[bank_deferred].write := true;
    operation[bank_deferred].outside := deferred.outside;
    operation[bank_deferred].port := deferred.port;
    operation[bank_deferred].slot := deferred.slot;
    operation[bank_deferred].tag := deferred.tag;
    operation[bank_deferred].other := deferred.other;
  end;

  -- Register the distributor's writes that are not deferred
  if write0 & !defer0 then
    if written_deferred[bank0] then
      error "two operations on one bank";
    end;
    written[bank0] := true;
    operation[bank0].active := true;
    operation[bank0].write := true;
    operation[bank0].outside := dist[0].outside;
    operation[bank0].port := p0;
    operation[bank0].slot := queue[p0].tail % SLOTS;
    operation[bank0].tag := dist[0].tag;
  end;
  if write1 & !defer1 then
    if written[bank1] | written_deferred[bank1] then
      error "two operations on one bank";
    end;
    written[bank1] := true;
    operation[bank1].active := true;
    operation[bank1].write := true;
    operation[bank1].outside := dist[1].outside;
    operation[bank1].port := p1;
    operation[bank1].slot := slot1 % SLOTS;
    operation[bank1].tag := dist[1].tag;
  end;

  -- Load the deferred slot register for the next cycle
  -- Both words deferred would need their bank twice in the next cycle.
  if defer0 & defer1 then
    error "two operations on one bank";
  end;
  next_deferred.valid := defer0 | defer1;
  next_deferred.outside := false;
  next_deferred.bank := 0;
  next_deferred.other := false;
  if defer1 then
    next_deferred.outside := dist[1].outside;
    next_deferred.bank := bank1;
    next_deferred.port := p1;
    next_deferred.slot := slot1 % SLOTS;
    next_deferred.tag := dist[1].tag;
    next_deferred.other := BROKEN_RULE = 8;
  elsif defer0 then
    next_deferred.outside := dist[0].outside;
    next_deferred.bank := bank0;
    next_deferred.port := p0;
    next_deferred.slot := queue[p0].tail % SLOTS;
    next_deferred.tag := dist[0].tag;
  else
    next_deferred.port := 0;
    next_deferred.slot := 0;
    next_deferred.tag := 0;
  end;

  -- Give each free bank to one asking link, rotating
  for p: port_t do
    want[p] := request[p] & !queue[p].empty;
    granted[p] := false;
  end;
  for b: bank_t do
    if !written[b] & (!written_deferred[b] | BROKEN_RULE = 6) then
      picked := false;
      for offset: port_t do
        q := (priority[b] + offset) % PORTS;
        if !picked & want[q] & bank_of(q, queue[q].head) = b then
          picked := true;
          granted[q] := true;
          if operation[b].active then
            error "two operations on one bank";
          end;
          operation[b].active := true;
          operation[b].write := false;
          operation[b].outside := false;
          operation[b].port := q;
          operation[b].slot := queue[q].head % SLOTS;
          operation[b].tag := 0;
          operation[b].other := false;
          priority[b] := (q + 1) % PORTS;
        end;
      end;
    end;
  end;

  -- Let the links go first at the deferred write's bank (broken rule 7)
  -- The deferred word then waits in its register for a cycle without a read
  -- of that bank.
  if deferred.valid & BROKEN_RULE = 7 then
    keep := operation[bank_deferred].active;
    if !keep then
      operation[bank_deferred].active := true;
      operation[bank_deferred].write := true;
      operation[bank_deferred].outside := deferred.outside;
      operation[bank_deferred].port := deferred.port;
      operation[bank_deferred].slot := deferred.slot;
      operation[bank_deferred].tag := deferred.tag;
      operation[bank_deferred].other := deferred.other;
    elsif !next_deferred.valid then
      next_deferred := deferred;
    end;
  end;

  -- Acknowledge the links, one word a link a cycle
  for p: port_t do
    acked[p] := granted[p];
    for k: 0..1 do
      if (k = 0 & pass0 & p0 = p) | (k = 1 & pass1 & p1 = p) then
        if acked[p] then
          error "two words for one link in a cycle";
        end;
        acked[p] := true;
        if dist[k].tag != delivered[p] then
          error "word lost or out of order";
        end;
        delivered[p] := delivered[p] + 1;
      end;
    end;
  end;

  -- Move the pointers and register the flags from their new values
  -- A deferred word counts from its acknowledge, as the RTL's tail does.
  for p: port_t do
    added[p] := 0;
  end;
  if write0 & inside0 then
    added[p0] := added[p0] + 1;
  end;
  if write1 & inside1 then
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
  deferred := next_deferred;
  if deferred.outside then
    deferred.port := 0;
    deferred.slot := 0;
    deferred.tag := 0;
  end;

  for p: port_t do
    if delivered[p] > 0 then
      rebase(p, delivered[p]);
    end;
  end;

  -- Renumber the pointers so that each head is below SLOTS
  -- A step of SLOTS keeps every slot and bank, because BANKS divides SLOTS.
  for p: port_t do
    if queue[p].head >= SLOTS then
      queue[p].head := queue[p].head - SLOTS;
      queue[p].tail := (queue[p].tail + POINTERS - SLOTS) % POINTERS;
    end;
  end;

  -- Clear the fields of empty registers, so that equal states compare equal
  for k: 0..1 do
    if !dist[k].valid then
      dist[k].outside := false;
      dist[k].bank := 0;
      dist[k].port := 0;
      dist[k].tag := 0;
    end;
  end;
  for b: bank_t do
    if !operation[b].active | operation[b].outside then
      operation[b].port := 0;
      operation[b].slot := 0;
      operation[b].tag := 0;
    end;
    if !operation[b].active then
      operation[b].write := false;
      operation[b].outside := false;
      operation[b].port := 0;
      operation[b].slot := 0;
      operation[b].tag := 0;
      operation[b].other := false;
    end;
  end;
end;
end;

-- Load a beat once both words of the last one are gone
-- A beat can arrive before any cycle, as in the cycle in which the last one
-- empties, or any number of cycles later. Each word goes to one of the
-- ports, is a filler, or is an outside word for bank choice - PORTS - 1.
ruleset choice0: choice_t; choice1: choice_t do
rule "beat"
  !beats_over & !dist[0].valid & !dist[1].valid & (choice0 != PORTS | choice1 != PORTS)
==>
begin
  if choice0 < PORTS then
    dist[0].valid := true;
    dist[0].port := choice0;
    dist[0].tag := issued[choice0];
    issued[choice0] := issued[choice0] + 1;
  elsif choice0 > PORTS then
    dist[0].valid := true;
    dist[0].outside := true;
    dist[0].bank := choice0 - PORTS - 1;
  end;
  if choice1 < PORTS then
    dist[1].valid := true;
    dist[1].port := choice1;
    dist[1].tag := issued[choice1];
    issued[choice1] := issued[choice1] + 1;
  elsif choice1 > PORTS then
    dist[1].valid := true;
    dist[1].outside := true;
    dist[1].bank := choice1 - PORTS - 1;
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
    issued[p] = 0
  end;
