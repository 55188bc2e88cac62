ring_top on the slow-agent tile
===============================

The top was laid out on the views of the ``cc27c73`` tile after its ECO's
second round (``../ring_stop/route.rst``, Stale claim, master's move and
slow-agent RTL), from synthesis, in the ``make signoff
SIGNOFF_RECORD=--record`` run on ``3a1d035``, whose build folder started
empty. The top's synthesis ran at 18:28 UTC on 28 December 2026 beside the
tile's; its floorplan waited for the tile's views and began at 21:49, and
the run ended at 00:18 UTC on 29 December. The top's stages ran at the
pinned 12 threads. Timing is from the flow's own stage reports at SS and
FF with 5% OCV, on the tile's nominal views.

.. image:: ring_top_routed.png
   :width: 600

The routed top after its ECO (``make ring_top-routed-picture
TILE_VIEWS=final``, ``klayout -zz -r flow/ring_top/layout_png.py`` on
``base_eco/6_final.odb.def``): the eight tiles, the link registers in the
channels (blue) and the top's own logic at the west end of the spine.

Stages
------

==============================  ================  ============  ======================================
Stage                           Setup, SS         Hold, FF      Notes
==============================  ================  ============  ======================================
tree                            -11.7 ps (TNS     +8.9 ps       tile clk pins 260.7 to 264.6 ps at SS
                                -74.1)
global route                    +14.3 ps          +20.0 ps      no overflow, 384.6 mm of wire,
                                                                10 minutes
routed                          +26.3 ps          +9.2 ps       8,820 violations after the first pass,
                                                                0 after the last, 33 minutes, 36.1 GB
ECO                             +27.2 ps          +9.0 ps       113 cells added or resized, 248 nets,
                                                                three detailed-route sessions
==============================  ================  ============  ======================================

The ECO (``flow/lib/eco.tcl`` with ``flow/ring_top/link_drive.tcl``) read
the routed database with its extracted SPEF at 26.3 ps of setup at SS and
9.2 ps of hold at FF. One net had a pin over the 290 ps slew trigger
(``net1833``, a BUFx10 whose loads all lie within 25 um), and was left to
the next step. After the splits, 23 scan-enable pins of ``u_counters`` were
still over 290 ps on the estimated wires, and ``repair_design`` gave them
one buffer, after which no pin was over 290 ps at either corner. The link
drive step then sized the output inverter and the link register of every
header bit 256 to 262 on all eight links (112 cells, INVx1 to INVx3 and
SDFHx1 to SDFHx3). The setup repair found nothing under its 5 ps margin,
and the estimate stayed at +26.3 ps. The detailed route stopped twice at
pins without access point (``u_counters/g_stop[7].g_counter[0].count[25]``
SE, then ``u_link3/payload[130]`` SE), on nets that the ECO did not touch,
and the third session ended clean (37 minutes for the stage).

Sign-off
--------

The same run gave ``SIGNOFF PASS ring_top`` (28 checks, 46 minutes at -j 9)
on the ECO's database:

==============================  ======================================================
Figure                          Value
==============================  ======================================================
setup, SS, func                 +25.2 ps, ``agent5_in_data[258]`` to
                                ``u_stop5/agent_in_data[258]``
hold, FF, func and shift        +10.3 ps, ``g_hold[2].u_hold/dst_slow[1]`` to
                                ``u_link1/payload[2]`` SI
port skew, SS                   14.8 ps (limit 47.15)
data slew, SS                   265.1 ps worst, ``u_counters/_10785_/A`` (limit 320)
clock slew, TT                  42.2 ps (limit 60)
cells                           15,139 at synthesis, 14,368 logic cells, 25,098 placed
own cell area                   3,497.0 um2
wire                            341.4 mm, 0 router violations
drc                             0 violations on the 212 of 1,056 windows that the
                                deck ran
power, TT                       40.5 mW (the tiles at 3.681 mW each, from their own run)
==============================  ======================================================

Flat timing, the power estimate, both IR maps and the top's own checks
(scan shift, four-state reset, Vt share) passed in the same run
(``../flat_timing.rst``, ``../power.rst``, ``../ir.rst`` and
``../ir_top.rst``, each in its section Slow-agent layout or Slow-agent
RTL). The run printed ``signoff: every step passed``, and its figures are
recorded in ``runs/signoff.csv``.


``make signoff`` without ``--record`` on ``6b04cea``, whose only change
was the recorded figures, ran next on the same build folder from 03:33 to
05:20 UTC on 29 December 2026. No layout stage ran again, and every step
passed, with the record check comparing the figures above (90 of 90 items
at the top, 89 of 89 at the tile).
