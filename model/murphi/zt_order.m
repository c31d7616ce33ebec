-- ============================================================================
-- zt_order.m  Message model of quad ordering through the slice
-- ============================================================================
-- Left out: depth values (a quad either writes its one pixel or fails on it,
-- and only a failing quad in a filled slot can be rejected early), cycles,
-- lanes and the final-test pipeline (one step here), the reorder bus as a
-- step of its own (it loads at allocation), flush and resets, credit pools
-- beyond the queue depths below, and tag wrap.

const
  PIPES         : 2;
  TILES         : 3;
  SLOTS         : 1;
  QUADS         : 4;
  ROB_ENTRIES   : 2;
  TAGS          : 4;
  INPUT_DEPTH   : 1;
  QUEUE_DEPTH   : 2;
  REQUESTS      : 4;

  -- Planted fault, 0 for none: 1 commit ignores waiting-direct, 2 route
  -- ignores pending, 3 victim ignores busy, 4 L2 serves a fill ahead of a
  -- write-back, 5 hub allocates as decisions arrive, 6 return matched by
  -- entry, 7 commit held by pending
  FAULT         : 0;

type
  pipe_t        : 0..PIPES-1;
  tile_t        : 0..TILES-1;
  slot_t        : 0..SLOTS-1;
  slot_find_t   : 0..SLOTS;
  quad_t        : 0..QUADS-1;
  quad_count_t  : 0..QUADS;
  value_t       : 0..QUADS;
  entry_t       : 0..ROB_ENTRIES-1;
  entry_find_t  : 0..ROB_ENTRIES;
  entry_count_t : 0..ROB_ENTRIES;
  tag_t         : 0..TAGS-1;
  request_t     : 0..REQUESTS-1;
  request_count_t : 0..REQUESTS;
  route_t       : enum { DIRECT, REORDER, REJECT };

  queue_t : record
    item  : array [quad_t] of quad_t;
    count : quad_count_t;
  end;

  quad_info_t : record
    tile    : tile_t;
    export  : boolean;
    fails   : boolean;
    slot    : slot_t;
    route   : route_t;
    tag     : tag_t;
    granted : boolean;
    done    : boolean;
    decided : boolean;
  end;

  slot_info_t : record
    valid   : boolean;
    tile    : tile_t;
    filling : boolean;
    dirty   : boolean;
    early   : boolean;
    pending : quad_count_t;
    busy    : quad_count_t;
    waiting : quad_count_t;
    data    : value_t;
  end;

  l2_request_t : record
    write : boolean;
    tile  : tile_t;
    data  : value_t;
  end;

  pipe_info_t : record
    input         : queue_t;
    slot          : array [slot_t] of slot_info_t;
    last_victim   : slot_t;
    decisions     : queue_t;
    direct        : queue_t;
    reorder       : queue_t;
    commits       : queue_t;
    requests      : array [request_t] of l2_request_t;
    request_count : request_count_t;
  end;

  entry_info_t : record
    quad     : quad_t;
    pipe     : pipe_t;
    export   : boolean;
    tag      : tag_t;
    noticed  : boolean;
    returned : boolean;
  end;

var
  -- Quads and their golden result
  quad        : array [quad_t] of quad_info_t;
  accepted    : quad_count_t;
  golden      : array [tile_t] of value_t;
  last_writer : array [tile_t] of value_t;

  -- Pipes and L2
  pipe           : array [pipe_t] of pipe_info_t;
  memory         : array [tile_t] of value_t;
  last_writeback : array [tile_t] of value_t;

  -- Hub and shaders
  decide_next  : quad_count_t;
  notice_next  : quad_count_t;
  rob          : array [entry_t] of entry_info_t;
  rob_head     : entry_t;
  rob_count    : entry_count_t;
  next_tag     : tag_t;
  merge        : array [pipe_t] of queue_t;
  shader_holds : array [tag_t] of boolean;

-- ============================================================================
-- Queues
-- ============================================================================

procedure clear_queue(var queue : queue_t);
begin
  undefine queue.item;
  queue.count := 0;
end;

procedure push(var queue : queue_t; item : quad_t);
begin
  queue.item[queue.count] := item;
  queue.count := queue.count + 1;
end;

procedure pop(var queue : queue_t);
begin
  for i : quad_t do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i + 1];
    end;
  end;
  undefine queue.item[queue.count - 1];
  queue.count := queue.count - 1;
end;

-- ============================================================================
-- Lookups
-- ============================================================================

-- Tiles 0 and 1 share pipe 0 and its one slot, so that pipe 0 evicts, and
-- tile 2 goes to pipe 1.
function pipe_of(tile : tile_t) : pipe_t;
begin
  if tile = TILES - 1 then
    return 1;
  end;
  return 0;
end;

function hit_slot(p : pipe_t; tile : tile_t) : slot_find_t;
begin
  for s : slot_t do
    if pipe[p].slot[s].valid then
      if pipe[p].slot[s].tile = tile then
        return s;
      end;
    end;
  end;
  return SLOTS;
end;

function evictable(p : pipe_t; s : slot_t) : boolean;
begin
  alias slot : pipe[p].slot[s] do
    if FAULT = 3 then
      return slot.pending = 0 & !slot.filling;
    end;
    return slot.pending = 0 & slot.busy = 0 & !slot.filling;
  end;
end;

function victim_slot(p : pipe_t) : slot_find_t;
var candidate : slot_t;
begin
  for s : slot_t do
    if !pipe[p].slot[s].valid then
      return s;
    end;
  end;
  for step : 1..SLOTS do
    candidate := (pipe[p].last_victim + step) % SLOTS;
    if evictable(p, candidate) then
      return candidate;
    end;
  end;
  return SLOTS;
end;

function route_of(p : pipe_t; q : quad_t; s : slot_t; miss : boolean) : route_t;
begin
  if !miss then
    if quad[q].fails & pipe[p].slot[s].early then
      return REJECT;
    end;
  end;
  if quad[q].export then
    return REORDER;
  end;
  if !miss & FAULT != 2 then
    if pipe[p].slot[s].pending > 0 then
      return REORDER;
    end;
  end;
  return DIRECT;
end;

function tag_ready(p : pipe_t) : boolean;
var q : quad_t; s : slot_find_t; miss : boolean; route : route_t;
begin
  if pipe[p].input.count = 0 | pipe[p].decisions.count = QUEUE_DEPTH then
    return false;
  end;
  q := pipe[p].input.item[0];
  s := hit_slot(p, quad[q].tile);
  miss := s = SLOTS;
  if miss then
    s := victim_slot(p);
    if s = SLOTS then
      return false;
    end;
  end;
  route := route_of(p, q, s, miss);
  if route = DIRECT then
    return pipe[p].direct.count < QUEUE_DEPTH;
  end;
  if route = REORDER then
    return pipe[p].reorder.count < QUEUE_DEPTH;
  end;
  return true;
end;

function waiting_entry(tag : tag_t) : entry_find_t;
begin
  for e : entry_t do
    if !isundefined(rob[e].quad) then
      if rob[e].export & rob[e].noticed & !rob[e].returned then
        if rob[e].tag = tag | (FAULT = 6 & e = tag % ROB_ENTRIES) then
          return e;
        end;
      end;
    end;
  end;
  return ROB_ENTRIES;
end;

function commit_ready() : boolean;
begin
  if rob_count = 0 then
    return false;
  end;
  alias entry : rob[rob_head] do
    return (entry.returned | !entry.export)
           & pipe[entry.pipe].commits.count < QUEUE_DEPTH;
  end;
end;

function grant_commit_ready(p : pipe_t) : boolean;
var s : slot_t;
begin
  if pipe[p].commits.count = 0 then
    return false;
  end;
  s := quad[pipe[p].commits.item[0]].slot;
  if pipe[p].slot[s].filling then
    return false;
  end;
  if FAULT = 1 then
    return true;
  end;
  if FAULT = 7 then
    return pipe[p].slot[s].pending = 0;
  end;
  return pipe[p].slot[s].waiting = 0;
end;

function grant_direct_ready(p : pipe_t) : boolean;
begin
  if pipe[p].direct.count = 0 then
    return false;
  end;
  return !pipe[p].slot[quad[pipe[p].direct.item[0]].slot].filling;
end;

function retired(q : quad_t) : boolean;
begin
  return isundefined(quad[q].tile);
end;

function all_done() : boolean;
begin
  if accepted < QUADS then
    return false;
  end;
  for q : quad_t do
    if !retired(q) then
      return false;
    end;
  end;
  return true;
end;

function stored_value(tile : tile_t) : value_t;
var value : value_t; p : pipe_t; s : slot_find_t;
begin
  value := memory[tile];
  p := pipe_of(tile);
  for r : request_t do
    if r < pipe[p].request_count then
      if pipe[p].requests[r].write & pipe[p].requests[r].tile = tile then
        value := pipe[p].requests[r].data;
      end;
    end;
  end;
  s := hit_slot(p, tile);
  if s != SLOTS then
    if !pipe[p].slot[s].filling then
      value := pipe[p].slot[s].data;
    end;
  end;
  return value;
end;

-- ============================================================================
-- Bookkeeping
-- ============================================================================

procedure retire(q : quad_t);
begin
  if !isundefined(quad[q].tile) then
    if quad[q].done & quad[q].decided & q < notice_next then
      undefine quad[q];
    end;
  end;
end;

procedure finish(q : quad_t);
begin
  assert !quad[q].done "second pass mask for one quad";
  quad[q].done := true;
  retire(q);
end;

procedure push_request(p : pipe_t; write : boolean; tile : tile_t;
                       data : value_t);
begin
  alias request : pipe[p].requests[pipe[p].request_count] do
    request.write := write;
    request.tile := tile;
    if write then
      request.data := data;
    else
      undefine request.data;
    end;
  end;
  pipe[p].request_count := pipe[p].request_count + 1;
end;

procedure pop_request(p : pipe_t; index : request_t);
begin
  for r : request_t do
    if r >= index & r + 1 < pipe[p].request_count then
      pipe[p].requests[r] := pipe[p].requests[r + 1];
    end;
  end;
  undefine pipe[p].requests[pipe[p].request_count - 1];
  pipe[p].request_count := pipe[p].request_count - 1;
end;

procedure evict(p : pipe_t; s : slot_t; tile : tile_t);
begin
  alias slot : pipe[p].slot[s] do
    if slot.valid then
      assert slot.pending = 0 & slot.busy = 0 & !slot.filling
             "slot evicted with quads in flight";
      pipe[p].last_victim := s;
      if slot.dirty then
        push_request(p, true, slot.tile, slot.data);
        last_writeback[slot.tile] := slot.data;
      end;
    end;
    push_request(p, false, tile, 0);
    slot.valid := true;
    slot.tile := tile;
    slot.filling := true;
    slot.dirty := false;
    slot.early := false;
    undefine slot.data;
  end;
end;

procedure reset();
begin
  undefine quad;
  accepted := 0;
  for t : tile_t do
    golden[t] := QUADS;
    last_writer[t] := QUADS;
    memory[t] := QUADS;
    last_writeback[t] := QUADS;
  end;
  for p : pipe_t do
    clear_queue(pipe[p].input);
    clear_queue(pipe[p].decisions);
    clear_queue(pipe[p].direct);
    clear_queue(pipe[p].reorder);
    clear_queue(pipe[p].commits);
    clear_queue(merge[p]);
    for s : slot_t do
      alias slot : pipe[p].slot[s] do
        slot.valid := false;
        undefine slot.tile;
        slot.filling := false;
        slot.dirty := false;
        slot.early := false;
        slot.pending := 0;
        slot.busy := 0;
        slot.waiting := 0;
        undefine slot.data;
      end;
    end;
    pipe[p].last_victim := SLOTS - 1;
    undefine pipe[p].requests;
    pipe[p].request_count := 0;
  end;
  decide_next := 0;
  notice_next := 0;
  undefine rob;
  rob_head := 0;
  rob_count := 0;
  next_tag := 0;
  for g : tag_t do
    shader_holds[g] := false;
  end;
end;

startstate "empty slice"
begin
  reset();
end;

-- ============================================================================
-- Raster engine and distributor
-- ============================================================================

ruleset tile : tile_t; export : boolean; fails : boolean do
  rule "accept quad"
    accepted < QUADS & pipe[pipe_of(tile)].input.count < INPUT_DEPTH
  ==>
  var q : quad_t;
  begin
    q := accepted;
    quad[q].tile := tile;
    quad[q].export := export;
    quad[q].fails := fails;
    quad[q].granted := false;
    quad[q].done := false;
    quad[q].decided := false;
    push(pipe[pipe_of(tile)].input, q);
    if !fails then
      golden[tile] := q;
    end;
    accepted := accepted + 1;
  end;
end;

-- ============================================================================
-- Pipe tag stage and early test
-- ============================================================================

ruleset p : pipe_t do
  rule "tag stage"
    tag_ready(p)
  ==>
  var q : quad_t; s : slot_find_t; route : route_t;
  begin
    q := pipe[p].input.item[0];
    pop(pipe[p].input);
    s := hit_slot(p, quad[q].tile);
    if s = SLOTS then
      s := victim_slot(p);
      evict(p, s, quad[q].tile);
    end;
    route := route_of(p, q, s, false);
    quad[q].slot := s;
    quad[q].route := route;
    push(pipe[p].decisions, q);
    alias slot : pipe[p].slot[s] do
      if route = REJECT then
        finish(q);
      elsif route = REORDER then
        slot.pending := slot.pending + 1;
        slot.busy := slot.busy + 1;
        push(pipe[p].reorder, q);
      else
        slot.waiting := slot.waiting + 1;
        slot.busy := slot.busy + 1;
        push(pipe[p].direct, q);
      end;
    end;
  end;
end;

-- ============================================================================
-- Hub: decisions, allocation, notices, returns and commit
-- ============================================================================

procedure send_notices();
var q : quad_t;
begin
  while notice_next < accepted & quad[notice_next].decided do
    q := notice_next;
    if quad[q].export & quad[q].route = REORDER then
      shader_holds[quad[q].tag] := true;
      for e : entry_t do
        if !isundefined(rob[e].quad) then
          if rob[e].quad = q then
            rob[e].noticed := true;
          end;
        end;
      end;
    end;
    notice_next := notice_next + 1;
    retire(q);
  end;
end;

procedure take_decision(p : pipe_t);
var q : quad_t;
begin
  q := pipe[p].decisions.item[0];
  pop(pipe[p].decisions);
  if quad[q].route = REORDER then
    if pipe[p].reorder.count = 0 then
      error "reorder bus granted to a pipe with no reorder quad";
    end;
    if pipe[p].reorder.item[0] != q then
      error "reorder bus grant finds another quad";
    end;
    pop(pipe[p].reorder);
    alias entry : rob[(rob_head + rob_count) % ROB_ENTRIES] do
      entry.quad := q;
      entry.pipe := p;
      entry.export := quad[q].export;
      entry.tag := next_tag;
      entry.noticed := false;
      entry.returned := false;
    end;
    quad[q].tag := next_tag;
    next_tag := (next_tag + 1) % TAGS;
    rob_count := rob_count + 1;
  end;
  quad[q].decided := true;
  send_notices();
end;

function decision_ready(p : pipe_t) : boolean;
begin
  if pipe[p].decisions.count = 0 then
    return false;
  end;
  return quad[pipe[p].decisions.item[0]].route != REORDER
         | rob_count < ROB_ENTRIES;
end;

rule "hub takes decision in acceptance order"
  FAULT != 5 & decide_next < accepted
  & decision_ready(pipe_of(quad[decide_next].tile))
==>
var p : pipe_t;
begin
  p := pipe_of(quad[decide_next].tile);
  assert pipe[p].decisions.item[0] = decide_next
         "decision arrives out of acceptance order";
  decide_next := decide_next + 1;
  take_decision(p);
end;

ruleset p : pipe_t do
  rule "hub takes decision as it arrives"
    FAULT = 5 & decision_ready(p)
  ==>
  begin
    take_decision(p);
  end;
end;

ruleset g : tag_t do
  rule "shader return"
    shader_holds[g]
  ==>
  var e : entry_find_t;
  begin
    shader_holds[g] := false;
    e := waiting_entry(g);
    if e = ROB_ENTRIES then
      error "return of an issued tag finds no waiting entry";
    end;
    rob[e].returned := true;
  end;

  -- A dropped return changes no state, so strays cost no states here.
  rule "stray return"
    !shader_holds[g]
  ==>
  begin
    if waiting_entry(g) != ROB_ENTRIES then
      error "stray return taken by a waiting entry";
    end;
  end;
end;

rule "commit"
  commit_ready()
==>
var p : pipe_t;
begin
  p := rob[rob_head].pipe;
  push(pipe[p].commits, rob[rob_head].quad);
  push(merge[p], rob[rob_head].quad);
  undefine rob[rob_head];
  rob_head := (rob_head + 1) % ROB_ENTRIES;
  rob_count := rob_count - 1;
end;

-- ============================================================================
-- Pipe final test
-- ============================================================================

procedure final_test(p : pipe_t; q : quad_t; commit : boolean);
var tile : tile_t;
begin
  tile := quad[q].tile;
  quad[q].granted := true;
  alias slot : pipe[p].slot[quad[q].slot] do
    if !slot.valid then
      error "final test in an empty slot";
    end;
    if slot.tile != tile | slot.filling then
      error "final test in a slot that holds another tile";
    end;
    if commit then
      slot.pending := slot.pending - 1;
    else
      slot.waiting := slot.waiting - 1;
    end;
    if !quad[q].fails then
      if last_writer[tile] != QUADS & last_writer[tile] > q then
        error "pixel written out of acceptance order";
      end;
      last_writer[tile] := q;
      slot.data := q;
      slot.dirty := true;
    end;
    slot.busy := slot.busy - 1;
  end;
  if commit then
    if merge[p].count = 0 then
      error "commit result with no quad id queued";
    end;
    if merge[p].item[0] != q then
      error "commit result paired with another quad id";
    end;
    pop(merge[p]);
  end;
  finish(q);
end;

ruleset p : pipe_t do
  rule "final test of the direct head"
    grant_direct_ready(p)
  ==>
  var q : quad_t;
  begin
    q := pipe[p].direct.item[0];
    pop(pipe[p].direct);
    final_test(p, q, false);
  end;

  rule "final test of the commit head"
    grant_commit_ready(p)
  ==>
  var q : quad_t;
  begin
    q := pipe[p].commits.item[0];
    pop(pipe[p].commits);
    final_test(p, q, true);
  end;
end;

-- ============================================================================
-- L2 and fills
-- ============================================================================

function first_fill(p : pipe_t) : request_count_t;
begin
  for r : request_t do
    if r < pipe[p].request_count then
      if !pipe[p].requests[r].write then
        return r;
      end;
    end;
  end;
  return REQUESTS;
end;

procedure complete_fill(p : pipe_t; tile : tile_t);
var s : slot_find_t;
begin
  s := hit_slot(p, tile);
  if s = SLOTS then
    error "fill for a tile that no slot holds";
  end;
  alias slot : pipe[p].slot[s] do
    if !slot.filling then
      error "fill for a slot that is not filling";
    end;
    if memory[tile] != last_writeback[tile] then
      error "fill returns data older than the last write-back";
    end;
    slot.data := memory[tile];
    slot.filling := false;
    slot.early := true;
  end;
end;

procedure serve(p : pipe_t; index : request_t);
begin
  alias request : pipe[p].requests[index] do
    if request.write then
      memory[request.tile] := request.data;
    else
      complete_fill(p, request.tile);
    end;
  end;
  pop_request(p, index);
end;

ruleset p : pipe_t do
  rule "L2 serves request"
    pipe[p].request_count > 0
  ==>
  begin
    serve(p, 0);
  end;

  rule "L2 serves fill ahead of write-back"
    FAULT = 4 & first_fill(p) != REQUESTS
  ==>
  begin
    serve(p, first_fill(p));
  end;
end;

rule "restart after the last quad"
  all_done()
==>
begin
  reset();
end;

-- ============================================================================
-- Properties
-- ============================================================================

function count_matches(p : pipe_t; s : slot_t) : boolean;
var pending : quad_count_t; busy : quad_count_t; waiting : quad_count_t;
begin
  pending := 0;
  busy := 0;
  waiting := 0;
  for q : quad_t do
    if !retired(q) then
      if !isundefined(quad[q].route) then
        if pipe_of(quad[q].tile) = p & quad[q].slot = s then
          if quad[q].route != REJECT & !quad[q].done then
            busy := busy + 1;
          end;
          if quad[q].route = REORDER & !quad[q].granted then
            pending := pending + 1;
          end;
          if quad[q].route = DIRECT & !quad[q].granted then
            waiting := waiting + 1;
          end;
        end;
      end;
    end;
  end;
  alias slot : pipe[p].slot[s] do
    return slot.pending = pending & slot.busy = busy & slot.waiting = waiting;
  end;
end;

invariant "counts match the quads in flight"
  forall p : pipe_t do forall s : slot_t do count_matches(p, s) end end;

invariant "every pixel ends with the last writer in acceptance order"
  all_done() -> forall t : tile_t do stored_value(t) = golden[t] end;

liveness "every accepted quad gets its pass mask"
  all_done();
