ring_top: frozen RTL against the frozen tile (r5)
=================================================

The top of the frozen RTL (``254a55d``) was taken from synthesis with
``make ring_top-final TILE_VIEWS=final NUM_CORES=10``, against the views
of the tile's route r5 (``runs/ring_stop/route.rst``) as first written,
before the tile's port net rename. The rename changed the tile's netlist
and SPEF only, and the top reads the tile's LEF, Liberty and GDS. The run
began on the flow of ``96a2ef4``, and its final stage reads the port net
rename of ``82e3ec6``. It shared the machine with the tile's sign-off runs
and the power estimate.

Clock tree and global route
---------------------------

=====================================  ======================  ======================
Figure                                 after the tree          global route
=====================================  ======================  ======================
setup WNS, TNS, SS                     -6.4, -265.1 ps         -9.6, -149.1 ps
hold WNS, SS / FF                      +41.2 / +7.5 ps         +49.5 / +6.3 ps
tile clk pins, SS                      286.4 to 298.3 ps       306.0 to 323.2 ps
top registers from the clk port, SS    541.2 to 638.2 ps       568.2 to 674.8 ps
every register from the root, SS       429.9 to 549.1 ps       447.5 to 564.5 ps
skew over every register, SS / FF      119.1 / 97.0 ps         117.0 / 97.0 ps
=====================================  ======================  ======================

Insertion from the root meets the 595 ps limit. Skew over every register
misses the 100 ps limit at SS. Its early end is in tap group ``column0``,
whose 1,255 registers arrive from 568.2 ps against a mean of 652.3 ps,
while every other group lies within 607 to 685 ps::

   clock slow column0        1255   568.2 to  660.8 ps, mean  652.3
   clock slow column1         306   607.1 to  674.8 ps, mean  665.4
   clock slow tile              8   306.0 to  323.2 ps, mean  312.0
   clock slow every register, tiles' included: 568.2 to 685.2 ps, skew 117.0 ps

Those figures add the tile's insertion from its Liberty model. They are
not flat timing, which has not run on r5. Global route had no overflow and
took 17.6 minutes.

Detailed route
--------------

==========  ===========
Pass        Violations
==========  ===========
0           9,035
1           2,000
2           1,773
3           121
4           22
5 and on    21, then 3
==========  ===========

Detailed route ended with 3 markers, and the final stage wrote the GDS.
The flow's final report, with RCX parasitics, gives setup +7.3 ps at SS,
hold -2.0 ps (TNS -4.8 ps) at FF, insertion from the root of 426.6 to
546.8 ps at SS and skew over every register of 120.2 ps at SS and 96.7 ps
at FF.

The picture of this routed top was replaced by that of a later layout
(``served_route.rst``) and was not kept.

Sign-off of r5
--------------

``signoff run -j 4 signoff/ring_top.toml --record --out
build/signoff/ring_top`` ran whole on the routed r5 top against the r5
tile's views, in 2 hours 46 minutes beside other runs (the deck on 212 of
1,056 windows took most of it): ``SIGNOFF FAIL``, 22 checks passed.

=============  ======  ==============================================================
Check          Result  Figure or cause
=============  ======  ==============================================================
structure      FAIL    18 unread inputs not listed: ``reg_addr[1:0]`` and
                       ``reg_wdata[31:16]``, which the interface leaves unread
crossings      FAIL    601 crossings of the register port with no ``[[crossing]]``
                       entry: the top's configuration listed none
routing        FAIL    3 M3 spacing markers between VSS and ``net269`` and ``net295``,
                       the 3 that detailed route left
slack          FAIL    hold -0.5 ps at FF on 2 of 12,077 endpoints,
                       ``agent0_in_data[246]`` into ``u_stop0``, in both modes; setup
                       +5.7 ps at SS, so the old setup row had to go
clocks         FAIL    port skew 73.9 ps at SS and 52.5 ps at TT against 47.2 ps:
                       ``g_hold[0].u_hold/dst_hold[7]`` at 547.5 ps against a mean of
                       621.4 ps; skew over the top's own registers 89.3 ps
electrical     FAIL    slew on 7 pins at SS and TT and 9 at FF, at most 342.9 ps
                       against 320 ps (``u_link4/payload[125]``, ``u_link3/place1189``,
                       scan enables of ``u_counters``)
levels         FAIL    the tile's own sign-off report says FAIL
drc            PASS    0 judged markers on 212 of 1,056 windows
power          PASS    42.65 mW (each tile counted at its own 3.828 mW)
ir             PASS    0.865%
=============  ======  ==============================================================

Passed as well: lock, size, design, equiv, bench (16 of 16), coverage,
grid, placement, gatesim (24 of 24), rtl, lvs, macros, parasitics,
corners, mutants (29 of 30 and 18 of 20), exceptions, constrained, sdc
and goals. Frozen, antenna, rebuilt and faults had nothing to judge.

Since then ``signoff/ring_top.toml`` lists the 18 unread inputs under
``[[allow]]`` and the register port's crossings under ``[[crossing]]``
(two synchroniser groups, the two resets and the held request and read
data as qualified), with the interface's sections as reasons, and the
other misses stand in ``signoff/pending``.

Against the ECO'd tile's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's ECO left its LEF byte for byte the same, so the routed top
stands. ``signoff run -j 4 signoff/ring_top.toml --only
structure,crossings,slack,clocks,electrical,corners,levels --out
build/signoff/ring_top_eco_views`` timed it against the ECO'd tile's
Liberty views, with the configuration and rows above: ``SIGNOFF
PARTIAL``, structure (7 of 7), crossings (7 of 7) and corners pass, and
slack, clocks, electrical and levels are open on their rows. Setup is
+10.7 ps at SS; hold is -3.8 ps at FF on 3 endpoints, again agent0's
inputs into ``u_stop0`` (``agent0_in_data[223]``). The other checks were
not run against these views, and the top's GDS still holds the r5 tile.

``make ring_top-views TILE_VIEWS=final NUM_CORES=10`` then wrote the top's
hand-off views from this routed top and the ECO'd tile's Liberty, one
corner a session, from ``constraints/ring_top/views.sdc`` (the functional
constraints without the driving cell): ``build/ring_top/views/`` holds
``ring_top.lef``, ``ring_top_slow.lib``, ``ring_top_typical.lib``,
``ring_top_fast.lib`` (4,543 pins each), ``ring_top.v``, ``ring_top.spef``,
``ring_top.sdc`` and ``ring_top.gds``. No check reads these views yet.

Own checks on r5
----------------

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
``make scan-shift LEVEL=ring_top``     PASS, 36 of 36 chains, 2,113 shifts, 26 minutes
``make xprop LEVEL=ring_top``          PASS, no control output unknown after reset
``make vt-share LEVEL=ring_top``       PASS, 0% SLVT of 24,726 cells
``make flat-timing``                   FAIL (``runs/flat_timing.rst``)
``make ir-map LEVEL=ring_top``         PASS, 1.201% VDD and 1.177% VSS at 1.25 times
                                       full load against 1.6% (``runs/ir_top.rst``)
power, gate level, routed top          idle 13.6% PASS, pair 43.3% FAIL
                                       (``runs/power.rst``, run 5)
``make scripts-top-cases``,            every case fails with its finding
``make flat-timing-cases``
=====================================  ==============================================

