Own sign-off scripts: first runs
================================

The signoff command does not trace scan chains, simulate with unknown
states or count cells by Vt, so four of the project's own checks cover these targets.
Each is a make target in ``tests/scripts.mk`` and reads the final database or
netlist of its level unless ``NETLIST``, ``STOP_NETLIST`` or ``ODB`` names
another.

=======================  =======================================================  ==========
Target                   Check                                                    Levels
=======================  =======================================================  ==========
``scan-shift``           every chain traced in the netlist, then shifted in       ring_stop,
                         Icarus with scan_en at 1 against its traced length and   ring_top
                         inversion
``xprop``                four-state simulation from all flops unknown through     ring_stop,
                         both resets at their minimum length, control outputs     ring_top
                         known for 128 clk cycles after rst_n
``vt-share``             SLVT share of the logic cells, at most 32%               ring_stop,
                                                                                  ring_top
``utilization``          the routed cell area over the core, split by kind, the   ring_stop
                         outline step's square core and every cell placed
``scripts-cases``        the failing cases below made from the tile, each         ring_stop
                         expected to fail with the finding in its first line
``scripts-top-cases``    the failing cases made from the top's netlist            ring_top
=======================  =======================================================  ==========

How the simulations work
------------------------

The flow's platform ships Verilog models of the RVT cells only.
``tests/scan/cell_models.tcl`` writes a run-time copy under
``build/scripts/cells/`` with every cell in the L, R and SL flavours, the
UDP primitives once, the timing checks removed (Icarus ignores them, and
the gates that feed their conditions took half the run time) and 10 ps of
clock-to-output on every flop. Without that delay a flop behind the clock
tree samples its neighbour's new value, since the tree's buffers and the
clock gates cost only delta cycles.

The chain tracer follows each chain from ``scan_in[k]`` through SI and QN,
and through any buffers and inverters, to ``scan_out[k]``. At the top a
tile's chain counts as one link, with the length and inversion traced in the
tile's netlist. It fails on a broken or forked link, on a chain with two
clocks, on any scan flop that is on no chain, and at the top on a tile chain
that does not come out on the scan bit that the specification gives it (tile
k on bits 4k+3 to 4k). Every chain then shifts a walking 1, a walking 0 and
256 pseudo-random bits behind its unknown start state, and every output bit
after the first chain length is compared, unknown values included. Both
clocks run at the 100 MHz shift clock.

The four-state simulation drives every input to a known value (payload bits
pseudo-random) and holds rst_n low for 32 clk cycles and reg_rst_n for 8
reg_clk cycles, the minimum lengths in *Altair-RS ring interface* (Resets).
From the last reset cycle on, these outputs must never be unknown:

=========  ====================================================================
Level      Outputs checked
=========  ====================================================================
ring_stop  agent_in_ready, agent_out_valid, ring_out[256] (valid), ring_out[263]
           (tok), ring_out[264] (own), the seven ev_* outputs, the ring_out
           header of a valid slot, own_id of a claimed token and agent_out_data
           of a valid flit
ring_top   agentN_in_ready and agentN_out_valid for N = 0 to 7, reg_ack,
           reg_irq, agentN_out_data of a valid flit and reg_rdata while reg_ack
           is 1
=========  ====================================================================

At the tile a free token passes once a lap, three flits arrive for the stop
and the agent sends six. At the top agents 0 and 5 send five flits and the
register port reads REGEN_COUNT once.

Results
-------

The tile is at QUEUE_DEPTH 3, LVT only. The top's placed database was a
snapshot of the run in progress, taken from ``3_place.odb``.

=============  ===========================================  =========================================  ========
Target         Input                                        Result                                     Time
=============  ===========================================  =========================================  ========
scan-shift     tile, placed (3_place)                       PASS, 4 chains of 1,793 flops, inverting   46 s
scan-shift     tile, routed (6_final)                       PASS, 4 chains of 1,793 flops, inverting   < 1 min
scan-shift     top placed, with the placed tile netlist     PASS, 36 chains, see below                 11 min
xprop          tile, placed                                 PASS, 129 samples                          4 s
xprop          tile, routed                                 PASS, 129 samples                          4 s
xprop          top RTL with the placed tile netlist         PASS, 151 samples, 5 flits delivered       32 s
xprop          top placed, with the placed tile netlist     PASS, 151 samples, 5 flits delivered       34 s
vt-share       tile, placed                                 PASS, 21,143 cells, all LVT
vt-share       tile, routed                                 PASS, 23,432 cells, all LVT
vt-share       top, placed                                  PASS, 19,993 cells, all LVT
utilization    tile, placed                                 PASS, 62.0%
utilization    tile, after the clock tree (4_cts)           FAIL, 69.5%
utilization    tile, routed                                 FAIL, 69.6%
=============  ===========================================  =========================================  ========

The top's chains, from the trace::

   chain  0:  1793 flops, inverting, clock clk
   ...
   chain 31:  1793 flops, inverting, clock clk
   chain 32:  1241 flops, inverting, clock clk
   chain 33:  1241 flops, inverting, clock clk
   chain 34:  1239 flops, inverting, clock clk
   chain 35:    67 flops, inverting, clock reg_clk
   trace_chains: ring_top, 36 chains, 61164 flops

Every tile chain comes out on the scan bit that the specification maps it
to, and all 36 chains shift correctly.

Utilization of the routed tile
------------------------------

The routed tile misses the band::

   utilization: ring_stop, 24499 cells, 4689.7 um2 in a core of 82.08 x 82.08 um (6737.1 um2), 69.6%
   FAIL utilization: 69.6% is outside 55 to 65% (target 60%)

Grouping the cells by their instance names shows where the 515 um2 came
from (fill and decap cells are not counted):

==============================  ==================  ==================
Cells (count, um2)              placed (3_place)    routed (6_final)
==============================  ==================  ==================
clock tree buffers (clkbuf)     0                   808, 344.7
clock tree loads (clkload)      0                   630, 78.9
hold buffers                    0                   789, 79.0
repair buffers and clones       1,369, 184.3        1,374, 185.0
other cells                     20,841, 3,990.5     20,898, 4,002.1
total                           22,210, 4,174.8     24,499, 4,689.7
utilization                     62.0%               69.6%
==============================  ==================  ==================

The clock tree alone adds 6.3 points, and hold buffers 1.2. Of the tree's
808 buffers 733 are BUFx24, and its 630 balancing loads add another 1.2
points. The outline was sized at 60% of the synthesized netlist with its
scan flops and left no room for a tree of this size. Either the tree must
shrink or the outline must be derived again with an allowance for it. The
check is unchanged, and the miss stands until one of the two is done.

That band had no source in the requirements or the derivation of the
outline, and it was withdrawn for release 1.0 (``doc/design_review.rst``,
Q2). From ``af3a483`` on, the check prints this split itself, on the first
release run's tile after its ECO::

   registers                           7169     2613.1    38.8
   logic                              13681     1401.3    20.8
   clock tree and clock gates           956      294.8     4.4
   port buffers (input*, output*)      1105      104.4     1.5
   repair buffers                       329      109.5     1.6
   hold buffers (hold*)                 766       66.8     1.0
   tap cells                           1067       31.1     0.5
   all, routed                        25073     4621.0    68.6
   PASS utilization: the outline step's 82.08 um square core, every cell placed, 68.6% routed

Failing cases
-------------

``make scripts-cases`` makes each bad input from the tile's netlist or
database at run time, into ``build/scripts/cases/``, and
``make scripts-top-cases`` does the same from the top's netlist. Every tile
case failed as expected on the placed and on the routed tile, and the top
case on the placed top.

============================  =====================================================  ==============================================
Case                          Bad input                                              Failure seen
============================  =====================================================  ==============================================
scan_link_broken              flop 100 of chain 1 takes SI from flop 98              ``net ... feeds 2 links`` (trace)
scan_enable_low               SE of flop 500 of chain 2 tied low                     ``FAIL chain 2``, 294 (placed) and 310
                                                                                     (routed) of 323 bits wrong
scan_gate_enable              SE of the first clock gate on a chain tied low         all four chains wrong (a queue entry's flops
                                                                                     lie on every chain)
xprop_ready_no_reset          the agent_in_ready flop loads its own output           ``FAIL agent_in_ready is unknown`` from the
                                                                                     last reset cycle on
xprop_pointer_no_reset        the ejection read pointer loads its own output         ``agent_out_data of a valid flit is unknown``
                                                                                     (264 bits) 11 cycles after reset
vt_slvt_heavy                 two cells in five swapped to SLVT                      ``FAIL vt: SLVT is 40.0% of cells``
vt_truncated                  database cut off after 1 MB                            ``FAIL vt: cannot read``
util_unplaced                 one register's placement removed                       ``FAIL utilization: 1 cells are not placed``
                                                                                     (release run's tile, 26 December 2026)
util_not_square               the die made 1.08 um taller                            ``FAIL utilization: outline is not square``
                                                                                     (the same)
views_one_arc                 the tile's nominal FF view with its first hold arc     ``views_ocv: 1 of 2204 check arcs ... do not
                              1 ps larger (``flow/lib/views_ocv.tcl``)               match the view at derate 1.0``, the view
                                                                                     unwritten (routed tile of the first release
                                                                                     run before its ECO, run by hand)
arcs_output_bare              the tile's func FF view with the arcs of its first     ``views: 1 outputs of arcs_output_bare.lib have
                              timed output removed (``flow/lib/views_arcs.tcl``,     no arc that ring_stop_fast.lib has``
                              which every shift view must pass)                      (release run's tile, 26 December 2026)
scan_top_crossed              chains 0 and 1 of u_stop0 crossed at the top           ``FAIL ring_top chain 1: runs through
                                                                                     u_stop0/scan_out[0], which the specification
                                                                                     maps to bit 0`` (placed top)
============================  =====================================================  ==============================================

The first reset case removed the reset of ``tile_active``, one half of the
entry clock gate's enable, and the check passed. The gate then passes
unknown edges only in cycles without ring_in valid, and in those cycles
every gate below it is closed, so no unknown value reaches a register that
feeds an output. That case was replaced by the read pointer.

The utilization cases replace ``util_overfull``, which upsized every
register and was seen to fail the band on the placed tile (71.3%). The
routed figure has no band since ``af3a483`` (``doc/spec.rst``, Sizes and
floorplan), so that case no longer names a failure. The new cases were run
by hand on the first release run's tile after its ECO, which passes the
check (68.6% routed), and an outline report with another core side
(82.10 um) and one without a core line failed it as well.

Release run time
----------------

``make signoff`` rebuilds both levels and runs every check one after the
other. It has not run whole from a clean checkout. The stages of these
runs, on this 15-core machine, give its length:

==========================================  ==========  ===============================
Stage                                       Threads     Wall time
==========================================  ==========  ===============================
tile, synthesis to detailed placement       8           3 minutes
tile, clock tree and global route           8           10 minutes
tile, detailed route (r6)                   8           1 hour 47 minutes, 31.2 GB
tile, final report, GDS                     8           2 minutes
tile, ECO with its detailed route           8           32 minutes
tile, views (three sessions)                8           3 minutes
top, synthesis to detailed placement        12          5 minutes
top, clock tree and global route            12          13 minutes
top, detailed route (r6b)                   12          47 minutes, 41.7 GB
top, final report, GDS                      12          9 minutes
top, ECO with its detailed route            12          33 minutes, 20.5 GB
top, views (three sessions)                 12          3 minutes
``signoff`` on the tile, whole              4           21 minutes
``signoff`` on the top, checks but drc      6           29 minutes, beside the rest
``signoff`` on the top, whole               6           52 minutes, set by drc on 212 of
                                                        1,056 windows
``make flat-timing``, four sessions         3           28 minutes
``make power-estimate``, three workloads    12          26 minutes
``make scan-shift LEVEL=ring_top``          1           25 minutes
``make ir-map``, both levels                2           11 minutes
==========================================  ==========  ===============================

In sequence that is about 7 hours 20 minutes. The layout stages of the
two levels are in series, since the top reads the routed tile's views,
and they alone take about 4 hours 27 minutes with the top's ECO. ``make
signoff`` runs the rest side by side: the tile's sign-off and own checks
beside the top's layout, and once the top's ECO is done, its sign-off (drc
included), flat timing, the power estimate with the IR maps after it,
and the top's own checks, each into its own log under
``build/signoff_logs``. The top's sign-off took 45 minutes after its ECO,
which brings the whole to about 5 hours 12 minutes: over the 5 hours
asked. The new target has not run whole.

The two ECO stages (32 and 33 minutes) and the tile's detailed route
(1 hour 47 minutes, most of it on one to three M3 markers) are the cuts
left. For the rebuild that flat timing needs (r7), a slew margin on
global route's repair is being tried, which should take the long nets
that the ECOs mended, with ECO stages that skip detailed route when they
find nothing. If they then find nothing, the whole would come to about
4 hours 20 minutes, an estimate until it has run.

The first whole run, r9
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran on a clean clone of ``d641e45`` (the third flat-timing
attempt, ``flat_timing.rst``) with an empty build folder, from 16:55 on
24 December 2026, 8 threads for the tile and 12 for the top as the target
pins them. Its stage times, as the flow's logs state them (read with
``flow/lib/stage_times.py``, which also lists the steps' verdicts from the
target's output):

======================================  ===============================
Stage                                   Wall time
======================================  ===============================
tile, synthesis to global route         14 minutes
tile, detailed route                    1 hour 36 minutes, 24.4 GB
tile, final report and GDS              3 minutes
tile, ECO                               1 hour 23 minutes: its own
                                        session about 1 minute, detailed
                                        route in three sessions (two
                                        stopped at pins without access
                                        point) 1 hour 19 minutes, final
                                        report and GDS 3 minutes
tile, views (three sessions)            2 minutes; views after
                                        3 hours 17 minutes
``signoff`` on the tile, whole          31 minutes beside the top
                                        (``SIGNOFF FAIL``, slack)
tile's own checks                       2 minutes (utilization fails)
top, synthesis to global route          15 minutes
top, detailed route                     54 minutes, 20.7 GB, 1 marker
top, final report and GDS               8 minutes
top, ECO                                44 minutes: its own session
                                        1 minute, detailed route in two
                                        sessions (the first stopped at a
                                        pin without access point)
                                        34 minutes, final report and GDS
                                        9 minutes
top, views (three sessions)             2 minutes; views after
                                        5 hours 22 minutes
======================================  ===============================

The top was routed 4 hours 28 minutes after the start and its views
written after 5 hours 22 minutes. The run was stopped, since the host
stops every job at 8 hours and results must land before that, while the top's sign-off, flat timing,
the power estimate (and the IR maps after it) and the top's scan shift
were running, so the run is not whole. Its verdicts when it was stopped:
``PASS ring_stop-views``, ``FAIL signoff-ring_stop`` (slack, -3.6 ps),
``PASS`` scan-shift, xprop and vt-share of the tile, ``FAIL`` utilization
(68.6%), ``PASS ring_top-eco``, ``PASS ring_top-views``, ``PASS`` xprop
and vt-share of the top. From these times the whole would take about
6 hours 10 minutes, with the 45 to 52 minutes of the top's sign-off after
its views. That is over the 5 hours asked. The tile's ECO (1 hour 23 minutes, most of it
in detailed-route passes of 7 to 10 minutes each over 18 to 25 stubborn
markers) and the tile's detailed route itself (1 hour 36 minutes) are the
cuts left; a second tile ECO round, which r9 needs for its slack, adds
about 50 minutes more at these rates.

The second whole run, r10
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran on a clean clone of ``5bb9114`` (r10: the parity
registers clocked later by the tile's ECO, the tile at 12 threads, the
top's sign-off at 9) with an empty build folder, from 23:08 on
24 December 2026. Its stage times, as the flow's logs state them
(``flow/lib/stage_times.py``):

======================================  ===============================
Stage                                   Wall time
======================================  ===============================
tile, synthesis to global route         17 minutes
tile, detailed route                    1 hour 18 minutes, 26.8 GB (r9,
                                        8 threads: 1 hour 36 minutes)
tile, final report and GDS              3 minutes
tile, ECO                               1 hour 16 minutes: its own
                                        session 1 minute, detailed route
                                        in three sessions (5 and 9
                                        minutes to the two pins without
                                        access point, then 43 minutes
                                        from 848 markers to 0), final
                                        report and GDS 3 minutes
tile, views (three sessions)            2 minutes; views after
                                        2 hours 54 minutes (r9: 3 hours
                                        17 minutes)
``signoff`` on the tile, whole          31 minutes beside the top
                                        (``SIGNOFF PASS``)
tile's own checks                       1 minute (utilization fails)
top, synthesis to global route          14 minutes
top, detailed route                     42 minutes, 27.9 GB, 0 markers
top, final report and GDS               9 minutes
top, ECO                                32 minutes: its own session
                                        1 minute (three long nets,
                                        six buffers), detailed route in
                                        one session 25 minutes, final
                                        report and GDS 7 minutes
top, views (three sessions)             2 minutes; views after
                                        4 hours 33 minutes (r9: 5 hours
                                        22 minutes)
top's own checks                        xprop and Vt share 2 minutes, scan
                                        shift about 30 minutes
``make flat-timing``, four sessions     31 minutes (hold fails at FF)
``make power-estimate``, then the IR    about 30 minutes, then the IR
maps of both levels                     maps
``signoff`` on the top, whole, 9        39 minutes (``SIGNOFF PASS``), set by
                                        routing (38) and drc (34)
threads
======================================  ===============================

The tile's detailed route took 78 minutes at 12 threads against 96 at 8
(the same CPU time), and gave the same markers pass by pass. The
tile's ECO is the same length as r9's although it touched 15 nets instead
of 75: two of its three detailed-route sessions stop at the same two pins
without access point (``stored_data[56]/SE`` of queue 6 and
``stored_data[140]/D`` of queue 4) on nets that it did not touch, and the
third starts from 848 markers. The run was whole: ``make signoff`` ended after 5 hours 13 minutes,
13 minutes over the 5 hours asked, with ``signoff: failed:
utilization-ring_stop flat-timing``. What is left to cut, for the next
run:

- the tile ECO's two stopped sessions (14 minutes): the nets of pins
  without access point found before the first detailed route, not by it;
- the tile ECO's detailed route itself (43 minutes for 15 nets): the
  parity registers' buffer and a setup repair with more margin moved
  ahead of detailed route, at global route, so that the routed tile needs
  no ECO at all, judged first on a trial;
- the top's ECO (about 50 minutes in r9), whose long nets the top's global
  route could split ahead of detailed route in the same way.

The steps' verdicts, as the target printed them, and their finishing
times (``flow/lib/stage_times.py``):

=====================  =======  =====================
Step of make signoff   Verdict  Finished after (h:mm)
=====================  =======  =====================
ring_stop-views        PASS     2:54                 
signoff-ring_stop      PASS     3:25                 
scan-shift-ring_stop   PASS     3:26                 
xprop-ring_stop        PASS     3:26                 
vt-share-ring_stop     PASS     3:26                 
utilization-ring_stop  FAIL     3:26                 
ring_top-eco           PASS     4:31                 
ring_top-views         PASS     4:34                 
xprop-ring_top         PASS     4:35                 
vt-share-ring_top      PASS     4:35                 
scan-shift-ring_top    PASS     4:52                 
power-estimate         PASS     4:59                 
ir-map-ring_stop       PASS     5:00                 
flat-timing            FAIL     5:02                 
ir-map-ring_top        PASS     5:07                 
signoff-ring_top       PASS     5:12                 
=====================  =======  =====================

The run's verdicts and main figures, generated by
``flow/lib/release_figures.py`` from its build folder and printed
output:

==============================  ============================================================================================
Item                            Release run
==============================  ============================================================================================
step ring_stop-views            PASS
step signoff-ring_stop          PASS
step scan-shift-ring_stop       PASS
step xprop-ring_stop            PASS
step vt-share-ring_stop         PASS
step utilization-ring_stop      FAIL
step ring_top-eco               PASS
step ring_top-views             PASS
step xprop-ring_top             PASS
step vt-share-ring_top          PASS
step scan-shift-ring_top        PASS
step power-estimate             PASS
step ir-map-ring_stop           PASS
step flat-timing                FAIL
step ir-map-ring_top            PASS
step signoff-ring_top           PASS
ring_stop verdict               SIGNOFF PASS, 27 checks passed
ring_stop setup, func, SS       +7.5 ps
ring_stop hold, func, FF        +9.8 ps
ring_stop setup, shift, SS      +5204.5 ps
ring_stop hold, shift, FF       +9.8 ps
ring_stop port skew             42.2 ps
ring_stop clock skew            66.4 ps
ring_stop clock latency         342.2 ps
ring_stop die area              7,096.38 um2
ring_stop placed utilization    68.59 %
ring_stop cells at synthesis    21,830
ring_stop placed cells          24,006
ring_stop power, TT, full load  3.56 mW
ring_stop IR drop (signoff)     0.23 %
ring_stop DRC violations        0
ring_top verdict                SIGNOFF PASS, 29 checks passed
ring_top setup, func, SS        +8.8 ps
ring_top hold, func, FF         +13.1 ps
ring_top setup, shift, SS       +5445.8 ps
ring_top hold, shift, FF        +13.1 ps
ring_top port skew              23.9 ps
ring_top clock skew             58.6 ps
ring_top clock latency          561.9 ps
ring_top die area               105,600.00 um2
ring_top placed utilization     58.23 %
ring_top cells at synthesis     14,999
ring_top placed cells           25,003
ring_top power, TT, full load   40.38 mW
ring_top IR drop (signoff)      0.77 %
ring_top DRC violations         0
flat fast func                  FAIL: setup PASS +201.3 ps (TNS 0.0 ps), hold FAIL -1.3 ps (TNS -1.3 ps), skew PASS 66.3 ps
flat fast shift                 FAIL: setup PASS +5638.3 ps (TNS 0.0 ps), hold FAIL -1.3 ps (TNS -1.3 ps), skew PASS 66.3 ps
flat slow func                  PASS: setup PASS +1.4 ps (TNS 0.0 ps), hold PASS +24.6 ps (TNS 0.0 ps), skew PASS 88.5 ps
flat slow shift                 PASS: setup PASS +5438.4 ps (TNS 0.0 ps), hold PASS +24.6 ps (TNS 0.0 ps), skew PASS 88.5 ps
power ratio, idle               PASS 10.8% (limit 15%)
power ratio, neighbor           PASS 37.4% (limit 40%)
power, full load, TT            66.757 mW
IR ring_stop VDD                PASS 0.500% (limit 0.8%)
IR ring_stop VSS                PASS 0.504% (limit 0.8%)
IR ring_top VDD                 PASS 1.153% (limit 1.6%)
IR ring_top VSS                 PASS 1.353% (limit 1.6%)
==============================  ============================================================================================

Both levels give ``SIGNOFF PASS``. The misses are the tile's
utilization (68.6%, the project's own 55 to 65% band), flat hold at FF
in both modes (-1.3 ps, one endpoint, ``ring_in`` into
``u_eject/spare[42]`` of u_stop7, ``flat_timing.rst`` Fourth attempt)
and the run's length. No release is declared from it: the integration
notes and the README's table still describe r6 and r6b.

Not run or not met
------------------

- The top has no routed netlist or database yet. ``make scan-shift``,
  ``xprop`` and ``vt-share`` with ``LEVEL=ring_top`` fail now with
  ``FAIL no such file build/ring_top/results/asap7/ring_top/base/6_final.v``
  (or ``.odb``), as they must. The top's figures above are from its placed
  netlist.
- The top's shift simulation takes 11 minutes, so it belongs with
  ``make signoff`` rather than CI.
- Utilization is a tile target only. The top's channels are set by the
  floorplan, not by a utilization.
- The routed tile misses utilization (69.6%), see above.
- The shift simulation checks shifting only, not capture, and no pattern
  generation or fault coverage is run.
- The four-state simulation asserts both resets together from time 0. Each
  reset alone, in mid-traffic and in each cycle of a register transfer, is
  left to the testbench.
- All simulations are zero-delay apart from the 10 ps at each flop, so they
  say nothing about timing.
