Protocol models
===============

``make model`` on the model files of ``f0d38ff``, rumur 2025.02.02 from
Debian's package, with 2 threads under ``nice -n 19`` and a 300 s time-out
for each run. The machine was shared with a layout run on 12 threads and
testbench builds (load between 8 and 15 on 15 cores), so the times are
those of a loaded machine.

Token in even cycles
--------------------

The tile at ``d19d164`` passes the token to every stop in even cycles only.
The master issues it in an odd cycle into the slot that reaches stop 0 next,
a token register lets its token go only in an even cycle, and a paced
candidate has no usable slot in an odd cycle, reserved or not. The pipeline
model follows this in both parts:

- The token part counts the cycle parity from the end of reset, so its
  first token is on stop 0's ring_in in an even cycle. The master issues a
  regenerated token only in an odd cycle, and a loss found in an even cycle
  keeps the count for one more cycle.
- A token in a token register is not seen in an odd cycle. It is freed,
  released, taken or sent on only in an even cycle, so it stays in the
  register for two cycles or more.
- In the ejection part a source's claim stands for its reserved slot, and
  that slot is usable only in an even cycle. A paced candidate waits
  through every odd cycle, claim or not.
- The spacing check follows every flit inserted while its destination is
  paced. A claimant's flit is no longer an exception.

A new invariant checks that the token is on a stop's ring_in only in even
cycles, and that it stands in a stage register only in odd cycles, which
is to say that it leaves a stop or a token register only in even cycles.

The new rule is the switch EVEN_TOKEN, true in the design. Cleared, the
model has the earlier master, the one-cycle token register and rule 4's
reserved slot in an odd cycle. Each part fails with it cleared, so each
run that clears it keeps one part (EJECTION_PATH or TOKEN_PATH set false)
to fail for one reason.

==========================  ========================================  =========================
Run                         Error                                     Trace
==========================  ========================================  =========================
pipeline_token_any_parity   token leaves a token register in an odd   4 cycles
                            cycle
pipeline_claimant_odd_slot  paced flits reach the ejecting stop in    13 cycles
                            consecutive cycles
==========================  ========================================  =========================

In ``pipeline_token_any_parity`` stop 0 inserts into the token's empty slot
in cycle 0. In cycle 2 the flit bounces at stop 1, whose candidate has
waited, so stop 1 claims the token into its register. In cycle 3, an odd
one, the earlier register shows the token to stop 1, which has no
candidate then, so rule 8 frees the token and it leaves on that cycle's
slot.

In ``pipeline_claimant_odd_slot`` the agent stalls with both entries full,
a flit of source 2 bounces and the hold reaches both sources, which then
hold their candidates. Source 1 inserts its held flit under its claim in
an even cycle, and the flit reaches the ejecting stop three cycles later,
in an odd cycle, where it bounces. In that odd cycle source 2 inserts its
own held flit under its claim into the register in front of the ejecting
stop, which sees it in the next cycle, right behind the first. This is
the overload case that the change in the tile removes. A claimant's flit
in an odd cycle arrives among the flits of the other parity, so an agent
that accepts on those cycles takes it, and the next paced flit bounces.

The slot model has no cycle parity, since its lap of three cycles is odd
and a hop takes one cycle. It now keeps a token in the token register
unseen in the cycle after it entered, so the token stays two cycles or
more, and then lets it go on the first slot that does not bounce. The
ring waits for an even cycle instead, which the slot model cannot
express. There the token still rides any slot, the master issues a new
token as soon as it finds the loss, and the odd-cycle case of rule 4 has
no counterpart, since there is no pacing.

Loss count
~~~~~~~~~~

With the exact lap as its count, the master finds a loss only in odd
cycles. TOKEN_DROP removes the token as it passes the master, which is
always in an odd cycle, and the count pauses only while a token register
holds the token, which is always an even number of cycles. A cover of a
loss found in an even cycle stayed unhit in a probe of the pipeline run
(927,852 states), so the master's wait for an odd cycle is never used and
the cover is not part of the model.

The wait makes room for a count one cycle short. ``pipeline_short_loss_count``
(LOSS_LIMIT 15) no longer fails: it explored all 927,852 states in the
first full pass. The short count finds the loss one cycle early, in an
even cycle, and the wait issues the token in the odd cycle in which the
exact count would have. The run is now ``pipeline_loss_count_one_short``
and is expected to pass, and ``pipeline_loss_count_two_short`` (LOSS_LIMIT
14) regenerates a token that is still on the ring, two cycles before it
passes the master. The tile's count is the exact lap.

Switches retired
----------------

- CLAIMANT_SPACING let the spacing check pass over a claimant's flit
  inserted in an odd cycle, and its run showed that counting that flit
  fails. Under the new rule 4 no paced flit is inserted in an odd cycle,
  so the check counts every paced flit. The run that showed the fault is
  now ``pipeline_claimant_odd_slot``, which clears the rule itself.
- CLAIMANT_ANY_SLOT let a claimant insert a restricted candidate into any
  free slot instead of only its reserved slot, and both forms passed. The
  case it varied was a paced candidate in an odd cycle, which no longer
  has any usable slot. What remains is the held candidate, which rule 4
  gives only its own reserved slot, so the any-slot form is no longer a
  form of the design. Its run was one of the five that took more than
  300 s.

One flit per hold no longer shown
---------------------------------

``pipeline_no_flit_limit_in_hold`` no longer fails. It explores 1,038,150
states without an error, so ``make model`` reports it as a miss. Before
the change it failed in 33 cycles: source 2 claimed and sent a held
candidate every three cycles, and each fresh flit bounced behind the
bounced flit of its own source, so the tracker never emptied. Held flits
now go only into even cycles, and the lap of four has only two
slots that reach the ejecting stop on that parity. Two flits of one
source can hold them, and the agent, ready in every cycle, takes each
returning oldest flit, so the tracker empties. A probe with covers on the
drain count found the longest busy run at 10 or 11 cycles with the limit
and without it (927,852 and 1,038,150 states), well inside DRAIN_LIMIT
(24), so no smaller limit tells the two apart either.

The ring has eight slots of that parity in a lap, so the alternation may
still be possible there, and the limit stays in the design. Showing it
needs a larger lap in the pipeline model or a held flit in the slot model
that is paced, and both cost states. The slot model did not show the
limit before the change either.

Runs cut to five minutes
------------------------

On the last record five runs took 302 to 486 s on 2 threads. Two of them
no longer exist or no longer need a cut (``pipeline_claimant_any_slot`` is
retired, and ``pipeline_registered_eject_test`` fell from 2,063,982 to
1,268,028 states with the new rule). The other three are cut:

==============================  ====================  ==========================  ===================  ==================================
Run                             Before                Cut                         After                Left out
==============================  ====================  ==========================  ===================  ==================================
slots_safety                    1,161,888 states,     FLIT_LIMIT 4                141,857 states,      five flits in flight while more
                                444 s                                             35 s                 than one agent stalls
slots_starvation                1,222,570 states,     FLIT_LIMIT 4                171,249 states,      five flits in flight in the
                                486 s                                             52 s                 starvation run of ordinary traffic
slots_token_leaves_full_slot    1,038,056 states,     the full-neighbour traffic  158,376 states,      the earlier rule 5 under ordinary
                                362 s                 of slots_held_destination   22 s                 traffic
==============================  ====================  ==========================  ===================  ==================================

- ``slots_safety`` lets every agent stall for ever, and the fifth flit
  multiplies its states by eight. Five flits are still checked with one
  stalling agent (``slots_token_drop``, ``slots_bounces``) and in
  ``slots_held_destination``.
- ``slots_starvation`` keeps the token drop and four flits of one pair, so
  a pair can still fill the ring while the starved stop is idle, but the
  starved stop's own flit and four others no longer fit. Five flits with
  the pair depth cut to three, with the other agents' stalls cut to one
  cycle, or without the drop still had at least 920,000, 460,000 and
  660,000 states (explored and queued when each probe was stopped). Seven
  flits are checked behind a full neighbour in ``slots_held_destination``.
- ``slots_token_leaves_full_slot`` fails under the full-neighbour traffic
  in about 50 cycles (54 in the run below, 51 in a probe). Stop 1 claims
  the token on a flit from stop 0 to stop 2, takes it into its token
  register because the slot is full, and stop 0 fills every slot that
  stop 2 empties, so the token never finds an empty slot and stop 1
  waits 48 cycles. Under ordinary traffic at four flits the earlier rule
  passes (153,410 states), so the run needs the full-neighbour traffic
  or five flits.

Five covers need five flits in flight (a claim on a flit that bounces at
the claimant, a claimant's token on a full ring, a returning flit that
bounces again while its source has an older one or while the last entry is
kept, and a reserved slot ejected thanks to the pop). FULL_COVERS makes
them count only in runs with five or more. ``slots_token_drop`` and
``slots_bounces`` reach the first four. The last one they no longer reach
since the token register keeps its token two cycles: the first full run of
``make model`` on ``dff0a07`` failed both on that cover alone, where the
previous record's runs had reached it. Only the agent of WATCH_STOP stalls
in those runs, so the cover no longer counts in a run with
OTHER_AGENTS_READY. ``slots_held_destination`` (seven flits) and the
pipeline model still reach it.

State packing is off in the generated checker. It only saves memory, and
these models need little (about 120 MB at most). The pipeline run took 156
s packed and 122 s unpacked on a machine with a rising load.

Earlier rules
-------------

Held candidate
~~~~~~~~~~~~~~

The slot model's stop has one candidate, the head of its queues. It is
held when its destination's tracker was busy at the start of the cycle.
A held candidate is presented unless the stop has already sent into that
hold, it counts towards the claim and keeps the claim through rule 8, and
it takes only a free slot reserved for its stop. An insert for a held
destination sets the stop's flag for it, which is cleared in the first
cycle without the hold. The pipeline model's sources do the same, with
the held choice registered from ``dst_hold`` of the previous cycle and the
reserved slot standing as the model's free claim. There a flit chosen
before the hold can still be inserted in its first cycle, and it marks the
hold as stop_arbiter does (cover ``flit chosen before the hold marks
it``).

In the slot model the hold is the destination's busy flag of the previous
cycle, without the two flops of the tile and the top, and the choice is
not registered. The pipeline model has both.

``slots_held_destination`` sets HOT_TRAFFIC: stop 0 sends only to stop 2,
past stop 1, stops 1 and 2 send only to stop 0, and only agent 0 stalls (at
most two cycles in a row). Four flits of a pair and seven in all may be in
flight. Without the held candidate, ``slots_no_held_candidate`` fails on
the starvation watch. In the trace of the earlier record agent 0 took a
flit in one cycle of three, its tracker was busy for three cycles and
empty for three, and stop 1 waited again after each hold but never long
enough to claim before the next hold started.

Rule 8 is not reached in the slot model. Its stop's one candidate leaves
only by an insert, which releases or cancels the claim, and a held
candidate stays presented. The pipeline model's token part still frees a
claim for want of a candidate.

Reserved slot from the token register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both models take the reserved test from the token fields alone, whatever
the claim state, on ring_in or in the stop's own token register. Without
the register's case, ``pipeline_no_register_reserved_slot`` fails in five
cycles. A flit of stop 0 carries the token to stop 1 and bounces there,
and stop 1 claims the token into its register in cycle 2. The register
keeps it unseen through cycle 3, and in cycle 4 the held candidate of stop
1 lets the free slot leave with the claim on it. The slot model does not
reach this case.

Pop in the ejection test
~~~~~~~~~~~~~~~~~~~~~~~~

Both models count this cycle's pop in the ejection test, and the slot's
free test for an insert uses the count in the register, so a slot ejected
only thanks to the pop leaves the stop empty. No check depends on the pop:
``pipeline_registered_eject_test`` passes with the registered count. What
the pop is for, the rate at which an agent that accepts in every second
cycle is served, is for the testbench to measure (served run).

Pacing
~~~~~~

``ring_pipeline`` abstracts the 8-bit pacing count as a flag that is set in
every held cycle and that a rule parameter may clear in any cycle once the
hold has ended, which covers a window of every length. The cycle parity
of the ejection part is the low bit of the slot counter, which runs in
every cycle from reset, and the lap of four brings a bounced flit back on
the parity of its first pass. The two sources write positions 1 and 3, two
registers apart as stops are on the ring. A source may take a claim in
any cycle in which its candidate waits, one source at a time, and keeps it
until it inserts, so the model allows more claims than the ring, where a
claim needs a lap of waiting.

Runs
----

==================================  ======  =============  =====  =========  ==========================================
Run                                 Before  States before  Time   States     Verdict
==================================  ======  =============  =====  =========  ==========================================
slots_safety                        444 s   1,161,888      35 s   141,857    pass
slots_token_drop                    161 s   543,046        164 s  618,016    pass
slots_bounces                       100 s   377,629        98 s   388,895    pass
slots_starvation                    486 s   1,222,570      52 s   171,249    pass
slots_held_destination              25 s    160,137        23 s   169,496    pass
slots_no_held_candidate             19 s    113,241        19 s   126,020    fails as expected: queue head of
                                                                             WATCH_STOP waits STARVE_LIMIT cycles
slots_no_hold                       207 s   947,534        214 s  1,059,495  fails as expected: tracker of WATCH_STOP
                                                                             busy for BUSY_LIMIT cycles
slots_no_source_order               172 s   566,335        171 s  629,844    fails as expected: flit delivered ahead of
                                                                             an older flit of its pair
slots_no_fresh_source_test          71 s    271,322        43 s   163,556    fails as expected: flit delivered ahead of
                                                                             an older flit of its pair
slots_no_kept_entry                 201 s   628,370        197 s  686,469    fails as expected: oldest retried flit
                                                                             bounces after an entry was free
slots_token_leaves_full_slot        362 s   1,038,056      22 s   158,376    fails as expected: queue head of
                                                                             WATCH_STOP waits STARVE_LIMIT cycles
slots_no_held_report                40 s    140,689        37 s   139,260    fails as expected: token regenerated while
                                                                             the old one is on the ring
pipeline                            258 s   1,504,832      123 s  927,852    pass
pipeline_hold_one_flop              181 s   1,068,598      91 s   689,564    pass
pipeline_regen_same_cycle           264 s   1,504,803      121 s  927,823    pass
pipeline_late_held_report           0 s     1,468          0 s    1,500      fails as expected: token regenerated while
                                                                             the old one is still on the ring
pipeline_late_regen_pulse           1 s     4,218          0 s    4,542      fails as expected: claimed token without
                                                                             its claim
pipeline_loss_count_one_short       0 s     1,341          120 s  927,852    pass
pipeline_loss_count_two_short                              0 s    1,266      fails as expected: token regenerated while
                                                                             the old one is still on the ring
pipeline_no_hold                    156 s   920,404        116 s  929,664    fails as expected: tracker busy for
                                                                             DRAIN_LIMIT cycles without a stall
pipeline_no_fresh_source_test       2 s     14,847         0 s    7,352      fails as expected: flit delivered ahead of
                                                                             an older flit of its source
pipeline_no_kept_entry              5 s     49,517         8 s    93,854     fails as expected: oldest retried flit
                                                                             bounces after an entry was free
pipeline_stale_lookahead            4 s     49,157         6 s    78,869     fails as expected: age_rank not dense
pipeline_registered_eject_test      344 s   2,063,982      157 s  1,268,028  pass
pipeline_no_flit_limit_in_hold      288 s   1,684,388      135 s  1,038,150  miss: no error found, expected tracker
                                                                             busy for DRAIN_LIMIT cycles
pipeline_no_register_reserved_slot  0 s     202            1 s    202        fails as expected: free reserved slot
                                                                             leaves its claimant empty
pipeline_no_pacing                  57 s    414,879        6 s    81,602     fails as expected: paced flits reach the
                                                                             ejecting stop in consecutive cycles
pipeline_token_any_parity                                  0 s    21         fails as expected: token leaves a token
                                                                             register in an odd cycle
pipeline_claimant_odd_slot                                 23 s   248,875    fails as expected: paced flits reach the
                                                                             ejecting stop in consecutive cycles
==================================  ======  =============  =====  =========  ==========================================

Before is the time and state count of the previous record, on the model
before the token moved to even cycles and before the cuts, on 2 threads
with state packing. ``pipeline_loss_count_one_short`` was
``pipeline_short_loss_count`` there. The states of a failing run depend on
the thread schedule. Every run has the verdict that ``make model`` expects
except ``pipeline_no_flit_limit_in_hold``, the listed miss above, so
``make model`` ends with an error. No run of the design's rules found an
error. One run is past the 200 s that we aim for, ``slots_no_hold`` (214
s), and ``slots_no_kept_entry`` (197 s) is close. Both fail as expected,
and their errors lie deep in their state spaces.

In the first full pass, on ``dff0a07``, the passing runs took the same
times to within a few seconds. Four runs missed their verdicts there:
``slots_token_drop`` and ``slots_bounces`` on the cover of the reserved
slot ejected thanks to the pop, ``pipeline_short_loss_count``, which
passed, and ``pipeline_no_flit_limit_in_hold``. ``f0d38ff`` changed the
first three as described above.

The other failing runs find the errors of the previous record, by the same
mechanisms: without the hold the tracker stays busy, without the source
rank or the fresh flit's source test a flit is delivered ahead of an older
one, without the kept entry the oldest retried flit bounces after an entry
was free, without pacing paced flits reach the ejecting stop back to back,
with the claimed token taken off every full slot the stop behind a full
neighbour waits STARVE_LIMIT cycles, and with the held-token report missing or late, a
regeneration pulse late or a count two cycles short, the master regenerates a
token that is still on the ring or a stop keeps a claim on a token that no
longer carries it.

What the models do not show
---------------------------

- That the one-flit limit is needed. The pipeline model no longer shows it
  (see above), and the slot model never did.
- The ring's wait for an even cycle in the token register, in the slot
  model, which has no cycle parity. It keeps only the two cycles.
- The master's wait for an odd cycle after a loss, which no run of the
  design's count reaches, and that the count must be the full lap, since
  one cycle short passes.
- The reserved slot from the token register, in the slot model.
- That the pop in the ejection test is needed. Both forms pass, and the
  rates are the testbench's.
- The rates that pacing is for, and the window's length, which no check
  needs.
- Pacing of the bypass and of a flow-through transfer, and their marks of
  a hold. The pipeline model's sources are queue counts without a skid
  buffer.
- ``ev_wait`` and the starvation count.
- That a candidate must keep its turn until it is inserted. Neither model
  has a second queue whose inserts could end a held candidate's run of
  waiting.
- That a flit chosen before the hold must mark it. The pipeline model
  reaches the case, and it passed with only a held candidate's insert
  marking the hold, as the tile had it at ``8e73b66``.
- The lap of waiting before a claim in the pipeline model.
- Pacing in the slot model, and with it any restricted candidate there
  but the held one.
- Starvation of the oldest bounced flit without the kept entry. The models
  show only that the one-lap bound needs it.
- A token drop while flits bounce at two stops at once.
- Five flits in flight while more than one agent stalls, and five flits
  in the starvation run of ordinary traffic (the cuts above).

Also left out, as before: the payload, parity, counters, registers and
resets, more than three stops in the slot model, queue depths other than 2
and the skid buffer's timing.
