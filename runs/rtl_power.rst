RTL changes for power before freeze
===================================

The power estimate of the three workloads (``power.rst``) left the
neighbour-pair ratio at 47.7% on the placed tile with RTL activity, and
both ratios over their limits once the tile's clock tree was counted. The
largest idle consumers were free-clock registers that change only on
events, and the pair was set by the fixed work of a flit. These changes
take both down without changing what is seen at the ports.

Changes
-------

Top counters (``ring_counters.sv``). Each of the 40 counters now has its
own clock gate, enabled by its event or by reset, so a counter is clocked
only when it counts or clears. The register map and every count are as
before. The same was done for the starvation wait counters
(``ring_starve.sv``, open while the stop waits, in the cycle after and in
reset), REGEN_COUNT (``ring_master.sv``), the read-data hold and
STARVE_THRESHOLD (``ring_regs.sv``).

Bounce tracker (``stop_order.sv``). An empty tracker may start its lap at
any position, so the position counter and the lookahead registers now sit
behind a gate that opens only while an entry is held or a flit for this
stop arrives. The lookahead valid flag is 0 whenever that gate is shut, so
the order decision is unchanged. The entries, their valid flags and the
rank counters moved behind the tracker gate, whose enable now includes
reset.

Queue control (``stop_queue.sv``). The pointers, full flags and write
enables of each queue sit behind a gate of their own. Its enable is a
superset of every change: a flit in the skid buffer for that queue, any
flit accepted at the port (the destination decode comes too late for a
gate enable), a pending write, the registered grant (in place of the pop,
which comes from the slot decision), and reset. Design review R1 is kept
because the enable covers every change, reset included.

Queue write bus (``stop_queue.sv``). The bus of each queue was isolated by
the pending write alone, so a flit that left through the bypass still
toggled the inputs of all three entries of its queue at the sending stop.
It is now isolated by the write that really happens (pending and not
bypassed), the same term that opens the entry's gate. This change was made
after the gate-level run below, which showed 0.57 mW in the queue entries
of the pair although the pair uses the bypass.

Skid buffer (``stop_inject.sv``). The two entries are now a head and a
spare entry. A flit goes straight to the head when the head is free or
leaves, so at line rate only the head is loaded and the 260-bit read
multiplexer is gone. The spare moves up only under back-pressure.

Ejection buffer (``stop_eject.sv``). The same structure: agent_out is
driven from the head entry, without the output multiplexer. The head's
input selects on the registered ``two_held``, so the slot decision drives
only the gates (see Timing). A pop with both entries held moves the
spare up, so the tile's entry gate enable (``ring_stop.sv``) now also
holds while both entries are full. The first bench run without that term
delivered a flit twice in the order and reservation runs::

   BENCH FAIL cycle 256: stop 0 delivered a flit that was not sent or was
   already delivered (src 4, payload 5f36e7d446d960dc...)

Ring stage payload (``stop_slot.sv``). The payload multiplexer now passes
ring_in only for a flit that stays on the ring, so an ejected flit no
longer toggles the multiplexer and the register inputs at its destination.
The register is loaded under the same gate as before, so its contents are
unchanged.

Not changed: the parity generation at the port (the agent holds its data
until the transfer, so the tree sees each flit once), and the parity check
on ring_in. That check toggles with every passing flit at full load, but
it is work per hop: removing it would lower full-load power and raise both
ratios, so it was left for a decision on the targets.

Bench
-----

``signoff run --only design,bench`` passes at both levels (16 of 16 and 15
of 15 items), with every run of ``ring_tb``:

==============================  ========  ==========  =======
Figure                          Limit     Before      After
==============================  ========  ==========  =======
uniform_flits_per_cycle         >= 1.96   1.98        1.98
neighbor_flits_per_cycle        >= 1.0    1.00        1.00
far_latency_cycles              <= 19     16          16
==============================  ========  ==========  =======

The order run bounces flits at every stop (up to 75 bounces a round at
stop 0) and delivers them in order, and the idle run sends its first flits
into idle tiles after 300 cycles each.

Mutants and coverage
--------------------

``signoff run --only design,bench,mutants,coverage``, first draw. The draw
follows the RTL, so its mutants are not the same as before the changes.

=========  ===============  ==================  ===================  =============
Level      Lines, branches  Mutants (all)       Mutants (control)    Before
=========  ===============  ==================  ===================  =============
ring_top   100%, 100%       29 of 30 (96.7%)    18 of 20 (90%)       96.7%, 95%
ring_stop  100%, 100%       26 of 30 (86.7%)    15 of 20 (75%)       93.3%, 80%
=========  ===============  ==================  ===================  =============

Both levels stay above the bars (85% and 70%). Survivors:

- ring_top: ``~release_token`` inverted in ``claim_held`` and
  ``~cancelled_now | stale`` stuck at 1, both listed before, and bit 14 of
  a starvation wait counter stuck at 0, which no run reaches at the
  default threshold of 0x400.
- ring_stop: ``eject`` stuck at 1 in the ejection head's gate enable. It
  loads the head with the spare while the head is empty or popped, which is
  never seen at agent_out, so it costs power only. The others are in code
  that these changes did not touch: ``own_token`` stuck at 0, ``held_now``
  stuck at 0 in ``stale``, ``~token_regen`` inverted in ``held_now``,
  ``~presented`` inverted and ``release_token`` stuck at 0 in the
  reservation, ``occupied[2]`` of queue 6 stuck at 0, ``choice_valid``
  stuck at 1 in ``tile_active`` and the reset of ``ev_parity_err``. All
  but the two in ``release_token`` were listed before. It was not checked
  whether those two also survive on the old RTL.

Power
-----

The estimate is ``make power-estimate`` in a build folder of its own
(``STOP_WORK``, ``TOP_WORK`` and ``POWER_WORK`` under ``build/rtl_power``),
with the flow at ``NUM_CORES=4`` and the power scripts at two threads, so
the main build was not touched. The first table is the placed tile with
RTL activity, the estimate that run 1 of ``power.rst`` made.

==================================  ==========  ==========  ==========  ===========  ===========
Run, placed tile, RTL activity      Full (mW)   Idle (mW)   Pair (mW)   Idle ratio   Pair ratio
==================================  ==========  ==========  ==========  ===========  ===========
``power.rst`` run 1, before         56.00       7.80        26.71       13.9%        47.7%
After, without the queue bus fix    51.75       1.90        18.94       3.7%         36.6%
After, every change                 51.76       1.89        18.25       3.7%         35.3%
==================================  ==========  ==========  ==========  ===========  ===========

The script's lines for the last run (``build/rtl_power/power2``)::

   PASS idle: 3.7% of workload (limit 15%)
   PASS neighbor: 35.3% of workload (limit 40%)

The queue bus change took 0.45 mW from the queue entries and 0.32 mW from
the queue logic in the pair, and nothing at full load.

The gate-level estimate also ran on the tile's clock tree database, as
run 3 of ``power.rst`` did, before the queue bus change. The gate-level
bench passed every workload on the netlists.

==================================  ==========  ==========  ==========  ===========  ===========
Run, tile with clock tree, gates    Full (mW)   Idle (mW)   Pair (mW)   Idle ratio   Pair ratio
==================================  ==========  ==========  ==========  ===========  ===========
``power.rst`` run 3, before         59.17       12.09       31.22       20.4%        52.8%
After, without the queue bus fix    51.12       4.52        21.21       8.8%         41.5%
==================================  ==========  ==========  ==========  ===========  ===========

The clock tree part of this comparison is not the RTL's alone. The tree
was built with the flow settings of the working tree, which then held a
clock buffer list of BUFx12f and smaller that is aimed at the tile's trunk,
and at two threads instead of eight. The tile's clock tree buffers went
from 5.46 to 2.89 mW idle and from 5.97 to 3.43 mW in the pair.

By consumer, gate-level, all stops and the top (mW):

===============================================  ==============  ==============
Consumer                                         Idle            Pair
===============================================  ==============  ==============
ring_top ``u_counters`` count registers          1.69 to 0.00    1.70 to 0.19
ring_stop ``u_order`` logic                      1.08 to 0.02    1.08 to 0.29
ring_stop ``u_order`` source_count               0.34 to 0.00    0.34 to 0.00
ring_stop queue control (four registers)         0.89 to 0.00    0.89 to 0.03
ring_top ``u_starve`` wait counters              0.17 to 0.00    0.17 to 0.00
ring_stop ``u_inject`` logic                     0.01            1.75 to 1.17
ring_stop ``u_eject`` logic                      0.01            1.15 to 0.64
ring_stop ``u_slot`` logic                       0.01            1.34 to 0.62
ring_stop port buffers                           0.02            3.00 to 2.66
ring_stop skid entries (head and spare)          0.01            1.35 to 1.65
ring_stop ejection entries (head and spare)      0.01            1.38 to 1.39
===============================================  ==============  ==============

Full load went down from 59.17 to 51.12 mW, but three consumers rose
there. ``u_slot`` logic went from 3.35 to 4.47 mW: the payload multiplexer
is now built from AND3 and AO21 cells, and its select changes with every
ejection at full load. ``u_eject`` logic rose by 0.28 mW, and the skid
entries by 0.55 mW, because the spare moves up under back-pressure. These
rises help both ratios, but they are real cost at full load.

Timing
------

Setup at SS with placement parasitics (``make ring_stop-timing``), against
the old RTL placed with the same flow settings in
``build/rtl_power/base_ring_stop`` (+77.3 ps, the figure of the main
build). The RTL went through four revisions while it was measured:

===  =========================================================  ==========  ==========================================
Rev  RTL                                                        WNS (ps)    Worst path
===  =========================================================  ==========  ==========================================
1    every change above but the queue bus, die 83.70 um         +74.2       ring_out[256] from the valid flop
2    with the queue bus isolated by the real write              +47.8       agent_in dst to a queue's write enable
3    queue control gates opened by any flit at the port         -66.0       slot decision to the ejection head select
4    ejection head selected by ``two_held``, the final RTL      +49.4       slot decision, queue bus isolation
===  =========================================================  ==========  ==========================================

Revisions 1 and 2 were placed at four threads, 3 and 4 at two. Between
revisions 1 and 2 the flow froze the tile outline at 84.24 um. Revision 3
showed that a 260-bit select driven by ``eject`` is not safe, so the
ejection head now selects on the registered ``two_held`` and the slot
decision reaches only the gate. The final RTL loses 27.9 ps of placed
setup slack against the old RTL, all of it on the queue bus isolation,
which now takes the slot decision through ``written`` into 260 AND gates
of each queue. Reverting that one line gives back the slack and costs the
0.77 mW it saved in the pair.

Revision 1 also went through the clock tree at two threads, against the
old RTL with the same settings:

==================================  =========================  =========================
Figure                              Before                     After (revision 1)
==================================  =========================  =========================
WNS after clock tree, SS            +6.3 ps                    +7.4 ps
Hold after clock tree, FF           +6.3 ps                    +3.9 ps
Clock insertion, SS                 308.8 to 396.3 ps          376.2 to 439.8 ps
Clock skew, SS                      87.5 ps                    63.5 ps
==================================  =========================  =========================

The tile's insertion rises by 43.5 ps at the latest register with the
nine new gates on the ungated clock. Both trees exceed the 350 ps planned
inside the tile with these flow settings. The placed hold of revisions 2
to 4 (-10.4 ps on ring_out) comes from the new ring_out hold budget of the
tile's constraints, not from the RTL.

Open
----

- The final RTL (revision 4) passed the bench at both levels, but its
  power, clock tree, gate-level run, mutant draw and coverage were not
  redone. Revision 3 opens every queue's control gate for any flit at the
  port (about 0.2 mW more in the pair by the figures above) and revision 4
  lets passing flits toggle the ejection head's inputs at full load.
  Mutants and coverage above are of revision 2 for the tile and revision 1
  for the top.
- ``tests/cases/xprop_pointer_no_reset.tcl`` makes ``u_eject/read_pointer``
  load its own output. That register no longer exists, so the case must
  move to another control flop of the ejection buffer (``two_held``).
- The specification (Ejection and order) still calls the position counter
  free-running, and its size table still gives 28 clock gates (now 36).
  The design review table still gives R1's fix as every control flop on
  the ungated clock. Queue control, tracker state and the top's counters
  now sit behind gates whose enables cover every change and reset, which
  is an architecture change for review.
- The parity check on ring_in still toggles with every passing flit at
  full load (work per hop, see above).
- The new gates of the top (40 counters, 8 wait counters, REGEN_COUNT,
  read hold, threshold) were not taken through the top's clock tree.
