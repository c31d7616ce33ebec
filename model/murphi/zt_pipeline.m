-- ============================================================================
-- zt_pipeline.m  Cycle model of one pipe's tag stage and final test
-- ============================================================================
-- Left out: the hub (reorder quads come back as commits in pipe order after
-- any delay, and decisions drain at any rate), pass-mask credits (always
-- there), bound values (a quad either writes or is known to fail), lanes (at
-- most one quad a cycle into the input FIFO), the FIFO bypass, flush and
-- resets. A tile has WORDS quad words, word w in bank w, and the fill buffer
-- holds one tile. Rumur's stuttering check stands for liveness: no state
-- change undoes progress, so every state that is not stuck reaches the end.

const
  SLOTS          : 2;
  TILES          : 3;
  QUADS          : 4;
  WORDS          : 1;
  INPUT_DEPTH    : 2;
  DIRECT_DEPTH   : 2;
  REORDER_DEPTH  : 2;
  COMMIT_DEPTH   : 2;
  DECISION_DEPTH : 2;
  REQUESTS       : 4;
  CLAIM_CYCLES   : 4;
  ARRIVALS       : TILES * WORDS * 4;

  -- Planted fault, 0 for none: 1 no forwarding, 2 commit ignores
  -- waiting-direct, 3 busy falls at the grant, 4 fill merge does not hold
  -- the early stage and the quad's widening is lost, 5 beat ignores the
  -- final test's banks, 6 commit held by pending, 7 one decrement a cycle
  -- per count, 8 write-back queued when its beats are read, 9 victim
  -- ignores busy, 10 grant ignores the bank being written, 11 victim
  -- candidates read the counts without the registered increments, 12 a
  -- candidate hit in the cycle before still counts as free
  FAULT          : 0;

type
  slot_t          : 0..SLOTS-1;
  slot_find_t     : 0..SLOTS;
  tile_t          : 0..TILES-1;
  word_t          : 0..WORDS-1;
  word_count_t    : 0..WORDS;
  quad_t          : 0..QUADS-1;
  quad_count_t    : 0..QUADS;
  value_t         : 0..QUADS;
  request_t       : 0..REQUESTS-1;
  request_count_t : 0..REQUESTS;
  late_t          : 0..2;
  claim_t         : 0..CLAIM_CYCLES;
  route_t         : enum { DIRECT, REORDER, REJECT };
  slot_state_t    : enum { EMPTY, READY, MERGING, WRITEBACK, FILLING };

  queue_t : record
    item  : array [quad_t] of quad_t;
    count : quad_count_t;
  end;

  quad_info_t : record
    tile    : tile_t;
    word    : word_t;
    export  : boolean;
    fails   : boolean;
    slot    : slot_t;
    route   : route_t;
    granted : boolean;
  end;

  count_t : record
    value : quad_count_t;
    raise : boolean;
    late  : late_t;
  end;

  slot_info_t : record
    state    : slot_state_t;
    tile     : tile_t;
    old_tile : tile_t;
    dirty    : boolean;
    early    : boolean;
    pending  : count_t;
    busy     : count_t;
    waiting  : count_t;
    data     : array [word_t] of value_t;
    needs    : array [quad_t] of boolean;
    widened  : array [quad_t] of boolean;
  end;

  stage_t : record
    quad  : quad_t;
    slot  : slot_t;
    word  : word_t;
    value : value_t;
  end;

  l2_request_t : record
    write : boolean;
    tile  : tile_t;
    data  : array [word_t] of value_t;
  end;

  updates_t : record
    pending_up   : boolean;
    waiting_up   : boolean;
    busy_up      : boolean;
    pending_late : late_t;
    waiting_late : late_t;
    busy_late    : late_t;
    busy_now     : late_t;
  end;

var
  -- Quads and their results
  quad        : array [quad_t] of quad_info_t;
  accepted    : quad_count_t;
  last_writer : array [tile_t] of array [word_t] of value_t;

  -- Tag stage and early stage
  input       : queue_t;
  early_stage : quad_t;
  decisions   : 0..DECISION_DEPTH;
  slot        : array [slot_t] of slot_info_t;
  last_victim : slot_t;
  first_pick  : slot_find_t;
  second_pick : slot_find_t;
  used_slot   : slot_find_t;

  -- Final test
  direct       : queue_t;
  reorder      : queue_t;
  commits      : queue_t;
  direct_first : boolean;
  test_stage   : stage_t;
  write_stage  : stage_t;

  -- Fills, write-backs and L2
  requests      : array [request_t] of l2_request_t;
  request_count : request_count_t;
  fill          : l2_request_t;
  fill_valid    : boolean;
  fill_word     : word_t;
  waited        : claim_t;
  memory        : array [tile_t] of array [word_t] of value_t;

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

procedure push_request(write : boolean; tile : tile_t);
begin
  requests[request_count].write := write;
  requests[request_count].tile := tile;
  undefine requests[request_count].data;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for r : request_t do
    if r + 1 < request_count then
      requests[r] := requests[r + 1];
    end;
  end;
  undefine requests[request_count - 1];
  request_count := request_count - 1;
end;

-- ============================================================================
-- Counts
-- ============================================================================

function nonzero(count : count_t) : boolean;
begin
  return count.value != 0 | count.raise;
end;

function total(count : count_t) : quad_count_t;
begin
  return count.value + (count.raise ? 1 : 0) - count.late;
end;

procedure advance(var count : count_t; up : boolean; late : late_t;
                  now : late_t);
var down : 0..4;
begin
  down := count.late + now;
  if FAULT = 7 & down = 2 then
    down := 1;
  end;
  count.value := count.value + (count.raise ? 1 : 0) - down;
  count.raise := up;
  count.late := late;
end;

procedure clear_count(var count : count_t);
begin
  count.value := 0;
  count.raise := false;
  count.late := 0;
end;

-- ============================================================================
-- Lookups
-- ============================================================================

function live(q : quad_t) : boolean;
begin
  return !isundefined(quad[q].tile);
end;

function filled(s : slot_t) : boolean;
begin
  return slot[s].state = READY | slot[s].state = MERGING;
end;

function hit_slot(tile : tile_t) : slot_find_t;
begin
  for s : slot_t do
    if slot[s].state != EMPTY then
      if slot[s].tile = tile then
        return s;
      end;
    end;
  end;
  return SLOTS;
end;

function eligible(s : slot_t) : boolean;
begin
  alias candidate : slot[s] do
    if candidate.state = EMPTY then
      return true;
    end;
    if candidate.state != READY then
      return false;
    end;
    if FAULT = 11 then
      return candidate.pending.value = 0 & candidate.busy.value = 0;
    end;
    if FAULT = 9 then
      return !nonzero(candidate.pending);
    end;
    return !nonzero(candidate.pending) & !nonzero(candidate.busy);
  end;
end;

function pick(excluded : slot_find_t) : slot_find_t;
var candidate : slot_t;
begin
  for s : slot_t do
    if slot[s].state = EMPTY & s != excluded then
      return s;
    end;
  end;
  for step : 1..SLOTS do
    candidate := (last_victim + step) % SLOTS;
    if eligible(candidate) & candidate != excluded then
      return candidate;
    end;
  end;
  return SLOTS;
end;

function victim() : slot_find_t;
begin
  if first_pick != SLOTS & first_pick = used_slot & FAULT != 12 then
    return second_pick;
  end;
  return first_pick;
end;

function claimed_bank(bank : word_t) : boolean;
begin
  if waited < CLAIM_CYCLES then
    return false;
  end;
  for s : slot_t do
    if slot[s].state = WRITEBACK then
      return true;
    end;
  end;
  return fill_valid & fill_word = bank;
end;

function head_ready(q : quad_t; written : word_count_t) : boolean;
begin
  if !filled(quad[q].slot) | claimed_bank(quad[q].word) then
    return false;
  end;
  return quad[q].word != written | FAULT = 10;
end;

function direct_ready(written : word_count_t) : boolean;
begin
  if direct.count = 0 then
    return false;
  end;
  return head_ready(direct.item[0], written);
end;

function commit_ready(written : word_count_t) : boolean;
var q : quad_t;
begin
  if commits.count = 0 then
    return false;
  end;
  q := commits.item[0];
  if !head_ready(q, written) then
    return false;
  end;
  if FAULT = 2 then
    return true;
  end;
  if FAULT = 6 then
    return !nonzero(slot[quad[q].slot].pending);
  end;
  return !nonzero(slot[quad[q].slot].waiting);
end;

function can_arrive() : boolean;
begin
  return accepted < QUADS & input.count < INPUT_DEPTH;
end;

function hub_has_work() : boolean;
begin
  return reorder.count > 0 & commits.count < COMMIT_DEPTH | decisions > 0;
end;

function l2_has_work() : boolean;
begin
  if request_count = 0 then
    return false;
  end;
  if requests[0].write then
    return !isundefined(requests[0].data[0]);
  end;
  return !fill_valid;
end;

function all_done() : boolean;
begin
  if accepted < QUADS | request_count > 0 | fill_valid then
    return false;
  end;
  for q : quad_t do
    if live(q) then
      return false;
    end;
  end;
  for s : slot_t do
    if slot[s].state != EMPTY & slot[s].state != READY then
      return false;
    end;
  end;
  return true;
end;

-- ============================================================================
-- Slot changes
-- ============================================================================

procedure evict(s : slot_t; tile : tile_t);
begin
  for q : quad_t do
    if live(q) then
      if !isundefined(quad[q].slot) then
        if quad[q].slot = s then
          error "slot evicted with a quad in flight";
        end;
      end;
    end;
  end;
  alias victim : slot[s] do
    if victim.state != EMPTY & victim.state != READY then
      error "slot evicted while it is filled or written back";
    end;
    if victim.state != EMPTY & victim.dirty then
      victim.state := WRITEBACK;
      victim.old_tile := victim.tile;
      if FAULT != 8 then
        push_request(true, victim.tile);
        push_request(false, tile);
      end;
    else
      victim.state := FILLING;
      undefine victim.data;
      push_request(false, tile);
    end;
    last_victim := s;
    victim.tile := tile;
    victim.dirty := false;
    victim.early := false;
    for q : quad_t do
      victim.needs[q] := false;
      victim.widened[q] := false;
    end;
  end;
end;

procedure reset();
begin
  undefine quad;
  accepted := 0;
  for t : tile_t do
    for w : word_t do
      last_writer[t][w] := QUADS;
      memory[t][w] := QUADS;
    end;
  end;
  clear_queue(input);
  undefine early_stage;
  decisions := 0;
  for s : slot_t do
    slot[s].state := EMPTY;
    undefine slot[s].tile;
    undefine slot[s].old_tile;
    slot[s].dirty := false;
    slot[s].early := false;
    clear_count(slot[s].pending);
    clear_count(slot[s].busy);
    clear_count(slot[s].waiting);
    undefine slot[s].data;
    for q : quad_t do
      slot[s].needs[q] := false;
      slot[s].widened[q] := false;
    end;
  end;
  last_victim := SLOTS - 1;
  first_pick := 0;
  second_pick := SLOTS - 1;
  used_slot := SLOTS;
  clear_queue(direct);
  clear_queue(reorder);
  clear_queue(commits);
  direct_first := true;
  undefine test_stage;
  undefine write_stage;
  undefine requests;
  request_count := 0;
  undefine fill;
  fill_valid := false;
  fill_word := 0;
  waited := 0;
end;

startstate "empty pipe"
begin
  reset();
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Every register takes its next value from the values at the start of the
-- cycle, so each stage below reads them before any stage writes them. The
-- hub, the L2 and the raster engine act on what they saw at the start of the
-- cycle, and the guard leaves out their choices that would change nothing.
ruleset arrival : 0..ARRIVALS; hub_step : boolean; l2_step : boolean do
  rule "clock"
    !all_done()
    & (arrival = 0 | can_arrive())
    & (!hub_step | hub_has_work())
    & (!l2_step | l2_has_work())
  ==>
  var
    q             : quad_t;
    s             : slot_find_t;
    index         : 0..ARRIVALS;
    stored        : value_t;
    written_bank  : word_count_t;
    read_bank     : word_count_t;
    grant_direct  : boolean;
    grant_commit  : boolean;
    merging       : slot_find_t;
    early_moves   : boolean;
    widened_slot  : slot_find_t;
    widened_quad  : quad_t;
    tag_moves     : boolean;
    route         : route_t;
    writeback     : slot_find_t;
    next_first    : slot_find_t;
    next_second   : slot_find_t;
    next_used     : slot_find_t;
    beat_moved    : boolean;
    beat_waiting  : boolean;
    hub_moves     : boolean;
    hub_drains    : boolean;
    l2_serves     : boolean;
    arrives       : boolean;
    next_test     : stage_t;
    next_write    : stage_t;
    updates       : array [slot_t] of updates_t;
  begin
    for u : slot_t do
      updates[u].pending_up := false;
      updates[u].waiting_up := false;
      updates[u].busy_up := false;
      updates[u].pending_late := 0;
      updates[u].waiting_late := 0;
      updates[u].busy_late := 0;
      updates[u].busy_now := 0;
    end;
    undefine next_test;
    undefine next_write;
    hub_moves := hub_step & reorder.count > 0 & commits.count < COMMIT_DEPTH;
    hub_drains := hub_step & decisions > 0;
    l2_serves := l2_step & l2_has_work();
    arrives := arrival > 0 & can_arrive();
    merging := SLOTS;
    for u : slot_t do
      if slot[u].state = MERGING then
        merging := u;
      end;
    end;
    writeback := SLOTS;
    for u : slot_t do
      if slot[u].state = WRITEBACK then
        writeback := u;
      end;
    end;

    -- Victim candidates for the next cycle
    next_first := pick(SLOTS);
    next_second := SLOTS;
    if next_first != SLOTS then
      next_second := pick(next_first);
    end;

    -- Grant and read
    written_bank := WORDS;
    if !isundefined(write_stage.quad) then
      written_bank := write_stage.word;
    end;
    grant_direct := direct_ready(written_bank);
    grant_commit := commit_ready(written_bank);
    if grant_direct & grant_commit then
      grant_direct := direct_first;
      grant_commit := !direct_first;
      direct_first := !direct_first;
    end;
    read_bank := WORDS;
    if grant_direct | grant_commit then
      if grant_direct then
        q := direct.item[0];
        pop(direct);
        updates[quad[q].slot].waiting_late := 1;
      else
        q := commits.item[0];
        pop(commits);
        updates[quad[q].slot].pending_late := 1;
      end;
      quad[q].granted := true;
      if FAULT = 3 then
        updates[quad[q].slot].busy_late := 1;
      end;
      next_test.quad := q;
      next_test.slot := quad[q].slot;
      next_test.word := quad[q].word;
      next_test.value := slot[quad[q].slot].data[quad[q].word];
      read_bank := quad[q].word;
    end;

    -- Test, with forwarding from the word being written
    if !isundefined(test_stage.quad) then
      q := test_stage.quad;
      stored := test_stage.value;
      if !isundefined(write_stage.quad) & FAULT != 1 then
        if write_stage.slot = test_stage.slot
           & write_stage.word = test_stage.word then
          stored := write_stage.value;
        end;
      end;
      alias writer : last_writer[quad[q].tile][quad[q].word] do
        if stored != writer then
          error "final test reads a depth older than the last write";
        end;
        next_write := test_stage;
        next_write.value := stored;
        if !quad[q].fails then
          if writer != QUADS & writer > q then
            error "pixel written out of acceptance order";
          end;
          writer := q;
          next_write.value := q;
        end;
      end;
    end;

    -- Write
    if !isundefined(write_stage.quad) then
      q := write_stage.quad;
      alias target : slot[write_stage.slot] do
        if !filled(write_stage.slot) | target.tile != quad[q].tile then
          error "final write into a slot that holds another tile";
        end;
        target.data[write_stage.word] := write_stage.value;
        if !quad[q].fails then
          target.dirty := true;
        end;
      end;
      if FAULT != 3 then
        updates[write_stage.slot].busy_now := 1;
      end;
      undefine quad[q];
    end;

    -- Early test, widening and route decision. The stage holds while a
    -- completed fill merges its bound.
    early_moves := !isundefined(early_stage) & decisions < DECISION_DEPTH
                   & (merging = SLOTS | FAULT = 4);
    widened_slot := SLOTS;
    if early_moves then
      q := early_stage;
      s := quad[q].slot;
      decisions := decisions + 1;
      if quad[q].fails & slot[s].early then
        for older : quad_t do
          if slot[s].needs[older] & !slot[s].widened[older] & older != q then
            error "early reject against a bound that misses a write";
          end;
        end;
        updates[s].busy_late := updates[s].busy_late + 1;
        if quad[q].route = DIRECT then
          updates[s].waiting_late := updates[s].waiting_late + 1;
        else
          updates[s].pending_late := updates[s].pending_late + 1;
        end;
        undefine quad[q];
      else
        slot[s].widened[q] := true;
        widened_slot := s;
        widened_quad := q;
        if quad[q].route = DIRECT then
          push(direct, q);
        else
          push(reorder, q);
        end;
      end;
      undefine early_stage;
    end;

    -- Bound merge of the fill that completed in the cycle before
    if merging != SLOTS then
      slot[merging].state := READY;
      slot[merging].early := true;
      if widened_slot = merging then
        slot[merging].widened[widened_quad] := false;
      end;
    end;

    -- Tag stage
    next_used := SLOTS;
    tag_moves := input.count > 0 & isundefined(early_stage);
    if tag_moves then
      q := input.item[0];
      s := hit_slot(quad[q].tile);
      route := DIRECT;
      if s = SLOTS then
        s := victim();
        tag_moves := s != SLOTS;
      elsif nonzero(slot[s].pending) then
        route := REORDER;
      end;
      if quad[q].export then
        route := REORDER;
      end;
      if route = DIRECT & direct.count >= DIRECT_DEPTH then
        tag_moves := false;
      end;
      if route = REORDER & reorder.count >= REORDER_DEPTH then
        tag_moves := false;
      end;
    end;
    if tag_moves then
      pop(input);
      if hit_slot(quad[q].tile) = SLOTS then
        evict(s, quad[q].tile);
      end;
      quad[q].slot := s;
      quad[q].route := route;
      quad[q].granted := false;
      slot[s].needs[q] := !quad[q].fails;
      updates[s].busy_up := true;
      if route = DIRECT then
        updates[s].waiting_up := true;
      else
        updates[s].pending_up := true;
      end;
      early_stage := q;
      next_used := s;
    end;

    -- Write-back words (all banks in one cycle) and fill words (one a
    -- cycle) in banks that the final test leaves idle
    beat_moved := false;
    beat_waiting := writeback != SLOTS | fill_valid;
    if writeback != SLOTS then
      if read_bank = WORDS & written_bank = WORDS | FAULT = 5 then
        if read_bank != WORDS | written_bank != WORDS then
          error "write-back beat in a bank that the final test uses";
        end;
        beat_moved := true;
        alias victim : slot[writeback] do
          if FAULT = 8 then
            push_request(true, victim.old_tile);
            push_request(false, victim.tile);
          end;
          for r : request_t do
            if r < request_count then
              if requests[r].write & requests[r].tile = victim.old_tile then
                if isundefined(requests[r].data[0]) then
                  requests[r].data := victim.data;
                end;
              end;
            end;
          end;
          victim.state := FILLING;
          undefine victim.old_tile;
          undefine victim.data;
        end;
      end;
    elsif fill_valid then
      if read_bank != fill_word & written_bank != fill_word | FAULT = 5 then
        if read_bank = fill_word | written_bank = fill_word then
          error "fill beat in a bank that the final test uses";
        end;
        beat_moved := true;
        s := hit_slot(fill.tile);
        if s = SLOTS then
          error "fill for a tile that no slot holds";
        end;
        if slot[s].state != FILLING then
          error "fill for a slot that is not filling";
        end;
        if fill.data[fill_word] != last_writer[fill.tile][fill_word] then
          error "fill returns data older than the last write-back";
        end;
        slot[s].data[fill_word] := fill.data[fill_word];
        if fill_word = WORDS - 1 then
          slot[s].state := MERGING;
          undefine fill;
          fill_valid := false;
          fill_word := 0;
        else
          fill_word := fill_word + 1;
        end;
      end;
    end;
    if read_bank != WORDS & read_bank = written_bank then
      error "bank read and written in one cycle";
    end;
    if beat_moved | !beat_waiting then
      waited := 0;
    elsif waited < CLAIM_CYCLES then
      waited := waited + 1;
    end;

    -- Hub
    if hub_moves then
      push(commits, reorder.item[0]);
      pop(reorder);
    end;
    if hub_drains then
      decisions := decisions - 1;
    end;

    -- L2, which keeps request order. A write-back holds the stream until
    -- its beats have been read, because later fills may be of its tile.
    if l2_serves then
      if requests[0].write then
        memory[requests[0].tile] := requests[0].data;
      else
        fill.write := false;
        fill.tile := requests[0].tile;
        fill.data := memory[requests[0].tile];
        fill_valid := true;
      end;
      pop_request();
    end;

    -- Arrival
    if arrives then
      q := accepted;
      index := arrival - 1;
      quad[q].tile := index % TILES;
      index := index / TILES;
      quad[q].word := index % WORDS;
      index := index / WORDS;
      quad[q].export := index % 2 = 1;
      quad[q].fails := index / 2 = 1;
      push(input, q);
      accepted := accepted + 1;
    end;

    -- Counts, candidates and pipeline registers
    for u : slot_t do
      alias update : updates[u] do
        advance(slot[u].pending, update.pending_up, update.pending_late, 0);
        advance(slot[u].waiting, update.waiting_up, update.waiting_late, 0);
        advance(slot[u].busy, update.busy_up, update.busy_late,
                update.busy_now);
      end;
    end;
    first_pick := next_first;
    second_pick := next_second;
    used_slot := next_used;
    test_stage := next_test;
    write_stage := next_write;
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

function count_matches(s : slot_t) : boolean;
var pending : quad_count_t; busy : quad_count_t; waiting : quad_count_t;
begin
  pending := 0;
  busy := 0;
  waiting := 0;
  for q : quad_t do
    if live(q) then
      if !isundefined(quad[q].slot) then
        if quad[q].slot = s then
          busy := busy + 1;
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
  return total(slot[s].pending) = pending & total(slot[s].busy) = busy
         & total(slot[s].waiting) = waiting;
end;

function stored_value(tile : tile_t; word : word_t) : value_t;
var s : slot_find_t;
begin
  s := hit_slot(tile);
  if s != SLOTS then
    if filled(s) then
      return slot[s].data[word];
    end;
  end;
  return memory[tile][word];
end;

invariant "counts match the quads in flight"
  forall s : slot_t do count_matches(s) end;

invariant "every word ends with the last writer in acceptance order"
  all_done() ->
    forall t : tile_t do forall w : word_t do
      stored_value(t, w) = last_writer[t][w]
    end end;
