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

The picture colors the cells by unit as in the placement record, with the
filler cells in grey.

Results
-------

=================================  ==================  ==================
figure                             SS                  FF
=================================  ==================  ==================
setup WNS, TNS (ps)                +5.6, 0             +122.2, 0
hold WNS, TNS (ps)                 +27.9, 0            -7.7, -16.0
clock insertion, min to max (ps)   297.4 to 361.6      175.0 to 232.8
clock skew inside the tile (ps)    64.2                57.8
=================================  ==================  ==================

=================================  ==========================================
figure                             routed tile (``base``)
=================================  ==========================================
cells after routing                23,432 (sign-off count, without fill and
                                   taps), 19,193 logic cells
cell area, utilization             4,659 um2, 69.6% of the 82.08 um core
global route                       0 overflow, 46% of the M2 to M6 capacity
router violations                  0 after eight passes (13,900 after the
                                   first)
wire length, vias                  227,610 um, 318,496
power, static drop                 4.08 mW (workload), 0.30% (2.1 mV)
runtime at 8 threads               tree 1 min, global route 3 min, detailed
                                   route 47 min, final report and GDS 2 min
=================================  ==========================================

Sign-off
--------

``signoff run signoff/ring_stop.toml --out build/signoff_tile_full`` on the
routed tile gave ``SIGNOFF FAIL``: 25 checks passed, ``slack`` and
``record`` failed. Its figures agree with the flow's: setup +4.5 ps at SS,
hold -7.7 ps at FF, mean clock arrival 320 ps at SS, skew 64 ps, port skew
28 ps, clock slew 23 ps.

- ``slack``: hold at FF misses by 7.7 ps on three scan hops in both modes,
  16 ps in all::

     fail hold/func/FF: -0.007667 ns (at least 0),
       gen_queue[4].u_queue/gen_entry[0].stored_data[177]$_DFF_P_/QN to
       gen_queue[4].u_queue/gen_entry[0].stored_data[115]$_DFF_P_/SI;
       3 of 14372 endpoints miss, by 0.01604 ns in all

  Both flops hang on the same queue gate but on different leaf buffers,
  whose arrivals moved apart once the clock nets were routed. The 6 ps hold
  margin of the flow was met on the global-route parasitics.
- ``record``: ``runs/signoff.csv`` has no row for ring_stop yet, so the
  check cannot run. It needs a run with ``--record``.
- ``drc`` passed on 36 of the die's 81 windows. 39,774 markers lie in 13
  rules that stock blocks break too, and are not judged.
- ``lvs`` passed as a trace of metal and vias to the cell pins, since the
  kit has no LVS deck. ``equiv`` and ``rtl`` compare with scan_en at 0 and
  leave scan_out out.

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

We now reorder the chains once the tree is built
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

Hold ECO
--------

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
  of the first detailed route. The routed tile and its views are therefore
  the ``base`` ones, with the hold miss above.

Not met or not checked
----------------------

- Hold at FF, 7.7 ps on three SI pins, as above. The ECO that covers it
  has not finished.
- Insertion inside the tile, 361.6 ps at SS against 350.
- ``record`` needs a recorded row.
- The Liberty views model the functional mode only (scan_en at 0).
- The flow's IR figure in the final report is at SS supply and was not
  used. The sign-off drop above is at the workload's power.
