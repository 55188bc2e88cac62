ring_top: first routed top and its first sign-off verdict
=========================================================

The top was taken to GDS once before RTL freeze, with the RTL of commit
``f11d5ca`` and the flow of ``1ecadac``, against the views of the tile's
second route (LEF, Liberty and GDS of ``runs/ring_stop/route.rst``). It is
run r3. Its purpose was to see every check of ``signoff run`` at full
size on a routed top. Its results are not the frozen design's: the RTL has
changed since (``runs/rtl_power.rst``), and the fixes that r3 called for are
in the flow now.

Changes for this run
--------------------

- The scan ports of the tiles in columns 2 and 3 (stops 2 to 5) and of the
  top's chain 34 moved to the east edge at the spine. Their paths had
  crossed the die and missed setup in mode func by up to 51.3 ps at global
  route. After the move no scan port is among the worst paths.
- Trees are built below every gated net of the top, which the new counter
  gates of the frozen RTL need.
- Detailed route stops at 15 passes, and a reroute step (since removed)
  tried the nets left in violation.

Route
-----

Global route had no overflow. Its worst setup paths at SS were
``u_stop3/dst_hold[7]`` (-12.6 ps) and agent inputs into the tiles' parity
trees (-9.6 ps). Detailed route ran at 6 threads:

==========  ===========  ====================================================
Pass        Violations   Note
==========  ===========  ====================================================
0           7,825        16 minutes
1 to 5      932 to 30
6 to 14     3, then 1    44 minutes in all, 18 GB
reroute     1            two rounds of rerouting the net, 47 minutes, 31 GB
==========  ===========  ====================================================

The last marker is an M3 spacing between ``net1824`` and the M3 landing of
a VSS via stack of the grid's M2 to M7 connection, in the spine. Rerouting
the net left it in place twice, so the reroute step was dropped. The final
report and GDS merge took 8 minutes.

Timing in the flow's final report, SS and FF with the RCX parasitics:

=============================  ===================  ===================
Figure                         SS                   FF
=============================  ===================  ===================
setup WNS, TNS                 -8.5, -18.7 ps       +166.5 ps
hold WNS, TNS                  +13.4 ps             -16.5, -900.0 ps
tile clk pins                  265.8 to 302.9 ps    182.1 to 213.8 ps
top registers                  557.5 to 606.7 ps    347.6 to 390.8 ps
=============================  ===================  ===================

Setup misses on ``agent0_out_data`` outputs. Hold at FF misses on agent
inputs into ``u_stop0``, which had kept +6.1 ps at global route with the
6 ps hold margin of the flow. The margin is 20 ps now.

Sign-off
--------

``signoff run signoff/ring_top.toml`` ran whole, in a worktree of the same
commit with the tile's views of its second route, in 31 minutes:
``SIGNOFF FAIL``, 18 checks passed.

=============  ======  ===================================================================
Check          Result  Cause
=============  ======  ===================================================================
rtl,           ERROR   the routed netlist does not parse: ``clk_column0`` names a net
structure,             and an instance, and so do 269 more clock nets made by the top's
crossings,             trunk and balancing scripts
equiv,
gatesim,
power, ir
parasitics     FAIL    the same 270 clock nets have no parasitics (OpenSTA reads their
                       SPEF nodes as the instances' pins)
slack          FAIL    setup -5.5 ps at SS (agent5_in_data[65] into u_stop5, 9
                       endpoints), hold -1.2 ps at FF (u_link7 header to a payload
                       flop's scan input)
drc            FAIL    65,020 V6 spacing markers (34 nm for 45) in the grid's M2 to M7
                       stacks, on the 212 of 1,056 windows that the deck ran
levels         FAIL    the tile's last sign-off report says FAIL
record         ERROR   no row for ring_top in ``runs/signoff.csv``
=============  ======  ===================================================================

Passed: lock, size, design, bench (16 of 16), coverage, mutants, lvs,
electrical, corners, placement, grid, macros, exceptions, clocks,
constrained, sdc, routing and goals. Routing passed with the one M3 marker
that detailed route left. Sign-off times the top with the tile's Liberty
views, not flat.

Fixes that followed
-------------------

- Trunk and balancing nets are now named ``*_out``, so that no net shares
  an instance's name.
- The M2 to M7 stacks take a cut pitch of 0.078 um. Their V6 arrays now
  have 46 nm between cuts (34 nm before), read from the floorplan's vias.
- Hold margin 20 ps in the top's flow.
- The tile's ``ring_out`` must change no sooner than 50 ps after its mean
  clock arrival, from flat timing of the global-route top
  (``runs/flat_timing.rst``).
