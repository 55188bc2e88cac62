Design review
=============

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits, errors and mode changes, and the budgets.
A second pass over the plan and the requirements added the cases C1 to C5,
and the review of the first full pass (records, pending list, the top's
sign-off constraints, the tile's tree script and the routed pictures, read
and not run) added P1 to P4. The review of closure and hand-off (the same
kind of reading, with the release record, the mutant record, the tile's ECO
route script and the specification's floorplan sections) added Q1 to Q4.
The change of the ejection and hold rules after the first release run was
reviewed in the same way, on the requirements and the changed
specification and interface only, with cases worked cycle by cycle and
checked on a cycle model of the written rules: S1 is the defect that the
change mends, and S2 to S6 are that review's findings. S7 was found by the
testbench of the change, over draws other than its own. T1 to T3 are cases
found at the ports of both levels on the served-rate RTL. The change that
mends them was reviewed in the same way, on the requirements and the
changed specification and interface only, with cases worked by hand and on
a cycle model of the written rules, and T4 to T8 are that review's
findings. A second review of the same kind, of the last form of the
ejection test and the new figures, found T9 to T12, and a third, of the
token's even-cycle parity that closes T9, found T13 to T16 and that the
specification's model section still described the old rule. T17 to T19
were found at the ports of both levels on the RTL of ``edc30d0``. Their
change was reviewed twice in the same way, on the requirements, the
specification and the interface only, with cases worked by hand and on
cycle models of the written rules: T20 to T24 are the first review's
findings, T25 to T27 the second's, and T28 to T31 those of a third, of
the agent's refusal count alone. T29 was found again at the ports of
``ring_top`` on ``cc27c73`` with agents ready at random, and its row now
gives the bound that the ejection buffer sets.
Each row gives the failing case, its severity, the fix now in the
specification and the test or run that covers it, named as it is in the
repository. Bench runs are ``ring_tb`` runs by their ``+test`` name.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An idle tile with a ready agent_in loses the first flit, because the
       entry gate gives the input register no edge. A lone ejected flit is
       delivered twice, and a reset of an idle tile never reaches gated
       control flops.
     - High
     - Every control flop is on the ungated clock, or behind a gate whose
       enable covers every change of the flop, reset included (queue
       control, bounce tracker, from RTL freeze on). The skid buffer has its
       own gate enabled by valid and ready. The entry gate's enable is
       registered terms or ring_in valid, and stays on while both ejection
       entries are held.
     - Bench runs ``idle`` (lone flits into an idle tile), ``reset_ring`` and
       ``reset_both`` (a flit in the first cycle after each reset), the
       scoreboard's duplicate check in every run, the four-state reset
       simulation (``make xprop``, tile and top). On the routed frozen tile
       it passes once the netlist's port net names were fixed
       (``runs/ring_stop/route.rst``).
   * - R2
     - Back-to-back flits overwrite each other in the queue entry, or the
       inject path cannot sustain one flit per cycle.
     - High
     - Two-entry skid buffer, write data staged with the registered write
       enables, queue space and arbiter choice counting this cycle's writes
       and pops, bypass of empty queues.
     - Bench run ``neighbor`` (figure neighbor_flits_per_cycle), the
       back-to-back payload check in every run.
   * - R3
     - A later bounced flit overtakes an earlier one from the same source, or
       a bounced flit circulates for ever.
     - High
     - Eject a flit only when it is the oldest from its source on the ring,
       and hold a freed entry for returning bounced flits.
     - Murphi model ``ring_slots``, bench run ``order`` (the R3 trace, and
       another source filling the buffer every lap).
   * - R4
     - A claimant waits for ever after the token is lost, and the first token
       is issued into tiles that are still in reset.
     - High
     - Regenerations are broadcast and drop every claim. The first token
       follows the tiles' reset.
     - Bench runs ``token`` (drops while a stop holds a claim), ``reset_ring``
       and ``reset_both`` (REGEN_COUNT stays 0), Murphi model ``ring_slots``.
   * - R5
     - The neighbour pair cannot reach the 40% power ratio as drawn.
     - High
     - An energy budget per flit: bypass, a write-data bus per queue, exact
       payload enables, gated tracker, SLVT only where needed.
     - Power estimate on the placed design (``make power-estimate``,
       ``runs/power.rst``): idle 13.9% placed and 18.7% with the tile's clock
       tree, pair 47.7% and 50.9% before RTL freeze. On the routed frozen
       netlists with SPEF at gate level: idle 13.6% (met), pair 43.3%
       (open). After freeze, flow-through injection (``a8835fb``) and a tile
       tree without dummy loads and with small delay buffers: at the tree
       stage, gate level, pair 43.4% to 36.3% and idle 13.0% to 9.7%
       against the frozen RTL on its own tree. On the routed r6 tile and
       r6b top with SPEF at gate level (run 7): idle 10.8% and pair 37.3%,
       both met. On the r10 databases, in the r10 run's gate-level estimate
       with SPEF: idle 10.8% and pair 37.4%, both met (``runs/scripts.rst``,
       The second whole run, r10). In the first release run, on the same
       tile and the top rebuilt: idle 10.6% and pair 37.4%, both met
       (``runs/power.rst``, r10 and the first release run).
   * - R6
     - A claim bound to the token's slot is blocked by a stalled agent.
     - Medium
     - A claimed token that bounces moves into the stop's token register and
       onto the next slot that does not bounce. The master counts a lap only
       while no stop holds the token.
     - Murphi model ``ring_slots``, bench run ``reservation`` (stalled agent
       whose flit carries the claimed token).
   * - R7
     - A ring reset during a register transfer acknowledges during reset or
       repeats the access. reg_irq is launched from clk.
     - Medium
     - The ring side's acknowledge and read-data hold follow the handshake.
       The alert reaches reg_irq through sync_2ff.
     - Bench runs ``reset_ring``, ``reset_port`` and ``reset_both`` (each
       reset in each cycle of a transfer), the crossings check on the routed
       frozen top: 601 register-port crossings, all taken by the
       synchroniser, reset and qualified entries of the top's sign-off
       configuration (``runs/ring_top/frozen_route.rst``).
   * - R8
     - The link's payload gate has no time under the shared ring_out budget.
     - Medium
     - ring_out valid leaves the tile from its own flop with a tighter output
       budget (693 ps).
     - Tile SDC (``constraints/ring_stop/ports.sdc``) and the tile's
       sign-off timing. Flat timing with the link gates' gating checks
       (``make flat-timing``, ``runs/flat_timing.rst``): every gating check
       met at both corners on the top at global route before RTL freeze,
       and on the routed frozen design (setup at least 394.4 ps at SS, hold
       at least 139.0 ps at FF), and on the routed r10 design (setup at
       least 624 ps and hold at least 124 ps at FF), and in the first
       release run (setup at least 407.8 ps at SS, hold at least 123.2 ps
       at FF).
   * - R9
     - The tile outline and the depth rule rest on a cell count that the
       design will not reach.
     - Medium
     - Outline from the first synthesis, depth chosen by count and power,
       planned size corrected to about 20,700 cells a tile. The 60% is
       measured on the synthesized netlist with scan flops (59.6%), and the
       routed figure is reported beside it without a bar (Q2).
     - First synthesis counts in ``runs/ring_stop/placement.rst``, the
       floorplan check's utilization (``tests/flow/check_floorplan.tcl``,
       62.3% placed in CI), ``make utilization`` on the routed frozen tile
       after its ECO (68.5%) and on the r10 tile after its ECO (68.6%, the
       r10 run and again the first release run), frozen outline in
       ``runs/freeze.rst``.
   * - R10
     - Enables that may not come from the slot decision cannot open the
       ejection and payload gates.
     - Medium
     - The rule binds only the entry gate. The ejection and ring stage
       payload gates sit low in the tree and take the slot decision.
     - Gating checks in the tile's placement timing at SS, and in the
       sign-off slack of the routed tile at SS and FF (no gating
       violation).
   * - R11
     - agent_out drops the source, so a slice cannot address its responses.
     - Medium
     - agent_out carries src, dst, par and the payload. Bit 263 flags a
       parity error.
     - Scoreboard's src check in every bench run.
   * - C1
     - A starved stop claims the token in a full slot, but no slot ever
       leaves it empty, because an upstream stop refills every slot emptied
       at a destination beyond it. The stop waits for as long as that
       traffic lasts.
     - High
     - A claimed token stays in its full slot, which becomes the reserved
       slot when its flit is ejected. Only a bounce moves the token into a
       token register.
     - Murphi model ``ring_slots``, bench run ``reservation``.
   * - C2
     - An agent that frees one ejection entry once a lap, just before another
       bounced flit passes, lets that flit take it every lap, and an older
       bounced flit is never delivered.
     - High
     - The last free ejection entry is kept for the oldest bounced flit.
     - Bench run ``order``. The Murphi model has no variant without the
       rule that ends within five minutes, so it does not show the rule to
       be needed.
   * - C3
     - An agent that stops draining until its own response leaves lets
       bounced requests fill all 16 slots, and ring and agent wait on each
       other.
     - High
     - The interface note requires agents to keep accepting without waiting
       for their own agent_in, with at most 1,024 stalled cycles in a row.
     - Assertion at every agent port in every bench run.
   * - C4
     - After one short stall, the flits from an upstream neighbour alternate
       between bounced and fresh for ever, each making a full lap.
     - Medium
     - Each stop's non-empty tracker holds back new flits for it at every
       stop (dst_hold) until the tracker empties.
     - Murphi model ``ring_slots``, bench run ``order`` (BOUNCED stops
       growing after the stall).
   * - C5
     - The queue entry is clocked even when its flit leaves through the
       bypass, which costs the neighbour pair a fifth register load a flit.
     - Medium
     - A queue entry's gate is enabled by its write enable and "not
       bypassed", and sits low in the tree beside its queue.
     - Power estimate on the placed design (``runs/power.rst``): the
       queue entries are not among the pair's ten largest consumers. The mutant
       that removes the term survives, since it changes power only.
   * - P1
     - The flit's fixed path leaves the pair ratio above 40%: at full load
       two flits a cycle cost 20 register loads of 272 bits and the pair 8,
       which is 40% before idle power and logic. The routed frozen netlists
       gave 43.3%.
     - High
     - Flow-through injection, an RTL change after freeze with the power
       estimate as its reason (``a8835fb``): a transfer that finds the skid
       buffer empty, no queue chosen and a usable slot goes from agent_in
       straight to the insert multiplexer. Flow-through ejection was not
       taken, since agent_out_valid must come from a register. The tile's
       tree drops the builder's dummy loads, and each delay chain keeps
       only its last BUFx16f, the others becoming BUFx2 or BUFx4f. The input hold
       buffers are P2.
     - ``make power-estimate``, gate level on the routed netlists with
       SPEF: pair 37.4% and idle 10.6% in the first release run, 38.0%
       and 11.7% on the head's layout in the run on ``3a1d035``
       (``runs/power.rst``).
   * - P2
     - Port budgets count from the mean clock arrival with a minimum of 0,
       and the registers behind ring_in and agent_in sit on earlier
       branches, so about a thousand inputs need 40 ps of hold at SS.
     - Medium
     - ring_in's minimum is 50 ps after the mean, which the top's link
       registers guarantee, so ring_in needs no hold buffers in the tile.
       The agent inputs keep a minimum of -15 ps for the end columns'
       later tiles. The port registers were not moved to branches at or
       after the mean.
     - Flat hold at FF, +3.3 ps in the first release run and +3.4 ps on
       the head's layout in the run on ``3a1d035`` (``make flat-timing``).
       The release run's
       tile after its ECO still holds 766 hold buffers (1.0 point of its
       68.6%), 416 of them behind input port buffers (count on that
       database, 26 December 2026). Removing them is area and power work
       after release 1.0.
   * - P3
     - The top's own logic fills the western quarter of the spine, and the
       early registers of that tap group gave port skew 73.9 ps and skew
       over every register 138.5 ps.
     - Medium
     - A clock structure for the top's registers: a trunk along the spine
       with a tap for each register group, each group padded until it is
       clocked a tile's insertion after the tile pins, and the padding
       chains at the trunk node (``runs/ring_top/route.rst``,
       ``runs/ring_top/r6_route.rst``). The logic stays at the west end,
       beside the clk, register port and scan pins on the west edge; it
       was not moved beside the stops.
     - ``signoff`` clocks of the top: port skew 15.3 ps against 47.15 ps.
       ``make flat-timing``: skew over every register 76.3 ps at SS and
       58.3 ps at FF against 100 ps, in the first release run. On the
       head's layout in the run on ``3a1d035``: port skew 14.8 ps, skew
       over every register 86.1 ps at SS and 55.2 ps at FF.
   * - P4
     - ``make signoff`` takes about 7 hours, and the build host stops every
       job after 8 hours, so the release run could never finish.
     - Medium
     - ``make signoff`` runs the steps that do not depend on each other
       side by side at pinned thread counts: the tile's sign-off and own
       checks beside the top's layout, then the top's sign-off, flat
       timing, the power estimate and IR maps and the top's own checks.
     - The r10 run took 5 hours 13 minutes from a clean checkout. On the
       host of 25 and 26 December 2026 the critical path takes 9 hours
       42 minutes (``runs/release-1.0.rst``, Why the release run cannot run
       whole here), so the release run is resumed there (Q1). The 5-hour
       bound was a scheduling aim and is withdrawn.
   * - Q1
     - The stage times of 25 December put 9 hours 42 minutes on the
       critical path of ``make signoff`` against a host that stops every
       job at 8 hours, and the first release run mixed commits (tile
       ``3b366de``, top ``7a3fd1b``) before the views step changed.
     - High
     - The release run is one ``make signoff`` of one commit from an empty
       build folder. When the host stops it, ``make signoff`` is run again
       on the same commit and build folder, and only the stages that had
       not ended run again. Each stage's database, and the views' marker,
       is written only at its end, so a stage cut off half-way is redone
       whole.
     - The cut-off check on the tile's views (``runs/release-1.0.rst``,
       Release run of af3a483): the old rule passed a half-written views
       folder as done, and the new one wrote it again whole. The release
       run and its parts in the same record.
   * - Q2
     - The outline is derived and frozen at 60% of the synthesized netlist
       with scan, which is the requirement, but ``make utilization`` also
       held the routed figure to 55 to 65%, a band that no requirement or
       derivation gives, and failed at 68.6%.
     - Medium
     - The routed figure is reported with its split and without a bar
       (``doc/spec.rst``, Sizes and floorplan, Tile outline, with the
       reason). ``make utilization`` fails on a core other than the
       outline step's, an outline that is not square or an unplaced cell.
       The clock tree's 860 BUFx16f and the input hold buffers are area and
       power work after release 1.0.
     - ``make utilization`` on the release run's tile, and its cases
       ``util_unplaced`` and ``util_not_square`` (``runs/scripts.rst``).
   * - Q3
     - The specification's floorplan gave no data-flow reason for the top's
       logic at the west end of the spine.
     - Low
     - The reason is stated in the specification (Sizes and floorplan,
       Top): one 32-bit read multiplexer over the counters beside the
       register file and the west-edge register port, with 56 registered
       event wires crossing the spine, and what spreading the counters
       would change.
     - The specification. No run.
   * - Q4
     - The README and records measured the run against working periods, and
       the pending rows held whole histories.
     - Low
     - The records say what happened to the run: the host stops every job
       after 8 hours, and the run is resumed on the same commit and build
       folder. ``signoff/pending`` is removed, since both of its rows (the
       routed utilization band and the 5-hour bound) were withdrawn.
     - The README, ``runs/release-1.0.rst`` and ``doc/integration.rst``.
   * - S1
     - An agent that accepts on every second cycle is offered 0.2 flit per
       cycle by its upstream neighbour alone. A train of three bounces its
       third flit, every stop is held for a lap while the agent idles, and
       the flits held back then arrive one per cycle and bounce again. The
       agent receives 0.14 flit per cycle with about 550 bounces in 4,000
       cycles and a growing backlog; from seven senders at 0.3 it receives
       0.20, and at random 70% readiness 0.26. Separately, a stop's wait
       count survived a hold, so it claimed the token after fewer than 16
       waiting cycles in a row.
     - High
     - A fresh flit is ejected when the tracker holds no flit from its
       source, the last free entry is kept for the oldest bounced flit only
       once it has bounced twice, and a destination is paced for 255 cycles
       after its hold, with its flits inserted only in even cycles
       (specification, Ejection and order). The wait count restarts after
       any cycle without a candidate (Slot decision, rule 4).
     - Bench run ``served`` (fails on the earlier RTL, ``runs/served.rst``),
       the claim after a hold in run ``reservation``, the order run's replay
       of the new rules, and the protocol models (``runs/model.rst``).
   * - S2
     - A stop whose flits are all for one destination waits behind a
       neighbour that fills every slot, while that destination is held for
       24 cycles in every 36. Each hold ends the stop's run of waiting
       before it reaches 16, so it never claims the token, and no
       starvation flag is set, since a stop without a candidate does not
       wait.
     - High
     - Closed by T1.
     - See T1.
   * - S3
     - With pacing by one cycle's gap for 15 cycles after a hold, a sender
       whose backlog outlasts the window returns to one flit per cycle and
       starts the next hold, and a sender seven hops up sees every flit in
       flight bounce after the first: one sender at 0.3 flit per cycle was
       served 0.22, one seven hops up at 0.2 was served 0.15.
     - High
     - Pacing for 255 cycles after the hold, by cycle parity
       (specification, Ejection and order).
     - Bench run ``served``: one sender one hop up at 0.2 and 0.4, one seven
       hops up at 0.2.
   * - S4
     - Pacing per sending stop does not bound the rate at the destination:
       several senders that each keep a gap still arrive one flit per cycle
       together.
     - Medium
     - A paced flit is inserted only in even cycles. Every tile leaves reset
       in the same cycle and a hop takes two cycles, so paced flits from
       every stop arrive at most every other cycle.
     - Bench run ``served``: seven senders at 0.3 and 0.4.
   * - S5
     - The specification's flow-through condition tested only the hold, so
       read literally a transfer for a paced destination could flow
       through and overtake a queued flit of its destination.
     - Medium
     - The flow-through condition includes pacing (specification,
       Pipeline and Injection), in the same registered per-destination test
       as the hold.
     - Bench run ``order`` (scenario under pacing, with the replay of the
       rule).
   * - S6
     - The protocol models did not say whether the changed rules were
       checked.
     - Low
     - Both models carry the new ejection rules and the retried mark, and
       the pipeline model the pacing; what they leave out is listed.
     - ``make model`` (``runs/model.rst``).
   * - S7
     - The token's slot passes each stop in odd cycles (the master issues
       it in cycle 0), so a paced flit put into a stop's reserved slot
       arrives between the flits of the even-cycle stream, the next one
       bounces and a new hold restarts the window. With seven senders at
       0.4 flit per cycle a stop starved of even slots claimed again and
       again and left 39 flits at its agent after 4,000 cycles in one of 64
       draws. One sender at 0.4 left up to 22 in 9 of 64 draws, since its
       window ends with a backlog.
     - Medium
     - T3 closed the case of seven senders. One sender's backlog came back
       in more draws as T19.
     - See T3 and T19.
   * - T1
     - Stop u sends to u+2 at one flit per cycle, so every slot that passes
       stop s = u+1 is full. Stop s sends only to k = u+4, five other stops
       offer flits for k, and agent k accepts every second cycle, so k is
       held again and again. Each hold took away the candidate of s and
       ended its run of waiting before 16 cycles, so s never claimed: 2 to
       12 flits from s in 6,000 cycles, up to 5,974 cycles apart, and no
       starvation flag. With the run kept across holds, s claimed, but its
       reserved slot came back while k was held, and rule 8 freed it.
     - High
     - A flit for a held destination can be the candidate, once in each
       hold, and takes only the stop's own reserved slot, so it waits,
       claims and keeps its reservation (specification, Slot decision rule
       4 and Injection). The first flit that a stop inserts into a hold
       marks it, so each stop sends at most one flit into each hold, and the
       cure for C4 stands.
     - Bench run ``reservation`` (stop behind a full neighbour with its
       destination held again and again, agent ready on even and on odd
       cycles) and the protocol models' held-candidate runs
       (``runs/model.rst``).
   * - T2
     - A paced candidate passed up the reserved slot that its own token
       register makes. The token reached the stop on a flit that bounced
       there, went to the token register, and left on the next slot, which
       was empty, in an odd cycle. The slot decision read the token fields
       of ring_in only, so the candidate did not see its reserved slot, and
       the slot made a lap closed to every stop (26 of 60 random runs with
       stalling agents).
     - Medium
     - The stop's own token leaving its token register makes the reserved
       slot for its candidate in that cycle (specification, Slot decision
       rule 6), from a gate of registers.
     - Bench run ``reservation`` (reserved slot from the token register).
   * - T3
     - An agent that accepts on every second cycle, overloaded by seven
       senders, was served 0.41 to 0.43 flit per cycle when ready on the
       ring's even cycles and 0.47 to 0.49 on the odd ones. Paced flits
       arrive in even cycles, and when a flit in an odd reserved slot had
       filled the spare entry, the next even flit bounced although the
       agent took the head in the same cycle, since the free count left out
       that pop. Each bounce started a hold. One sender at 0.4 left 20 flits
       at its agent in 1 of 16 draws.
     - Medium
     - The ejection test counts the pop of the same cycle, and the slot's
       free test for an insert keeps the registered count, so
       agent_out_ready stays out of the insert (specification, Ejection and
       order).
     - Bench run ``served`` (overload and one sender at 0.4, agent ready on
       even and on odd cycles).
   * - T4
     - The interface said that a stop whose flits are all for held
       destinations does not wait even while one of them waits for the
       reserved slot, while rule 4 counted that wait towards the claim, so
       the starvation flag of a held candidate's stop was undefined.
     - Medium
     - Waiting has one meaning for the claim and ev_wait: a held candidate
       waits. Only a stop whose flits are all for holds that it has already
       served has no candidate (interface, Register map).
     - Bench run ``reservation`` (starvation flags with held candidates).
   * - T5
     - A held candidate chosen only when no other queue had a flit lost its
       run of waiting to every insert of another queue: a stop with a flit
       for another stop every 10 cycles, which found odd free slots, never
       claimed for its held destination in 20,000 cycles (cycle model of
       the written rules).
     - Medium
     - A chosen queue keeps its turn until its flit is inserted, held or
       not, so a candidate's run ends only with its own insert
       (specification, Injection).
     - Bench run ``reservation`` and the models' held-candidate runs.
   * - T6
     - A flit chosen just before the hold arrived could be inserted in the
       first held cycle, and a held candidate of the same stop later, so a
       stop could send two fresh flits into one hold.
     - Low
     - The first insert for a destination in a cycle in which it is held,
       whatever chose it, marks the hold (specification, Injection).
     - Bench run ``reservation``.
   * - T7
     - A slot emptied only by the pop of the same cycle was free by rule 2,
       so rule 6 would have the stop's candidate take it, which the slot's
       free test cannot do without waiting for agent_out_ready.
     - Low
     - Rule 2 counts a slot as free on the registered count only. A slot
       emptied by the pop leaves empty with its token, and a reserved slot
       made so makes one more lap.
     - Both protocol models reach the case: the reserved slot makes a lap
       and no flit is lost (``runs/model.rst``).
   * - T8
     - No service bound was stated for a held candidate, the interface
       promised a flit in each hold (a hold shorter than about 33 cycles
       ends before the reservation returns), and the model section still
       described the models before the change.
     - Low
     - The specification states the bound (Slot decision), the interface
       says one flit at most in each hold, and both models carry the change
       (Protocol models).
     - ``make model`` (``runs/model.rst``) and the bench run ``reservation``.
   * - T9
     - With the pop counted in every cycle, an agent that accepts on the
       ring's odd cycles, overloaded by seven senders, was served 0.434 to
       0.464 flit per cycle (0.473 to 0.487 before the pop was counted),
       2 of 8 draws below the interface's 0.45: a flit in an odd reserved
       slot takes the entry that the pop frees, and the next paced flit,
       due in an even cycle in which the agent takes nothing, bounces and
       starts a hold. A second review found that counting the pop in even
       cycles only, tried as a fix, bounces a flit after a one-cycle stall
       in a line-rate stream and the third of a burst of three, as the RTL
       before the repair did.
     - High
     - The odd-cycle flits were claimants' flits in reserved slots, nearly
       one a lap, since the token's slot passed the stops in odd cycles. The
       token now passes every stop in even cycles: the master issues it in
       an odd cycle and a token register keeps a claimed token through odd
       cycles (Token and ring master, rule 6), so a claimant's flit arrives
       among the paced ones, but after a late exit (T13). The pop stays
       counted in every cycle. Both
       phases are served 0.475 or more on the bench's draws. Forms tried
       before, the pop in even cycles only and in odd cycles only while
       paced, are in ``runs/served.rst``.
     - Bench run ``served`` (both phases), the token parity check in every
       run, and the paced candidate behind a full neighbour in
       ``reservation``.
   * - T10
     - The service bound of 272 cycles took one lap for the stop's own
       claim, against two laps for every other claim, and left out the
       token register's cycles.
     - Medium
     - 288 cycles plus the token register's cycles (specification, Slot
       decision). The interface states the case that the testbench checks
       and its 2,000 cycles.
     - Bench run ``served`` (stop behind a full neighbour, longest gap 126
       cycles).
   * - T11
     - The specification said that the models found no fault in either form
       of the ejection test without naming the forms.
     - Medium
     - The sentence names the forms that the models carry, the pop counted
       in every cycle or in none.
     - ``make model`` (``runs/model.rst``).
   * - T12
     - A bound of 16 flits for one sender at 0.4 was given a reason that
       does not follow, and the overload rate was claimed for both phases.
     - Low
     - With the pop counted in every cycle the bound stays 8 (3 at most
       on the bench's draws), and the odd phase's miss is listed (T9).
     - Bench run ``served``.
   * - T13
     - With the token in even cycles only, flits that bounce for a paced
       stop travel in the same eight slots as the token. Eight of them,
       one from each sender in a hold and one in flight, fill every even
       slot while the agent stalls (up to 1,024 cycles), so a claimed token
       that bounces there stays in the token register while empty odd
       slots pass, and no stop gets a reservation. This reopens the case
       of R6.
     - Medium
     - After 15 cycles in the register the token leaves on the next slot
       of either parity that did not bounce there (rule 6, late exit), and
       a paced candidate may use its own reserved slot in an odd cycle
       again (rule 4).
     - Bench run ``reservation`` (late exit behind a stalled paced agent
       at every stop, with the claimant's paced flit in its odd reserved
       slot, and the cases of ``late_exit_blocked`` inside the same stall:
       the first odd slot after the late exit bounced too, and a token in
       odd cycles entering a register); ``make model``,
       ``pipeline_no_late_exit``.
   * - T14
     - Which cycle is even was stated as counted from the end of the ring
       reset, while the top leaves reset a cycle before the tiles. A
       master that counted from its own release would put the token in
       odd cycles, and without the exception of rule 4 a paced claimant
       would wait for ever.
     - Medium
     - Cycles are counted from the first cycle in which the tiles are out
       of reset, and the master counts them from stop 0's tile reset
       register (Token and ring master). Rule 4 keeps the exception.
     - Bench check of the token's parity in every run, held from each
       ring reset until a late exit becomes possible, and the paced
       claimant after a late exit in ``reservation``.
   * - T15
     - The service bound added "at least two" register cycles, which is no
       upper bound, and left out the lap that a token adds when it leaves
       a register on a full slot whose flit passes the claimant.
     - Low
     - The bound gives 2 to 16 register cycles while a slot passes that
       did not bounce, the agent stall otherwise, and one lap more for each
       such claim.
     - Bench run ``served`` (stop behind a full neighbour).
   * - T16
     - Rule 6 and rule 8 spoke of the slot that leaves the stop, which
       could be read as ring_out, a cycle later and of the other parity,
       and the regeneration did not say when REGEN_COUNT and
       ``token_regen`` change.
     - Low
     - The rules name the slot on ring_in. The count and the pulse go with
       the issue, in an odd cycle.
     - Bench run ``token``.
   * - T17
     - A stop whose claim was cancelled (rule 7), or that sees its own
       claimed token with no claim (rule 8), cleared own and claimed the
       token again in the same cycle when it was waiting, so the stops
       downstream never saw it free. Seen at a tile's ports in 6 of 64
       random runs.
     - Medium
     - A stop claims only a passing free token (rule 4), so it may claim
       only a later pass. Rule 7 says so.
     - Bench run ``token`` (the claim after a cancel, at every stop).
   * - T18
     - After one stall of an overloaded agent ready on odd cycles, the
       token left a register late and stayed in odd cycles for the whole
       3,500 cycles, and the agent was served 0.425 to 0.449 flit per
       cycle in 15 of 64 draws.
     - Medium
     - The master moves a token that enters link 7 in an even cycle to the
       slot behind it, unless that slot carries a flit for a held stop
       (Token and ring master).
     - Bench run ``served`` (``hot_stall``, both phases).
   * - T19
     - One sender at 0.4 to an agent on alternate cycles left 9 to 14
       flits at its agent in 8 of 160 draws: each 255-cycle window ended
       in bursts that bounced, and a stop sends one flit into each hold.
       S7 had been given as closed.
     - Medium
     - The window after a hold is counted in steps of eight cycles when
       the destination's agent is slow as the hold ends (Ejection and
       order).
     - Bench run ``served`` (near40 draws from a ring reset, both
       phases).
   * - T20
     - The first form of the long window (a hold while paced or in a
       watch after the window) kept a line-rate sender to an agent with
       rare short stalls at half rate for good.
     - High
     - Replaced, with T25, by the agent's own rate (ev_slow).
     - Bench run ``served`` (the stalls case and ``served_windows``).
   * - T21
     - The master's move is turned down for the whole stall that caused a
       late exit, since the slot behind has bounced at that stop, and the
       test is made before stop 7 decides on the slot.
     - Medium
     - None in the RTL: during the stall a claimant is served through its
       odd reserved slot (T13), and the move follows once the slot's flit
       is ejected. The specification states both.
     - Bench run ``reservation`` (the late-exit cases inside the stall, and
       the even parity once the stall has ended).
   * - T22
     - A move of a claimed token onto a full slot costs up to a lap and a
       cycle, more when that flit bounces, against "a cycle" stated.
     - Low
     - The service bound states it.
     - Bench run ``served`` (stop behind a full neighbour).
   * - T23
     - The service bound did not count a claim that the stop cancelled
       just before its wait, which it now frees without claiming.
     - Low
     - 16 + 16 + 9 x 32 = 320 cycles.
     - Bench run ``served`` (stop behind a full neighbour).
   * - T24
     - Token uniqueness, rule 5 and the parity statements ignored the
       move, and the protocol models had no move.
     - Medium
     - Reworded; the models carry the move (``runs/model.rst``).
     - ``make model``.
   * - T25
     - The watch rule that replaced T20's still kept a line-rate sender
       at 0.51 flit per cycle when 2-cycle stalls fell in the watch (t mod
       2,100 = 0 and 400), and at 0.66 against 0.81 with random 2-cycle
       stalls one in 500.
     - High
     - The long window follows the destination agent's refusal count
       (ev_slow, dst_slow), so a fast agent's stall gives 255 cycles.
     - Bench run ``served`` (the stalls case, 5-cycle stalls at t mod
       2,100 = 0 and 400, and ``served_windows`` for every pair).
   * - T26
     - The window's boundaries and the phase of the steps of eight were
       not stated, so the end of a long window could not be checked.
     - Low
     - The steps are taken in cycles that are multiples of eight from
       the end of reset, in every stop, and the flag of the last cycle of
       the hold decides.
     - Bench run ``served`` (``served_windows``: a slow agent's window
       ends on the steps of eight, 2,033 to 2,040 cycles after its hold)
       and ``order`` (the replay's windows).
   * - T27
     - A move onto a slot that stop 7 then fills was counted as onto an
       empty slot.
     - Low
     - The cost is judged on the slot as it leaves stop 7.
     - None beyond T22's.
   * - T28
     - With the count stopping at 15, a fast agent that stalled for 5
       cycles or more was still counted slow when its hold ended, since it
       had taken only the buffered and bounced flits by then, so its
       line-rate neighbour got half rate for 2,040 cycles (0.58 against
       0.94).
     - High
     - A run of refusals counts three once, however long, and the count
       stops at 11. With the count stopping at 11 alone, a fast agent that
       stalled with few flits waiting was still slow when its hold ended,
       which the reservation run's held-destination cases showed.
     - Bench runs ``served`` (``served_windows``: a fast agent's stall gives
       255 cycles at every pair, a count of 7 still gives the long window)
       and ``reservation``.
   * - T29
     - An agent ready at random on 60% to 90% of the cycles is served
       below the rate offered to it, though that rate is below its own and
       below half a flit per cycle. One stop seven hops up offering 0.4 to
       an agent ready on 60% of the cycles was served 0.315 flit per cycle
       at the lowest of 32 draws, left up to 362 flits at the sender, and
       BOUNCED reached 0.288 of the flits delivered. The pacing's cap of
       half a flit per cycle is not the cause, since these cases are
       offered less.
     - Medium
     - None in the design. A bounce of a flit from the only sender leaves
       the agent the two buffered flits until it returns a lap later,
       since every later flit of that sender must bounce behind it. On a
       cycle model of one sender, the two ejection entries, the lap and the
       hold, a sender one cycle away that sees the hold at once gets at
       most 0.383 flit per cycle to an agent ready on 60% of the cycles and
       0.455 on 70%, with arrivals in every second cycle, the best of the
       patterns tried. So with the requirements' two ejection entries,
       and the hold as a sender's only news of the destination, neither
       those pacings nor any hold rule gives such an agent 0.4 or 0.45
       from one sender. With four entries the model gives 0.481 and
       0.498. The specification and the interface state the limit, and
       the README lists it as open.
     - Bench run ``served_random`` (``make served-random``, outside CI),
       eight cases of 32 draws, which misses the measure in every case on
       ``cc27c73``; ``make capacity`` for the model.
   * - T30
     - The count was said to rise while the agent takes fewer than three
       of four flits, but it counts cycles in which a flit waits.
     - Low
     - Reworded.
     - None.
   * - T31
     - The spine paragraph still counted seven event bits a stop.
     - Low
     - Eight bits a stop (64 wires), and the hold and slow flags back.
     - None.
