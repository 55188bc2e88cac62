Static IR drop of the routed tile
=================================

The routed stop tile holds its share of the IR budget on both rails. The
specification allows 3% at 1.25 times full-load power, of which 0.8% falls
inside the tile. On the frozen tile (route r5) the map reads 0.505% on VDD
and 0.599% on VSS, with the grid fed at the tile's M6 supply pins where the
top's M7 straps will land::

   ir_map: 93224 of 94548 pins (98.6%) from build/power/gates_out/workload/u_stop0.vcd, scope u_stop0
   ir_map: power 6.030 mW at full load, 7.537 mW at 1.25 times
   ir_map: PASS VDD worst drop 0.505% at 1.25 times full load (limit 0.8%), 3.54 mV, output3528
   ir_map: PASS VSS worst drop 0.599% at 1.25 times full load (limit 0.8%), 4.20 mV, clkbuf_leaf_5_u_slot/payload_clk

Its activity is the gate-level run of the routed tile netlists
(``make power-estimate POWER_ACTIVITY=gates POWER_TILE_STAGE=6_final
POWER_OUT=build/power/gates_out``).

On the ECO'd r6 tile, with u_stop0's VCD of run 7 (``runs/power.rst``,
98.5% of the pins named), the map reads 0.444% on VDD and 0.558% on VSS::

   ir_map: power 5.730 mW at full load, 7.162 mW at 1.25 times
   ir_map: PASS VDD worst drop 0.444% at 1.25 times full load (limit 0.8%), 3.11 mV, output3574 at (82.92, 25.11) um
   ir_map: PASS VSS worst drop 0.558% at 1.25 times full load (limit 0.8%), 3.90 mV, output3480 at (82.92, 56.70) um

The worst points are output port buffers on the east edge. The pictures
``ir_vdd.png`` and ``ir_vss.png`` were from this r6 run until the first
release run replaced them (r10 and the first release run, below). The
sections below describe the first run, before RTL freeze, which measured
0.566% and 0.693%.

Run
---

``make ir-map`` runs ``flow/lib/ir_map.tcl`` in OpenROAD at two threads. It
reads the inputs below, reports the power, solves each rail with
``analyze_power_grid``, writes the voltage maps and a picture of each rail,
and prints one PASS or FAIL line per rail. The limit is read from the
tile's limits file. ``IR_ODB`` names another database, so the same target
will take the top once it is routed. The run takes about one minute.

===================  ==========================================================
Input                File
===================  ==========================================================
Database             ``build/ring_stop/results/asap7/ring_stop/base/6_final.odb``
Parasitics           ``6_final.spef`` of the same run (RCX), read with ``read_spef``
Constraints          ``6_final.sdc``
Liberty              TT, LVT and SLVT, as in the power estimate
Activity             ``build/power/gates_out/workload/u_stop0.vcd``, scope ``u_stop0``
Supply               0.70 V, ideal sources on the 15 M6 pin straps of each rail
===================  ==========================================================

Every core cell of the database must have a Liberty cell, and at least 95%
of the pins must take their activity from the VCD, or the script fails.

Activity
--------

The activity is the bench's full-load run (``ring_tb`` run ``workload``,
every agent offering, uniform destinations, random payload), simulated at
gate level and cut to the measurement window of 331.9 to 2217.9 ns. It is
run 3 of the power estimate (``runs/power.rst``), made with::

   make power-estimate POWER_ACTIVITY=gates POWER_TILE_STAGE=4_cts POWER_OUT=build/power/gates_out

That simulation used the tile's clock tree netlist (``4_cts``), not the
routed one. Its names match 90,141 of the routed tile's 92,707 pins
(97.2%). The other 2,566 pins belong to cells added after clock tree
synthesis and get activity propagated by the tool. A gate-level run of the
routed netlist was not made, because its Verilator build alone takes about
13 minutes. Sign-off's own activity file was not used.

Power and scaling
-----------------

=========================  ===========
Load                       Power (mW)
=========================  ===========
Full load (u_stop0)        6.290
1.25 times full load       7.862
=========================  ===========

A static solution is linear in the load current, so each grid is solved at
full load and every drop is multiplied by 1.25. The voltage files
(``build/ir/ring_stop/VDD.voltage.csv`` and ``VSS.voltage.csv``) hold the
full-load voltages. The PASS and FAIL lines and the pictures are at 1.25
times.

Results
-------

====  ==============  ================  ===============================================  ======
Rail  Full load (mV)  1.25 times        Worst node (um)                                  Result
====  ==============  ================  ===============================================  ======
VDD   3.17            0.566% (3.96 mV)  ``output3302`` (ring_out[22]) at (82.92, 24.57)  PASS
VSS   3.88            0.693% (4.85 mV)  ``FILLER_117_1516`` at (83.00, 32.94)            PASS
====  ==============  ================  ===============================================  ======

The script's own lines::

   ir_map: 90141 of 92707 pins (97.2%) from build/power/gates_out/workload/u_stop0.vcd, scope u_stop0
   ir_map: power 6.290 mW at full load, 7.862 mW at 1.25 times
   ir_map: PASS VDD worst drop 0.566% at 1.25 times full load (limit 0.8%), 3.96 mV, output3302 at (82.92, 24.57) um, 97495 nodes
   ir_map: PASS VSS worst drop 0.693% at 1.25 times full load (limit 0.8%), 4.85 mV, FILLER_117_1516 at (83.00, 32.94) um, 97495 nodes

The tool's own worst drops (``Worstcase IR drop: 3.17e-03 V`` on VDD and
``3.88e-03 V`` on VSS) agree with the worst nodes of the voltage files.
Both rails are worst at the east edge, among the ring_out port buffers,
between 24 and 38 um from the south edge. The margin to the limit is
0.234% on VDD and 0.107% on VSS.

.. image:: ir_vdd.png
   :width: 45%

.. image:: ir_vss.png
   :width: 45%

VDD on the left, VSS on the right, north up. Both pictures were drawn by
``make ir-map`` in the first release run (r10's tile after its ECO, last
section), not for this first run. Each pixel block is a bin of 0.5 um holding the worst drop
of its cell supply pins, coloured from blue (no drop) to red (0.8% at
1.25 times). White would mark a bin over the limit. Grey bins hold no cell
supply pin.

Sign-off's own IR check on the same database (``signoff_tile_m16``) gives
0.25% on VDD and 0.31% on VSS at 4.10 mW, the power of its own workload
activity. The full load of this run comes to 6.29 mW from the bench's VCD, and the two
runs share no activity source.

Checks seen to fail
-------------------

``make ir-map-cases`` runs each case of ``tests/cases/ir_*.tcl`` on the
same inputs, and all three failed as expected:

======================  ==============================================  ===========================================
Case                    Change                                          Line
======================  ==============================================  ===========================================
``ir_limit_tight``      Limit of 0.05%                                  ``FAIL VDD worst drop 0.566%``
``ir_west_straps``      M5 straps kept only in the west 20 um           ``FAIL VDD worst drop 17.206%``,
                                                                        ``FAIL VSS worst drop 19.986%``
``ir_no_straps``        Every M5 strap removed                          ``FAIL VDD grid not solved: PSM-0069``
======================  ==============================================  ===========================================

A missing input also fails, for example ``make ir-map
IR_VCD=build/power/none.vcd`` prints ``ir_map: FAIL no file
build/power/none.vcd (IR_VCD)``.

What is left
------------

- The top is not routed, so its share (1.6% at 1.25 times, from the bumps
  to the tile pins) and the 3% total are not measured. The tile pins are
  taken as ideal sources here.
- The C4 bump array (40 um pitch, alternating VDD and VSS on M9) is not
  modelled. It enters when ``IR_ODB`` names the top's routed database and
  the top's grid is fed at the bump positions.
- Only the typical corner (TT, 0.70 V) was run.
- The activity comes from the clock tree netlist with zero-delay cells, so
  glitch power is missing and 2.8% of the pins carry propagated activity.
- Only ``u_stop0`` was mapped. The other seven stops were not.

r10 and the first release run
-----------------------------

The release run (``make signoff`` from a clean checkout of ``3b366de``,
started at 07:37 UTC on 25 December 2026) was to map the tile after its
ECO, fed at its M6 pins, with u_stop0's full-load activity from its own
gate-level power estimate::

   make ir-map LEVEL=ring_stop IR_VCD=build/power/gates_top_final_out/workload/u_stop0.vcd

It was stopped at 11:37 UTC inside the tile's ECO, before its power
estimate (Power estimate of the three workloads, r10 and the first release run), so no map
was made and no picture written. The last map of the routed tile is r10's
(Own sign-off scripts: first runs, The second whole run, r10):

====  ==================  ======  ======
Rail  Worst, 1.25 times   Limit   Result
====  ==================  ======  ======
VDD   0.500%              0.8%    PASS
VSS   0.504%              0.8%    PASS
====  ==================  ======  ======

r10's build folder was lost with its machine, so the place and cause of
its worst drops, the power that fed its map and its pictures were never
kept.

The same run, taken up again on ``7a3fd1b`` after the host had stopped it
(``release-1.0.rst``), reached the map at 23:01 UTC, on the tile after
its ECO (the r10 tile, rebuilt figure for figure):

.. code-block:: text

   ir_map: 93799 of 95201 pins (98.5%) from build/power/gates_top_final_out/workload/u_stop0.vcd, scope u_stop0
   ir_map: power 5.800 mW at full load, 7.250 mW at 1.25 times
   ir_map: PASS VDD worst drop 0.500% at 1.25 times full load (limit 0.8%), 3.50 mV, u_slot/hold4168 at (82.86, 33.21) um, 101395 nodes
   ir_map: PASS VSS worst drop 0.504% at 1.25 times full load (limit 0.8%), 3.53 mV, output3477 at (82.92, 57.24) um, 101395 nodes

r10's two figures again. Both worst points lie on the east edge among the
``ring_out`` port buffers, as in r6: a hold buffer of the slot logic on
VDD and an output buffer on VSS. ``ir_vdd.png`` and ``ir_vss.png`` were
these maps until the served-rate run replaced them.

Served-rate RTL
---------------

The ``make signoff`` run on ``ff2116a`` mapped the ``dd8d2f2`` tile after
its ECO with u_stop0's full-load VCD from the run's own power estimate:

.. code-block:: text

   ir_map: 93204 of 94656 pins (98.5%) from build/power/gates_top_final_out/workload/u_stop0.vcd, scope u_stop0
   ir_map: power 6.030 mW at full load, 7.537 mW at 1.25 times
   ir_map: PASS VDD worst drop 0.286% at 1.25 times full load (limit 0.8%), 2.00 mV, FILLER_175_691 at (38.45, 48.33) um, 100724 nodes
   ir_map: PASS VSS worst drop 0.298% at 1.25 times full load (limit 0.8%), 2.09 mV, clkbuf_1_1__f_entry_clk at (38.39, 48.06) um, 100724 nodes

The drop is 0.29% where r10 read 0.50% on about the same power, and the
worst point has moved from the east edge's port buffers to the middle of
the tile. Why the east edge no longer leads was not examined. The pictures
``ir_vdd.png`` and ``ir_vss.png`` are now this run's.

Slow-agent RTL
--------------

The ``make signoff SIGNOFF_RECORD=--record`` run on ``3a1d035`` mapped the
``cc27c73`` tile after its ECO's second round with u_stop0's full-load VCD
from the run's own power estimate:

.. code-block:: text

   ir_map: 96262 of 97694 pins (98.5%) from build/power/gates_top_final_out/workload/u_stop0.vcd, scope u_stop0
   ir_map: power 6.030 mW at full load, 7.537 mW at 1.25 times
   ir_map: PASS VDD worst drop 0.402% at 1.25 times full load (limit 0.8%), 2.82 mV, output3455 at (82.92, 59.67) um, 98605 nodes
   ir_map: PASS VSS worst drop 0.441% at 1.25 times full load (limit 0.8%), 3.08 mV, output3455 at (82.92, 59.40) um, 98605 nodes

The worst point of both rails is again an output port buffer on the east
edge, as in r6 and r10, at the same power as the served-rate map. Why
that run's worst point lay in the middle of the tile was not examined.
The pictures ``ir_vdd.png`` and ``ir_vss.png`` are now this run's.
