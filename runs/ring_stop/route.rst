ring_stop: clock tree, routing and sign-off
===========================================

The stop tile was taken from its placed database (QUEUE_DEPTH 3, 4 scan
chains of 1,793 flops) to GDS with ``make ring_stop-final``, and its views
for the top with ``make ring_stop-views``. The stages after placement run at
8 threads (``STOP_BACKEND_CORES``), and placement stays at the 4 threads it
was recorded with. Timing below is from the flow's own report at each stage
(``REPORTS_DIR/STAGE_timing.txt``), at SS and FF with 5% OCV, and at the
final stage with the RCX parasitics read for each corner. Clock insertion
is counted from the clk pin to every register's clock pin, as the mean of
its early and late arrival.

.. image:: ring_stop_routed.png
   :width: 400

The picture is the ``dd8d2f2`` tile after its ECO, from the run described
under Served-rate RTL (``klayout -zz -r flow/lib/layout_png.py`` on its
``base_eco/6_final.def``, the command of ``make ring_stop-routed-picture``).
It colors the cells by unit as in the placement record, with the filler
cells in grey.


Held-destination RTL
--------------------

The RTL changed again for the held destination, the register's reserved
slot and the pop of the same cycle (``../served.rst``). Each commit below
was run with ``make ring_stop-global-route`` in the sign-off clone beside
an empty build folder, at the pinned 12 threads, and stopped at the stage
that showed its fault. The tile of ``d6058a0`` then went on through
``make signoff`` to its ECO and views.

=====================================  =======  ===========  ==========  =========================================
RTL                                    Stage    Setup, SS    TNS (ps)    Worst paths
=====================================  =======  ===========  ==========  =========================================
``8e73b66``, pop in the ejection test  CTS      -21.6 ps     -819.9      agent_out_ready through eject into the
                                                                         tracker's source counts
``8e73b66``                            GR       -25.7 ps     -591.2      the same
``6aa626f``, tracker by outcome        CTS      -30.9 ps     -749.3      agent_in dst into the skid head gates,
                                                                         source counts, candidate_held
``d6058a0``, outcomes as kept nets     CTS      -1.6 ps      -3.0        skid head gate enables
``d6058a0``                            GR       -13.4 ps     -166.7      tracker ranks behind eject
``d6058a0``                            routed   -26.7 ps     -523.8      eject net, 97 loads
``d6058a0``, after the ECO             final    +0.7 ps      0           hold +8.5 ps at FF, no DRC marker
=====================================  =======  ===========  ==========  =========================================

On ``8e73b66`` synthesis had merged the two outcomes of each tracker update
back into one adder behind eject, and ``agent_out_ready`` (440 ps) reached
the source counts through it. Marking both outcomes as kept nets leaves the
eject select last. The repair of ``6aa626f`` also moved candidate_held to
a gate of registers and the hold mark of a flow-through transfer to the
next cycle, off agent_in. The routed tile of ``d6058a0`` missed by 26.7 ps
on the eject net, which fans out to 97 loads across the tracker. The ECO
split four nets over their slew trigger and repaired setup to +7.3 ps
before its route. The first route session stopped at a pin without
access point (``u_order/position[2]`` SE) and the second ended clean.
Global route had no overflow at any stage. The detailed route took 74
minutes with a peak of 25.2 GB, and the ECO 76 minutes.

Its ``signoff run`` failed slack at SS in mode func by 4.0 ps on three
endpoints, from ``agent_in_data[257]`` to the skid head gate
``u_inject/u_head_gate/u_icg_split1`` (8.3 ps in all), where the flow's
final report had +0.7 ps. Every check that had finished before it passed.
The RTL of ``d6058a0`` is the head's. A later form that counted the pop in
even cycles only (``8213a6c``) was reverted before its layout passed the
tree stage (``../served.rst``).

Served-rate RTL
---------------

The RTL changed after the first release run for the claim after a hold and
the served rate of a partly ready agent (``../served.rst``), and the tile
was laid out again in ``make signoff`` runs of the new commits, each in its
own clone beside an empty build folder, at the pinned 12 threads. Each
trial was stopped at the stage that showed its fault, and the fault went
into the next RTL.

=====================================  =======  ===========  ==========  =========================================
RTL                                    Stage    Setup, SS    TNS (ps)    Worst paths
=====================================  =======  ===========  ==========  =========================================
``7341f17``, one cycle's gap           GR       -44.7 ps     -215.5      agent_in parity into ``u_slot/par_q``,
                                                                         as before the change
``5ac08e4``, parity pacing             placed   -79.0 ps     -261,670.9  ``dst_hold`` (300 ps budget) through the
                                                                         paced test into the insert
``6eaed13``, pacing from its counter   CTS      -3.9 ps      -8.0        skid head gate enables
``6eaed13``                            GR       -8.6 ps      -128.7      queue entry data
``6eaed13``                            routed   -43.2 ps     -10,200.9   ring_in source, fresh test, insert,
                                                                         bypass, 1,820 isolation gates
``dd8d2f2``, isolation by write        CTS      +2.0 ps      0           skid head gate enables
enable
``dd8d2f2``                            GR       -15.5 ps     -489.7      ring stage payload
``dd8d2f2``                            routed   -55.7 ps     -2,377.9    ring stage payload select, one net
                                                                         with a pin over 290 ps
``dd8d2f2``, ECO before its route      ECO      +9.7 ps      0           after the ECO's slew step
``dd8d2f2``, after the ECO (dc8a9ea)   final    +11.4 ps     0           hold +10.0 ps at FF, no DRC marker
=====================================  =======  ===========  ==========  =========================================

The placed figure is the flow's report with ideal clocks (``make
ring_stop-timing``), the others the stage reports with the tree. The
routed path of ``6eaed13``::

   ring_in[261] (in)                         506.4
   u_order/_3453_/Y (OA21x2)                 809.6   fresh test by source
   u_slot/_1848_/Y (INVx2)                   882.9   insert
   _48_/Y (AND2x4)                           913.2   bypass
   gen_queue[3].u_queue/place2396/Y          1155.4  fanout of the bypass
   gen_queue[3].u_queue/_1872_/Y (AND3x1)    1235.7  write bus isolation
   slack                                     -43.2

Each queue isolated its write bus with "written", the write enable and
"not bypassed", so the bypass, which follows the insert, reached 260 gates
in each of the seven queues. Before the change the fresh test was a
register and the net had the time. ``dd8d2f2`` isolates the bus with the
registered write enable alone and reduces the fresh test to one bit per
source before the slot's source selects it. The bypass then reaches only
the entries' gate enables, and a flit that leaves through the bypass
toggles its queue's entry inputs without clocking them.

The run of ``dd8d2f2`` started at 19:04 UTC on 26 December 2026. Its tile
placed and built its tree without a miss (setup +2.0 ps at SS after the
tree), its detailed route took 63 minutes, and the routed tile missed
setup by 55.7 ps at SS on the ring stage payload. The select of the 256
payload multiplexers (the slot stays on the ring) is one net of 106 loads
behind a buffer, and its farthest pin, over 290 ps of slew, added 230 ps to
the last gate. The ECO's slew step hands such loads to buffers at their
groups' centres, six here, and took setup to +9.7 ps (TNS 0) at SS with
hold at +10.5 ps at FF::

   eco: before  setup -55.7 ps (TNS -2377.9) at SS, hold 10.5 ps at FF
   eco: 1 nets with a pin over 290.0 ps: u_slot/net1989
   eco: slew    setup 9.7 ps (TNS 0.0) at SS, hold 10.5 ps at FF

The parity clock step then stopped, since the tree had put the four
``par_q`` registers on more than one clock net, which its script did not
allow. ``dc8a9ea`` leaves the tree as it is when ``par_q`` already meets
setup, as here (+9.7 ps), and the run was resumed on that commit from the
ECO at 20:22 UTC. The ECO's detailed route stopped once at a pin without
access point (``u_order/entry_src_rank[19]`` SI), as before, and its second
run ended clean. After the ECO the tile meets setup by 11.4 ps at SS
(TNS 0) and hold by 10.0 ps at FF with no DRC marker, in the flow's own
final report, and its views were written at 21:20 UTC.

The tile's first sign-off ran in the same clone, on ``dc8a9ea``, and ended
``SIGNOFF FAIL ring_stop`` with 22 checks passed::

   FAIL  bench        9 of 15 items passed
   FAIL  rtl          4 of 5 items passed
   FAIL  gatesim      12 of 24 items passed
   FAIL  record       23 of 24 items passed
         fail power_mw: 3.8276, recorded as 3.5206 (within 0.0704)

- bench, coverage, mutants and gatesim ran the testbench of ``dc8a9ea``,
  whose replay still paced by one cycle's gap. The testbench of
  ``cd4d627`` and later passes them on the same layout.
- rtl proved every output, clock and reset equal to the RTL but paired the
  wrong pacing counters. Yosys maps ``since_hold`` (eight counters of eight
  bits) as a memory of two 32-bit rows, so the register of counter 4 bit 0
  leaves synthesis named ``since_hold[1][0]``, and so on for every counter
  but 0. The check paired that register with the RTL's counter 1 by its
  name, found 8 next states that differ, and then left 35 registers on
  each side without a partner and 5,823 next states unproved.
- record: the tile's power at full load is 3.83 mW at TT, 9% over the
  3.52 mW recorded for the previous RTL. The 64 pacing flops are clocked in
  every cycle.

``e391ab9`` adds a stage after the ECO (``make ring_stop-names``) that
gives the 64 registers the names of the RTL's. It finds the counter of each
register by the one ``dst_hold`` bit in the fan-in of its D pin, takes the
bit as the old index modulo 8, and renames the instances in a copy of the
ECO's database and in a copy of the synthesized netlist. Cells, nets,
places and wires are unchanged, so views, power, IR and flat timing still
read the ECO's database. Sign-off reads the renamed copies. Both scripts
stop on an input that does not fit. A copy of the database with
``dst_hold[3]`` disconnected stopped the first ("has 0 dst_hold bits in its
fan-in"), and a map applied to a netlist that had already been renamed
stopped the second ("names not found exactly once"). A synthesis that keeps
the RTL's register names would make the stage unneeded at the next layout.

With the names, on the same layout, the tile's sign-off gave ``SIGNOFF PASS
ring_stop`` with 27 checks, first on ``e391ab9`` and then in the ``make
signoff`` runs on ``ff2116a`` and ``b72eb01``, with the same figures::

   PASS  rtl          6 of 6 items passed, 699 s
         note: not a full proof: 12 of 22303 compare points rest on 20000 random cycles
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        30 of 30 items passed
   N/A   record       44 figures were written to runs/signoff.csv, not compared

The 12 compare points that rest on random cycles are parity bits: those of
the skid registers (``u_inject``), of the ejection entries (``u_eject``),
two of the slot's ``par_q`` and ``ev_parity_err``. Setup is +8.0 ps at SS
and hold +12.1 ps at FF. The power record was renewed with ``--record``
(3.83 mW), so the check compares the next run with this one. The own
checks (scan shift, four-state reset, Vt share, utilization) passed on the
ECO's database in the same run.

A ``make ring_stop-names`` at the default thread counts in a second clone
of the same build folder reran the tile's stages from synthesis to global
route, since their stamps hold the thread count, until it was stopped at
the start of detailed routing. The synthesized netlist came out byte for
byte the same, and the tree and global-route reports gave the recorded
figures exactly (+2.0 ps and -15.5 ps at SS, TNS -489.7 ps). The stamps
were then written again at the pinned 12 threads. The routed and ECO
databases are those of the run of 19:04.


Where the routed area goes (r10)
--------------------------------

A probe on the r10 tile after its ECO, as the resumed release run rebuilt
it (OpenROAD, cell outlines from the database, cells sorted by the names
the flow gives them; not part of the flow), splits its 68.6%:

=======================================  ======  ===========  ===========
Cells                                    Count   Area, um2    Points
=======================================  ======  ===========  ===========
registers (SDFHx1)                       7,169   2,613.1      38.8
logic                                    13,703  1,404.2      20.8
clock tree: 860 BUFx16f, 48 delay        952     293.6        4.4
buffers, 43 ICGx2, 1 clone
port buffers (``input*``, ``output*``)   1,105   104.4        1.5
repair buffers (``rebuffer*``,           307     107.7        1.6
``split*``, ``wire*``, ``eco_*``)
hold buffers (``hold*``)                 766     66.8         1.0
tap cells                                1,067   31.1         0.5
all, over the 6,737.1 um2 core           25,169  4,620.9      68.6
=======================================  ======  ===========  ===========

The 7.8 points from synthesis (60.8% with scan) to the routed tile are
thus mostly the clock tree, 4.1 points of it in 860 BUFx16f, about one for
every eight registers; the port buffers and the repair buffers add 3.1 and
the hold buffers only 1.0. Where the records said the hold buffers made
the difference, they had counted the buffers inserted, 588 at the tree stage and 706 at
global route, and not the area left. The tree is built from BUFx16f and
smaller for skew (config.mk). The builder clusters the sinks by the sink
buffer's maximum capacitance (CTS-0090), which gave 27 to 30 clusters,
nine or ten registers each, on a gated branch of about 260.

Three trials of the tree stage alone, on the release run's placed tile at
3 threads in a scratch clone (judged by the builder's log, not taken
further):

==============================================  ===========  ==============
``CTS_ARGS`` added to the flow's                clock        clusters on a
                                                buffers      260-sink branch
==============================================  ===========  ==============
none (the release run, 12 threads)              859          27 to 30
``-sink_clustering_size 40``                    859          27 to 30
``-sink_buffer_max_cap_derate 0.03``            859          27 to 30
sink buffer BUFx16f, size 30, diameter 50 um    1,249        9 on 24 nets,
(see below)                                                  27 to 30 on
                                                             the others
==============================================  ===========  ==============

The first two options leave the builder's clustering by capacitance as it
was. The third, ``-sink_clustering_buffer BUFx16f_ASAP7_75t_L
-sink_clustering_size 30 -sink_clustering_max_diameter 50``, forces clusters of about 29 on some branches and adds
buffers elsewhere. How to get fewer, larger leaf clusters out of this
builder is not settled; a tree of the project's own (leaf buffers placed
by script, as ``signoff help closing`` describes for trunks) is the other
way.

Why the leaves stay small, and what merging them gives
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe on 25 December 2026 (OpenROAD at one thread on a copy of the
release run's placed tile, ``3_place.odb``, the flow's tree command and
wire setting, placement parasitics; not part of the flow) settles the
first question. The builder's log ends the H-tree of each of the 45 clock
nets with "Stop criterion found. Max number of sinks is 15" (CTS-0032): it
halves a branch's region until a half holds fewer than 15 sinks, so a
260-sink branch ends in regions of about 8 (260, 130, 65, 33, 17, 8), and
each region gets its own leaf buffer. None of the options that ``help
clock_tree_synthesis`` and ``help set_cts_config`` list names that bound,
and ``set_max_fanout 30`` on the design left the tree unchanged (1,013
BUFx16f cells in the design after the tree command, as without it). The three trials above
changed the clustering inside those regions, not the regions, which is why
they left the count as it was.

The same probe then merged sibling leaves in pairs after the tree was
built: two leaves under one parent net, nearest by their sinks' centroid,
at most 24 sinks together, the second leaf's sinks moved to the first,
the second removed, the first moved to the new centroid and the cells
legalised:

==========================================  ==================  ==================
Tree stage, probe (before the flow's        builder's tree      sibling leaves
repair and clock scripts)                                       merged
==========================================  ==================  ==================
clock buffers                               860                 528
register leaves, sinks per leaf (median)    735, 2 to 25 (9)    403, 7 to 25 (18)
insertion at SS, every register             334.1 to 376.4 ps   328.7 to 377.5 ps
skew at SS, 7,169 registers                 42.3 ps             48.8 ps
skew at FF                                  32.2 ps             34.9 ps
==========================================  ==================  ==================

The 332 BUFx16f removed are 106.5 um2 (0.32 um2 each), 1.6 points of the
6,737.1 um2 core: the r10 tile would route at about 67.0%, still over 65%,
for 6.5 ps more skew at SS before any repair. The clock tree alone cannot
bring the tile under 65%; the port buffers (1.5 points) and the repair
buffers (1.6 points) would have to fall as well. The merge is not in the
flow, since it would change the tile and every figure after it, and has
been judged only at the tree stage.


Frozen RTL (r5)
---------------

The frozen RTL (``254a55d``) was taken from synthesis to views with
``make ring_stop-views NUM_CORES=8``, at 8 threads in every stage, on the
flow of ``96a2ef4``. The same run at 8 threads had given the same tree and
global-route figures in an earlier run, so the run repeats.

===================================  ==========================  =====================
Figure                               SS                          FF
===================================  ==========================  =====================
setup WNS, TNS after the tree        -12.3, -14.0 ps             +125.3 ps
setup WNS, TNS at global route       -10.2, -27.2 ps             +125.0 ps
hold WNS at global route             +22.2 ps                    +10.9 ps
setup WNS, TNS routed (RCX)          -50.0, -1,009.5 ps          +129.9 ps
hold WNS routed (RCX)                +32.8 ps                    +9.3 ps
clock insertion routed, clk pin      333.0 to 392.1 ps           196.0 to 246.5 ps
skew inside the tile routed          59.0 ps                     50.4 ps
===================================  ==========================  =====================

The tree step added 151 hold buffers and global route 599. Global route had
no overflow. Detailed route went from 15,855 violations after its first
pass to 0 after its eighth, in 2 hours 14 minutes at 8 threads and a peak
of 34.6 GB. Cell area is 4,613.5 um2 in the 82.08 um core, 68.5%
(``make utilization``, 25,222 cells with taps and fill).

Setup lost 40 ps from global route to the extracted parasitics. The worst
path at SS runs from ``ring_in[258]`` through a 83.5 ps hold buffer and the
slot's select logic into a three-level buffer tree that fans out to the
256 payload multiplexers of the ring stage register::

   ring_in[258] (in)                   518.8
   hold4138/Y (HB4xp67)       83.5     602.4
   u_slot/place2031/Y (BUFx5) 46.1     782.0   43 loads
   u_slot/place2026/Y (BUFx4f) 172.9   954.8   42 loads
   u_slot/_1772_/Y (AO21x1)   107.3   1233.2   slew 207 ps
   u_slot/payload_q[24]/D             1245.9   slack -50.0

The ring_in pins stand on the west edge and the ring stage register at the
east edge (blue in the picture), so the select crosses the tile, and the
routed wires of its buffer tree came out slower than the global-route
estimate. Sign-off counts 61 failing endpoints. The ten worst in the
flow's report and the five in sign-off's are all ``u_slot/payload_q`` bits
behind ``ring_in[258]``, and the rest were not listed. The fixes are an ECO that resizes
and splits the tree on the routed database, and a hold buffer on ring_in
that the 16 ps hold margin need not have placed on a port with a hold
budget of 0.

Port net names
--------------

The first sign-off run of r5 failed structure, equiv, rtl, gatesim, power
and ir on one defect of the written netlist. ``agent_out_valid`` and
``agent_out_data[256]`` are the same signal in the frozen RTL. The flow's
port buffering moved each port onto a new net and left the old net with
the name ``agent_out_valid``, so ``write_verilog`` joined that internal net
to the port::

   fail loop: (output3267, place2126)
   fail drivers: agent_out_valid
   BENCH FAIL cycle 6: stop 4: agent_out_valid is 1 while the ring is in reset

``make xprop`` failed on the same netlist (``agent_out_valid is unknown`` from
reset on), which the tile's earlier RTL had not shown. The final stage now
renames such a net before the netlist and the SPEF are written
(``flow/lib/port_nets.tcl``, in ``PRE_FINAL_REPORT_TCL`` at both levels)::

   port_nets: net agent_out_valid renamed agent_out_valid_internal, since
     port agent_out_valid is on net agent_out_valid3261

Only the final stage and the views ran again. Timing is unchanged, and
``make xprop`` passes on the new netlist.

Sign-off of r5
--------------

``signoff run -j 4 signoff/ring_stop.toml --record --out
build/signoff/ring_stop`` ran whole on the renamed netlist in 38 minutes,
beside the top's detailed route: ``SIGNOFF FAIL``, 23 checks passed, with
``clocks`` and ``electrical`` failed and ``slack`` open on its old row. The
rows for all three now stand in ``signoff/pending``, and the run was not
repeated with them.

=============  ======  ==============================================================
Check          Result  Figure
=============  ======  ==============================================================
slack          OPEN    setup -45.4 ps at SS (61 endpoints, -653.3 ps in all), hold
                       +9.3 ps at FF, every other item met in both modes
clocks         FAIL    slew 80.6 ps against 60 ps at TT on one clock pin,
                       ``u_inject/spare_data[259]``, the last sink of the skid
                       buffer's spare-entry gate; port skew 38.5 ps against 47.2 ps
electrical     FAIL    slew at SS on 12 pins, at most 324.9 ps against 320 ps, on
                       two repair buffers of queue 1
equiv, rtl     PASS    553 outputs and 7,161 registers proved equal
gatesim        PASS    24 of 24 runs on the final netlist
power          PASS    3.828 mW, workload run, TT
ir             PASS    0.226% on VDD and 0.269% on VSS at that power
drc            PASS    258 rules of the deck
mutants        PASS    30 of 30 and 17 of 20
=============  ======  ==============================================================

Passed as well: lock, placement, size, structure, design, lvs, grid,
parasitics, corners, crossings, routing, coverage, bench, exceptions,
constrained and sdc. ``levels``, ``goals``, ``faults``, ``record``,
``frozen``, ``macros``, ``antenna`` and ``rebuilt`` had nothing to judge.
The first run of r5, on the netlist before the rename, failed structure,
equiv, rtl, gatesim, power and ir as well.

Own checks on r5: ``make scan-shift`` passes on 4 of 4 chains (1,791,
1,791, 1,791 and 1,788 flops), ``make xprop`` passes, ``make vt-share``
gives 0% SLVT, ``make utilization`` fails at 68.5%, and ``make
scripts-cases`` sees every failing case fail with its finding.

Flow-through RTL (r6)
---------------------

The RTL changed after freeze for the pair's power ratio (R5,
``runs/power.rst``): flow-through injection (``d76316a``), then its test
moved into the skid buffer (``a8835fb``). The same commits give ring_in a
minimum input delay of 50 ps, the top's guarantee at the link, and change
the tree: no dummy loads, and the builder's delay chains rebuilt from
small buffers (``flow/ring_stop/clock_delay.tcl``). r6 is ``make
ring_stop-views NUM_CORES=8`` on ``a8835fb``, at 8 threads from the tree
on, as before.

The first RTL of the change (``d76316a``) missed the tree stage by
78.2 ps at SS. The misses were the gating checks of the ring stage's
payload gate and of the skid head's gate: both gates sit early in the tree
(their clock pins at about 214 ps against a mean arrival of 361 ps at SS),
so an enable from agent_in, 420 ps after the mean, had some 300 ps, and the
flow-through test crossed three modules (arbiter, slot decision, skid
buffer) that hierarchical synthesis does not restructure::

   agent_in_data[257] (in)                      802.6
   rebuffer3562/Y (BUFx12f)          69.0       899.0   9 loads
   u_arbiter port_open multiplexer   118.6     1017.6
   u_slot/_1757_/Y (OA211x2)          53.0     1070.6
   u_inject, 4 cells                  88.1     1158.7
   u_inject/u_head_gate/u_icg/ENA              slack -80.1

``a8835fb`` makes the whole test in the skid buffer's module, with the
destination's multiplexer last, and opens the payload gate for every
transfer that is offered a usable slot. That run was stopped in detailed
route, and r6 was started from synthesis.

==================================  ====================  ====================  ====================
Figure (flow's stage reports)       tree, ``d76316a``     tree, r6              global route, r6
==================================  ====================  ====================  ====================
setup WNS at SS                     -78.2 ps              +6.2 ps               +6.6 ps
hold WNS at SS / FF                 +14.3 / +6.1 ps       +11.7 / +6.1 ps       +18.7 / +15.7 ps
clock insertion from clk, SS        317.7 to 371.4 ps     315.8 to 371.2 ps     323.6 to 381.6 ps
clock insertion from clk, FF        185.7 to 217.0 ps     184.7 to 220.3 ps     188.8 to 240.7 ps
skew inside the tile, SS / FF       53.7 / 31.3 ps        55.4 / 35.6 ps        58.0 / 52.0 ps
cell area, utilization              4,539 um2, 67%        4,534 um2, 67%        4,596 um2, 68%
==================================  ====================  ====================  ====================

The builder put 42 delay buffers into five chains. Three were rebuilt (12
BUFx2 and a BUFx4f in front of the free registers, 311.7 ps for the
builder's 309.8 ps; 5 and 1, and 2 and 1, in two others), and two, of 4
and 11 cells, were kept as built, since no mix of small buffers came within
4 ps. The tree stage still added 559 hold buffers,
most of them on agent_in into ``u_inject/spare_data`` and ``head_data``,
whose budget stays 0, and global route another 791 under its 16 ps margin,
most of them on scan inputs.

Detailed route went from 16,450 violations after its first pass to 3941
after the second, then stayed at 13 to 1 for many passes: every one a
Metal Spacing marker on M3 between a signal and VSS, for example
``net1423`` at (77.98, 16.76) um. It reached 0 in its 32nd pass, after
1 hour 47 minutes at 8 threads, with a peak of 31.2 GB. The markers sit
beside the rail via stacks under the M5 straps. The strap centres fall a
quarter of an M3 pitch (9 nm) off the M3 track grid (78.030 um, against
tracks at 0.009 um plus multiples of 0.036 um), and the stack's M3 pad
(0.288 um across the vertical M3 tracks) ends 9 nm past a track, so a wire
on that track touches the pad and the track is lost. The pad spans exactly
eight pitches, so both its edges have the same phase against the tracks,
and a wire on the track beyond one edge or the other breaks the 18 nm
spacing whatever the strap's offset. Shifting the straps alone therefore
does not remove the lost track; a via stack of another width, or pin access
kept off those tracks, might. Why the router needed 32 passes there was not
settled, and the top's three M3 markers at r5 lie beside its own rail via
stacks (pads 0.496 um wide, under the M7 straps).

========================================  ======================
Figure (flow's final report, RCX)         r6
========================================  ======================
setup WNS at SS                           +3.8 ps
hold WNS at FF                            +5.4 ps
clock insertion from the clk pin, SS      300.8 to 371.8 ps
clock insertion from the clk pin, FF      176.3 to 243.4 ps
skew inside the tile, SS / FF             71.0 / 67.2 ps
cells, utilization (make utilization)     25,063, 68.2%
========================================  ======================

Skew rose from 58.0 ps at global route to 71.0 ps routed at SS, under the
80 ps limit; which registers set it was not traced.

Sign-off of r6
~~~~~~~~~~~~~~

``signoff run -j 4 signoff/ring_stop.toml --record --out
build/signoff/ring_stop`` ran whole in 20 minutes: ``SIGNOFF FAIL``, 25
checks passed, electrical and sdc failed.

=============  ======  ==============================================================
Check          Result  Figure
=============  ======  ==============================================================
slack          PASS    setup +5.0 ps at SS, hold +5.4 ps at FF, both modes
clocks         PASS    slew, insertion and port skew met
electrical     FAIL    slew on 8 pins at SS in both modes, at most 333.6 ps against
                       320 ps: the scan hop into ``u_slot/payload_q[3]`` (SI), and the
                       QN pin of ``u_order/source_count[21]`` with its six loads
sdc            FAIL    ring_in's minimum input delay of 50 ps against the configured
                       budget of 0
power          PASS    3.520 mW, workload run, TT
goals          PASS    die area 7,096.4 um2 against 7,100
drc, lvs       PASS
=============  ======  ==============================================================

Passed as well: lock, placement, size, structure, design, grid, equiv,
rtl, gatesim, parasitics, corners, crossings, routing, bench, coverage,
mutants, ir, exceptions and constrained. The sdc failure was the tile's
configuration: its ring_in budget still read 0 ps minimum. It now reads
the specification's 50 ps (Budgets) in both modes. The slews have a row
in ``signoff/pending``, and ``signoff run --only electrical,sdc --out
build/signoff/ring_stop_rows`` then gives electrical OPEN and sdc PASS.

Own checks on r6: ``make scan-shift`` passes on 4 of 4 chains (1,793,
1,793, 1,793 and 1,790 flops, 2,115 shifts), ``make xprop`` passes,
``make vt-share`` gives 0% SLVT and ``make utilization`` fails at 68.2%.

ECO on r6
~~~~~~~~~

Both slew misses sat on one net. ``u_order/source_count[21]`` (SDFHx1)
drove its six neighbours through QN and, on the same net, the scan input
of ``u_slot/payload_q[3]`` some 77 um east::

   u_order/source_count[21]$_SDFF_PN0_/QN   slew 329.3 ps  (7 loads, 20.9 fF of wire)
   u_slot/payload_q[3]$_DFF_P_/SI           slew 333.6 ps  at (82, 23) um

``flow/ring_stop/eco.tcl`` now holds one edit for r6: a BUFx4f beside the
counter register takes the scan hop (``eco_scan_hop_buf``), so that the
register drives its six neighbours and the buffer the long wire. The shift
path had 573.7 ps of setup slack at SS, and the buffer only adds to its
hold. The ECO legalised the one new cell with every other cell locked and
rerouted its 2 nets. The first detailed route session stopped at a pin
without access point on a net that was not touched
(``gen_queue[6].u_queue/isolated_data[102]``); the second, with that net
rerouted too, went from 340 violations after its first pass to 0 after its
third, in 25 minutes at 8 threads and a peak of about 11 GB. Only the r6
edit is in the script: r5's edits named cells that r6 does not have.

========================================  ======================  ======================
Figure (flow's final report, RCX)         r6                      r6 after the ECO
========================================  ======================  ======================
setup WNS at SS                           +3.8 ps                 +3.5 ps
hold WNS at FF                            +5.4 ps                 +5.9 ps
clock insertion from the clk pin, SS      300.8 to 371.8 ps       301.9 to 372.0 ps
clock insertion from the clk pin, FF      176.3 to 243.4 ps       176.6 to 243.6 ps
skew inside the tile, SS / FF             71.0 / 67.2 ps          70.1 / 67.1 ps
========================================  ======================  ======================

The ECO's variant (``base_eco``) is the tile's final database again
(``flow/ring_stop/backend.mk``): its views are written from it, and
``signoff/ring_stop.toml`` reads it. The views target read the base
variant's results even when the final database was the ECO's, which is
fixed. The ECO left the LEF byte for byte the same, and its Liberty
differs from r6's by about 1 ps on the port arcs.

``signoff run -j 4 signoff/ring_stop.toml --record --out
build/signoff/ring_stop``, with the slew row removed from
``signoff/pending``, ran whole in 21 minutes: ``SIGNOFF PASS ring_stop:
27 passed``. Setup is +4.1 ps at SS and hold +5.9 ps at FF, power
3.521 mW, die area 7,096.4 um2, and electrical, clocks, DRC (36 of 81
windows) and LVS pass. The first run after the ECO had already passed
every check, and failed electrical only because nothing failed under the
slew row any more.

Own checks on the ECO'd r6 tile: ``make scan-shift`` passes on 4 of 4
chains (2,115 shifts), ``make xprop`` passes, ``make vt-share`` gives 0%
SLVT and ``make utilization`` fails at 68.2%, which stays a listed miss.

ECO on r5 (the previous tile of record)
---------------------------------------

``make ring_stop-eco NUM_CORES=8`` edits the routed r5 database and writes
the variant ``base_eco``, which is now the tile's final database: its
views, its sign-off run (``signoff/ring_stop.toml``) and the own checks
read it. ``flow/ring_stop/eco.tcl`` reads the RCX SPEF for each corner and
makes, in order:

=====================================  ==========================================================
Edit                                   Effect in the ECO's own timing (SPEF kept on other nets)
=====================================  ==========================================================
``hold4138`` on ``ring_in[258]``:      setup -50.0 to -15.1 ps at SS, TNS -1,009.5 to -427.0 ps;
HB4xp67 to HB2xp67; ``place2031``      the port's hold keeps 9.3 ps at FF, the tile's worst
and ``place2026`` of ``u_slot``:       hold before the ECO
BUFx5 and BUFx4f to BUFx12f
``eco_spare_clkbuf`` (BUFx4f) halfway  the one clock pin over the slew limit is driven alone
to ``u_inject/spare_data[259]``
``repair_design -slew_margin 5``       3 buffers on 3 nets, among them ``wire5186`` in queue 1
                                       and ``u_slot/wire5185`` (BUFx8, 66 loads)
``repair_timing -setup`` with a        16 cells sized up, 1 cloned: setup +5.0 ps at SS from
margin of 5 ps                         the other 105 endpoints under the margin (inputs into
                                       the queues and ``u_inject/head_data``)
``repair_timing -hold``                no endpoint under the 6 ps margin
=====================================  ==========================================================

The edits were chosen from the paths of the r5 sign-off and a what-if run
on the routed database (``replace_cell`` with the extracted SPEF): HB1xp67
would have left 1.8 ps of hold at the port and BUFx2 -0.6 ps, so HB2xp67
stands. 21 cells were added or resized and legalised with every other cell
locked; their 42 nets lost their wires and were globally rerouted.
``flow/ring_stop/eco_route.tcl`` then routed them in detail in a session
of its own (it retries in a new session after a pin without access point,
DRT-1231, which did not occur): 766 violations after the first pass, then
284, 275, 7, 1, 1 and 0, in 1 hour 18 minutes at 8 threads and a peak of
13.0 GB. The stock final report and GDS steps ran on the result.

========================================  ======================  ======================
Figure (flow's final report, RCX)         r5                      r5 after the ECO
========================================  ======================  ======================
setup WNS at SS                           -50.0 ps                +4.0 ps
hold WNS at FF                            +9.3 ps                 +9.0 ps
clock insertion from the clk pin, SS      333.0 to 392.1 ps       333.3 to 399.2 ps
clock insertion from the clk pin, FF      196.0 to 246.5 ps       196.2 to 241.7 ps
skew inside the tile, SS / FF             59.0 / 50.4 ps          65.8 / 45.5 ps
cells, utilization (make utilization)     25,222, 68.5%           25,227, 68.5%
========================================  ======================  ======================

Skew inside the tile rose by 6.8 ps at SS, under the 80 ps limit. Which
register now sets the late end was not traced.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

``signoff run -j 4 signoff/ring_stop.toml --record --out
build/signoff/ring_stop_eco`` ran whole in 35 minutes: ``SIGNOFF FAIL``,
23 checks passed. Setup is +7.4 ps at SS and hold +4.4 ps at FF (the
flow's report gave +9.0 ps), clock slew 25.0 ps at most, port skew
45.1 ps against 47.2 ps, power 3.830 mW, IR 0.269%, DRC and the other
checks pass. Slack and clocks failed only on their pending rows, under
which nothing failed any more, and the rows were removed. Electrical
fails on a new miss:

=============  ======  ==============================================================
Check          Result  Figure
=============  ======  ==============================================================
electrical     FAIL    slew on 26 pins at SS and FF and 17 at TT, at most 341.4 ps at
                       FF and 335.3 ps at SS against 320 ps, all loads of
                       ``u_slot/wire5185``, which the ECO's ``repair_design``
                       inserted on a 66-load net; the ECO judged the new net without
                       parasitics, so its routed slew was not seen
=============  ======  ==============================================================

The fix is a second round on the ECO's own extracted SPEF, which sees the
routed nets. ``signoff run --only slack,clocks,electrical`` with the new
rows gives slack and clocks PASS and electrical OPEN. The own checks on the ECO'd
tile: ``make scan-shift`` passes on 4 of 4 chains, ``make xprop`` passes,
``make vt-share`` gives 0% SLVT of 24,160 cells, ``make utilization``
fails at 68.5% (25,227 cells), and ``make ir-map`` gives 0.505% on VDD and
0.599% on VSS with the r5 tile's VCD (98.6% of the pins named).
The power estimate was not repeated on the ECO'd netlist.

Routes before RTL freeze
------------------------

Two routes were made. The first (``base``, hold margin 6 ps at every
stage) missed hold at FF after detailed routing. The second keeps 16 ps of
hold at global route (``flow/ring_stop/global_route_margin.tcl``) and is the
current tile, on commit ``804058d`` with that one file added.

=================================  ====================  ====================
figure                             first route           second route
=================================  ====================  ====================
hold buffers at global route       59                    533
setup WNS at global route, SS      -2.0 ps               -9.9 ps
hold WNS at global route, FF       +6.0 ps               +15.7 ps
setup WNS routed, SS (sign-off)    +4.5 ps               -0.2 ps (1 endpoint)
hold WNS routed, FF (sign-off)     -7.7 ps, 3 endpoints  +5.0 ps
clock insertion routed, SS         297.4 to 361.6 ps     297.7 to 359.2 ps
clock insertion routed, FF         175.0 to 232.8 ps     175.1 to 230.7 ps
skew inside the tile, SS / FF      64.2 / 57.8 ps        61.4 / 55.6 ps
cell area, utilization             4,659 um2, 69.6%      4,693 um2, 70.1%
cells (sign-off count)             23,432                23,906
wire length                        227,610 um            228,858 um
router violations                  0 after 8 passes      0
power (sign-off, workload, TT)     4.08 mW               4.10 mW
=================================  ====================  ====================

Global route had no overflow (46% of the M2 to M6 capacity). At 8 threads
the tree took 1 minute, global route 3 to 4, detailed route 47 to 60 (the
second beside other runs) and the final report and GDS 2.

Sign-off
--------

``signoff run -j 8 signoff/ring_stop.toml --record --out
build/signoff_tile_m16`` on the second route passed 25 checks. ``slack``
failed on setup by 0.2 ps at one endpoint, and ``record`` failed only
because the pending list still held the first route's rows. The run wrote
``runs/signoff.csv``. With the pending list renewed, ``--only slack,record``
gives ``OPEN`` for slack and ``PASS`` for record, so the tile's verdict is
``SIGNOFF OPEN``::

   fail setup/func/SS: -0.000194 ns (at least 0), agent_in_data[65] to
     u_inject/gen_entry[0].stored_data[257]$_DFF_P_/D; 1 of 14372 endpoints
     miss, by 0.000194 ns in all

- The missing path runs from ``agent_in_data[65]`` through a 95 ps hold
  buffer (``HB4xp67``) and the parity tree of lane 1 into the skid entry.
  The larger hold margin at global route put that buffer on the input,
  whose hold budget is 0. A smaller delay cell there, or the parity tree
  moved behind the skid register, would close it. It is listed in
  ``signoff/pending``.
- The first route's hold miss (three scan hops between leaf buffers of one
  queue gate, -7.7 ps, whose arrivals moved apart once the clock nets were
  routed) is gone with the larger margin.
- ``drc`` passed on 36 of the die's 81 windows. About 39,800 markers lie in
  13 rules that stock blocks break too, and are not judged.
- ``lvs`` passed as a trace of metal and vias to the cell pins, since the
  kit has no LVS deck. ``equiv`` and ``rtl`` compare with scan_en at 0 and
  leave scan_out out.
- The own checks on the second route: ``make scan-shift`` and ``make
  xprop`` pass, ``make vt-share`` gives 0% SLVT, and ``make utilization``
  fails at 70.1% against its 55 to 65% band.

The first route's ECO (``make ring_stop-eco``, hold repair on the routed
database) added 11 delay cells but its detailed route stopped on a pin
without access point (DRT-1231) twice, and the second attempt was stopped
after 35 minutes. It is not part of the current tile.

Scan chains and hold
--------------------

The first tree was built on the chains as stitched at global placement.
Hold repair after the tree stopped on its buffer allowance::

   [INFO RSZ-0032] Inserted 4737 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

6,876 endpoints missed hold, almost all of them SI pins. The chains are
ordered by location, and the flops of the 21 queue entries, the ejection
entries and the free branch lie interleaved, so 6,415 of the 7,168 hops went
from one clock gate's branch to another's. Those two branches share only the
clk pin, and each such hop carries the OCV of the whole tree (about 300 ps
at SS) against a flop-to-flop path with no logic.

The chains are now reordered once the tree is built
(``flow/ring_stop/scan_order.tcl``, called from the tree stage): each chain
walks one gated branch at a time, leaf buffer by leaf buffer, and keeps its
ports, its count and its length of 1,793 flops. 27 hops cross branches
afterwards, and 4 SI pins were left inside the 6 ps hold margin before
repair. The remaining hold repair is on inputs with a hold budget of 0,
whose registers lie on other branches than the mean one. The kit's HB
delay cells are freed for that repair.

============================================  ===========  ============  ===========
tree stage                                    hold misses  hold cells    utilization
============================================  ===========  ============  ===========
chains as placed                              6,876        4,737 (stop)
chains as placed, 40% buffer allowance, HB    6,876        6,563         78%
chains reordered on the tree, HB              1,088        754           70%
============================================  ===========  ============  ===========

Clock tree
----------

The tree is the stock one with clock wires estimated at the M5 resistance
(``flow/ring_stop/clock_wires.tcl``), and the entry gate fixed beside the clk
pin. The queue gates were placed 10 to 22 um above it. The builder balances
the free branch (218 control flops) against the gated ones with eleven delay
buffers, so every register sits at about 320 ps at SS. Skew was 36 ps at
SS after the tree, 57 ps at global route and 64 ps routed, against 80.

The insertion is over the plan's 350 ps inside the tile at its latest
register (361.6 ps at SS, routed), while the mean arrival is 320 ps. The
latest registers hang on leaf buffers far from their branch buffer
(``clkbuf_leaf_13`` of queue 3 entry 1 took 85 ps with a 57 ps input slew at
global route). Sign-off does not measure this figure.

The gating checks of the queue gates, whose enables come from the arbiter
through the slot decision, lost about 200 ps with the tree (the enables'
flops are clocked at 320 ps, the gates at about 175). They missed by 58 ps
before repair and kept 28.6 ps once routed.

Hold ECO of the first route
---------------------------

``make ring_stop-eco`` (``flow/ring_stop/eco.tcl``) repairs hold on the
routed database with the SPEF read for each corner, and writes
``6_1_fill.odb`` of a variant ``base_eco``, from which the stock final
report and GDS steps run. It found 12 endpoints under the 6 ps margin and
added 11 delay cells. It did not finish:

- The first try rerouted only the nets on the new cells. The router stopped
  in its first pass at a neighbour's pin, on a net that was not touched::

     [ERROR DRT-1231] Pin gen_queue\[1\].u_queue/gen_entry\[1\].stored_data\[20\]$_DFF_P_/SE does not have access point

- The second try also rerouted the 383 nets of the cells within 0.5 um of
  the new ones, and the script reroutes the net of any pin that the router
  names. It met DRT-1231 once more (``stored_data[225]/SE`` of queue 3), and
  its reroute then started from 16,562 violations, 5,700 after the second
  pass. It was stopped after 35 minutes, since it was heading for the length
  of the first detailed route. The tile was routed again with the larger
  hold margin instead (above).

Not met or not checked
----------------------

- Setup at SS, 0.2 ps on one input path, as above (pending).
- Utilization, 70.1% routed against the 60% outline. The tree's buffers
  and the hold buffers add about ten points.
- Insertion inside the tile, 359.2 ps at SS against the 350 ps plan.
- The Liberty views model the functional mode only (scan_en at 0).
- The flow's IR figure in the final report is at SS supply and was not
  used. The sign-off drop is at the workload's power.
