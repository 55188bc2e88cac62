ring_stop: first synthesis to detailed placement
=================================================

The stop tile was taken from the RTL through detailed placement with
``make ring_stop-place``, at QUEUE_DEPTH 2 (the RTL default), LVT only, at
4 threads. Timing is at the slow corner (SS, 0.63 V, 100 C) with placement
parasitics, ideal clocks, 5% OCV and 28 ps of setup uncertainty, from
``constraints/ring_stop/flow.sdc``. No clock tree, routing or sign-off run
has been made yet.

.. image:: ring_stop_placed.png
   :width: 400

The picture colors the cells by unit: slot blue, arbiter orange, queues
green, ejection buffer red, skid buffer purple, bounce tracker brown and
reservation pink. The supply straps are the grey (M5) and yellow (M6) lines.

Results
-------

========================= ============= =============
figure                    QUEUE_DEPTH 2 QUEUE_DEPTH 3
========================= ============= =============
cells at synthesis        16,735        20,719
flops                     5,324         7,172
clock gates               21            28
synthesized area (um2)    2,878         3,519
========================= ============= =============

Depth 3 was synthesized only (``make ring_stop-synth QUEUE_DEPTH=3``).

The depth-2 placement was made first, and the RTL default then moved to
depth 3, the count nearer the planned 28,000 cells (see the specification,
Sizes and floorplan). Both were placed with the same scripts.

============================== ================  ================
figure                         depth 2           depth 3 (current)
============================== ================  ================
scan growth (um2)              388               523
core, die (um)                 73.98, 76.14      82.08, 84.24
utilization after placement    61.6%             62.0%
setup WNS, TNS (ps)            +92.4, 0          +77.3, 0
hold WNS, ideal clock (ps)     +4.9              +4.7
scan chains                    4 x 1,331 flops   4 x 1,793 flops
full-load power estimate (mW)  11.1 (typical)    not run
worst static drop VDD, VSS     0.35%, 0.46%      not run
============================== ================  ================

The five worst setup paths at depth 3::

   Endpoint                                            Required Actual  Slack
   gen_queue[4].u_queue/write_entry[0]$_SDFF_PN0_/D       892.5  815.2   77.3
   gen_queue[0].u_queue/write_entry[0]$_SDFF_PN0_/D       892.8  815.3   77.5
   gen_queue[4].u_queue/write_entry[2]$_SDFF_PN0_/D       892.6  814.9   77.7
   gen_queue[0].u_queue/write_entry[2]$_SDFF_PN0_/D       892.8  815.1   77.7
   gen_queue[4].u_queue/write_entry[1]$_SDFF_PN0_/D       892.6  814.9   77.7

All five start at ``agent_in_data[258]`` (420 ps input budget) and go
through the destination decode to the queue write enables. At depth 2 the
worst path ran from ``u_slot/valid_q`` to ``ring_out[256]``::

   Endpoint                                            Required Actual  Slack
   ring_out[256] (output)                                 222.0  131.2   90.8

The first starts at ``u_slot/valid_q`` and meets the 693 ps output budget of
the valid bit. The other four start at ``agent_in_data[259]`` (420 ps input
budget) and go through the destination decode to the queue write enables.
On the run before this one, the worst register-to-register path ran from
``u_arbiter/chosen_valid`` through the insert select of ``u_slot`` and the
reservation logic to ``u_slot/own_q``, with 115 ps of slack.

Runs that decided something
---------------------------

============================================ ========= ============ ==========================================
run                                          WNS (ps)  TNS (ps)     outcome
============================================ ========= ============ ==========================================
first RTL, scan_en free at 943 ps            -422.3    -685,869     scan_en bounded to the shift budget
same, scan_en bounded                        -258.7    -2,487.7     agent_in decode fed the arbiter (RTL)
CI checks on that placement                                         3,766 open supply pins, fixed
queue and slot band regions (three tries)                           detailed placement failed, no regions
grid M5 0.12 um at 10.8 um, M6 at 10.8 um                           worst drop 1.25%, grid made denser
RTL with the registered port decode          +97.9     0            grid at 5.4 um, M5 widened to 0.312 um
current RTL and grid, 5 fF on every port     +92.4     0            this record
============================================ ========= ============ ==========================================

**scan_en at the functional period.** The flow SDC leaves scan_en free, so
that shift paths get hold repair. Timed at 943 ps, its 5,300 SE pins were
reached through a chain of buffers::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_eject/gen_entry[0].stored_data[16]$_DFF_P_
    19   25.1  116.1   72.5  451.1 v input2865/Y (BUFx2_ASAP7_75t_L)
    34   40.5   38.0   70.3  521.4 v load_slew1279/Y (BUFx24_ASAP7_75t_L)
                            1285.3   data arrival time
                            -422.3   slack (VIOLATED)

scan_en only changes between shift cycles of the 10 ns clock and is held
low in functional mode, so ``flow.sdc`` now bounds it with
``set_max_delay 6000`` (10 ns less the 4 ns tester budget). The mode SDCs
are unchanged.

**agent_in decode in the arbiter's cycle.** With scan_en bounded, the worst
paths ran from ``agent_in_data[257]`` (arriving at 420 ps) through the
destination compare and ``next_head`` of ``stop_inject`` into the
arbiter's registered choice and the entry gate's ``tile_active`` flop, 1,151
ps against 892. This needed an RTL change. The RTL that followed registers the
head's queue inside ``stop_inject``, so the path from the port now ends at
the queue write enables (98 ps of slack).

**Open supply pins.** ``make ci-flow`` failed on the same database::

   FAIL supply: output2966/VDD is not on a POWER net
   ci_checks: 3766 failures in 3_3_place_gp.odb with flow.sdc

The port buffers are inserted after the grid, in
``flow/ring_stop/global_place.tcl``. A ``global_connect`` after
``buffer_ports`` fixed it. The same script now also moves the buffers from
the die margin to the nearest core site, which the floorplan check had
flagged as cells outside the core.

**Placement regions.** Three region plans were tried on the first RTL:

- the queues in an L-shaped region (north-east and south): the global placer
  spread them over the region's bounding box, and detailed placement failed
  (``DPL-0017 cannot place instance gen_queue\[6\].u_queue/_1086_``);
- ``u_slot`` and ``u_resv`` in an inclusive band across the middle: the
  placer kept every other cell out of it, and detailed placement failed on
  the ejection and skid buffers (``DPL-0036``);
- the queues fenced into the south half: ``DPL-0036`` again.

The floorplan therefore uses no regions. Placement follows the pins (ring
in on the west and out on the east at the same heights, agent_out on the
north-west half, agent_in on the north-east half, clk at the middle of the
south edge) and the entry clock gate, which is fixed beside the clk pin.
The ejection buffer lands north-west and the skid buffer north-east, as
planned. The queues do not keep to the north-east and south: they surround
the arbiter, which reads all seven queue heads, and the slot logic is
spread among them with the ring stage register at the east edge.

**Supply grid.** The static drop was estimated with
``make ring_stop-ir`` (typical corner, ring_in toggling on half of the
cycles, agent_in on an eighth, the other inputs on a tenth, every gated
clock running, fed over the M6 pins). The tile's share is 0.8% at 1.25
times full load, so the drop at the estimated full load must stay under
0.64%.

================================= ======= ============= =============
M5 straps                         M6      worst VDD     worst VSS
================================= ======= ============= =============
0.12 um every 10.8 um             10.8 um 1.25%         (not run)
0.12 um every 5.4 um              5.4 um  0.81%         0.91%
0.216 um every 5.4 um             5.4 um  0.62%         0.72%
0.312 um every 5.4 um             5.4 um  0.35%         0.46%
0.312 um every 5.4 um, depth 3    5.4 um  0.40%         0.53%
================================= ======= ============= =============

The last row is the depth-3 placement (``make ring_stop-ir`` on commit
``98f865e``, 12.2 mW at the estimated full load). Both rails stay under
0.64%.

At the 5.4 um pitch the worst node was in the parity check tree of the
ejection buffer (``u_eject/_2500_``, an OR4 at the west edge), whose inputs
follow ring_in. Widening the M5 straps, which adds cuts to the M2 to M5
via stacks, halved the drop there. The first row was taken on the first
RTL's placement and the others on the second RTL's. The average drop was
0.24% at the 10.8 um pitch and about 0.03% at 5.4 um.

Not run or not met
------------------

- Hold is not repaired before the clock tree. The closest endpoints are
  ``stop_id`` into ``stop_number`` (a 0 ps hold budget), at +4.9 ps with
  ideal clocks.
- The power and drop figures rest on estimated activity, not on the
  gate-level workload, and on placement parasitics.
- ``signoff run --early`` on the depth-3 global placement passes lock,
  placement (taps), exceptions, constrained and sdc in both modes, once the
  tile's port budgets were given to it (it first failed on ports with no
  budget).
- The queues do not follow the planned north-east and south placement (see
  above).
