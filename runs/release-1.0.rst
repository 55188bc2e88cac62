Release 1.0
===========

Release 1.0 is to be the r10 design: the flow-through RTL of ``a8835fb``,
the tile with its agent inputs at 440 ps and a 15 ps minimum, its skid head
clock gate split into eight copies and the slot's parity registers clocked
later by its ECO, and the top built against that tile's views, then its
ECO (``flat_timing.rst``, Fourth attempt). It is not declared yet. This
record holds the release runs and what each settled.

The r10 run
-----------

``make signoff`` ran whole on a clean clone of ``5bb9114`` with an empty
build folder, from 23:08 on 24 December 2026, in 5 hours 13 minutes
(``scripts.rst``, The second whole run, r10, with its stage times, step
verdicts and the figures that ``flow/lib/release_figures.py`` read). Both
levels gave ``SIGNOFF PASS``, and ``make signoff`` failed on flat hold at
FF (-1.3 ps) and the tile's utilization (68.6%). The README's table is
that run's. Its build folder was lost with its machine before its views
were listed, its pictures drawn or its IR maps committed, so it cannot
serve as the release run: the views manifest of a release must come from
the run itself.

First release run, 25 December 2026
-----------------------------------

``make signoff`` started at 07:37 UTC on a clean clone of ``3b366de``, whose
RTL, constraints, flow and Makefile equal those of ``5bb9114``, on a new
machine of the same kind (15 cores, 47 GB), with an empty build folder.
The thread counts are pinned by the Makefile (12 for the tile and the top),
so the run should repeat r10 exactly.

The tile repeated r10 exactly as far as the run went. Its global route
gave setup -9.4 ps (TNS -26.2 ps) at SS and skew 46.7 ps, and once routed
and extracted, setup -20.2 ps (TNS -1,536.3 ps) at SS, hold +11.8 ps at FF,
skew 57.6 ps at SS and a detailed-route peak of 26.8 GB, the figures of r9
and r10 (``flat_timing.rst``, Fourth attempt). The new machine is much
slower, though. The flow's logs give these stage times (seconds, as ORFS
states them):

=========================  ==================  ===========================
Tile stage                 This run            r10 run (``scripts.rst``)
=========================  ==================  ===========================
synthesis to global route  about 25 minutes    17 minutes
clock tree (4_1_cts)       595 s
global route (5_1_grt)     517 s
detailed route             10,739 s            1 hour 18 minutes
(5_2_route)                (2 h 59 min)
final report (6_report)    202 s               3 minutes with the GDS
=========================  ==================  ===========================

Detailed route took 2.3 times as long as in r10, at the same 12 threads and
with the same passes: 16,247 violations after the first, then 4,303,
3,845, 287, 53, 25, 25, and a stubborn-tiles pass of 56 minutes on one
thread to 0. At that rate the whole ``make signoff`` would take about
12 hours, longer than the host's 8-hour job limit, so the run could not serve
as the release run. The tile's ECO then repeated r10's as well: the same long net split
(three buffers), par_q on a BUFx6f of its own (23.5 to 38.0 ps after the
mean at SS), setup repaired to +6.3 ps on estimates with 7 cells added or
resized and 15 nets rerouted, and its first detailed-route session stopped
at the same pin without access point (``stored_data[56]/SE`` of queue 6,
net ``net1237``) after 9 minutes (5 in r10), and its second at the same
second pin (``stored_data[140]/D`` of queue 4) after 19 minutes (9 in
r10). The run was stopped at 11:37 during that second route run, since it could
not finish before the host's job limit, to free the machine for an ECO trial
(below). Nothing of the top was built.

Why the ECO's detailed route is long, from this run's ECO database
(``6_0_eco.odb``): the 15 rerouted nets include the two largest select
nets of queues 6 and 4, ``_1154_`` of queue 6 (50 pins, its INVx11 driver
resized by the setup repair) and ``net1989`` and ``net2011`` (27 and 31
pins), which run through the queues' dense flop arrays. Neither pin
without access point lies beside a new or resized cell. Both sit in
those two queues, on nets that the ECO did not touch: a 22-pin scan-enable
net and a queue entry's data input. The second session's first pass
reached 654 violations by 80% of the die, and in r10 the third session
started from 848. How many of them come from the queue select nets and
how many from the scan-enable net, rerouted whole after the first stop,
was not measured. A setup repair that leaves the drivers of such wide
nets alone would reroute less, which is to be judged on a trial.

Tile figures of this run that no r10 record holds (the flow-through RTL,
before the ECO unless named):

==========================================  ================================
Figure                                      This run
==========================================  ================================
utilization at synthesis, with scan         60.8% (``outline.txt``)
hold buffers, clock tree stage              588 (822 endpoints)
hold buffers, global route                  706 (678 endpoints)
clock gate cells after the head gate split  43 ICGx2
scan chains                                 1,793, 1,793, 1,793, 1,790 flops
insertion from the clk pin, routed          319.1 to 376.7 ps SS,
                                            188.5 to 232.3 ps FF
violations before the stubborn-tiles pass   25: 24 on M3 (10 spacing,
                                            14 shorts), 1 on M2
==========================================  ================================

What it settled:

- The r10 flow repeats exactly from a clean checkout on another machine of
  the same kind, through the routed and extracted tile.
- The release run needs a machine as fast as r10's, or a flow that does
  far less detailed routing. On the tile, the first five passes of
  detailed route take 1 hour 50 minutes here and the last one 56 minutes.

First release run resumed, 25 December 2026
-------------------------------------------

The machine and its cache survived the host's stop, so the first
release run was taken up again rather than started afresh: at 13:31 UTC
``make signoff`` ran again in the same clone, fast-forwarded to
``a639a8f`` (documents only since ``3b366de``), on the same build folder.
The content stamps kept everything through the tile's routed database,
and the tile's ECO started over. When the tile's views started, at
15:59, the run was stopped and started again on ``398e63f``, so that the
views and everything after them would be made by the views recipe of that
commit. That recipe has an optional step that derates the views' check
arcs (``VIEWS_OCV``, ``flat_timing.rst``, Fifth attempt), off in ``make
signoff``, so the views are written as in r10. This run is therefore not
a whole run from a clean checkout. Its stages are those of r10's flow, and
it repeats r10 figure for figure as far as it has gone.

=================================  ============================  ======================
Stage                              This run                      r10 run
=================================  ============================  ======================
tile ECO, its own session          1 minute                      1 minute
tile ECO, route sessions 1 and 2   6 and 18 minutes, stopped     5 and 9 minutes
                                   at ``stored_data[56]/SE``
                                   and ``[140]/D``
tile ECO, route session 3          1 hour 59 minutes: 848,       43 minutes, 848 to 0
                                   368, 354, 40, 16, 6, 4, 4,
                                   then 0
tile ECO, report and GDS           3 minutes                     3 minutes
tile views, three corners          3 minutes                     2 minutes
top, synthesis to global route     27 minutes                    14 minutes
top, detailed route                1 hour 42 minutes, 0          42 minutes, 0 markers
                                   markers after 18 passes
                                   (8,842 after the first),
                                   28.5 GB
top, final report and GDS          16 minutes                    9 minutes
=================================  ============================  ======================

In that third route session the four guide-tile passes (the fifth to the
eighth) ran on one thread, with CPU time equal to wall time, and took 38 of
its 119 minutes. The first four passes kept 5 to 10 threads busy on
average, and the last, on stubborn tiles, 11 (CPU over wall time in the
log).

The tile after its ECO gives setup +4.5 ps and hold +24.5 ps at SS, setup
+140.2 ps and hold +9.8 ps at FF, insertion 318.1 to 384.5 ps at SS and
187.7 to 236.1 ps at FF, and skew 66.4 ps at SS and 48.3 ps at FF over
7,169 registers (``6_final`` stage report), r10's figures. The top's tree
stage put 2,684 hold buffers in and read setup -19.8 ps (TNS -48.7 ps) at
SS and hold +9.3 ps at FF. Its global route read setup -0.3 ps and hold
+19.9 ps, with the tile clk pins 262.8 to 273.1 ps at SS and skew
81.3 ps over every register, r10's figures again. Routed and extracted,
the top read setup +1.2 ps at SS and hold +12.9 ps at FF, with the tile clk
pins 221.3 to 242.3 ps at SS and skew 92.0 ps at SS and 84.7 ps at FF over
every register, tiles' included: r10's routed figures.

The run was stopped at 18:49 in the top's ECO, whose own session had
added or resized 16 cells and marked 29 nets, and whose first route pass
had left 561 violations. By then the flat timing of this routed top,
run by hand, had found the second half of the flat hold miss: the tile's
views gave every input pin the 5 fF of ``ports.sdc``'s ``set_load``
(``flat_timing.rst``, Fifth attempt). Commit ``3485187`` writes the views
without it. So the top of this run, built on the old views, is not the one
to release. Run again on ``3485187`` or later, ``make signoff`` in this
clone keeps the tile through its ECO, writes its views anew and rebuilds
the top from its synthesis on. The release figures will come from that
top.

Beside the top, the run's ``signoff run`` on the tile gave ``SIGNOFF PASS
ring_stop`` with 27 checks passed, setup +7.5 ps (0.00747 ns) at SS, hold
+9.8 ps (0.009814 ns) at FF, 3.56 mW at TT and 21,830 cells at synthesis,
r10's figures. The tile's own checks: scan shift passes on 4 chains of
7,169 flops, the four-state reset run and Vt share (0% SLVT of 24,006
cells) pass, and utilization fails at 68.6%, as in r10.

First release run resumed again: the top rebuilt, 25 December 2026
-------------------------------------------------------------------

The machine and its cache survived a second stop, so the same
clone was fast-forwarded to ``7a3fd1b``, whose views leave the ports'
load out (``3485187``), and ``make signoff`` ran again at 19:53 UTC on the
same build folder (log ``rel14``). The content stamps kept the tile
through its ECO; the tile's views were written anew, and the top was
rebuilt from its synthesis on. This is still not a whole run from a clean
checkout: the tile's stages up to its ECO were made in the two earlier
parts on ``3b366de`` and ``a639a8f``, whose tile flow is the same.

=================================  ============================  ======================
Stage                              This part                     r10 run
=================================  ============================  ======================
tile views, three corners          19:53 to 19:56, 3 minutes     2 minutes
tile sign-off and own checks,      19:56 to 20:54, 58 minutes    --
beside the top
top, synthesis to global route     19:56 to 20:25, 29 minutes    14 minutes
top, detailed route                1 hour 21 minutes, 0          42 minutes
                                   markers after its passes
                                   (2,043 after the first),
                                   21.8 GB
top, final report and GDS          21:46 to 22:00, 14 minutes    9 minutes
top ECO                            22:00 to 22:14, 14 minutes:   --
                                   nothing to repair, route
                                   skipped, final report again
top views                          22:14 to 22:18, 4 minutes     --
top sign-off (``-j 9``)            22:18 to 23:29, 71 minutes    --
flat timing, four sessions         22:18 to 23:04, 46 minutes    --
power estimate, then both IR maps  22:18 to 23:17                --
=================================  ============================  ======================

Verdicts of the log:

==============================  ========  ==============================================
Step                            Verdict   Figure
==============================  ========  ==============================================
ring_stop-views                 PASS
signoff-ring_stop               PASS      ``SIGNOFF PASS ring_stop``, 27 checks; setup
                                          +7.5 ps at SS, hold +9.8 ps at FF, 3.56 mW
scan-shift-ring_stop            PASS      4 chains of 7,169 flops
xprop-ring_stop                 PASS
vt-share-ring_stop              PASS      0% SLVT
utilization-ring_stop           FAIL      68.6% (25,073 cells, 4,621.0 um2 in the
                                          6,737.1 um2 core), outside 55 to 65%
ring_top-eco                    PASS      0 cells added or resized, 0 nets rerouted
ring_top-views                  PASS
signoff-ring_top                PASS      ``SIGNOFF PASS ring_top``, 29 checks; setup
                                          +23.5 ps at SS, hold +12.0 ps at FF, port
                                          skew 15.3 ps, worst data slew 278.1 ps,
                                          0 DRC markers
flat-timing                     PASS      setup +3.3 ps at SS, hold +3.3 ps at FF,
                                          func and shift; insertion from the root
                                          413.7 to 490.0 ps SS; skew 76.3 ps SS,
                                          58.3 ps FF, 66.2 ps inside a tile
power-estimate                  PASS      idle 10.6%, pair 37.4% of full load
ir-map-ring_stop                PASS      0.500% VDD, 0.504% VSS
ir-map-ring_top                 PASS      1.274% VDD, 1.241% VSS
xprop-ring_top                  PASS
vt-share-ring_top               PASS      0% SLVT of 25,037 cells
scan-shift-ring_top             PASS      36 chains
==============================  ========  ==============================================

The tile repeats r10 figure for figure, as in the two earlier parts
(+4.5 ps setup and +9.8 ps hold after its ECO, skew 66.4 ps at SS). The
top differs from r10's, as it should: its views now leave the ports' load
out, so the tile's input pins weigh 0.74 fF where they weighed 5.74 fF,
and the top reads 20 ps more setup and the hold that flat timing sees.
Its tree stage put 2,663 hold buffers in; global route read setup +0.5 ps
at SS and hold +20.0 ps at FF; the routed top read +21.7 ps and +12.0 ps,
with the tile clk pins 227.9 to 237.5 ps at SS, and its ECO found nothing
to repair. Flat timing, which missed hold by 1.3 ps in r10, now meets at
both corners in both modes (``flat_timing.rst``, Sixth attempt). The
views of both levels are listed in ``views_manifest.rst``; the IR
pictures (``ir.rst``, ``ir_top.rst``) and the top's picture in the README
are this run's.

Against the README, row by row: every row of its table that names no
other run is this run's figure, read from the log's verdicts, the two
``signoff`` reports (``build/signoff/*/report.json``), the stage reports,
``build/flat/*/summary.txt``, the power summary and the IR logs. The
bench, coverage and mutant rows agree with this run's sign-off figures
(1.986 and 1.00 flits a cycle, 15 cycles, 100% of lines and branches at
both levels, mutants 96.7% and 90% at the top, 100% and 80% in the tile).
One row is not this run's: ``make signoff``'s length, which is r10's,
since this run was stopped by the host twice and has no whole length.
No figure of the run differs from the README. The differences from r10
are the top's rows, which come from the rebuilt top: setup +23.5 ps
(r10 +8.8), hold +12.0 ps (+13.1), port skew 15.3 ps (23.9), flat setup
+3.3 ps (+1.4), flat hold +3.3 ps (-1.3), skew over every register
76.3 ps at SS (88.5), the idle ratio 10.6% (10.8%) and the top's IR
1.274% on VDD and 1.241% on VSS (1.153% and 1.353%).

What the run does not settle: it is not a whole ``make signoff`` from a
clean checkout within 5 hours, so release 1.0 is not declared on it. Its
last part, from the tile's views to the last check, took 3 hours
36 minutes here.


ECO trial: wide nets kept out of the setup repair
-------------------------------------------------

The stopped run's routed tile (``6_final.odb`` before the ECO, r10's
database) was copied and its ECO run again at 12 threads with one change
(trial branch ``r11-eco-wide``, not on main): before the setup repair,
every signal net with more than 16 pins and the cell that drives it get
the database's do-not-touch flag, cleared again after the repair, and the
repair only sizes cells (``repair_timing`` with ``-skip_buffering
-skip_gate_cloning -skip_buffer_removal -skip_pin_swap``, since each of
those moves takes loads off a kept net and stopped on it with ODB-0372).
1,528 nets were kept.

=====================================  ======================  ==================
Figure                                 r10's ECO               Trial
=====================================  ======================  ==================
setup at SS after the repair           +6.3 ps                 +6.3 ps
(estimates)
cells resized or added by the repair   7                       4 resized
nets rerouted                          15                      8
first session                          stopped at              stopped at the
                                       ``stored_data[56]/SE``  same pin
                                       of queue 6
second session, violations at 80%      654 (first release      364
of its first pass                      run)
second session                         stopped at              stopped at the
                                       ``stored_data[140]/D``  same pin
                                       of queue 4
third session                          848 to 0 in 43          467, 332, then
                                       minutes (r10)           325 after
                                                               three passes of
                                                               13 minutes each,
                                                               not finished
=====================================  ======================  ==================

The repair reaches the same slack by sizing alone and reroutes about half
the nets, and the third session's first pass leaves 467 violations
against r10's 848. Both pins without access point are met again although
neither queue's nets are touched now, so they do not come from the
rerouted wide nets. The trial was stopped at the host's job limit in the
third route run's fourth pass, so its route time, its routed slack and its
sign-off are not known, and the change is not on main. Each pass of that
session covers the whole die and takes as long at 300 violations as at
800, so fewer rerouted nets alone shorten the ECO's route little: the
pins without access point, which cost two extra sessions, and a route
that need not sweep the whole die are what is left to cut.

Views of mode shift
-------------------

The release run wrote func views only. On 26 December 2026 the views
step learned mode shift (``f13e102``), and ``make ring_stop-views`` and
``make ring_top-views`` ran again in the release run's clone on its
databases, at 12 threads. The content stamps kept every earlier stage:
a copy of the stamp script that reports a changed hash instead of writing
it stopped first at the views stamp of each level. The func views and
the other files came out byte for byte as the release run wrote them, and
the views record now lists 24 files.

A first shift view, written with only ``scan_en`` at 1, left 528 of the
tile's 557 outputs without an arc: OpenSTA passes no clock edge through a
clock gate whose SE is held at 1. With the gates' SE pins held at 0, as
flat timing does, each shift view leaves bare only the outputs that its
func view leaves bare (``agent_out_data[264]`` to ``[267]`` of each stop,
4 outputs in the tile and 32 in the top), which ``flow/lib/views_arcs.tcl``
now checks. It failed on that first view (524 outputs with no arc that
the func view has), and the case ``arcs_output_bare`` makes it fail on a
func view with one output's arcs taken out.

=====================  ==================  ==================  ==================
Views session          Tile, setup at SS   Tile, hold at FF    Top, hold at FF
=====================  ==================  ==================  ==================
func                   +17.9 ps            +3.1 ps             +12.0 ps
shift                  +5,224.1 ps         +3.1 ps             +12.0 ps
=====================  ==================  ==================  ==================

These are the views sessions' own readings on the views SDC (no driving
cell, no load, no derates), not sign-off figures. The top's shift
sessions read +5,479.4 ps of setup at SS. The two levels' views steps
took 7 and 10 minutes.

Why the release run cannot run whole here
-----------------------------------------

The stages on the critical path of ``make signoff``, as the release run
and the runs of 26 December measured them on this host, at the pinned 12 threads:

=========================================  ==============  ===========
Stage                                      This machine    r10
=========================================  ==============  ===========
tile, synthesis to global route            25 min          17 min
tile, detailed route                       2 h 59 min      1 h 18 min
tile, final report and GDS                 4 min           3 min
tile, ECO with its three route sessions    2 h 27 min      1 h 16 min
tile, views of both modes                  7 min           2 min
top, synthesis to global route             28 min          --
top, detailed route                        1 h 21 min      --
top, final report, GDS and ECO             30 min          --
top, views of both modes                   10 min          --
top sign-off, the last step                1 h 11 min      --
total                                      9 h 42 min      5 h 13 min
=========================================  ==============  ===========

The host stops every job after 8 hours, so no ``make signoff`` can run
whole from a clean checkout on this host. Taking the tile's ECO out altogether would
still leave 7 hours 15 minutes. The ECO's two stopped route sessions
(24 minutes) were probed once more: on the ECO's database ``pin_access``
(3 minutes 22 seconds at 12 threads) gives both stopping pins the same
preferred access points as the routed database holds, on M1 for
``stored_data[56]/SE`` of queue 6 and ``stored_data[140]/D`` of queue 4,
and leaves no signal pin without one. The stop therefore does not come
from pin access analysis, and where in the router it arises was not
found. The two pins lie about 11 and 19 um from the nearest cell that
the ECO added or resized. The release is blocked on this machine's speed; on a
machine of r10's speed the same run took 5 hours 13 minutes.

Trial t15: the tile closed before routing instead of by its ECO
----------------------------------------------------------------

The tile's ECO is 2 hours 27 minutes of the critical path here, so a tile
that routes clean without it would shorten ``make signoff`` by about a
quarter. On 26 December 2026 the release run's placed tile was copied and
taken from its tree stage again at 12 threads (trial branch, not on
main), with two changes derived from the release run's own databases:

- The slot's parity registers get their late clock buffer in the tree
  stage, ahead of the repair. The tree stage's placement estimate puts
  par_q 28.6 ps after the mean at SS, where the routed tile had 23.5 ps,
  so the buffer's limit there is 44 ps rather than the ECO's 39. A
  BUFx6f was kept, at 42.7 ps (SS) and 14.7 ps (FF) after the mean, with
  24.4 ps of hold at FF.
- Global route repairs setup to a margin of 55 ps instead of 10. Timing
  every endpoint of the release run at global route and again routed and
  extracted showed that the endpoints within 50 ps of failing lost up to
  56.7 ps in between (median 26.3 ps, 99.9% under 56.1 ps), the most on
  the data inputs of queue 3, whose select net ``_1154_`` also broke the
  ECO's slew limit.

=======================================  ==================  ==================
Figure                                   Release run         Trial t15
=======================================  ==================  ==================
global route, setup at SS                -9.4 ps             +1.8 ps
endpoints under 55 ps at global route    1,061               76
global route, cells resized / buffers    --                  673 / 103 (setup),
                                                             954 hold buffers
area at global route                     4,620 um2 (69%)     4,651 um2 (69%)
detailed route                           2 h 59 min,         2 h 59 min,
                                         16,247 after the    16,759 after the
                                         first pass          first pass, 19 M3
                                                             markers into the
                                                             stubborn pass
routed, setup at SS (stage report)       -20.2 ps            -3.5 ps
                                         (TNS -1,536.3)      (TNS -23.3)
routed, hold at FF (stage report)        +11.8 ps            +10.0 ps
``signoff`` slack, routed                --                  setup -1.0 ps at
                                                             SS, 6 endpoints
``signoff`` electrical, routed           --                  4 pins over 320 ps,
                                                             worst 325.1 ps
``signoff`` port skew at FF, routed      --                  47.8 ps (4 over
                                                             47.15 ps)
=======================================  ==================  ==================

The queue paths that the ECO repairs in the release run now pass, and the
worst are the agent_in paths into ``u_slot/src_q`` and ``dst_q`` and the
enables of the head gate's split copies, which lost 6 to 14 ps from
global to detailed routing, where the release run lost at most 5 ps on
them.
The routed tile still misses setup by 1.0 ps at SS and the slew limit on
four pins of ``u_arbiter``, so it still needs its ECO, and the ECO's
repair would reroute the nets it touches, which on this machine is where
its two hours go. The trial's sign-off ran only the checks named above
(``signoff run --only corners,parasitics,slack,clocks,electrical``).
Its clocks check failed as well: port skew at FF reached 47.8 ps against
47.15 ps on four queue registers (``stored_data[92]`` of queue 0 at
253.7 ps against a mean of 205.9 ps), and the routed skew over the tile's
registers rose from 43.8 to 66.2 ps at FF and from 57.6 to 68.1 ps at SS.
The tile's detailed route took as long as before. So the two changes
trade most of the ECO's setup work for new misses in the tree, and a tile
that needs no ECO is not reached by them. The trial is not on main.

Release run of af3a483
----------------------

The 5-hour bound on ``make signoff`` was a scheduling aim, so that one run
would fit between the host's stops, and not a target of the
specification. It is withdrawn as a release condition. The release run is
one ``make signoff`` of one commit, started with an empty build folder and
taken to its last check. When the host stops it, ``make signoff`` is run
again on the same commit and build folder, and make redoes only the stages
that had not ended, so every result still comes from that commit's files.

The release commit R is ``af3a483``. It differs from ``7c4e280`` in the
views' marker, ``make utilization`` and an empty pending list. After it
only the README, ``doc/`` and ``runs/`` change. The run has its own clone
of R in ``/var/cache/altair-rs/rel16``, its build folder beside it
(``build_rel16``, empty at the start) and a log for each part beside that
(``rel16-partN.log``, with the time, ``git rev-parse HEAD`` and ``git status
--porcelain`` of the clone at its start). The thread counts are the
Makefile's, 12 for the tile and the top. The clone can reach the
specification's lock as the project checkout does, so ``signoff``'s lock
check compares the limits there (in the first release run's clone it had
nothing to compare and reported not applicable). Each part runs, in the
clone::

   git rev-parse HEAD; git status --porcelain; readlink build
   make signoff

Cut-off check
~~~~~~~~~~~~~

A stage must be redone whole when the host stops it half-way. Every
stage's target is its last database, which ORFS writes at the stage's end,
but the views' target was the LEF, and the first of the six views sessions
writes it. On 26 December 2026 the tile's views were cut off on purpose in
two scratch clones, each holding a copy of the first release run's tile
after its ECO, by ``kill -9`` on the process group of ``make
ring_stop-views`` during the second views session, as a host stop would
do (the routed database was held old with ``make -o``):

=====================================  ======================  ========================
                                       ``7c4e280`` (LEF as     ``af3a483`` (marker
                                       the target)             after the last copy)
=====================================  ======================  ========================
views folder when cut off              3 of 12 files           3 of 12 files
``make ring_stop-views`` again         nothing run, exit 0     the six sessions again
                                                               from SS func
views folder at the end                3 of 12 files           12 of 12, byte for byte
                                                               the first release run's
=====================================  ======================  ========================

So with the old rule a resumed run would have gone on to the top with
eight of the tile's views missing, and the top's stamps would have failed
on them or, had the files been left over from an earlier run, read stale
ones. The marker is now written only after the last copy, at both levels.
The other stages were not cut off on purpose. A cut in the last seconds of
a stage, while ORFS writes its database or the GDS, would leave a file
newer than its stamp, and make would take it as done. make deletes such a
file when it is stopped by a signal that it can catch, but not after
``kill -9``.

Part 1
~~~~~~

``make signoff`` started at 06:13:15 UTC on 26 December 2026 in the
release clone: ``HEAD`` ``af3a483c6c1239ff1006057f05b948b61c3e01eb``,
``git status --porcelain`` empty, build folder empty. The stages that it
ran, with the elapsed time that each ORFS log states and the time its log
was closed (UTC):

=====================================  ============  ==========
Tile stage                             Elapsed       Ended
=====================================  ============  ==========
synthesis (1_1 to 1_synth)             55 s          06:14:13
floorplan with outline (2_0 to 2_4)    57 s          06:15:10
placement (3_1 to 3_5)                 3 min 20 s    06:18:33
clock tree (4_1_cts)                   536 s         06:27:31
global route (5_1_grt)                 560 s         06:36:53
detailed route (5_2_route)             9,442 s       09:14:17
                                       (2 h 37 min)
fill, final report and GDS             4 min 40 s    09:18:57
ECO (6_0_eco)                          about 2 min   09:20:47
ECO detailed route, run 1 (stopped     7 min 30 s    09:28:17
at a pin without access point)
ECO detailed route, run 2 (stopped     21 min        09:49
at a pin without access point)
ECO detailed route, run 3              cut off       --
=====================================  ============  ==========

The tile repeats the first release run exactly so far: the same global
route (setup -9.4 ps, TNS -26.2 ps at SS, skew 46.7 ps), a detailed route
whose database has the same checksum (``a8cf4d75``), 16,247 violations
after its first pass and 0 at the end, and the same routed stage report
(setup -20.2 ps at SS, hold +11.8 ps at FF, skew 57.6 ps at SS). Only the
times differ. The detailed route took 9,442 s here against 10,739 s in the
first release run.

The ECO's third detailed-route run had passed its fourth pass (40
violations, 848 after the first) at 11:12 UTC. At the first release run's
pace it needed about an hour more, longer than the part could go on, so
part 1 ended there, cut off with the job. Its ECO is not done, and part 2
redoes it whole: ``make signoff`` starts the ECO's recipe again from its
first step, which removes the retry files of the cut-off run.

End of the release run of af3a483
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Part 2 never started. The build host was replaced after part 1, and its
build folder (``build_rel16``) did not survive, so the run could only have
started again from empty. It was not, because two defects of the stop's
slot decision had been found at the ports of ``af3a483``: a stop could
claim the token after fewer than 16 waiting cycles in a row when a
destination hold split its wait, and an agent that accepts on part of the
cycles was served at about 40% of its rate while its flits kept bouncing.
Both need an RTL change (``runs/served.rst``), so release 1.0 waits for a
``make signoff`` run of the mended design. The run of ``af3a483`` stays on
record as far as part 1 went.

Not run
-------

- ``signoff run --release``, which allows no open item.
- Shift power, ATPG patterns and fault coverage.
- IR maps and power at any corner but TT.
