-- ==========================================================================
-- sad_tracker_pipeline.m
-- Tracker pipeline by cycle, 3 entries and 2 IDs
-- ==========================================================================

-- One rule is one clock cycle of the tracker and the response side of the
-- slice. Up to 3 requests are outstanding, each input queue holds 2
-- responses, the mesh response link has 2 credits and memory returns at
-- most one response per cycle, in any order. Left out: a fourth request
-- (a full tracker beside an outstanding unordered read), because its
-- liveness proof runs past five minutes; the request pipeline and
-- admission (an ordered request reaches P4 while the registered free count
-- is not zero); the credit links of the input queues (a response enters
-- its queue while the queue is not full at the start of the cycle);
-- payload bits other than the identity of the request; and reset.

const
  ENTRY_COUNT  : 3;
  ID_COUNT     : 2;
  SLOT_COUNT   : 3;
  QUEUE_DEPTH  : 2;
  MESH_CREDITS : 2;

type
  Tag     : 0..ENTRY_COUNT - 1;
  Count   : 0..ENTRY_COUNT;
  Id      : scalarset(ID_COUNT);
  Slot    : scalarset(SLOT_COUNT);
  Age     : 0..ENTRY_COUNT - 1;
  Source  : enum { MC, SPINE, LOCAL };
  Port    : enum { PORT_MC, PORT_SPINE, PORT_RELEASE, PORT_LOCAL, PORT_NONE };
  Place   : enum { IDLE, MEMORY, QUEUED, PARKED };
  Issue   : enum { NO_ISSUE, ORDERED_MC, ORDERED_SPINE, ORDERED_MISS, UNORDERED_MC, UNORDERED_MISS };

  -- Requester's record of one outstanding request
  Request : record
    place   : Place;
    ordered : boolean;
    miss    : boolean;
    id      : Id;
    tag     : Tag;
    age     : Age;
    route   : Source;
  end;

  -- Tracker entry flops, link points at the next older entry of the ID
  Entry : record
    valid  : boolean;
    id     : Id;
    link   : Tag;
    head   : boolean;
    tail   : boolean;
    parked : boolean;
    failed : boolean;
  end;

  Queue : record
    count : 0..QUEUE_DEPTH;
    slot  : array [0..QUEUE_DEPTH - 1] of Slot;
  end;

var
  -- Tracker registers
  entry         : array [Tag] of Entry;
  send_ok       : array [Tag] of boolean;
  free_count    : Count;
  alloc_tag     : Tag;
  release_vld   : boolean;
  release_tag   : Tag;
  release_id    : Id;
  release_error : boolean;
  release_last  : Tag;

  -- Parking SRAM and its read data register
  park_ram      : array [Tag] of Slot;
  read_data     : Slot;

  -- Response path
  queue         : array [Source] of Queue;
  mesh_last     : Port;
  park_last     : Source;
  credits       : 0..MESH_CREDITS;
  in_flight     : 0..MESH_CREDITS;

  -- Requester and memory
  request       : array [Slot] of Request;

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

function free_entries() : Count;
var
  count : Count;
begin
  count := 0;
  for t : Tag do
    if !entry[t].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function port_of(source : Source) : Port;
begin
  switch source
    case MC    : return PORT_MC;
    case SPINE : return PORT_SPINE;
    else         return PORT_LOCAL;
  endswitch;
end;

-- Round robin: the port after the last one served comes first
function next_port(p : Port) : Port;
begin
  switch p
    case PORT_MC      : return PORT_SPINE;
    case PORT_SPINE   : return PORT_RELEASE;
    case PORT_RELEASE : return PORT_LOCAL;
    else                return PORT_MC;
  endswitch;
end;

function next_source(source : Source) : Source;
begin
  switch source
    case MC    : return SPINE;
    case SPINE : return LOCAL;
    else         return MC;
  endswitch;
end;

function next_tag(t : Tag) : Tag;
begin
  if t = ENTRY_COUNT - 1 then
    return 0;
  else
    return t + 1;
  end;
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

-- Mesh stop receives a flit and checks identity, opcode and order
procedure deliver(s : Slot; ordered : boolean; i : Id; t : Tag; error_opc : boolean);
begin
  if request[s].place = IDLE | request[s].ordered != ordered then
    error "response for a request that is not outstanding";
  end;
  if request[s].miss != error_opc then
    error "response with the wrong opcode";
  end;
  if ordered then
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
  end;
  undefine request[s];
  request[s].place := IDLE;
end;

-- ==========================================================================
-- One clock cycle
-- ==========================================================================

procedure cycle(issue : Issue; issue_id : Id; respond : boolean; responder : Slot; credit_in : boolean);
var
  old        : array [Tag] of Entry;
  head_slot  : array [Source] of Slot;
  to_mesh    : array [Source] of boolean;
  to_park    : array [Source] of boolean;
  mesh_grant : Port;
  park_grant : Source;
  candidate  : Port;
  freed      : boolean;
  freed_tag  : Tag;
  take       : boolean;
  load       : boolean;
  load_tag   : Tag;
  read_en    : boolean;
  read_addr  : Tag;
  t          : Tag;
  older      : boolean;
  s          : Slot;
  found      : boolean;
begin
  old := entry;

  -- Queue heads against send_ok at the start of the cycle
  for source : Source do
    to_mesh[source] := false;
    to_park[source] := false;
    if queue[source].count > 0 then
      head_slot[source] := queue[source].slot[0];
      s := head_slot[source];
      if !request[s].ordered then
        to_mesh[source] := true;
      elsif send_ok[request[s].tag] then
        to_mesh[source] := true;
      else
        to_park[source] := true;
      end;
    else
      undefine head_slot[source];
    end;
  end;

  -- Mesh arbiter, served only with a credit
  mesh_grant := PORT_NONE;
  if credits > 0 then
    candidate := next_port(mesh_last);
    for k : 0..3 do
      if mesh_grant = PORT_NONE then
        switch candidate
          case PORT_MC      : if to_mesh[MC] then mesh_grant := candidate; end;
          case PORT_SPINE   : if to_mesh[SPINE] then mesh_grant := candidate; end;
          case PORT_RELEASE : if release_vld then mesh_grant := candidate; end;
          case PORT_LOCAL   : if to_mesh[LOCAL] then mesh_grant := candidate; end;
        endswitch;
        candidate := next_port(candidate);
      end;
    end;
  end;

  -- Park port arbiter
  found := false;
  park_grant := next_source(park_last);
  for k : 0..2 do
    if !found then
      if to_park[park_grant] then
        found := true;
      else
        park_grant := next_source(park_grant);
      end;
    end;
  end;

  -- Entry freed by the flit on the mesh link
  freed := false;
  take := (mesh_grant = PORT_RELEASE);
  if take then
    freed := true;
    freed_tag := release_tag;
  else
    for source : Source do
      if mesh_grant = port_of(source) & request[head_slot[source]].ordered then
        freed := true;
        freed_tag := request[head_slot[source]].tag;
        if !old[freed_tag].valid | !old[freed_tag].head | old[freed_tag].parked then
          error "response leaves for an entry that is not a head waiting for it";
        end;
      end;
    end;
  end;

  -- Release register: pick a parked head, round robin over tags
  load := false;
  if !release_vld | take then
    t := next_tag(release_last);
    for k : 0..ENTRY_COUNT - 1 do
      if !load & old[t].valid & old[t].head & old[t].parked & !(release_vld & release_tag = t) then
        load := true;
        load_tag := t;
      end;
      t := next_tag(t);
    end;
  end;
  read_en := false;
  if load then
    read_en := true;
    read_addr := load_tag;
  elsif release_vld & !take then
    read_en := true;
    read_addr := release_tag;
  end;

  -- Mesh link
  if mesh_grant != PORT_NONE then
    credits := credits - 1;
    in_flight := in_flight + 1;
    if take then
      if isundefined(read_data) then
        error "release flit sent without read data";
      end;
      deliver(read_data, true, release_id, release_tag, release_error);
    else
      for source : Source do
        if mesh_grant = port_of(source) then
          s := head_slot[source];
          pop(source);
          if request[s].ordered then
            deliver(s, true, request[s].id, request[s].tag, source = LOCAL);
          else
            deliver(s, false, request[s].id, 0, source = LOCAL);
          end;
        end;
      end;
    end;
    mesh_last := mesh_grant;
  end;
  if credit_in then
    credits := credits + 1;
    in_flight := in_flight - 1;
  end;

  -- SRAM read at the edge sees the contents before this cycle's write
  if read_en then
    read_data := park_ram[read_addr];
  else
    undefine read_data;
  end;

  -- Park port: SRAM write and parked flag
  if found then
    s := head_slot[park_grant];
    t := request[s].tag;
    if !old[t].valid | old[t].parked then
      error "park for an entry that is free or already parked";
    end;
    if read_en & read_addr = t then
      error "park write meets a read of the same tag";
    end;
    pop(park_grant);
    park_ram[t] := s;
    entry[t].parked := true;
    entry[t].failed := (park_grant = LOCAL);
    request[s].place := PARKED;
    park_last := park_grant;
  end;

  -- Free, and the successor of the freed head becomes the head
  if freed then
    for e : Tag do
      if old[e].valid & !old[e].head & old[e].link = freed_tag then
        entry[e].head := true;
        undefine entry[e].link;
      end;
    end;
    undefine entry[freed_tag];
    entry[freed_tag].valid := false;
    undefine park_ram[freed_tag];
  end;

  -- Release register
  if load then
    release_vld   := true;
    release_tag   := load_tag;
    release_id    := old[load_tag].id;
    release_error := old[load_tag].failed;
    release_last  := load_tag;
  elsif take then
    release_vld := false;
    undefine release_tag;
    undefine release_id;
    undefine release_error;
  end;

  -- Allocation in P4, new head when the ID's tail is absent or frees now
  if issue = ORDERED_MC | issue = ORDERED_SPINE | issue = ORDERED_MISS then
    if free_count = 0 then
      error "allocation with no free entry";
    end;
    t := alloc_tag;
    older := false;
    for e : Tag do
      if old[e].valid & old[e].tail & old[e].id = issue_id & !(freed & freed_tag = e) then
        older := true;
        entry[e].tail := false;
        entry[t].link := e;
      end;
    end;
    entry[t].valid  := true;
    entry[t].id     := issue_id;
    entry[t].head   := !older;
    entry[t].tail   := true;
    entry[t].parked := false;
    entry[t].failed  := false;
  end;

  -- Requester and decode
  if issue != NO_ISSUE then
    found := false;
    for r : Slot do
      if !found & request[r].place = IDLE then
        found := true;
        s := r;
      end;
    end;
    request[s].ordered := (issue = ORDERED_MC | issue = ORDERED_SPINE | issue = ORDERED_MISS);
    request[s].miss    := (issue = ORDERED_MISS | issue = UNORDERED_MISS);
    request[s].id := issue_id;
    if request[s].ordered then
      request[s].tag := alloc_tag;
      request[s].age := ordered_count(issue_id);
    end;
    if request[s].miss then
      request[s].place := QUEUED;
      push(LOCAL, s);
    else
      request[s].place := MEMORY;
      if issue = ORDERED_SPINE then
        request[s].route := SPINE;
      else
        request[s].route := MC;
      end;
    end;
  end;

  -- Memory response into its input queue
  if respond then
    request[responder].place := QUEUED;
    push(request[responder].route, responder);
    undefine request[responder].route;
  end;

  -- Registered outputs from the next state
  free_count := 0;
  found := false;
  for e : Tag do
    send_ok[e] := entry[e].valid & entry[e].head & !entry[e].parked;
    if !entry[e].valid then
      free_count := free_count + 1;
      if !found then
        found := true;
        alloc_tag := e;
      end;
    end;
  end;
  if !found then
    undefine alloc_tag;
  end;
end;

-- ==========================================================================
-- Cycle rules
-- ==========================================================================

function issue_allowed(issue : Issue) : boolean;
var
  idle : boolean;
begin
  idle := exists s : Slot do request[s].place = IDLE endexists;
  switch issue
    case NO_ISSUE       : return true;
    case ORDERED_MC     : return idle & free_count != 0;
    case ORDERED_SPINE  : return idle & free_count != 0;
    case ORDERED_MISS   : return idle & free_count != 0 & queue[LOCAL].count < QUEUE_DEPTH;
    case UNORDERED_MC   : return idle;
    else                  return idle & queue[LOCAL].count < QUEUE_DEPTH;
  endswitch;
end;

ruleset issue : Issue; issue_id : Id; responder : Slot; credit_in : boolean do
  rule "cycle with a memory response"
    issue_allowed(issue) & (credit_in -> in_flight > 0) &
    request[responder].place = MEMORY & queue[request[responder].route].count < QUEUE_DEPTH
  ==>
  begin
    cycle(issue, issue_id, true, responder, credit_in);
  endrule;
endruleset;

ruleset issue : Issue; issue_id : Id; credit_in : boolean do
  rule "cycle without a memory response"
    issue_allowed(issue) & (credit_in -> in_flight > 0)
  ==>
  var
    nobody : Slot;
    picked : boolean;
  begin
    picked := false;
    for r : Slot do
      if !picked then
        picked := true;
        nobody := r;
      end;
    end;
    cycle(issue, issue_id, false, nobody, credit_in);
  endrule;
endruleset;

-- ==========================================================================
-- Reset
-- ==========================================================================

startstate "reset"
begin
  for t : Tag do
    undefine entry[t];
    entry[t].valid := false;
    send_ok[t] := false;
  end;
  free_count := ENTRY_COUNT;
  alloc_tag := 0;
  release_vld := false;
  undefine release_tag;
  undefine release_id;
  undefine release_error;
  release_last := ENTRY_COUNT - 1;
  undefine park_ram;
  undefine read_data;
  for source : Source do
    undefine queue[source];
    queue[source].count := 0;
  end;
  mesh_last := PORT_LOCAL;
  park_last := LOCAL;
  credits := MESH_CREDITS;
  in_flight := 0;
  for s : Slot do
    undefine request[s];
    request[s].place := IDLE;
  end;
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

invariant "free count and allocation tag match the entries"
  free_count = free_entries() &
  forall t : Tag do
    (free_count != 0 -> (!entry[alloc_tag].valid & (t < alloc_tag -> entry[t].valid)))
  endforall;

invariant "send_ok is valid head and not parked"
  forall t : Tag do
    send_ok[t] = (entry[t].valid & entry[t].head & !entry[t].parked)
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
       (request[s].place = PARKED ->
          (park_ram[request[s].tag] = s & entry[request[s].tag].failed = request[s].miss)))
  endforall;

invariant "release register holds a parked head and its read data"
  release_vld ->
    (entry[release_tag].valid & entry[release_tag].head & entry[release_tag].parked &
     release_id = entry[release_tag].id & release_error = entry[release_tag].failed &
     !isundefined(read_data) & read_data = park_ram[release_tag])
  ;

invariant "mesh credits are conserved"
  credits + in_flight = MESH_CREDITS;

-- ==========================================================================
-- Progress
-- ==========================================================================

liveness "every outstanding request can complete"
  forall s : Slot do
    request[s].place = IDLE
  endforall;
