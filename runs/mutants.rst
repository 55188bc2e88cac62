Mutant survivors of the first draw
==================================

The mutant check passed its bars at both levels but left eleven survivors
(draw seed 1, frozen RTL). A survivor gets a better test, never an RTL
change, so ``tb/ring_tb.sv`` was extended. The bench already has twelve runs,
the most that sign-off allows, so the new scenarios sit inside existing
runs and ``design.json`` and ``designs/ring_stop.json`` are unchanged.

Commands::

    signoff run -j 3 signoff/ring_stop.toml --only lock,design,bench,coverage,mutants
    signoff run -j 3 signoff/ring_top.toml --only lock,design,bench,coverage,mutants

Every bench run passes on the RTL, and lines and branches stay at 100% at
both levels.

=========  ====================  ====================  ====================  ====================
Level      All, before           All, after            Control, before       Control, after
=========  ====================  ====================  ====================  ====================
ring_stop  27 of 30 (90%)        30 of 30 (100%)       15 of 20 (75%)        17 of 20 (85%)
ring_top   29 of 30 (96.7%)      29 of 30 (96.7%)      18 of 20 (90%)        18 of 20 (90%)
=========  ====================  ====================  ====================  ====================

The ring_top figures count one mutant that sign-off proved equivalent (a
clock gate's test pin).

Caught by new checks
--------------------

In the ring_stop draw the mutated module stands for all eight tiles.

- Survivor 6, ``eject`` stuck at 1 in the head entry's load. The head
  entry then reloads from ``ring_in`` whenever the buffer is empty. The
  bench now checks in every run that ``agent_out_data`` keeps every bit
  while ``agent_out_valid`` stays 0. That follows from the specification:
  ``agent_out`` is driven from the head entry, and its gate opens only when
  a flit enters it. Every run catches it.
- Survivors 8 (``own_token`` stuck at 0) and 109 (``release_token`` stuck
  at 0). After the claimant inserts into its reserved slot, the token stays
  claimed for one more lap, so the claimant gets a second slot that rule 3
  gives to every stop. Behind a steady neighbour the claimant now must not
  be served twice within two laps (32 cycles). The RTL gives 48 cycles
  between its flits and both mutants give 16. Caught in ``reservation``.
- Survivor 10, ``occupied[2]`` of queue 6 stuck at 0 in ``occupied_two``.
  With two flits in entries 1 and 2, or 2 and 0, the arbiter takes the
  queue for empty once one leaves, and offers the bypass to a newer flit
  for the same destination. The new ``order_bypass`` scenario (in ``order``,
  for every stop) has the upstream neighbour fill ten slots while the stop
  queues two flits for it, then has a third flit accepted just as the
  first leaves. Rounds in between move the queue pointers on, so the checked
  rounds start at each entry. The reference model reports the overtaking
  flit.
- Survivor 96, ``held_now`` stuck at 0 in ``stale``. The claimant frees its
  own claimed token when the token passes it on a full slot, but keeps its
  claim, and is never served again. The stalled-agent scenario of
  ``reservation`` now runs a second time, with the stalled stop also sending
  to the feeder's destination. Its next flit takes the token (rule 6) and
  carries it past the claimant. The RTL serves the claimant within 96
  cycles (82 measured). The mutant does not serve it.

Left as survivors
-----------------

Port traces of these mutants were compared (every change of ``agentN_out``,
``agentN_in_ready`` and the register port) with the RTL's. The traces were
identical in all twelve runs from zero and all-ones starts, and in
``stress``, ``token``, ``reservation`` and ``reset_ring`` with five further
seeds.

- ring_stop 98, ``choice_valid`` stuck at 1 in ``tile_active``. This holds
  the tile's entry gate open. Every gate below it (ring stage payload, queue
  entries, ejection entries) has its own exact enable, so no register loads
  differently and only clock power changes. The bench may not look inside
  the design, so nothing checks the entry gate's enable. The power figures
  would show it.
- ring_stop 99, lost reset of ``ev_parity_err``. In the top the links leave
  and enter reset one cycle before the tiles (``ring_rst_n`` against
  ``rst_tile_q``), so ``ring_in`` carries no valid slot while a tile is in
  reset. Then nothing is ejected, and the flop loads 0 either way. Only a
  tile driven on its own, with a flit for it on ``ring_in`` during its
  reset, would show it.
- ring_stop 103 (``~token_regen`` inverted in ``held_now``), ring_top 3
  (``~release_token`` inverted in ``claim_held`` of u_stop2) and ring_top
  101 (``~cancelled_now | stale`` stuck at 1 in ``claim_now`` of u_stop6).
  Each one loses the claimed or cancelled state between passes of the
  token. Two facts make this harmless. There is exactly one token, which the
  Murphi models check. While a stop holds a claim or has cancelled it, the
  only token is its own claimed one. When that token comes back, the
  stale path (rule 8) clears it and claims again under the same conditions
  as a held claim, because the wait counter stays full from the claim
  until an insert. A regeneration clears both states in both designs, and
  no claim can be made in the cycle before a regeneration. No port shows a
  difference.
- ring_top 94, ``wait_cycles[14]`` of stop 2's starvation counter stuck
  at 0. To see it, STARVE_THRESHOLD must be at least 0x4001 and stop 2 must
  wait 16,385 cycles in a row. Such a run would be about 17,000 cycles,
  which is short enough (the watchdog allows 60,000). The wait itself is the
  problem. With draining agents the reservation serves stop 2 within 48
  cycles. A stalled agent that holds the claimed token delays it by about
  its stall, and the agent rule caps a stall at 1,024 cycles in a row (the
  bench checks the rule). Dropping the token over and over with TOKEN_DROP
  does not keep up either. A register write takes about 42 ring cycles,
  but the reservation on a regenerated token reaches link 7 to 0 about 32
  cycles after the drop. No legal run reaches the bit, so it stays a
  survivor, as the bars allow for long counters.

Run length
----------

Two runs grew: ``order`` from 17,241 to 20,672 cycles (1.4 s) and
``reservation`` from 17,321 to 20,545 cycles (5.1 s). Both are well under
the 40 s limit and the 60,000-cycle watchdog. All twelve runs of the tile's
bench took about 10 s in all.

Draw on the served-rate RTL
---------------------------

``make ci-function`` in a clean clone of ``cd4d627`` (the testbench with the
served run and the replay of the new rules, the RTL of ``dd8d2f2`` in
function) passed both bars at both levels:

=========  ========================  ========================
Level      All                       Control
=========  ========================  ========================
ring_stop  30 of 30 (100%)           17 of 20 (85%)
ring_top   26 of 30 (86.7%)          18 of 20 (90%)
=========  ========================  ========================

The top's figures count one mutant of each kind that sign-off proved
equivalent.

The tile's survivors are all control mutants: 105 (``choice_valid`` stuck
at 1 in ``tile_active``) and 106 (lost reset of ``ev_parity_err``), the
kinds of 98 and 99 above, and 90, ``agent_in_valid`` stuck at 1 in the
entry gate's enable, which like 98 changes clock power only. The top's
survivors are:

- 3, ``~release_token`` inverted in the claim state of stop 2
  (``stop_resv``).
- 18, bit 3 of an entry's age_rank stuck at 0 in the retried oldest test of
  stop 7 (``stop_order``, oldest_retried).
- 20, bit 2 of an entry's age_rank inverted in the rank update of stop 2
  (``stop_order``, age_rank_after).
- 23, bit 2 of the position constant inverted in the retried mark of
  stop 4 (``stop_order``, entry_retried).
- 94 (control), ``wait_cycles[14]`` of stop 2's starvation counter stuck at
  0, as in the earlier draw and for the reason given above.
- 102 (control), the cancelled term of the claim condition of stop 6 stuck
  at 1 (``stop_resv``).

The next section gives their tests, and the reasons why three of them
stay.

Tests for the served-rate survivors
-----------------------------------

The mutant descriptions come from ``signoff run -j 2 signoff/ring_top.toml
--only lock,design,bench,coverage,mutants`` on ``e391ab9``. Mutant 18 is
entry 7 of stop 7, mutant 20 entry 9 of stop 2, and mutant 23 the retried
mark of entry 15 of stop 4, which it takes from position 11. Each kill was
shown on a copy of the RTL in the build folder, with the mutant written
into a renamed copy of the module used by that one tile. The affected run
fails on the copy, with the simulator's random start as in the mutant
check, and passes on the RTL.

Caught by new checks
~~~~~~~~~~~~~~~~~~~~

- 20 and 23, in ``order``. The new ``order_blocks`` scenario has nine
  flits from two sources pass the destination in slots 0 to 3 and 8 to 12
  of a lap, all bouncing on a buffer that two earlier flits fill. The
  agent then frees one entry a lap as the oldest flit passes, so every flit
  in turn is the oldest retried flit with the last entry kept for it, and
  the next flit, from the other source, must bounce. The ring replay gives
  every delivery to the cycle. Only the first and the last flit lie four
  slots apart, so a mark taken from the entry four positions back never comes
  (23), and an entry whose rank stays at 4 while older flits leave is not
  taken for the oldest once it is (20). The tracker's position is not seen
  at the ports, so the scenario runs in four rounds after a ring reset,
  each for all eight destinations, with 0, 4, 8 and 12 lone flits sent
  ahead of it. Each lone flit moves the position on by one, and the four
  rounds put the blocks at every position of every tracker::

     BENCH FAIL cycle 34459: stop 2 delivery 9: cycle 34453 from stop 3,
     the ring replay gives cycle 34453 from stop 4 (accepted at 34276)
     BENCH FAIL cycle 29963: stop 4 delivery 7: cycle 29920 from stop 5,
     the ring replay gives cycle 29920 from stop 6 (accepted at 29778)

- 3, in ``reservation``. With the mutant a held claim is given up in the
  first cycle with neither an insert nor a release, and kept for one cycle
  after a release without an insert. In the new
  ``release_then_insert`` scenario the free token reaches the claimant on
  a flit for the claimant that bounces there, in the last cycle before the
  hold of the waiting candidate's destination takes the candidate away. The
  claim puts the token into the token register, and in the next cycle the
  stop has no candidate and frees it (rule 8). In the cycle after that the
  agent's flit for the next stop flows through into a slot that the feeder
  leaves empty. The mutant takes this insert for an insert under a held
  claim and cancels (rule 7), and the cancelled state then keeps the stop
  from claiming the free token for good. The RTL serves the claimant about
  73 cycles after the release, every stop in turn::

     BENCH FAIL cycle 29594: stop 2 was not served behind stop 1 within 240
     cycles of the claim that it freed for want of a candidate

  The scenario times the claim from the token's phase, which
  ``find_token_phase`` measures before each stop's turn, and fails if the
  flit for the next stop did not flow through two cycles after the planned
  claim.

Left as survivors
~~~~~~~~~~~~~~~~~

- 18. The mutant takes an entry of rank 8 for the oldest. This changes
  ``oldest_retried`` only if a retried entry of rank 8 meets an oldest
  entry that is not retried, and no legal input leads there. Ranks follow
  the order of the first bounce, and a bounced flit returns exactly one lap
  after its previous pass, so an older flit always returns before a
  younger one. A retried entry has returned at least once, so every older
  entry has returned before it and, being still held, was retried too. With
  any entry retried, the oldest one is therefore retried. A check of this,
  and of dense age ranks, added to a copy of the RTL held in all twelve
  runs.
- 102. The mutant lets a stop claim while it has cancelled its claim. A
  claim needs a free token or a stale own token, and the cancel only
  blocks the first. A cancel needs a held claim, so the token is the
  stop's own claimed token at that moment, and only the stop itself frees
  it, through the stale path, which clears the cancel in the same cycle.
  A TOKEN_DROP removes the token, and the regeneration that follows clears
  the cancel no later than the new token arrives. So no free token passes
  a stop that has cancelled, whatever the wait counter does. A check of
  this held in all twelve runs on a copy of the RTL. The first part of the
  earlier argument, one token that is the stop's own claimed token, is
  enough for this mutant. Its second part, on the wait counter, was needed
  only for 3 and does not hold there, as shown above.
- 94 (control). The argument of the first draw stands. Reaching bit 14
  takes 16,385 waiting cycles in a row at stop 2 with STARVE_THRESHOLD at
  0x4001 or more. One stalled agent holds the claimed token for at most a
  stall limit, and TOKEN_DROP cannot keep up with the regenerated token.
  Two stalled agents could pass the claimed token between their token
  registers on each other's bounced flits, but every pop, which the agent
  rule asks for at least once in 1,025 cycles, frees a slot. That slot
  takes the token as the reserved slot, or reaches stop 2 free unless
  another stop fills it on the way. We did not find a way to keep this up
  for sixteen stall limits in a row, nor a proof that there is none.
- Tile 90 and 105 (control). Both hold the tile's entry gate open. Every
  clock below it goes through a gate of its own (ring stage payload, queue
  entries, ejection entries), and each of those enables implies the entry
  gate's enable, term by term: the ring_in valid bit, the agent_in valid
  bit, or a register that feeds ``tile_active``. No register loads
  differently, and only clock power changes. A check that no inner gate
  opens under a closed entry gate held in all twelve runs on a copy of the
  RTL, and fired at once with ``agent_in_valid`` left out of the enable.
- Tile 106 (control), lost reset of ``ev_parity_err``. The argument above
  (99 of the first draw) holds. The links enter and leave reset a cycle
  before the tiles, so ``ring_in`` carries no valid slot in any cycle of a
  tile's reset, the last included, when the link has loaded from a tile
  still in reset. Nothing is ejected and the flop loads 0 either way.

Figures
~~~~~~~

The top was checked on ``36c32bc`` and the tile on ``7725b27``, whose
testbenches differ only in the text of one failure, both with ``-j 2``.
The tile's draw counts four hung runs as caught, and the top's counts one
mutant of each kind that sign-off proved equivalent.

=========  ====================  ====================  ====================  ====================
Level      All, before           All, after            Control, before       Control, after
=========  ====================  ====================  ====================  ====================
ring_stop  30 of 30 (100%)       30 of 30 (100%)       17 of 20 (85%)        17 of 20 (85%)
ring_top   26 of 30 (86.7%)      29 of 30 (96.7%)      18 of 20 (90%)        18 of 20 (90%)
=========  ====================  ====================  ====================  ====================

Run length
~~~~~~~~~~

=============  ================  ================  ==========================
Run            Cycles, before    Cycles, after     Simulation, after
=============  ================  ================  ==========================
order          28,312            38,106            0.8 s
reservation    30,004            32,888            1.9 s
=============  ================  ================  ==========================

The other ten runs are unchanged, every run passes on the RTL, and lines
and branches stay at 100% at both levels.

Draw on the even-cycle token RTL
================================

The RTL of ``d19d164`` passes the token in even cycles only, and the
testbench of this record follows it: the reservation run's timing of
rule 6, a token parity check in every run, both phases of the served
run's overload case, and a paced candidate behind a full neighbour
(``served.rst``, The token in even cycles). Commands, one at a time with
three threads each::

    signoff run -j 3 signoff/ring_top.toml --only lock,design,bench --out build/bench/ring_top
    signoff run -j 3 signoff/ring_top.toml --only lock,design,bench,coverage,mutants --out build/mut/ring_top
    signoff run -j 3 signoff/ring_stop.toml --only lock,design,bench,coverage,mutants --out build/mut/ring_stop

The draws ran on the testbench of ``a531a39`` with the RTL of
``d19d164``. The next commit, ``898ed12``, changes only a line that the paced
case prints, and the first command was run again on it. All twelve runs
pass at both levels, and lines and branches stay at 100% at both levels
(394 lines and 167 branches at the top, 275 and 110 in the tile).

=========  ========================  ========================
Level      All                       Control
=========  ========================  ========================
ring_stop  30 of 30 (100%)           17 of 20 (85%)
ring_top   28 of 30 (93.3%)          18 of 20 (90%)
=========  ========================  ========================

Both draws pass their bars, with the same scores as the draw of the
previous head (RTL of ``d6058a0``). The runs that caught most of the top's
mutants were ``neighbor`` (19) and ``stress`` (13), and ten of the tile's
and twelve of the top's were caught by a hang. The top's draw took 16 min
and the tile's 8 min.

The top's figures count two mutants that sign-off proved equivalent, a
clock gate's test pin (15) and ``ahead_valid`` stuck at 1 in the tracker
of stop 5 (19).

Token parity on a bad input
---------------------------

The bench cannot see ``ring_in``, so the check reads the token's slot from
a claimant's flit in its reserved slot behind a neighbour that fills every
other slot. It runs once at the end of every run, after the ring resets of
the ``token``, ``reset_ring`` and ``reset_both`` runs, on every such flit
of the ``token`` run's token drops and regenerations (271 checks) and in
the ``reservation`` run (74). With ``+token_parity=odd`` the bench expects
the other parity, and the ``workload`` and ``token`` runs fail::

   BENCH FAIL cycle 2543: the token's slot was on stop 0's ring_in in even
   cycle 2533 (reserved slot behind a steady neighbour), expected in odd
   cycles only
   BENCH FAIL cycle 1775: the token's slot was on stop 7's ring_in in even
   cycle 147 (reserved slot behind a steady neighbour, across token drops),
   expected in odd cycles only

On the RTL of ``d6058a0``, whose master issues the token in cycle 0, the
check fails as it should in every run that was tried (``workload``,
``token``, ``reservation`` and ``served``)::

   BENCH FAIL cycle 2552: the token's slot was on stop 5's ring_in in odd
   cycle 2542 (reserved slot behind a steady neighbour), expected in even
   cycles only

The checks of the paced candidate behind a full neighbour were run on the
RTL of ``d6058a0`` too, from a scratch copy of the bench (not in the
repository) whose extra run has only that case, since the reservation run
stops at 30 errors before it. Every stop fails both the arrival check and
the parity check (16 errors), and the parity probe at the end of the run
adds one::

   BENCH FAIL cycle 198: paced stop 4 took a flit from stop 0 off ring_in
   in odd cycle 156
   BENCH FAIL cycle 198: the token's slot was on stop 0's ring_in in odd
   cycle 148 (reserved slot of a paced candidate), expected in even cycles
   only

The line that the case printed after these failures on that RTL was
wrong, and the testbench now prints it only when the case passes.

Survivors
---------

No survivor got a new test, because each changes no port under legal
inputs. Each was read against the RTL of ``d19d164``, whose change touches
none of the seven mutated expressions, though it changes the token inputs
of top 18 and 102.

- Top 1, bit 3 of entry 7's age_rank stuck at 0 in the retried oldest
  test of stop 7 (``stop_order``). This is mutant 18 of the served-rate
  draw, and its argument above stands: a retried entry has returned at
  least once, so every older entry, still held, was retried too, and an
  entry of rank 8 is never retried while the oldest is not.
- Top 18, ``~release_token`` inverted in ``claim_held`` of stop 2
  (``stop_resv``), mutant 3 of the served-rate draw. The mutant drops a
  held claim in every cycle with neither an insert nor a release, and keeps
  it one cycle after a release without an insert. Dropping the claim is
  harmless, because the only token is then the stop's own claimed one,
  and when it comes back the stale path frees it and claims again under the
  same conditions, or the candidate takes it as its reserved slot. Keeping
  the claim after a release without an insert needs the own token to come
  back while the stop has no candidate (rule 8), and that no longer
  happens with a held claim. A claim is made only with a queue candidate,
  since a waiting bypass candidate is written to its queue and chosen in
  the next cycle. A chosen queue keeps its turn until its flit is inserted
  (``request_if_waiting`` in ``stop_arbiter`` leaves it out only when its
  destination is held and the stop has already sent into that hold, and
  only an insert of its own flit, or a flow-through while no queue is
  chosen, sets that mark). The ``release_then_insert`` scenario that caught
  the mutant on the served-rate RTL lost its candidate to the hold, which
  the held candidate of ``d6058a0`` keeps, so ``claim_kept_then_insert``
  took its place and cannot reach the case. This is an argument and not a
  proof.
- Top 94 (control), bit 14 of stop 2's starvation counter stuck at 0, for
  the reasons given for the first draw and the served-rate draw.
- Top 102 (control), the cancelled term of stop 6's claim condition stuck
  at 1, for the reason given for the served-rate draw.
- Tile 90 and 106 (control), ``agent_in_valid`` stuck at 1 in the entry
  gate's enable and ``choice_valid`` stuck at 1 in ``tile_active``. Both
  hold the entry gate open, and only clock power changes, as argued for
  90 and 105 of the served-rate draw.
- Tile 109 (control), lost reset of ``ev_parity_err``, as argued for 106
  of the served-rate draw.

What was not done: no proof of the arguments above was run, gate-level
simulation was not run with this testbench, and the served rates were
not studied over draws other than the bench's.

Draw on the late-exit RTL
=========================

The RTL of ``7ce05f4`` adds the late exit of rule 6: a token that has spent
15 cycles in a token register leaves on the next slot of either parity
that did not bounce there, and a paced candidate may use its own reserved
slot in an odd cycle again (rule 4). The testbench follows it in three
commits:

- ``0c8b185``: the token parity check is held to the parity of the ring
  reset, or of its last check, only while no late exit is possible (see
  below).
- ``9263e88``: the late exit behind a stalled paced agent (T13) at the end
  of the ``reservation`` run, at every stop, each round after a ring reset
  and followed by a paced claimant with the token in odd cycles.
- ``0426a7a`` and ``06ab9b0``: ``+test=late_exit_blocked``, the same case
  with the first odd slot after the late exit bounced too, then a token in
  odd cycles that enters a register. It fails on the RTL and is kept out
  of the run list (The register's count, below).

Commands, one at a time with three threads each::

    signoff run -j 3 signoff/ring_top.toml --only lock,design,bench --out build/bench/ring_top
    signoff run -j 3 signoff/ring_top.toml --only lock,design,bench,coverage,mutants --out build/mut/ring_top
    signoff run -j 3 signoff/ring_stop.toml --only lock,design,bench,coverage,mutants --out build/mut/ring_stop

The first ran on ``9263e88`` and again on ``06ab9b0``, with the same
figures, and all twelve runs passed both times. The draws ran with the testbench of
``0426a7a``, written while the top's draw was starting, whose twelve runs
are those of ``9263e88``. All twelve runs pass at both levels, and lines
and branches stay at 100% (396 lines and 169 branches at the top, 277 and
112 in the tile).

=========  ========================  ========================
Level      All                       Control
=========  ========================  ========================
ring_stop  30 of 30 (100%)           17 of 20 (85%)
ring_top   28 of 30 (93.3%)          18 of 20 (90%)
=========  ========================  ========================

The top's figures count two mutants that sign-off proved equivalent, a
clock gate's test pin (15) and ``ahead_valid`` stuck at 1 in the tracker
of stop 5 (19). Two top mutants fall on the new logic of ``stop_resv``:
``held_long`` stuck at 1 (105, caught in ``reservation``) and
``~held_long`` stuck at 0 in ``held_wait`` (95, caught in ``stress`` by
REGEN_COUNT). The top's draw took 17 min and the tile's 9 min.

The late exit at the ports
--------------------------

Agent k stalls with both ejection entries full, and stop k + 1 sends it
ten flits from seven hops up, two in odd cycles that fill the entries and
one in each of the eight even slots. A feeder fills every slot that passes
the claimant, three hops before k, with flits that leave the ring before
k, so the odd slots reach k empty. The claimant's wait is timed to claim
the free token as it passes on one of the eight flits, which bounces at k
with the token at cycle t. The case checks:

- the claimant's flit reaches its destination at the cycle that a late
  exit on the empty odd slot at t + 17 gives (the even slot at t + 16
  brings the token's own flit back), in an odd cycle, before agent k takes
  any data;
- every flit for k, once the stall ends, at the cycle and in the order of
  the ejection replay, with BOUNCED rising by the replay's count and
  REGEN_COUNT still 0;
- then a paced claimant behind a full neighbour, with the token in odd
  cycles, whose flit must reach the paced stop in an odd cycle and within
  80 cycles, while every other paced flit arrives in an even cycle.

On the head every stop gives 17 cycles in the register and 57 cycles of
service, and the paced claimants after it took 43 to 48 cycles::

   late exit at stop 0: the token left its register 17 cycles after entering,
   in odd cycle 69429, and stop 5 was served 57 cycles after its first
   waiting cycle while agent 0 stalled
   stop 1 behind a full neighbour served paced stop 5 in 45 cycles, its
   flit in the odd cycle 69775, 46 other paced flits in even cycles

57 cycles from the first waiting cycle is far inside the specification's
bound (288 cycles plus the 17 in the register and a lap).

On the RTL of ``d19d164``, checked out into a scratch folder outside the
repository and built with this testbench, the reservation run fails with
16 errors, two at each stop. The token stays in k's register until agent
k takes data again, 154 cycles, and the paced claimant then finds the
token in even cycles::

   BENCH FAIL cycle 69638: stop 5 was served at cycle 69579, not at 69442:
   its claimed token entered stop 0's token register at cycle 69412 with a
   bounced flit in every even slot and must leave on the odd slot 17
   cycles later (late exit), not 154
   BENCH FAIL cycle 69826: the token's slot was on stop 1's ring_in in even
   cycle 69776 (reserved slot of a paced candidate after a late exit),
   expected in odd cycles

Mutants of the new logic were also written by hand into a scratch copy
of the RTL, each selected by a plusarg, and the reservation run was
repeated on each:

==========================================================  ==================================
Change                                                      Reservation run
==========================================================  ==================================
``held_long`` never set (the RTL of ``d19d164``)            fails, 16 errors
``held_long`` at a count of 14                              fails, 8 errors (exit after 3)
bit 3 of ``held_cycles`` stuck at 0                         fails, 16 errors
bit 0 of ``held_cycles`` stuck at 1                         passes (equivalent, see below)
``held_cycles`` restarted only by ``to_register``           fails (``wait_across_hold``)
``held_wait`` without ``~held_long``                        fails, 16 errors
odd reserved-slot term removed from ``insert_buffered``     fails, 8 errors (paced claimant
                                                            after a late exit not served)
==========================================================  ==================================

The register's count
--------------------

``held_cycles`` is meant to count up and stop at 15, but its increment,
``4'(~held_long)``, is sized before it is inverted. It is 15 while
``held_long`` is 0 and 14 while it is 1, so the count runs down. Verilator,
Icarus and Yosys all give it so. From 0 in the first cycle in the
register, it reads 15 in the second, then 13, 12 and down to 0, and 15
again in the seventeenth. ``held_long`` is therefore set in cycles t + 2,
t + 17, t + 32 and t + 47 of a token that entered at t, and the register's
token is seen in an odd cycle only in t + 17 and every 30 cycles after it.
The specification sees it in every cycle after 15 in the register (rules 6
and 8). Two cases follow:

- When the odd slot at t + 17 also brings a bounced flit, the RTL keeps the
  token until t + 47 while empty odd slots pass at t + 19, t + 21 and so on.
- A token that entered in an odd cycle, after a late exit, is seen in the
  odd cycle t + 2, so it can leave in an odd cycle after two cycles.

Both cases are ``+test=late_exit_blocked``, at every stop after a ring
reset. The first part adds a ninth flit that bounces in the odd slot at
t + 1 and t + 17. The second follows with the token in odd cycles: the
sender puts a flit into the token's slot and one into the even slot behind
it, and the token must wait through the odd slot at t + 2 and leave on the
even one at t + 3. On the head the first part fails at every stop::

   BENCH FAIL cycle 587: stop 5 was served at cycle 422, not at 394: its
   claimed token entered stop 0's token register at cycle 362 with a
   bounced flit in every even slot and in the odd slot 17 cycles later and
   must leave on the odd slot 19 cycles later (late exit), not 47

That was run on ``0426a7a``, before the second part. The second part was
run on a scratch copy of the RTL that differs from the head only in the
plusarg that selects a hand-written mutant, with none selected, and fails
at every stop as well (16 errors in the run)::

   BENCH FAIL cycle 1122: stop 5 was served at cycle 920, not at 921: its
   claimed token entered stop 0's token register in odd cycle 905 with a
   bounced flit in the even slot behind it and must leave on the even slot
   3 cycles later, not 2

The run's other checks (the ejection replay at k, BOUNCED, REGEN_COUNT)
pass. With the count in the scratch copy adding ``{3'd0, ~held_long}`` the
whole run passes: 19 cycles in the register and the claimant served 59
cycles after its first waiting cycle for the first part, 3 cycles and 43
for the second, at every stop. All twelve runs pass on that copy too. The
late exit of ``9263e88`` passes on the head because t + 17 is a moment at
which both counts set ``held_long``, and the same holds for bit 0 stuck at
1, which no value of the falling count reaches. The RTL is not changed
here, and the run stays out of the run list while it fails, as the odd
phase of the served run did (``served.rst``).

The count was then mended in the RTL (``edc30d0``, the increment
``{3'd0, ~held_long}``). On a Verilator build of this testbench with the
RTL of ``edc30d0``, made outside sign-off, ``late_exit_blocked`` and the
twelve runs pass with the figures above, and its cases now run at the end
of the reservation run too, since sign-off's bench takes at most twelve
runs (``design: bench/runs: 13 runs (at most 12)`` when it was added as a
thirteenth). ``signoff run`` then ran them on ``edc30d0`` (Draw on the
head, below).

Draw on the head
----------------

``make ci`` on a clean clone of ``8872ecd`` (RTL of ``edc30d0``, the
late-exit cases inside the reservation run) ran the bench, coverage and
mutants of both levels through ``signoff run``, with every check passed:

=============  ==========  ===============  ==================  ==================
Level          Bench runs  Lines, branches  Mutants (all)       Mutants (control)
=============  ==========  ===============  ==================  ==================
ring_top       12 of 12    100%, 100%       28 of 30 (93.3%)    18 of 20 (90%)
ring_stop      12 of 12    100%, 100%       30 of 30 (100%)     17 of 20 (85%)
=============  ==========  ===============  ==================  ==================

The survivors are of the kinds argued above: top 1 (bit 3 of an age rank
stuck at 0 in the retried-oldest test, now read through the input of
``u_age_rank_select``) and 19 (``~release_token`` inverted in
``claim_held``) of the whole draw, 94 (a starvation counter's bit 14) and
103 (the cancelled term of the claim) of the control draw, and tile 90,
106 and 109 of the control draw (the entry gate's enable, ``tile_active``
and the reset of ``ev_parity_err``). No new test was written for them.

The specification's own wording had a smaller gap. Rule 6 said that the
token therefore stays at least two cycles in the register, but a token
that entered in an odd cycle meets the next even slot after one cycle,
and the rule's first sentence puts it there when that slot did not
bounce. The rule now says so. The second part of ``late_exit_blocked``
checks that case (three cycles, with the even slot behind the entry
bounced too), but not the one-cycle stay itself.

Token parity after a late exit
------------------------------

A late exit at stop k needs a bounced flit for k in all eight even slots,
so eight flits for k on the ring at once, and a bounce needs a stall of
agent k first. A token in odd cycles goes back to even ones when a claimed
token next bounces. The check therefore holds the token to the parity of
the ring reset, or of its last check, until a stop whose agent has
stalled has eight flits outstanding, or, with the token in odd cycles,
until any agent stalls. The first check after that takes the parity that
it finds. The stall and the outstanding count come from the reference
model (``pace_open`` and ``flits_for``).

===============  ================  ==================================
Run              Checks            Open to a late exit
===============  ================  ==================================
reservation      98                none (the late-exit cases state
                                   their own parity)
token            271               none
workload,        1 each            none
idle,
neighbor,
registers,
reset_port
reset_ring,      2 each            the end of the run
reset_both
order, stress,   1 each            the end of the run
served
===============  ================  ==================================

Every open check found the token in even cycles. A fault that moves the
token to odd cycles in such a run before its end would pass there. With
``+token_parity=odd`` the ``workload``, ``token`` and ``reservation`` runs
still fail::

   BENCH FAIL cycle 2543: the token's slot was on stop 0's ring_in in even
   cycle 2533 (reserved slot behind a steady neighbour), expected in odd
   cycles

Survivors
---------

None got a new test. Each was read against the RTL of ``7ce05f4``.

- Tile 90 and 106 (control), ``agent_in_valid`` stuck at 1 in the entry
  gate's enable and ``choice_valid`` stuck at 1 in ``tile_active``. Both
  hold the entry gate open, and only clock power changes, as argued for
  90 and 105 of the served-rate draw.
- Tile 109 (control), lost reset of ``ev_parity_err``, as argued for 106
  of the served-rate draw.
- Top 1, bit 3 of entry 7's age_rank stuck at 0 in the retried oldest
  test of stop 7 (``stop_order``). The argument of the served-rate draw
  stands, and the change does not touch the tracker.
- Top 18, ``~release_token`` inverted in ``claim_held`` of stop 2. The
  argument of the even-cycle draw stands. In the late-exit case the
  mutant drops the claimant's claim while its token waits in k's register,
  and the reserved slot from the late exit is then taken as a stale own
  token, freed and filled by the waiting candidate in the same cycle, so
  the ports see the same (read, not simulated).
- Top 94 (control), bit 14 of stop 2's starvation counter stuck at 0, for
  the reasons given for the first draw. The late exit makes the wait
  behind a stalled agent shorter still.
- Top 103 (control), the cancelled term of stop 6's claim condition stuck
  at 1, mutant 102 of the served-rate draw, for the reason given there.
  The late exit does not add a token.

What was not done:

- No proof of the survivor arguments, nor of the argument that bounds
  where the parity check is open, was run.
- The late-exit case fills the even slots with flits of one sender seven
  hops up, sent before the hold, and not with one flit of each sender in
  a hold as the design review's case has it.
- Not tested: a late exit onto a full odd slot whose flit does not
  bounce, a late exit at t + 16, a late exit of the stop's own token or
  of a token freed there (rule 8), and a token drop or regeneration while
  a token waits long in a register.
- The second part of ``late_exit_blocked`` ran only on the scratch copy
  of the RTL, not on a build of the head itself.
- Gate-level simulation was not run with this testbench, and the served
  rates were not studied over draws other than the bench's.

Draw on 103ea8a
===============

``888063f`` and ``103ea8a`` change three parts of the RTL: the claim
condition of ``stop_resv`` (no claim of the stop's own stale token), the
master's move of a token in odd cycles (``ring_master``), and the window
and watch of the pacing (``stop_arbiter``). The testbench follows them in
the late-exit cases, the pacing of the reference model and a new served
case (``served.rst``, from The late exit under the master's move on).
Both levels were run on ``103ea8a`` with this testbench, one after the
other, with four threads each::

    signoff run -j 4 signoff/ring_top.toml --only lock,design,bench,coverage,mutants --out build/x/ring_top
    signoff run -j 4 signoff/ring_stop.toml --only lock,design,bench,coverage,mutants --out build/x/ring_stop

Every check passed (SIGNOFF PARTIAL, since the other groups were left
out), and all twelve runs pass at both levels. The top took 12.7 min and
the tile 8.3 min.

=========  ===================  ====================  ====================
Level      Lines, branches      Mutants (all)         Mutants (control)
=========  ===================  ====================  ====================
ring_top   422 and 165, 100%    29 of 30 (96.7%)      19 of 20 (95%)
ring_stop  294 and 104, 100%    30 of 30 (100%)       17 of 20 (85%)
=========  ===================  ====================  ====================

The top's figures count two mutants that sign-off proved equivalent, a
clock gate's test pin (15) and ``ahead_valid`` stuck at 1 in the tracker
of stop 5 (21).

Mutants in the changed RTL
--------------------------

None of them survived. The draws put these on the changed logic:

=====  ========  ==================================================  ===============
Level  Number    Change                                              Caught by
=====  ========  ==================================================  ===============
top    0         ``dst_hold[2]`` stuck at 1 in the hold branch of    order
                 ``since_hold`` (stop 7)
top    16        ``!issue_odd`` stuck at 0 in the master's parity,   neighbor
                 which the move reads
top    101       the count's step stuck at 0 in ``since_hold``       token
top    20        ``~release_token`` inverted in ``claim_held``       reservation
                 (stop 2)
tile   1, 17     ``~watched`` inverted and stuck at 0 in ``paced``   order
tile   11        lost reset of ``long_window``                       served
tile   29        ``own_token`` stuck at 0                            reservation
tile   97        ``cancelled_now`` inverted, in the claim            neighbor
=====  ========  ==================================================  ===============

Mutant 20 is the survivor 18 and 19 of the earlier draws. It drops a held
claim in a cycle with neither an insert nor a release, which was harmless
while the stale path claimed the stop's own token again as it freed it.
The claim condition of ``888063f`` frees that token without a claim, so
the held candidate of ``claim_kept_then_insert`` now waits a lap longer::

   BENCH FAIL cycle 65623: stop 2's held flit for stop 6 reached agent_out
   at cycle 65580, not at 65564 from the reserved slot of the claim at
   cycle 65537 that its held candidate kept

Survivors
---------

None is in the changed RTL, and none got a new test. Each is of a kind
argued for an earlier draw.

- Top 2, bit 3 of an age rank stuck at 0 in the retried-oldest test of
  stop 7 (``stop_order``), as top 1 of the late-exit draw.
- Top 93 (control), bit 14 of stop 2's starvation counter stuck at 0, as
  top 94 of the earlier draws.
- Tile 90 and 103 (control), ``agent_in_valid`` stuck at 1 in the entry
  gate's enable and ``choice_valid`` stuck at 1 in ``tile_active``. Both
  hold the entry gate open, and only clock power changes.
- Tile 106 (control), lost reset of ``ev_parity_err``, as 109 of the
  late-exit draw.

Token parity
------------

The parity check now also takes the token as even once no agent has
stalled for two laps, since the master then has moved a token left in odd
cycles. The check at the end of the order, stress, served, reset_ring and
reset_both runs, open to a late exit before, is now made, and no check of
any run is left open: 138 in reservation, 287 in token, 2 in reset_ring
and reset_both, and 1 in each other run. With ``+token_parity=odd`` the
workload, token and reservation runs still fail, and the order run now
fails too::

   BENCH FAIL cycle 35097: the token's slot was on stop 6's ring_in in even
   cycle 35087 (reserved slot behind a steady neighbour), expected in odd
   cycles

What was not done
-----------------

- The master's move under TOKEN_DROP has no case. The write would have to
  reach the master within the lap between the token's last pass of link 7
  to 0 with a held flit behind it and its first pass without, and no case
  was written for that. No run drops the token while it passes in odd
  cycles, so a mutant of ``!drop_request`` in the move would go uncaught.
- The long window's eight-cycle steps are checked only as far as the
  stalls case shows (at least 1,900 paced cycles after a hold in the
  watch). Its end to the cycle is not seen at the ports.
- Gate-level simulation was not run with this testbench, and the hand
  mutants of ``served.rst`` ran on Verilator builds outside sign-off.

Draw on cc27c73
===============

``981bcc7``, ``7320e67`` and ``cc27c73`` replace the watch of ``103ea8a``
with the agent's refusal count: ``stop_eject`` counts the refusal runs and
raises ``ev_slow``, ``ring_hold`` registers it as ``dst_slow``, and
``stop_arbiter`` counts the window in steps of eight cycles when
``dst_slow`` is set in the hold's last cycle. The testbench follows them in
the reference model, the ring replay and the served run (``served.rst``,
from Pacing by the agent's refusal count on). Both levels were run side by
side with three threads each::

    signoff run -j 3 signoff/ring_top.toml --only lock,design,bench,coverage,mutants --out build/x/ring_top
    signoff run -j 3 signoff/ring_stop.toml --only lock,design,bench,coverage,mutants --out build/x/ring_stop

Every check passed (SIGNOFF PARTIAL, since the other groups were left
out), and all twelve runs pass at both levels, in 19.0 s at the top and
18.4 s at the tile.

=========  ===================  ====================  ====================
Level      Lines, branches      Mutants (all)         Mutants (control)
=========  ===================  ====================  ====================
ring_top   420 and 166, 100%    29 of 30 (96.7%)      19 of 20 (95%)
ring_stop  291 and 105, 100%    30 of 30 (100%)       17 of 20 (85%)
=========  ===================  ====================  ====================

The top's figures count two mutants that sign-off proved equivalent, a
clock gate's test pin (16) and ``ahead_valid`` stuck at 1 in the tracker
of stop 5 (20).

Mutants in the changed RTL
--------------------------

=====  ========  ==================================================  ===============
Level  Number    Change                                              Caught by
=====  ========  ==================================================  ===============
top    14        ``dst_slow[2]`` stuck at 0 in ``ring_hold``         order
top    95        bit 0 of ``refused`` inverted in ``refused + 3``    served
                 (stop 4)
top    92        ``~long_window`` stuck at 0 in ``tick`` of stop 1   served
                 for destination 0
top    105       reset value of ``since_hold`` inverted (stop 1)     token
top    108       ``paced[7]`` stuck at 0 (stop 3)                    order
tile   2         lost reset of ``long_window``                       order
tile   25        bit 2 of ``since_hold`` stuck at 0 in ``paced``     order
tile   96, 102   ``paced[4]`` and ``paced[1]`` stuck at 1            neighbor
tile   8         bit 0 of ``refused - 1`` stuck at 0                 served
tile   108       bit 0 of ``refused`` stuck at 0 in the decrement    served
=====  ========  ==================================================  ===============

The first run of the top, on an earlier form of the served run, left 92
and 95, and the second left 92. Each changes the window of a single pair
of stops: 92 makes stop 1's window to stop 0 always long, and 95 makes
stop 4's count rise by 4 from an even count and by 2 from an odd one. The
first form checked the short window from stop 0 to stop 1 only, and the
second added each upstream neighbour. ``served_windows`` now checks it for
every sender and destination, and brings each agent to a count of 5
first, so that the stall takes it to 8 and the two flits taken after it
to 6. Copies of the RTL with each mutant fail the served run, 92 at stop 1
to stop 0 (2,049 cycles against 271) and 95 at stop 3 to stop 4 (2,040
against 260), and the top's run on this testbench catches both.

The tile's run on the form with every pair left 8 and 108, two faults of the count's
decrement. Both drop the count by two from some values, so an agent that
has taken three flits since a count of 11 is fast, where the count gives
8. The window case now also brings agent 1 to a count of 7 before the
stall, which gives 10 while it stalls and 8 when its hold ends, and
checks the long window. With 8 the count then reads 6, and with 108 it
reads 7. The tile's run on this testbench catches both in the served
run.

Survivors
---------

- Top 1, bit 3 of an age rank stuck at 0 in the retried-oldest test of
  stop 7 (``stop_order``), and top 94 (control), bit 14 of stop 2's
  starvation counter stuck at 0, as in the earlier draws.
- Tile 90 and 105 (control), ``agent_in_valid`` stuck at 1 in the entry
  gate's enable and ``choice_valid`` stuck at 1 in ``tile_active``. Both
  hold the entry gate open, and only clock power changes.
- Tile 109 (control), lost reset of ``ev_parity_err``, as 106 of the
  draw on ``103ea8a``.

What was not done
-----------------

- The count's saturation at 11 and the long window from a count of 7 are
  checked at agent 1 only, so a fault of one stop's count elsewhere that
  shows only near 8 from above can survive a draw of the top.
- Gate-level simulation was not run with this testbench, and the hand
  mutants ran on Verilator builds outside sign-off.
