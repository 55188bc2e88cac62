-- SIZES
const
  STOPS: 3;
  LAP: 3;                          -- one slot per stop stage, no link registers
  WAIT_LIMIT: 1;                   -- blocked cycles before a claim
  LOSS_LIMIT: LAP;                 -- master count that declares the token lost
  PAIR_DEPTH: 3;                   -- flits of one source and destination in flight
  FLIT_LIMIT: 5;                   -- flits in flight on the whole ring
  STALL_LIMIT: 2;                  -- agent_out_ready low while valid, in a row

-- Runs cut to four flits in flight cannot reach some cases, so their covers
-- count only with five or more.
  FULL_COVERS: FLIT_LIMIT >= 5;

-- CHECKS
-- The safety run lets every agent stall for ever. The drop run keeps every
-- agent but that of WATCH_STOP ready. The progress runs bound the stalls and
-- time the queue head or the bounces of WATCH_STOP. The starvation watch
-- leaves out the cycles of a hold into which WATCH_STOP has already sent.
  PROGRESS_CHECK: false;
  STARVE_CHECK: PROGRESS_CHECK;
  BUSY_CHECK: PROGRESS_CHECK;
  WATCH_AGENT_READY: false;        -- agent of WATCH_STOP never stalls
  OTHER_AGENTS_READY: false;       -- only the agent of WATCH_STOP stalls
  HOT_TRAFFIC: false;              -- upstream neighbour of WATCH_STOP fills its slots
  TOKEN_DROP: false;               -- debug control that removes a claimed token
  DROP_CHOICES: TOKEN_DROP ? 1 : 0;
  WATCH_STOP: 1;
  HOT_STOP: (WATCH_STOP + STOPS - 1) % STOPS;
  STARVE_LIMIT: 48;                -- cycles the queue head of WATCH_STOP waits
  BUSY_LIMIT: 12;                  -- cycles the tracker of WATCH_STOP stays busy

-- RULE SWITCHES
-- Every switch is true in the design. The model target clears one at a time
-- and expects the checker to fail.
  DST_HOLD: true;
  SOURCE_ORDER: true;              -- returning flit needs src_rank 0
  FRESH_SOURCE_TEST: true;         -- fresh flit needs no entry from its source
  KEEP_LAST_ENTRY: true;           -- last free entry kept for the retried oldest flit
  TOKEN_RIDES_FULL_SLOT: true;     -- rule 5, else a claimed token leaves every full slot
  HELD_REPORT: true;               -- master pauses while a stop holds the token
  HELD_CANDIDATE: true;            -- flit for a held destination waits for its reserved slot
  ONE_FLIT_PER_HOLD: true;         -- no held candidate once the stop sent into that hold
  REGISTER_RESERVED_SLOT: true;    -- own token leaving the token register reserves the slot
  POP_IN_EJECT_TEST: true;         -- ejection counts this cycle's pop, the insert does not

-- EARLIER RULES
-- False in the design. A run that sets one expects the checker to fail.
  CLAIM_STALE_TOKEN: false;        -- a stop claims its own stale token as it clears it

-- TYPES
type
  stop_t: 0..STOPS-1;
  entry_index_t: 0..LAP-1;
  entry_count_t: 0..LAP;
  rank_t: 0..PAIR_DEPTH-1;
  depth_t: 0..PAIR_DEPTH;
  fill_t: 0..2;
  wait_t: 0..WAIT_LIMIT;
  loss_t: 0..LOSS_LIMIT-1;
  stall_t: 0..STALL_LIMIT;
  starve_t: 0..STARVE_LIMIT;
  busy_t: 0..BUSY_LIMIT;
  claim_t: enum { CLAIM_NONE, CLAIM_HELD, CLAIM_CANCELLED };
  stop_flags_t: array [stop_t] of boolean;

  flit_t: record
    valid: boolean;
    src: stop_t;
    dst: stop_t;
    rank: rank_t;                  -- model only, place among its pair in flight
  end;

  token_t: record
    present: boolean;
    own: boolean;
    own_id: stop_t;
  end;

  slot_t: record
    flit: flit_t;
    token: token_t;
  end;

  entry_t: record
    valid: boolean;
    src: stop_t;
    src_rank: entry_index_t;
    age_rank: entry_index_t;
    retried: boolean;              -- bounced again on its return
  end;

  tile_t: record
    candidate: flit_t;             -- head of the queues
    wait: wait_t;
    claim: claim_t;
    token: token_t;                -- token register
    token_new: boolean;            -- token entered the register last cycle
    tracker: array [entry_index_t] of entry_t;    -- entry 0 is the slot on ring_in
    eject: array [0..1] of flit_t;
    eject_count: fill_t;
    bouncing: boolean;             -- ev_bouncing
    sent: stop_flags_t;            -- sent into the current hold of each destination
    stall: stall_t;                -- model only
  end;

-- STATE
var
  ring: array [stop_t] of slot_t;  -- ring stage register of each stop
  tile: array [stop_t] of tile_t;
  master_started: boolean;
  loss_count: loss_t;
  token_lost: boolean;             -- model only
  in_flight: array [stop_t] of array [stop_t] of depth_t;   -- model only
  total_in_flight: 0..FLIT_LIMIT;  -- model only
  starve_age: starve_t;            -- model only
  busy_age: busy_t;                -- model only
  drop_done: boolean;              -- model only, one TOKEN_DROP per wait
  kept_for_oldest: boolean;        -- model only, WATCH_STOP had a free entry for it

-- HELPERS
procedure clear_flit(var flit: flit_t);
begin
  undefine flit;
  flit.valid := false;
end;

procedure clear_token(var token: token_t);
begin
  undefine token;
  token.present := false;
end;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

function claimed_by(token: token_t; k: stop_t): boolean;
begin
  return token.present & token.own & token.own_id = k;
end;

function entry_count(k: stop_t): entry_count_t;
var
  count: entry_count_t;
begin
  count := 0;
  for i: entry_index_t do
    if tile[k].tracker[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function source_count(k: stop_t; source: stop_t): entry_count_t;
var
  count: entry_count_t;
begin
  count := 0;
  for i: entry_index_t do
    if tile[k].tracker[i].valid & tile[k].tracker[i].src = source then
      count := count + 1;
    end;
  end;
  return count;
end;

function oldest_retried(k: stop_t): boolean;
begin
  return exists i: entry_index_t do
    tile[k].tracker[i].valid & tile[k].tracker[i].retried & tile[k].tracker[i].age_rank = 0
  end;
end;

-- Ejection test of the flit on ring_in with the given free entries
function eject_allowed(entry: entry_t; fresh_clear: boolean; oldest: boolean; room: fill_t): boolean;
var
  keep_last: boolean;
begin
  keep_last := KEEP_LAST_ENTRY & room < 2 & oldest;
  if !entry.valid then
    return (fresh_clear | !FRESH_SOURCE_TEST) & room > 0 & !keep_last;
  end;
  return (entry.src_rank = 0 | !SOURCE_ORDER) & room > 0 & (!keep_last | entry.age_rank = 0);
end;

procedure lower_rank(var flit: flit_t; source: stop_t; destination: stop_t);
begin
  if flit.valid & flit.src = source & flit.dst = destination then
    assert flit.rank > 0 "two flits of one pair at rank 0";
    flit.rank := flit.rank - 1;
  end;
end;

-- Delivery at agent_out moves every later flit of the pair up one place.
procedure deliver(flit: flit_t);
begin
  if flit.rank != 0 then
    error "flit delivered ahead of an older flit of its pair";
  end;
  for k: stop_t do
    lower_rank(ring[k].flit, flit.src, flit.dst);
    lower_rank(tile[k].candidate, flit.src, flit.dst);
    lower_rank(tile[k].eject[0], flit.src, flit.dst);
    lower_rank(tile[k].eject[1], flit.src, flit.dst);
  end;
  in_flight[flit.src][flit.dst] := in_flight[flit.src][flit.dst] - 1;
  total_in_flight := total_in_flight - 1;
end;

-- Returning flit leaves entry 0, younger entries move up.
procedure retire_entry(k: stop_t);
var
  gone: entry_t;
begin
  gone := tile[k].tracker[0];
  clear_entry(tile[k].tracker[0]);
  for i: entry_index_t do
    alias entry: tile[k].tracker[i] do
      if entry.valid then
        if entry.src = gone.src & entry.src_rank > gone.src_rank then
          entry.src_rank := entry.src_rank - 1;
        end;
        if entry.age_rank > gone.age_rank then
          entry.age_rank := entry.age_rank - 1;
        end;
      end;
    end;
  end;
end;

procedure rotate_tracker(k: stop_t);
var
  first: entry_t;
begin
  first := tile[k].tracker[0];
  for i: entry_index_t do
    if i < LAP - 1 then
      tile[k].tracker[i] := tile[k].tracker[i + 1];
    end;
  end;
  tile[k].tracker[LAP - 1] := first;
end;

-- SLOT DECISION
procedure stop_cycle(k: stop_t; slot_in: slot_t; regen: boolean; hold: stop_flags_t;
                     ready: boolean; var delivered: flit_t);
var
  slot: slot_t;
  token: token_t;
  entry: entry_t;
  arrival: flit_t;
  room: fill_t;
  registered_room: fill_t;
  keep_last: boolean;
  oldest: boolean;
  fresh_clear: boolean;
  ejected: boolean;
  bounced: boolean;
  free: boolean;
  from_register: boolean;
  reserved_here: boolean;
  own_token: boolean;
  arrived_free: boolean;
  stale: boolean;
  held: boolean;
  excused: boolean;
  presented: boolean;
  usable: boolean;
  inserted: boolean;
  waiting: boolean;
begin
  slot := slot_in;
  alias t: tile[k] do

  if regen then
    t.claim := CLAIM_NONE;
  end;

  -- EJECTION AND ORDER
  -- The insert below takes the free test from the registered count alone,
  -- so a slot that is ejected only thanks to this cycle's pop leaves empty.
  registered_room := 2 - t.eject_count;
  room := registered_room;
  if POP_IN_EJECT_TEST & ready then
    room := room + 1;
  end;
  oldest := oldest_retried(k);
  keep_last := KEEP_LAST_ENTRY & room < 2 & oldest;
  -- Once an entry is free for the retried oldest flit, it must leave on its
  -- next pass.
  if k = WATCH_STOP & oldest & room > 0 then
    kept_for_oldest := true;
  end;
  entry := t.tracker[0];
  ejected := false;
  bounced := false;
  free := !slot.flit.valid;
  if entry.valid then
    if !slot.flit.valid then
      error "tracker entry on an empty slot";
    end;
    if slot.flit.dst != k | slot.flit.src != entry.src then
      error "tracker entry on another flit";
    end;
  end;
  if slot.flit.valid & slot.flit.dst = k then
    fresh_clear := !entry.valid & source_count(k, slot.flit.src) = 0;
    free := eject_allowed(entry, fresh_clear, oldest, registered_room);
    ejected := eject_allowed(entry, fresh_clear, oldest, room);
    cover "flit ejected thanks to the pop leaves the stop empty"
      !POP_IN_EJECT_TEST | (ejected & !free);
    if !entry.valid then
      if ejected then
        cover "fresh flit ejected past a bounce" t.bouncing;
      else
        bounced := true;
        entry.valid := true;
        entry.src := slot.flit.src;
        entry.src_rank := source_count(k, slot.flit.src);
        entry.age_rank := entry_count(k);
        entry.retried := false;
        t.tracker[0] := entry;
        cover "fresh flit bounces behind a flit of its source" room > 0;
        cover "second bounced flit from one source" entry.src_rank > 0;
      end;
    else
      if ejected then
        if k = WATCH_STOP & entry.age_rank = 0 then
          kept_for_oldest := false;
        end;
        retire_entry(k);
        cover "returning flit takes the last free entry" room = 1 & !keep_last;
        cover "oldest retried flit takes the kept entry" keep_last;
      else
        if k = WATCH_STOP & entry.age_rank = 0 & kept_for_oldest then
          error "oldest retried flit bounces after an entry was free";
        end;
        bounced := true;
        entry.retried := true;
        t.tracker[0] := entry;
        cover "returning flit bounces, its source has an older one"
          !FULL_COVERS | (entry.src_rank > 0 & room > 0);
        cover "returning flit bounces, last entry kept for the oldest"
          !FULL_COVERS | (room > 0 & entry.src_rank = 0);
      end;
    end;
  end;
  if ejected then
    arrival := slot.flit;
    clear_flit(slot.flit);
  end;

  -- TOKEN AT THIS STOP
  -- The register keeps a token unseen in the cycle after it entered, so
  -- that it stays two cycles or more as on the ring. The lap has no cycle
  -- parity, so the ring's wait for an even cycle is not modelled.
  if t.token.present & slot.token.present then
    error "token on the slot and in the token register";
  end;
  from_register := t.token.present & !t.token_new;
  t.token_new := false;
  if from_register then
    token := t.token;
  else
    token := slot.token;
  end;

  -- Like the tile, the reserved test reads the token fields alone, whatever
  -- the claim state.
  reserved_here := claimed_by(token, k) & (!from_register | REGISTER_RESERVED_SLOT);
  arrived_free := token.present & !token.own;

  -- own token after a cancel, or at a stop without a claim
  stale := claimed_by(token, k) & t.claim != CLAIM_HELD;
  if stale then
    token.own := false;
    undefine token.own_id;
    t.claim := CLAIM_NONE;
  end;

  -- INSERTION
  -- Pacing is left out. The lap is odd and a hop is one cycle, so the cycle
  -- parity would not space the flits as it does on the ring, and a phase bit
  -- alone doubles the state count.
  -- A held candidate takes only the stop's own reserved slot, at most once
  -- in each hold of its destination.
  waiting := t.candidate.valid;
  held := false;
  excused := false;
  if waiting then
    held := hold[t.candidate.dst];
    excused := held & t.sent[t.candidate.dst];
  end;
  presented := waiting & (!held | (HELD_CANDIDATE & !excused));
  own_token := claimed_by(token, k);
  usable := free & !(slot.token.present & token.own & !own_token);
  inserted := false;
  if presented & usable & (!held | reserved_here) then
    if held then
      t.sent[t.candidate.dst] := ONE_FLIT_PER_HOLD;
      cover "held candidate takes its reserved slot" true;
    end;
    slot.flit := t.candidate;
    clear_flit(t.candidate);
    inserted := true;
    t.wait := 0;
    if own_token then
      token.own := false;
      undefine token.own_id;
      t.claim := CLAIM_NONE;
      cover "claimant inserts with its token" true;
    elsif t.claim = CLAIM_HELD then
      t.claim := CLAIM_CANCELLED;
      cover "claim cancelled" true;
    end;
  end;

  -- claimant with nothing to send
  -- Reached only without the held candidate. A stop here has one candidate,
  -- which leaves only by an insert, and that releases or cancels the claim.
  if !inserted & own_token & !presented then
    token.own := false;
    undefine token.own_id;
    t.claim := CLAIM_NONE;
  end;

  if own_token & free & !inserted & token.own then
    error "free reserved slot leaves its claimant empty";
  end;
  -- With one stalling agent and the token's two cycles in the register,
  -- this is out of reach, so those runs do not count it.
  cover "reserved slot ejected thanks to the pop leaves its claimant"
    !POP_IN_EJECT_TEST | !FULL_COVERS | OTHER_AGENTS_READY
    | (own_token & !free & !slot.flit.valid & token.own);

  -- CLAIM
  -- Only a token that arrived free. One that the stop has just cleared goes
  -- on free, so that the stops downstream can claim it.
  if !regen & t.claim = CLAIM_NONE & presented & !inserted & t.wait = WAIT_LIMIT
     & token.present & !token.own & (arrived_free | (CLAIM_STALE_TOKEN & stale)) then
    token.own := true;
    token.own_id := k;
    t.claim := CLAIM_HELD;
    cover "claim on a flit that bounces here" !FULL_COVERS | bounced;
    cover "held candidate claims" !HELD_CANDIDATE | held;
  end;
  if stale & token.own then
    error "token that a stop clears leaves it claimed";
  end;

  if !presented then
    t.wait := 0;
  elsif !inserted & t.wait < WAIT_LIMIT then
    t.wait := t.wait + 1;
  end;

  -- TOKEN OUT
  -- A claimed token on a flit that bounces here waits in the token register
  -- and leaves on the first later slot that does not bounce here.
  if token.present then
    if token.own & (bounced | (!TOKEN_RIDES_FULL_SLOT & slot.flit.valid)) then
      t.token := token;
      t.token_new := !from_register;
      clear_token(slot.token);
      cover "claimed token taken into the token register" !from_register;
    else
      slot.token := token;
      clear_token(t.token);
      cover "token register empties onto an empty slot" from_register & !slot.flit.valid;
      cover "token register empties onto a full slot" from_register & slot.flit.valid;
      cover "claimed token leaves its claimant on a full slot"
        claimed_by(token, k) & slot.flit.valid;
    end;
  end;
  ring[k] := slot;

  -- AGENT OUT
  clear_flit(delivered);
  if ready then
    delivered := t.eject[0];
    t.eject[0] := t.eject[1];
    clear_flit(t.eject[1]);
    t.eject_count := t.eject_count - 1;
    t.stall := 0;
  elsif PROGRESS_CHECK & t.eject_count > 0 then
    t.stall := t.stall + 1;
  else
    t.stall := 0;
  end;
  if ejected then
    t.eject[t.eject_count] := arrival;
    t.eject_count := t.eject_count + 1;
  end;

  rotate_tracker(k);
  t.bouncing := exists i: entry_index_t do t.tracker[i].valid end;
  cover "one free entry kept while flits bounce" t.bouncing & t.eject_count = 1;

  -- PROGRESS WATCH
  if STARVE_CHECK & k = WATCH_STOP then
    if waiting & !inserted then
      if !excused then
        if starve_age = STARVE_LIMIT then
          error "queue head of WATCH_STOP waits STARVE_LIMIT cycles";
        end;
        starve_age := starve_age + 1;
      end;
    else
      starve_age := 0;
      drop_done := false;
    end;
  end;
  if BUSY_CHECK & k = WATCH_STOP then
    if t.bouncing then
      if busy_age = BUSY_LIMIT then
        error "tracker of WATCH_STOP busy for BUSY_LIMIT cycles";
      end;
      busy_age := busy_age + 1;
    else
      busy_age := 0;
    end;
  end;
  end;
end;

-- RING CYCLE
-- One rule fires per clock. Its parameters are the agents' choices: the
-- destination offset of a new flit (0 for none), agent_out_ready and
-- TOKEN_DROP. The drop is applied to a claimed token only, and in the
-- starvation run to a token claimed by WATCH_STOP, which keeps the runs
-- within five minutes.
-- With HOT_TRAFFIC, HOT_STOP sends only past WATCH_STOP to the stop beyond
-- it, the other two send only to HOT_STOP, and only agent HOT_STOP stalls.
function hot_destination(k: stop_t): stop_t;
begin
  if k = HOT_STOP then
    return (WATCH_STOP + 1) % STOPS;
  end;
  return HOT_STOP;
end;

function agent_allowed(k: stop_t; offer: stop_t; ready: boolean): boolean;
begin
  alias t: tile[k] do
    if ready then
      if t.eject_count = 0 then
        return false;
      end;
    elsif t.eject_count > 0 then
      if PROGRESS_CHECK & t.stall = STALL_LIMIT then
        return false;
      end;
      if (WATCH_AGENT_READY & k = WATCH_STOP) | (OTHER_AGENTS_READY & k != WATCH_STOP)
         | (HOT_TRAFFIC & k != HOT_STOP) then
        return false;
      end;
    end;
    if HOT_TRAFFIC & offer != 0 & (k + offer) % STOPS != hot_destination(k) then
      return false;
    end;

    -- A new flit is taken only when the queue head can leave this cycle,
    -- which avoids firing the same successor once per ignored offer. A held
    -- candidate can leave only into a slot reserved for its stop.
    if offer != 0 & t.candidate.valid then
      alias incoming: ring[(k + STOPS - 1) % STOPS] do
        if DST_HOLD & tile[t.candidate.dst].bouncing then
          return HELD_CANDIDATE & !t.sent[t.candidate.dst]
                 & (claimed_by(incoming.token, k) | (claimed_by(t.token, k) & !t.token_new));
        end;
        if incoming.flit.valid then
          return incoming.flit.dst = k;
        end;
        if k != 0 & incoming.token.present & incoming.token.own then
          return incoming.token.own_id = k;
        end;
      end;
    end;
  end;
  return true;
end;

function offer_of(k: stop_t; offer0: stop_t; offer1: stop_t; offer2: stop_t): stop_t;
begin
  if k = 0 then
    return offer0;
  elsif k = 1 then
    return offer1;
  end;
  return offer2;
end;

-- Offers that cannot be taken are left out, since they repeat another
-- successor.
function offers_fit(offer: array [stop_t] of stop_t; ready: stop_flags_t): boolean;
var
  offers: 0..STOPS;
  pops: 0..STOPS;
begin
  offers := 0;
  pops := 0;
  for k: stop_t do
    if ready[k] then
      pops := pops + 1;
    end;
  end;
  for k: stop_t do
    if offer[k] != 0 then
      offers := offers + 1;
      if in_flight[k][(k + offer[k]) % STOPS] = PAIR_DEPTH & !ready[(k + offer[k]) % STOPS] then
        return false;
      end;
    end;
  end;
  return offers = 0 | offers <= FLIT_LIMIT - total_in_flight + pops;
end;

function offers_of(offer0: stop_t; offer1: stop_t; offer2: stop_t): array [stop_t] of stop_t;
var
  offer: array [stop_t] of stop_t;
begin
  offer[0] := offer0;
  offer[1] := offer1;
  offer[2] := offer2;
  return offer;
end;

function readies_of(ready0: boolean; ready1: boolean; ready2: boolean): stop_flags_t;
var
  ready: stop_flags_t;
begin
  ready[0] := ready0;
  ready[1] := ready1;
  ready[2] := ready2;
  return ready;
end;

ruleset offer0: stop_t; offer1: stop_t; offer2: stop_t;
        ready0: boolean; ready1: boolean; ready2: boolean; drop: 0..DROP_CHOICES do
rule "ring cycle"
  (drop = 0 | (master_started & ring[STOPS-1].token.present & ring[STOPS-1].token.own
            & !drop_done & (!STARVE_CHECK | ring[STOPS-1].token.own_id = WATCH_STOP)))
  & agent_allowed(0, offer0, ready0)
  & agent_allowed(1, offer1, ready1)
  & agent_allowed(2, offer2, ready2)
  & offers_fit(offers_of(offer0, offer1, offer2), readies_of(ready0, ready1, ready2))
==>
var
  old: array [stop_t] of slot_t;
  hold: stop_flags_t;
  ready: stop_flags_t;
  delivered: array [stop_t] of flit_t;
  slot: slot_t;
  held: boolean;
  regen: boolean;
  offer: stop_t;
  destination: stop_t;
begin
  old := ring;
  for d: stop_t do
    hold[d] := DST_HOLD & tile[d].bouncing;
  end;
  ready[0] := ready0;
  ready[1] := ready1;
  ready[2] := ready2;
  held := HELD_REPORT & exists q: stop_t do tile[q].token.present end;

  -- MASTER
  -- Progress runs leave TOKEN_DROP out, so the cover also counts them.
  cover "token dropped during a claim" !TOKEN_DROP | drop = 1;
  slot := old[STOPS-1];
  regen := false;
  if !master_started then
    master_started := true;
    slot.token.present := true;
    slot.token.own := false;
    loss_count := 0;
  elsif slot.token.present then
    loss_count := 0;
    if drop = 1 then
      clear_token(slot.token);
      token_lost := true;
      drop_done := PROGRESS_CHECK & starve_age > 0;
    end;
  elsif !held then
    if loss_count = LOSS_LIMIT - 1 then
      if !token_lost then
        error "token regenerated while the old one is on the ring";
      end;
      slot.token.present := true;
      slot.token.own := false;
      undefine slot.token.own_id;
      loss_count := 0;
      regen := true;
      token_lost := false;
    else
      loss_count := loss_count + 1;
    end;
  end;

  -- STOPS
  for k: stop_t do
    if k != 0 then
      slot := old[k-1];
    end;
    stop_cycle(k, slot, regen, hold, ready[k], delivered[k]);
  end;

  -- A stop forgets a served hold in the first cycle without it. The flag
  -- is cleared here, once the next cycle's hold is known, which saves states.
  for d: stop_t do
    if !(DST_HOLD & tile[d].bouncing) then
      for k: stop_t do
        tile[k].sent[d] := false;
      end;
    end;
  end;

  -- AGENTS
  for k: stop_t do
    if delivered[k].valid then
      deliver(delivered[k]);
    end;
  end;
  for k: stop_t do
    offer := offer_of(k, offer0, offer1, offer2);
    if offer != 0 & !tile[k].candidate.valid then
      destination := (k + offer) % STOPS;
      if in_flight[k][destination] < PAIR_DEPTH & total_in_flight < FLIT_LIMIT then
        alias c: tile[k].candidate do
          c.valid := true;
          c.src := k;
          c.dst := destination;
          c.rank := in_flight[k][destination];
        end;
        in_flight[k][destination] := in_flight[k][destination] + 1;
        total_in_flight := total_in_flight + 1;
      end;
    end;
  end;
end;
end;

-- RESET
startstate "reset"
begin
  for k: stop_t do
    clear_flit(ring[k].flit);
    clear_token(ring[k].token);
    alias t: tile[k] do
      clear_flit(t.candidate);
      t.wait := 0;
      t.claim := CLAIM_NONE;
      clear_token(t.token);
      t.token_new := false;
      for i: entry_index_t do
        clear_entry(t.tracker[i]);
      end;
      clear_flit(t.eject[0]);
      clear_flit(t.eject[1]);
      t.eject_count := 0;
      t.bouncing := false;
      for d: stop_t do
        t.sent[d] := false;
      end;
      t.stall := 0;
    end;
    for d: stop_t do
      in_flight[k][d] := 0;
    end;
  end;
  total_in_flight := 0;
  master_started := false;
  loss_count := 0;
  token_lost := false;
  starve_age := 0;
  busy_age := 0;
  drop_done := false;
  kept_for_oldest := false;
end;

-- INVARIANTS
-- Delivery checks each flit's rank within its pair, so a lost flit holds up
-- its pair and a copy fails lower_rank. The count below catches both at once.
function state_consistent(): boolean;
var
  tokens: 0..2*STOPS;
  token: token_t;
  flits: 0..4*STOPS;
  position: stop_t;
  age_mask: 0..(1 << LAP) - 1;
  age_count: entry_count_t;
  source_mask: array [stop_t] of 0..(1 << LAP) - 1;
  source_total: array [stop_t] of entry_count_t;
begin
  tokens := 0;
  flits := 0;
  clear_token(token);
  for k: stop_t do
    if ring[k].token.present then
      tokens := tokens + 1;
      token := ring[k].token;
    end;
    if tile[k].token.present then
      tokens := tokens + 1;
      token := tile[k].token;
      assert tile[k].token.own "free token in a token register";
    end;
    if ring[k].flit.valid then flits := flits + 1; end;
    if tile[k].candidate.valid then flits := flits + 1; end;
    if tile[k].eject[0].valid then flits := flits + 1; end;
    if tile[k].eject[1].valid then flits := flits + 1; end;
  end;

  -- TOKEN
  assert tokens <= 1 "more than one token";
  assert !master_started | token_lost | tokens = 1 "token missing without a drop";
  assert !token_lost | tokens = 0 "token present while counted as lost";
  for k: stop_t do
    if claimed_by(token, k) then
      assert tile[k].claim != CLAIM_NONE "claimed token without its claim";
    else
      assert tile[k].claim = CLAIM_NONE | token_lost "claim without its token";
    end;
  end;

  -- FLITS
  assert flits = total_in_flight "flit lost or duplicated";

  -- TRACKER
  -- Ranks are dense and distinct exactly when each set of ranks, as a bit
  -- mask, is all ones below its count.
  for k: stop_t do
    age_mask := 0;
    age_count := 0;
    for q: stop_t do
      source_mask[q] := 0;
      source_total[q] := 0;
    end;
    for i: entry_index_t do
      alias entry: tile[k].tracker[i] do
        if entry.valid then
          position := (k + 2 * STOPS - 1 - i) % STOPS;
          assert ring[position].flit.valid & ring[position].flit.dst = k
                 & ring[position].flit.src = entry.src "tracker entry off its flit";
          age_mask := age_mask | (1 << entry.age_rank);
          age_count := age_count + 1;
          source_mask[entry.src] := source_mask[entry.src] | (1 << entry.src_rank);
          source_total[entry.src] := source_total[entry.src] + 1;
        end;
      end;
    end;
    assert age_mask = (1 << age_count) - 1 "age_rank not dense";
    for q: stop_t do
      assert source_mask[q] = (1 << source_total[q]) - 1 "src_rank not dense";
    end;
  end;
  return true;
end;

invariant "state consistent"
  state_consistent();

cover "claimant's token rides on while every slot is full"
  !FULL_COVERS | exists k: stop_t do
    claimed_by(ring[k].token, k) & ring[0].flit.valid & ring[1].flit.valid & ring[2].flit.valid
  end;
