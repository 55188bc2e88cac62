Protocol models
===============

``make model`` on the model files of the commit that adds this record, rumur 2025.02.02 with 4 threads under ``nice -n 19``
and a 300 s time-out for each run. The machine was shared with a layout
run (load between 7 and 15 on 15 cores), so the timings are not those of a
quiet machine.

Pacing as built
---------------

The stop tile paces a destination from one cycle after its hold arrives
until 255 cycles after the hold ends. The arbiter's count is reloaded to
255 in every cycle in which dst_hold is set and counts down otherwise, and
the destination is paced while the count is not zero. A flit for a paced
destination is inserted only in an even cycle, or into a slot that arrives
reserved for its stop. In an odd cycle a paced candidate stays presented
and waits, so its wait count keeps running towards a claim. Every stop
resets its phase bit in the same cycle and a hop takes two cycles, so flits
that are paced by parity reach their destination at most every other
cycle. A flit inserted into a reserved slot in an odd cycle is the one
exception (see below).

``ring_pipeline`` now follows this rule in place of the earlier gap of one
cycle after each insert (PACE_CYCLES 15).

- The 8-bit count cannot be modelled at this size. We abstract it as a flag
  that is set in every held cycle and that a rule parameter may clear in
  any cycle once the hold has ended. This covers a window of every length,
  255 among them, so a pass also holds for the window as built.
- The cycle parity is the low bit of the slot counter, which runs in every
  cycle from reset. The lap stays at four slots, so a bounced flit comes
  back on the parity of its first pass.
- Source 2 now writes position 3 instead of 2, so that the two sources are
  two registers apart, as stops are on the ring. With the old positions the
  two sources can insert in the same even cycle and their flits reach the
  ejecting stop back to back, so the new check fails on the design (run by
  hand, 119,782 states).
- A source may take a claim in any cycle in which its candidate waits, one
  source at a time, and keeps it until it inserts. The ring needs a lap of
  waiting before a claim, so the model allows more claims than the design.
  The ejection part's free claim stands for the reserved slot: in an odd
  cycle a paced claimant may take the slot only as its reserved slot.
- A new check follows every flit that is inserted in an even cycle while
  its destination is paced, with a model-only mark that the flit keeps when
  it bounces. No two such flits may reach the ejecting stop in consecutive
  cycles. A claimant's flit inserted in an odd cycle is not marked, unless
  the check switch CLAIMANT_SPACING is set.

The token part has a new parameter for a candidate that is paced in an odd
cycle. Such a candidate cannot use a free slot unless its stop holds a
claim, so it waits, and once it has waited long enough it claims a free
token that rides an empty slot. The earlier claim condition allowed a claim
only on a full or bounced slot. The tile (stop_resv) claims a passing free
token in any cycle in which a candidate that has waited long enough does
not insert, whatever the slot carries, so the new case is reachable in the
RTL. The token then leaves as an empty slot reserved for the claimant,
which returns to it a lap later unless the claim has been cancelled.

Reserved slot or any slot
~~~~~~~~~~~~~~~~~~~~~~~~~

Rule 4 of the specification (Slot decision) allows a paced candidate in an
odd cycle only a slot that is reserved for its stop, and stop_slot inserts
on that condition (reserved_here), whatever the claim state. That is the
model's default. The switch CLAIMANT_ANY_SLOT lets a stop that holds a
claim insert in any cycle instead, and both forms pass (``pipeline`` and
``pipeline_claimant_any_slot``). They differ in two cases.

- A claimant's own token leaves its token register in an odd cycle. With
  the reserved-slot form the slot does not arrive reserved on ring_in, so
  the claimant cannot use it. The token leaves as an empty reserved slot,
  and the claimant inserts into it one lap later, again in an odd cycle.
- A stop whose claim was cancelled sees its own token again. With the
  reserved-slot form it may insert into that slot in an odd cycle, and with
  the any-slot form it may not.

The ejection part's free claim covers both forms.

Slot model
----------

``ring_slots`` still has no pacing, but for new reasons. The earlier one no
longer holds, because a paced candidate now waits and counts towards a
claim, which an agent that offers its flit a cycle later does not do.

- Its lap of three slots is odd and a hop is one cycle, so a bounced flit
  returns on the other parity and the even cycles of two neighbours reach a
  stop on different parities. Parity pacing would not space the flits as
  it does on the ring.
- A phase bit alone doubles the state count. ``slots_bounces`` with a phase
  bit that toggles in every cycle reached 557,389 states in 83 s, against
  278,695 in 40 s without (run by hand). ``slots_safety`` and
  ``slots_starvation`` would come to about 1.4 and 2.5 million states,
  past the time-out, before a paced flag is added for each destination.

The slot model therefore shows neither the claim of a free token on an
empty slot nor the starvation bound of a paced stop. The pipeline model's
token part covers that claim for the token and the claim states.

Runs
----

==============================  ==========  =======  ===========  ==========================================
Run                             Before      Time     States       Verdict
==============================  ==========  =======  ===========  ==========================================
slots_safety                    704,196     162 s    704,196      pass
slots_token_drop                361,572     59 s     361,572      pass
slots_bounces                   278,695     44 s     278,695      pass
slots_starvation                1,237,188   231 s    1,237,188    pass
slots_no_hold                   1,329,401   134 s    1,242,115    fails as expected: tracker of WATCH_STOP
                                                                  busy for BUSY_LIMIT cycles
slots_no_source_order           600,465     97 s     511,822      fails as expected: flit delivered ahead
                                                                  of an older flit of its pair
slots_no_fresh_source_test      184,320     26 s     199,837      fails as expected: flit delivered ahead
                                                                  of an older flit of its pair
slots_no_kept_entry             656,033     113 s    619,959      fails as expected: oldest retried flit
                                                                  bounces after an entry was free
slots_token_leaves_full_slot    812,593     141 s    807,639      fails as expected: queue head of
                                                                  WATCH_STOP waits STARVE_LIMIT cycles
slots_no_held_report            204,218     5 s      73,009       fails as expected: token regenerated
                                                                  while the old one is on the ring
pipeline                        386,616     46 s     498,408      pass
pipeline_hold_one_flop          230,332     29 s     330,304      pass
pipeline_regen_same_cycle       386,586     47 s     498,379      pass
pipeline_late_held_report       2,826       0 s      2,048        fails as expected: token regenerated
pipeline_late_regen_pulse       6,807       0 s      7,530        fails as expected: claimed token without
                                                                  its claim
pipeline_short_loss_count       2,276       0 s      2,343        fails as expected: token regenerated
pipeline_no_hold                723,960     120 s    1,288,203    fails as expected: tracker busy for
                                                                  DRAIN_LIMIT cycles
pipeline_no_fresh_source_test   7,788       2 s      28,530       fails as expected: flit delivered ahead
                                                                  of an older flit of its source
pipeline_no_kept_entry          21,604      0 s      11,640       fails as expected: oldest retried flit
                                                                  bounces after an entry was free
pipeline_stale_lookahead        22,362      3 s      49,480       fails as expected: age_rank not dense
pipeline_pop_in_free_count      276,184     37 s     357,988      pass
pipeline_no_pacing              148,016     8 s      105,107      fails as expected: paced flits reach the
                                                                  ejecting stop in consecutive cycles
                                                                  (passed before, see below)
pipeline_claimant_spacing                   7 s      95,745       fails as expected: paced flits reach the
                                                                  ejecting stop in consecutive cycles
pipeline_claimant_any_slot                  46 s     498,400      pass
==============================  ==========  =======  ===========  ==========================================

Before is the state count of the previous record. Every run ends within the
time-out, the longest being ``slots_starvation`` at 231 s. No run of the
design's rules found an error. The slot model's file changed only in a
comment, so its passing runs have the same counts as before. The pipeline
model grew by about 30 percent with the mark on each flit, the pacing flag
and the claim, and ``pipeline_no_hold`` nearly doubled to 120 s. The states
of a failing run depend on the thread schedule, so they change from one run
to the next.

The new and changed failing runs of the pipeline model:

- ``pipeline_no_pacing`` (16 cycles), which passed before. A flit of
  source 2 bounces and raises the hold. Once the hold ends the destination
  is still paced, and source 2 inserts in an odd and then in an even cycle.
  The two flits reach the ejecting stop back to back.
- ``pipeline_claimant_spacing`` (18 cycles). During a hold, source 2's
  candidate, chosen before the hold, waits behind a flit of source 1 and
  takes a claim. After the hold it inserts in an odd cycle with the claim
  and its next flit in the following even cycle, and both reach the
  ejecting stop back to back. The spacing therefore has an exception for
  every claim, in either form of the rule.
- ``pipeline_no_kept_entry`` (14 cycles). A flit of source 2 and then one
  of source 1 bounce on a full buffer. The flit of source 2 returns to a
  full buffer and is retried. The agent then frees an entry, the flit of
  source 1 passes one cycle ahead of the oldest and takes it, and the
  oldest finds no entry free.
- ``pipeline_no_fresh_source_test`` (13 cycles). Source 1 sends three
  flits. The second bounces on a full buffer, the agent frees an entry, and
  the third arrives fresh one slot behind the second and takes the entry
  ahead of it.
- ``pipeline_stale_lookahead`` (10 cycles). A flit of source 1 and then two
  of source 2 bounce (age_rank 0, 1 and 2). The flit of source 1 is ejected
  on its return, and the first flit of source 2 follows in the next cycle
  with a lookahead age_rank of 1, although it is now 0. The rank update
  lowers only the ranks above 1, which leaves the last entry at age_rank 1
  on its own.
- ``pipeline_no_hold`` (29 cycles). Source 1 alone sends while the agent
  accepts one cycle in three, and each of its fresh flits bounces behind
  its own returning flit for 24 cycles.

What the models do not show
---------------------------

- The rates that pacing is for. The spacing check shows only that the
  parity rule, with two-cycle hops and an even lap, keeps paced flits
  apart. Whether an agent that accepts on alternate cycles is then served
  at the offered rate is checked by the testbench (interface note,
  Ejection back-pressure).
- The window's length. Every length passes, so the model neither needs
  nor checks 255 cycles.
- Pacing of the bypass and of a flow-through transfer. The pipeline
  model's sources are queue counts without a skid buffer, so only a queued
  candidate is paced.
- The lap of waiting before a claim. The ejection part lets a waiting
  candidate claim at once, and the token part leaves the wait to a free
  choice.
- Pacing in the slot model, for the reasons above.
- Starvation of the oldest bounced flit without the kept entry. While the
  tracker is busy the hold stops every new flit for the stop, so only flits
  already on their way can overtake the oldest, and it is ejected in any
  case. With the kept-entry watch taken out, ``slots_bounces`` (previous
  record, 290,023 states) and ``pipeline`` (482,218 states) with
  KEEP_LAST_ENTRY=false find no error beyond the covers of the kept entry
  itself (run by hand). The models show only that the one-lap bound needs
  the kept entry.
- A token drop while flits bounce at two stops at once. The slot model's
  safety run leaves out TOKEN_DROP and ``slots_token_drop`` keeps every
  agent but that of WATCH_STOP ready.
- A fresh flit that bounces because the last entry is kept, in the slot
  model. The pipeline model reaches this case.

Also left out, as before: the payload, parity, counters, registers and
resets, more than three stops in the slot model, queue depths other than 2
and the skid buffer's timing.
