Static IR drop of the top, fed at the bumps
===========================================

The top holds its share of the IR budget on both rails in a development
run on its global-route database. The limit is 1.6% from the bumps to the
tile pins, judged at 1.25 times full-load power like the tile's own map.
This is stricter than the plan's split, which gives the 1.6% at full load.
The run measured 1.088% on VDD and 1.253% on VSS, with the grid fed at the
plan's bumps and the eight tiles drawing their own full-load power.
The figures are not for sign-off. The inputs below are a pre-route
database, estimated wire parasitics and a default activity.

First release run: the r10 design, top rebuilt
----------------------------------------------

The first release run's own step (``make signoff`` resumed on
``7a3fd1b``, 25 December 2026, ``release-1.0.rst``) mapped the top after
its ECO with its RCX SPEF and the power estimate's activity of the same
run (``build/power/gates_top_final_out``)::

   make ir-map LEVEL=ring_top IR_VCD=build/power/gates_top_final_out/workload/ring_top.vcd \
     IR_TILE_POWER_FILE=build/power/gates_top_final_out/workload/ring_stop.tsv

========================================  ==================  ==================
Figure, 1.25 times full load              VDD                 VSS
========================================  ==================  ==================
worst drop at the tile pins               0.685% (u_stop3)    0.729% (u_stop1)
worst drop anywhere                       1.274%, 8.92 mV     1.241%, 8.69 mV
limit                                     1.6%                1.6%
========================================  ==================  ==================

Both rails pass, fed at 36 VDD and 30 VSS bumps on the 40 um pitch, each
over the M9 straps under its 16 um pad. The power was 68.2 mW at full
load (85.2 mW scaled): the eight tiles 49.6 mW (6.06 to 6.38 mW each, from
the same run's gate-level power) and the top's own cells 18.6 mW. The own
cells took the default activity (0.1 toggles a cycle on every input),
since the top's VCD names 89.3% of the pins, under the script's 95%; with
the VCD they would draw 16.8 mW. The worst points on both rails are leaf
buffers of the tree under column0's gate, at (41.0, 123.4) um on VDD and
(87.6, 121.5) um on VSS, where the top's own logic sits at the west end of
the spine. ``ir_top_vdd.png`` and ``ir_top_vss.png`` were these maps until a later
run replaced them (Served-rate RTL, below; each tile outline is filled
with the drop at its pins).

.. image:: ir_top_vss.png
   :width: 80%

Routed r6b top
--------------

On the routed r6b top (``runs/ring_top/r6_route.rst``) with its RCX
SPEF, with the tiles' power from the gate-level run 7 on the routed
netlists (``runs/power.rst``)::

   make ir-map LEVEL=ring_top IR_VCD=build/power/gates_top_final/workload/ring_top.vcd \
     IR_TILE_POWER_FILE=build/power/gates_top_final/workload/ring_stop.tsv

========================================  ==================  ==================
Figure, 1.25 times full load              VDD                 VSS
========================================  ==================  ==================
worst drop at the tile pins               0.677% (u_stop3)    0.719% (u_stop1)
worst drop anywhere                       1.243%, 8.70 mV     1.180%, 8.26 mV
limit                                     1.6%                1.6%
========================================  ==================  ==================

Both rails pass. The power was 67.4 mW at full load (84.3 mW scaled): the
eight tiles 48.9 mW (5.99 to 6.29 mW each) and the top's own cells
18.5 mW. The own cells again took the default activity (0.1 toggles a
cycle on every input), since the top's VCD names only 89.3% of the pins,
under the script's 95%; with the VCD they would draw 16.8 mW. The worst
points are clock buffers: a leaf of ``link6_header``'s tree at (127.3,
57.0) um on VDD and one of column0's tree at (30.8, 120.4) um on VSS.
The committed pictures were these maps until the first release run
replaced them (above).

After the top's ECO, ``make ir-map`` on the ECO's database with the
activity of the power estimate on it (``build/power/gates_top_final_out``)
gave the same worst drops at the same cells and the same figures at the
tile pins.

Routed r5 top
-------------

On the routed r5 top with its RCX SPEF (``6_final.odb``), with the tiles'
power from the gate-level run on the routed netlists (``runs/power.rst``,
run 5)::

   make ir-map LEVEL=ring_top IR_VCD=build/power/gates_top_final_out/workload/ring_top.vcd \
     IR_TILE_POWER_FILE=build/power/gates_top_final_out/workload/ring_stop.tsv \
     IR_OUT=build/ir/ring_top_final

========================================  ==================  ==================
Figure, 1.25 times full load              VDD                 VSS
========================================  ==================  ==================
worst drop at the tile pins               0.697% (u_stop3)    0.752% (u_stop1)
worst drop anywhere                       1.201%, 8.41 mV     1.177%, 8.24 mV
limit                                     1.6%                1.6%
========================================  ==================  ==================

Both rails pass. The power was 69.7 mW at full load (87.1 mW scaled): the
eight tiles 50.9 mW and the top's own cells 18.8 mW. The own cells took the
default activity (0.1 toggles a cycle on every input), since the top's VCD
names only 89.3% of the pins, under the 95% that the script asks for; with
the VCD they would draw 16.9 mW, so the default overstates them. The
worst points are clock buffers of the counters' and the starvation
detector's gated branches. The maps are ``build/ir/ring_top_final/VDD.png``
and ``VSS.png``; they were not committed.

Development run
---------------

``make ir-map LEVEL=ring_top`` runs the same script as the tile
(``flow/lib/ir_map.tcl``) at two threads, with the top's settings from
``flow/lib/ir.mk``. The development run was::

   make ir-map LEVEL=ring_top IR_ODB=build/ir_top_dev/5_1_grt.odb IR_SPEF=estimate

===================  ==========================================================
Input                File or setting
===================  ==========================================================
Database             ``build/ir_top_dev/5_1_grt.odb``, a copy of the top's
                     global-route result (``5_1_grt.odb``)
Constraints          ``build/ir_top_dev/5_1_grt.sdc``, copied with it
Parasitics           No SPEF. ``estimate_parasitics -placement`` with the
                     platform's layer RC (``IR_SPEF=estimate``)
M8 and M9            ``flow/ring_top/final_rc.tcl`` (8.4e-3 and 8.9e-3)
Liberty              TT, LVT and SLVT, as in the power estimate
Own activity         Default, 0.1 toggles a cycle on every input (see below)
Tile power           ``build/power/gates_out/workload/ring_stop.tsv``
Supply               0.70 V at 36 VDD and 30 VSS bumps
===================  ==========================================================

Bumps
-----

The bumps stand at x = 20 + 40i and y = 20 + 40j um, VDD on even columns
and VSS on odd ones, which gives 6 by 6 VDD and 5 by 6 VSS bumps on the
440 by 240 um die. Each bump is a source over a 16 um square pad centred
on it, so it feeds the two 1.6 um M9 straps of its column for 16 um of
their length. It does not feed the whole strap. The script writes one
source file per rail (``build/ir/ring_top/VDD.vsrc`` and ``VSS.vsrc``,
lines of x, y, pad and voltage for ``analyze_power_grid -vsrc``). It fails
when a bump's pad covers no M9 strap of its own rail.

Tiles as current sinks
----------------------

Each tile draws its full-load power from the power estimate's gate-level
run (run 3 of ``runs/power.rst``). This is its cell power plus the
switching of its input nets, the same figure as that run's summary. The
eight figures run from 6.222 mW (``u_stop7``) to 6.522 mW (``u_stop1``),
51.188 mW together. Without that file the script takes ``IR_TILE_POWER``,
6.5 mW a tile, the largest tile of that run.

The power is given with ``set_pdnsim_inst_power``, which this OpenROAD
version has. The tile's Liberty view has no power, so a leakage figure on
the macro view was not an option. The solver ties every node of a tile's
M6 supply pins to one node of the instance through 1 mOhm, and draws the
tile's current there. Each tile has 225 or 240 M6 to M7 vias per rail, so
the current enters the tile at the M7 landings, but the tile's pins sit at
one voltage. This is the same ideal tile grid that the tile's own map
assumes with its pins as ideal sources. It hides any spread of voltage
along a tile's pins, so the drop at the tile pins below is one value per
tile, and a landing far from the bumps could read more under a load that
is spread evenly over the tile.

Own activity
------------

The top's gate-level VCD (``build/power/gates_out/workload/ring_top.vcd``,
scope ``ring_top``) is from the synthesized netlist. It names 52,133 of the
routed netlist's 84,023 pins (62.0%), under the 95% that the map requires.
The missing pins are the tiles' own pins (8,984), the port buffers, the
scan inputs of every flop, the clock tree and the repair buffers. The
script therefore drops the VCD and gives every input a default activity of
0.1 toggles a clock cycle at duty 0.5, the tool's own default, propagated
through the cells. With the VCD kept on the pins that it names, the own
cells would draw 17.300 mW. With the default they draw 17.800 mW, which is
the figure used.

Supply connections
------------------

The global-route database holds 2,447 cells with no supply connection.
They are the cells added by clock tree synthesis and repair (1,467
``wire*`` buffers, the clock tree and delay buffers, hold buffers and
dummy loads), which the flow connects only in its final stage with
``global_connect``. The solver leaves such a cell out without a message.
In the first development run it drew 62.7 mW instead of 69.0 mW, and the
worst drop read 0.773% and 0.952%. The script now fails on any core cell
whose supply pins are not on VDD and VSS. In a development run
(``IR_SPEF=estimate``) it connects them first with ``global_connect`` and
says so.

Results
-------

=========================  ===========
Load                       Power (mW)
=========================  ===========
Own cells                  17.800
Eight tiles                51.188
Full load                  68.988
1.25 times full load       86.236
=========================  ===========

====  ===============  ================  ======================  ===================================  ======
Rail  Full load (mV)   1.25 times        At the tile pins        Worst node (um)                      Result
====  ===============  ================  ======================  ===================================  ======
VDD   6.09             1.088% (7.62 mV)  0.702% (``u_stop3``)    ``clkbuf_1_0__f_clk_link6_header``   PASS
                                                                 at (127.33, 56.97)
VSS   7.02             1.253% (8.77 mV)  0.757% (``u_stop1``)    ``clkbuf_leaf_16_clk_column0``       PASS
                                                                 at (10.64, 128.52)
====  ===============  ================  ======================  ===================================  ======

Before and after connecting the added cells, at 1.25 times:

=========================  ===========  ===========
Figure                     Before       After
=========================  ===========  ===========
Power in the solver (mW)   62.7         69.0
VDD worst drop             0.773%       1.088%
VSS worst drop             0.952%       1.253%
Nodes                      29,447       31,894
=========================  ===========  ===========

The script's own lines::

   ir_map: 36 VDD and 30 VSS bumps at 40 um pitch, each feeding the M9 straps under its 16 um pad
   ir_map: own cells 17.800 mW, 8 tiles 51.188 mW
   ir_map: power 68.988 mW at full load, 86.236 mW at 1.25 times
   ir_map: VDD worst drop at the tile pins 0.702% at 1.25 times full load, u_stop3
   ir_map: PASS VDD worst drop 1.088% at 1.25 times full load (limit 1.6%), 7.62 mV, clkbuf_1_0__f_clk_link6_header at (127.33, 56.97) um, 31894 nodes
   ir_map: VSS worst drop at the tile pins 0.757% at 1.25 times full load, u_stop1
   ir_map: PASS VSS worst drop 1.253% at 1.25 times full load (limit 1.6%), 8.77 mV, clkbuf_leaf_16_clk_column0 at (10.64, 128.52) um, 31894 nodes

The tool's own worst drops at full load (``Worstcase IR drop: 6.09e-03 V``
and ``7.02e-03 V``, with ``Total power: 6.90e-02 W``) agree with the
voltage files. The worst nodes are clock buffers. On VSS the worst is at
the spine's west end, where the clock root, the ring master and the
register port sit 50 um from the nearest VSS column (x = 60 um). On VDD it
is a link clock buffer in the channel west of ``u_stop6``. Among the
tiles, VDD is worst at the end tiles (``u_stop0``, ``u_stop3``,
``u_stop4``, ``u_stop7``), whose VDD columns fall near their edges, and VSS
at the middle tiles. Adding the tile's own share at 1.25 times gives
0.702 + 0.566 = 1.27% on VDD and 0.757 + 0.693 = 1.45% on VSS at the tile
pins, against 3%.

.. image:: ir_top_vdd.png
   :width: 48%

.. image:: ir_top_vss.png
   :width: 48%

VDD on the left, VSS on the right, north up. Both pictures were drawn by
``make ir-map`` for the routed r6b top (Routed r6b top, above), not for
this development run. Each pixel block is a bin of 0.5 um holding the
worst drop of its cell supply pins, coloured from blue (no drop) to red
(1.6% at 1.25 times). Each tile is filled with the drop
at its pins. Black squares are the 16 um pads of that rail's bumps. White
would mark a bin over the limit, and grey bins hold no supply pin.

The run took 4 minutes 41 seconds at two threads, with a peak memory of
2.9 GB.

Checks seen to fail
-------------------

``make ir-map-cases LEVEL=ring_top`` runs each ``tests/cases/ir_top_*.tcl``
on the same inputs as the development run:

========================  ==========================================  ==================================================
Case                      Change                                      Line
========================  ==========================================  ==================================================
``ir_top_west_bumps``     Only the bumps over the west half kept      ``FAIL VDD worst drop 8.341%``,
                                                                      ``FAIL VSS worst drop 11.286%``
``ir_top_missing_strap``  Both M9 straps of the VDD column at         ``VDD bump at (100, 20) um has no M9 VDD strap``
                          x = 100 um removed
========================  ==========================================  ==================================================

Both failed as expected. The west-bumps case is worst at the east end
column (``link3`` clock buffers at x = 409 um), 200 um from the nearest
bump that was kept.

A missing input fails too. ``make ir-map LEVEL=ring_top`` before the top
is finished prints ``ir_map: FAIL no file
build/ring_top/results/asap7/ring_top/base/6_final.odb (IR_ODB)``.

The tile's map was run again after these changes. Its lines and both
pictures are identical to those in ``runs/ir.rst``, and its three cases
failed as before.

What was not run
----------------

- The finished top (``6_final.odb`` with ``6_final.spef``) does not exist
  yet. Once it does, ``make ir-map LEVEL=ring_top`` maps it with extracted
  parasitics and no development steps.
- The top's own activity is a default, because the VCD is from the
  synthesized netlist. A gate-level run of the routed top was not made.
- Only the typical corner (TT, 0.70 V) was run.
- The tile's drop is not solved with the top's in one grid. The tiles'
  pins are held at one voltage each, so the spread along a tile's pins is
  not seen.
- Sign-off's own IR check on the top was not run.

r10 and the first release run
-----------------------------

The release run (``make signoff`` from a clean checkout of ``3b366de``,
started at 07:37 UTC on 25 December 2026) was to map the top after its
ECO, fed at the plan's bumps, with its own cells' activity and the tiles'
full-load power from its own gate-level power estimate::

   make ir-map LEVEL=ring_top IR_VCD=build/power/gates_top_final_out/workload/ring_top.vcd \
     IR_TILE_POWER_FILE=build/power/gates_top_final_out/workload/ring_stop.tsv

It was stopped at 11:37 UTC inside the tile's ECO, before the top was
built (Power estimate of the three workloads, r10 and the first release run), so no map was
made and no picture written. The last map of the routed top is r10's
(Own sign-off scripts: first runs, The second whole run, r10):

====  ==================  ======  ======
Rail  Worst, 1.25 times   Limit   Result
====  ==================  ======  ======
VDD   1.153%              1.6%    PASS
VSS   1.353%              1.6%    PASS
====  ==================  ======  ======

r10's build folder was lost with its machine, so the place and cause of
its worst drops, its drops at the tile pins, the power that fed its map
and whether its own cells took the VCD or the default activity were never
kept. The release design has no IR map of its own.

Served-rate RTL
---------------

The ``make signoff`` run on ``ff2116a`` mapped the top after its ECO on
the ``dd8d2f2`` tiles, each tile drawing its own full-load power from the
run's gate-level estimate (6.29 to 6.60 mW). The VCD named 89.3% of the
top's own pins, under the script's 95%, so the top's cells took the
default activity, as the script prints:

.. code-block:: text

   ir_map: power 69.674 mW at full load, 87.092 mW at 1.25 times
   ir_map: VDD worst drop at the tile pins 0.709% at 1.25 times full load, u_stop3
   ir_map: PASS VDD worst drop 1.190% at 1.25 times full load (limit 1.6%), 8.33 mV, clkbuf_0_clk_tap_column0_gate_out at (61.51, 122.85) um, 1421174 nodes
   ir_map: VSS worst drop at the tile pins 0.754% at 1.25 times full load, u_stop1
   ir_map: PASS VSS worst drop 1.182% at 1.25 times full load (limit 1.6%), 8.27 mV, clkbuf_2_3_0_clk_tap_column0_gate_out at (87.21, 121.50) um, 1421174 nodes

With the tile's own 0.286% and 0.298%, the drop at a tile's cells is at
most 1.00% on VDD and 1.05% on VSS, against 3%. The pictures
``ir_top_vdd.png`` and ``ir_top_vss.png`` are now this run's.

Slow-agent RTL
--------------

The ``make signoff SIGNOFF_RECORD=--record`` run on ``3a1d035`` mapped the
top after its ECO on the ``cc27c73`` tiles, each tile drawing its own
full-load power from the run's gate-level estimate (6.20 to 6.55 mW). The
VCD again named 89.3% of the top's own pins, under the script's 95%, so
the top's cells took the default activity:

.. code-block:: text

   ir_map: power 69.928 mW at full load, 87.411 mW at 1.25 times
   ir_map: VDD worst drop at the tile pins 0.688% at 1.25 times full load, u_stop3
   ir_map: PASS VDD worst drop 1.297% at 1.25 times full load (limit 1.6%), 9.08 mV, clkbuf_0_u_counters\/g_stop\[6\].g_counter\[3\].count_clk at (61.94, 125.01) um, 1422163 nodes
   ir_map: VSS worst drop at the tile pins 0.748% at 1.25 times full load, u_stop6
   ir_map: PASS VSS worst drop 1.220% at 1.25 times full load (limit 1.6%), 8.54 mV, FILLER_442_174 at (10.53, 120.42) um, 1422163 nodes

With the tile's own 0.402% and 0.441%, the drop at a tile's cells is at
most 1.09% on VDD and 1.19% on VSS, against 3%. The pictures
``ir_top_vdd.png`` and ``ir_top_vss.png`` are now this run's.
