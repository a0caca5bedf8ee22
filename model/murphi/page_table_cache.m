-- page-table cache lookup, walk, fill and invalidate sweep, one rule per clock cycle.
-- two contexts, one set of two ways, three keys of that set, one walker.
-- the sweep is two cycles long and clears the set in its first or its last cycle.
-- the host moves only the first key's entry on; an invalidate may also come with no change.

const
  CONTEXTS: 2;
  KEYS: 3;
  WAYS: 2;
  SWEEP_STEPS: 2;

type
  context_t: 0..CONTEXTS-1;
  key_t: 0..KEYS-1;
  way_t: 0..WAYS-1;
  step_t: 0..SWEEP_STEPS-1;

  -- a host entry: absent, or present with frame 0 or frame 1
  entry_t: 0..2;
  frame_t: 1..2;

  context_state_t: enum { LOOKUP, WAIT, READY };
  operation_t: enum { OP_NONE, OP_READ, OP_WRITE, OP_CLEAR };
  walker_state_t: enum { IDLE, REPLAY, REPLAY_WAIT, READ, READ_WAIT, ENTRY, FILL };

  context_r: record
    state: context_state_t;
    redo: boolean;
    key: key_t;
    entry: entry_t;
  end;

  way_r: record
    valid: boolean;
    key: key_t;
    frame: frame_t;
  end;

  -- address stage: what the macros do at the end of the next cycle
  address_r: record
    operation: operation_t;
    replay: boolean;
    context: context_t;
    key: key_t;
    way: way_t;
    frame: frame_t;
  end;

  -- read stage: the words read, compared in the next cycle
  read_r: record
    valid: boolean;
    replay: boolean;
    context: context_t;
    key: key_t;
    data: array [way_t] of way_r;
  end;

  result_r: record
    valid: boolean;
    replay: boolean;
    context: context_t;
    hit: boolean;
    frame: frame_t;
    ways_valid: array [way_t] of boolean;
  end;

  walker_r: record
    state: walker_state_t;
    stale: boolean;
    context: context_t;
    key: key_t;
    ways_valid: array [way_t] of boolean;
    entry: entry_t;
  end;

  deliver_r: record
    valid: boolean;
    context: context_t;
    entry: entry_t;
  end;

var
  host: array [key_t] of entry_t;
  contexts: array [context_t] of context_r;
  request_valid: boolean;
  request_context: context_t;
  request_key: key_t;
  ways: array [way_t] of way_r;
  victim: way_t;
  busy: boolean;
  sweep_step: step_t;
  sweep_clears_at: step_t;
  address: address_r;
  read_stage: read_r;
  result: result_r;
  walker: walker_r;
  pending: array [context_t] of boolean;
  pointer: context_t;
  deliver: deliver_r;
  walk_outstanding: boolean;
  walk_data: entry_t;

procedure clear_address();
begin
  undefine address;
  address.operation := OP_NONE;
end;

procedure clear_read();
begin
  undefine read_stage;
  read_stage.valid := false;
end;

procedure clear_result();
begin
  undefine result;
  result.valid := false;
end;

procedure clear_deliver();
begin
  undefine deliver;
  deliver.valid := false;
end;

procedure walker_idle();
begin
  undefine walker;
  walker.state := IDLE;
  walker.stale := false;
end;

function way_hit(w: way_r; k: key_t): boolean;
begin
  return w.valid & w.key = k;
end;

-- reset: every context wants a translation, the sweep runs
startstate "reset"
begin
  for k: key_t do
    host[k] := 1;
  end;
  for c: context_t do
    contexts[c].state := LOOKUP;
    contexts[c].redo := false;
    contexts[c].key := c;
    undefine contexts[c].entry;
    pending[c] := false;
  end;
  request_valid := false;
  undefine request_context;
  undefine request_key;
  for w: way_t do
    ways[w].valid := false;
    undefine ways[w].key;
    undefine ways[w].frame;
  end;
  victim := 0;
  busy := true;
  sweep_step := 0;
  sweep_clears_at := SWEEP_STEPS - 1;
  clear_address();
  clear_read();
  clear_result();
  clear_deliver();
  walker_idle();
  pointer := CONTEXTS - 1;
  walk_outstanding := false;
  undefine walk_data;
end;

-- one clock cycle. inputs: an invalidate, with or without a change of the first key's entry, the walk request's grant
-- or its beat, whether the sweep clears the set last, and one context taking its tile with the key of its next one
ruleset invalidate: 0..2; clears_last: boolean; walk_event: boolean; take: 0..CONTEXTS*KEYS do
rule "cycle"
  (clears_last -> (invalidate != 0 & !busy)) &
  (walk_event -> ((walker.state = READ & !walker.stale) | walk_outstanding)) &
  (take != CONTEXTS*KEYS -> (contexts[take / KEYS].state = READY & !(invalidate != 0 & !busy)))
==>
var
  sweep_start: boolean;
  fill_valid: boolean;
  replay_valid: boolean;
  fill_ready: boolean;
  replay_ready: boolean;
  lookup_ready: boolean;
  fill_way: way_t;
  hit_way: way_t;
  grant: boolean;
  beat: boolean;
  send_valid: boolean;
  send_context: context_t;
  pick_valid: boolean;
  pick: context_t;
  next_address: address_r;
  next_read: read_r;
  next_result: result_r;
  next_deliver: deliver_r;
  next_walker: walker_r;
  next_contexts: array [context_t] of context_r;
  next_pending: array [context_t] of boolean;
begin
  sweep_start := invalidate != 0 & !busy;
  grant := walk_event & walker.state = READ;
  beat := walk_event & walk_outstanding;
  -- requests to the macros in fixed priority: sweep, fill, replay, lookup
  fill_valid := walker.state = FILL & !walker.stale;
  replay_valid := walker.state = REPLAY;
  fill_ready := !busy;
  replay_ready := !busy & !fill_valid;
  lookup_ready := !busy & !fill_valid & !replay_valid;
  if walker.state = FILL then
    if !walker.ways_valid[0] then
      fill_way := 0;
    elsif !walker.ways_valid[1] then
      fill_way := 1;
    else
      fill_way := victim;
    end;
  else
    fill_way := 0;
  end;

  undefine next_address;
  next_address.operation := OP_NONE;
  if busy then
    if sweep_step = sweep_clears_at then
      next_address.operation := OP_CLEAR;
    end;
  elsif fill_valid then
    next_address.operation := OP_WRITE;
    next_address.key := walker.key;
    next_address.way := fill_way;
    next_address.frame := walker.entry;
  elsif replay_valid then
    next_address.operation := OP_READ;
    next_address.replay := true;
    next_address.key := walker.key;
  elsif request_valid then
    next_address.operation := OP_READ;
    next_address.replay := false;
    next_address.context := request_context;
    next_address.key := request_key;
  end;

  -- the macros act on the address stage
  undefine next_read;
  next_read.valid := false;
  switch address.operation
  case OP_WRITE:
    if ways[1 - address.way].valid & ways[1 - address.way].key = address.key then
      error "fill puts a key in both ways";
    end;
    ways[address.way].valid := true;
    ways[address.way].key := address.key;
    ways[address.way].frame := address.frame;
  case OP_CLEAR:
    for w: way_t do
      ways[w].valid := false;
      undefine ways[w].key;
      undefine ways[w].frame;
    end;
  case OP_READ:
    next_read.valid := true;
    next_read.replay := address.replay;
    if !address.replay then
      next_read.context := address.context;
    end;
    next_read.key := address.key;
    for w: way_t do
      next_read.data[w] := ways[w];
    end;
  end;

  -- compare and way select into the result register
  undefine next_result;
  next_result.valid := false;
  if read_stage.valid then
    next_result.valid := true;
    next_result.replay := read_stage.replay;
    if !read_stage.replay then
      next_result.context := read_stage.context;
    end;
    next_result.hit := false;
    for w: way_t do
      next_result.ways_valid[w] := read_stage.data[w].valid;
      if way_hit(read_stage.data[w], read_stage.key) then
        if next_result.hit then
          error "key found in both ways";
        end;
        next_result.hit := true;
        hit_way := w;
      end;
    end;
    if next_result.hit then
      next_result.frame := read_stage.data[hit_way].frame;
    end;
  end;

  -- contexts take their tiles; the frame must be the host's entry
  next_contexts := contexts;
  next_pending := pending;
  if take != CONTEXTS*KEYS then
    if contexts[take / KEYS].entry != host[contexts[take / KEYS].key] then
      error "tile issued with a translation that is not the host's entry";
    end;
    next_contexts[take / KEYS].state := LOOKUP;
    next_contexts[take / KEYS].key := take % KEYS;
    undefine next_contexts[take / KEYS].entry;
  end;

  -- lookup hits and misses. a translation owed from before a sweep start is dropped on arrival
  if result.valid & !result.replay then
    if contexts[result.context].state != WAIT then
      error "lookup result for a context that is not waiting";
    end;
    if result.hit then
      if contexts[result.context].redo | sweep_start then
        next_contexts[result.context].state := LOOKUP;
      else
        next_contexts[result.context].state := READY;
        next_contexts[result.context].entry := result.frame;
      end;
      next_contexts[result.context].redo := false;
    else
      next_pending[result.context] := true;
    end;
  end;

  -- walker deliveries
  if deliver.valid then
    if contexts[deliver.context].state != WAIT then
      error "walker delivers to a context that is not waiting";
    end;
    if contexts[deliver.context].redo | sweep_start then
      next_contexts[deliver.context].state := LOOKUP;
    else
      next_contexts[deliver.context].state := READY;
      next_contexts[deliver.context].entry := deliver.entry;
    end;
    next_contexts[deliver.context].redo := false;
  end;

  -- the lookup request register, lowest waiting context first
  send_valid := false;
  for c: context_t do
    if !send_valid & contexts[c].state = LOOKUP & next_contexts[c].state = LOOKUP then
      send_valid := true;
      send_context := c;
    end;
  end;
  if !request_valid | lookup_ready then
    if send_valid then
      request_valid := true;
      request_context := send_context;
      request_key := contexts[send_context].key;
      next_contexts[send_context].state := WAIT;
    else
      request_valid := false;
      undefine request_context;
      undefine request_key;
    end;
  end;

  -- walker
  next_walker := walker;
  undefine next_deliver;
  next_deliver.valid := false;
  pick_valid := false;
  for step: 1..CONTEXTS do
    if !pick_valid & pending[(pointer + step) % CONTEXTS] then
      pick_valid := true;
      pick := (pointer + step) % CONTEXTS;
    end;
  end;
  if walk_outstanding & walker.state != READ_WAIT then
    error "walk beat with no walk waiting for it";
  end;
  switch walker.state
  case IDLE:
    if pick_valid then
      next_walker.state := REPLAY;
      next_walker.stale := false;
      next_walker.context := pick;
      next_walker.key := contexts[pick].key;
      next_pending[pick] := false;
      pointer := pick;
    end;
  case REPLAY:
    if replay_ready then
      next_walker.state := REPLAY_WAIT;
      next_walker.stale := false;
    end;
  case REPLAY_WAIT:
    if result.valid & result.replay then
      if walker.stale then
        next_walker.state := REPLAY;
      elsif result.hit then
        next_deliver.valid := true;
        next_deliver.context := walker.context;
        next_deliver.entry := result.frame;
        undefine next_walker;
        next_walker.state := IDLE;
        next_walker.stale := false;
      else
        next_walker.ways_valid := result.ways_valid;
        next_walker.state := READ;
      end;
    end;
  case READ:
    if grant then
      next_walker.state := READ_WAIT;
      walk_outstanding := true;
      walk_data := host[walker.key];
    elsif walker.stale then
      next_walker.state := REPLAY;
    end;
  case READ_WAIT:
    if beat then
      if walker.stale then
        next_walker.state := REPLAY;
      else
        next_walker.entry := walk_data;
        next_walker.state := ENTRY;
      end;
      walk_outstanding := false;
      undefine walk_data;
    end;
  case ENTRY:
    if walker.entry = 0 then
      next_deliver.valid := true;
      next_deliver.context := walker.context;
      next_deliver.entry := 0;
      undefine next_walker;
      next_walker.state := IDLE;
      next_walker.stale := false;
    else
      next_walker.state := FILL;
    end;
  case FILL:
    if fill_ready & !walker.stale then
      if walker.ways_valid[0] & walker.ways_valid[1] then
        victim := 1 - victim;
      end;
      next_deliver.valid := true;
      next_deliver.context := walker.context;
      next_deliver.entry := walker.entry;
      undefine next_walker;
      next_walker.state := IDLE;
      next_walker.stale := false;
    elsif walker.stale then
      next_walker.state := REPLAY;
    end;
  end;
  if next_walker.state = REPLAY | next_walker.state = READ then
    undefine next_walker.entry;
  end;
  if next_walker.state = REPLAY then
    undefine next_walker.ways_valid;
  end;

  -- the sweep start drops every held translation, marks every owed one and makes a walk stale
  if sweep_start then
    for c: context_t do
      if contexts[c].state = READY & next_contexts[c].state = READY then
        next_contexts[c].state := LOOKUP;
        undefine next_contexts[c].entry;
      end;
      if contexts[c].state = WAIT & next_contexts[c].state = WAIT then
        next_contexts[c].redo := true;
      end;
    end;
    if walker.state != IDLE then
      next_walker.stale := true;
    end;
  end;

  -- sweep counter
  if busy then
    if sweep_step = SWEEP_STEPS - 1 then
      busy := false;
      undefine sweep_step;
      undefine sweep_clears_at;
    else
      sweep_step := sweep_step + 1;
    end;
  elsif sweep_start then
    busy := true;
    sweep_step := 0;
    if clears_last then
      sweep_clears_at := SWEEP_STEPS - 1;
    else
      sweep_clears_at := 0;
    end;
  end;

  -- the host changes its entry before the invalidate reaches the engine
  if invalidate = 2 then
    host[0] := (host[0] + 1) % 3;
  end;

  contexts := next_contexts;
  pending := next_pending;
  address := next_address;
  read_stage := next_read;
  result := next_result;
  walker := next_walker;
  deliver := next_deliver;
end;
end;

invariant "a held translation is the host's entry"
  forall c: context_t do
    contexts[c].state = READY -> contexts[c].entry = host[contexts[c].key]
  end;

invariant "the cache holds the host's entries outside the sweep"
  (!busy & address.operation != OP_CLEAR) ->
    forall w: way_t do
      ways[w].valid -> host[ways[w].key] = ways[w].frame
    end;

invariant "no key in both ways"
  !(ways[0].valid & ways[1].valid & ways[0].key = ways[1].key);

invariant "the walker owns a waiting context"
  walker.state != IDLE ->
    (contexts[walker.context].state = WAIT & contexts[walker.context].key = walker.key);

invariant "a queued miss belongs to a waiting context"
  forall c: context_t do
    pending[c] -> contexts[c].state = WAIT
  end;

invariant "the lookup request belongs to a waiting context"
  request_valid ->
    (contexts[request_context].state = WAIT & contexts[request_context].key = request_key);

liveness "every context gets its translation"
  forall c: context_t do
    contexts[c].state = READY
  end;
