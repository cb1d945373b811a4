-- Merge grant and read pipeline

const
  PORTS: 3;
  DEPTH: 2;
  POINTERS: 4;
  SLOTS: 2;
  WAIT_BOUND: 1;
  BROKEN_RULE: 0;

type
  port_t: 0..PORTS-1;
  pointer_t: 0..POINTERS-1;
  slot_t: 0..SLOTS-1;
  wait_t: 0..WAIT_BOUND+1;

  grant_t: record
    port: port_t;
    address: pointer_t;
  end;

  word_t: record
    port: port_t;
    tag: pointer_t;
  end;

  link_t: record
    wptr: pointer_t;
    wsync: pointer_t;
    rptr: pointer_t;
    one: boolean;
    two: boolean;
    granted: boolean;
    storage: array[0..DEPTH-1] of pointer_t;
    read: pointer_t;
    expect: pointer_t;
    wait: wait_t;
  end;

var
  writes_over: boolean;
  link: array[port_t] of link_t;
  turn: port_t;
  grant: array[slot_t] of grant_t;
  mux: array[slot_t] of port_t;
  bank: array[slot_t] of word_t;

function pending(p: port_t): pointer_t;
begin
  return (link[p].wsync + POINTERS - link[p].rptr) % POINTERS;
end;

-- Request as the merge sees it this cycle
function requests(p: port_t): boolean;
begin
  if link[p].granted & BROKEN_RULE != 1 | BROKEN_RULE = 4 then
    return link[p].two;
  else
    return link[p].one;
  end;
end;

-- Read pointer as the write side sees it, one cycle old
function seen(p: port_t): pointer_t;
begin
  if link[p].granted then
    return (link[p].rptr + POINTERS - 1) % POINTERS;
  else
    return link[p].rptr;
  end;
end;

-- Renumber a port's pointers so that the next word to log is 0
procedure rebase(p: port_t);
var
  shift: pointer_t;
  stored: array[0..DEPTH-1] of pointer_t;
begin
  shift := link[p].expect;
  link[p].wptr := (link[p].wptr + POINTERS - shift) % POINTERS;
  link[p].wsync := (link[p].wsync + POINTERS - shift) % POINTERS;
  link[p].rptr := (link[p].rptr + POINTERS - shift) % POINTERS;
  link[p].expect := 0;
  for e: 0..DEPTH-1 do
    if isundefined(link[p].storage[e]) then
      undefine stored[e];
    else
      stored[e] := link[p].storage[e];
    end;
  end;
  for e: 0..DEPTH-1 do
    if isundefined(stored[(e + shift) % DEPTH]) then
      undefine link[p].storage[e];
    else
      link[p].storage[e] := (stored[(e + shift) % DEPTH] + POINTERS - shift) % POINTERS;
    end;
  end;
  if !isundefined(link[p].read) then
    link[p].read := (link[p].read + POINTERS - shift) % POINTERS;
  end;
  for k: slot_t do
    if !isundefined(grant[k].port) & grant[k].port = p then
      grant[k].address := (grant[k].address + POINTERS - shift) % POINTERS;
    end;
    if !isundefined(bank[k].port) & bank[k].port = p then
      bank[k].tag := (bank[k].tag + POINTERS - shift) % POINTERS;
    end;
  end;
end;

startstate
begin
  for p: port_t do
    link[p].wptr := 0;
    link[p].wsync := 0;
    link[p].rptr := 0;
    link[p].one := false;
    link[p].two := false;
    link[p].granted := false;
    link[p].expect := 0;
    link[p].wait := 0;
  end;
  turn := 0;
  writes_over := false;
end;

-- One clk_log cycle, with each port writing up to two words
-- A port clock a little faster than clk_log gives two words in some cycles.
-- The synchronizer delay is taken as fixed, because a variable delay only
-- moves the cycle in which words appear, as the write choice already does.
ruleset write0: 0..2; write1: 0..2; write2: 0..2 do
rule "log cycle"
  true
==>
var
  write: array[port_t] of 0..2;
  old_rptr: array[port_t] of pointer_t;
  old_wptr: array[port_t] of pointer_t;
  asked: array[port_t] of boolean;
  chosen: array[port_t] of boolean;
  count: 0..SLOTS;
  last: port_t;
  old_seen: array[port_t] of pointer_t;
  p: port_t;
  entry: 0..DEPTH-1;
begin
  write[0] := write0; write[1] := write1; write[2] := write2;
  for q: port_t do
    old_rptr[q] := link[q].rptr;
    old_wptr[q] := link[q].wptr;
    old_seen[q] := seen(q);
    asked[q] := requests(q);
    chosen[q] := false;
  end;

  -- Write the bank, checking each port's order
  for k: slot_t do
    if !isundefined(bank[k].port) then
      if bank[k].tag != link[bank[k].port].expect then
        error "word lost or out of order";
      end;
      link[bank[k].port].expect := (link[bank[k].port].expect + 1) % POINTERS;
    end;
    undefine bank[k];
  end;

  -- Move the read registers through the merge mux
  for k: slot_t do
    if !isundefined(mux[k]) then
      bank[k].port := mux[k];
      bank[k].tag := link[mux[k]].read;
      undefine link[mux[k]].read;
    end;
    undefine mux[k];
  end;

  -- Load the partition read registers from the registered address
  for k: slot_t do
    if !isundefined(grant[k].port) then
      p := grant[k].port;
      entry := grant[k].address % DEPTH;
      if isundefined(link[p].storage[entry]) then
        error "word read from an empty entry";
      end;
      link[p].read := link[p].storage[entry];
      undefine link[p].storage[entry];
      mux[k] := p;
    end;
    undefine grant[k];
  end;

  -- Grant up to two ports round-robin and advance their read pointers
  count := 0;
  for offset: port_t do
    p := (turn + offset) % PORTS;
    if asked[p] & count < SLOTS then
      grant[count].port := p;
      if BROKEN_RULE = 2 then
        grant[count].address := (link[p].rptr + 1) % POINTERS;
      else
        grant[count].address := link[p].rptr;
      end;
      link[p].rptr := (link[p].rptr + 1) % POINTERS;
      chosen[p] := true;
      count := count + 1;
      last := p;
    end;
  end;
  if count > 0 & BROKEN_RULE != 3 then
    turn := (last + 1) % PORTS;
  end;

  for q: port_t do
    -- Register the requests from the pointers before this grant
    link[q].one := (link[q].wsync + POINTERS - old_rptr[q]) % POINTERS >= 1;
    link[q].two := (link[q].wsync + POINTERS - old_rptr[q]) % POINTERS >= 2;
    link[q].granted := chosen[q];

    -- Count cycles a requesting port waits
    if asked[q] & !chosen[q] then
      link[q].wait := link[q].wait + 1;
      if link[q].wait > WAIT_BOUND then
        error "requesting port not granted within the bound";
      end;
    else
      link[q].wait := 0;
    end;

    -- Write side, which sees the read pointer a cycle late
    for count: 1..2 do
      if count <= write[q] & !writes_over
         & (link[q].wptr + POINTERS - old_seen[q]) % POINTERS < DEPTH then
        entry := link[q].wptr % DEPTH;
        if !isundefined(link[q].storage[entry]) then
          error "unread word overwritten";
        end;
        link[q].storage[entry] := link[q].wptr;
        link[q].wptr := (link[q].wptr + 1) % POINTERS;
      end;
    end;

    -- Synchronizer takes the write pointer of the last cycle
    link[q].wsync := old_wptr[q];

    rebase(q);
  end;
end;
end;

-- Stop the write side from here on
rule "writes end"
  !writes_over
==>
begin
  writes_over := true;
end;

invariant "read pointer never passes write pointer"
  forall p: port_t do
    (link[p].wptr + POINTERS - link[p].rptr) % POINTERS <= DEPTH
  end;

liveness "every word reaches the log after writes end"
  writes_over & forall p: port_t do
    link[p].expect = link[p].wptr
  end;
