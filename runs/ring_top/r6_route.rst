ring_top: the flow-through RTL against the r6 tile
==================================================

The top of the flow-through RTL (``a8835fb``) was taken from synthesis to
GDS with ``make ring_top-final TILE_VIEWS=final NUM_CORES=12``. The first
attempt (r6a) read the views of the r6 tile before its ECO. The route of
record (r6b) was rebuilt from the floorplan against the views of the ECO'd
r6 tile (``runs/ring_stop/route.rst``, ECO on r6), whose LEF is the same
and whose Liberty differs by about 1 ps, so every figure below r6a's is on
the tile of record.

Clock groups and clock gates
----------------------------

At r5 the tap group column0 spread from 568.2 to 660.8 ps at global
route. Its free registers and the clock gates of the top's counters,
starvation and hold registers shared one tap, and the tree builder does
not balance a gate's own tree against the registers beside it. Each
column's clock gates now form a group of their own (``column<n>_gate``),
which ``clock_balance`` pads to the same target as the free registers
(``flow/ring_top/clock_trunk.tcl``).

The first tree stage of the split then missed setup by 25.2 ps on a clock
gating check. The token events of the far tiles reach ``u_master``'s count
gate through an OR tree, and the gate's clock pin now lay about 115 ps
ahead of its registers, padded with them::

   u_stop4/ev_token_held (ring_stop)          607.2   917.4 v
   u_master/u_count_gate/u_icg/ENA            1.1  1395.3 ^
   u_master/u_count_gate/u_icg/CLK                 1421.4 ^
   library setup time                        -51.3   1370.1
   slack (VIOLATED)                                   -25.2

``gate_skew`` (``flow/ring_top/clock_balance.tcl``) now runs after timing
repair at the tree stage. A clock gate whose enable check still misses
gets buffers ahead of its own clock pin, one at a time, while the paths
that its registers launch keep at least 30 ps. It took ``u_master``'s
count gate from -29.7 to +9.4 ps with two buffers (r6a), and from -11.6 to
+10.8 ps with one (r6b). No other gate needed it.

First route (r6a)
-----------------

================================  ======================  ======================  ======================
Figure (flow's stage reports)     tree                    global route            routed (RCX)
================================  ======================  ======================  ======================
setup WNS, TNS, SS                -0.3, -0.6 ps           -2.0, -9.7 ps           +24.0, 0 ps
hold WNS, SS / FF                 +10.2 / -1.5 ps         +38.2 / +12.1 ps        +25.7 / -17.8 ps
tile clk pins, SS                 283.1 to 298.9 ps       282.4 to 307.3 ps       258.2 to 306.3 ps
top registers, SS                 592.8 to 637.5 ps       603.4 to 662.8 ps       562.1 to 648.2 ps
skew, every register, SS / FF     86.8 / 85.6 ps          95.9 / 90.1 ps          119.1 / 109.4 ps
================================  ======================  ======================  ======================

Global route had no overflow and took 8 minutes. Detailed route left one
M3 spacing marker between ``net3849`` and VSS at (7.6, 122.0) um after
all 40 passes (8,687 after the first, 1 from the 17th on), in 50 minutes
at 12 threads and a peak of 30.0 GB. The routed top missed hold at FF by
17.8 ps (TNS -1,613.3 ps), every endpoint an agent0 input into
``u_stop0``. The tile clk pins had spread from 16 to 48 ps::

   u_stop0 325.8  u_stop1 305.0  u_stop2 274.9  u_stop3 279.3   (ps, SS)
   u_stop7 319.1  u_stop6 304.7  u_stop5 274.9  u_stop4 292.0

The cause was the padding chains. ``clock_balance`` placed them at their
tap, and the tree builder had moved each tap to its sinks: the tap of
``link7_header`` stood at (31, 174) um and that of ``link0_header`` at
(119, 183) um, 54 to 63 um off the spine. The wire from the trunk node to
each chain hung on the trunk, so ``clk_tiles0`` carried 21.1 fF of wire
against 4.5 fF on ``clk_tiles1``, and ``clk_trunk_west`` 32.1 fF against
18.8 fF on the east side. u_stop0 and u_stop7, on column0 at the west
fork, came 46 ps after u_stop2 at SS.

The chains now stand at the trunk node, so the long wire is driven by the
chain's last buffer and the trunk nets keep only short stubs. The first
buffers thereby took those wires off the trunk and moved the tile pins by
-23.4 ps, which the first version of the step measurement read as a
5.1 ps buffer and answered with 882 buffers; that run was stopped at the
tree stage. The step is now measured in each pass against the moved
target (28.5 ps for the first buffer with its long wire, then 16.3 ps).

Route of record (r6b)
---------------------

================================  ======================  ======================  ======================
Figure (flow's stage reports)     tree                    global route            routed (RCX)
================================  ======================  ======================  ======================
setup WNS, TNS, SS                -13.1, -2,464.6 ps      -7.0, -200.3 ps         +9.9, 0 ps
hold WNS, SS / FF                 +30.2 / +9.1 ps         +45.1 / +19.9 ps        +22.6 / +11.0 ps
tile clk pins, SS                 263.1 to 266.8 ps       283.6 to 290.8 ps       231.8 to 245.3 ps
top registers, SS                 573.3 to 609.1 ps       607.8 to 640.2 ps       532.3 to 581.4 ps
skew, every register, SS / FF     74.7 / 70.9 ps          78.3 / 73.8 ps          85.0 / 79.1 ps
from the root, every register,    452.6 to 527.3 ps       462.8 to 541.1 ps       423.4 to 508.5 ps
SS
================================  ======================  ======================  ======================

The setup misses at the tree stage and at global route were agent inputs
into the tiles (``u_stop4/agent_in_data[94]``, -13.1 ps), which the
routed clock recovers. The tree stage added 2,602 hold buffers, most of
them on scan inputs under the 20 ps margin, and global route 22 more.
Global route had no overflow and took 8 minutes. Detailed route went
9,255, 1,868, 1,655, 96, 37, 34, 33, 33, 8 and 0 violations in 10 passes,
47 minutes at 12 threads, with a peak of 41.7 GB (of the machine's 47 GB).
The skew and insertion figures add the tile's insertion from its Liberty
model (TOP_TILE_CLOCK_SLOW and _FAST); flat timing is below.

The picture of this routed top was replaced by that of a later layout
(``served_route.rst``) and was not kept.

Sign-off of r6b
---------------

``signoff run -j 6 signoff/ring_top.toml --record --out
build/signoff/ring_top`` ran whole on the routed r6b top in 52 minutes,
beside flat timing, the power estimate and the own checks; the deck on 212
of 1,056 windows set its length: ``SIGNOFF FAIL
ring_top``, 24 checks passed, electrical open. Setup is +12.8 ps at SS and
hold +11.0 ps at FF, power 40.05 mW with each tile at its own 3.521 mW.

=============  ======  ==============================================================
Check          Result  Figure or cause
=============  ======  ==============================================================
electrical     OPEN    slew on 7 pins at SS and 3 at FF in both modes, at most
                       327.4 ps against 320 ps, all in ``u_counters`` (``_10232_/A`` and
                       ``_10308_/A`` at SS, the SE pins of counter registers of
                       ``g_stop[6]`` and ``g_stop[7]`` at FF), under its pending row
slack          FAIL    nothing fails any more under the row of r5's hold miss into
                       ``u_stop0``
clocks         FAIL    nothing fails any more under the row of r5's port skew
routing        FAIL    nothing fails any more under the row of r5's three M3 markers
levels         FAIL    nothing fails any more under the row of the tile's verdict
drc            PASS    0 judged markers on 212 of 1,056 windows
ir             PASS
goals          PASS    die area 105,600 um2
=============  ======  ==============================================================

Passed as well: lock, size, structure, design, equiv, bench, coverage,
placement, gatesim, rtl, lvs, grid, crossings, parasitics, corners, power,
macros, exceptions, constrained, sdc and mutants. The four rows were
removed from ``signoff/pending``, and ``signoff run -j 4
signoff/ring_top.toml --only slack,clocks,routing,electrical --out
build/signoff/ring_top_rows`` ran with the rows as they now stand:
slack, clocks and routing
pass, electrical stays open, and ``--only levels`` passes. The slews are the top's last sign-off miss. They sit on two nets of the
routed database: an INVx1 (``u_counters/_07863_``) drives 8 loads over
19.0 fF of wire, and a BUFx24 that repair inserted (``load_slew367``)
drives 36 scan enable pins over 33.7 fF. The scripted ECO below takes
them off.

Own checks on r6b: ``make scan-shift LEVEL=ring_top`` passes on 36 of 36
chains (2,115 shifts, 25 minutes), ``make xprop LEVEL=ring_top`` passes,
``make vt-share LEVEL=ring_top`` gives 0% SLVT, ``make ir-map
LEVEL=ring_top`` passes (``runs/ir_top.rst``), ``make flat-timing`` fails
by 11.6 ps of setup at SS and 2.2 ps of hold at FF
(``runs/flat_timing.rst``), and the power estimate on both routed levels
meets both ratios (``runs/power.rst``, run 7). ``make ring_top-views
TILE_VIEWS=final NUM_CORES=12`` wrote the top's views in 3 minutes, one
corner a session.

ECO on r6b
----------

``make ring_top-eco TILE_VIEWS=final NUM_CORES=12`` (``flow/ring_top/eco.tcl``)
edits the routed r6b database into a variant of its own (``base_eco``),
from which the views, the pictures, sign-off, flat timing, the power
estimate and the own checks now read. A probe of r6b with the limit
lowered to 290 ps found the 10 pins over 320 ps and 30 more within 30 ps
of it, on five nets: the INVx1 at x = 13.7 um whose eight loads stand at
x = 60 to 100 um, and four scan-enable nets of repair buffers
(``net364``, ``net366``, ``net275``, ``net276``) that each span 60 to
100 um of the counters' rows from one repair buffer each.

The ECO moves the loads of each such net that lie more than 25 um from
the driver, in groups of at most 12 by x, to a BUFx4f at each group's
centre (10 buffers), and upsizes the INVx1 to INVx3; the driver then sees
one input at the end of each long wire. It legalizes only the new and
resized cells, removes the wires of the 16 nets that changed and reroutes
them globally, and the tile's ``flow/ring_stop/eco_route.tcl`` routes them
in detail. Detailed route went 635, 369, 355, 4 and 0 violations in 5
passes, 19.5 minutes at 12 threads with a peak of 20.5 GB. The whole stage
took 33 minutes: the edits 5, detailed route 20, the final report 7 and
the GDS merge under 1.

================================  ======================  ======================
Figure (flow's stage reports)     r6b                     r6b after its ECO
================================  ======================  ======================
setup WNS, SS                     +9.9 ps                 +9.7 ps
hold WNS, SS / FF                 +22.6 / +11.0 ps        +22.5 / +11.0 ps
tile clk pins, SS                 231.8 to 245.3 ps       231.0 to 244.9 ps
skew, every register, SS / FF     85.0 / 79.1 ps          85.4 / 79.3 ps
DRC markers                       0                       0
================================  ======================  ======================

Sign-off after the ECO
~~~~~~~~~~~~~~~~~~~~~~

With the slew row removed from ``signoff/pending``, ``signoff run -j 6
signoff/ring_top.toml --record --out build/signoff/ring_top`` ran whole on
the ECO's database in 45 minutes, beside flat timing, the power estimate,
the IR maps and the own checks: ``SIGNOFF PASS ring_top: 29 passed``
(not applicable: frozen, antenna, rebuilt, faults, record). Setup is
+11.3 ps at SS and hold +11.0 ps at FF in both modes, the worst slew is
268.7 ps (an SE pin of a counter register at FF) against 320 ps, port
skew 24.8 ps, power 40.05 mW at TT with each tile at its own 3.521 mW,
and the deck judged 0 markers on 212 of the die's 1,056 windows (its
note: ``--seed`` draws others). The figures are in ``runs/signoff.csv``.

Own checks on the ECO's database, in the same session: ``make scan-shift
LEVEL=ring_top`` passes on 36 of 36 chains (2,115 shifts), ``make xprop
LEVEL=ring_top`` passes, ``make vt-share LEVEL=ring_top`` gives 0% SLVT,
``make ir-map`` passes at both levels with the figures of r6b (tile
0.444% VDD and 0.558% VSS, top 1.243% and 1.180%), and the power
estimate on both routed levels with SPEF gives the figures of run 7 to
the microwatt (idle 10.8%, pair 37.3%; ``runs/power.rst``). Flat timing
still misses (``runs/flat_timing.rst``, Routed r6b top after its ECO).
``make ring_top-views TILE_VIEWS=final NUM_CORES=12`` wrote the views
from the ECO's database, and ``make ring_top-routed-picture`` the picture
above.
