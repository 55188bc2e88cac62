-- SIZES
const
  LAP: 4;                          -- slots past the ejecting stop
  SOURCES: 2;                      -- stops upstream that send to it
  PAIR_DEPTH: 3;                   -- flits of one source in flight
  QUEUE_DEPTH: 2;
  DRAIN_LIMIT: 24;                 -- busy tracker while the agent takes every flit

  TOKEN_STOPS: 8;
  TOKEN_LAP: 2 * TOKEN_STOPS;      -- stage and link register per hop
  LOSS_LIMIT: TOKEN_LAP;           -- master count that declares the token lost
  LATE_LIMIT: 15;                  -- held_cycles of a token register that allow a late exit

-- PIPELINE
  HOLD_DELAY: 2;                   -- ev_bouncing flop in the tile, dst_hold flop in the top
  HELD_DELAY: 0;                   -- 0 when ev_token_held is the token register valid flop
  REGEN_DELAY: 1;                  -- token_regen flops between the master and the stops

-- PARTS
-- Both parts run by default. A run that clears a switch of both parts keeps
-- one of them, so that it fails for one reason.
  EJECTION_PATH: true;
  TOKEN_PATH: true;

-- CHECKS
  CLAIMANT_SPACING: false;         -- spacing check also counts a flit inserted in an odd
                                   -- cycle into a reserved slot after a late exit

-- RULE SWITCHES
-- Every switch is true in the design. The model target clears one at a time
-- and expects the checker to fail, except for the pop in the ejection test
-- and the master's move, which no check here depends on.
  POP_IN_EJECT_TEST: true;         -- ejection counts this cycle's pop
  LOOKAHEAD_UPDATE: true;          -- lookahead takes this cycle's rank updates
  DST_HOLD: true;
  FRESH_SOURCE_TEST: true;         -- fresh flit needs no entry from its source
  KEEP_LAST_ENTRY: true;           -- last free entry kept for the retried oldest flit
  PACING: true;                    -- paced flits inserted in even cycles only
  HELD_CANDIDATE: true;            -- flit for a held destination waits for its reserved slot
  ONE_FLIT_PER_HOLD: true;         -- no held candidate once the source sent into that hold
  REGISTER_RESERVED_SLOT: true;    -- own token leaving the token register reserves the slot
  EVEN_TOKEN: true;                -- token issued and released for even cycles only, and no
                                   -- odd slot for a paced candidate but a reserved one
  LATE_EXIT: true;                 -- token register lets its token go in an odd cycle too
                                   -- once held_cycles reaches LATE_LIMIT
  MASTER_MOVE: true;               -- master puts a token that passes in an even cycle on
                                   -- the slot behind
  MOVE_IS_PASS: true;              -- the move resets the loss count as a pass does

-- EARLIER RULES
-- False in the design. A run that sets one expects the checker to fail.
  CLAIM_STALE_TOKEN: false;        -- a stop claims its own stale token as it clears it

-- A claim of the ejection part may have its reserved slot in odd cycles, as
-- after a late exit. At three flits of a source that runs past five
-- minutes, so the runs at that depth clear it.
  LATE_CLAIM: LATE_EXIT;

-- TYPES
type
  part_t: enum { PART_EJECT, PART_TOKEN };

  index_t: 0..LAP-1;
  count_t: 0..LAP;
  source_t: 1..SOURCES;
  rank_t: 0..PAIR_DEPTH-1;
  depth_t: 0..PAIR_DEPTH;
  queue_t: 0..QUEUE_DEPTH;
  fill_t: 0..2;
  drain_t: 0..DRAIN_LIMIT;
  hold_stage_t: 1..HOLD_DELAY;
  claimant_t: 0..SOURCES;
  held_t: 0..LATE_LIMIT;

  flit_t: record
    valid: boolean;
    src: source_t;
    rank: rank_t;                  -- model only, place among its source's flits
    paced: boolean;                -- model only, inserted while paced
  end;

  entry_t: record
    valid: boolean;
    src: source_t;
    src_rank: index_t;
    age_rank: index_t;
    retried: boolean;              -- bounced again on its return
  end;

  source_state_t: record
    queued: queue_t;               -- flits for the ejecting stop in its queue
    chosen: boolean;               -- registered arbiter choice
    held: boolean;                 -- chosen while its destination was held
    sent: boolean;                 -- inserted during the current hold
  end;

  token_stop_t: 0..TOKEN_STOPS-1;
  position_t: 0..TOKEN_LAP-1;
  loss_t: 0..LOSS_LIMIT-1;
  claim_t: enum { CLAIM_NONE, CLAIM_HELD, CLAIM_CANCELLED };
  where_t: enum { TOKEN_NONE, TOKEN_RING, TOKEN_REGISTER, TOKEN_MASTER };

-- STATE
var
  part: part_t;

  -- EJECTING STOP AND ITS SOURCES
  ring: array [index_t] of flit_t;
  phase: index_t;                  -- slot counter, index of the slot on ring_in
  tracker: array [index_t] of entry_t;
  lookahead: entry_t;              -- registered tracker entry of the slot on ring_in
  eject: array [0..1] of flit_t;
  eject_count: fill_t;
  hold: array [hold_stage_t] of boolean;   -- ev_bouncing, then dst_hold
  pacing: boolean;                 -- pacing count of every source's arbiter not zero
  claimant: claimant_t;            -- source that holds a claim, 0 for none
  claim_late: boolean;             -- the claim's reserved slot passes in odd cycles
  last_paced: boolean;             -- model only, paced flit on ring_in last cycle
  source: array [source_t] of source_state_t;
  in_flight: array [source_t] of depth_t;  -- model only
  drain: drain_t;                  -- model only
  kept_for_oldest: boolean;        -- model only, an entry was free for the retried oldest flit

  -- TOKEN, RING MASTER AND CLAIMS
  where: where_t;                  -- TOKEN_MASTER in the cycle after the master takes it
  token_odd: boolean;              -- cycle parity, counted from the end of reset
  position: position_t;            -- ring register that holds the token
  holder: token_stop_t;            -- stop whose token register holds it
  held_cycles: held_t;             -- as in stop_resv, 0 outside the register
  late: boolean;                   -- model only, left a register in an odd cycle and has
                                   -- not waited in one since
  own: boolean;
  own_id: token_stop_t;
  slot_full: boolean;              -- the token's slot carries a flit
  claim: array [token_stop_t] of claim_t;
  held_flag: boolean;              -- registered copy of the token register valid
  loss_count: loss_t;
  regen_pipe: array [1..2] of boolean;     -- token_regen flops
  token_lost: boolean;             -- model only

-- EJECTION HELPERS
procedure clear_flit(var flit: flit_t);
begin
  undefine flit;
  flit.valid := false;
end;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

function tracker_busy(): boolean;
begin
  return exists i: index_t do tracker[i].valid end;
end;

function entry_count(): count_t;
var
  count: count_t;
begin
  count := 0;
  for i: index_t do
    if tracker[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function source_count(origin: source_t): count_t;
var
  count: count_t;
begin
  count := 0;
  for i: index_t do
    if tracker[i].valid & tracker[i].src = origin then
      count := count + 1;
    end;
  end;
  return count;
end;

function oldest_retried(): boolean;
begin
  return exists i: index_t do tracker[i].valid & tracker[i].retried & tracker[i].age_rank = 0 end;
end;

procedure lower_rank(var flit: flit_t; origin: source_t);
begin
  if flit.valid & flit.src = origin then
    assert flit.rank > 0 "two flits of one source at rank 0";
    flit.rank := flit.rank - 1;
  end;
end;

procedure deliver(flit: flit_t);
begin
  if flit.rank != 0 then
    error "flit delivered ahead of an older flit of its source";
  end;
  for i: index_t do
    lower_rank(ring[i], flit.src);
  end;
  lower_rank(eject[0], flit.src);
  lower_rank(eject[1], flit.src);
  in_flight[flit.src] := in_flight[flit.src] - 1;
end;

function choice_of(s: source_t; pick1: boolean; pick2: boolean): boolean;
begin
  if s = 1 then
    return pick1;
  end;
  return pick2;
end;

-- EJECTION CYCLE
-- Ring position LAP-1 is ring_in of the ejecting stop, which writes position
-- 0. Source s takes position 2s-2 and writes position 2s-1, so the sources
-- are two registers apart, as stops are on the ring, and their even cycles
-- reach the ejecting stop on one parity. The parameters are agent_out_ready,
-- a new flit at each source, each source's arbiter picking the queue of the
-- ejecting stop, the end of the pacing window, a source that takes a claim
-- and whether that claim's reserved slot passes in odd cycles, which a token
-- does after a late exit from a token register. An offer that the source
-- cannot take and a pick of an empty queue are left out, since they repeat
-- another successor.
function offer_taken(s: source_t; ready: boolean): boolean;
begin
  return (source[s].queued < QUEUE_DEPTH | source[s].chosen)
         & (in_flight[s] < PAIR_DEPTH | (ready & eject[0].src = s));
end;

ruleset ready: boolean; offer1: boolean; offer2: boolean; pick1: boolean; pick2: boolean;
        window_ends: boolean; claim_by: claimant_t; late_claim: boolean do
rule "ejection cycle"
  part = PART_EJECT & EJECTION_PATH & (!ready | eject_count > 0)
  & (!offer1 | offer_taken(1, ready)) & (!offer2 | offer_taken(2, ready))
  & (!pick1 | offer1 | source[1].queued > 0) & (!pick2 | offer2 | source[2].queued > 0)
  & (!window_ends | (pacing & !(DST_HOLD & hold[HOLD_DELAY])))
  & (claim_by = 0 | (claimant = 0 & source[claim_by].chosen))
  & (!late_claim | (claim_by != 0 & EVEN_TOKEN & LATE_CLAIM))
==>
var
  start: array [index_t] of entry_t;
  busy: boolean;
  slot: flit_t;
  entry: entry_t;
  gone: entry_t;
  arrival: flit_t;
  delivered: flit_t;
  carried: flit_t;
  room: fill_t;
  keep_last: boolean;
  ejected: boolean;
  stalled: boolean;
  next_phase: index_t;
  old_ring: array [index_t] of flit_t;
  dst_hold: boolean;
  odd: boolean;
  inserted: array [source_t] of boolean;
  writer: claimant_t;
  reserved: boolean;
begin
  start := tracker;
  busy := tracker_busy();
  old_ring := ring;
  dst_hold := DST_HOLD & hold[HOLD_DELAY];

  -- The slot counter runs in every cycle from reset and the lap is even, so
  -- its low bit is the cycle parity that every stop shares.
  odd := phase % 2 = 1;

  -- SLOT DECISION
  slot := old_ring[LAP-1];
  if slot.valid & slot.paced & last_paced then
    error "paced flits reach the ejecting stop in consecutive cycles";
  end;
  last_paced := slot.valid & slot.paced;
  entry := lookahead;
  room := 2 - eject_count;
  if POP_IN_EJECT_TEST & ready then
    room := room + 1;
  end;
  keep_last := KEEP_LAST_ENTRY & room < 2 & oldest_retried();
  -- Once an entry is free for the retried oldest flit, it must leave on its
  -- next pass.
  if oldest_retried() & room > 0 then
    kept_for_oldest := true;
  end;
  ejected := false;
  if entry.valid then
    if !slot.valid then
      error "lookahead entry on an empty slot";
    end;
    if slot.src != entry.src then
      error "lookahead entry on another flit";
    end;
  end;
  if slot.valid then
    if !entry.valid then
      if (source_count(slot.src) = 0 | !FRESH_SOURCE_TEST) & room > 0 & !keep_last then
        ejected := true;
        cover "fresh flit ejected past a bounce" busy;
      else
        entry.valid := true;
        entry.src := slot.src;
        entry.src_rank := source_count(slot.src);
        entry.age_rank := entry_count();
        entry.retried := false;
        tracker[phase] := entry;
        cover "fresh flit bounces behind a flit of its source" room > 0 & !keep_last;
        cover "fresh flit bounces, last entry kept" room > 0 & keep_last;
        cover "second bounced flit from one source" entry.src_rank > 0;
      end;
    elsif entry.src_rank = 0 & room > 0 & (!keep_last | entry.age_rank = 0) then
      ejected := true;
      gone := entry;
      if gone.age_rank = 0 then
        kept_for_oldest := false;
      end;
      clear_entry(tracker[phase]);
      for i: index_t do
        if tracker[i].valid then
          if tracker[i].src = gone.src then
            tracker[i].src_rank := tracker[i].src_rank - 1;
          end;
          if tracker[i].age_rank > gone.age_rank then
            tracker[i].age_rank := tracker[i].age_rank - 1;
          end;
        end;
      end;
      cover "returning flit takes the last free entry" room = 1 & !keep_last;
      cover "oldest retried flit takes the kept entry" keep_last;
    else
      if entry.age_rank = 0 & kept_for_oldest then
        error "oldest retried flit bounces after an entry was free";
      end;
      tracker[phase].retried := true;
      cover "returning flit bounces behind an older one" entry.src_rank > 0;
      cover "returning flit bounces, last entry kept" room > 0 & entry.src_rank = 0;
    end;
  end;
  if ejected then
    arrival := slot;
    arrival.paced := false;
    clear_flit(slot);
  end;

  -- LOOKAHEAD
  -- The next slot's entry is never the one written this cycle, but it takes
  -- this cycle's rank updates. Two returning flits can be ejected in a row,
  -- and the second would otherwise lower the ranks from a stale age_rank.
  next_phase := (phase + 1) % LAP;
  if LOOKAHEAD_UPDATE then
    lookahead := tracker[next_phase];
  else
    lookahead := start[next_phase];
  end;
  phase := next_phase;

  -- AGENT OUT
  stalled := eject_count > 0 & !ready;
  clear_flit(delivered);
  if ready then
    delivered := eject[0];
    eject[0] := eject[1];
    clear_flit(eject[1]);
    eject_count := eject_count - 1;
  end;
  if ejected then
    eject[eject_count] := arrival;
    eject_count := eject_count + 1;
  end;
  ring[0] := slot;

  -- SOURCES
  -- Even positions and those past the last source only pass their slot on.
  -- A paced candidate waits through an odd cycle, and a held candidate
  -- waits for its claim. The claim stands for the reserved slot, which
  -- passes in even cycles, or in odd ones after a late exit. A paced flit in
  -- that odd slot is left out of the spacing check, since it can arrive
  -- right behind an even one.
  for q: source_t do
    inserted[q] := false;
  end;
  for i: index_t do
    if i > 0 then
      carried := old_ring[i - 1];
      writer := 0;
      if i % 2 = 1 & (i + 1) / 2 <= SOURCES then
        writer := (i + 1) / 2;
      end;
      if writer != 0 then
        alias state: source[writer] do
          reserved := claimant = writer & (!EVEN_TOKEN | odd = claim_late);
          if state.chosen & !carried.valid then
            if (!state.held & !(PACING & pacing & odd)) | reserved then
              inserted[writer] := true;
              carried.valid := true;
              carried.src := writer;
              carried.rank := in_flight[writer] - state.queued;
              carried.paced := pacing & (!(reserved & claim_late) | CLAIMANT_SPACING);
              state.queued := state.queued - 1;
              cover "flit inserted while its destination is held" dst_hold;
              cover "flit chosen before the hold marks it" dst_hold & !state.held;
              cover "held candidate inserts with its claim" !HELD_CANDIDATE | state.held;
              cover "paced claimant inserts in an odd cycle after a late exit"
                !PACING | !EVEN_TOKEN | !LATE_CLAIM | (pacing & odd & reserved);
            else
              cover "paced candidate waits in an odd cycle" pacing & odd;
              cover "paced claimant waits in an odd cycle" !PACING | (pacing & odd & claimant = writer);
            end;
          end;
        end;
      end;
      ring[i] := carried;
    end;
  end;
  if delivered.valid then
    deliver(delivered);
  end;
  for s: source_t do
    alias state: source[s] do
      if (s = 1 & offer1) | (s = 2 & offer2) then
        if state.queued < QUEUE_DEPTH & in_flight[s] < PAIR_DEPTH then
          state.queued := state.queued + 1;
          in_flight[s] := in_flight[s] + 1;
        end;
      end;
      state.sent := ONE_FLIT_PER_HOLD & dst_hold & (state.sent | inserted[s]);
      state.chosen := choice_of(s, pick1, pick2) & state.queued > 0
                      & (!dst_hold | (HELD_CANDIDATE & !state.sent));
      state.held := state.chosen & dst_hold;
    end;
  end;

  -- CLAIM
  -- A source may take a claim in any cycle in which its candidate waits,
  -- without the lap of waiting that the ring needs, and holds it until it
  -- inserts.
  if claimant != 0 & inserted[claimant] then
    claimant := 0;
    claim_late := false;
  end;
  if claim_by != 0 & !inserted[claim_by] then
    claimant := claim_by;
    claim_late := late_claim;
  end;

  -- PACING
  -- The count is reloaded in every held cycle and pacing starts a cycle after
  -- the hold arrives. Its end is a free choice once the hold is over, which
  -- covers a window of any length.
  if dst_hold then
    pacing := true;
  elsif window_ends then
    pacing := false;
  end;

  -- HOLD PIPELINE
  for j: hold_stage_t do
    if j < HOLD_DELAY then
      hold[HOLD_DELAY + 1 - j] := hold[HOLD_DELAY - j];
    end;
  end;
  hold[1] := busy;

  -- A served hold is forgotten once the next cycle's hold is known to be
  -- off, which changes no outcome and saves states.
  for s: source_t do
    source[s].sent := source[s].sent & DST_HOLD & hold[HOLD_DELAY];
  end;

  -- bounces end once the agent stops stalling
  if !tracker_busy() | stalled then
    drain := 0;
  else
    if drain = DRAIN_LIMIT then
      error "tracker busy for DRAIN_LIMIT cycles without a stall";
    end;
    drain := drain + 1;
  end;
end;
end;

-- TOKEN CYCLE
-- The token moves one register per cycle unless a token register holds it.
-- Stop k takes its slot from link register 2k-1 and writes stage register
-- 2k. The ring master sits between the last stage register and the last link
-- register. The parameters choose what happens to the token's slot at the
-- stop it reaches (0 passes, 1 ejected here, 2 bounces here, 3 ejected only
-- thanks to this cycle's pop), whether that stop has a candidate (1) that has
-- waited long enough to claim (2), whether the candidate may take only its
-- reserved slot (held, or paced in an odd cycle), a claim cancelled
-- elsewhere, TOKEN_DROP, whether the slot behind a token that passes the
-- master in an even cycle carries a flit for a held stop, and whether the
-- slot that takes a new or moved token is full. While a token register
-- keeps its token unseen, the slot event is that of the slot that passes
-- the register's stop.
procedure clear_claims_on_pulse(pulse: boolean);
begin
  if pulse then
    for k: token_stop_t do
      claim[k] := CLAIM_NONE;
    end;
  end;
end;

ruleset slot_event: 0..3; candidate: 0..2; restricted: boolean; cancel: 0..TOKEN_STOPS;
        drop: boolean; behind_held: boolean; new_slot_full: boolean do
rule "token cycle"
  part = PART_TOKEN & TOKEN_PATH
  & (!restricted | candidate > 0)
  & (POP_IN_EJECT_TEST | slot_event != 3)
  & (cancel = 0 | claim[cancel - 1] = CLAIM_HELD)
  & (!drop | (where = TOKEN_RING & position = TOKEN_LAP - 2) | where = TOKEN_MASTER)
  & (!behind_held | (MASTER_MOVE & !drop & !token_odd & where = TOKEN_RING
                     & position = TOKEN_LAP - 2))
==>
var
  held: boolean;
  moving: boolean;
  pass: boolean;
  regen: boolean;
  pulse: boolean;
  at_stop: boolean;
  stop: token_stop_t;
  bounced: boolean;
  inserted: boolean;
  from_register: boolean;
  free: boolean;
  reserved_here: boolean;
  own_token: boolean;
  arrived_own: boolean;
  stale: boolean;
  may_take: boolean;
  seen_late: boolean;
  clear_slot_passes: boolean;
begin
  moving := where = TOKEN_MASTER;
  held := (HELD_DELAY = 0 & where = TOKEN_REGISTER) | (HELD_DELAY = 1 & held_flag);
  held_flag := where = TOKEN_REGISTER;
  pass := where = TOKEN_RING & position = TOKEN_LAP - 2;

  -- RING MASTER
  -- A loss found in an even cycle keeps the count for one cycle and issues
  -- the new token in the odd cycle after it.
  regen := false;
  if pass | (moving & MOVE_IS_PASS) then
    loss_count := 0;
  elsif !held then
    if loss_count = LOSS_LIMIT - 1 then
      cover "loss found in an even cycle" !EVEN_TOKEN | !token_odd;
      if token_odd | !EVEN_TOKEN then
        regen := true;
        loss_count := 0;
      end;
    else
      loss_count := loss_count + 1;
    end;
  end;
  if regen then
    cover "regeneration during a claim" exists k: token_stop_t do claim[k] != CLAIM_NONE end;
  end;
  pulse := (REGEN_DELAY = 0 & regen) | (REGEN_DELAY > 0 & regen_pipe[REGEN_DELAY]);
  regen_pipe[2] := regen_pipe[1];
  regen_pipe[1] := regen;
  clear_claims_on_pulse(pulse);

  -- token at a stop this cycle
  -- The token register keeps its token unseen through an odd cycle until
  -- held_cycles reaches the late-exit limit.
  seen_late := LATE_EXIT & where = TOKEN_REGISTER & held_cycles = LATE_LIMIT;
  clear_slot_passes := where = TOKEN_REGISTER & held_cycles = LATE_LIMIT & slot_event != 2;
  at_stop := false;
  from_register := false;
  if where = TOKEN_RING & position % 2 = 1 then
    at_stop := true;
    stop := ((position + 1) % TOKEN_LAP) / 2;
  elsif where = TOKEN_REGISTER & (!token_odd | !EVEN_TOKEN | seen_late) then
    at_stop := true;
    from_register := true;
    stop := holder;
  end;

  -- claim cancelled by an insertion elsewhere
  if cancel != 0 then
    if !(at_stop & stop = cancel - 1) & claim[cancel - 1] = CLAIM_HELD then
      claim[cancel - 1] := CLAIM_CANCELLED;
    end;
  end;

  -- MOVE
  if where = TOKEN_REGISTER & !at_stop then
    if held_cycles < LATE_LIMIT then
      held_cycles := held_cycles + 1;
    end;
  elsif where = TOKEN_RING & !at_stop then
    if pass & drop then
      where := TOKEN_NONE;
      undefine position;
      undefine own;
      undefine own_id;
      undefine slot_full;
      token_lost := true;
      cover "token dropped after a late exit" late;
      late := false;
      cover "claimed token dropped" claim[0] != CLAIM_NONE | claim[1] != CLAIM_NONE
                                    | claim[2] != CLAIM_NONE | claim[3] != CLAIM_NONE;
    elsif pass & MASTER_MOVE & !token_odd & !behind_held then
      -- The master keeps own and own_id and puts the token on the slot that
      -- enters the link register in the next cycle.
      where := TOKEN_MASTER;
      undefine position;
      undefine slot_full;
      late := false;
    else
      position := position + 1;
    end;
    cover "master moves a claimed token" !MASTER_MOVE | (where = TOKEN_MASTER & own);
    cover "master leaves a late token on a slot behind a held flit" !MASTER_MOVE | behind_held;
  elsif where = TOKEN_MASTER then
    if drop then
      where := TOKEN_NONE;
      undefine own;
      undefine own_id;
      token_lost := true;
    else
      where := TOKEN_RING;
      position := TOKEN_LAP - 1;
      slot_full := new_slot_full;
    end;
  elsif at_stop then
    alias k: stop do
    reserved_here := own & own_id = k & (!from_register | REGISTER_RESERVED_SLOT);
    arrived_own := own;

    -- own token after a cancel, or at a stop without a claim
    stale := own & own_id = k & claim[k] != CLAIM_HELD;
    if stale then
      own := false;
      undefine own_id;
      claim[k] := CLAIM_NONE;
    end;

    -- A slot ejected only thanks to the pop leaves empty, but the insert
    -- takes its free test from the registered count.
    bounced := false;
    free := !slot_full;
    if from_register then
      -- slot_event describes the slot that leaves the stop
      bounced := slot_event = 2;
      slot_full := slot_event = 0;
      free := slot_event = 1;
    elsif slot_full then
      if slot_event = 1 | slot_event = 3 then
        slot_full := false;
      end;
      bounced := slot_event = 2;
      free := slot_event = 1;
    end;
    own_token := own & own_id = k;

    -- insertion into a free slot that is not reserved for another stop
    may_take := !restricted | reserved_here;
    inserted := false;
    if free & candidate > 0 & (!own | own_id = k) & may_take then
      slot_full := true;
      inserted := true;
      if own then
        own := false;
        undefine own_id;
        claim[k] := CLAIM_NONE;
        cover "claimant inserts with its token" true;
      end;
      cover "restricted claimant inserts" restricted;
      cover "restricted claimant inserts from its token register" restricted & from_register;
    end;

    if !inserted & own & candidate = 0 then
      if own_id = k then
        own := false;
        undefine own_id;
        claim[k] := CLAIM_NONE;
      end;
    end;

    if own_token & free & own then
      error "free reserved slot leaves its claimant empty";
    end;
    cover "reserved slot ejected thanks to the pop leaves its claimant"
      !POP_IN_EJECT_TEST | (own_token & slot_event = 3 & !from_register & own);

    -- claim on a slot that the stop cannot use
    -- The token must arrive free. A token in a register never is, since the
    -- register holds only claimed tokens.
    if !pulse & !inserted & !own & (!arrived_own | (CLAIM_STALE_TOKEN & stale))
       & candidate = 2 & claim[k] = CLAIM_NONE then
      own := true;
      own_id := k;
      claim[k] := CLAIM_HELD;
      cover "restricted candidate claims a token on an empty slot" restricted & free;
    end;
    if stale & own then
      error "token that a stop clears leaves it claimed";
    end;
    cover "cleared token leaves free while its stop waits to claim" stale & candidate = 2;

    if own & bounced then
      if from_register then
        if held_cycles < LATE_LIMIT then
          held_cycles := held_cycles + 1;
        end;
      else
        held_cycles := 0;
      end;
      where := TOKEN_REGISTER;
      holder := k;
      undefine position;
      cover "token held in a register" true;
      cover "late token waits in a register again" late;
      late := false;
    else
      if from_register & token_odd then
        if held_cycles < LATE_LIMIT then
          error "token leaves a token register in an odd cycle before the late-exit limit";
        end;
        late := true;
        cover "reserved slot leaves a register late" own;
      end;
      where := TOKEN_RING;
      position := 2 * k;
      undefine holder;
      held_cycles := 0;
      cover "token leaves a register on an empty slot" from_register & !slot_full & own;
      cover "restricted claimant inserts in an odd cycle" restricted & inserted & token_odd;
    end;
    end;
  end;

  -- A slot that did not bounce at the register's stop would have taken the
  -- token after the limit.
  if clear_slot_passes & where = TOKEN_REGISTER then
    error "claimed token kept in a token register while a slot that did not bounce passes";
  end;

  cover "token dropped while the master moves it" !MASTER_MOVE | (moving & drop);

  -- NEW TOKEN
  if regen then
    if where != TOKEN_NONE then
      error "token regenerated while the old one is still on the ring";
    end;
    where := TOKEN_RING;
    position := TOKEN_LAP - 1;
    own := false;
    undefine own_id;
    slot_full := new_slot_full;
    late := false;
    token_lost := false;
  end;
  token_odd := !token_odd;
end;
end;

-- RESET
procedure reset_ejection();
begin
  part := PART_EJECT;
  for i: index_t do
    clear_flit(ring[i]);
    clear_entry(tracker[i]);
  end;
  phase := 0;
  clear_entry(lookahead);
  clear_flit(eject[0]);
  clear_flit(eject[1]);
  eject_count := 0;
  for i: hold_stage_t do
    hold[i] := false;
  end;
  pacing := false;
  claimant := 0;
  claim_late := false;
  last_paced := false;
  for s: source_t do
    source[s].queued := 0;
    source[s].chosen := false;
    source[s].held := false;
    source[s].sent := false;
    in_flight[s] := 0;
  end;
  drain := 0;
  kept_for_oldest := false;
end;

procedure reset_token();
begin
  part := PART_TOKEN;
  where := TOKEN_RING;
  token_odd := false;
  position := TOKEN_LAP - 1;
  undefine holder;
  held_cycles := 0;
  late := false;
  own := false;
  slot_full := false;
  for k: token_stop_t do
    claim[k] := CLAIM_NONE;
  end;
  held_flag := false;
  loss_count := 0;
  regen_pipe[1] := false;
  regen_pipe[2] := false;
  token_lost := false;
end;

-- A part left out starts as the other one, so that no start state is stuck.
startstate "ejection path"
begin
  if EJECTION_PATH then
    reset_ejection();
  else
    reset_token();
  end;
end;

startstate "token path"
begin
  if TOKEN_PATH then
    reset_token();
  else
    reset_ejection();
  end;
end;

-- INVARIANTS
function ejection_consistent(): boolean;
var
  flits: 0..LAP + 2;
  queued: -SOURCES * PAIR_DEPTH..SOURCES * QUEUE_DEPTH;
  age_mask: 0..(1 << LAP) - 1;
  age_full: 0..(1 << LAP) - 1;
  source_mask: array [source_t] of 0..(1 << LAP) - 1;
  source_full: array [source_t] of 0..(1 << LAP) - 1;
  distance: index_t;
begin
  if part != PART_EJECT then
    return true;
  end;
  flits := 0;
  for i: index_t do
    if ring[i].valid then flits := flits + 1; end;
  end;
  if eject[0].valid then flits := flits + 1; end;
  if eject[1].valid then flits := flits + 1; end;
  queued := 0;
  for s: source_t do
    queued := queued + source[s].queued - in_flight[s];
    source_mask[s] := 0;
    source_full[s] := 0;
  end;
  assert flits + queued = 0 "flit lost or duplicated";

  -- Ranks are dense exactly when each set of ranks, as a bit mask, is all
  -- ones below its count.
  age_mask := 0;
  age_full := 0;
  for i: index_t do
    alias entry: tracker[i] do
      if entry.valid then
        distance := (i + LAP - phase) % LAP;
        assert ring[LAP - 1 - distance].valid & ring[LAP - 1 - distance].src = entry.src
               "tracker entry off its flit";
        age_mask := age_mask | (1 << entry.age_rank);
        age_full := (age_full << 1) | 1;
        source_mask[entry.src] := source_mask[entry.src] | (1 << entry.src_rank);
        source_full[entry.src] := (source_full[entry.src] << 1) | 1;
      end;
    end;
  end;
  assert age_mask = age_full "age_rank not dense";
  for s: source_t do
    assert source_mask[s] = source_full[s] "src_rank not dense";
  end;
  return true;
end;

function token_consistent(): boolean;
begin
  if part != PART_TOKEN then
    return true;
  end;
  assert token_lost = (where = TOKEN_NONE) "token missing without a drop";

  -- The token is on a stop's ring_in (odd position) only in even cycles,
  -- and so leaves a stop for its stage register only in even cycles, unless
  -- it left a token register late and has not since waited in one or been
  -- moved by the master. Then both are in odd cycles. The master holds a
  -- moved token through an odd cycle.
  if where = TOKEN_RING then
    assert position % 2 = 0 | token_odd = late "token on ring_in of a stop off its parity";
    assert position % 2 = 1 | token_odd != late "token leaves a stop off its parity";
  else
    assert !late "late flag without the token on the ring";
  end;
  if where = TOKEN_MASTER then
    assert token_odd "token moved by the master off its parity";
  end;
  if where != TOKEN_REGISTER then
    assert held_cycles = 0 "held_cycles without a held token";
  end;
  for k: token_stop_t do
    if where != TOKEN_NONE & own & own_id = k then
      assert claim[k] != CLAIM_NONE "claimed token without its claim";
    elsif claim[k] != CLAIM_NONE then
      assert token_lost | regen_pipe[1] | regen_pipe[2] "claim without its token";
    end;
  end;
  return true;
end;

invariant "ejection path consistent"
  ejection_consistent();

invariant "token path consistent"
  token_consistent();
