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

They have not been given tests yet. The argument above for 3 and 101 (now
102) rested on a wait counter that stays full from the claim until an
insert, and the counter now restarts after any cycle without a candidate,
so it no longer holds as written. Mutants 18 and 23 need a retried flit
that is not the oldest, or an entry above position 3, at the moment the
last entry is kept, and 20 an ejection that lowers a rank of 4 or more,
all with more bounced flits than the served and order runs hold at once.
