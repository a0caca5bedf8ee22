-- two ids, four-beat bursts, three bursts of staging and a return fifo of two.
-- every unit moves on its own, so any timing of the fabric and the engine is covered.

const
  IDS: 2;
  BURST_BEATS: 4;
  STAGING_BURSTS: 3;
  DEPTH: 2;
  HOP_STAGES: 2;
  SEQUENCE_MOD: 4;

type
  id_t: 0..IDS-1;
  beat_t: 0..BURST_BEATS-1;
  burst_t: 0..STAGING_BURSTS-1;
  slot_t: 0..STAGING_BURSTS*BURST_BEATS-1;
  sequence_t: 0..SEQUENCE_MOD-1;
  credit_t: 0..DEPTH;
  fifo_count_t: 0..DEPTH;
  hop_count_t: 0..HOP_STAGES;

  slot_state_t: enum { SLOT_FREE, SLOT_WAITING, SLOT_WRITTEN };

  -- a beat as it travels: its id and a ghost copy of what it carries
  beat_r: record
    id: id_t;
    sequence: sequence_t;
    beat: beat_t;
  end;

  -- a decoded beat in the return fifo
  entry_r: record
    slot: slot_t;
    sequence: sequence_t;
    beat: beat_t;
  end;

  slot_r: record
    state: slot_state_t;
    sequence: sequence_t;
    beat: beat_t;
  end;

  -- the fabric's view of one id
  fabric_r: record
    busy: boolean;
    sequence: sequence_t;
    next_beat: beat_t;
  end;

  -- the tracker's table, written by the issue record
  table_r: record
    busy: boolean;
    base: burst_t;
    count: beat_t;
  end;

var
  id_busy: array [id_t] of boolean;
  issue_sequence: sequence_t;
  issue_burst: burst_t;
  bursts_allocated: 0..STAGING_BURSTS;
  fabric: array [id_t] of fabric_r;
  port_valid: boolean;
  port_beat: beat_r;
  router_credits: credit_t;
  hop: array [0..HOP_STAGES-1] of beat_r;
  hop_count: hop_count_t;
  table: array [id_t] of table_r;
  fifo: array [0..DEPTH-1] of entry_r;
  fifo_count: fifo_count_t;
  credits_returning: credit_t;
  id_free_pending: array [id_t] of boolean;
  staging: array [slot_t] of slot_r;
  drain_slot: slot_t;
  drain_sequence: sequence_t;
  drain_beat: beat_t;

startstate "reset"
begin
  for i: id_t do
    id_busy[i] := false;
    fabric[i].busy := false;
    undefine fabric[i].sequence;
    undefine fabric[i].next_beat;
    table[i].busy := false;
    undefine table[i].base;
    undefine table[i].count;
    id_free_pending[i] := false;
  end;
  issue_sequence := 0;
  issue_burst := 0;
  bursts_allocated := 0;
  port_valid := false;
  undefine port_beat;
  router_credits := DEPTH;
  for h: 0..HOP_STAGES-1 do
    undefine hop[h];
  end;
  hop_count := 0;
  for f: 0..DEPTH-1 do
    undefine fifo[f];
  end;
  fifo_count := 0;
  credits_returning := 0;
  for s: slot_t do
    staging[s].state := SLOT_FREE;
    undefine staging[s].sequence;
    undefine staging[s].beat;
  end;
  drain_slot := 0;
  drain_sequence := 0;
  drain_beat := 0;
end;

-- front: issue a burst on a free id into the next staging burst
ruleset i: id_t do
  rule "issue"
    !id_busy[i] & bursts_allocated < STAGING_BURSTS
  ==>
  begin
    if table[i].busy | fabric[i].busy then
      error "id reissued while its burst is still tracked";
    end;
    id_busy[i] := true;
    for b: beat_t do
      if staging[issue_burst * BURST_BEATS + b].state != SLOT_FREE then
        error "staging slot allocated twice";
      end;
      staging[issue_burst * BURST_BEATS + b].state := SLOT_WAITING;
      staging[issue_burst * BURST_BEATS + b].sequence := issue_sequence;
      staging[issue_burst * BURST_BEATS + b].beat := b;
    end;
    -- the issue record reaches the tracker a cycle after issue, long before any beat can return
    table[i].busy := true;
    table[i].base := issue_burst;
    table[i].count := 0;
    fabric[i].busy := true;
    fabric[i].sequence := issue_sequence;
    fabric[i].next_beat := 0;
    issue_sequence := (issue_sequence + 1) % SEQUENCE_MOD;
    issue_burst := (issue_burst + 1) % STAGING_BURSTS;
    bursts_allocated := bursts_allocated + 1;
  end;
end;

-- fabric: the next beat of any busy id, in order within the id
ruleset i: id_t do
  rule "fabric returns a beat"
    fabric[i].busy & !port_valid
  ==>
  begin
    port_valid := true;
    port_beat.id := i;
    port_beat.sequence := fabric[i].sequence;
    port_beat.beat := fabric[i].next_beat;
    if fabric[i].next_beat = BURST_BEATS - 1 then
      fabric[i].busy := false;
      undefine fabric[i].sequence;
      undefine fabric[i].next_beat;
    else
      fabric[i].next_beat := fabric[i].next_beat + 1;
    end;
  end;
end;

-- router: rready stays low until the engine has a credit
rule "router sends"
  port_valid & router_credits > 0 & hop_count < HOP_STAGES
==>
begin
  hop[hop_count] := port_beat;
  hop_count := hop_count + 1;
  router_credits := router_credits - 1;
  port_valid := false;
  undefine port_beat;
end;

-- tracker decode: slot from the id's base and beat count, then into the fifo
rule "tracker decodes"
  hop_count > 0
==>
var
  b: beat_r;
  i: id_t;
begin
  b := hop[0];
  for h: 0..HOP_STAGES-2 do
    hop[h] := hop[h + 1];
  end;
  undefine hop[HOP_STAGES-1];
  hop_count := hop_count - 1;
  i := b.id;
  if !table[i].busy then
    error "beat on an id with no burst";
  end;
  if table[i].count != b.beat then
    error "beat out of order within its id";
  end;
  if fifo_count = DEPTH then
    error "return fifo overflow";
  end;
  fifo[fifo_count].slot := table[i].base * BURST_BEATS + table[i].count;
  fifo[fifo_count].sequence := b.sequence;
  fifo[fifo_count].beat := b.beat;
  fifo_count := fifo_count + 1;
  if table[i].count = BURST_BEATS - 1 then
    table[i].busy := false;
    undefine table[i].base;
    undefine table[i].count;
    id_free_pending[i] := true;
  else
    table[i].count := table[i].count + 1;
  end;
end;

-- front: the id is free once its last beat is in the fifo
ruleset i: id_t do
  rule "id free reaches the front"
    id_free_pending[i]
  ==>
  begin
    id_free_pending[i] := false;
    id_busy[i] := false;
  end;
end;

-- staging write of the fifo head, then its credit goes back
rule "staging write"
  fifo_count > 0
==>
var
  e: entry_r;
begin
  e := fifo[0];
  if staging[e.slot].state != SLOT_WAITING then
    error "beat written to a slot that does not wait for it";
  end;
  if staging[e.slot].sequence != e.sequence | staging[e.slot].beat != e.beat then
    error "beat written to another burst's slot";
  end;
  staging[e.slot].state := SLOT_WRITTEN;
  for f: 0..DEPTH-2 do
    fifo[f] := fifo[f + 1];
  end;
  undefine fifo[DEPTH-1];
  fifo_count := fifo_count - 1;
  if credits_returning = DEPTH then
    error "more credits than fifo entries";
  end;
  credits_returning := credits_returning + 1;
end;

rule "credit reaches the router"
  credits_returning > 0
==>
begin
  if router_credits = DEPTH then
    error "router credit overflow";
  end;
  credits_returning := credits_returning - 1;
  router_credits := router_credits + 1;
end;

-- drain: strictly in issue order
rule "drain"
  staging[drain_slot].state = SLOT_WRITTEN
==>
begin
  if staging[drain_slot].sequence != drain_sequence | staging[drain_slot].beat != drain_beat then
    error "drain out of order";
  end;
  staging[drain_slot].state := SLOT_FREE;
  undefine staging[drain_slot].sequence;
  undefine staging[drain_slot].beat;
  drain_slot := (drain_slot + 1) % (STAGING_BURSTS * BURST_BEATS);
  if drain_beat = BURST_BEATS - 1 then
    drain_beat := 0;
    drain_sequence := (drain_sequence + 1) % SEQUENCE_MOD;
    bursts_allocated := bursts_allocated - 1;
  else
    drain_beat := drain_beat + 1;
  end;
end;

invariant "credits account for every beat past the router"
  router_credits + hop_count + fifo_count + credits_returning = DEPTH;

invariant "a busy id is tracked or returning"
  forall i: id_t do
    id_busy[i] -> (table[i].busy | id_free_pending[i])
  end;

liveness "every issued burst drains"
  bursts_allocated = 0;
