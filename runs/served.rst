Served rate and the claim after a hold
======================================

Two defects of the stop's slot decision were found at the ports of
``ring_stop`` and ``ring_top`` on ``c56fc93``, the RTL of the first release
run (``a8835fb``). Both needed an RTL change after freeze, so the ring is
laid out again (``ring_stop/route.rst``, Served-rate RTL).

The claim after a hold
----------------------

A stop whose candidate waited W cycles, then had only flits for a held
destination, claimed the token 6 to 14 cycles after the hold ended for 5
of 13 values of W. The wait counter in ``stop_resv`` was cleared only on an
insert, so the cycles before the hold were added to those after it, while
rule 4 asks for 16 waiting cycles in a row and a stop without a candidate
does not wait. The counter is now cleared in every cycle without a
candidate.

The reservation run of ``ring_tb`` checks it: a stop waits 1 to 15 cycles
behind a neighbour that fills every slot, its destination is then held
about 48 cycles by a bounce at a stalled agent, and its first flit must not
reach the destination before rule 4 allows. On the old RTL all 29 cases
fail, each one lap early::

   BENCH FAIL cycle 21710: stop 0 claimed the token after 15 waiting cycles
   that followed the hold on stop 4 (1 before the hold): its first flit for
   stop 4 reached agent_out at cycle 21709, rule 4 allows cycle 21725 at
   the earliest

With the counter cleared, every case lands on the bound to the cycle.

The served rate
---------------

An agent that accepts on every second cycle, offered 0.2 flit per cycle by
its upstream neighbour alone, received 0.14 flit per cycle, and the
sender's backlog grew without end. A train of three flits bounced its
third, since the ejection buffer's free count comes from its register
without this cycle's pop. The bounce held every stop for at least a lap
while the agent drained its two entries and then idled, and when the hold
lifted the flits held back meanwhile arrived one per cycle and bounced
again. Each round delivered a few flits a lap, whatever the agent's rate.

The change has three parts (specification, Ejection and order):

- A fresh flit is ejected when the tracker holds no flit from its source,
  not only when the tracker is empty, so one bounce no longer makes the
  flits of every source bounce.
- The last free ejection entry is kept for the oldest bounced flit only
  once that flit has bounced a second time. Before, every returning flit
  but the oldest needed both entries free.
- A destination is paced for 255 cycles after its hold, its flits inserted
  only in even cycles. Paced flits from every stop then reach it at most
  every other cycle.

The first form of the pacing (``7341f17``) was a gap of one cycle after
each insert for 15 cycles after the hold. A review of the changed rules on
a cycle model of the written rules showed three cases that it left near
the old rate (``doc/design_review.rst``, S3 and S4): one sender whose
backlog outlasts the window (0.218 flit per cycle whatever was offered),
one sender seven hops up at 0.2 (0.150, since every flit in flight bounces
after the first), and seven senders that each keep the gap but together
arrive one per cycle. Pacing by parity over a long window mends all three.
The window ends, so that an agent that recovers from a stall is served one
flit per cycle from one source again.

Figures
-------

The served run of ``ring_tb`` (interface, Ejection back-pressure) on the
old RTL and on the head, agent k ready on every second cycle unless noted,
4,000 cycles per case:

=================================  =========  ========================  ========================
Case (agent k)                     Offered    RTL of ``c56fc93``        RTL of ``cd4d627``
=================================  =========  ========================  ========================
one sender one hop up              0.2        0.138, 567 bounces,       0.196, 15 bounces, 0
                                              274 left at the sender
one sender one hop up              0.4        0.134, 602, 1,064 left    0.400, 40, 1 left
one sender seven hops up           0.2        0.115, 1,684, 316 left    0.195, 39, 0
seven senders                      0.3        0.203, 1,542, 88 left     0.291, 34, 0
seven senders                      0.4        0.202, 1,638, 148 left    0.394, 64, 1 left
seven senders, agent ready on      0.3        0.255, 1,402, 73 left     0.303, 48, 0
70% of cycles at random
overload, seven senders (60% of    0.6        0.207, 1,702              0.424, 229
their flits for k)
overload, one sender that never    1.0        0.133, 603                0.425, 117
pauses
=================================  =========  ========================  ========================

Each figure is the lower rate (flit per cycle), the higher BOUNCED and the
larger backlog left at the sender of stops 0 and 5 (FIGURE lines of the
run). The head's figures are from ``signoff run --only bench,coverage`` on
the testbench and RTL of ``cd4d627`` (the RTL of ``dd8d2f2`` in function),
and the old ones from the same testbench run with Verilator on the RTL of
``c56fc93``, where the served run fails with 28 errors, for example::

   BENCH FAIL cycle 4134: case near20: agent 7 still holds 274 flits for
   stop 0 after 4000 cycles, above 8
   BENCH FAIL cycle 4134: case near20: stop 0 bounced 567 times for 551
   flits delivered, not below a tenth

Uniform throughput (1.986), the neighbour pair (1.00) and the farthest
latency (15 cycles) are unchanged.

Held destinations, the register's reserved slot and the pop
------------------------------------------------------------

Three more defects of the slot decision were found at the ports on the RTL
of ``dd8d2f2`` (``doc/design_review.rst``, T1 to T3), and the RTL of
``d6058a0``, which is the head's, mends them:

- A stop behind a neighbour that fills every slot, whose flits are all for
  a destination that is held again and again, never claimed the token.
  A flit for a held destination can now be the candidate, once in each
  hold, and takes only the stop's own reserved slot, so it waits, claims
  and keeps its reservation. A chosen queue keeps its turn until its flit
  is inserted, and the first flit that a stop inserts into a hold marks it.
- A paced candidate passed up the reserved slot that its own token register
  makes. The register's own token now counts as a reserved slot.
- The ejection test did not count the pop of the same cycle, so an agent
  ready on the ring's even cycles lost paced flits behind an odd-cycle one.
  The test now counts the pop, and the slot's free test keeps the
  registered count.

The served run of ``ring_tb`` on the testbench of ``4bdf112``, with the RTL
of ``dd8d2f2`` and of ``d6058a0``, 8 draws per phase:

==================================  ======================  ======================
Case                                RTL of ``dd8d2f2``      RTL of ``d6058a0``
==================================  ======================  ======================
overload (hot), ready on even       0.408 to 0.451, 7       0.479 to 0.485
cycles                              below 0.45
overload (hot), ready on odd        0.473 to 0.487          0.434 to 0.464, 2
cycles                                                      below 0.45
one sender at 0.4, most left at     12 even (fails), 2 odd  1 even, 3 odd
the sender
stop behind a full neighbour,       5,767 and 5,123 even,   112 and 126 even, 114
6,000 cycles, longest gap           228 and 230 odd         and 114 odd
reserved slot from the token        8 odd rounds 16 cycles  all 16 exact
register                            late
==================================  ======================  ======================

Uniform throughput (1.986), the neighbour pair (1.00) and the farthest
latency (15 cycles) are unchanged.

The odd phase of the overload case is a miss. Counting the pop lets a flit
in an odd reserved slot take the entry that an odd-cycle pop frees, and
the next paced flit, due in an even cycle in which that agent takes
nothing, bounces and starts a hold. Two other forms were run on the same
testbench and dropped:

- The pop counted in even cycles only (``8213a6c``, reverted): the overload
  case gave 0.467 to 0.486 in both phases, but one sender at 0.4 with the
  agent ready on odd cycles left 15 flits at its agent, the order run's
  replays no longer matched, and a second review of the rule showed that
  it bounces a flit after a one-cycle stall in a line-rate stream, as the
  RTL before the repair did.
- The odd-cycle pop counted only while the stop itself is not paced
  (scratch RTL, not committed): one sender at 0.4 stayed at 6 flits, but
  the odd phase of the overload case gave 0.438 in one draw.

The odd phase's check ran as ``+test=served_odd``, which failed and was
kept out of the bench's twelve runs until the token change below. The tile
of ``d6058a0`` was laid out through its ECO (``ring_stop/route.rst``,
Held-destination RTL).

The token in even cycles
------------------------

The miss of the odd phase came from the token's slot. The master issued
the token in cycle 0, so it passed every stop in odd cycles, and a
claimant's flit in its reserved slot reached a paced destination between
the even-cycle paced flits. The RTL of ``d19d164`` issues the token in an
odd cycle into the slot that reaches stop 0 in the next cycle, and the
token register keeps a claimed token through odd cycles (specification,
Slot decision rules 4, 6 and 8, Token and ring master). The token then
passes every stop in even cycles, and a paced candidate has no usable
slot in an odd cycle.

The testbench follows the change in four places:

- The served run fails when the overload case is served below 0.45 in
  either phase, and ``+test=served_odd`` is gone.
- The reservation run's timing of rule 6 counts at least two cycles in the
  token register (``wait_across_hold``, ``reserved_from_register``,
  ``claim_kept_then_insert``). Its old timing failed on the new RTL with
  26 errors, for example::

     BENCH FAIL cycle 57141: stop 3's starvation flag is 1 at threshold 49
     after a run of 48 waiting cycles, 10 of them before the hold on stop 7

- Every run checks the parity of the token's slot, which it reads from a
  claimant's flit in its reserved slot behind a steady neighbour.
- The reservation run has a paced candidate behind a full neighbour at
  every stop. Its flit must take the reserved slot and reach the
  destination in an even cycle, and the destination must receive no flit
  in an odd cycle while its upstream neighbour offers one every cycle.

The served run of ``ring_tb`` on the testbench of ``a531a39``, with the
RTL of ``d6058a0`` and of ``d19d164`` (Verilator, one run each, the same
draws):

==================================  ======================  ======================
Case                                RTL of ``d6058a0``      RTL of ``d19d164``
==================================  ======================  ======================
overload (hot), ready on even       0.479 to 0.485          0.478 to 0.487
cycles, 8 draws
overload (hot), ready on odd        0.434 to 0.464, 2       0.475 to 0.485
cycles, 8 draws                     below 0.45 (fails)
overload, every other stop at 1.0   0.462, 158 bounces      0.477, 132 bounces
one sender at 0.4, most left at     1 even, 3 odd           2 even, 1 odd
the sender, 8 draws per phase
stop behind a full neighbour,       112 and 126 even, 114   112 and 112 even, 130
6,000 cycles, longest gap           and 114 odd             and 130 odd
token parity                        odd (fails)             even
==================================  ======================  ======================

Per draw, the hot case's rate in flit per cycle:

=====  ====================  ====================
Draw   ``d6058a0`` even/odd  ``d19d164`` even/odd
=====  ====================  ====================
0      0.480 / 0.455         0.487 / 0.480
1      0.483 / 0.464         0.478 / 0.475
2      0.479 / 0.451         0.485 / 0.485
3      0.485 / 0.434         0.486 / 0.481
4      0.483 / 0.443         0.479 / 0.484
5      0.479 / 0.459         0.485 / 0.482
6      0.485 / 0.464         0.486 / 0.482
7      0.485 / 0.452         0.486 / 0.483
=====  ====================  ====================

The other served cases are unchanged but seven senders at 0.4, whose
BOUNCED falls from 40 to 32. Uniform throughput falls from 1.986 to 1.981
(limit 1.96), and the neighbour pair (1.00) and the farthest latency (15
cycles) are unchanged. On ``d6058a0`` the served run fails with::

   BENCH FAIL cycle 123853: case hot: stop 6 ready on odd cycles was
   served 0.434 flit per cycle in draw 1007, below 0.45
   BENCH FAIL cycle 139436: case hot: stop 1 ready on odd cycles was
   served 0.443 flit per cycle in draw 1009, below 0.45
   BENCH FAIL cycle 215830: the token's slot was on stop 1's ring_in in
   odd cycle 215820 (reserved slot behind a steady neighbour), expected in
   even cycles only

Both columns come from Verilator builds of this testbench made outside
sign-off, one for each RTL. The column of ``d19d164`` agrees figure for
figure with ``signoff run -j 3 signoff/ring_top.toml --only
lock,design,bench``, in which all twelve runs pass. The tile of
``d19d164`` has not been laid out.

The late exit
-------------

The RTL of ``7ce05f4`` lets a token that has spent 15 cycles in a token
register leave in a slot of either parity, and a paced candidate use its
own reserved slot in an odd cycle again (specification, Slot decision
rules 4, 6 and 8; ``doc/design_review.rst``, T13). The served run's
figures do not change:

==================================  ======================  ======================
Case                                RTL of ``d19d164``      RTL of ``7ce05f4``
==================================  ======================  ======================
overload (hot), lowest of 8 draws   0.478 even, 0.475 odd   0.478 even, 0.475 odd
near40, most left at the sender     2 even, 1 odd           2 even, 1 odd
stop behind a full neighbour,       112 and 112 even, 130   112 and 112 even, 130
longest gap (stops 0 and 5)         and 130 odd             and 130 odd
overload, every other stop at 1.0   0.477, 132 bounces      0.477, 132 bounces
==================================  ======================  ======================

The column of ``7ce05f4`` is from ``signoff run -j 3 signoff/ring_top.toml
--only lock,design,bench`` on the testbenches of ``9263e88`` and
``06ab9b0``, in which all twelve runs pass, and every draw of the hot case gives the rate of the
earlier table. Uniform throughput (1.981), the neighbour pair (1.00) and
the farthest latency (15 cycles) are unchanged. The token parity check at
the end of the served run is open to a late exit (``runs/mutants.rst``,
Draw on the late-exit RTL) and found the token in even cycles.

The RTL of ``edc30d0``, the head's, mends the late exit's count
(``runs/mutants.rst``, The register's count) and moves the tracker's selects
into a module of their own for synthesis. ``make ci`` on a clean clone of
``8872ecd`` ran the bench on it through ``signoff run``: the twelve runs
pass, and every figure of the table above, draw by draw, is the same.

A stall under the hot load, and the backlog of one sender
---------------------------------------------------------

The interface note (Ejection back-pressure) holds the hot load to 0.45
flit per cycle in either phase, and its agent rule (Agent ports) lets an
agent hold ``agent_out_ready`` at 0 for up to 1,024 cycles. The served run
had no case with both. Its new case, ``hot_stall``, is the hot load with
agent k taking nothing for 150 to 350 cycles once, 100 cycles into the
load, and then accepting on every second cycle of the same parity again.
Deliveries are counted over the 3,000 cycles that start 500 cycles after
the stall.

The bound of 8 flits left at the sender with one sender at 0.4 (near40)
fails in too few draws for the bench's 8 draws a phase to show it, so the
run also has near40 draws picked for that.

Each of these draws starts from a ring reset and waits a fixed 128 cycles
after it, so its figures stay the same wherever it runs and whatever the
phase of ``reg_clk``. Stop k is the seed modulo 8. The seeds were picked
from scans on a scratch copy of the bench that runs the draws the same
way, on ``edc30d0`` and on ``edc30d0`` with the claim and master changes
that ``888063f`` later brought in:

==========================  ==========================  ==========================
Case, agent ready on        RTL of ``edc30d0``          ``edc30d0``, claim and
                                                        master changes
==========================  ==========================  ==========================
hot_stall, even cycles,     0.479 to 0.490              0.477 to 0.490
200 draws
hot_stall, odd cycles,      0.426 to 0.486, 32 below    0.469 to 0.490
200 draws                   0.45
near40, even cycles,        8 draws above 8 flits       the same, draw by draw
500 draws                   (9 to 14)
near40, odd cycles,         4 draws above 8 flits       the same, draw by draw
500 draws                   (9 to 14)
==========================  ==========================  ==========================

The odd-cycle hot_stall draws are ones served below 0.45 on ``edc30d0``,
and the near40 draws are ones that left more than 8 flits there. The
even-cycle hot_stall draws are the first four seeds. With the claim change
alone every figure of the served run was that of ``edc30d0``, so the
master's move is what lifts the odd phase.

``888063f`` brought the claim change and the master's move into the
repository, with a long window after a hold that comes soon after the
last. ``103ea8a`` keeps the long window only for a hold that rises in the
watch after a window, and ``cc27c73`` only for a hold that ends with the
agent slow. The picked draws, from Verilator builds of the testbench of
``5150d41`` on the first three RTLs and of this one on ``cc27c73``:

=================  ======================  ============  ============  ============  ============
Case and phase     Seed (stop, stall)      ``edc30d0``   ``888063f``   ``103ea8a``   ``cc27c73``
=================  ======================  ============  ============  ============  ============
hot_stall, even    4000 (0, 313 cycles)    0.486         0.496         0.497         0.495
hot_stall, even    4002 (2, 324 cycles)    0.486         0.495         0.495         0.494
hot_stall, even    4004 (4, 338 cycles)    0.482         0.497         0.495         0.496
hot_stall, even    4006 (6, 221 cycles)    0.485         0.496         0.495         0.496
hot_stall, odd     4144 (0, 265 cycles)    0.428         0.498         0.496         0.494
hot_stall, odd     4002 (2, 324 cycles)    0.434         0.496         0.492         0.491
hot_stall, odd     4171 (3, 345 cycles)    0.426         0.494         0.496         0.492
hot_stall, odd     4094 (6, 206 cycles)    0.430         0.495         0.496         0.495
near40, even       5176 (0)                13 flits      0             0             0
near40, even       5313 (1)                14            6             6             6
near40, even       5484 (4)                13            1             1             1
near40, even       5222 (6)                12            1             1             1
near40, odd        5032 (0)                10            3             3             3
near40, odd        5313 (1)                14            6             6             6
near40, odd        5495 (7)                9             1             1             1
near40, odd        5015 (7)                10            1             1             1
=================  ======================  ============  ============  ============  ============

The long window takes every picked near40 draw to 6 flits or fewer, and
the draws give the same figures on ``7320e67`` as on ``cc27c73``. On
``edc30d0`` the served run fails with the 12 errors of these draws, for
example::

   BENCH FAIL cycle 241531: case hot_stall: stop 0 ready on odd cycles
   after a stall of 265 cycles was served 0.428 flit per cycle in draw
   4144, below 0.45
   BENCH FAIL cycle 258355: case near40: agent 7 still holds 13 flits for
   stop 0 (ready on even cycles, draw 5176) after 4000 cycles, above 8

The run prints the lowest hot_stall rate of each phase
(``served_hot_stall_even_flits_per_cycle``,
``served_hot_stall_odd_flits_per_cycle``), the rate of each draw, and the
largest near40 backlog of each phase
(``served_near40_reset_even_backlog``, ``served_near40_reset_odd_backlog``).

The claim after a cancel
------------------------

The token run has a case at every stop in which a stop's own claimed
token comes back after the stop cancelled the claim (specification, Slot
decision, rules 4, 7 and 8). The stop claims the free token on its
feeder's flit for a stalled agent and inserts into the empty slot right
behind it, which cancels the claim. The token bounces into the stalled
stop's register and leaves on a flit of that stop's own agent, which
passes the claimant 22 cycles after the claim, while the claimant's next
flit has waited 20 cycles. The stop must clear own there and claim only
the next pass of the free token, which its feeder fills, so that flit is
served from the reserved slot two laps later. On ``edc30d0`` the stop
claims its own token again in the cycle in which it clears it, and all 8
rounds are served a lap early::

   BENCH FAIL cycle 15943: stop 7's flit for stop 1 reached agent_out at
   cycle 15942, a lap before 15958: after the claim of cycle 15899 was
   cancelled, the stop claimed its own token again as it came back in
   cycle 15921 instead of clearing own

On ``888063f`` and ``103ea8a``, and on ``edc30d0`` with the claim change
alone, every round is served at the planned cycle. The same rule after a
regeneration (rule 8) has no case, since no port sequence was found that
leaves a claimed token on the ring across a regeneration.

The late exit under the master's move
-------------------------------------

The master of ``888063f`` moves a token that passes link 7 to 0 in odd
cycles, after a late exit, onto the slot behind it, unless that slot
carries a flit for a held stop (specification, Token and ring master).
The reservation run still held the token to odd cycles until it next
waited in a register, and failed 16 checks on ``103ea8a``::

   BENCH FAIL cycle 69832: the token's slot was on stop 1's ring_in in
   even cycle 69774 (reserved slot of a paced candidate after a late
   exit), expected in odd cycles
   BENCH FAIL cycle 76080: stop 5 was served at cycle 75876, not at 75877:
   its claimed token entered stop 0's token register in even cycle 75861
   with a bounced flit in the even slot behind it and must leave on the
   odd slot 3 cycles later, not 2

Both cases ran in a scenario after the late exit's stall had ended, when
the master had already moved the token. The late-exit cases now make
their checks while agent k still stalls. Its eight bounced flits fill
every even slot all the way round, so the slot behind the token carries
a flit for held stop k at every pass of link 7 to 0, and the master
leaves the token in odd cycles:

- The claimant behind the stalled agent (T13) is served from the late
  exit's odd reserved slot as before. Its flit is now for a stop that a
  bounce at its own agent paces just before the case, so that slot is the
  only one that it may take. This replaces the paced claimant of the
  scenario after the late exit.
- The first odd slot after the late exit bounced too
  (``late_exit_blocked``), unchanged.
- The token in odd cycles that enters a register follows its own late
  exit in the same stall. The claimant's first flit is for k, chosen
  before the hold and so only paced by it, and takes the odd reserved
  slot, which frees the token on a flit that bounces at k. Its second
  flit claims the token on that flit two laps later, and agent k takes one
  flit in the lap before, so that the oldest bounced flit leaves its even
  slot. The token enters k's register in an odd cycle with a bounced flit
  behind it, and must wait through the empty odd slot and leave on the
  even slot that the oldest flit left.

The last case has one opening of its own. A token that left on the odd
slot would be moved at link 7 to 0 onto the even slot behind it, which is
the slot of a correct exit, so the reserved slot must reach the claimant
before that link. The claimant is stop 7 for an odd entry at stops 3 and
4, and three hops before k at stops 0 to 2. At stops 5 to 7 no claimant
fits, and the case there checks the paced flit in the odd reserved slot
and the ejection replay, but not the exit.

After the late exit and after the blocked one, once agent k has taken
its flits, the token is found behind a steady neighbour and must pass in
even cycles: no stop is held then, so the master has moved it. The token
parity check of every run also takes the token as even once no agent has
stalled for two laps.

===================================  ==============  ==============  ==============
Reservation run                      ``edc30d0``     ``888063f``     ``103ea8a``
===================================  ==============  ==============  ==============
testbench of ``c230a49``             passes          not run         fails 16
this testbench                       fails (30,      passes          passes
                                     stopped)
===================================  ==============  ==============  ==============

On ``edc30d0``, which has no move, the token stays in odd cycles::

   BENCH FAIL cycle 79244: the token's slot was on stop 5's ring_in in odd
   cycle 79234 (after a late exit, once no stop is held), expected in even
   cycles

We also ran the reservation run on two scratch copies of ``103ea8a``
outside the repository. With the odd reserved slot closed to a paced
candidate, the late exit fails at all 8 stops, and so does the odd entry,
whose first flit is paced too. With the falling count of ``7ce05f4`` in the token register, the blocked
late exit fails at all 8 stops and the odd entry at stops 0 to 4::

   BENCH FAIL cycle 90173: stop 7 was served at cycle 90025, not at 90026:
   after a late exit at cycle 89966 its claimed token entered stop 4's
   token register in odd cycle 90014 with a bounced flit in the even slot
   behind it and an empty odd slot after that, and must leave on the even
   slot 3 cycles later, not 2

Pacing by the agent's refusal count
-----------------------------------

``103ea8a`` watched a destination for 255 cycles after its window and
made the window after a hold in the watch long. ``981bcc7`` replaced the
watch by a flag of the destination's agent, and ``7320e67`` and
``cc27c73`` changed its count (specification, Ejection and order). On
``cc27c73`` a destination is paced while it is held and for 255 cycles
after. When its agent is slow in the hold's last cycle, as the senders see
``dst_slow``, the window is counted in steps of eight cycles, taken in the
cycles whose number since the end of reset is a multiple of eight, and
ends 2,033 to 2,040 cycles after the hold. Stop k counts its agent's
refusals. A run of cycles with ``agentN_out_valid`` 1 and
``agentN_out_ready`` 0 adds three when it starts, up to 11, a flit taken
takes one away, and the agent is slow from 8.

The testbench of ``5150d41`` failed two runs on ``cc27c73``. The order run
failed 31 checks, since its ring replay paced for 255 cycles with a watch
after, and the served run failed the long-window check of the stalls
case, which expected the watch::

   BENCH FAIL cycle 7588: stop 1 delivery 2: cycle 7462 from stop 3, the
   ring replay gives cycle 7462 from stop 2 (accepted at 7403)
   BENCH FAIL cycle 293378: case stalls: stop 0 sent 1809 flits to stop 1
   in the 1900 cycles from 100 cycles after the second stall, which came
   in the watch, more than one in two cycles

The reference model now keeps every agent's refusal count from the ports,
as the stop does, and the watch is gone. The ports do not show a hold's
last cycle, so the model takes a window as long when the agent was slow in
any cycle of the stall episode that led to it, and ends it at the latest,
2,041 cycles after the last delivery. A stall without a hold leaves an
earlier window running, so the later end is kept.

The ring replay knows every hold to the cycle. It keeps each
destination's count from the replayed ready pattern, starting from the
model's counts, reads ``dst_slow`` two edges after the count as it reads
``dst_hold`` after the tracker, and takes a long window's steps from ring
cycle 0, which it already had from ``agent_in_ready``. The probes of
``order_paced`` at the end of a window now meet the long window, since
the agent on alternate cycles is slow when the hold ends, and they land
on it to the cycle about 2,000 cycles after the hold.

A line-rate sender to an agent that stalls now and then
-------------------------------------------------------

A stop sending downstream at one flit per cycle, which the requirements
ask for, must not stay at half rate because its agent stalls a few cycles
now and then, which the agent rule allows. From a ring reset, stop 0
sends to stop 1 at line rate, and agent 1 stalls for 5 cycles at cycles 0
and 400 of every 2,100, the first stall 500 cycles into the load.
Deliveries are counted over four periods (8,400 cycles) from 500 cycles
after the first stall and must reach 0.8 flit per cycle. A stall adds
three to the count once, so the agent is never slow and each hold gives
the 255-cycle window. A period of 2,100 cycles then loses two holds of about 20 cycles,
in which the sender sends one flit, and two windows at half rate, about
2 x (20 + 128) = 296 cycles, which leaves 0.86. A long window after
either stall keeps the sender near half rate.

A second case, ``served_windows``, checks the window's length at both
ends of the count:

- Agent 1 takes every second cycle while stop 0 sends it 12 flits at line
  rate, which brings the count to 8 or more. The agent then stalls while
  stop 0 sends three flits, and the third bounces. The agent takes every
  flit again 2h + 26 cycles after the third transfer (h = 1 here), between
  two passes of the bounced flit, so the two waiting flits leave first and
  the count is 9 two cycles before the hold ends. The bounced flit reaches
  ``agent_out`` in the hold's last cycle H, the cycle after its ejection.
- Stop 0 then sends at line rate. A flit inserted in cycle t reaches the
  agent in t + 1 + 2h, so the first two deliveries in consecutive cycles
  come from the last even cycle of the window and the first odd cycle
  after it: 2,037 to 2,044 cycles after H, and exactly 2,036 cycles after
  the first step. The sender must then stay at line rate for 32 cycles.
- Once the count has run down to 0, one refusal run in which agent 1
  takes two flits and then three flits refused for a cycle each bring it
  to 7. The stall takes it to 10 and the two flits taken after it to 8 as
  the hold ends, so the same long window must follow.
- Each stop paces each destination by its own counter, so the short
  window is then checked for every sender and destination. Each agent in
  turn is brought to a count of 5, by one refusal run in which it takes
  two flits and then two flits refused for a cycle each. The count is 8
  while the agent stalls and 6 when its hold ends, so its upstream
  neighbour must get the 255-cycle window. The six other stops follow
  with the count at 0, since the stall adds three only. The first
  deliveries in consecutive cycles must come 259 or 260 cycles after the
  hold, plus 2h - 2, and the sender must then stay at line rate for 32
  cycles.

The count of 7 and the last part came from the mutant draws
(``mutants.rst``, Draw on cc27c73). In the top's, stop 1's window steps
for destination 0 (``tick`` with ``~long_window`` stuck at 0) and stop
4's refusal count survived an earlier form of the case. Copies of the RTL
with each, in its one stop, fail the last part and nothing else in the
served run, the second on the form with the short windows of stop 0 to 1
and of each upstream neighbour::

   BENCH FAIL cycle 302080: case windows: stop 1 first delivered to stop 0
   in consecutive cycles 2049 cycles after the hold that followed a stall
   of a fast agent, not 271: the window must be the 255-cycle one
   BENCH FAIL cycle 309813: case windows: stop 3 first delivered to stop 4
   in consecutive cycles 2040 cycles after the hold that followed a stall
   of an agent with a count of 5, not 260: the window must be the 255-cycle
   one

Verilator builds of this testbench, outside sign-off, give:

=================================  ==============  ==============  ==============  ==============
Served run                         ``888063f``     ``103ea8a``     ``7320e67``     ``cc27c73``
=================================  ==============  ==============  ==============  ==============
line rate, agent stalling, flit    0.492 (fails)   0.517 (fails)   0.870           0.870
per cycle over 12,000 cycles
slow agent, first pair of          2,043 (fails,   259 (fails)     2,041           2,041
deliveries, cycles after the hold  2,041 due)
fast agent's stall, stop 0 to 1,   2,038 (fails)   2,038 (fails)   2,038 (fails)   260
first pair, cycles after the hold
=================================  ==============  ==============  ==============  ==============

On ``888063f`` the eight-cycle steps run on a prescaler that is clocked
only while a destination is paced, so the long window ends two cycles off
the steps counted from the end of reset::

   BENCH FAIL cycle 301227: case windows: stop 0 first delivered to stop 1
   in consecutive cycles at cycle 301151, but the steps of eight from the
   end of reset give 301149

On ``7320e67`` every refused cycle adds three, so the stall of the fast
agent leaves it slow when its hold ends::

   BENCH FAIL cycle 303553: case windows: stop 0 first delivered to stop 1
   in consecutive cycles 2038 cycles after the hold that followed a stall
   of a fast agent, not 260: the window must be the 255-cycle one

The line-rate rate does not tell ``7320e67`` from ``cc27c73``. About seven
flits bounce in each stall of a line-rate stream, and the agent takes them
before its hold ends, so the count is below 8 then under either count.

The older RTL was run on an earlier form of the two cases, which
measured the rate over 12,000 cycles and checked the short window from
stop 0 alone. With the rate over 8,400 cycles ``cc27c73`` gives 0.860, and
every short window of the 56 pairs lands on its bound (260 to 272 cycles
after the hold). The run prints ``served_stalls_flits_per_cycle``,
``served_long_window_end`` and ``served_short_window_end``, the latest
first pair after a short window.

Run times
---------

The stalls case grows from 7,400 to 9,400 cycles of load, the window
case adds about 23,000, and the order run's probes wait for the long
window. The figures below are from Verilator builds made outside
sign-off. Before is the testbench of ``5150d41`` on ``103ea8a``, as
recorded for it, and after is this testbench on ``cc27c73``, six runs at a
time beside a sign-off run and served alone:

==============  ======================  ======================
Run             Before                  After
==============  ======================  ======================
order           not recorded            59,691 cycles, 1.7 s
reservation     95,481 cycles, 3.5 s    86,027 cycles, 2.9 s
served          297,703 cycles, 6.2 s   322,284 cycles, 8.0 s alone
all twelve      505,577 cycles, 12.4 s  539,543 cycles, about 14.3 s
==============  ======================  ======================

In ``signoff run`` on ``cc27c73``, with both levels running side by side
beside a layout run, the twelve runs took 19.0 s together at the top and
18.4 s at the tile, served 9.8 s and 10.5 s of them. The served run
stays below the testbench's watchdog of 400,000 cycles.

Agents ready at random
----------------------

At the ports of ``ring_top`` on the RTL of ``cc27c73``, an agent ready at
random on 60% of the cycles, offered 0.4 flit per cycle by the stop seven
hops up, was served about 0.33 flit per cycle, the sender's backlog grew
for as long as the load lasted, and BOUNCED came to a fifth to a third of
the flits delivered. The interface claimed the offered rate for any agent
while that rate is below its own and below half a flit per cycle.

We added the bench run ``served_random``: eight cases of agents ready at
random on 60% to 90% of the cycles, with the interface's measure applied
to 32 draws of each (at most 8 flits left at a sender after 4,000 cycles,
BOUNCED below a tenth of the flits delivered). It is run by ``make
served-random`` on a Verilator build outside sign-off, since it fails.
On ``ce37339`` (RTL of ``cc27c73``) it took 1,141,759 cycles and gave::

   FIGURE served_random60_up40_flits_per_cycle 0.315
   FIGURE served_random60_up40_backlog 362
   FIGURE served_random60_up40_bounce_share 0.288
   BENCH FAIL cycle 1139716: case random90_up45: 4 of 32 draws broke a
   bound, lowest 0.428 flit per cycle, up to 24 flits left at a sender, up
   to 0.049 bounces per flit delivered
   BENCH FAIL: 8 errors

=================  ====================  ========  =======  ======  =======
Agent k ready      Offered by            Lowest    Most     Most    Draws
                                         rate      left     bounce  missed
                                                            share
=================  ====================  ========  =======  ======  =======
60%                stop k+1, 0.4         0.315     362      0.288   32
60%                stop k-1, 0.45        0.344     435      0.134   32
60%                seven stops, 0.45     0.380     173      0.123   32
60%                stop k+1, 0.3         0.280     43       0.293   32
70%                stop k+1, 0.45        0.389     265      0.200   32
70%                stop k-1, 0.45        0.419     115      0.060   28
80%                stop k+1, 0.45        0.427     78       0.131   19
90%                stop k+1, 0.45        0.428     24       0.049   4
=================  ====================  ========  =======  ======  =======

The served run's figures did not change with the new cases, compared line
by line on the same build.

Cause
~~~~~

The pacing's cap of half a flit per cycle, which design review T29 gave as
the cause, does not explain cases offered less than that. The lap lost at
each bounce does. When a flit from the only sender finds both ejection
entries full and the agent not ready, the order rule bounces every later
flit of that sender until the first one returns 16 cycles later, so the
agent takes the two buffered flits and then waits, and the hold keeps the
sender back meanwhile. A sender seven hops up has about seven flits on
their way when the hold reaches it, which bounce too, and its flits
reach the destination again only about 17 cycles after the tracker
empties. Each first bounce thus costs a
lap or more of the sender's even-cycle slots, and at 0.4 or 0.45 offered
the pacing's half a flit per cycle leaves too little to make it up.

To see whether any rule of ours could do better, we wrote a cycle model of
one sender, the two ejection entries with the pop counted, the lap and the
hold (``model/eject_capacity.py``, ``make capacity``, about 10 s). Its
ideal sender is one cycle from the destination and sees the hold at once.
Capacity is the rate of a sender that always has a flit, and the draws
are 64 of 4,000 cycles on the interface's measure:

======  =====  =======  =======  ========  ======  =======
Sender  Ready  Offered  Entries  Capacity  Bounce  Draws
                                           share   missed
======  =====  =======  =======  ========  ======  =======
ideal   60%    0.40     2        0.383     0.038   63
ideal   70%    0.45     2        0.455     0.012   42
ideal   80%    0.45     2        0.491     0.002   3
k+1     60%    0.40     2        0.328     0.258   64
k-1     60%    0.45     2        0.370     0.105   64
k+1     70%    0.45     2        0.422     0.092   64
k+1     90%    0.45     2        0.499     0.001   4
ideal   60%    0.40     4        0.481     0.005   3
ideal   70%    0.45     4        0.498     0.000   0
k+1     60%    0.40     4        0.466     0.036   5
======  =====  =======  =======  ========  ======  =======

With arrivals in every second cycle the ideal sender reaches 0.383 to an
agent ready on 60% of the cycles. Every other arrival pattern tried gives
less (three of five 0.351, two of three 0.331, three of four 0.297, every
cycle 0.259), since denser arrivals fill the two entries more often. The
model's figures for a sender seven hops up lie within the bench's draws
(0.328 against 0.315 to 0.355 in the 32 draws), so it takes the ring's losses about right.

Fix
~~~

None was made. Neither the pacing nor the hold can give one sender 0.4
to an agent ready on 60% of the cycles while the ejection buffer has two
entries and a sender learns of the destination only from its hold, and a
deeper buffer departs from the requirements, which fix it at two. A
sender that saw the entries' occupancy a cycle later could send only
into a sure entry and never bounce, but no such signal exists on the
ring, and the nearest sender would see it three cycles late. The model puts four entries near the measure for these agents.
The specification (Ejection and order), the interface (Ejection
back-pressure), the integration notes and design review T29 now state
the limit, and the README lists the rule as open. The RTL, its layout and
its sign-off are unchanged, so the layout of record stays the one of
``make signoff`` on ``3a1d035``.

Not done: no RTL was tried against the cases of 80% and 90%, which the
ideal sender meets in most draws, since the cases at 60% and 70% would
still miss and any change would need a new layout of both levels. The
model leaves out the one flit that each stop may send into a hold, the
long pacing window's end and every sender but one.

What is left
------------

- On the RTL of ``dd8d2f2`` the interface's backlog bound (at most 8 flits
  left at a sender) held for the testbench's fixed draws but not for every
  draw, and the study below was not repeated on ``d6058a0``. Over 64 draws
  per case at stop 0, one sender one hop up at 0.4 left more than 8 flits
  in 9 draws (22 at worst), and seven senders at 0.4 in 1 draw (39); the
  other bounded cases stayed at 2 or less, and BOUNCED stayed below a
  tenth in every draw (a scratch copy of the bench, not in the
  repository). Two causes were traced. The token's slot passes each stop
  in odd cycles, since the master issues it in cycle 0, so a paced flit
  put into a reserved slot arrives between the flits of the even-cycle
  stream, the next one bounces and a new hold starts the 255-cycle window
  again; with seven senders at 0.4 a stop starved of even slots claimed
  again and again and its backlog climbed to 43. And one sender whose
  window ends with a backlog goes back to one flit per cycle, as the
  specification intends, until the next hold.

- The overload case holds 0.45 in both phases on the bench's 8 draws
  of each. The scans of hot_stall above are the only wider study, and
  they were not repeated on ``cc27c73``.
- One sender at 0.4 left more than 8 flits at the sender in about 1% of
  draws on ``edc30d0``. On ``cc27c73`` the picked draws leave 6 at most,
  but no new scan was made.
- The odd entry into a token register is not told apart from an exit on
  the odd slot at stops 5 to 7 (see The late exit under the master's
  move).
- The model takes a window as long whenever the agent was slow in the
  stall episode, also when it was fast again by the hold's last cycle.
  That only lengthens the waits of ``wait_quiet``, and the ring replay,
  which knows the hold, is exact.
- ``served_windows`` sees two offsets of the first step, 5 and 8 cycles
  after the hold, and the long window at agent 1 only. The saturation at
  11 is not checked on its own.
- The builds of the older RTL ran on Verilator outside sign-off.
  Gate-level simulation was not run with this testbench.
- The models do not show the rates (``model.rst``); the served run does.
