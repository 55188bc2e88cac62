ring_top on the served-rate tile
================================

The top was laid out again on the views of the ``dd8d2f2`` tile after its
ECO (``../ring_stop/route.rst``, Served-rate RTL), from synthesis, in the
``make signoff`` run that built that tile. The run started on ``dd8d2f2``
at 19:04 UTC on 26 December 2026 and was resumed on later commits of the
same flow, each time from the stamps of the stages already done. The top's
stages ran at the pinned 12 threads. Timing is from the flow's own stage
reports at SS and FF with 5% OCV, on the tile's nominal views.

.. image:: ring_top_routed.png
   :width: 600

The routed top after the ECO of ``b72eb01`` (``klayout -zz -r
flow/ring_top/layout_png.py`` on ``base_eco/6_final.def``): the eight
tiles, the link registers in the channels (blue) and the top's own logic at
the west end of the spine.

Stages
------

==============================  ================  ============  ======================================
Stage                           Setup, SS         Hold, FF      Notes
==============================  ================  ============  ======================================
tree                            -18.6 ps (TNS     +16.0 ps      tile clk pins 260.5 to 263.8 ps at SS
                                -18.6)
global route                    +0.7 ps           +20.0 ps      no overflow, 384 mm of wire
routed                          +25.8 ps          +12.6 ps      8,783 violations after the first pass,
                                                                0 after the last, 44 minutes, 25.5 GB
ECO, first run                  +25.6 ps          +12.0 ps      one slew buffer, three detailed-route
                                                                sessions
==============================  ================  ============  ======================================

The detailed route of the first run took 44 minutes. The ECO found one net
over its 290 ps slew trigger (``g_hold[3].u_hold/_04_``) and gave one load a
buffer. Its detailed route stopped twice at pins without access point
(``u_link3/payload[89]`` SE, then ``u_link0/payload[125]`` SI), on nets
that the ECO did not touch, and the third session ended clean.

Sign-off of the first run
-------------------------

``make signoff SIGNOFF_RECORD=--record`` on ``ff2116a`` in the same clone
kept every layout stage and ran the checks. Both levels gave ``SIGNOFF
PASS`` (27 and 29 checks), and the power estimate, both IR maps and the own
checks passed. Flat timing failed at SS in mode func::

   FAIL flat slow func: setup WNS -14.3 ps, TNS -19.7 ps over 100271 endpoints
     setup    -14.3 u_stop6/u_slot/payload_q[96]$_DFF_P_/D
     setup     -5.4 u_stop2/u_slot/payload_q[96]$_DFF_P_/D
     setup      1.0 u_stop4/u_slot/par_q[1]$_DFF_P_/D

Both paths start at a link register's header bit (``u_link5/header[262]``
into stop 6, ``u_link1/header[260]`` into stop 2), pass the tile's fresh
ejection test for the slot's source and end in the payload select of the
ring stage. Its select net is the one that the tile's ECO split, and it
takes 295 ps from the insert to the register in both tiles. The tile's own
sign-off times these bits from the ring_in budget with +8.0 ps at SS, and
the top's own timing reads the tile's nominal view and keeps +19.3 ps. In
flat timing the 5% OCV also acts on the top's trunk, the link register is
clocked 114 ps after the capturing register of its tile, and
``u_link5/header[262]`` drives 8.1 fF from an SDFHx1 (113 ps of slew,
101 ps clock to output).

``b72eb01`` sizes up the drivers of the two bits in the top's ECO, ahead of
its setup repair (``flow/ring_top/link_drive.tcl``): the link register of
bit 262 from SDFHx1 to SDFHx3 and both output inverters from INVx1 to
INVx3. Only these cells and their nets change, and the script stops if a
cell is missing or not of the size that the routed top gave it. From the
delays in the report, the edit is worth about 35 ps on the path into stop
6 and about 25 ps on the path into stop 2 at SS. A what-if session that
resized the cells in flat timing crashed in ``find_timing_paths -through``
and gave no figure, so the edit was judged on the rerun.

Sign-off after the link drivers
-------------------------------

``make signoff SIGNOFF_RECORD=--record`` on ``b72eb01`` ran in a clone
beside a copy of the first run's build folder, so that the tile's stages
and the top's stages up to its routed database were kept. Only the top's
ECO ran again. It resized the three cells and added the slew buffer, and
its detailed route again stopped at the two pins without access point
before its third session ended clean (65 minutes for the stage). The
flow's final report is unchanged at +25.6 ps of setup at SS and +12.0 ps
of hold at FF.

Flat timing improved but still fails at SS in mode func::

   FAIL flat slow func: setup WNS -8.5 ps, TNS -8.5 ps over 100271 endpoints
     setup     -8.5 u_stop6/u_slot/payload_q[96]$_DFF_P_/D
     setup      1.0 u_stop4/u_slot/par_q[1]$_DFF_P_/D
     setup      5.1 u_stop4/u_slot/payload_q[96]$_DFF_P_/D

Every other step of the run passed, with the figures of the run on
``ff2116a``: both levels' ``SIGNOFF PASS`` (top setup +19.3 ps at SS, hold
+12.0 ps at FF), the power ratios (13.9% and 39.9%), both IR maps (top
1.190% and 1.182%) and the own checks. The run ended at 03:18 UTC on
27 December 2026 with ``signoff: failed: flat-timing``.

The path into stop 2 now meets with more than 5 ps. The worst path into
stop 6 now starts at the next source bit, ``u_link5/header[260]``, whose
INVx1 takes 49.7 ps into 6.9 fF. The edit sized the two slowest bits
only, and the other source bits of the same links are within a few
picoseconds of them. The next layout should size the inverters of all
source bits (260 to 262) of every link, or give the tile's payload select
its own margin, and must be judged by flat timing before sign-off.
