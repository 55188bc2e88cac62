Power estimate of the three workloads
=====================================

The ring's standard-cell power was estimated for the three workloads of the
specification at the typical corner (TT, 0.70 V), which is the corner that
the sign-off power check uses by default. The tile is the QUEUE_DEPTH 3
database with placement parasitics, and the top is its synthesized netlist
with the eight tiles as black boxes. Activity comes from ``ring_tb``, runs
``workload`` (full load), ``idle`` and ``neighbor`` (the pair), each over
the measurement window that the bench prints:

===========  ===================  ===========================================
Run          Window (ns)          Cycles
===========  ===================  ===========================================
workload     331.9 to 2217.9      2,000, after 300 cycles of warm-up traffic
idle         143.3 to 2029.3      2,000, token only, from 100 cycles after
                                  reset
neighbor     237.6 to 1180.6      1,000, stops 0 to 1 and 4 to 5 at 1.0 each
===========  ===================  ===========================================

The specification's limits are 15% of full load for idle and 40% for the
pair. **The pair fails in every estimate. Idle passes only on the placed
tile without its clock tree, and fails once the tree is counted.**

Runs, at two threads, with the RTL and scripts of commit ``7665db4``:

===  ============================================================  ==========  ===========
No.  Command                                                       Tile        Activity
===  ============================================================  ==========  ===========
1    ``make power-estimate``                                       3_place     RTL
2    ``make power-estimate POWER_TILE_STAGE=4_cts                  4_cts       RTL
     POWER_OUT=build/power/cts``
3    ``make power-estimate POWER_ACTIVITY=gates                    4_cts       gate-level
     POWER_TILE_STAGE=4_cts POWER_OUT=build/power/gates_out``
===  ============================================================  ==========  ===========

Run 1 is the placed estimate that the plan asks for. Runs 2 and 3 use the
tile's clock tree database (``4_cts.odb``, with its clock tree, hold
buffers and dummy loads) as it stood when these runs were made.

Results
-------

=====  ==========  ==========  ==========  ==============  ==============
Run    Full (mW)   Idle (mW)   Pair (mW)   Idle ratio      Pair ratio
=====  ==========  ==========  ==========  ==============  ==============
1      56.00       7.80        26.71       13.9% (PASS)    47.7% (FAIL)
2      68.70       12.87       34.99       18.7% (FAIL)    50.9% (FAIL)
3      59.17       12.09       31.22       20.4% (FAIL)    52.8% (FAIL)
=====  ==========  ==========  ==========  ==============  ==============

Run 1 by level, in mW:

=========  =============  =======  =====  =====  ========  =========  =======  =========
Workload   One tile       8 tiles  Top    Total  Internal  Switching  Leakage  Port nets
=========  =============  =======  =====  =====  ========  =========  =======  =========
workload   5.80 to 6.16   48.22    7.78   56.00  30.06     22.28      0.31     3.36
idle       0.63           5.02     2.78   7.80   5.54      0.96       0.36     0.95
neighbor   0.68 to 5.57   22.39    4.32   26.71  15.36     8.87       0.35     2.13
=========  =============  =======  =====  =====  ========  =========  =======  =========

Run 3 by level, in mW:

=========  =============  =======  =====  =====  ========  =========  =======  =========
Workload   One tile       8 tiles  Top    Total  Internal  Switching  Leakage  Port nets
=========  =============  =======  =====  =====  ========  =========  =======  =========
workload   6.22 to 6.52   51.19    7.98   59.17  33.68     22.06      0.41     3.03
idle       1.18           9.40     2.69   12.09  8.88      2.24       0.47     0.50
neighbor   1.22 to 6.58   26.92    4.30   31.22  18.89     10.12      0.46     1.75
=========  =============  =======  =====  =====  ========  =========  =======  =========

"Port nets" is the switching of nets that an input port drives, which has no
driving cell in either level and is added from the port's activity and the
net's capacitance. On the placed tile it is mostly the ideal clock net.

The script's own lines for run 3 (``build/power/gates_out/summary.txt``)::

   FAIL idle: 20.4% of workload (limit 15%)
   FAIL neighbor: 52.8% of workload (limit 40%)

Where the power goes
--------------------

Largest consumers in run 3, over all stops and the top:

===================================================  ==========  ==========
Consumer                                             Idle (mW)   Pair (mW)
===================================================  ==========  ==========
ring_stop clock tree buffers                         5.46        5.97
ring_top ``u_counters`` count registers              1.69        1.70
ring_stop ``u_order`` logic (bounce tracker)         1.08        1.08
ring_stop queue control (full, pointers, enables)    0.90        0.90
ring_stop ``u_order`` ``source_count``               0.34        0.34
ring_stop port buffers                               0.02        3.00
ring_stop ``u_inject`` logic (parity, skid mux)      0.01        1.75
ring_stop ``u_slot`` ring stage payload              0.01        1.40
ring_stop ``u_eject`` entries                        0.01        1.38
ring_stop ``u_inject`` skid buffer entries           0.01        1.35
ring_stop ``u_slot`` logic                           0.01        1.34
ring_stop ``u_eject`` logic (parity check, mux)      0.01        1.15
===================================================  ==========  ==========

Three things set the idle floor:

- The free-running clock trunk of each tile costs 0.68 mW, about twice as
  much as the flops that it clocks. It carries the delay buffers in front of the tracker gate
  and the dummy loads that balance the gated branches against it.
- The 40 count registers of the top (1,280 flops) sit on the free clock and
  load only on events. A gate for each counter, enabled by its event, would
  save about 1.6 mW in every workload.
- The bounce tracker's position counter runs every cycle and its lookahead
  logic follows it, 0.13 mW a tile, although the tracker is empty. Holding
  the lookahead while no entry is valid would remove most of it.

The pair is the harder limit. With idle taken out of both, the pair still
spends 41% of the full-load dynamic power (run 3: 19.1 mW against 47.1 mW).
Both workloads move two flits a cycle, four hops each at full load and one
in the pair, so a flit's fixed work costs about 4.6 pJ and a hop about
4.4 pJ. The plan assumed the fixed work to be well below one hop. It is the
agent port buffers, the parity generation and skid multiplexer in
``u_inject`` (0.9 mW a sending stop), the parity check and output
multiplexer in ``u_eject`` (0.6 mW a receiving stop), and the skid and
ejection entries. The register loads that the plan counted are only part of
it. Removing the idle floor alone therefore cannot bring the pair under 40%.

QUEUE_DEPTH 3
-------------

The third entry of each queue (1,827 cells a tile, registers and clock
gates) costs 0.74 mW at full load, 0.21 mW in the pair and 0.04 mW idle,
over all eight tiles of run 1. Without them the ratios of run 1 become 14.0%
and 48.0%, so depth 2 misses the pair ratio by the same margin. The ratio is
set by the fixed work of a flit and the idle floor, and neither depends on
the depth. **The estimate does not rule out QUEUE_DEPTH 3**, and the depth
stays with the cell count. This figure was taken once on the run 1 database
and VCDs. It leaves out the narrower queue-head multiplexer that depth 2
would also bring.

How the estimate is made
------------------------

- The bench runs unchanged under ``tests/power/power_tb.sv``, which only adds
  a VCD of ``dut``. Verilator needs ``-fno-gate`` to build it with tracing,
  because it otherwise stops with an internal error (V3Localize) at the
  bench's fork of ``run_clk``. The RTL and gate-level benches both pass and
  print the sign-off figures (1.980 and 1.000 flits per cycle).
- With RTL activity, ``power_map.tcl`` lists the netlist pins whose value
  the RTL gives: every register output (QN, the register's inverse), clock
  gate output, input port and the driver of each net that kept its RTL name.
  ``power_vcd.py`` writes the RTL waveforms under these pin names, cut to
  the window, one file for each of ``u_stop0`` to ``u_stop7`` and one for
  the top, and ``power_report.tcl`` reads each with ``read_vcd -scope``.
- Registers, clock gates and input ports are the only places where RTL
  activity enters the netlist, and the tool propagates the rest from them.
  The script fails unless every one of them is annotated (100%).
- A gate-level VCD carries the netlists' own names and needs no map. It is
  held to 95% of the leaf pins, the share that sign-off asks of its own
  gate-level workload.
- The script also fails on a missing VCD or scope, and on a bench run
  without ``BENCH PASS``.

Annotation:

===========================  ===========================  =======================
Run and level                Sources or pins              Nets annotated
===========================  ===========================  =======================
1, ring_stop                 7,766 of 7,766 sources       12,569 of 21,709
2, ring_stop                 7,766 of 7,766 sources       12,569 of 23,303
1 and 2, ring_top            6,075 of 6,075 sources       8,487 of 17,723
3, ring_stop                 98.4% of the pins            all but the gated
                                                          clock buffers
3, ring_top                  100% of the pins             17,723 of 17,723
===========================  ===========================  =======================

Eight register outputs of the top (``dst_hold``) drive only the tiles'
black-box pins. They are read from the VCD, but the tool keeps them out of
its activity graph, so their small switching is missing from runs 1 and 2.
In run 3 the clock buffers below the tile's clock gates are not found by
name, because their names hold a slash. Their activity is propagated from
the annotated gate outputs instead.

Frozen RTL, routed netlists (r5)
--------------------------------

The same bench workloads, run at gate level on the routed netlists of the
frozen RTL with their extracted SPEF, at two threads:

===  ==========================================================================  =================  ===============
No.  Command                                                                     Tile               Top
===  ==========================================================================  =================  ===============
4    ``make power-estimate POWER_ACTIVITY=gates POWER_TILE_STAGE=6_final``        routed r5, SPEF    synthesized
     with ``POWER_OUT=build/power/gates_out``
5    the same with ``POWER_TOP_STAGE=6_final``                                    routed r5, SPEF    routed r5, SPEF
     and ``POWER_OUT=build/power/gates_top_final_out``
===  ==========================================================================  =================  ===============

=====  ==========  ==========  ==========  ==============  ==============
Run    Full (mW)   Idle (mW)   Pair (mW)   Idle ratio      Pair ratio
=====  ==========  ==========  ==========  ==============  ==============
4      57.08       7.14        24.62       12.5% (PASS)    43.1% (FAIL)
5      68.23       9.25        29.58       13.6% (PASS)    43.3% (FAIL)
=====  ==========  ==========  ==========  ==============  ==============

Run 5 by level, in mW:

=========  =============  =======  =====  =====  ========  =========  =======  =========
Workload   One tile       8 tiles  Top    Total  Internal  Switching  Leakage  Port nets
=========  =============  =======  =====  =====  ========  =========  =======  =========
workload   6.20 to 6.48   50.89    17.34  68.23  36.89     28.29      0.40     2.64
idle       0.83           6.67     2.58   9.25   6.75      1.97       0.47     0.07
neighbor   0.88 to 5.88   22.34    7.24   29.58  17.13     10.61      0.46     1.38
=========  =============  =======  =====  =====  ========  =========  =======  =========

The routed top draws 17.3 mW at full load against 6.2 mW as synthesized:
its clock trunk and trees, the link buffers and the channel wires. Idle
passes in both runs. The pair misses the 40% limit by 3.1 to 3.3 points in
both, since each stop's clock tree (76% of idle power in run 4) runs in all
eight stops whatever the load (R5). Run 5 is the figure of record for the
routed design.

Both runs read the r5 tile before its ECO. ``POWER_TILE_STAGE=6_final`` now
reads the ECO'd tile (21 cells changed), and the runs were not repeated
on it.

What the estimate leaves out
----------------------------

- Runs 1 and 2 use RTL activity. About 42% of the tile's nets get
  propagated activity, which overstates the combinational logic: the
  ``u_inject`` and ``u_eject`` logic and the tracker lookahead cost 1.6 to
  2.5 times as much as in run 3.
- Run 3 simulates the cells with zero delay, so glitches are not counted.
  Its tile netlist is the clock tree database. The routed tile
  (``6_final``) was not run, and ``power_report.tcl`` estimates placement
  parasitics rather than reading the routed SPEF.
- Run 1 has no clock tree, and no wire on the ideal clock nets, only their
  pin load.
- The top has no placement, no wire load and no clock tree in any run. Its
  clock pin load is counted (0.44 mW idle). A tree like the tile's would add
  about 3 uW for each of its 1,740 registers outside the link payload gates,
  some 5 mW in every workload, which raises both ratios further.
- Parasitics are placement estimates from the platform's ``setRC.tcl``, not
  extracted. The link nets in the channels are not counted.
- Only the typical corner was run.

Checks seen to fail
-------------------

``make power-estimate-cases`` runs two deliberately wrong inputs from
``tests/cases/``, and both failed as expected:

- ``power_missing_stop.mk`` asks for a ninth stop::

     power_vcd: FAIL no scope power_tb.bench.dut.u_stop8 in build/power/sim/workload.vcd

- ``power_wrong_instances.mk`` takes the tiles' activity from the link
  registers::

     power_report: FAIL u_stop0: 7763 activity sources are not in
     build/power/cases/power_wrong_instances/workload/u_stop0.vcd,
     first gen_queue[0].u_queue/full[0]$_SDFF_PN0_/QN

The gate-level pin share failed twice while run 3 was set up. The first
gate-level VCD left out every cell named ``_123_``, which Verilator traces
only with ``--trace-underscore``::

   power_report: FAIL ring_top: 22.63874881031862% of the pins from
   build/power/gates_out/workload/ring_top.vcd, under 95%

With that option, and the tiles' black-box pins left out of the count, the
top reached 87.7%, because the count still held the flops' internal state
pins. Those are now left out too, and the top reaches 100%.

The ratio check failed on the real figures above.

Gate-level activity for sign-off
--------------------------------

Sign-off asks for activity from gate-level runs of each workload on the
routed netlists. The only cell models on this machine are those of the
flow's asap7 platform (``verilog/stdcell``), RVT only and built on UDP
tables. Verilator does not read UDP tables, and Icarus does not parse
``ring_tb`` or ``ring_ref``. The PDK holds no Verilog models. So
``power_cells.py`` writes Verilator models of the LVT and SLVT cells from
the TT Liberty functions (402 cells, all but ``DFFASRHQNx1``, which the
netlists do not use). ``make power-gate-sim`` builds the bench with the
top's netlist and the tile's netlist from ``POWER_TILE_STAGE``, and run 3
uses it. At sign-off the same command takes ``POWER_TILE_STAGE`` of the
routed tile, and the top's routed netlist in place of its synthesized one.

==================================  =========================================
Step                                Time at two threads
==================================  =========================================
Verilator build                     12.8 min, 4.8 GB
``workload`` run                    37 s, 275 MB of VCD
``idle`` run                        49 s, 93 MB
``neighbor`` run                    35 s, 131 MB
Cut and split of one VCD            1 to 2 min, about 5 min for ``workload``
Power of 8 tiles and the top        3 to 8 min for each workload
==================================  =========================================

Flow-through injection (R5, after RTL freeze)
---------------------------------------------

Run 5 leaves the pair at 43.3% against 40%, and with idle taken out the
pair still spends 41% of full load's dynamic power. Counting 272-bit
register loads gives the same answer: at full load every slot is full, so
two flits a cycle cost 2 x (skid + ejection entry) + 16 ring-stage and link
loads, 20 in all, while the pair costs 2 x (skid + ejection entry) + 2 x 2,
8 in all, which is 40% before idle power, port buffers and parity trees.
The RTL therefore changes after freeze, with this estimate as its reason.

Two ways take a 272-bit load off a flit's fixed path. A flow-through
ejection would drive agent_out from ring_in while the ejection buffer is
empty, but agent_out_valid must come from a register (interface, Agent
ports), and the path would cross the tile from the link register to the
agent within one cycle. A flow-through injection keeps both port contracts:
a transfer that finds the skid buffer empty, no queue chosen, its
destination not held and its slot usable goes from agent_in straight to
the insert multiplexer, and loads neither skid entry nor queue entry. The
injection is the change (specification, Injection).

Its cost is timing at the port. The insert now follows agent_in, which
arrives 420 ps after the clock, so the design keeps the late signal at the
last gate of each path: the destination selects one registered bit
(``port_open``, the held test by destination), the queues, the round robin
and the reservation's token fields take the insert of a buffered candidate
only, and the skid buffer's next head is masked by the flow-through insert
at its end. At placement, with ideal clocks and no setup repair yet, the
worst path went from -337.5 ps (first draft) to -67.4 ps, most of it an
undersized input buffer on ``agent_in_data[258]`` (136.6 ps slew) that the
tree stage's repair resizes.

Estimate at placement, gate-level activity from the bench's three workloads
on the placed tile netlist and the synthesized top, with the tiles without
their clock tree (``make power-estimate POWER_ACTIVITY=gates
POWER_TILE_STAGE=3_place POWER_OUT=build/power/gates_place``):

==================================  ==========  ==========  ==========  ===========  ===========
RTL                                 Full (mW)   Idle (mW)   Pair (mW)   Idle ratio   Pair ratio
==================================  ==========  ==========  ==========  ===========  ===========
frozen (``254a55d``)                42.00       1.83        15.41       4.4%         36.7%
flow-through injection              42.71       1.94        13.54       4.6%         31.7%
==================================  ==========  ==========  ==========  ===========  ===========

By consumer, all eight stops, in mW (frozen, then flow-through):

=====================================  ==============  ==============
Consumer                               Pair            Full load
=====================================  ==============  ==============
``u_inject`` skid head entry           1.47 to 0.15    1.52 to 1.21
``u_inject`` logic                     1.20 to 0.47    1.47 to 1.43
``u_inject`` head clock gate           0.14 to 0.00
``u_arbiter`` logic                    0.44 to 0.50    1.01 to 1.83
``u_arbiter`` ``port_open``            0 to 0.09       0 to 0.09
port buffers                           2.51 to 2.75    7.29 to 7.12
=====================================  ==============  ==============

The pair loses 1.86 mW. Full load gains 0.71 mW, because at 0.25 flits a
cycle a stop's skid buffer is mostly empty, so the transfer's data reaches
the candidate multiplexer every time, whether or not its slot is free. On
run 5's routed figures the same changes would give a pair of about 27.7 mW
against 68.9 mW, 40.2%, so the injection alone does not reach the limit,
and the idle floor goes next.

Clock tree of the tile
----------------------

The idle floor is the tile's free clock tree: 0.68 mW of a tile's 0.83 mW
in run 5. On the frozen RTL's tree database the free part holds 73
buffers, 64 of them BUFx16f, for 65 registers and 12 clock gates. 48 of
them are delay buffers in six chains (15 in front of the free registers,
9 and 11 in front of the queue control gates, 8 in front of the skid
buffer's gates), which the builder inserts to balance those branches
against the ones behind two gates, each about 20 ps and 8 to 9.5 uW. The
leaves of the gated branches also carry 610 dummy loads.

The tree stage now changes both (``flow/ring_stop/config.mk``,
``flow/ring_stop/clock_delay.tcl``):

- ``-dont_use_dummy_load``. On a probe of the frozen RTL's placement the
  tree's cells went from 1,448 to 838, and the latest register at SS moved
  by less than 1 ps (419.8 to 419.9 ps against 314.6 to 319.1 at the
  earliest).
- Each delay chain keeps its last buffer, which drives the branch, and the
  others become BUFx2 or BUFx4f until the chain's delay at SS, timed to the
  outputs of the cells it drives, is within 4 ps of the builder's. Wire
  parasitics are estimated again before every measurement, because
  ``replace_cell`` drops those of the nets that it touches: without that
  the first match was 42 ps short once estimated again. A chain that
  cannot be matched is kept as built (two of six in the run below).

Both, with the flow-through RTL (``a8835fb``) and ring_in's 50 ps hold
budget, against the frozen RTL on its own tree, at the same stage and with
the same gate-level bench runs (``make power-estimate POWER_ACTIVITY=gates
POWER_TILE_STAGE=4_cts POWER_OUT=build/power/gates_cts``, in a checkout of
each commit):

==================================  ==========  ==========  ==========  ===========  ===========
Tree database                       Full (mW)   Idle (mW)   Pair (mW)   Idle ratio   Pair ratio
==================================  ==========  ==========  ==========  ===========  ===========
frozen RTL, stock tree              54.69       7.14        23.73       13.0%        43.4%
flow-through RTL, this tree         52.82       5.12        19.15       9.7%         36.3%
==================================  ==========  ==========  ==========  ===========  ===========

The tiles' share, all eight stops, in mW (frozen, then this change):

=====================================  ==============  ==============  ==============
Consumer                               Idle            Pair            Full load
=====================================  ==============  ==============  ==============
clock tree buffers                     5.46 to 3.36    5.95 to 3.69    6.54 to 4.02
``u_inject`` skid head entry           0.00            1.50 to 0.15    1.54 to 1.24
``u_inject`` logic                     0.00            1.20 to 0.48
hold buffers                           0.00            0.61 to 0.52    1.42 to 0.94
port buffers                                           2.57 to 2.97    7.39 to 8.05
``u_arbiter`` logic                                    0.44 to 0.52    1.01 to 1.90
=====================================  ==============  ==============  ==============

The frozen RTL's figures at this stage are within 1 point of its routed run
4 (43.1%), which read the same top. The routed tile's figures are below.

Routed tile of the flow-through RTL (run 6)
-------------------------------------------

Run 6 is run 4 again on the routed r6 tile (``a8835fb``) with its
extracted SPEF and the synthesized top: ``make power-estimate
POWER_ACTIVITY=gates POWER_TILE_STAGE=6_final
POWER_OUT=build/power/gates_final``.

=====  ==========  ==========  ==========  ==============  ==============
Run    Full (mW)   Idle (mW)   Pair (mW)   Idle ratio      Pair ratio
=====  ==========  ==========  ==========  ==============  ==============
4      57.08       7.14        24.62       12.5% (PASS)    43.1% (FAIL)
6      55.12       5.14        19.76       9.3% (PASS)     35.9% (PASS)
=====  ==========  ==========  ==========  ==============  ==============

One tile draws 0.58 mW idle (0.83 mW in run 5) and 5.99 to 6.29 mW at full
load. Sign-off's own power check on r6 gives 3.52 mW for the tile's
workload run at TT (3.83 mW on the frozen RTL after its ECO).

Both ratios now pass with the synthesized top, which is what run 4 read.
The routed top is not rebuilt on the new tile, so the figure of record
(run 5's kind, both levels routed with SPEF) is still open. Run 5 added
11.2 mW at full load, 2.1 mW idle and 5.0 mW in the pair for the routed
top's trunk, link buffers and channel wires. The same amounts on run 6
would give idle 10.9% and the pair 37.3%, inside both limits, but that is
an estimate and not a gate-level run of the routed top.

Both levels routed, flow-through RTL (run 7)
--------------------------------------------

Run 7 is run 5's kind on the r6 design: the ECO'd r6 tile and the r6b top
(``runs/ring_top/r6_route.rst``), both routed with their extracted SPEF,
gate-level bench runs at two threads (``make power-estimate
POWER_ACTIVITY=gates POWER_TILE_STAGE=6_final POWER_TOP_STAGE=6_final
POWER_OUT=build/power/gates_top_final NUM_CORES=12``, flow of
``95010a8``). The gate-level VCD matched 98.5% of u_stop0's leaf pins and
ports (23,862 of 24,563 nets annotated) and 99.4% of the top's (26,554 of
31,234 nets annotated, the rest propagated), over the bench's windows of
the workload, idle and neighbour runs.

=====  ==========  ==========  ==========  ==============  ==============
Run    Full (mW)   Idle (mW)   Pair (mW)   Idle ratio      Pair ratio
=====  ==========  ==========  ==========  ==============  ==============
5      68.23       9.25        29.58       13.6% (PASS)    43.3% (FAIL)
7      66.25       7.12        24.72       10.8% (PASS)    37.3% (PASS)
=====  ==========  ==========  ==========  ==============  ==============

Run 7 by level, in mW:

=========  =============  =======  =====  =====  ========  =========  =======  =========
Workload   One tile       8 tiles  Top    Total  Internal  Switching  Leakage  Port nets
=========  =============  =======  =====  =====  ========  =========  =======  =========
workload   5.99 to 6.29   48.92    17.33  66.25  35.41     27.89      0.40     2.56
idle       0.58           4.68     2.45   7.12   4.93      1.67       0.48     0.05
neighbor   0.64 to 4.20   17.49    7.23   24.72  13.88     9.04       0.47     1.33
=========  =============  =======  =====  =====  ========  =========  =======  =========

Both ratios are met on the routed netlists with SPEF, which closes R5. The
estimate at the end of run 6 (idle 10.9%, pair 37.3%) came within
0.1 point. The largest consumers in the pair are the tiles' clock trees
(3.72 mW), their port buffers (3.19 mW), the ring stage payload
(1.24 mW) and the ejection head entry (1.19 mW). The routed top draws
17.3 mW at full load, as at r5. Its tree stage added 2,602 hold buffers,
most of them on scan inputs; the top's repair buffers take 4.09 mW at full
load and 0.86 mW in the pair, and were not broken down further.

After the top's ECO (``runs/ring_top/r6_route.rst``, ECO on r6b), the same
command with ``POWER_OUT=build/power/gates_top_final_out`` on the ECO's
database, flow of ``fa9c881``, gave the figures of run 7 to the
microwatt in every column of the tables above. The ECO's ten buffers and
its resized inverter sit on scan-enable and register-port address nets.

r10 and the first release run
-----------------------------

The release run (``make signoff`` from a clean checkout of ``3b366de``
with an empty build folder, started at 07:37 UTC on 25 December 2026) was
to give release 1.0's power figures once both levels were routed and
through their ECOs, with::

   make power-estimate POWER_ACTIVITY=gates POWER_TILE_STAGE=6_final POWER_TOP_STAGE=6_final \
     POWER_OUT=build/power/gates_top_final_out NUM_CORES=12

It never reached that step. The run was stopped at 11:37 UTC during the
second detailed-route session of the tile's ECO, so neither level was
finished, and no gate-level bench run, VCD or power figure came from it
(Release 1.0, First release run, 25 December 2026). Its log ends with::

   == ring_stop-views
   make: *** [Makefile:235: signoff] Terminated

=============  ==========  ==========  ==========  ============  ============
Run            Full (mW)   Idle (mW)   Pair (mW)   Idle ratio    Pair ratio
=============  ==========  ==========  ==========  ============  ============
7              66.25       7.12        24.72       10.8% (PASS)  37.3% (PASS)
r10            66.757      not kept    not kept    10.8% (PASS)  37.4% (PASS)
release run    not run     not run     not run     not run       not run
=============  ==========  ==========  ==========  ============  ============

The last gate-level figures of the routed design are therefore r10's, from
the figures table of that run (Own sign-off scripts: first runs, The
second whole run, r10). Its full load is 0.5 mW above run 7's on the r6
and r6b design, with the same idle ratio and a pair ratio 0.1 point
higher. r10's build folder was lost with its machine, so the rest of its
power record was never read and cannot be now:

- power by level and by group (clock tree, registers, logic, port
  buffers, leakage);
- the activity source of each figure, which is the bench run, the
  netlists, the window and the share of pins that each VCD matched.

Run 7 was then the last run with all of them (Both levels routed,
flow-through RTL), on the r6 tile and the r6b top.

The same release run, resumed on ``7a3fd1b`` after the host had stopped it (Release
1.0, First release run resumed again), reached the step at 22:18 UTC on
the tile after its ECO and the rebuilt top after its ECO, both with their
extracted SPEF, and passed. The gate-level VCD matched 98.5% of each
tile's leaf pins and ports (23,871 of 24,572 nets annotated, the rest
propagated) and 99.4% of the top's (26,898 of 31,578), over the bench's
windows of the workload, idle and neighbour runs.

============  ==========  ==========  ==========  ============  ============
Run           Full (mW)   Idle (mW)   Pair (mW)   Idle ratio    Pair ratio
============  ==========  ==========  ==========  ============  ============
release run   66.880      7.118       24.985      10.6% (PASS)  37.4% (PASS)
============  ==========  ==========  ==========  ============  ============

By level, in mW:

=========  ==============  =======  ======  ======  ========  =========  =======  =========
Workload   One tile        8 tiles  Top     Total   Internal  Switching  Leakage  Port nets
=========  ==============  =======  ======  ======  ========  =========  =======  =========
workload   6.064 to 6.375  49.563   17.318  66.880  35.688    28.201     0.401    2.590
idle       0.588           4.702    2.416   7.118   4.714     1.856      0.484    0.064
neighbor   0.638 to 4.380  17.886   7.099   24.985  13.900    9.241      0.473    1.371
=========  ==============  =======  ======  ======  ========  =========  =======  =========

The largest consumers in the pair are the tiles' clock trees (3.66 mW),
their port buffers (3.30 mW), the ring stage payload (1.23 mW), the
ejection head entry (1.20 mW) and the top's own logic (1.18 mW). At idle
the tiles' clock trees take 46.6% (3.32 mW), the top's logic 16.6% and
its clock tree 11.9%. At full load the tiles' port buffers lead with
8.73 mW (13.0%). These are the release design's power figures, from a run that
was not whole from a clean checkout.

Served-rate RTL, routed
-----------------------

The ``make signoff`` run on ``ff2116a`` (``ring_top/served_route.rst``)
estimated the three workloads on the routed ``dd8d2f2`` tile after its ECO
and the routed top after its ECO, both with their extracted SPEF. The
gate-level VCD matched 98.5% of each tile's leaf pins and ports (24,094 of
24,820 nets annotated, the rest propagated).

============  ==========  ==========  ==========  ============  ============
Run           Full (mW)   Idle (mW)   Pair (mW)   Idle ratio    Pair ratio
============  ==========  ==========  ==========  ============  ============
release run   66.880      7.118       24.985      10.6% (PASS)  37.4% (PASS)
served-rate   68.813      9.558       27.475      13.9% (PASS)  39.9% (PASS)
============  ==========  ==========  ==========  ============  ============

By level, in mW:

=========  ==============  =======  ======  ======  ========  =========  =======  =========
Workload   One tile        8 tiles  Top     Total   Internal  Switching  Leakage  Port nets
=========  ==============  =======  ======  ======  ========  =========  =======  =========
workload   6.291 to 6.599  51.374   17.439  68.813  37.441    28.405     0.410    2.557
idle       0.884           7.070    2.488   9.558   6.763     2.246      0.490    0.060
neighbor   0.935 to 4.619  20.236   7.239   27.475  15.747     9.930      0.480    1.318
=========  ==============  =======  ======  ======  ========  =========  =======  =========

Both ratios still pass, but the pair keeps only 0.1 point of margin. The
idle tile rose from 0.588 to 0.884 mW. Its clock tree now takes 4.99 mW of
the idle ring (52.2%, against 3.32 mW before), and the 64 pacing counter
registers of each tile (``u_arbiter`` ``since_hold``) take 0.68 mW more,
since they are clocked in every cycle while they hold 0. A clock gate on
the counters, enabled by a hold or a count that is not 0, would take most
of both back. It is an RTL change and waits for the next layout.

Slow-agent RTL, routed
----------------------

The ``make signoff SIGNOFF_RECORD=--record`` run on ``3a1d035``
(``ring_top/slow_agent_route.rst``) estimated the three workloads on the
routed ``cc27c73`` tile after its ECO's second round and the routed top
after its ECO, both with their extracted SPEF. The gate-level VCD matched
98.5% of each tile's leaf pins and ports (24,952 of 25,668 nets
annotated, the rest propagated) and 99.4% of the top's (26,952 of 31,640
nets annotated).

============  ==========  ==========  ==========  ============  ============
Run           Full (mW)   Idle (mW)   Pair (mW)   Idle ratio    Pair ratio
============  ==========  ==========  ==========  ============  ============
served-rate   68.813      9.558       27.475      13.9% (PASS)  39.9% (PASS)
slow-agent    68.572      8.043       26.024      11.7% (PASS)  38.0% (PASS)
============  ==========  ==========  ==========  ============  ============

By level, in mW:

=========  ==============  =======  ======  ======  ========  =========  =======  =========
Workload   One tile        8 tiles  Top     Total   Internal  Switching  Leakage  Port nets
=========  ==============  =======  ======  ======  ========  =========  =======  =========
workload   6.200 to 6.550  50.928   17.643  68.572  36.937    28.664     0.418    2.554
idle       0.670           5.364    2.679   8.043   5.433     2.049      0.499    0.062
neighbor   0.719 to 4.372  18.629   7.395   26.024  14.453    9.762      0.490    1.320
=========  ==============  =======  ======  ======  ========  =========  =======  =========

The idle tile fell from 0.884 to 0.670 mW: the head's RTL puts the pacing
registers and the hold marks behind a clock gate that opens only during a
hold, while a destination is paced and in reset, which outweighs the seven
registers a tile that it adds in every cycle (the refusal count and the
long window's step counter). The two effects were not measured apart. At
idle the tiles' clock trees take 3.73 mW (46.3%), the top's logic
1.17 mW and its clock tree 1.07 mW. In the pair the tiles' clock trees
(4.07 mW) and port buffers (3.45 mW) lead. The pair ratio keeps 2.0
points of margin, against 0.1 on the served-rate layout.
