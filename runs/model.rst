Protocol models
===============

``make model`` on the model files of the commit that adds this record
(parent ``aadd7d6``), rumur 2025.02.02 with 4 threads under ``nice -n 19``
and a 300 s time-out for each run. The machine was shared with a layout
run (load about 9 on 15 cores), so the timings are not those of a quiet
machine.

Both models now follow the ejection rules of the specification (Ejection
and order). A fresh flit is ejected when the tracker holds no entry from its
source and an entry is free. A returning flit with src_rank 0 is ejected when
an entry is free, and one that bounces again is marked as retried. While the
oldest entry is retried, every other flit needs both entries free. Each
tracker entry carries the retried mark, as in the RTL.

- ``ring_slots`` clears the wait count in every cycle without a candidate
  (specification, Slot decision, rule 4), so a stop whose flit is for a held
  destination starts counting again when the hold ends.
- ``ring_pipeline`` paces the sources of the ejecting stop. The hold loads a
  count of 15, and while the destination is held or the count runs, a source
  that inserted does not choose that queue in the next cycle. Its token part
  has no wait count, since whether a stop has a candidate that has waited
  long enough is a free choice in every cycle, so the new definition of
  waiting changes nothing there.
- ``ring_slots`` has no pacing. In the cycle after an insert the stop's wait
  count is 0 and it holds no claim, so a paced cycle looks to the ring like
  an agent that offers its next flit one cycle later, which the model
  already allows. Only the starvation watch would differ, by that one cycle.
- Both models check the bound given with the kept entry: once an entry is
  free for the retried oldest flit, it leaves on its next pass, so within
  one lap. A model-only flag records the free entry and is cleared when the
  oldest flit leaves. The slot model watches WATCH_STOP.

Every other check stays: one token, no flit lost or duplicated, each pair's
order, the deadlock check, dense src_rank and age_rank, the busy tracker
bound, the queue head bound and the regeneration checks.

Tracker lookahead
-----------------

The first pipeline run on the new rules failed within a second with
``age_rank not dense``. The model registered the next slot's tracker entry
from the tracker as it stood at the start of the cycle, so the lookahead
missed that cycle's rank updates. The RTL (stop_order) registers it after
them. The trace of ``pipeline_stale_lookahead``, which keeps that form, is
14 cycles long:

- a flit of source 1 and then two flits of source 2 bounce on a full buffer
  (age_rank 0, 1 and 2);
- the agent frees an entry in each of the next cycles, and the flit of
  source 1 is ejected on its return;
- the first flit of source 2 follows in the next cycle with a lookahead
  age_rank of 1, although it is now 0, and takes the one free entry;
- the rank update lowers only the ranks above 1, which leaves the last entry
  at age_rank 1 on its own.

Under the earlier rule this could not happen. A returning flit ejected in
the cycle after another found at most one free entry and then needed
age_rank 0, which the stale copy gives only to a flit that was already the
oldest. One free entry is now enough. We changed the lookahead to take the
rank updates, as the RTL does, and kept the old form as the switch
LOOKAHEAD_UPDATE (run ``pipeline_stale_lookahead``).

This also changes the result of ``pipeline_pop_in_free_count``. Its earlier
failure (``age_rank not dense``) came from the same stale lookahead, and with
the lookahead as built, counting this cycle's pop breaks nothing that the
model checks. The free count stays a register for timing, but the note in
the specification (Protocol models) that counting the pop breaks the
density of the age ranks no longer holds.

Safety run
----------

With the new rules and TOKEN_DROP, the slot model's safety run grew from
908,392 to 1,207,331 states and took 293 s (``slots_safety`` with
TOKEN_DROP, run by hand), too close to the time-out. It is now two runs:

- ``slots_safety`` lets every agent stall for ever, without TOKEN_DROP;
- ``slots_token_drop`` drops claimed tokens and keeps every agent but that
  of WATCH_STOP ready, so flits bounce only there.

A token drop while flits bounce at two stops at once is therefore not
covered. TOKEN_DROP is now off by default, so the variants built on the
default (``slots_no_source_order``, ``slots_no_held_report`` and the two new
ones) run without it. ``slots_starvation`` and
``slots_token_leaves_full_slot`` set it, as before.

Runs
----

==============================  ==========  =======  ===========  ==========================================
Run                             Before      Time     States       Verdict
==============================  ==========  =======  ===========  ==========================================
slots_safety                    908,392     160 s    704,196      pass
slots_token_drop                            57 s     361,572      pass
slots_bounces                   246,193     39 s     278,695      pass
slots_starvation                1,013,788   233 s    1,237,188    pass
slots_no_hold                   758,213     148 s    1,329,401    fails as expected: tracker of WATCH_STOP
                                                                  busy for BUSY_LIMIT cycles
slots_no_source_order           655,660     112 s    600,465      fails as expected: flit delivered ahead
                                                                  of an older flit of its pair
slots_no_fresh_source_test                  23 s     184,320      fails as expected: flit delivered ahead
                                                                  of an older flit of its pair
slots_no_kept_entry                         123 s    656,033      fails as expected: oldest retried flit
                                                                  bounces after an entry was free
slots_token_leaves_full_slot    693,418     142 s    812,593      fails as expected: queue head of
                                                                  WATCH_STOP waits STARVE_LIMIT cycles
slots_no_held_report            207,226     29 s     204,218      fails as expected: token regenerated
                                                                  while the old one is on the ring
pipeline                        125,340     24 s     386,616      pass
pipeline_hold_one_flop          81,532      15 s     230,332      pass
pipeline_regen_same_cycle       125,310     23 s     386,586      pass
pipeline_late_held_report       2,345       0 s      2,826        fails as expected: token regenerated
pipeline_late_regen_pulse       6,341       1 s      6,807        fails as expected: claimed token without
                                                                  its claim
pipeline_short_loss_count       2,290       0 s      2,276        fails as expected: token regenerated
pipeline_no_hold                645,122     42 s     723,960      fails as expected: tracker busy for
                                                                  DRAIN_LIMIT cycles
pipeline_no_fresh_source_test               1 s      7,788        fails as expected: flit delivered ahead
                                                                  of an older flit of its source
pipeline_no_kept_entry                      0 s      21,604       fails as expected: oldest retried flit
                                                                  bounces after an entry was free
pipeline_stale_lookahead                    1 s      22,362       fails as expected: age_rank not dense
pipeline_pop_in_free_count      10,334      19 s     276,184      pass (failed before, see above)
pipeline_no_pacing                          10 s     148,016      pass
==============================  ==========  =======  ===========  ==========================================

Before is the state count of the previous record. Every run ends within the
time-out, the longest being ``slots_starvation`` at 233 s. No run of the
design's rules, with every switch set, found an error. The pipeline model
has three times its earlier states, mostly from the pacing count, as
``pipeline_no_pacing`` shows. The states of a failing run depend on the
thread schedule, so they change from one run to the next.

The new variants fail as follows.

- ``slots_no_fresh_source_test`` (7 cycles): stop 1 sends two flits to
  stop 0 while stop 0's buffer holds two flits of stop 2. Stop 1's first
  flit bounces, the agent takes a flit, and stop 1's second flit arrives
  fresh and takes the free entry ahead of the first.
  ``pipeline_no_fresh_source_test`` fails in the same way.
- ``slots_no_kept_entry`` (12 cycles): a flit of stop 0 and then one of
  stop 2 bounce at WATCH_STOP on a full buffer. The older one, stop 0's,
  returns while the buffer is still full and is retried. The agent then
  frees an entry, stop 2's flit passes one cycle ahead of the oldest and
  takes it, and the oldest finds no entry free.
- ``pipeline_no_kept_entry`` (16 cycles): a flit of source 2 and then one of
  source 1 bounce on a full buffer. The flit of source 2 returns to a full
  buffer and is retried in the cycle in which the agent frees an entry, and
  the flit of source 1, one slot behind it, takes that entry. The retried
  flit returns a lap later and finds no entry free.
- ``pipeline_no_hold`` and ``slots_no_hold`` still show the alternating
  pattern. In the pipeline trace source 2 alone sends while the agent
  accepts one cycle in three, and each of its fresh flits bounces behind its
  own returning flit for 24 cycles.

What the models do not show
---------------------------

- Starvation of the oldest bounced flit without the kept entry. While the
  tracker is busy the hold stops every new flit for the stop, so only flits
  already on their way can overtake the oldest, and it is ejected in any
  case. With the kept-entry watch taken out, ``slots_bounces`` and
  ``pipeline`` with KEEP_LAST_ENTRY=false both pass (290,023 and 366,772
  states, run by hand). The models show only that the one-lap bound needs
  the kept entry.
- The need for pacing. No check depends on it, and ``pipeline_no_pacing``
  passes. Pacing sets a rate, and the model's two sources can still fill
  consecutive slots while both are paced. The served rates are checked by
  the testbench (interface note, Ejection back-pressure).
- Pacing of the bypass and of a flow-through transfer. The pipeline model's
  sources are queue counts without a skid buffer, so only the queue choice
  is paced.
- A fresh flit that bounces because the last entry is kept for the oldest.
  At the slot model's size the hold reaches every stop before the oldest
  flit's first return, so no fresh flit arrives after it is retried. The
  pipeline model, with its two-flop hold, reaches this case.

Also left out, as before: the payload, parity, counters, registers and
resets, more than three stops in the slot model, queue depths other than 2
and the skid buffer's timing.
