Protocol models
===============

``make model`` on the model files of the commit that adds this record,
rumur 2025.02.02 with 2 threads under ``nice -n 19`` and a 600 s time-out
for each run. The machine was shared with other long runs (load between 9
and 19 on 15 cores), so the timings are not those of a quiet machine.

Slot-decision repair
--------------------

Both models now follow the slot decision of the tile at ``8e73b66``
(stop_arbiter, stop_resv, stop_slot, stop_order, stop_eject). The tracker
of ``d4953a3`` selects its updates by the ejection outcome last, which the
models do not see. Each new rule is a switch that is true in the design,
and ``make model`` clears one at a time.

======================  ==================================  ==================================
Switch                  Rule                                Run that fails without it
======================  ==================================  ==================================
HELD_CANDIDATE          A flit for a held destination is    ``slots_no_held_candidate``
                        presented, counts towards the
                        claim, keeps its reservation and
                        takes only the stop's own reserved
                        slot
ONE_FLIT_PER_HOLD       No held candidate once the stop     ``pipeline_no_flit_limit_in_hold``
                        has sent one into that hold
REGISTER_RESERVED_SLOT  The stop's own token leaving its    ``pipeline_no_register_reserved_slot``
                        token register on a free slot
                        makes its reserved slot
POP_IN_EJECT_TEST       The ejection test counts this       none, ``pipeline_registered_eject_test``
                        cycle's pop, the insert's free      passes
                        test does not
======================  ==================================  ==================================

Two checks are new:

- A free slot that arrives reserved for its claimant, on ring_in or from
  its token register, never leaves the claimant empty with the claim
  still on it (both models). Rule 3 fills it or rule 8 frees it.
- In the slot model, a stop behind a neighbour that fills every slot, whose
  flits are all for one destination that is held again and again, is
  served within STARVE_LIMIT cycles of waiting. Cycles of a hold into which
  the stop has already sent its flit are not counted, since the stop is
  then held back by design.

Held candidate
~~~~~~~~~~~~~~

The slot model's stop has one candidate, the head of its queues. It is
held when its destination's tracker was busy at the start of the cycle.
A held candidate is presented unless the stop has already sent into that
hold, it counts towards the claim and keeps the claim through rule 8, and
it takes only a free slot reserved for its stop. Its insert sets the
stop's flag for that destination, which is cleared in the first cycle
without the hold. As in stop_arbiter, only a held candidate's insert sets
the flag. The pipeline model's sources do the same, with the held choice
registered from ``dst_hold`` of the previous cycle and the reserved slot
standing as the model's free claim.

Abstracted in the slot model:

- The hold is the destination's busy flag of the previous cycle, without
  the two flops of the tile and the top, and the choice is not registered.
  The pipeline model has both.
- One candidate per stop, so the arbiter's preference for destinations
  that are not held, the loss of the bypass and flow-through while a held
  candidate is chosen, and ``ev_wait`` with the starvation count are not
  modelled.

``slots_held_destination`` sets HOT_TRAFFIC: stop 0 sends only to stop 2,
past stop 1, stops 1 and 2 send only to stop 0, and only agent 0 stalls (at
most two cycles in a row). Four flits of a pair and seven in all may be in
flight. With five, as in the other runs, the old rule passes (37,513
states, by hand), since the stream from stop 0 and the flits that fill
agent 0 do not fit. The run passes with STARVE_LIMIT 48, and by hand with
13 (160,137 states), while 12 fails. Without the held candidate it fails in
51 cycles, and the trace repeats every six:

- agent 0 takes a flit in one cycle of three, and the tracker of stop 0 is
  busy for three cycles and empty for three
- stop 1 waits again after each hold and claims the free token in the
  cycle in which the next hold starts
- the token makes a lap and comes back as the reserved slot in the third
  cycle of that hold, when stop 1 has no candidate, and rule 8 frees it

This is the second form of the defect on the ring, where the claim was
freed a lap later. An earlier run of the same configuration, on another
thread schedule, found the first form, a wait count that every hold resets
before the token passes.

Rule 8 is no longer reached in the slot model. Its stop's one candidate
leaves only by an insert, which releases or cancels the claim, and a held
candidate stays presented. The pipeline model's token part still frees a
claim for want of a candidate.

One flit per hold
~~~~~~~~~~~~~~~~~

Without the limit, ``pipeline_no_flit_limit_in_hold`` fails in 32 cycles on
the drain check (tracker busy for 24 cycles while the agent leaves no flit
waiting). After one flit of source 1, source 2 alone sends, and during one
long hold it claims and sends a held candidate every three cycles. Each of
these fresh flits bounces behind the bounced flit of its own source, so the
tracker never empties, which is the alternation that the hold exists to
end. The trace relies on the pipeline model's free claim. On the ring a
claim needs 16 cycles of waiting and its reserved slot comes a lap later,
so each stop could send about one flit in two laps, and the model shows the
mechanism rather than a rate. The slot model, which has the real claim,
finds no fault without the limit in the bounce run (379,744 states) or the
held-destination run (158,617 states, with the busy watch on), both by
hand, so it does not show the limit to be needed.

Reserved slot from the token register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both models take the reserved test from the token fields alone, whatever
the claim state, on ring_in or in the stop's own token register. Without
the register's case, ``pipeline_no_register_reserved_slot`` fails in four
cycles. A flit of stop 0 carries the token to stop 1, bounces there, and
stop 1 claims the token into its register. In the next cycle its
restricted candidate (paced in an odd cycle, or held) lets the free slot
leave with the claim on it.

The slot model does not reach this case. Its only restricted candidate is
the held one, since it has no pacing, so the case needs a held destination
and, at the claimant, a full ejection buffer and a bouncing flit that
carries the free token. A cover of the case stayed unhit in the safety run
with every agent free to stall (1,388,463 states, on the model before the
hold flags were cleared early), with five flits in flight.

Pop in the ejection test
~~~~~~~~~~~~~~~~~~~~~~~~

Both models count this cycle's pop in the ejection test, with one entry
free when both are held and both when one is held, and the kept entry
taken on the same count. The slot's free test for an insert uses the
count in the register, so a slot ejected only thanks to the pop leaves
the slot model's stop empty, and the pipeline model's token part has a
fourth slot event for it. The pipeline model's ejecting stop never
inserts.

No check depends on the pop. ``pipeline_registered_eject_test`` passes with
the registered count, as the earlier design had it, and so does the slot
model's bounce run (486,607 states, by hand). What the pop is for, the rate
at which an agent that accepts in every second cycle is served, is for the
testbench to measure (served run).

One outcome of the split is reached in both models (cover ``reserved slot
ejected thanks to the pop leaves its claimant``). A claimed token that
reaches its claimant on a flit for the claimant, which is ejected only
thanks to the pop, leaves on an empty slot that is still reserved. The
claimant cannot use it, since its free test does not count the pop, so
the slot goes round a lap closed to every stop. The claimed token reaches
a flit for its claimant only after a bounce elsewhere (rule 6), so this is
rare, and it costs a lap, not a flit.

Model size and speed
~~~~~~~~~~~~~~~~~~~~

The new rules add states, since a held candidate can claim and insert
during a hold. ``slots_safety`` grew from 704,196 to 1,161,888 states and
``pipeline`` from 498,408 to 1,675,800. Two changes keep the runs shorter
without changing what they check:

- Offers and picks that cannot be taken are left out of the rules, since
  they only repeat another successor. ``slots_bounces`` keeps its 405,801
  states with 42% fewer firings.
- The flags of a served hold are cleared as soon as the next cycle's hold
  is known to be off, which brings ``slots_bounces`` to 377,629 states.

The runs now use 2 threads. On 2 threads the old slot model's safety run
already reached the 300 s time-out (700,000 states explored at 291 s). Four
runs of the new models take between 396 and 496 s (``slots_safety``,
``slots_starvation``, ``slots_token_leaves_full_slot`` and
``pipeline_registered_eject_test``), so the time-out is 600 s. The same
runs took 15 to 25% less in an earlier pass on a less loaded machine. The
earlier record's times were taken on 4 threads.

Pacing as built
---------------

The stop tile paces a destination from one cycle after its hold arrives
until 255 cycles after the hold ends. A flit for a paced destination is
inserted only in an even cycle, or into the stop's own reserved slot. In
an odd cycle a paced candidate stays presented and waits, so its wait
count keeps running towards a claim. Every stop resets its phase bit in
the same cycle and a hop takes two cycles, so flits that are paced by
parity reach their destination at most every other cycle, apart from a
flit inserted into a reserved slot in an odd cycle.

- ``ring_pipeline`` abstracts the 8-bit count as a flag that is set in
  every held cycle and that a rule parameter may clear in any cycle once
  the hold has ended. This covers a window of every length, 255 among
  them.
- The cycle parity is the low bit of the slot counter, which runs in every
  cycle from reset. The lap is four slots, so a bounced flit comes back on
  the parity of its first pass.
- The two sources write positions 1 and 3, two registers apart as stops
  are on the ring. With positions 1 and 2 both can insert in one even
  cycle and their flits reach the ejecting stop back to back.
- A source may take a claim in any cycle in which its candidate waits, one
  source at a time, and keeps it until it inserts. The ring needs a lap of
  waiting before a claim, so the model allows more claims than the design.
  In the ejection part this free claim stands for the reserved slot of a
  restricted candidate.
- The spacing check follows every flit inserted in an even cycle while its
  destination is paced (a model-only mark kept through bounces). No two
  such flits may reach the ejecting stop in consecutive cycles. A
  claimant's flit inserted in an odd cycle is not marked unless
  CLAIMANT_SPACING is set.

A restricted candidate in the token part cannot use a free slot unless it
is reserved for its stop, so it waits and claims a free token that rides
an empty slot. The token then leaves as an empty slot reserved for the
claimant, which returns a lap later unless the claim has been cancelled.

CLAIMANT_ANY_SLOT lets a stop that holds a claim insert a restricted
candidate into any free slot instead of only its reserved slot, and both
forms pass. With the register's reserved slot they now differ only for a
stop whose claim was cancelled and which sees its own token again: the
reserved-slot form may insert into that slot, and the any-slot form may
not.

``ring_slots`` still has no pacing. Its lap of three slots is odd and a hop
is one cycle, so a bounced flit returns on the other parity and parity
pacing would not space flits as it does on the ring, and a phase bit
alone doubles the state count.

Runs
----

===================================  ==========  =======  ===========  ==========================================
Run                                  Before      Time     States       Verdict
===================================  ==========  =======  ===========  ==========================================
slots_safety                         704,196     441 s    1,161,888    pass
slots_token_drop                     361,572     163 s    543,046      pass
slots_bounces                        278,695     104 s    377,629      pass
slots_starvation                     1,237,188   496 s    1,222,570    pass
slots_held_destination                           24 s     160,137      pass
slots_no_held_candidate                          20 s     122,266      fails as expected: queue head of
                                                                       WATCH_STOP waits STARVE_LIMIT cycles
slots_no_hold                        1,242,115   209 s    957,527      fails as expected: tracker of WATCH_STOP
                                                                       busy for BUSY_LIMIT cycles
slots_no_source_order                511,822     174 s    560,087      fails as expected: flit delivered ahead of
                                                                       an older flit of its pair
slots_no_fresh_source_test           199,837     68 s     247,121      fails as expected: flit delivered ahead of
                                                                       an older flit of its pair
slots_no_kept_entry                  619,959     205 s    628,453      fails as expected: oldest retried flit
                                                                       bounces after an entry was free
slots_token_leaves_full_slot         807,639     417 s    1,087,360    fails as expected: queue head of
                                                                       WATCH_STOP waits STARVE_LIMIT cycles
slots_no_held_report                 73,009      40 s     138,854      fails as expected: token regenerated while
                                                                       the old one is on the ring
pipeline                             498,408     288 s    1,675,800    pass
pipeline_hold_one_flop               330,304     244 s    1,371,220    pass
pipeline_regen_same_cycle            498,379     288 s    1,675,771    pass
pipeline_late_held_report            2,048       0 s      1,428        fails as expected: token regenerated while
                                                                       the old one is still on the ring
pipeline_late_regen_pulse            7,530       0 s      4,218        fails as expected: claimed token without
                                                                       its claim
pipeline_short_loss_count            2,343       0 s      1,377        fails as expected: token regenerated while
                                                                       the old one is still on the ring
pipeline_no_hold                     1,288,203   156 s    915,366      fails as expected: tracker busy for
                                                                       DRAIN_LIMIT cycles without a stall
pipeline_no_fresh_source_test        28,530      0 s      6,624        fails as expected: flit delivered ahead of
                                                                       an older flit of its source
pipeline_no_kept_entry               11,640      8 s      73,788       fails as expected: oldest retried flit
                                                                       bounces after an entry was free
pipeline_stale_lookahead             49,480      7 s      72,930       fails as expected: age_rank not dense
pipeline_registered_eject_test                   396 s    2,311,202    pass
pipeline_no_flit_limit_in_hold                   299 s    1,706,588    fails as expected: tracker busy for
                                                                       DRAIN_LIMIT cycles without a stall
pipeline_no_register_reserved_slot               0 s      137          fails as expected: free reserved slot
                                                                       leaves its claimant empty
pipeline_no_pacing                   105,107     40 s     323,044      fails as expected: paced flits reach the
                                                                       ejecting stop in consecutive cycles
pipeline_claimant_spacing            95,745      29 s     244,585      fails as expected: paced flits reach the
                                                                       ejecting stop in consecutive cycles
pipeline_claimant_any_slot           498,400     292 s    1,675,800    pass
===================================  ==========  =======  ===========  ==========================================

Before is the state count of the previous record, on the model before the
repair. ``pipeline_registered_eject_test`` replaces
``pipeline_pop_in_free_count``, which set the pop that is now the design
(357,988 states then). Every run has the verdict that ``make model``
expects. The states of a failing run depend on the thread schedule.
No run of the design's rules found an error.

The other failing runs find the errors of the previous record, by the same
mechanisms: without the hold the tracker stays busy, without the source
rank or the fresh flit's source test a flit is delivered ahead of an older
one, without the kept entry the oldest retried flit bounces after an entry
was free, without pacing or with a claimant's odd-cycle flit counted paced
flits reach the ejecting stop back to back, with the claimed token taken
off every full slot the starved stop waits STARVE_LIMIT cycles, and with
the held-token report missing or late, a regeneration pulse late or a
short loss count, the master regenerates a token that is still on the
ring or a stop keeps a claim on a token that no longer carries it.

What the models do not show
---------------------------

- That the one-flit limit is needed, in the slot model. The pipeline model
  shows it with its free claim only.
- The reserved slot from the token register, in the slot model.
- That the pop in the ejection test is needed. Both forms pass, and the
  rates are the testbench's.
- The rates that pacing is for, and the window's length, which no check
  needs.
- Pacing of the bypass and of a flow-through transfer, and the loss of
  both while a held candidate is chosen. The pipeline model's sources are
  queue counts without a skid buffer.
- ``ev_wait``, which leaves out a held candidate, and the starvation
  count.
- The lap of waiting before a claim in the pipeline model.
- Pacing in the slot model, and with it any restricted candidate there
  but the held one.
- Starvation of the oldest bounced flit without the kept entry. The models
  show only that the one-lap bound needs it.
- A token drop while flits bounce at two stops at once.
- A fresh flit that bounces because the last entry is kept, in the slot
  model. The pipeline model reaches this case.

Also left out, as before: the payload, parity, counters, registers and
resets, more than three stops in the slot model, queue depths other than 2
and the skid buffer's timing.
