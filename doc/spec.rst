Altair-RS ring specification
============================

Altair-RS is one ring of the GPU fabric die. Eight stops form a
unidirectional slotted ring, and each stop serves one agent, a compute-die
bridge or an L2 slice. A slot is a 272-bit word that advances one register
every cycle of the ring clock ``clk`` (1.06 GHz). Each stop has one ring stage
register and each link has one pipeline register in the top, so the ring
always holds exactly 16 slots, a hop takes exactly two cycles and every slot
passes a given point once every 16 cycles (one lap).

The design is built at two levels.

=========  ==========================================  ========================
Level      Contents                                    Copies
=========  ==========================================  ========================
ring_stop  Ring stage, injection queues, ejection      8 hardened tiles,
           buffer, parity, reservation and order       u_stop0 to u_stop7
ring_top   Link registers, ring master, starvation     1
           detection, counters, register port
=========  ==========================================  ========================

The ports, the flit format, the register map and the outcome of every
meeting of requests are given in the interface note (*Altair-RS ring
interface*). This document gives the behaviour behind them, the floorplan,
the clocking and the budgets.

Stop tile
---------

The tile is split into these units, one module each.

============  ================================================================
Unit          Function
============  ================================================================
stop_slot     Slot decision and the ring stage register
stop_resv     Reservation state, token register and wait counter
stop_order    Bounce tracker that keeps each source's order
stop_inject   Skid buffer on agent_in, destination decode, parity generation,
              queue write enables
stop_queue    One per destination (7), QUEUE_DEPTH entries of 260 bits
stop_arbiter  Round robin over the queues, with a bypass from the skid buffer
              and a flow-through candidate from agent_in
stop_eject    Two-entry ejection buffer, parity check and agent_out
clock_gate    Wrapper of the kit's integrated clock gate, test enable on
              scan_en
sync_2ff      Wrapper of a two-flop synchronizer
============  ================================================================

Pipeline
~~~~~~~~

Cycle 0 is the cycle of the ``agent_in`` transfer. Without contention a flit
moves as follows (h is the distance in hops, 1 to 7).

=========  ==================================================================
Cycle      Where the flit is
=========  ==================================================================
0          Transfer on agent_in. If the skid buffer is empty, no queue is
           chosen, the flit's destination is not held (nor paced in an odd
           cycle) and the slot on ring_in is usable, it is inserted into
           the ring stage register straight from the port (flow-through
           injection). Otherwise it enters the skid buffer
1          Ring stage register of the source stop (ring_out) after a
           flow-through insert. Otherwise the skid buffer head: if its queue
           is empty and the slot on ring_in is usable, it is inserted into
           the ring stage register (bypass), and otherwise it is written to
           its queue
2          Ring stage register of the source stop (ring_out) after the bypass
2h         ring_in of the destination after a flow-through insert (1 + 2h
           after the bypass), ejected into the ejection buffer
1 + 2h     agent_out_valid after a flow-through insert (2 + 2h after the
           bypass)
=========  ==================================================================

The farthest stop is therefore reached in 15 cycles through the
flow-through insert, 16 through the bypass and 17 through a queue, within
the limit of 19. The testbench measures the first figure
(far_latency_cycles) on an idle ring.

Slot decision
~~~~~~~~~~~~~

Every cycle stop k takes the slot on ``ring_in`` and decides, within that
cycle, what leaves on ``ring_out``. The rules apply in this order.

1. A flit for stop k (valid, dst = k) is ejected when the ejection rule below
   allows it. Otherwise it stays on the ring and returns after exactly one lap
   (a bounce).
2. The slot is free when it arrived empty or its flit was ejected here on
   the count in the ejection buffer's register (see Ejection and order). A
   slot whose flit is ejected only because the agent takes a flit in the
   same cycle leaves the stop empty, with any token that it carries, but is
   not free here.
3. A free slot is reserved for stop j when it carries a claimed token
   (tok = 1, own = 1, own_id = j). Stop k may insert into a free slot that is
   unreserved or reserved for itself. Inserting into its own reserved slot
   releases the token (own = 0, tok stays 1).
4. A stop waits in a cycle in which it has a candidate (a flit from its skid
   buffer or a queue, chosen by the arbiter) and finds no usable slot. A
   transfer on agent_in does not wait in its own cycle, and a cycle without
   a candidate ends a run of waiting. For a candidate whose destination is
   paced (see Ejection and order), a slot in an odd cycle is usable only
   when it is reserved for the stop, which happens only after the token
   left a token register late (rule 6). For a candidate whose destination
   is held (see Injection), only the stop's own reserved slot is usable. After
   16 cycles of waiting in a row, a stop that holds no claim claims, in any
   later cycle in which it still waits, a passing free token (tok = 1, own
   = 0) that rides a slot it cannot use, by setting own = 1 and own_id = k.
5. A claimed token rides in its slot, full or empty, unless the master
   moves it (see Token and ring master). When its flit is ejected,
   the slot becomes the reserved slot, so no stop on the way back to the
   claimant can fill it.
6. When a flit that carries a claimed token bounces, the stop takes the token
   into its token register and puts it on the next slot on ring_in in an
   even cycle that does not carry a flit that bounced here. Once the token
   has spent 15 cycles in the register, the next such slot in a cycle of
   either parity takes it (a late exit). A token that enters in an even
   cycle therefore stays in the register for at least two cycles and keeps
   the even parity, unless it leaves late. One that enters in an odd
   cycle, after a late exit, leaves on an even slot and so returns to the
   even parity. Bounced flits for a paced stop travel in the even slots
   only, and without the late exit an agent that stalls could keep the
   token while empty odd slots pass. If that slot leaves empty,
   it is the reserved slot, and when the token is the stop's own and the
   slot is free here, its candidate takes it in that cycle as it takes a
   reserved slot on ring_in. Otherwise the token rides the flit as in rule
   5.
7. A stop that holds a claim and inserts into a slot that is not its reserved
   slot cancels the claim. The next time its token passes, in any slot, it
   clears own, and the slot then serves every stop.
8. When the claimant's reserved slot, or its own token in its token register,
   reaches it with no candidate to send, the stop clears own. So does a stop
   that sees its own claimed token while it holds no claim, which happens
   only after a regeneration. A token freed while it sits in the token
   register is put on the slot that leaves the stop in that cycle, whatever
   that slot carries. The register's token is seen only in even cycles, and
   in every cycle after 15 in the register, so it is freed, released or
   taken only then. A stop that clears own on a stale token, here or by
   rule 7, may claim only a later pass of the token, since the token was
   not free when it arrived (rule 4).

A free token stays in whatever slot it rides, unless the master moves it.
Only rule 6 and the master's move take a token off its slot, and each puts
it on exactly one slot later, so there is never more than one token, and a
token is never on the ring and in a token register at once.

Rules 5 and 6 together guarantee that a claimant is served within a bounded
time. A token bound to a full slot reaches the flit's destination within
seven hops. There it becomes the reserved slot, or moves to the next even
slot that does not bounce (any such slot after 15 cycles), and only an
agent that stops draining can delay that
(see the agent rule in the interface note). An earlier form of rule 5, which
took every claimed token off a full slot at the next stop, left the claimant
waiting for ever when an upstream stop kept every slot full up to a
destination beyond it.

A candidate keeps its turn until it is inserted (see Injection), so its run
of waiting ends only with its insert. A candidate for a held destination
waits and claims like any other, and rule 8 keeps its reservation, so a
stop behind a full neighbour is served even when its destination is held
again and again. Once its candidate waits, a stop claims within 16 cycles
and the next pass of a free token. The token reaches it after at most one
claim of each stop between the last claimant and itself, and each claim,
its own included, ends within two laps, when its reserved slot returns. A
claim of its own that it cancelled just before the wait began counts too,
since the stop only frees that token when it passes (rule 7). This gives
at most 16 + 16 + 9 x 32 = 320 cycles from the start of the wait. Each claim whose flit bounces adds the cycles that its token spends
in a token register (rule 6), from 2 up to 16 while a slot passes that did
not bounce there, and as long as an agent that takes no data keeps every
slot bouncing, and up to one lap more when the token then rides a full
slot whose flit passes the claimant. A late exit is followed by at most
one move at the master (see Token and ring master). A move onto a slot
that leaves stop 7 empty adds a cycle. A move of a claimed token onto a
slot that leaves stop 7 full adds up to a lap and a cycle, and the
register cycles above when that flit bounces at its destination.

Ejection and order
~~~~~~~~~~~~~~~~~~

Flits from one source to one destination must be delivered in order. A
bounced flit returns exactly one lap after its previous pass, and flits from
one source pass their destination for the first time in the order in which
they were sent. The stop keeps a bounce tracker with one entry for each of
the 16 slots, indexed by the slot's position in the lap (a 4-bit counter
that runs while the tracker holds an entry or a flit for the stop arrives;
an empty tracker may start its lap at any position). An entry holds the source of the bounced flit in that slot,
its rank among the bounced flits from the same source (src_rank), and its
rank among all bounced flits (age_rank). Rank 0 is the oldest.

- A flit for stop k that arrives with no tracker entry is fresh. A fresh flit
  is ejected when the tracker holds no entry from its source and an ejection
  entry is free. Otherwise it bounces and gets an entry, with src_rank equal
  to the number of bounced flits from its source and age_rank equal to the
  number of bounced flits.
- A returning flit (one with an entry) is ejected when its src_rank is 0 and
  an ejection entry is free. Otherwise it bounces again, keeps its entry and
  is marked as retried.
- While the oldest entry (age_rank 0) is marked as retried, the last free
  ejection entry is kept for it: every other flit then needs both entries
  free.
- When a returning flit is ejected, its entry is cleared, the src_rank of every
  entry from the same source drops by one, and the age_rank of every younger
  entry drops by one.

So a fresh flit never overtakes a bounced flit from its source, and a bounced
flit never overtakes an older one from its source. Flits from other sources
are ejected past a bounce, so one bounce does not make the flits of every
source bounce while the agent drains. Once the oldest bounced flit has
bounced a second time, the last free entry is kept for it, so it is ejected
within one lap of an entry becoming free, even when the agent frees an entry
once a lap just before some other flit arrives.

The ejection test counts a pop of the same cycle: with both entries held
and the head taken, one entry is free, and with one held and taken, both
are. ``agent_out_ready`` comes late in the cycle, so the slot's free test
for an insert (rule 2) takes only the count in the register. A slot whose
flit is ejected only because of the pop therefore leaves the stop empty,
and a stop downstream may fill it. Without the pop, an agent that accepts
in the even cycles finds a flit bounced whenever an earlier flit has
filled the spare entry, although the head leaves in the same cycle.

While stop k's tracker is not empty it raises ``ev_bouncing``. The top
registers the eight flags and returns them to every stop as ``dst_hold``.
A stop sends at most one flit for a held destination in each hold (see
Injection), so once the hold has reached every stop at most seven fresh
flits for stop k arrive before it ends, and the tracker empties as soon as
agent k accepts data. Without the hold, one short stall
of an agent that receives every second cycle leaves the bounced and the
fresh flits alternating for ever, each making a full lap.

A destination is paced while it is held and for 255 cycles after its hold
ends, from the cycle after ``dst_hold`` rises (the pacing is taken from its
counter). A flit for a paced destination is inserted only in an even
cycle (see Token and ring master), or into the stop's own reserved slot.
Every tile leaves reset in the
same cycle and a hop takes two cycles, so paced flits reach their
destination at most every other cycle, whichever stops send them. The
token passes in even cycles too, apart from a late exit (rule 6), so a
claimant's flit in its reserved slot keeps that pattern. When the token could pass in odd cycles, an overloaded
agent that accepts in the odd cycles took the claimant's odd-cycle flit
into the entry that its pop freed, and the next paced flit bounced and
started a hold, nearly once a lap. A paced candidate waits through an odd cycle as it would
for a busy slot, and a flow-through transfer for a paced destination goes
to the skid buffer in an odd cycle. Without the pacing, the flits held back
during a hold reach stop k one per cycle when it ends, an agent that
accepts on alternate cycles takes two of them, and the rest bounce and
raise the next hold, so the agent is served a few flits a lap whatever its
own rate. The window is long, because a sender whose backlog outlasts it
goes back to one flit per cycle and starts the next hold. It ends, because
an agent that has recovered from a stall must again be served one flit per
cycle from one source.

When the destination's agent is slow as its hold ends, the window is
counted in steps of eight cycles instead, so it ends 2,033 to 2,040 cycles
after the hold. The steps are taken in the cycles whose number since the
end of reset is a multiple of eight, in every stop at once. Stop k keeps a
count of its agent's refusals. A run of cycles in which
``agent_out_valid`` is 1 and ``agent_out_ready`` is 0 adds three, up to
11, when it starts, and a cycle in which the agent takes a flit takes one
away, down to 0. The agent is slow while the count is 8 or more. An agent
ready every second cycle while flits wait for it gains one with every
flit and is soon slow, while a stall of any length adds three only, so a
fast agent that stalled is not slow when its hold ends. The stop reports this as ``ev_slow``, the top registers
the eight flags beside the holds and returns them as ``dst_slow``, and a
sender takes the flag of the last cycle of the hold. A single sender at
0.4 flit per cycle to an agent that accepts every second cycle otherwise
sent in bursts each time a 255-cycle window ended, and a flit bounced
within about 100 cycles. Its agent then held up to 14 flits at the end of
a hold of two laps, since a stop sends one flit into each hold. With the
long window such a hold comes about once in 2,100 cycles instead of once
in 300. An agent that stalls and then takes every flit is not slow by the
time its hold ends, so a sender at line rate to it is paced for 255 cycles
after each hold, as before. Lengthening the window
after any hold that came soon after the last one, whatever the agent's
rate, kept such a sender at half its rate when short stalls fell at the
wrong times.

With this, an agent that accepts in every second cycle is served at the
rate offered to it while that rate is below half a flit per cycle, and
close to half a flit per cycle when more is offered.

An agent ready at random is served less. When a flit from the only sender
finds both ejection entries full, every later flit of that sender must
bounce behind it, so the agent gets at most the two buffered flits until
the bounced flit returns a lap later, and the sender is held meanwhile.
How often this happens depends on the agent's readiness and on the
spacing of the arrivals. A sender learns of the destination only from its
hold, so it cannot aim its flits at free entries. We bound the rate on a
cycle model of one sender, the two entries, the lap and the hold (``make
capacity``). Its ideal sender is one cycle away and sees the hold at
once, which no stop can better, and of the arrival patterns tried (every
cycle, three of four, two of three, three of five and every second
cycle) every second cycle gives the most. It gets at most 0.383 flit per cycle to an agent
ready on 60% of the cycles, with a first bounce about once in 26 flits,
and 0.455 on 70%. A sender seven hops up gets 0.328 and 0.422 in the same
model, since the flits already on their way when the hold reaches it
bounce too and it sees the hold end later. With four ejection entries
the ideal sender would get 0.481 and 0.498. A sender that saw the
entries' occupancy a cycle later could send only when its flit is sure
of an entry and never bounce, but the ring carries no such signal, and
the nearest sender, one hop up, would see it three cycles late. The interface note gives the
rates that the testbench holds the ring to and the cases that it misses
(Ejection back-pressure).

Token and ring master
~~~~~~~~~~~~~~~~~~~~~

The ring master sits on link 7 to 0. Even and odd cycles are counted from
the first cycle in which the tiles are out of reset, and the master counts
them from stop 0's tile reset register, as the tiles do. It issues the
first token by setting tok on the slot that enters the link register in an
odd cycle, and watches the token pass every lap on that slot. The slot
reaches stop 0 in the next cycle, so the token passes every stop in even
cycles, and rule 6 keeps it so. A token that left a register late passes
in odd cycles until it next waits in a register or the master moves it.
The master takes a token that enters the link register in an even cycle
off its slot and puts it, with own and own_id, on the slot that enters
the link register in the next cycle, which restores the even parity. It
leaves the token where it is when the slot behind, on ``ring_in`` of stop
7, carries a flit for a held stop, since a claimed token on that flit
would bounce there and wait in a register again, and it tries again at
the token's next pass. While that stop's agent stalls, the slot behind a
token that left its register late has usually bounced there too, so the
token stays in odd cycles until the stall ends and the slot's flit is
ejected. The test is made before stop 7 decides on that slot, so a flit
that stop 7 puts into it is not tested. Without the move, a token that left a register
late while an agent stalled stayed in odd cycles for thousands of cycles
in an overload, and claimants' flits reached the agent between the paced
ones.

Each tile reports a held token (``ev_token_held``, its token register's
valid flag). The master counts the cycles in which the token has not
passed, is not being moved and no tile holds it. When the
count reaches 16 without a pass, the token is lost. The master then issues a
new one in that cycle if it is odd, or else in the next, and in the cycle
of the issue adds one to REGEN_COUNT and raises the ``token_regen`` pulse
to every stop.
A stop drops its claimed or cancelled state on that pulse and makes no claim
in that cycle. The pulse reaches every stop no later than the new token.

TOKEN_DROP removes the token at its next pass (tok and own are cleared in the
slot, and the slot's flit goes on), or, while the master moves it, instead
of putting it on the slot behind. The next regeneration follows one lap
later.

Injection
~~~~~~~~~

``agent_in`` feeds a two-entry skid buffer with a registered ready, so that a
flit can be accepted every cycle. The buffer is a head entry and a spare:
a flit goes straight to the head when the head is free or leaves, and the
spare is loaded and moved up only under back-pressure, so the head needs
no read multiplexer. The ejection buffer has the same structure, and
``agent_out`` is driven from its head. The stop generates ``par`` and ``src`` there,
and decodes ``dst`` into one of seven queues. Each queue holds QUEUE_DEPTH entries of 260 bits (payload and
parity), has its own write-data bus and gives each entry its own clock gate.

The arbiter chooses the candidate for the next cycle and registers the
choice. It picks round robin among the non-empty queues, and a chosen
queue keeps its turn until its flit is inserted. A stop sends one flit into
each hold of a destination: the first flit for destination d that it
inserts in a cycle in which ``dst_hold[d]`` is 1 (a candidate, the bypass
or a flow-through transfer) marks the hold as served, and the mark is
cleared in the first cycle in which ``dst_hold[d]`` is 0. A queue whose
destination's hold is marked is left out of the round robin. A candidate
chosen while its destination was held (a held candidate, from the
registered choice, so a cycle after ``dst_hold``) takes only the stop's own
reserved slot (rule 4). When no queue is chosen, the arbiter offers the
bypass to the next cycle's skid buffer head instead, which is then
inserted unless its destination is held. Every queue whose destination is
not held is empty in that case, so the bypass never overtakes a flit of
its destination. The choice counts this cycle's writes and pops, so a flit
written in one cycle can leave in the next, and a queue of two entries
sustains one flit per cycle to one destination.

The choice never depends on ``agent_in`` within the cycle of the transfer,
whose data arrives 420 ps after the clock. The head's destination is
registered with it in the skid buffer, and the candidate's valid and
destination are resolved from registers in the next cycle.

Flow-through injection. When no queue is chosen and the skid buffer is
empty, the candidate of the cycle is the transfer on ``agent_in`` itself.
Every queue whose destination was not held is then empty and none has a
write pending, so the transfer overtakes no flit of its destination. It is
inserted when its destination was not held in the previous cycle (the same
registered test as the bypass), nor paced in an odd cycle (pacing as it
stood in the previous cycle, so the first odd cycle after the window still
sends the transfer to the skid buffer), and the slot on ring_in is usable,
and then
loads neither skid entry nor any queue entry: the flit's only 272-bit
register load in its source stop is the ring stage register. Otherwise it
enters the skid buffer as any transfer does. Only the candidate's valid and
destination follow ``agent_in`` within the cycle (``agent_in_valid``, the
destination decode and the insert); the data multiplexer's selects stay
registers, the round robin keeps its registered candidate queue (the
transfer's queue is empty, so its choice is the same), and the reservation
sees the transfer only once it is in the skid buffer. ``agent_in_ready``
stays a register and never depends on ``agent_in_valid``. A transfer
addressed to the stop itself is never a flow-through candidate; it enters
the skid buffer and is dropped when it reaches the head. ``agent_in_valid``
opens the tile's entry clock gate, so that the ring stage register is
clocked for a flow-through insert into an empty slot. The ring stage's
payload gate and the skid head's gate sit early in the tree, about 150 ps
before the mean arrival that the port budget counts from, so their enables
keep the destination's test last: the payload gate opens for every transfer
that is offered a usable slot, and a transfer that then does not flow
through loads the payload register under a clear valid bit.

A queue entry's clock gate is enabled by its registered write enable and by
"not bypassed" from the slot decision, so a flit that leaves through the
bypass loads no queue entry. These gates therefore sit low in the tree,
beside their queues.

Ejection buffer and parity
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ejection buffer holds two flits, each entry behind its own clock gate
that opens on the slot decision. The parity of each 64-bit lane is checked
as the flit is ejected, and a mismatch sets bit 263 of the delivered flit and
raises ``ev_parity_err``. PARITY_INJECT makes the stop invert par[0] of the
next flit that it accepts, so the error is found at its destination.

Protocol models
~~~~~~~~~~~~~~~

The slot rules, the order rule and the token are checked in two Murphi
models with rumur (``make model``, outside CI). Every run must end within
five minutes on two threads.

- ``ring_slots`` holds the slot messages at the smallest ring where requests
  collide: three stops with one slot each (no link registers, so a lap is
  three cycles), a two-entry ejection buffer whose agent may stall, a token
  register that keeps a bounced claimed token for two cycles or more, and
  the master's loss count. A message that a state does not expect is an
  error. It checks that there is never more than one token, that no flit
  is lost or duplicated and that each pair's order is kept, with at most
  four flits in flight while every agent may stall for ever, and five
  while one agent stalls. Two further runs bound the agent stalls and
  check progress: with every other agent ready and five flits in flight,
  a busy tracker empties within 12 cycles, and with the starved stop's own
  agent ready and four flits in flight, up to four of them of one pair,
  its queue head is served within 48 cycles.
- ``ring_pipeline`` follows one ejecting stop cycle by cycle with a lap of
  four slots and two upstream sources two registers apart: the registered
  tracker lookahead with the cycle's rank updates, the registered free
  count of the ejection buffer, the two flops of the destination hold, the
  pacing by cycle parity (its window, 255 cycles or about 2,040 after a
  slow agent, abstracted as a flag that may end in any cycle after the
  hold, which covers every length), and the
  master's count against the held-token report over the full 16-cycle lap.
  A source's claim stands for its reserved slot, which passes in even
  cycles, or in odd cycles as after a late exit. It checks that paced
  flits never reach the ejecting stop in consecutive cycles, except a
  paced flit in an odd reserved slot.
- The token part of ``ring_pipeline`` has the eight stops and counts the
  cycle parity from the end of reset. The master issues a regenerated
  token only in an odd cycle. A token register keeps its token unseen
  through odd cycles until it has spent 15 cycles there, as the tile's
  ``held_cycles`` counts them, and then lets it go on the next slot of
  either parity that did not bounce there. The limit is the ring's own,
  since this part has the full lap. The master moves a token that passes
  it in an even cycle to the next slot, keeping own and own_id, unless a
  free choice of the model says that the slot behind carries a flit for a
  held stop. It checks that the token is on a stop's ring_in only in even
  cycles unless it left a register late, and then only in odd cycles until
  it next waits in a register or the master moves it, that a token held in
  the master is there in an odd cycle, that a token
  leaves a register in an odd cycle only after the limit, and that a
  claimed token never stays in its register after the limit while a slot
  that did not bounce passes.

The slot model has no cycle parity, since its lap of three cycles is odd
and a hop takes one cycle. Its token rides any slot, its master issues a
new token as soon as it finds the loss, and its token register lets the
token go on the first slot after the second cycle that does not bounce,
where the ring waits for an even cycle. That register already behaves as
after a late exit, so the late exit has no counterpart to switch there,
and neither have the odd cycles of rule 4, since the slot model has no
pacing.

To show that each rule is needed, ``make model`` clears one switch at a
time and expects the checker to fail with that rule's error (the results of
the last run are in ``runs/model.rst``): without the
destination hold the tracker stays busy, without the source rank or the
fresh flit's source test a flit is delivered ahead of an older one, without
the last entry kept for the retried oldest flit that flit bounces after an
entry was free for it, without pacing paced flits arrive back to back, with
the claimed token taken off its full slot at the next stop (the earlier
form of rule 5) a stop behind a full neighbour is never served, and
without the held-token report, or with the report one cycle late, the
master regenerates a token that is still on the ring. With a stop allowed
to claim its own stale token in the cycle in which it clears it (the
earlier form of rule 7), a token that a stop clears leaves it claimed,
which both models find. Without the move counted as a pass, the master's
count runs a cycle ahead after a move and regenerates a token that is
still on the ring. Without the move itself no property fails, since its
effect is a rate: the model's free choice can keep a late token in odd
cycles for ever. With the token free
to pass in odd cycles (the earlier master and rule 6, and rule 4's
reserved slot in an odd cycle for every claim), a token register lets its
token go in an odd cycle, and a claimant's paced flit in an odd cycle
reaches the ejecting stop right behind another paced flit. Without the
late exit, a claimed token stays in its register while slots that did not
bounce pass, because the model may bounce every even slot as the paced
flits of a stalled agent do. Both models also carry the held candidate,
the reserved slot from the token register and the pop in the ejection
test, and the slot model checks that a stop behind a full neighbour,
whose destination is held again and again, is served within its limit of
waiting. Without the held candidate that check fails. In the pipeline
model only, a claimant's reserved slot leaves it empty without the
register's reserved slot. Counting the pop or not, the models find no
fault.

The late exit has a cost that the pipeline model shows. Counted by the
spacing check, a claimant's paced flit in an odd reserved slot reaches
the ejecting stop right behind an even one, which is the overload case
that the even-cycle token removed. It now needs a token that has waited
15 cycles in a register, so the check passes over that flit.

Neither model now shows that a stop must send only one flit into each
hold, and the run that clears that rule is a listed miss of ``make
model``. The pipeline model showed it with its free claim while every
claimant could insert in odd cycles, but its lap of four has only two
slots of the paced parity, too few for one source's held flits to keep
the tracker busy, while the ring has eight. With odd claims at two flits
of a source it finds no fault either. The slot model has one candidate a
stop, so it leaves out the round robin, the kept turn and the hold marks
of the bypass and the flow-through, and neither model has ev_wait. The
models do not show the rates that pacing is for, which the served run of
the testbench checks.

A regeneration pulse two cycles late lets a stop keep a claim on a token
that no longer carries it, so the pulse must reach every stop within one
cycle of the new token, as the top does.

Decided while modelling:

- The ejection test may count this cycle's pop while the slot's free test
  for an insert does not. The models find no fault with the pop counted in
  every cycle or in none.
- The tracker lookahead must carry the cycle's rank updates. Without them,
  two returning flits ejected in a row break the density of the age ranks.
- The hold may arrive two cycles after the tracker fills (one flop in the
  tile and one in the top) without losing order or a flit.
- The loss count is one lap of cycles in which the token has not passed
  and no stop holds it. A token that left a register late passes the
  master in an even cycle, so a count one cycle short finds the loss in
  an odd cycle, one cycle before that pass, and regenerates a token that
  is still on the ring.
- The master's move must reset the loss count as a pass does.
- The master's wait for an odd cycle after a loss is used. TOKEN_DROP
  removes a token that left a register late at its pass, in an even
  cycle, and the loss is then found in an even cycle. Before the late
  exit every pass was in an odd cycle and the wait was never used.

Left out: the payload, parity, counters, registers and resets, more than
three stops in the slot model, queue depths other than 2, the skid
buffer's timing, pacing, cycle parity and the late exit in the slot
model, the pacing of the bypass and the flow-through transfer, the lap of
waiting before a claim and the 15 cycles that a late claim needs in the
ejection part, and a token drop while flits bounce at two stops at once.
To end within five minutes the slot model also leaves out five flits in
flight while more than one agent stalls, and five flits in the
starvation run. The full-neighbour run, with seven flits, is the only
starvation run past four flits, and the earlier form of rule 5 is shown
to fail only there. The pipeline runs at three flits of a source keep
every claim's reserved slot in even cycles, and odd claims are checked at
two flits of a source.

Top
---

- ring_link (8): the link register between two stops. The header is always
  clocked, and the payload loads only when the incoming slot is valid, through
  a clock gate beside the register. Its enable is the upstream tile's
  ``ring_out`` valid bit, which leaves the tile from a flop at its east edge.
- ring_master: token issue, loss detection and regeneration, TOKEN_DROP.
- ring_starve: per stop, counts consecutive cycles of ``ev_wait`` against
  STARVE_THRESHOLD, sets the sticky flag, counts the event once per wait and
  raises an alert that reaches ``reg_irq`` through a synchronizer in the
  ``reg_clk`` domain.
- ring_counters: the five 32-bit counters of each stop, from event outputs
  that each tile registers.
- ring_regs: the register file in the ring clock domain.
- reg_port: the ``reg_clk`` side of the register port. The four-phase
  handshake crosses to the ring domain through sync_2ff in each direction.
  Address, write data and read data cross as held data, qualified by the
  synchronized handshake.

Clocks, resets and modes
------------------------

=========  ==============  ===========  ==========
Clock      Port            func         shift
=========  ==============  ===========  ==========
clk        clk             943 ps       10 ns
reg_clk    reg_clk         5 ns         10 ns
=========  ==============  ===========  ==========

The two clocks are asynchronous. Setup uncertainty is 28 ps and hold
uncertainty 8 ps for both in both modes. In mode func ``scan_en`` is 0, and
in mode shift it is 1. Setup is timed at SS (0.63 V, 100 C) and hold at SS
and FF, with 5% derates.

The tile's timing views model mode func only. The top's shift paths
through the tiles (scan_in through each tile's chains to scan_out) are
therefore timed in the flat run, which reads every tile's netlist and SPEF
with the top's shift constraints (``make flat-timing``), and the top's own
sign-off in mode shift covers its own chains and the ports.

Every register has a synchronous reset or none (payload registers), because
no ASAP7 scan flop has an asynchronous reset.

- ``rst_n`` passes a sync_2ff in the top and reaches each tile through one
  register placed near it. Its minimum length is 32 ``clk`` cycles, which
  covers the synchronizer, the distribution register, the master's wait for
  the tiles and a margin for the link registers.
- ``reg_rst_n`` passes a sync_2ff in the ``reg_clk`` domain. Its minimum length
  is 8 ``reg_clk`` cycles, which covers its synchronizer and the crossing of
  the handshake's idle state to the ring side.
- A ring reset alone discards every flit and restarts the token.
  ``agent_in_ready`` and ``agent_out_valid`` stay 0. The ring side's
  acknowledge and read-data hold follow the handshake and are reset only from
  the register port's reset, so an acknowledged access completes with its data
  and is never cut into a short pulse. An access that is not yet performed
  waits for the end of the reset.
- A register-port reset alone leaves the ring running. The port accepts
  nothing until its handshake with the ring side has returned to idle.

Full scan: every flop is a scan flop and every clock gate's test enable is on
``scan_en``. Each tile has four chains, and the top three in the ring domain
and one in the ``reg_clk`` domain. The top's ``scan_in[35:0]`` and
``scan_out[35:0]`` carry tile k on bits 4k+3 to 4k and the top's own chains
on bits 35 to 32.

Sizes and floorplan
-------------------

The first synthesis of the tile (LVT, scan-capable flops, before the scan
swap) counted these cells.

=============  ===========  ========  ============  ==================
QUEUE_DEPTH    Cells        Flops     Clock gates   Area (um2)
=============  ===========  ========  ============  ==================
2              16,735       5,324     21            2,878
3              20,719       7,172     28            3,519
=============  ===========  ========  ============  ==================

Depth 3 is nearer the planned 28,000 cells, so it is the RTL default. The
placed power estimate of the three workloads can still rule it out (the
neighbour ratio), in which case the default returns to 2. The planned size
is corrected to the count, with nothing padded: about 20,700 cells a tile
and 15,400 for the top's own logic, so about 181,000 cells in all at
synthesis, before scan, clock tree and repair buffers.

RTL freeze. The RTL is frozen at commit ``254a55d``: from then on an RTL
change needs a reason from a report, a review or a failing test. The frozen
RTL's first synthesis counts 20,867 cells, 7,161 flops, 36 clock gates and
3,496.2 um2 a tile, and 14,999 cells, 3,820 flops and 59 clock gates for the
top's own logic. The tile outline below and the top's die (105,600 um2) are
frozen with it (``runs/freeze.rst``).

Tile outline. The scan swap adds about 523 um2, so the core at 60%
utilization is (3,519 + 523) / 0.60 = 6,737 um2, a square of 82.08 um on
the placement grid, and the die is 84.24 um square with a 1.08 um margin.
The 60% is measured on the synthesized netlist with its scan flops, before
taps, clock tree, hold and repair buffers (59.6% for the frozen RTL, 60.8%
for the flow-through RTL). That is the requirement, and the outline stays
frozen at it.

The routed figure is reported beside it by ``make utilization``, split into
registers, logic, clock tree, port, repair and hold buffers and taps, but
it has no bar of its own. What the flow adds after the outline is fixed
follows from timing closure, and sign-off already judges what it costs:
routing and DRC, setup and hold, slew, IR drop and the power ratios. A band
on the routed figure would judge the same layout a second time with a
number that no requirement or derivation gives. ``make utilization``
fails instead when the routed core is not the outline step's square or a
cell is not placed. The placed tile in CI is held within 5 points of the
60% (``check-floorplan``), because global placement adds only taps and
port buffers (62.3% placed against 60.8% synthesized), while an outline derived without the scan
growth (7.8 points) or from a stale netlist would show there.

Tile pins. ring_in stands on the west edge and ring_out on the east edge at
the same heights, so that each link runs straight across its channel. The
agent pins are on the north edge, agent_out on the west half above the
ejection buffer and agent_in on the east half above the skid buffer. clk is
at the middle of the south edge with the entry clock gate fixed beside it,
and the other control, event and scan pins sit beside it. Placement
follows the pins: the queues surround the arbiter, which reads all seven
queue heads, and the ring stage register sits at the east edge. The plan
put the queues to the north-east and south. They are left where the placer
puts them, around the arbiter, because every queue head is a 260-bit bus
into the arbiter's candidate multiplexer and every queue's write bus comes
from the skid head, so 14 buses of 260 bits meet there, while the ring
stage needs only the one candidate bus.

Top. Two rows of four tiles, the upper row R0 (stops 0 to 3 west to east)
and the lower row R180 (stops 4 to 7 east to west), with channels of at
most 12 um for the link registers, end columns for links 3 to 4 and 7 to 0
and a spine between the rows for the clock root and the top's logic.
With 84.24 um tiles, 12 um channels and end columns of about 20 um, a row
is about 4 x 84.24 + 3 x 12 + 2 x 20 = 413 um, and the die is 440 um wide
on the 40 um bump grid. Two rows, a spine of about 40 um and port-buffer
bands of about 15 um give about 238 um, so the die is 240 um high. The
bumps stand at x = 20 + 40i and y = 20 + 40j um, VDD on even columns and
VSS on odd ones.

The clock, reset and register-port pins of the top stand on the west edge
at the middle of the spine, clk at its centre. The scan pins stand at the
spine's height on the edge nearer to the chain that they serve: on the east
edge for stops 2 to 5 (bits 23 to 8) and the top's chain 34, on the west
edge for the rest. The top's clock is a
buffered trunk along the spine from a root at its middle, with one column
buffer under each pair of facing tiles, so that every tile clk pin is four
buffers from the root. The top's registers hang on taps of the trunk,
padded to arrive one tile insertion after the tile pins.

The top's own logic (the register port, the register file, the counters,
the starvation monitors and the master, about 15,000 cells) is not fenced,
and the placer gathers it at the west end of the spine. That follows the
data flow. The register port's pins are on the west edge, and every read
goes from the register file through one 32-bit multiplexer over the
8 x 5 counters, so the counters sit with the register file and the read
path stays short. What crosses the spine instead are the stops' event
outputs, eight single bits a stop (64 wires in all), each launched by a
register in its tile with 500 ps of its 943 ps budget for the wire, and
the master's few control lines back to the stops, among them the hold and
slow-agent flags (16 lines into each tile). If the counters were
spread beside their stops, the event wires would shorten, but the read
path would become 32-bit multiplexers at each of the four tile columns
joined by a read bus along the spine, and the counters would join four
clock taps instead of one. The cost of the cluster is clock skew, since
its registers hang on one early tap group near the west end, and the
trunk's padded taps meet it (skew 76.3 ps flat, port skew 15.3 ps).

Budgets
-------

Tile ports, against the 943 ps period. Hold delays are 0 on every port
but the ring link and the agent inputs. ring_out must change no sooner
than 50 ps after the mean arrival, and ring_in gets the same 50 ps as its
minimum, since the link register between them is balanced against the
tiles' mean arrival and the top's timing holds it there with the tiles'
views. The agent inputs may change 15 ps before the mean arrival, because
the end columns' tiles are clocked up to 13 ps after the tiles' mean at FF
with OCV on the top's trunk.

==============================  ==============  ==========================================
Port                            Delay (ps)      Derivation
==============================  ==============  ==========================================
ring_in (input)                 120             link register clock-to-output and channel
ring_out except valid (output)  80              channel wire and link register setup
ring_out[256], valid (output)   693             at the pin within 250 ps, to enable the
                                                link's payload gate (943 - 250)
agent inputs                    440             380 ps at the agent, 40 ps for the
                                                top's port buffers and wire, and 20 ps
                                                for the middle columns' early clock
agent outputs                   420             380 ps at the agent and 40 ps for the
                                                top's port buffers and wire
control inputs from the top     300             from the top's registers in the spine
ev_* outputs                    500             into the top's counters and master
scan ports                      377 (func),     40% of the period
                                4,000 (shift)
==============================  ==============  ==========================================

Clock. The insertion delay is at most 595 ps from the root in the spine,
planned as 200 ps to a tile's clock pin and at most 350 ps inside, with
skew at most 100 ps overall and 80 ps inside a tile.

IR drop. 3% at 1.25 times full-load power is 2.4% at full-load power,
shared as 0.8% inside a tile and 1.6% from the bumps to the tile pins.

Energy per flit. Both power ratios compare workloads that move 2.0 flits
per cycle. Counting 272-bit register loads, full load spends about 20 a
cycle (8 ring stages, 8 links, and the skid and ejection entries of two
flits, since with every slot full a flit seldom finds its slot free on
arrival) and the neighbour pair about 6 (ring stage, link and ejection
entry for each of two flits a cycle, with the flow-through insert loading
neither skid entry nor queue entry), so the pair ratio is about 30% before
idle power and the other fixed work of a flit (port buffers, parity
generation and check, the data multiplexers), and the idle power must stay
near 5% of full load.
