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
at FF. Sign-off, flat timing and the own checks did not run on r5 in this
session.
