-- Outbound buffer crossing and reset handshake

const
  PORTS: 2;
  DEPTH: 2;
  POINTERS: 4;
  SEQUENCES: 8;
  STALE: SEQUENCES;
  BROKEN_RULE: 0;

type
  port_t: scalarset(PORTS);
  pointer_t: 0..POINTERS-1;
  entry_t: 0..DEPTH-1;
  sequence_t: 0..SEQUENCES-1;
  content_t: 0..STALE;

  -- Gray bus between the halves
  bus_t: record
    now: pointer_t;
    before: pointer_t;
  end;

  -- Gray pointer synchronizer
  sync_t: record
    value: pointer_t;
    torn: boolean;
  end;

  port_half_t: record
    reset: boolean;
    ready: boolean;
    up: boolean;
    view: boolean;
    wptr: pointer_t;
    rsync: sync_t;
    storage: array[entry_t] of content_t;
    next: sequence_t;
  end;

  log_half_t: record
    ready: boolean;
    up: boolean;
    view: boolean;
    rptr: pointer_t;
    wsync: sync_t;
    held: content_t;
  end;

var
  resets_over: boolean;
  log_reset: boolean;
  port: array[port_t] of port_half_t;
  link: array[port_t] of log_half_t;
  wbus: array[port_t] of bus_t;
  rbus: array[port_t] of bus_t;
  resume: array[port_t] of sequence_t;
  split: array[port_t] of boolean;

-- Gray code helpers
function gray(binary: pointer_t): pointer_t;
begin
  return binary ^ (binary >> 1);
end;

function binary(code: pointer_t): pointer_t;
var
  result: 0..POINTERS-1;
  shifted: 0..POINTERS-1;
begin
  result := code;
  shifted := code >> 1;
  while shifted != 0 do
    result := result ^ shifted;
    shifted := shifted >> 1;
  end;
  return result;
end;

-- Take each bit from before where mask is set, else from now
function mix(before: pointer_t; now: pointer_t; mask: pointer_t): pointer_t;
var
  result: 0..POINTERS-1;
  weight: 1..POINTERS;
begin
  result := 0;
  weight := 1;
  while weight < POINTERS do
    if (mask / weight) % 2 = 1 then
      result := result + (before / weight) % 2 * weight;
    else
      result := result + (now / weight) % 2 * weight;
    end;
    weight := weight * 2;
  end;
  return result;
end;

function changed_bits(first: pointer_t; second: pointer_t): 0..POINTERS;
var
  count: 0..POINTERS;
  difference: 0..POINTERS-1;
begin
  count := 0;
  difference := first ^ second;
  while difference != 0 do
    count := count + difference % 2;
    difference := difference / 2;
  end;
  return count;
end;

function port_running(p: port_t): boolean;
begin
  return port[p].ready & port[p].up & port[p].view;
end;

function link_running(p: port_t): boolean;
begin
  return link[p].ready & link[p].up & link[p].view;
end;

function port_occupancy(p: port_t): pointer_t;
begin
  return (port[p].wptr + POINTERS - binary(port[p].rsync.value)) % POINTERS;
end;

function link_occupancy(p: port_t): pointer_t;
begin
  return (binary(link[p].wsync.value) + POINTERS - link[p].rptr) % POINTERS;
end;

-- Drive a new pointer onto a bus
-- Only a jump of several bits is kept in flight. A sample during a one-bit
-- change returns the old or the new value, which the order of rules covers.
procedure send(var bus: bus_t; pointer: pointer_t);
begin
  bus.before := bus.now;
  bus.now := gray(pointer);
  if changed_bits(bus.before, bus.now) <= 1 then
    undefine bus.before;
  end;
end;

-- Sample a bus, taking each changing bit old or new
-- A bit seen new has arrived, so later samples see it new too.
procedure sample(var sync: sync_t; var bus: bus_t; mask: pointer_t);
begin
  if isundefined(bus.before) then
    sync.value := bus.now;
    sync.torn := false;
  else
    sync.value := mix(bus.before, bus.now, mask);
    sync.torn := sync.value != bus.before & sync.value != bus.now;
    bus.before := sync.value;
    if bus.before = bus.now then
      undefine bus.before;
    end;
  end;
end;

procedure hold(var sync: sync_t);
begin
  if BROKEN_RULE != 1 then
    sync.value := 0;
    sync.torn := false;
  end;
end;

-- Renumber a port's words so that the next expected word is 0
procedure advance(p: port_t; count: sequence_t);
begin
  port[p].next := (port[p].next + SEQUENCES - count) % SEQUENCES;
  for e: entry_t do
    if !isundefined(port[p].storage[e]) & port[p].storage[e] != STALE then
      port[p].storage[e] := (port[p].storage[e] + SEQUENCES - count) % SEQUENCES;
    end;
  end;
  if !isundefined(link[p].held) & link[p].held != STALE then
    link[p].held := (link[p].held + SEQUENCES - count) % SEQUENCES;
  end;
  if !isundefined(resume[p]) then
    resume[p] := (resume[p] + SEQUENCES - count) % SEQUENCES;
  end;
end;

-- Account for the word leaving the read register
procedure retire(p: port_t);
var
  count: sequence_t;
begin
  if link[p].held = STALE then
    error "word logged twice or after its loss";
  elsif link[p].held = 0 then
    if isundefined(resume[p]) then
      count := 1;
    else
      count := resume[p];
      undefine resume[p];
    end;
    undefine link[p].held;
    advance(p, count);
  elsif link[p].held < port[p].next then
    error "word lost or out of order";
  else
    error "word duplicated";
  end;
end;

-- Drop the words in storage at the first pointer clear
-- Every older word must be logged or in the read register by then.
procedure account(p: port_t);
var
  stored: pointer_t;
  oldest: sequence_t;
begin
  stored := (port[p].wptr + POINTERS - link[p].rptr) % POINTERS;
  if isundefined(link[p].held) then
    oldest := 0;
  elsif isundefined(resume[p]) then
    oldest := 1;
  else
    oldest := resume[p];
  end;
  if port[p].next != (oldest + stored) % SEQUENCES
     | stored != 0 & port[p].storage[link[p].rptr % DEPTH] != oldest then
    error "word lost or out of order";
  end;
  for e: entry_t do
    if !isundefined(port[p].storage[e]) then
      port[p].storage[e] := STALE;
    end;
  end;
  if isundefined(link[p].held) then
    advance(p, port[p].next);
  else
    resume[p] := port[p].next;
  end;
end;

-- Pointers stay split until the second half clears
procedure destroy(p: port_t; other: pointer_t);
begin
  if split[p] then
    split[p] := false;
  else
    account(p);
    split[p] := other != 0;
  end;
end;

procedure lower_port(p: port_t);
begin
  port[p].ready := false;
  port[p].up := false;
  hold(port[p].rsync);
end;

procedure lower_link(p: port_t);
begin
  link[p].ready := false;
  link[p].up := false;
  hold(link[p].wsync);
  if BROKEN_RULE = 6 then
    undefine link[p].held;
  end;
end;

startstate
begin
  resets_over := false;
  log_reset := false;
  for p: port_t do
    port[p].reset := false;
    port[p].ready := false;
    port[p].up := false;
    port[p].view := false;
    port[p].wptr := 0;
    port[p].rsync.value := 0;
    port[p].rsync.torn := false;
    port[p].next := 0;
    link[p].ready := false;
    link[p].up := false;
    link[p].view := false;
    link[p].rptr := 0;
    link[p].wsync.value := 0;
    link[p].wsync.torn := false;
    wbus[p].now := 0;
    rbus[p].now := 0;
    split[p] := false;
  end;
end;

ruleset p: port_t do

  -- Port reset
  rule "port reset asserted"
    !resets_over & !port[p].reset
  ==>
  begin
    port[p].reset := true;
    if port[p].ready then
      lower_port(p);
    end;
    if BROKEN_RULE = 4 then
      port[p].view := false;
    end;
  end;

  rule "port reset released"
    port[p].reset
  ==>
  begin
    port[p].reset := false;
  end;

  -- Ready synchronizers
  -- Lower ready when the other ready falls, whether running or not
  rule "port samples log ready"
    port[p].view != link[p].ready
  ==>
  begin
    if port[p].ready & port[p].view then
      lower_port(p);
    end;
    port[p].view := link[p].ready;
  end;

  rule "link samples port ready"
    link[p].view != port[p].ready
  ==>
  begin
    if link[p].ready & link[p].view then
      lower_link(p);
    end;
    link[p].view := port[p].ready;
  end;

  -- Pointer clear
  rule "port clears write pointer"
    !port[p].ready & port[p].wptr != 0 & (!port[p].view | BROKEN_RULE = 2)
    & (port[p].reset | BROKEN_RULE != 5)
  ==>
  begin
    destroy(p, link[p].rptr);
    port[p].wptr := 0;
    send(wbus[p], 0);
  end;

  rule "link clears read pointer"
    !link[p].ready & link[p].rptr != 0 & (!link[p].view | BROKEN_RULE = 2)
    & (log_reset | BROKEN_RULE != 5)
  ==>
  begin
    destroy(p, port[p].wptr);
    link[p].rptr := 0;
    send(rbus[p], 0);
  end;

  -- Ready rise after the hold
  -- The hold stands for the other half seeing ready low, clearing its
  -- pointer and that pointer's bus settling. A pointer that is already
  -- zero needs no clear, because the other half may never see a short
  -- ready pulse and so never lower its own.
  rule "port raises ready"
    !port[p].reset & !port[p].ready & port[p].wptr = 0 & !link[p].view
    & (link[p].rptr = 0 & isundefined(rbus[p].before) | BROKEN_RULE = 3)
  ==>
  begin
    port[p].ready := true;
  end;

  -- The read register drains in fewer cycles than the hold.
  rule "link raises ready"
    !log_reset & !link[p].ready & link[p].rptr = 0 & !port[p].view
    & isundefined(link[p].held)
    & (port[p].wptr = 0 & isundefined(wbus[p].before) | BROKEN_RULE = 3)
  ==>
  begin
    link[p].ready := true;
  end;

  -- Run only once the other half has seen ready high
  -- Otherwise a short ready pulse is missed by the other half, which then
  -- never lowers its own ready, and the pointers are never cleared.
  rule "port hold ends"
    port[p].ready & !port[p].up & (link[p].view | BROKEN_RULE = 7)
  ==>
  begin
    port[p].up := true;
  end;

  rule "link hold ends"
    link[p].ready & !link[p].up & (port[p].view | BROKEN_RULE = 7)
  ==>
  begin
    link[p].up := true;
  end;

  -- Pointer synchronizers
  ruleset mask: pointer_t do
    rule "port samples read pointer"
      port_running(p) | BROKEN_RULE = 1
    ==>
    begin
      sample(port[p].rsync, rbus[p], mask);
    end;

    rule "link samples write pointer"
      link_running(p) | BROKEN_RULE = 1
    ==>
    begin
      sample(link[p].wsync, wbus[p], mask);
    end;
  end;

  rule "write bus settles"
    !isundefined(wbus[p].before)
  ==>
  begin
    undefine wbus[p].before;
  end;

  rule "read bus settles"
    !isundefined(rbus[p].before)
  ==>
  begin
    undefine rbus[p].before;
  end;

  -- Port writes a word
  rule "port writes word"
    port_running(p) & port_occupancy(p) < DEPTH
  ==>
  begin
    port[p].storage[port[p].wptr % DEPTH] := port[p].next;
    port[p].next := (port[p].next + 1) % SEQUENCES;
    port[p].wptr := (port[p].wptr + 1) % POINTERS;
    send(wbus[p], port[p].wptr);
  end;

  -- Merge grants the link and loads the read register
  rule "merge grants link"
    link_running(p) & isundefined(link[p].held) & link_occupancy(p) >= 1
  ==>
  begin
    if isundefined(port[p].storage[link[p].rptr % DEPTH]) then
      error "word invented from an unwritten entry";
    end;
    link[p].held := port[p].storage[link[p].rptr % DEPTH];
    port[p].storage[link[p].rptr % DEPTH] := STALE;
    link[p].rptr := (link[p].rptr + 1) % POINTERS;
    send(rbus[p], link[p].rptr);
  end;

  -- Merge writes the word into the log
  rule "log takes word"
    !isundefined(link[p].held)
  ==>
  begin
    retire(p);
  end;

end;

-- Log reset
rule "log reset asserted"
  !resets_over & !log_reset
==>
begin
  log_reset := true;
  for p: port_t do
    if link[p].ready then
      lower_link(p);
    end;
    if BROKEN_RULE = 4 then
      link[p].view := false;
    end;
    if !isundefined(link[p].held) then
      retire(p);
    end;
  end;
end;

rule "log reset released"
  log_reset
==>
begin
  log_reset := false;
end;

-- Properties
invariant "no torn pointer used"
  forall p: port_t do
    !(port_running(p) & port[p].rsync.torn) & !(link_running(p) & link[p].wsync.torn)
  end;

invariant "read pointer never passes write pointer"
  forall p: port_t do
    (!port_running(p) | port_occupancy(p) <= DEPTH)
    & (!link_running(p) | link_occupancy(p) <= DEPTH)
  end;

invariant "sequence window large enough"
  forall p: port_t do
    port[p].next <= SEQUENCES - DEPTH - 1
  end;

-- Stop asserting resets from here on
rule "resets end"
  !resets_over
==>
begin
  resets_over := true;
end;

-- A held word is always taken by the log, so this means traffic resumes
liveness "traffic resumes after resets end"
  resets_over & forall p: port_t do !isundefined(link[p].held) end;
