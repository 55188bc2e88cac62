Flat timing across the hierarchy
================================

The top and its eight tiles are timed flat in OpenSTA (``sta``), one
session for each corner and mode, by ``flow/lib/flat_timing.tcl`` through
``make flat-timing``. Each session reads the platform's Liberty of one corner
in LVT, RVT and SLVT, the tile netlist and the top netlist, links
``ring_top``, reads the top's SPEF and then the tile SPEF once for each copy
with ``read_spef -path u_stopN``. It then reads the mode's SDC
(``constraints/ring_top/func.sdc`` or ``shift.sdc``) with the clocks
propagated and 5% OCV. The tile's own Liberty is never read, so every copy is
timed from its netlist. Each run writes ``summary.txt``, ``report.txt`` and
``flat.log`` into ``build/flat/CORNER_MODE/`` and fails on any FAIL line.

Routed r6b top after its ECO
----------------------------

``make flat-timing`` ran on the top after its ECO (``base_eco``,
``runs/ring_top/r6_route.rst``) and the ECO'd r6 tile, beside the top's
sign-off run, in 24 minutes for the four sessions (6 minutes and 4.4 GB
each). The ECO moved the tile clk pins by under 1 ps, and the figures
moved with them:

=================================  ======================  ======================
Figure                             SS, func and shift      FF, func and shift
=================================  ======================  ======================
setup WNS (func)                   -12.2 ps, TNS -102.5    +215.3 ps
hold WNS                           +21.0 ps                -2.8 ps, TNS -8.4
insertion from the root            401.3 to 485.2 ps       247.5 to 325.0 ps
skew over every register           83.9 ps                 77.5 ps
skew inside each tile              70.1 ps (all eight)     67.1 ps (all eight)
=================================  ======================  ======================

The misses are the paths of the r6b run below, and both are now traced.

Setup: the tile's own sign-off times ``agent_in_data[94]`` into
``u_slot/par_q[1]`` with +4.1 ps. Its input delay counts from the tile's
mean clock arrival (356.1 ps from the tile's clk port at SS), and the
capturing register is clocked 20.4 ps before that mean, most of it the
5% OCV on its 335.7 ps branch. In flat timing the same register of
u_stop3 is clocked 55.1 ps before the port's reference (529.9 against
585.0 ps): the OCV now acts on the top's trunk as well (about 10 ps more),
u_stop3 is one of the tiles clocked before the tiles' mean, and the
top's port buffer and wire take 35.1 ps of the 40 ps that the tile's
budget leaves for them. Nothing on the top's side of the pin can win the
12.2 ps back: the top's part is the port buffer that sign-off asks for
at every switching port (a BUFx12f, 22.3 ps) and the wire to the tile.

Hold: a probe session on r6b (the flat script's set-up, then the worst
setup slack at SS and hold slack at FF at each agent input port's
buffer; not part of the flow) found the worst hold ports to be bits 157,
117 and 132 of agent0 and agent7 (-2.2 to +0.7 ps at FF), and the same
bits keep only +4.6 to +5.7 ps of setup at SS, through the flow-through
parity path of the same tile. The two paths share the port and part
inside the tile, so a delay on the top's side of the pin mends hold only
by taking setup at SS at about 1.7 times the rate: bit 157 would be left
with about 1 ps at both corners, which the ECO's own rerouting can take
back. 355 agent input ports of u_stop1 to u_stop6 miss setup in flat
timing, and their hold at FF keeps at least +4.7 ps. The fix is in the
tile: a minimum input delay on agent_in
below the tile's mean arrival (the end columns' tiles are clocked up to
13 ps after the tiles' mean at FF with OCV on the trunk), so that the
tile's hold repair delays the spare register's branch after the fork.

Both fixes change the tile's constraints and need both levels rebuilt:
the agent input budget at the tile pin 20 ps tighter, and a minimum
input delay of -15 ps on agent_in.

First attempt: the r7 tile (trial, not adopted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile was rebuilt from synthesis in a scratch checkout with both
budgets (agent_in at 440 ps, minimum -15 ps), a 15% slew margin on global
route's repair, and one ECO script for both levels that splits long nets
and repairs setup to a 5 ps margin (branch ``r7-trial``, commit
``4683bb4``; ``make ring_stop-final NUM_CORES=8``, then ``make
ring_stop-eco NUM_CORES=8``). The top was not rebuilt, so flat timing did
not run on it.

==================================  ======================  ======================
Figure (flow's stage reports)       r6                      r7 trial
==================================  ======================  ======================
hold buffers, tree / global route   559 / 791               648 / 855
setup WNS at global route, SS       +6.6 ps                 -3.6 ps
utilization at global route         68%                     69%
detailed route                      1 h 47 min, 31.2 GB,    1 h 12 min, 37.9 GB,
                                    33 passes               12 passes, 0 markers
routed setup WNS, SS                +5.0 ps                 -11.6 ps, TNS -211.2
routed hold WNS, FF                 +5.4 ps                 +5.1 ps
skew, SS                            70.1 ps                 81.4 ps
after the ECO: setup SS, hold FF    +4.1, +5.9 (sign-off)   +5.5, +4.9 ps (flow)
after the ECO: skew, SS             70.1 ps                 81.6 ps
==================================  ======================  ======================

At global route the worst path was the new budget's: ``agent_in_data[258]``
into the enable of ``u_inject/u_head_gate``, a clock gate clocked 158 ps
before the tile's mean. After detailed route it was not: the worst
paths ran from ``u_eject/two_held`` into the store enables of queue 6
(launch clocked at 385.3 ps, capture at 294.2 ps), on a clock tree whose
skew grew to 81.4 ps, over the 80 ps that flat timing allows inside a
tile. The ECO script split one long net of ``u_slot`` into four, and its
setup repair upsized 4 cells. Its first detailed route stopped on two
scan-enable pins without an access point, on nets it had not touched;
the second, with those nets rerouted too, went 597, 303, 289, 13, 5, 5
and 0 violations. The stage took 55 minutes. After it the flow's report
gives setup +5.5 ps at SS, hold +4.9 ps at FF and skew 81.6 ps at SS.
``signoff run -j 6 signoff/ring_stop.toml`` on the trial's ECO database
gave ``SIGNOFF FAIL ring_stop`` with 25 checks passed and slack and
clocks failed: setup -1.4 ps at SS on ``agent_in_data[258]`` into the
enable of ``u_inject/u_head_gate`` (the new budget's path, at least
6.9 ps worse than the flow's worst slack), and port skew 48.5 ps
against 47.15 ps on 10 of 7,166 port registers (``u_inject/spare_data``,
clocked late). The trial is not adopted: sign-off fails, the tile's skew
misses the 80 ps of flat timing, its hold margin at FF is under the 4 to
6 ps that a tile loses in flat timing, and the top was not rebuilt on
it.

Second attempt: the r8 trials (tile, judged at global route)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two probe sessions (OpenROAD at SS, each register's clock arrival as the
mean of its early and late arrival; not part of the flow) read the r7
trial's global-route and routed databases. At global route its earliest
registers were ``u_eject/spare`` (316.9 ps) and the latest ``u_order`` and
``u_slot`` (381.7 ps); routed, with the extracted parasitics, the earliest
were the same ``u_eject/spare`` at 296.0 ps and the latest
``u_inject/spare_data`` at 377.4 ps. The whole tree arrives about 20 ps
earlier routed than global route estimates, its late end only 4 ps, so
skew grows by about 16 ps from global route to the routed tile (r6: 58.0
to 71.0 ps; r7: 64.8 to 81.4 ps). A tile whose skew must stay under the
80 ps of flat timing needs about 62 ps or less at global route.

Four tile trials then ran from the r7 trial's settings to global route
(``make ring_stop-global-route``), each in a scratch checkout on a branch
of its own, 8 threads from the tree on unless named:

- r8 (branch ``r8-tile``, ``4fa3477``): the skid buffer's two clock gates
  (``u_inject/u_head_gate``, ``u_spare_gate``), each driving 272 registers
  spread over the whole tile, are split after global placement into eight
  copies with the same clock, enable and test enable, each driving the
  registers nearest to it (``flow/ring_stop/clock_gate_split.tcl`` on the
  branch: k-means on the registers' places). A copy's branch is shallower,
  so the tree clocks it later and its enable has more time.
- r8c (same branch, ``56f86a5``): only the head gate split.
- r8b (branch ``r8b-budget``, ``20bbe54``): no split; agent_in at 430 ps
  and no minimum input delay below 0, so that the flat hold miss is left to
  the top (below).
- r8d (branch ``r8-tile``, ``158ed88``): r8c's split with r8b's budgets,
  6 threads from the tree on (``STOP_BACKEND_CORES=6``), so a run at 8
  threads will not repeat its figures exactly.

Figures at SS unless named; "tree" is the clock tree stage, "GR" global
route:

=====  =========  ==============  ==========  =====================  ============  ==============  =====
trial  agent_in   hold buffers,   setup WNS,  setup WNS at GR,       head gate     skew at GR,     util.
       max / min  tree / GR       tree        worst endpoint         ENA at GR     SS / FF         at GR
=====  =========  ==============  ==========  =====================  ============  ==============  =====
r7     440 / -15  648 / 855       -17.0 ps    -3.6 ps, head gate     -3.6 ps       64.8 / 53.3     69%
r8     440 / -15  669 / 621       -7.9 ps     +2.3 ps, not kept      not kept      90.8 / 55.1     68%
r8c    440 / -15  588 / 706       -8.1 ps     -9.4 ps, par_q[3]      +6.2 ps       46.7 / 37.7     69%
r8b    430 / 0    572 / 602       -3.3 ps     +3.9 ps, par_q[3]      +7.1 ps       61.0 / 59.0     68%
r8d    430 / 0    546 / 847       -2.6 ps     +5.6 ps, par_q[3]      +6.4 ps       53.4 / 50.8     68%
=====  =========  ==============  ==========  =====================  ============  ==============  =====

Hold at GR was +18.6 to +23.7 ps at SS and +13.4 to +15.4 ps at FF in
every trial. "not kept": r8c ran in r8's build folder and replaced its
report before the path was read. par_q is ``u_slot/par_q``, reached from
agent_in through the parity tree.

- r8: the split mended the gate enable, but the tree clocked the spare
  gate's eight copies 30 to 45 ps after the tile's bulk (142 registers of
  ``u_inject/spare_data`` at 400 to 413 ps), so skew rose to 90.8 ps. Not
  routed.
- r8c: with only the head gate split the tree's skew fell to 46.7 ps, the
  lowest of any tile so far, and the head gate's enable met with +6.2 ps.
  The worst path is now the one that flat timing misses: agent_in through
  the parity tree into ``u_slot/par_q[3]``, -9.4 ps. A probe of the tree
  stage found ``par_q`` clocked at the tile's mean, not before it: the
  32 ps between the input's reference (390.9 ps, late) and the capture
  (358.7 ps, early) is the 5% OCV on both clock paths, so no local clock
  move mends it inside the port skew limit. Not routed.
- r8b: every figure within what routing needs except skew at FF (59.0 ps,
  against 52.0 ps for r6), and ``par_q`` meets with +3.9 ps at 430 ps.
  Against r6 (+4.1 ps at 420 ps in sign-off), that is about 10 ps more on
  the flat timing's failing paths, short of the 12.2 ps and any margin on
  the tile alone; the rest would have to come from the top (tiles' clk
  pins balanced to each other, which also takes the hold miss of the end
  columns). Its detailed route ran to read the route's skew growth
  (``make ring_stop-final NUM_CORES=6``, 8 threads from the tree on): 12
  passes to 0 markers in 1 hour 38 minutes, peak about 27 GB. Routed, its
  skew was 67.1 ps at SS and 65.3 ps at FF (6.1 and 6.3 ps over global
  route, not 16), hold +22.6 ps at SS and +10.7 ps at FF, but setup
  -30.2 ps at SS, TNS -912.0 ps, on ``ring_in[256]`` into the stored data
  of queue 2's entries, clocked 62 ps before the input's reference
  (286.7 against 349.1 ps). No ECO or sign-off ran on it.
- r8d: the split and the 430 ps budget together meet at +5.6 ps, with
  skew 53.4 ps at SS and 50.8 ps at FF, inside the 62 ps that leaves room
  for the route's growth. Not routed; the flat probe below shows that
  430 ps is too little.

The top's own final report, which reads the tile's Liberty view, gives
the same ports of ``u_stop3`` (``agent_in_data[121]``, ``[94]``) +9.7 ps
of setup at SS, where flat timing gives -12.2 ps: the tile's timing model
hides about 22 ps of these paths from the top. The likely cause is the
OCV that flat timing applies to the tile's clock branch and to the top's
trunk above it, which the model's arcs do not carry; this was read from
the two reports and not traced further. The top's flow and
sign-off therefore cannot see this miss, and only flat timing judges it.

The top's side: tile clk pins (trial, branch ``top-balance``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe session on the routed r6b top after its ECO (OpenROAD at SS with
its SPEF; not part of the flow) read each tile's clk pin (late arrival
from the clk port): u_stop0 261.4 ps, u_stop7 260.3, u_stop1 255.9,
u_stop6 255.8, u_stop4 249.9, u_stop5 249.0, u_stop2 248.3 and u_stop3
246.5. Column0 and column1, the west half, are the late ones. The trunk
is drawn symmetric (each fork 96.2 um from the root, each column buffer
47.9 or 48.3 um from its fork), but the column nets also carry the taps
of the top's register groups (four on column0's, which serves the top's
own logic), and the forks the taps of the links nearest them. The
spread grows through the flow: 3.7 ps after the tree, 7.2 ps at global
route and 13.5 ps routed (the r6b top's stage reports).

Trial ``323f8bb`` (``make ring_top-global-route TILE_VIEWS=final
NUM_CORES=12`` on the r6b top's placement and the r6 tile's views) hangs
every tap on a buffer of its own at its fork or column, so that the tile
pins' nets carry the tile pins alone and both forks the same loads. The
spread fell from 3.7 to 2.1 ps after the tree and from 7.2 to 6.3 ps at
global route; setup at global route was -4.9 ps at SS (r6b: -7.0 ps)
and skew over every register 77.4 ps. The loads at the nodes are thus
a small part; most of the spread comes with the routed wires, which were
not traced further (the top's own logic crowds the west end, where the
late tiles are). The trial was not routed.

A second probe on the same routed top resized the column buffers in
place (``replace_cell``, no legalization or rerouting, the SPEF kept):
column2 to BUFx8, column3 to BUFx6f and column1 to BUFx12f brought the
tile pins to 254.7 to 261.4 ps at SS (6.7 ps in place of 14.9 ps), and
the top's own worst setup slack moved from +9.7 to +12.9 ps. The two
tiles of one column still differ by up to 4 ps (u_stop3 255.4 ps,
u_stop4 259.3 ps), from the column net's two branches. Sizing alone
therefore gets within a few ps, as an ECO on the routed top.

Flat timing then ran on that resized netlist (a copy of the top's
``6_final.v`` with the three cells changed, the same SPEF, ``make
flat-timing-slow_func`` and ``flat-timing-fast_func`` with
``FLAT_TOP_NETLIST`` on the copy and ``FLAT_WORK`` apart; shift mode not
run): setup at SS -9.9 ps, TNS -101.7 ps (was -12.2 ps), hold at FF
-1.6 ps, TNS -4.6 ps (was -2.8 ps). The setup misses are now spread over
the tiles evenly, ``u_slot/par_q[1]`` of u_stop6 (-9.9 ps), u_stop1
(-9.8), u_stop3 (-9.6), u_stop2 (-7.1) and u_stop4 (-6.8): the input's
reference moved to 589.0 ps and u_stop3's capture to 535.1 ps. Balancing
the tiles is worth about 2 ps of setup and 1 ps of hold; about 10 ps of
the miss is the same in every tile (OCV on the top's trunk, the port
buffer and wire) and has to come from the tile.

What the third attempt needs, from these figures:

- the tile at 440 ps on agent_in with its -15 ps minimum and the head
  gate split (r8c), since 430 ps (r8d) would leave the parity paths at
  about 0 ps in flat timing even with the tiles balanced; r8c's
  -9.4 ps on those paths at global route must be closed by repair (the
  r7 trial's ECO took its routed setup from -11.6 to +5.5 ps);
- the top's tile clk pins balanced to each other at SS (now 231.0 to
  244.9 ps, mean 237.5 ps), which gives the middle columns' tiles about
  5 ps of setup and the end columns' about 9 ps of hold at SS in flat
  timing, in place of the -15 ps minimum on the tile. Since the spread
  comes with routing, this belongs in the top's ECO stage, measured on the
  routed database (the late columns' buffers upsized, or the early ones
  padded), with the tap buffers of the trial above;
- both levels rebuilt, the top's sign-off and flat timing run on them.


Third attempt: r9, both levels rebuilt from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``d641e45`` took the tile's settings of r8c onto main: agent_in at
440 ps with the -15 ps minimum, the head gate split into eight copies
after global placement (``flow/ring_stop/clock_gate_split.tcl``), a 15%
slew margin on global route's repair at both levels, and one ECO script
for both levels (``flow/lib/eco.tcl``, ``flow/lib/eco_route.tcl``) that
mends long nets, repairs setup to a 5 ps margin at SS and skips detailed
route when it changed nothing. The top's column clock buffers were not
balanced in this attempt: the probe above resized them by hand on r6b's
names, and no script that measures and resizes them on a new top had run,
so the attempt went without it. Both levels were then rebuilt by ``make
signoff`` from a clean checkout of ``d641e45`` (build folder empty),
started at 16:55 and run as the release run would be (``release-1.0``
record).

The tile (8 threads throughout), figures at SS unless named:

=============================  ==========================================
Stage                          Figure
=============================  ==========================================
global placement               head gate in 8 copies driving 49, 26, 31,
                               23, 45, 15, 33 and 38 registers
clock tree                     setup -8.1 ps, skew 47.1 ps (24.5 at FF),
                               588 hold buffers
global route                   setup -9.4 ps on ``u_slot/par_q[3]``, hold
                               +13.4 ps at FF, skew 46.7 ps (37.7 at FF),
                               706 hold buffers, 69% utilization; the
                               same figures as r8c at 6 threads
detailed route                 0 markers after 1 hour 36 minutes, peak
                               24.4 GB
routed (RCX)                   setup -20.2 ps, TNS -1,536 ps, on
                               ``ring_in[256]`` into the stored data of
                               queues 4 and 6 (clocked 65 ps before the
                               input's reference, as in r8b), skew
                               57.6 ps (43.8 at FF), hold +11.8 ps at FF
ECO                            one long net split (3 buffers), 19 cells
                               upsized and one cloned by the setup repair
                               to +5.0 ps on its estimates; detailed route
                               of the touched nets in three sessions (two
                               stopped at pins without access point), 0
                               markers, 1 hour 23 minutes in all
after the ECO (RCX)            setup -5.2 ps on ``u_slot/par_q[3]`` (one
                               more endpoint at -0.6 ps), hold +12.2 ps at
                               FF, skew 57.6 ps (44.7 at FF), 69%
                               utilization
=============================  ==========================================

``signoff run`` on that tile gave ``SIGNOFF FAIL ring_stop``: 26 checks
passed and one failed, slack: setup in func at SS -3.6 ps, one endpoint of
14,381, ``agent_in_data[217]`` to ``u_slot/par_q[3]``. Every other check
passed, among them clocks, equiv with the split gates, drc, lvs, ir and
the die-area goal. The ECO's repair had reached its +5 ps on the base's
parasitics with estimates for the nets that it touched, and the routed
nets came out about 10 ps slower.

A second ECO round on that database (trial, branch ``r9-eco2``,
``0745b1b``: the same two scripts with the first round's final database
and its extracted parasitics as source, run by hand in a copy of the
build, at 8 threads, as the branch's recipe runs them) repaired to +3.7 ps
on its estimates (36 cells), routed its 118 nets in two sessions (one
stopped at a pin without access point) to 0 markers, and came out at
-2.0 ps in the flow's final report; ``signoff run --only slack`` on it gave
-0.8 ps, the same one endpoint (``agent_in_data[213]`` to
``u_slot/par_q[3]``), hold +10.8 ps. Each round's repair is about 6 to
10 ps more hopeful than the routed result on this path. Not on main.

The top (12 threads), built against the tile's views of the first round:

- global route: setup -6.2 ps at SS, hold +20.1 ps at FF, tile clk pins
  285.5 to 293.9 ps at SS (8.4 ps apart);
- detailed route: 54 minutes, peak 20.7 GB, 1 marker left;
- routed (RCX): setup +4.4 ps at SS, hold +12.0 ps at FF, tile clk pins
  243.5 to 258.4 ps at SS (14.9 ps apart, as in r6b);
- ECO: four long nets (five buffers; a BUFx10 net with no far load left as
  it was), setup repair found nothing to gain above +4.4 ps; its detailed
  route needed a second session after a pin without access point and
  ended with 0 markers (44 minutes in all);
- after the ECO (RCX): setup +4.3 ps at SS, hold +12.2 ps at FF. The
  top's sign-off and the target's own flat timing were still running when
  the session ended.

Flat timing of r9 (``make flat-timing-slow_func`` and
``flat-timing-fast_func`` with ``FLAT_TOP_NETLIST`` and ``TOP_SPEF`` set
to the routed top before its ECO, whose five slew buffers lie on counter
and hold-register nets, and the first round's tile views; 445 s each, two
sessions side by side):

===========================  ===================  ===================
Figure                       r6b top, r6 tile     r9 top, r9 tile
===========================  ===================  ===================
setup at SS, func            -12.2 ps, TNS        -7.6 ps, TNS -50.3 ps
                             -102.5 ps
worst setup endpoints        ``u_slot/par_q`` of  ``u_slot/par_q`` of
                             u_stop2 to u_stop6   u_stop2 to u_stop5
hold at FF, func             -2.8 ps              +3.2 ps
                                                  (``u_eject/spare``)
skew over every register     83.9 ps SS, 77.5 FF  72.5 ps SS, 55.6 FF
skew inside a tile           70.1 ps SS           57.6 ps SS, 44.7 FF
insertion from the root      401.3 to 485.2 ps    421.3 to 493.8 ps SS
===========================  ===================  ===================

The release run's own ``make flat-timing``, on the top after its ECO,
gave -7.4 ps of setup at SS in func (TNS -46.4 ps) and +26.3 ps of hold
at SS before the session stopped it; its other three sessions did not
run. Hold at SS in r9 was +27.2 ps before the top's ECO. The -15 ps minimum on agent_in took the
hold miss at FF; the 20 ps tighter
agent_in budget gave only 4.6 ps of the setup miss, because the tile
itself now misses the same parity paths by 5.2 ps (against +4.1 ps in r6).
The same run with the second round's tile (its ``6_final.v`` and SPEF,
``make flat-timing-slow_func`` alone) gave setup -13.7 ps at SS, TNS
-66.0 ps, worse, on ``u_slot/par_q[2]`` of u_stop2 (-13.7), u_stop5
(-10.9) and u_stop4 (-9.6): in the tile's own report that round moved
``par_q[3]`` from -5.2 to -2.0 ps and ``par_q[2]`` from +2.9 to -0.7 ps,
and flat timing, with OCV on the top's trunk, takes 10 to 13 ps more
from each. A repair aimed at the tile alone does not carry into flat timing on
these four paths.

So the third attempt leaves flat setup at SS about 5 to 8 ps short on the
parity paths of the middle columns, and the tile's own setup 0.8 to 3.6 ps
short on one of them. The four parity bits lose 10 to 13 ps between the
tile's own timing and flat timing, and the repair's estimate beats the
routed result by 6 to 10 ps on them. What would close both, from these
figures: the tile's repair aimed at all four ``par_q`` bits with a margin
of about 20 ps (their inputs' budget seen as flat timing sees it), or
the parity tree taken off the flow-through path in the RTL, and the top's
tile clk pins balanced (about 2 ps, probe above). Shift mode was not timed flat on
r9.

Fourth attempt: r10, the parity registers clocked later
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parity registers ``u_slot/par_q`` were the only endpoints under +8.7 ps
in r9's tile sign-off (-3.6, +0.9, +2.4 and +4.5 ps, then queue entries and
the head gate's enables), and the ECO's sizing of their six-level XNOR tree
is the repair that came out 6 to 10 ps short once routed. Their only loads
are ``ring_out[268..271]``, with 629 to 651 ps of slack against the link's
80 ps output budget (the link register in the top takes them), and one
scan input each, with over 700 ps; their data inputs keep 81 to 106 ps of
hold at SS. So commit ``5bb9114`` clocks them later by a buffer of their
own in the tile's ECO, ahead of its setup repair
(``flow/ring_stop/parity_skew.tcl``). How late is bounded by sign-off's
port skew check, which keeps every port register within 47.15 ps of the
mean arrival at each corner: par_q stood 24.0 ps after the mean at SS in
r9, and the r6 tile's worst port register 46.8 ps. The script tries
BUFx2, BUFx3, BUFx4f, BUFx6f and BUFx12f in that order (slowest first) and
keeps the first that leaves par_q within 39 ps of the mean at SS and FF,
measured as the sign-off SDC helper measures arrivals, with 6 ps of hold
left at FF into the four registers' data and scan inputs; with none it
leaves the net as it was.

On r9's routed tile (the ECO's own session, run alone on a copy; not
routed): par_q 23.5 ps after the mean at SS (1.4 at FF), hold at FF
32.8 ps; BUFx2 to BUFx4f put it 42.7 to 39.4 ps after the mean, BUFx6f
38.0 ps (8.6 at FF, hold 30.2 ps), which was kept. The setup repair then
reached +6.3 ps on its estimates with 7 cells added or resized and 15 nets
rerouted, against 22 cells and 75 nets without the buffer.

The same commit runs the tile at 12 threads in ``make signoff`` (8 up to
r9) and the top's sign-off at 9 (was 6), for the run's length
(``scripts.rst``). A run repeats exactly only at a fixed thread count, so
r10's tile is a new layout, not r9's. Both levels were rebuilt by ``make
signoff`` from a clean checkout of ``5bb9114`` (build folder empty),
started at 23:08 on 24 December 2026 (the r10 run, ``scripts.rst``, The
second whole run, r10). A first release run of the same flow on a new
machine repeated the tile exactly through its routed and extracted
database (``release-1.0.rst``).

The tile, from that run (12 threads), figures at SS unless named:

=============================  ==========================================
Stage                          Figure
=============================  ==========================================
clock tree, global route       the same figures as r9 at 8 threads
                               (global route -9.4 ps, skew 46.7 ps)
detailed route                 0 markers after 1 hour 18 minutes (r9:
                               1 hour 36 minutes), peak 26.8 GB; the same
                               marker counts, pass by pass, as r9, so the
                               routed database is r9's
routed (RCX)                   setup -20.2 ps, TNS -1,536 ps, as r9
ECO                            one long net split (3 buffers), par_q on a
                               BUFx6f of its own (23.5 to 38.0 ps after
                               the mean, 8.6 at FF), setup repaired to
                               +6.3 ps on estimates with 7 cells added or
                               resized, 15 nets rerouted; detailed route
                               in three sessions, the first two stopped
                               at the same two pins without access point
                               as in r9 (5 and 9 minutes), the third 43
                               minutes from 848 markers to 0; 1 hour 16
                               minutes in all
after the ECO (RCX)            setup +4.5 ps, hold +9.8 ps at FF, skew
                               66.4 ps (48.3 at FF)
=============================  ==========================================

``signoff run`` on it (inside ``make signoff``) gave ``SIGNOFF PASS
ring_stop`` with 27 checks passed: setup +7.5 ps at SS in func
(``agent_in_data[259]`` to the head gate's enable in copy 6; the parity
registers are no longer the worst), hold +9.8 ps at FF, port skew 42.2 ps
against 47.15 ps (``u_slot/par_q[0]``, as the ECO placed it), clock skew
66.4 ps, worst data slew 289.3 ps, IR 0.23%, the die-area goal, drc and
lvs. The tile's own checks: scan shift (4 chains), four-state reset and
Vt share pass; utilization fails at 68.6%, as in r9.

In the tile's own sign-off the parity registers now keep +11.4 to
+16.0 ps (r9: -3.6 to +4.5 ps); its worst endpoints are the skid head
gate's enables from ``agent_in_data[259]`` (+7.5 to +8.8 ps).

The top (12 threads), built against r10's tile views:

- global route: setup -0.3 ps at SS, hold +19.9 ps at FF, tile clk pins
  262.8 to 273.1 ps at SS (10.3 ps apart), skew over every register
  81.3 ps at SS;
- detailed route: 42 minutes, 0 markers;
- routed (RCX): setup +1.2 ps at SS, hold +12.9 ps at FF, tile clk pins
  221.3 to 242.3 ps at SS (21.0 ps apart, the widest so far), skew over
  every register 92.0 ps at SS and 84.7 ps at FF in the flow's report.

Flat timing of r10 on the routed top before its ECO (``make
flat-timing-slow_func`` and ``flat-timing-fast_func`` with
``FLAT_TOP_NETLIST`` and ``TOP_SPEF`` set to the routed top and the run's
tile views, one thread each, 477 s, side by side with the top's ECO):

===========================  ===================  ===================
Figure                       r9 top, r9 tile      r10 top, r10 tile
===========================  ===================  ===================
setup at SS, func            -7.6 ps, TNS -50.3   +0.2 ps, TNS 0
worst setup endpoints        ``u_slot/par_q`` of  head gate enables of
                             u_stop2 to u_stop5   u_stop4 and u_stop2,
                                                  then ``par_q[0]``
                                                  (+0.9 ps)
hold at FF, func             +3.2 ps              -1.2 ps, TNS -1.2 ps,
                                                  one endpoint
worst hold endpoints         ``u_eject/spare``    ``u_eject/spare[42]``
                                                  of u_stop7 (-1.2),
                                                  then +0.2 to +1.9 ps
                                                  in u_stop6 and u_stop7
hold at SS, func             +27.2 ps             +24.2 ps
skew over every register     72.5 ps SS, 55.6 FF  88.2 ps SS, 66.1 FF
skew inside a tile           57.6 ps SS           66.4 ps SS, 48.3 FF
insertion from the root      421.3 to 493.8 ps    417.7 to 505.9 ps SS,
                                                  259.8 to 325.9 ps FF
gating checks of the links   met                  met (setup 624 ps and
                                                  hold 124 ps at FF at
                                                  least)
===========================  ===================  ===================

Flat setup at SS is met for the first time: the parity registers' buffer
took the parity paths from -7.6 ps to +0.9 ps. Flat hold at FF misses by
1.2 ps on one endpoint, ``ring_in`` into the ejection buffer's spare entry
of u_stop7, an end-column tile, and the next endpoints of u_stop6 and
u_stop7 keep under 2 ps. The top's tile clk pins lie 21.0 ps apart at SS
after routing (10.3 ps at global route), and flat timing's end-column
tiles (u_stop0 and u_stop7) are clocked 17.6 to 17.8 ps after the middle
ones at FF, late against the link registers that feed them; the
top's column clock buffers balanced on the routed top (the probe on r6b
narrowed the pins from 14.9 to 6.7 ps) are the remedy that is left, and
the top's ECO has no step for it yet.

The top's ECO split three long nets (six buffers) and routed them in one
session to 0 markers; after it the top gives ``SIGNOFF PASS ring_top``
(setup +8.8 ps at SS, hold +13.1 ps at FF). The run's own ``make
flat-timing`` on the top after its ECO, four sessions: setup +1.4 ps at SS
in func, hold +24.6 ps at SS, hold -1.3 ps at FF in func and in shift (the
same endpoint, ``u_eject/spare[42]`` of u_stop7), skew 88.5 ps at SS and
66.3 ps at FF, every link's gating check met; the target fails on the
hold miss (``scripts.rst``, The second whole run, r10).


Routed r6b top and ECO'd r6 tile
--------------------------------

``make flat-timing`` ran on the routed r6b top
(``runs/ring_top/r6_route.rst``) and the ECO'd r6 tile from its views, at
3 threads, beside the top's sign-off run and the power estimate, in 28
minutes for the four sessions (7 minutes and 4.4 GB each). It fails on
setup at SS and hold at FF by small amounts, and meets the clock limits:

=================================  ======================  ======================
Figure                             SS, func and shift      FF, func and shift
=================================  ======================  ======================
setup WNS (func)                   -11.6 ps, TNS -93.8     +215.9 ps
hold WNS                           +21.6 ps                -2.2 ps, TNS -4.8
insertion from the root            401.4 to 484.9 ps       247.5 to 324.7 ps
skew over every register           83.5 ps                 77.2 ps
skew inside each tile              70.1 ps (all eight)     67.1 ps (all eight)
link gating checks (R8)            setup >= 384.4 ps       hold >= 116.1 ps
                                   (both corners)          (both corners)
=================================  ======================  ======================

- Setup at SS: flow-through agent inputs into ``u_slot/par_q[1]`` to
  ``[3]`` of u_stop2 to u_stop6, through the parity tree of
  ``u_inject`` and the arbiter. The worst::

     agent3_in_data[121]  input external delay  380.0  965.0
     u_stop3/u_inject/_1877_/Y (XNOR2x2)                1290.8
     u_stop3/u_slot/par_q[1]/D                          1435.6
     clock network delay (propagated)           529.9   (585.0 at the port's reference)
     slack (VIOLATED)                                   -11.6

  The port's input delay counts from the clock at 585.0 ps, and the
  capturing register is clocked 55.1 ps earlier. The tile alone keeps
  +4.1 ps on these paths against its own mean arrival.
- Hold at FF: agent0 and agent7 inputs into ``u_inject/spare_data[157]``
  and ``[117]`` of u_stop0 and u_stop7, -2.2 ps at worst, through the
  top's input buffer and the tile's hold buffer.
- Both misses point at the spread of the tile clk pins (231.8 to
  245.3 ps at SS in the flow's report): the west column's tiles are
  clocked late and the others early. Which pin arrives when in flat
  timing was not traced.
- Skew over every register and insertion from the root pass at both
  corners (138.5 ps at SS on the r5 design with the ECO'd tile).

Routed r5 top and tile
----------------------

``make flat-timing`` ran on the routed top of r5
(``runs/ring_top/frozen_route.rst``) and the routed tile of r5 from its
views (netlist and RCX SPEF), at 3 threads, beside the top's sign-off run,
in 60 minutes for the four sessions (about 9 minutes of each went to reading
the SDC). It failed:

=================================  ======================  ======================
Figure                             SS, func and shift      FF, func and shift
=================================  ======================  ======================
setup WNS (func)                   -42.1 ps, TNS -3,065.8  +230.5 ps
hold WNS                           +17.9 ps                -15.1 ps, TNS -478.5
insertion from the root            422.4 to 553.8 ps       261.7 to 362.5 ps
skew over every register           131.4 ps                100.8 ps
skew inside each tile              59.0 ps (all eight)     50.4 ps (all eight)
link gating checks (R8)            setup >= 394.4 ps,      setup >= 598.9 ps,
                                   hold >= 215.5 ps        hold >= 139.0 ps
=================================  ======================  ======================

- Setup at SS is the tile's own miss, once in every copy: the worst eight
  endpoints are ``u_stopN/u_slot/payload_q[24]`` behind ``ring_in[258]``,
  -38.7 to -42.1 ps (-45.4 ps in the tile's own sign-off).
- Hold at FF fails only into ``u_stop0``: agent0's inputs reach
  ``u_inject/head_data`` through the top's input buffer and the tile's
  hold buffer 456 ps after the clock edge, and that tile's registers are
  clocked at 457 ps, against the 373 ps that the port's input delay is
  referred to. The tile alone keeps its hold with a budget of 0 at its
  pins, so the miss is the lateness of ``u_stop0``'s clock at the top.
  Sign-off, which reads the tile's Liberty view, sees the same paths at
  -0.5 ps only.
- Skew over every register misses at both corners; the early end is in the
  top's tap group column0, as in the flow's report.

With the tile after its ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same top with the ECO'd tile's netlist and SPEF (``make ring_stop-views``
after ``make ring_stop-eco``), two sessions at a time::

   make -k -j2 flat-timing-slow_func flat-timing-fast_func flat-timing-slow_shift \
     flat-timing-fast_shift FLAT_WORK=build/flat_eco

=================================  ======================  ======================
Figure                             SS                      FF
=================================  ======================  ======================
setup WNS (func)                   -18.5 ps, TNS -287.9    +231.4 ps
hold WNS                           +18.0 ps                -15.6 ps, TNS -513.4
skew over every register           138.5 ps                96.0 ps
=================================  ======================  ======================

The tile's select-tree miss is gone. Setup now misses on
``u_inject/head_data[256]`` to ``[259]`` of ``u_stop2``, ``u_stop3`` and
``u_stop5``, from their agents' input ports through the top's buffers,
which the tile alone meets with its port budget. Hold at FF into
``u_stop0`` is as before. Skew at SS grew by 7.1 ps with the tile's
latest branch; at FF it now meets the limit.

Inputs of the first run (global route)
--------------------------------------

The top is not routed yet, so this run used its global-route database
(``5_1_grt.odb`` of 04:07, built against the first routed tile's views) with
the routed tile's views (``build/ring_stop/views``, second route). Both were
copied into ``build/flat/inputs`` first. The top's netlist and SPEF were
written from that database in OpenROAD with ``estimate_parasitics
-global_routing -spef_file`` and the platform's layer RC, so the top's
parasitics are estimates and not extraction. The tile's SPEF is the RCX
extraction of its final stage. The make variables pointed at these files::

   FLAT_TOP_NETLIST=build/flat/grt/ring_top.v TOP_SPEF=build/flat/grt/ring_top.spef
   FLAT_TILE_NETLIST=build/flat/inputs/ring_stop.v TILE_SPEF=build/flat/inputs/ring_stop.spef

The four runs were started as ``make -j3 flat-timing-slow_func
flat-timing-slow_shift flat-timing-fast_func`` and then
``make flat-timing-fast_shift``, at ``FLAT_THREADS=1`` each so that three sessions
stayed within three cores. The design holds 213,624 leaf cells and 61,097
registers on ``clk``.

Results
-------

=============  ===============  ================  ==============  ================
corner, mode   setup WNS (ps)   setup TNS (ps)    hold WNS (ps)   hold TNS (ps)
=============  ===============  ================  ==============  ================
SS, func       -92.5            -1,626.1          -20.4           -3,061.9
SS, shift      +5,348.2         0                 -20.4           -3,061.9
FF, func       +90.4            0                 -13.3           -1,489.3
FF, shift      +5,527.4         0                 -13.3           -1,489.3
=============  ===============  ================  ==============  ================

Every driver that has a load was annotated in every run, across the tile
boundary too, and every flop had a clock. In mode shift the hold misses are
at the same D pins as in mode func.

Gating checks of the link payload gates (``u_linkN/u_payload_gate/u_icg/ENA``,
enabled from ``u_stopN/u_slot/valid_q``), in mode func:

======  ====================  ===================  ====================  ===================
link    setup at SS (ps)      hold at SS (ps)      setup at FF (ps)      hold at FF (ps)
======  ====================  ===================  ====================  ===================
0       +517.7                +246.2               +671.0                +153.2
1       +527.1                +220.8               +671.1                +143.7
2       +541.3                +225.9               +690.4                +136.6
3       +421.9                +341.0               +621.4                +206.2
4       +527.4                +238.7               +681.2                +144.9
5       +527.9                +220.8               +672.4                +142.9
6       +540.1                +227.3               +689.6                +137.5
7       +432.8                +329.5               +629.8                +195.8
======  ====================  ===================  ====================  ===================

In mode shift the hold slacks are the same and setup has about 9.5 ns.

Clock arrival is the mean of each register's early and late arrival. The
root is the input of ``clk_root``.

=======================================  ==================  ==================
figure (ps)                              SS                  FF
=======================================  ==================  ==================
every register, from the clk port        564.4 to 651.0      361.1 to 437.0
clk_root/A                               109.5               76.3
every register, from the root            454.9 to 541.5      284.8 to 360.7
skew over every register                 86.6                75.9
skew inside each tile                    61.4                55.6
=======================================  ==================  ==================

Insertion from the root (595 ps) and skew (100 ps, and 80 ps inside a tile)
are met at both corners. The top's own global-route record, which adds the
tile's insertion from its route record to the tile pins, gave 480.5 to
564.1 ps and 83.6 ps at SS.

What misses
-----------

- Hold at SS across the tile boundary, from each tile's ring stage into the
  next link register (-20.4 ps, 8 links, most of the TNS). The link payload
  flops are clocked 113 ps after the ring stage flop that launches them::

     542.6   u_stop1/u_slot/payload_q[13]$_DFF_P_/CLK
     631.6 v u_link1/payload[13]$_DFF_P_/D
     656.1   clock network delay at u_link1/payload[13]$_DFF_P_/CLK
      -20.4  slack (VIOLATED)

  The top's own report at global route read +12.0 ps of hold at SS with
  the tile's Liberty model in place of its netlist, so only flat timing
  shows this.
- Hold at FF on agent inputs into the skid buffer of ``u_stop0``
  (-13.3 ps). The input's hold budget of 0 counts from the mean register
  arrival (355.0 ps), and the skid entries are clocked at 444.6 ps.
- Setup at SS in mode func on the scan ports that cross the die, as in the
  top's own record, now with the tile's internal path: ``scan_in[16]`` to
  ``u_stop4/stop_number[0]`` at -92.5 ps and ``scan_out[34]`` at -49.7 ps.
  Inside the tiles ``u_stop3/u_arbiter/queue_select[5]`` misses by 36.7 ps
  and the skid entry parity bit of ``u_stop5`` and ``u_stop2`` by 27.9 ps
  (-0.2 ps in the tile's own sign-off).

Tool behaviour met
------------------

- The top's SPEF must be read before the tiles' own. A tile SPEF read
  with ``-path`` then joins its port nets to the top's net at the tile pin.
  Read the other way round, the top's SPEF replaced those 8,900 nets and
  ``report_parasitic_annotation`` counted 9,131 drivers annotated in part.
- 285 nets of the top's clock trunk and balance padding carry the name of an
  instance (``clk_column0``, ``clk_delay_column0_1`` and others, named so by
  ``clock_trunk.tcl`` and ``clock_balance.tcl``). OpenSTA read their SPEF
  nodes (``clk_column0:2``) as pins of that instance and dropped them. The
  nets were renamed in the copy written from ``5_1_grt.odb``. The routed
  top's SPEF will hold the same names, and the script will fail on them as
  annotated in part until the nets are named apart from the instances.
- With ``scan_en`` at 1 in mode shift, OpenSTA passes no clock edge through
  the ICGs, and the first shift run timed 9,238 endpoints against 100,270 in
  func. The script sets the ICGs' SE pins to 0 by case analysis in mode
  shift, which times the gate open as it is while the chains shift, and
  every flop then has a clock.
- Path ends from ``find_timing_paths`` are freed by the next search, and
  reading one afterwards crashed the session (signal 11). Each is now read at
  once.

Time and memory
---------------

One thread a session, with three sessions side by side (FF shift beside the
failing cases):

==============  ============  ============
run             elapsed (s)   peak (GB)
==============  ============  ============
SS, func        381.5         4.05
SS, shift       373.1         4.05
FF, func        388.1         4.07
FF, shift       364.2         4.07
==============  ============  ============

About 10 s go to linking, 60 to 80 s to each reading of the SPEFs, 120 to
170 s to the SDC (its mean clock arrival is measured four times), 60 s to
the timing and 40 s to the gating and clock reports. The SPEFs are read a
second time after the SDC, whose ``set_load`` is timed wrongly until then.

Failing cases
-------------

``make flat-timing-cases`` runs the SS func timing on each
``tests/cases/flat_*.mk`` and expects the named failure:

- ``flat_missing_copy.mk`` names ``u_stop8`` in place of ``u_stop7``::

     FAIL flat slow func: no instance u_stop8 in ring_top

- ``flat_top_spef_clock_only.mk`` reads a top SPEF that holds only the
  ``clk`` port's net::

     FAIL flat slow func: 17739 drivers with loads have no parasitics (7565 without loads left out), ...
     FAIL flat slow func: 8847 drivers are annotated only in part, ...

A top SPEF with no net at all stops the reader with a syntax error, which
the script reports as a failure to read the file.

Not run
-------

- The routed top. There is no ``6_final.v`` or ``6_final.spef`` of the top,
  so the defaults of ``flat.mk`` (the top's final netlist and SPEF, the
  tile's views) were not run. The stock final report writes the top's
  ``6_final.spef`` from RCX, and one SPEF serves both corners.
- ``make flat-timing`` itself, which runs the four sessions one after the
  other at three threads. The targets were run from ``flow/lib/flat.mk``
  alone, one at a time or side by side.
- The typical corner.
