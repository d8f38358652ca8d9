-- ==========================================================================
-- sad_order_messages.m
-- Tracker ordering messages, 3 entries and 2 IDs
-- ==========================================================================

-- Up to 4 requests are outstanding, each input queue holds 2 responses and
-- the mesh response link has 2 credits. Every message is one atomic step,
-- and send_ok is read from the current state. Left out: the cycle timing
-- of the tracker and its arbiters (sad_tracker_pipeline.m), admission and
-- the request pipeline (an ordered request is issued while an entry is
-- free), payload bits other than the identity of the request, and reset.

const
  ENTRY_COUNT  : 3;
  ID_COUNT     : 2;
  SLOT_COUNT   : 4;
  QUEUE_DEPTH  : 2;
  MESH_CREDITS : 2;

type
  Tag    : scalarset(ENTRY_COUNT);
  Id     : scalarset(ID_COUNT);
  Slot   : scalarset(SLOT_COUNT);
  Age    : 0..ENTRY_COUNT - 1;
  Source : enum { MC, SPINE, LOCAL };
  Place  : enum { IDLE, MEMORY, QUEUED, PARKED };

  -- One outstanding request and its response
  Request : record
    place   : Place;
    ordered : boolean;
    id      : Id;
    tag     : Tag;
    age     : Age;
    route   : Source;
  end;

  -- Tracker entry, link points at the next older entry of the same ID
  Entry : record
    valid  : boolean;
    id     : Id;
    link   : Tag;
    head   : boolean;
    tail   : boolean;
    parked : boolean;
  end;

  Queue : record
    count : 0..QUEUE_DEPTH;
    slot  : array [0..QUEUE_DEPTH - 1] of Slot;
  end;

var
  request  : array [Slot] of Request;
  entry    : array [Tag] of Entry;
  park_ram : array [Tag] of Slot;
  queue    : array [Source] of Queue;
  credits  : 0..MESH_CREDITS;

-- ==========================================================================
-- Functions
-- ==========================================================================

function ordered_count(i : Id) : 0..SLOT_COUNT;
var
  count : 0..SLOT_COUNT;
begin
  count := 0;
  for s : Slot do
    if request[s].place != IDLE & request[s].ordered & request[s].id = i then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure push(source : Source; s : Slot);
begin
  queue[source].slot[queue[source].count] := s;
  queue[source].count := queue[source].count + 1;
end;

procedure pop(source : Source);
begin
  for k : 0..QUEUE_DEPTH - 2 do
    if k + 1 < queue[source].count then
      queue[source].slot[k] := queue[source].slot[k + 1];
    end;
  end;
  undefine queue[source].slot[queue[source].count - 1];
  queue[source].count := queue[source].count - 1;
end;

-- Mesh stop receives a response and checks identity and order
procedure deliver_unordered(s : Slot);
begin
  if request[s].place = IDLE | request[s].ordered then
    error "unordered response for a request that is not outstanding";
  end;
  undefine request[s];
  request[s].place := IDLE;
  credits := credits - 1;
end;

procedure deliver_ordered(s : Slot; i : Id; t : Tag);
begin
  if request[s].place = IDLE | !request[s].ordered then
    error "ordered response for a request that is not outstanding";
  end;
  if request[s].id != i | request[s].tag != t then
    error "response carries another request's data";
  end;
  if request[s].age != 0 then
    error "ordered response overtakes an older one of its ID";
  end;
  for other : Slot do
    if other != s & request[other].place != IDLE & request[other].ordered & request[other].id = i then
      request[other].age := request[other].age - 1;
    end;
  end;
  undefine request[s];
  request[s].place := IDLE;
  credits := credits - 1;
end;

-- Entry frees, its successor becomes the head
procedure free_entry(t : Tag);
begin
  if !entry[t].valid | !entry[t].head then
    error "entry freed that is not a valid head";
  end;
  for e : Tag do
    if entry[e].valid & !entry[e].head & entry[e].link = t then
      entry[e].head := true;
      undefine entry[e].link;
    end;
  end;
  undefine entry[t];
  entry[t].valid := false;
  undefine park_ram[t];
end;

-- ==========================================================================
-- Requests
-- ==========================================================================

ruleset s : Slot; i : Id; t : Tag; route : Source do
  rule "ordered request allocates an entry"
    request[s].place = IDLE & !entry[t].valid & (route != LOCAL | queue[LOCAL].count < QUEUE_DEPTH)
  ==>
  var
    older : boolean;
  begin
    older := false;
    for e : Tag do
      if entry[e].valid & entry[e].tail & entry[e].id = i then
        older := true;
        entry[e].tail := false;
        entry[t].link := e;
      end;
    end;
    entry[t].valid  := true;
    entry[t].id     := i;
    entry[t].head   := !older;
    entry[t].tail   := true;
    entry[t].parked := false;

    request[s].ordered := true;
    request[s].id      := i;
    request[s].tag     := t;
    request[s].age     := ordered_count(i);
    if route = LOCAL then
      request[s].place := QUEUED;
      push(LOCAL, s);
    else
      request[s].place := MEMORY;
      request[s].route := route;
    end;
  endrule;
endruleset;

ruleset s : Slot; i : Id; route : Source do
  rule "unordered request"
    request[s].place = IDLE & (route != LOCAL | queue[LOCAL].count < QUEUE_DEPTH)
  ==>
  begin
    request[s].ordered := false;
    request[s].id      := i;
    if route = LOCAL then
      request[s].place := QUEUED;
      push(LOCAL, s);
    else
      request[s].place := MEMORY;
      request[s].route := route;
    end;
  endrule;
endruleset;

-- Memory answers in any order, within the input queue's credits
ruleset s : Slot do
  rule "memory response"
    request[s].place = MEMORY & queue[request[s].route].count < QUEUE_DEPTH
  ==>
  begin
    request[s].place := QUEUED;
    push(request[s].route, s);
    undefine request[s].route;
  endrule;
endruleset;

-- ==========================================================================
-- Tracker
-- ==========================================================================

-- Head of an input queue leaves on the mesh link or parks
ruleset source : Source do
  rule "queue head at the tracker"
    queue[source].count > 0
  ==>
  var
    s : Slot;
    t : Tag;
  begin
    s := queue[source].slot[0];
    if request[s].place != QUEUED then
      error "queue holds a response that is not queued";
    end;

    if !request[s].ordered then
      if credits > 0 then
        pop(source);
        deliver_unordered(s);
      end;
    else
      t := request[s].tag;
      if !entry[t].valid then
        error "ordered response for a free entry";
      end;
      if entry[t].parked then
        error "second response for a parked entry";
      end;
      if entry[t].id != request[s].id then
        error "ordered response with another ID than its entry";
      end;

      if entry[t].head then
        if credits > 0 then
          pop(source);
          deliver_ordered(s, entry[t].id, t);
          free_entry(t);
        end;
      else
        pop(source);
        park_ram[t] := s;
        entry[t].parked := true;
        request[s].place := PARKED;
      end;
    end;
  endrule;
endruleset;

-- Parked response of a head entry leaves on the mesh link
ruleset t : Tag do
  rule "release of a parked head"
    entry[t].valid & entry[t].parked & entry[t].head & credits > 0
  ==>
  var
    s : Slot;
  begin
    s := park_ram[t];
    if request[s].place != PARKED then
      error "released response is not parked";
    end;
    deliver_ordered(s, entry[t].id, t);
    free_entry(t);
  endrule;
endruleset;

rule "mesh credit returns"
  credits < MESH_CREDITS
==>
begin
  credits := credits + 1;
endrule;

-- ==========================================================================
-- Reset
-- ==========================================================================

startstate "reset"
begin
  for s : Slot do
    undefine request[s];
    request[s].place := IDLE;
  end;
  for t : Tag do
    undefine entry[t];
    entry[t].valid := false;
  end;
  undefine park_ram;
  for source : Source do
    undefine queue[source];
    queue[source].count := 0;
  end;
  credits := MESH_CREDITS;
endstartstate;

-- ==========================================================================
-- Ownership
-- ==========================================================================

invariant "every valid entry belongs to exactly one ordered request"
  forall t : Tag do
    entry[t].valid ->
      exists s : Slot do
        request[s].place != IDLE & request[s].ordered & request[s].tag = t
      endexists
  endforall;

invariant "every ordered request owns its own valid entry"
  forall s : Slot do
    (request[s].place != IDLE & request[s].ordered) ->
      (entry[request[s].tag].valid & entry[request[s].tag].id = request[s].id &
       forall other : Slot do
         (other != s & request[other].place != IDLE & request[other].ordered) ->
           request[other].tag != request[s].tag
       endforall)
  endforall;

invariant "entry list follows request order"
  forall s : Slot do
    (request[s].place != IDLE & request[s].ordered) ->
      (entry[request[s].tag].head = (request[s].age = 0) &
       entry[request[s].tag].tail = (request[s].age = ordered_count(request[s].id) - 1) &
       (request[s].age != 0 ->
          exists older : Slot do
            request[older].place != IDLE & request[older].ordered &
            request[older].tag = entry[request[s].tag].link &
            request[older].age + 1 = request[s].age
          endexists))
  endforall;

invariant "parked entry holds its own response"
  forall s : Slot do
    (request[s].place != IDLE & request[s].ordered) ->
      (entry[request[s].tag].parked = (request[s].place = PARKED) &
       (request[s].place = PARKED -> park_ram[request[s].tag] = s))
  endforall;

invariant "queues hold only queued responses"
  forall s : Slot do
    request[s].place = QUEUED ->
      exists source : Source do
        exists k : 0..QUEUE_DEPTH - 1 do
          k < queue[source].count & queue[source].slot[k] = s
        endexists
      endexists
  endforall;

-- ==========================================================================
-- Progress
-- ==========================================================================

liveness "every outstanding request can complete"
  forall s : Slot do
    request[s].place = IDLE
  endforall;
