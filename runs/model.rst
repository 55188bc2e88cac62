Protocol models
===============

``make model`` on the model files of ``ae6c42b``, on top of ``888063f``,
rumur 2025.02.02 from Debian's package, with 2 threads under ``nice -n 19``
and a 300 s time-out for each run. The machine was shared with other work
(load average between 4 and 16 on 15 cores), so the times are those of a
loaded machine.

Stale token, master's move and long window
------------------------------------------

The RTL at ``888063f`` changes three things. A stop no longer claims its
own stale token as it clears it (rules 4, 7 and 8). The ring master moves
a token that passes it in an even cycle, after a late exit, to the slot
behind. The pacing window gets longer after some holds; its final form,
in ``7320e67``, counts the window in steps of eight cycles when the
destination's agent is slow as the hold ends.

Stale own token
~~~~~~~~~~~~~~~

Both models had the earlier form. A stop that cleared own on its own token,
after a cancel or without a claim, then found a free token in its claim
test, and with a candidate that had waited long enough it claimed it again
in the same cycle. The token left with own 1 for that stop, and no stop
downstream saw it free. Every earlier run of the design passed with this,
the starvation runs of the slot model included, so no check caught it. The
pipeline model allowed it on ring_in only, while the tile also allowed it
from the token register.

Now a claim needs a token that arrived free, in both models. The switch
CLAIM_STALE_TOKEN, false in the design, brings back the earlier form in
both places. A new check fails when a token that a stop clears leaves that
stop claimed. A token is freed only at its claimant and passes the stops in
ring order, so this is the same as saying that a stop claims again only
after every other stop has seen the token free.

- ``pipeline_stale_token_claim`` fails in 5 cycles. Stop 0 fills the
  token's slot in cycle 0. In cycle 2 stop 1 claims the token on that flit,
  which bounces there, so the token waits in stop 1's token register. Stop 1
  inserts elsewhere in cycle 3 and cancels the claim. In cycle 4, an even
  cycle, the register shows the token, and stop 1 clears own and claims it
  again.
- ``slots_stale_token_claim`` (the ``slots_bounces`` setting) fails in 14
  cycles. Stop 2 claims the token in cycle 8 on a flit from stop 0 to stop
  1, and cancels the claim in cycle 9 by inserting its flit for stop 0
  elsewhere. The flit for stop 1 bounces there in cycle 10, and the token
  waits in stop 1's register until cycle 12, when it leaves on stop 1's new
  flit for stop 0. In cycle 13 stop 2, whose new candidate has waited a
  cycle, clears own and claims the token again.

In the slot model the earlier form explored 141,857 states without an
error at four flits in flight (the ``slots_safety`` setting), and found
none within 300 s on one thread at five flits with every agent stalling.
Its run therefore uses the ``slots_bounces`` setting, five flits with only
the agent of WATCH_STOP stalling. The slot model's runs of the design reach
the same state counts as in the previous record.

Master's move
~~~~~~~~~~~~~

Only the token part of ``ring_pipeline`` has the cycle parity and the
master, so the move is modelled there, behind the switch MASTER_MOVE (true
in the design). A token in stop 7's stage register in an even cycle is
taken off its slot, spends the next cycle, an odd one, in the master with
own and own_id, and is then in the link register in front of stop 0. A
rule parameter leaves it on its slot instead, which stands for a slot
behind that carries a flit for a held stop. The token part does not know
where flits go, so that choice is free, and so is whether the slot that
takes the token is full. TOKEN_DROP removes the token at that pass or in
the master's cycle. The master's cycle resets the loss count as a pass
does (MOVE_IS_PASS, true in the design).

The parity invariant now reads as follows. The token is on a stop's
ring_in only in even cycles, unless it left a register late, and then
only in odd cycles until it next waits in a register or is moved by the
master. A token in the master is there only in an odd cycle. The invariant
allows the token in stop 7's stage register in an even cycle only when it
is late, and the move clears that, so a late exit is followed by at most
one move.

Without the move no check fails. A probe with MASTER_MOVE false in the
``pipeline_late_claim`` setting found no error in 143,236 states, against
143,253 with the move. Even in the design form the free choice of the slot
behind can keep a late token in odd cycles for ever, so what the move
changes, how long a late token stays in odd cycles, is a rate. The served
run of the testbench measures it, and there is no failing run for the old
form.

The master's wait for an odd cycle is still reached. TOKEN_DROP at the
even pass of a late token removes it instead of moving it, and the loss is
then found in an even cycle (cover ``loss found in an even cycle``). The
new covers ``master moves a claimed token``, ``master leaves a late token
on a slot behind a held flit`` and ``token dropped while the master moves
it`` are hit in every run of the design.

The count must take the move as a pass. ``pipeline_move_not_a_pass``
fails in 66 cycles:

- Stop 7 claims the token in cycle 14 on a flit that bounces there. With
  no candidate it frees the token in cycle 31, an odd cycle, after 15
  cycles in its register, so the token leaves late.
- The master takes the token in cycle 32 and holds it in cycle 33, which
  the count now takes as an idle cycle.
- Stop 6 holds the token from cycle 46 until a late exit in cycle 63.
- The count, one cycle ahead, reaches 15 in cycle 64 and finds the loss in
  cycle 65, an odd cycle, while the token is on link 6 to 7. The master
  regenerates it, as with a count one cycle short.

A claim of the ejection part keeps the parity chosen when it is taken. On
the ring a held claim can change parity, since a late exit turns it odd
and a wait in a register or the master's move turns it even. A probe that
let a held claim change parity in any cycle reached no new state in the
``pipeline_late_claim`` setting (143,253 states with and without), so the
model stays as it was.

The slot model has no cycle parity, so the move has no counterpart there,
as the late exit has none.

Pacing window
~~~~~~~~~~~~~

The pipeline model's pacing flag is set in every held cycle and may clear
in any cycle once the hold is over, so it covers a window of every length.
The long window changes only how long the flag stays set. Every tile
counts the same ``dst_hold`` and ``dst_slow`` from the same reset, with
steps of eight taken in the same cycles, so a window ends in the same
cycle at every source, as the single flag has it. We changed nothing for
it. The window's lengths, and the rates that they are for, are left to
the testbench. These runs were made while the RTL had the watch form of
``888063f``; the model files are the same for ``7320e67``.

New runs and probes
~~~~~~~~~~~~~~~~~~~

The checker's own lines for the new runs:

::

  slots_stale_token_claim
        token that a stop clears leaves it claimed
        1 error(s) found.
        276230 states, 3702653 rules fired in 65s.

  pipeline_stale_token_claim
        token that a stop clears leaves it claimed
        1 error(s) found.
        225 states, 2120 rules fired in 0s.

  pipeline_move_not_a_pass
        token regenerated while the old one is still on the ring
        1 error(s) found.
        33282 states, 849822 rules fired in 4s.

==========================  ==========================  ======  =========  ==============================
Run                         Setting                     Time    States     Result
==========================  ==========================  ======  =========  ==============================
slots_stale_token_claim     ``slots_bounces``,          65 s    276,230    fails as expected, 14 cycles
                            CLAIM_STALE_TOKEN true
pipeline_stale_token_claim  CLAIM_STALE_TOKEN true      0 s     225        fails as expected, 5 cycles
pipeline_move_not_a_pass    MOVE_IS_PASS false          4 s     33,282     fails as expected, 66 cycles
probe                       ``slots_safety``,           36 s    141,857    no error
                            CLAIM_STALE_TOKEN true
probe                       CLAIM_STALE_TOKEN true,     300 s   not        time-out without an error
                            five flits, every agent             reported   (one thread)
                            stalls
probe                       ``pipeline_late_claim``,    35 s    143,236    no error
                            MASTER_MOVE false
probe                       ``pipeline_late_claim``,    37 s    143,253    no error
                            held claim changes parity
==========================  ==========================  ======  =========  ==============================

The probes ran by hand on one or two threads and are not part of ``make
model``.

Late exit from the token register
---------------------------------

The tile at ``7ce05f4`` lets a token that has spent 15 cycles in a token
register leave on the next slot of either parity that did not bounce there
(``held_cycles`` and ``held_long`` in stop_resv). Before that it still
leaves only in an even cycle. Flits that bounce for a paced stop travel in
the even slots only, so without the late exit they could fill every even
slot while the agent stalls and keep a claimed token in its register while
empty odd slots pass. After a late exit the token passes in odd cycles
until it next waits in a register, and a paced candidate may again use its
own reserved slot in an odd cycle (rule 4).

The pipeline model follows this in both parts:

- The token part counts ``held_cycles`` as the tile does (0 in the first
  cycle in the register, saturating at 15) and shows the register's token
  in an odd cycle once the count is 15. The limit is not scaled, since
  this part has the ring's eight stops and 16-cycle lap.
- While the register keeps its token unseen, the slot event parameter
  describes the slot that passes the register's stop. A claimed token that
  stays in its register after the limit while that slot did not bounce is
  an error. With the late exit this cannot happen, since such a slot takes
  the token.
- A claim of the ejection part has a parity, chosen when it is taken: its
  reserved slot passes in even cycles, or in odd ones as after a late
  exit. A paced or held candidate of the claimant may use that slot in
  either case.
- The spacing check passes over a paced flit that a claimant put into an
  odd reserved slot. Counted, that flit fails the check (below).

The parity invariant changes with it. The token is on a stop's ring_in
only in even cycles, unless it left a register late, and then only in odd
cycles until it next waits in a register. A model-only flag marks the late
token. A token that leaves a register in an odd cycle before the limit is
an error in the rule.

The late exit is the switch LATE_EXIT, true in the design. Cleared, the
register shows its token in even cycles only. The new and changed runs
that fail:

=================================  ==========================================  =========
Run                                Error                                       Trace
=================================  ==========================================  =========
pipeline_no_late_exit              claimed token kept in a token register      24 cycles
                                   while a slot that did not bounce passes
pipeline_claimant_spacing          paced flits reach the ejecting stop in      13 cycles
                                   consecutive cycles
pipeline_loss_count_one_short      token regenerated while the old one is      32 cycles
                                   still on the ring
=================================  ==========================================  =========

In ``pipeline_no_late_exit`` stop 1 claims the token on a flit of stop 0
in cycle 2 and cancels the claim by an insert elsewhere in cycle 4. The
flit bounces at stop 3 in cycle 6, and stop 3 takes the token, still
claimed, into its register. Every slot that passes stop 3 in an even cycle
then bounces there, as the even slots do behind a stalled paced agent.
``held_cycles`` reaches 15 after cycle 21, and in cycle 23, an odd one, a
slot that did not bounce passes stop 3 while the token stays unseen. A
probe on one thread found the same error in 20 cycles with a claim that
had not been cancelled.

In ``pipeline_claimant_spacing`` source 2 sends three flits while the
agent stalls with both entries full, and the third bounces and raises the
hold. Source 1 claims and puts its held flit into its reserved slot in
cycle 8, an even cycle. Source 2 takes a late claim in cycle 10 and puts
its held flit into its odd reserved slot in cycle 11, into the register in
front of the ejecting stop, which sees it in cycle 12, right behind the
flit of source 1. This is the case of design review T9, now after a late
exit only.

In ``pipeline_loss_count_one_short`` (LOSS_LIMIT 15) stop 6 claims the
token on a flit that bounces there in cycle 12. Every even slot bounces
until ``held_cycles`` is 15, and in cycle 29, an odd one, stop 6 has no
candidate and frees the token onto a slot that passes, so the token leaves
late. The count, paused while the register held the token, reaches 14 in
cycle 30 and finds the loss in cycle 31, an odd cycle, one cycle before
the token would pass the master. The master regenerates it while the old
one is on link 6 to 7. Before the late exit every pass was in an odd
cycle, a short count found the loss in an even one, and the wait for an
odd cycle covered the missing cycle, so the run passed. The tile's count
is the exact lap.

Master's wait for an odd cycle
------------------------------

The wait (``lap_idle & !issue_odd`` in ring_master) is now reachable. A
token that left a register late passes the master in an even cycle, and
TOKEN_DROP removes it at that pass, so the count reaches the lap in an even
cycle and the master issues the new token in the next one. The pipeline
run hits the covers ``token dropped after a late exit`` and ``loss found
in an even cycle``, and every token check passes with the wait in use. On
the ring only TOKEN_DROP can lose a token, so the wait is used only after
a drop of a token that left late and has not waited in a register since.

Switches brought back or kept retired
-------------------------------------

- CLAIMANT_SPACING is back, as a check switch. In the design form the
  spacing check passes over a paced flit in an odd reserved slot, which
  needs a late exit, and ``pipeline_claimant_spacing`` counts that flit
  and fails. Before ``d19d164`` it was the flit of any claim, nearly one a
  lap (design review T9). Now it takes a token that has waited 15 cycles
  in a register behind bouncing even slots, but the model cannot bound how
  often, since its claims are free. The overload case of T9 can therefore
  come back once after each late exit, and the served run of the testbench
  is what measures its cost.
- CLAIMANT_ANY_SLOT stays retired. It let a claimant's restricted
  candidate take any free slot, and it varied only the token part, where
  no check depends on which free slot is taken (both forms passed before).
  In the ejection part the any-slot form is the odd slot of every claim,
  which ``pipeline_claimant_odd_slot`` already shows failing, since a
  claimant's paced flit then reaches the ejecting stop right behind
  another. Rule 4 gives the odd slot to the reserved slot alone, and that
  is the form modelled.

Odd claims cut
--------------

Claims with an odd reserved slot take the ejection part past five minutes
at three flits of a source. A probe of the ``pipeline`` run had explored
1,620,000 states, with 110,000 queued on one thread, when the time-out
stopped it after 300 s. At two flits of a source the ejection part has
137,128 states with odd claims and 77,254 without. So the runs at three
flits of a source clear LATE_CLAIM (MODEL_PIPE_EVEN in ``model.mk``), and
``pipeline_late_claim`` checks both parts with odd claims at two flits of
a source, where two bounced flits from one source still fit. The token
part keeps the late exit in every run.

=================  ======================================  ==============================
Cut                Runs                                    Left out
=================  ======================================  ==============================
LATE_CLAIM false   pipeline, pipeline_hold_one_flop,       odd claims with three flits of
                   pipeline_regen_same_cycle,              a source
                   pipeline_no_hold,
                   pipeline_registered_eject_test,
                   pipeline_no_flit_limit_in_hold
PAIR_DEPTH 2       pipeline_late_claim                     a third flit of a source
=================  ======================================  ==============================

The other runs find their errors early and keep odd claims, apart from
those that clear EVEN_TOKEN or LATE_EXIT, which have none.

One flit per hold still not shown
---------------------------------

``pipeline_no_flit_limit_in_hold`` stays a listed miss: 1,042,670 states
without an error. Odd claims did not show it either. A probe with odd claims
at three flits of a source found no error in 300 s, and one at two flits
(108,312 states) explored every state without one. Before ``d19d164`` the
run failed in 33 cycles, with source 2 sending a held candidate under a
claim every three cycles. Now each claim keeps one parity until its
insert, and in the lap of four only two slots of that parity reach the
ejecting stop. The ring has eight slots of that parity in a lap, so the
alternation may still be possible there, and the limit stays in the
design.

A larger lap for this run alone does not fit in five minutes. A probe with
LAP 8 (four slots of each parity, LATE_CLAIM false, token part left out)
had explored 2,830,000 states without an error, with about 410,000 queued
on one thread, when the time-out stopped it after 300 s. The miss stays
listed.

Slot model
----------

The late exit left ``ring_slots`` unchanged. It has no cycle parity, and
its token register already lets the token go on the first slot after its
second cycle that does not bounce, which is how the ring's register
behaves after the late exit's limit. So the slot runs on ``cfabe61``
checked the same model as on ``f0d38ff``.

Earlier rules
-------------

Token in even cycles
~~~~~~~~~~~~~~~~~~~~

Since ``d19d164`` the master issues the token in an odd cycle into the slot
that reaches stop 0 next, and a token register keeps its token unseen
through odd cycles, so the token passes every stop in even cycles. The
pipeline model's token part counts the cycle parity from the end of reset
and issues a regenerated token only in an odd cycle. EVEN_TOKEN, true in
the design, gives the earlier master, the one-cycle token register and an
odd reserved slot for every claim when cleared. Each part fails with it
cleared, so each run that clears it keeps one part:

- In ``pipeline_token_any_parity`` stop 0 inserts into the token's empty
  slot in cycle 0, the flit bounces at stop 1 in cycle 2 and stop 1 claims
  the token into its register. In cycle 3 the register shows the token to
  stop 1, which has no candidate then, so rule 8 frees it and it leaves in
  an odd cycle, before the late-exit limit.
- In ``pipeline_claimant_odd_slot`` the sources hold their candidates
  behind a bounced flit, and one claimant's held flit inserted in an odd
  cycle reaches the ejecting stop right behind another paced flit.

The slot model keeps a token in its register unseen in the cycle after it
entered, so it stays two cycles or more.

Slot runs cut to five minutes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three slot runs were cut on ``dff0a07``, when they took 362 to 486 s on
2 threads:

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
slots_safety                        36 s    141,857        36 s   141,857    pass
slots_token_drop                    167 s   618,016        161 s  618,016    pass
slots_bounces                       97 s    388,895        98 s   388,895    pass
slots_starvation                    53 s    171,249        53 s   171,249    pass
slots_held_destination              23 s    169,496        23 s   169,496    pass
slots_no_held_candidate             16 s    111,768        18 s   126,028    fails as expected: queue head of
                                                                             WATCH_STOP waits STARVE_LIMIT cycles
slots_no_hold                       215 s   1,070,198      194 s  1,017,417  fails as expected: tracker of WATCH_STOP
                                                                             busy for BUSY_LIMIT cycles
slots_no_source_order               168 s   608,496        168 s  609,143    fails as expected: flit delivered ahead of
                                                                             an older flit of its pair
slots_no_fresh_source_test          50 s    204,347        65 s   257,853    fails as expected: flit delivered ahead of
                                                                             an older flit of its pair
slots_no_kept_entry                 195 s   684,699        196 s  649,383    fails as expected: oldest retried flit
                                                                             bounces after an entry was free
slots_token_leaves_full_slot        21 s    159,307        23 s   158,302    fails as expected: queue head of
                                                                             WATCH_STOP waits STARVE_LIMIT cycles
slots_no_held_report                36 s    139,240        36 s   139,232    fails as expected: token regenerated while
                                                                             the old one is on the ring
slots_stale_token_claim                                    65 s   276,230    fails as expected: token that a stop
                                                                             clears leaves it claimed
pipeline                            154 s   932,372        199 s  932,389    pass
pipeline_late_claim                 19 s    143,236        24 s   143,253    pass
pipeline_hold_one_flop              113 s   694,084        134 s  694,101    pass
pipeline_regen_same_cycle           153 s   932,343        173 s  932,360    pass
pipeline_late_held_report           0 s     1,747          0 s    1,771      fails as expected: token regenerated while
                                                                             the old one is still on the ring
pipeline_late_regen_pulse           1 s     8,520          2 s    9,764      fails as expected: claimed token without
                                                                             its claim
pipeline_loss_count_one_short       1 s     7,811          1 s    9,263      fails as expected: token regenerated while
                                                                             the old one is still on the ring
pipeline_loss_count_two_short       0 s     1,178          0 s    1,445      fails as expected: token regenerated while
                                                                             the old one is still on the ring
pipeline_no_hold                    148 s   945,534        169 s  908,369    fails as expected: tracker busy for
                                                                             DRAIN_LIMIT cycles without a stall
pipeline_no_fresh_source_test       2 s     17,414         2 s    20,591     fails as expected: flit delivered ahead of
                                                                             an older flit of its source
pipeline_no_kept_entry              6 s     73,751         7 s    52,826     fails as expected: oldest retried flit
                                                                             bounces after an entry was free
pipeline_stale_lookahead            17 s    164,903        4 s    41,618     fails as expected: age_rank not dense
pipeline_registered_eject_test      197 s   1,272,540      246 s  1,272,557  pass
pipeline_no_flit_limit_in_hold      162 s   1,042,670      209 s  1,042,687  miss: no error found, expected tracker
                                                                             busy for DRAIN_LIMIT cycles
pipeline_no_register_reserved_slot  0 s     177            0 s    187        fails as expected: free reserved slot
                                                                             leaves its claimant empty
pipeline_no_pacing                  23 s    213,796        12 s   100,679    fails as expected: paced flits reach the
                                                                             ejecting stop in consecutive cycles
pipeline_token_any_parity           0 s     21             0 s    21         fails as expected: token leaves a token
                                                                             register in an odd cycle before the
                                                                             late-exit limit
pipeline_claimant_odd_slot          28 s    250,871        34 s   251,995    fails as expected: paced flits reach the
                                                                             ejecting stop in consecutive cycles
pipeline_no_late_exit               0 s     277            0 s    575        fails as expected: claimed token kept in a
                                                                             token register while a slot that did not
                                                                             bounce passes
pipeline_claimant_spacing           43 s    364,733        68 s   463,062    fails as expected: paced flits reach the
                                                                             ejecting stop in consecutive cycles
pipeline_stale_token_claim                                 0 s    225        fails as expected: token that a stop
                                                                             clears leaves it claimed
pipeline_move_not_a_pass                                   4 s    33,282     fails as expected: token regenerated while
                                                                             the old one is still on the ring
==================================  ======  =============  =====  =========  ==========================================

Before is the time and state count of the previous record, on the model
files of ``cfabe61``. The states of a failing run depend on the thread
schedule. Every run has the verdict that ``make model`` expects except
``pipeline_no_flit_limit_in_hold``, the listed miss above, so ``make
model`` ends with an error:

::

  pipeline_no_flit_limit_in_hold       209s   1042687 states, 17821508 rules fired, FAIL did not fail with tracker.busy.for.DRAIN_LIMIT
  make: *** [model/model.mk:63: model] Error 1

No run of the design's rules found an error, and every run ended within
the time-out. Two runs are past the 200 s that we aim for,
``pipeline_registered_eject_test`` (246 s) and
``pipeline_no_flit_limit_in_hold`` (209 s), and ``pipeline`` (199 s),
``slots_no_kept_entry`` (196 s) and ``slots_no_hold`` (194 s) are close. A
heavier load could take ``pipeline_registered_eject_test`` past the 300 s.
The ejection part is unchanged in the design runs and the token part grew
by 17 states (932,389 against 932,372 in ``pipeline``), so the 20 to 50 s
that the pipeline runs at three flits of a source gained most likely come
from the load. The slot model's runs of the design took the same times as
before to within a few seconds.

The other failing runs find the errors of the previous record, by the same
mechanisms: without the hold the tracker stays busy, without the source
rank or the fresh flit's source test a flit is delivered ahead of an older
one, without the kept entry the oldest retried flit bounces after an entry
was free, without pacing paced flits reach the ejecting stop back to back,
with the claimed token taken off every full slot the stop behind a full
neighbour waits STARVE_LIMIT cycles, and with the held-token report
missing or late, a regeneration pulse late or a count two cycles short,
the master regenerates a token that is still on the ring or a stop keeps
a claim on a token that no longer carries it.

What the models do not show
---------------------------

- That the one-flit limit is needed. The pipeline model no longer shows it
  (see above), and the slot model never did.
- How often a late exit happens. The pipeline model's claims are free and
  its token part bounces any slot, so a late claim may follow every
  claim there, where the ring needs 15 cycles of bouncing even slots for
  each. The rate that the claimant's odd paced flit costs an overloaded
  agent is the served run's.
- That the even slots of a paced stop can all bounce at once. The token
  part takes that as a free choice, and the ejection part's lap of four
  has two slots of a parity.
- Odd claims with three flits of a source (the cut above).
- The ring's wait for an even cycle in the token register, the late exit
  and the master's move, in the slot model, which has no cycle parity. It
  keeps only the two cycles.
- How often the master moves a token, and the rate that the move gives
  back to an agent that accepts on odd cycles. The token part chooses
  freely whether the slot behind carries a flit for a held stop.
- That a claim's reserved slot changes parity while the claim is held.
  The ejection part keeps the parity chosen at the claim, and a probe that
  let it change reached no new state at two flits of a source.
- The reserved slot from the token register, in the slot model.
- That the pop in the ejection test is needed. Both forms pass, and the
  rates are the testbench's.
- The rates that pacing is for, and the lengths of the window and the
  watch, which no check needs.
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
  in the starvation run of ordinary traffic (the slot model's cuts).

Also left out, as before: the payload, parity, counters, registers and
resets, more than three stops in the slot model, queue depths other than 2
and the skid buffer's timing.
