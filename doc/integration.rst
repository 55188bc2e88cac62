Altair-RS ring integration notes
================================

One Altair-RS ring is a hard block, ``ring_top``, 440 by 240 um, that holds
eight ``ring_stop`` tiles, the link registers between them, the ring master,
starvation detection, counters and a register port. The fabric die carries
four copies, one per memory quadrant. Each copy has its own eight agents,
clock and reset pins, register port and scan ports. The copies are the same
GDS and netlist, so everything below applies to each of them.

Behaviour at the ports is specified in *Altair-RS ring interface*, and the
design behind it in *Altair-RS ring specification*. We cite the run records
by their titles, listed under Records at the end.

The layout handed off is that of the head's RTL (``cc27c73``), built by
``make signoff SIGNOFF_RECORD=--record`` on ``3a1d035`` from an empty build
folder, and it is the design of record for integration. In that run the
tile gives ``SIGNOFF PASS ring_stop`` with 26 checks on its database after
the second round of its ECO, with setup +7.0 ps at SS and hold +3.0 ps at
FF (tile's route record, Stale claim, master's move and slow-agent RTL).
The top gives ``SIGNOFF PASS ring_top`` with 28 checks on its database
after its ECO, with setup +25.2 ps at SS and hold +10.3 ps at FF (top's
route record on the slow-agent tile). Flat timing passes at SS and FF in
modes func and shift. Both power ratios, both IR maps and the own checks
of both levels (scan shift, four-state reset, Vt share and the tile's
utilization) pass in the same run.

Release 1.0 is not declared, because that run began on earlier commits of
the same RTL and was resumed on later ones up to ``3a1d035`` from the
stamps of the stages already done, with the tile's ECO rounds started by
hand as make targets, so it is not a release run of one commit (release
record).

The head's layout holds:

- the RTL of ``cc27c73``, which mends defects of the stop's slot decision
  and its pacing that were found at the ports after the first release
  run, and gives the tile one more flag (``ev_slow``, returned to the
  tiles as ``dst_slow``)
- the tile with its agent inputs budgeted at 440 ps max and -15 ps min and
  its skid head clock gate split into eight copies after global placement,
  then an ECO in two rounds on the routed database, whose setup repair
  sizes cells and swaps pins only and which sizes up the delay chain ahead
  of the ungated registers' tree for the port skew limit
- the top built from synthesis against the views of the tile's second
  round, then an ECO on its routed database that sized the drivers of
  every header bit 256 to 262 on all eight links.

The ring's ports and outline are the same as those of the previous design
of record, the r10 design (the flow-through RTL of ``a8835fb``).

Every figure below names its run, and the head's run is the one on
``3a1d035``. Where it gives no figure, we keep that of the first release
run, the ``make signoff`` of the r10 design started from a clean checkout
of ``3b366de`` on 25 December 2026 and taken up again on ``7a3fd1b``
(release record, First release run resumed again: the top rebuilt), or of
r10 itself, the whole ``make signoff`` from a clean checkout of
``5bb9114`` on 24 December 2026 (own-scripts record, The second whole run,
r10). Where no run gives a figure, we say that it is not measured.

The hand-off views come from ``make ring_stop-views`` and ``make
ring_top-views``: LEF, Liberty at SS, TT and FF in modes func and shift
(each corner and mode written in a session of its own), the SDC of each
mode, netlist, SPEF and GDS. The platform's extraction rules hold one RC
corner, so one SPEF serves all three corners. The views record lists the
24 files as the head's run wrote them. The top's LEF and Liberty carry
4,543 pins, which are the 4,541 signal pins below plus VDD and VSS, and
the tile's carry 1,134, of which 1,132 are signal pins.
The files are named as below, LEVEL being ``ring_stop`` or ``ring_top``.

=======================  ===========================  ==================================
Mode                     Liberty                      SDC
=======================  ===========================  ==================================
func (943 ps,            ``LEVEL_slow.lib``,          ``LEVEL.sdc``
``scan_en`` at 0)        ``_typical``, ``_fast``
shift (10 ns,            ``LEVEL_shift_slow.lib``,    ``LEVEL_shift.sdc``
``scan_en`` at 1)        ``_typical``, ``_fast``
=======================  ===========================  ==================================

A shift view is timed with the SE pins of the level's clock gates held
at 0, since OpenSTA passes no clock edge through a gate whose SE is held
at 1 and would leave every gated register without arcs (528 of the
tile's 557 outputs in a first shift view written without it). Open gates are what the chains
see while they shift. The shift SDC leaves that case analysis out. The
top's shift views are written on the tile's shift views, and each shift
view is checked to leave no output without an arc that its func view
has (``flow/lib/views_arcs.tcl``). No check reads the top's views yet.

The Liberty's setup and hold arcs are nominal, since ``make signoff``
writes the views with ``VIEWS_OCV`` off. ``write_timing_model`` leaves the
level's 5% derates out of them, so they are 10 to 48 ps kinder than the
level itself, the most on a tile's ``ring_in`` and ``agent_in`` (flat
timing record, Fifth attempt). In the head's run the top's sign-off, on
the tile's nominal views, reads its worst setup at +25.2 ps at SS, from
``agent5_in_data[258]`` into stop 5, where flat timing reads +0.6 ps on
the same input. The head's views were written without derated arcs, and
the comparison with them was made on the first release run. On flat
timing's worst path there, from ``agent5_in_data[259]``, the top read
+30.0 ps with the nominal arc and +2.8 ps with the derated one, within
0.5 ps of flat timing (flat timing record, Sixth attempt).
``make ring_stop-views VIEWS_OCV=hold`` (or
``all``, with the setup arcs) writes derated arcs in the func views, and
so does ``make ring_top-views``. In the top's derated views the two resets, ``rst_n``
and ``reg_rst_n``, keep their nominal arcs. They are
bounded by a maximum delay that ignores clock latency and have no hold
check, so the derated figure cannot be derived for them. Views written
before ``3485187`` also gave each input pin the 5 fF of the block's own
``set_load`` on top of its real capacitance (5.74 fF on ``ring_in[42]``
against 0.74 fF), which made a driver at the level above look slower than
it is. The head's views leave it out. Until the check arcs
are derated too, time the ring flat (netlists and SPEF) where its inputs'
margins matter. Flat timing is the reading that counts.


Outline
-------

The ring is two rows of four tiles with a spine between them. The upper row
(R0) holds stops 0 to 3 from west to east, and the lower row (R180) holds
stops 4 to 7 from east to west, so stop 4 sits under stop 3. Each tile's
agent edge faces the die edge and its clock edge faces the spine. The link
registers sit in the channels and in the two end columns, and the top's own
logic, the clock root and the reset registers sit in the spine.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Value
     - Source
   * - Die
     - 440 x 240 um (105,600 um2), 11 by 6 bump positions
     - freeze record, Outline
   * - Tile
     - 84.24 um square, 82.08 um core
     - freeze record, Outline
   * - Channels, end columns
     - 12.000 um, 33.50 um west and 33.51 um east
     - top's placement record, Floorplan
   * - Spine, port-buffer bands
     - 41.54 um, 14.98 um north and 15.00 um south
     - top's placement record, Floorplan
   * - Core margin
     - 1.08 um inside the die edge, and a 1.08 um halo around each tile
     - top's flow settings
   * - Signal layers
     - M2 to M7 in the top, M2 to M6 in the tiles
     - flow settings and limits of both levels
   * - Supply layers
     - M8 and M9 in the top, pins on M9
     - flow settings and limits of both levels

Pins
~~~~

The ring has 4,541 signal pins: 4,384 agent pins, 123 on the west edge and
34 on the east edge. The table is read from the LEF of the top in the
head's run.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 48

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``agentN_*``, N = 0 to 3
     - north
     - M5
     - Over u_stopN, on the M5 track of the tile pin that each one feeds,
       every third track (0.144 um). ``agentN_out`` on the west half of
       the tile, ``agentN_in`` on the east half, the four handshake pins
       next to the tile's middle.
   * - ``agentN_*``, N = 4 to 7
     - south
     - M5
     - Under u_stopN, as above but turned with the tile: ``agentN_out`` on
       the east half, ``agentN_in`` on the west half.
   * - ``clk``
     - west
     - M4
     - y = 120.0 um, the middle of the spine
   * - ``scan_in`` and ``scan_out`` bits 0 to 7, 24 to 33 and 35,
       ``scan_en``, ``rst_n``
     - west
     - M4
     - South of ``clk``, from y = 112.3 um
   * - ``reg_clk``, ``reg_rst_n``, ``reg_*``
     - west
     - M4
     - North of ``clk``, up to y = 135.7 um
   * - ``scan_in`` and ``scan_out`` bits 8 to 23 and 34
     - east
     - M4
     - y = 116.7 to 123.1 um, the middle of the spine

West and east pins stand one every fourth M4 track (0.192 um). The agent
pins of u_stopN lie within the x span of that tile: 33.5 to 117.7 um for
stops 0 and 7, 129.7 to 214.0 um for stops 1 and 6, 226.0 to 310.2 um for
stops 2 and 5, and 322.2 to 406.5 um for stops 3 and 4. Each agent must
therefore sit beside its own stop, north of the ring for agents 0 to 3 and
south of it for agents 4 to 7, as the 380 ps port budgets assume.

Orientation
~~~~~~~~~~~

Only R0 has been built and checked. A turn of 90 degrees is not possible,
because the M9 straps must stay under the bump columns and the pin layers
follow the edges (M5 on north and south, M4 on west and east). R180, MX and
MY keep every M9 strap under a column of its own supply, because the die is
11 columns wide and a mirrored column index keeps its parity. None of them
has been through sign-off or flat timing, so a mirrored ring is not
verified. A mirrored ring also moves the ``clk`` pin to the east edge or
its agent pins to the other die edge, which the chip's clock and agent
placement must follow.

Keep-outs
~~~~~~~~~

The abstract is written with every layer that the block uses blocked over
its whole area, and the block uses M1 to M9 (M9 and M8 for its grid). No
chip wire may cross a ring, and the bumps over a ring feed only that ring.
Inside, each tile blocks M1 to M6 over its 84.24 um square, and the top
keeps its own cells 1.08 um away from every tile and from its die edge. A
halo outside the ring's edge has not been set or checked at chip level.

Bumps and supply
~~~~~~~~~~~~~~~~

The package fixes a C4 array at 40 um pitch. The ring was built with the
bumps at x = 20 + 40i and y = 20 + 40j um from its lower-left corner, so
its box must be placed with that corner half a pitch west and south of a
VDD bump. Because the die is a whole number of pitches on both sides, the
same rule holds in R180, MX and MY.

=======  ======================================  =================
Supply   Bump columns (x from the ring's edge)   Bumps
=======  ======================================  =================
VDD      i = 0, 2, 4, 6, 8, 10 (20, 100, 180,    36 (6 rows)
         260, 340, 420 um)
VSS      i = 1, 3, 5, 7, 9 (60, 140, 220, 300,   30 (6 rows)
         380 um)
=======  ======================================  =================

The grid, from the bumps down:

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Level
     - Layer
     - Straps
   * - top
     - M9
     - Two 1.6 um straps under each bump column, 5.4 um apart and centred
       on it, VDD under even columns and VSS under odd ones. These are the
       ring's supply pins, and each bump must land on both straps of its
       column.
   * - top
     - M8
     - 1.6 um, a VDD and VSS pair every 10.8 um
   * - top
     - M7
     - 0.544 um, a pair every 5.4 um, at least one of each supply over every
       channel, joined to the M1 and M2 rails and to the tiles' M6 pins
   * - tile
     - M6
     - 0.288 um, a pair every 5.4 um, horizontal. These are the tile's
       supply pins (15 VDD and 15 VSS).
   * - tile
     - M5
     - 0.312 um, a pair every 5.4 um
   * - both
     - M1, M2
     - Rails on every row

One ring's power at TT (0.70 V) from ``make power-estimate`` in the head's
run, on both levels' routed netlists after their ECOs with SPEF, and
gate-level activity from the bench's workloads. The VCDs match 98.5% of
each tile's leaf pins and ports and 99.4% of the top's.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Part
     - Full load
     - Idle
     - Pair
   * - Ring
     - 68.572 mW
     - 8.043 mW (11.7%)
     - 26.024 mW (38.0%)
   * - Eight tiles
     - 50.928 mW
     - 5.364 mW
     - 18.629 mW
   * - One tile
     - 6.200 to 6.550 mW
     - 0.670 mW
     - 0.719 to 4.372 mW
   * - Top's own cells
     - 17.643 mW
     - 2.679 mW
     - 7.395 mW

The idle ratio meets the specification's 15% and the neighbour-pair ratio
its 40%, the latter with 2.0 points to spare (power record, Slow-agent
RTL, routed). The first release run gave 66.880 mW at full load with
ratios of 10.6% and 37.4% (power record, r10 and the first release run).

IR drop
~~~~~~~

The specification allows 3% static drop per rail at 1.25 times full-load
power. We share 0.8% to the inside of a tile and 1.6% to the top, from the
bumps to the tile pins, and judge both shares at 1.25 times full load. That
leaves 0.6% for the chip, which covers everything ahead of the M9 straps
(bump, pad and any redistribution wiring). Our maps feed the M9 straps
from an ideal source over a 16 um pad at each of the 36 VDD and 30 VSS
bump positions. The figures are those of the head's run.

.. list-table::
   :header-rows: 1
   :widths: 28 12 34 26

   * - Share
     - Limit
     - Measured at 1.25 times full load
     - Source
   * - Tile, cells to its M6 pins
     - 0.8%
     - 0.402% VDD (2.82 mV), 0.441% VSS (3.08 mV), with the activity of
       u_stop0 (6.030 mW at full load)
     - tile's IR record, Slow-agent RTL
   * - Top, bumps to the tile pins
     - 1.6%
     - 0.688% VDD at u_stop3, 0.748% VSS at u_stop6
     - top's IR record, Slow-agent RTL
   * - Top, bumps to its own worst cell
     - 1.6%
     - 1.297% VDD (9.08 mV), 1.220% VSS (8.54 mV)
     - top's IR record, Slow-agent RTL
   * - Ring, bumps to the worst tile cell
     - 2.4%
     - 1.090% VDD, 1.189% VSS, the sum of the tile's map and the top's
       drop at the tile pins
     - no single solution
   * - Chip, ahead of the M9 straps
     - 0.6%
     - not ours to measure
     -

Note that the plan states the 0.8% and 1.6% at full-load power, which would
spend the whole 3% at 1.25 times and leave the chip nothing. The limits and
the maps use the stricter reading above. Every map is at TT only. The
tile's worst point on both rails is an output port buffer on its east
edge. The top's worst point on VDD is the clock buffer of a counter's
gated clock (``u_counters``, stop 6) and on VSS a filler cell, both in the
west part of the spine. The top's map fed 69.928 mW at full load. It gave
the top's own cells a default activity of 0.1 toggles a cycle, because the
map found only 89.3% of their pins in the VCD, under the 95% it asks for.
This puts them at 19.000 mW against 17.200 mW from the VCD, so the top's
drop is overstated.


Clocks
------

``clk`` is the ring's root pin. An input buffer at the pin and a repeater
halfway carry the clock 220 um along the spine to the root buffer
(``clk_root``, BUFx24) at the middle of the spine. Two fork buffers and
four column buffers then reach the tile ``clk`` pins, which face each other
across the spine in pairs, so every tile pin is four buffers and 165 um of
wire from the root. The top's registers hang on tap buffers of the trunk,
padded so that they are clocked one tile insertion after the tile pins.
The clock gates of each column form a tap group of their own and are
padded to the same target. Inside each tile a conventional tree starts at
the ``clk`` pin in the middle of the tile's clock edge, with the entry
clock gate beside the pin.

The specification's 595 ps counts from the root in the spine, the input of
``clk_root``, and its 100 ps skew covers every register, tiles' included.
The four rings are the same block, so their insertion from ``clk`` is the
same within on-chip variation. The chip balances the rings by giving its
own clock wiring the same delay to the four ``clk`` pins, and it must add
the trunk ahead of the root when it compares a ring with other clocked
logic.

Flat timing (``make flat-timing``) reads every tile's netlist and SPEF,
so its rows include the tiles' own trees. The tile ``clk`` pins come from
the top's final report and the tile's insertion from the tile's, both in
the flow. Every figure in the table is from the head's run, on the top
after its ECO and the tiles after the second round of theirs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS
     - FF
     - Source
   * - ``clk`` pin to the root (``clk_root/A``)
     - 96.2 ps
     - 65.0 ps
     - ``make flat-timing``
   * - Insertion from the root, every register
     - 409.3 to 495.4 ps
     - 252.8 to 308.1 ps
     - flat timing record, Slow-agent layout
   * - Insertion from the ``clk`` pin, every register (62,015)
     - 505.5 to 591.6 ps
     - 317.8 to 373.0 ps
     - ``make flat-timing``
   * - Skew over every register
     - 86.1 ps
     - 55.2 ps
     - flat timing record, Slow-agent layout
   * - Top's own registers from the ``clk`` pin (3,791)
     - 519.8 to 573.3 ps
     - 317.8 to 362.6 ps
     - ``make flat-timing``
   * - Tile ``clk`` pins from the ``clk`` pin
     - 213.1 to 228.3 ps
     - 142.4 to 155.1 ps
     - top's final report
   * - Reference of the agent budgets, late arrival from ``clk``
     - 578.4 ps
     - 365.9 ps
     - ``make flat-timing``
   * - Tile: insertion from its ``clk`` pin
     - 315.5 to 384.3 ps
     - 186.9 to 226.8 ps
     - tile's final report
   * - Tile: skew inside the tile
     - 68.8 ps, as in the tile's own report
     - 39.8 ps
     - flat timing record, Slow-agent layout

Insertion from the root and skew over every register meet 595 ps and 100 ps
at both corners, and the skew inside each tile meets 80 ps. The tile
``clk`` pins lie 15.2 ps apart at SS. Port skew is 14.8 ps in the top's
sign-off and 44.5 ps in the tile's, both of the head's run at SS, against
47.15 ps. The tile's mean insertion, which its sign-off holds to the
plan's 350 ps, is 339.8 ps at SS, and its latest register is clocked
384.3 ps after the tile's ``clk`` pin. In this run the tile's ECO added no
buffer ahead of the slot's parity registers, which met setup without one
(tile's route record, Stale claim, master's move and slow-agent RTL).

Clock gates
~~~~~~~~~~~

Every clock gate is the kit's integrated clock gate (ICGx2) behind the
``clock_gate`` wrapper, and its test enable is tied to ``scan_en``. With
``scan_en`` at 1 every gate is open and every flop shifts. In capture, with
``scan_en`` at 0, each gate follows its functional enable, so ATPG must
model the gate's enable latch.

=====  =====  ==================================================================
Level  Gates  Where
=====  =====  ==================================================================
tile   37     Entry gate beside the ``clk`` pin (ring_in valid, agent_in_valid
              and registered activity), one control gate and three entry gates
              for each of the seven queues, two skid entries, two ejection
              entries, the ring stage payload, two in the bounce tracker, and
              the arbiter's pacing gate (open during a hold, while a
              destination is paced, and in reset)
top    59     Eight link payload gates (enabled by the upstream tile's ring_out
              valid), 40 counter gates, eight starvation wait gates,
              REGEN_COUNT, the read-data hold and STARVE_THRESHOLD
=====  =====  ==================================================================

The counts are those of the head's synthesized netlists. The freeze
record (Frozen RTL) counts 36 in the tile, before the pacing gate was
added. The flow splits the skid head's gate after global placement into
eight copies on the same enable, each driving one group of the head's
registers, so the routed tile of the head's run holds 44 ICGx2 cells.

Register clock
~~~~~~~~~~~~~~

``reg_clk`` runs at 200 MHz (5 ns) in mode func and at 10 ns in mode shift.
It is asynchronous to ``clk`` and clocks only the ``reg_clk`` side of the
register port and its synchronizers (67 flops in the top's chain report
of the head's run). It has a tree of its own, whose insertion and skew are not
measured in any run, since flat timing and the flow's reports count
``clk`` only.

Every crossing is either a two-flop synchronizer or held data qualified by a
synchronized handshake. The constraints bound each crossing path to one
``clk`` period (943 ps) without clock latency and drop its hold check.
The crossings check of the top's sign-off passes in the head's run, with
601 crossings: 3 at the request's synchronizer, 1 at ``rst_n``'s and 2 at
``reg_rst_n``'s, 563 from the held request and 32 from the read-data
hold.

==============  =================================  ================================
Direction       Signal                             Method
==============  =================================  ================================
reg_clk to clk  request of the handshake           sync_2ff
reg_clk to clk  write flag, word address, data     held while request is 1
clk to reg_clk  acknowledge                        sync_2ff
clk to reg_clk  read data hold to ``reg_rdata``    held while acknowledge is 1
clk to reg_clk  starvation alert to ``reg_irq``    sync_2ff
pin to clk      ``rst_n``, ``reg_rst_n``           sync_2ff each
pin to reg_clk  ``reg_rst_n``                      sync_2ff
==============  =================================  ================================

A register transfer takes about 8 ``reg_clk`` cycles from the rise of
``reg_req`` to the fall of ``reg_ack`` with the 1.06 GHz ring clock
(*Altair-RS ring interface*, Register port).


Resets
------

``rst_n`` resets the ring domain and ``reg_rst_n`` the register port. Both
are active low and may be asserted and released at any time, in any order.
Every register has a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous one, so each reset passes a two-flop synchronizer in the
top and takes effect only on edges of its own clock. ``rst_n`` then reaches
each tile through one register placed beside it. The pins are timed as
asynchronous inputs, with a bound of one period to the first stage and no
hold check.

========== ========= ================= ==========================================
Pin        Clock     Minimum length    Covers
========== ========= ================= ==========================================
rst_n      clk       32 clk cycles     Synchronizer, the tile reset registers, the
                                       master's wait for the tiles, link registers
reg_rst_n  reg_clk   8 reg_clk cycles  Synchronizer and the return of the
                                       handshake to idle on the ring side
========== ========= ================= ==========================================

A shorter pulse is not allowed. In particular the register port does not
wait for the ring side after its own reset, and relies on the minimum
length for the handshake to be idle.

From the RTL, counting the ``clk`` edge that samples ``rst_n`` as the
first, the link registers, master, counters and register file take a change
of ``rst_n`` at the third edge and the tiles' registers at the fourth. The
bench allows 6 edges for the stops to be in reset and 24 cycles for
``agentN_in_ready`` to rise after the end of reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - During and after ``rst_n`` alone
     - During and after ``reg_rst_n`` alone
   * - ``agentN_in_ready``
     - 0 once the tile is in reset. It rises at the fourth ``clk`` edge,
       counting from the one that samples ``rst_n`` high.
     - Not affected
   * - ``agentN_out_valid``
     - 0 once the tile is in reset. Every flit in the ring, queues and
       buffers is discarded, including flits accepted just before the
       reset.
     - Not affected
   * - ``agentN_out_data``
     - Not reset, and of no meaning while valid is 0
     - Not affected
   * - Token
     - Removed. The master issues the first token when the tiles leave
       reset, and REGEN_COUNT does not count it.
     - Not affected
   * - ``reg_ack``, ``reg_rdata``
     - An access that the ring side performed before the reset completes
       with its data. One not yet performed waits and is performed in the
       first cycle after the reset, on reset values. ``reg_ack`` never
       rises during the reset for an access that was not performed.
     - ``reg_ack`` is 0 during the reset (the bench allows 4 ``reg_clk``
       edges). The transfer is abandoned, and if the ring side had
       performed it, its effect stays. A new request is accepted after the
       reset.
   * - ``reg_irq``
     - Falls, because the flags and IRQ_ENABLE are cleared, after the
       ``reg_clk`` synchronizer
     - Not reset. It keeps following the ring's flags.
   * - Registers and counters
     - Reset values (*Altair-RS ring interface*, Register map)
     - Kept

With both resets together each keeps its own minimum length, and the two
columns combine. An access in flight is abandoned, and the registers return
to their reset values.

The bench covers each reset alone and both together at their minimum
lengths, from random traffic, in each cycle of a register transfer and with
a flit in the first cycles after the reset (runs ``reset_ring``,
``reset_port`` and ``reset_both``). The four-state simulation (``make
xprop``) starts both resets together from all flops unknown, and in the
head's run it finds no control output unknown at either level.


Ports
-----

Agent ports
~~~~~~~~~~~

Each agent talks to its stop through a 272-bit valid/ready port in each
direction. The flit format, the rules for both sides and the latency are in
*Altair-RS ring interface*, Flit format and Agent ports. The points that
the chip and the agent designers must keep:

- Once ``agentN_in_valid`` is 1 it stays 1, with its data stable, until the
  transfer.
- The agent must keep accepting on ``agentN_out`` without waiting for any
  of its own ``agentN_in`` transfers, and may hold ``agentN_out_ready`` at 0
  while ``agentN_out_valid`` is 1 for at most 1,024 cycles in a row. Bounced
  flits stay in the ring's slots, so an agent that stops draining can fill
  every slot and lock its own responses out.
- An agent that accepts in every second cycle is served at the rate
  offered to it while that rate is below half a flit per cycle, and close
  to half a flit per cycle when more is offered (the interface's Ejection
  back-pressure gives the cases held by the testbench). An agent ready at
  random is served less, see the known limits below. While an agent's stop is held, each
  other stop may still send it one flit in each hold, so a stall of up to
  1,024 cycles adds at most seven bounced flits to those already on the
  ring.
- An agent must not address its own stop. Such a flit is accepted and
  dropped.
- ``agentN_in_ready`` and ``agentN_out_valid`` come from registers.
  ``agentN_in_ready`` never depends on ``agentN_in_valid``.
- Bits 256 and 271:260 of ``agentN_in_data`` are not read. Bits 267:264 of
  ``agentN_out_data`` are always 0, and bit 263 flags a parity error.

Port budgets, in the ring's SDC:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Input delay
     - Output delay
     - Counted from
   * - ``agentN_*``, mode func
     - 380 ps max, 0 min
     - 380 ps max, 0 min
     - mean clock arrival at the top's registers
   * - ``reg_*``, mode func
     - 2.5 ns max, 0 min
     - 2.5 ns max, 0 min
     - mean arrival on ``reg_clk``
   * - ``scan_*``, ``rst_n``, mode func
     - 40% of the period
     - 40% of the period
     - mean arrival of its clock (377 ps on ``clk``, 2 ns for bit 35 on
       ``reg_clk``)
   * - every port, mode shift
     - 40% (4 ns)
     - 40% (4 ns)
     - mean arrival of its clock
   * - every port
     - driven by BUFx4_ASAP7_75t_L
     - 5 fF load
     -

The 380 ps is the agent's share of the 943 ps period, and the ring keeps
the rest. Both ends count from the mean clock arrival at the top's
registers, not from the ``clk`` pin, so each agent's registers must be
clocked at that arrival. Flat timing takes the tiles' registers into the
mean as well. In the head's run its reference for the budgets is clocked
578.4 ps after ``clk`` at SS and 365.9 ps at FF, late arrivals with the
derates (Clocks). A hold budget of 0 means that an agent's outputs must
not change before that arrival. In the head's run flat timing meets every
agent port at both corners in both modes, with little to spare. Its worst
setup at SS is an agent input, ``agent5_in_data[258]`` into the enable of
``u_icg_split7``, a copy of the skid head's clock gate in u_stop5, at
+0.6 ps. Its worst hold at FF is also an agent input, into
``u_inject/spare_data[239]`` of u_stop0, at +3.4 ps. The ring has no
margin to give an agent that overruns its budgets.

Register port
~~~~~~~~~~~~~

The register port is a four-phase request and acknowledge handshake on
``reg_clk``, with a 12-bit byte address and 32-bit data. ``reg_addr[1:0]``
and ``reg_wdata[31:16]`` are not read, since no register has a writable bit
above 15. ``reg_rdata`` is valid while ``reg_ack`` is 1, and ``reg_irq`` is
a level. The handshake, the register map, the per-stop counters and the
outcome of every meeting of requests are given in *Altair-RS ring
interface*, Register port, Register map and Where requests meet.

The four rings
~~~~~~~~~~~~~~

Nothing differs between the four rings. The block has no ring number pin
and no identification register, the stop numbers are tied inside the top,
and the flit's ``src`` and ``dst`` fields name stops of one ring only, so a
flit never leaves its ring. Software tells the rings apart only by the
address at which the chip maps each ring's register port and by the
interrupt input that each ``reg_irq`` drives. The chip's address map must
give each ring its own 4 KB window, and traffic between quadrants must pass
through agents.


Test access
-----------

Every flop is a scan flop (the kit's SDFH, swapped in by our own script
because the flow's scan replacement fails on this kit), and chains never
mix clocks. Each tile has four chains on ``clk``. The top has three chains
on ``clk`` and one on ``reg_clk``. Every chain runs straight from its own
``scan_in`` bit to its own ``scan_out`` bit, with no wrapper, compression
or bypass between them.

Scan port map
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 38

   * - ``scan_in``, ``scan_out``
     - Chain
     - Clock
     - Flops
   * - bit 4k + j (k = 0 to 7, j = 0 to 3)
     - chain j of u_stopk
     - clk
     - 1,820, 1,820, 1,820 and 1,818 for j = 0 to 3
   * - bits 32, 33, 34
     - the top's own, west, middle and east third of its flops
     - clk
     - 1,264, 1,264 and 1,263
   * - bit 35
     - the top's own
     - reg_clk
     - 67

The flop counts are those of the flow's chain reports in the head's run.
The shift simulation (``make scan-shift``) traces every chain in the
netlist and shifts it at 100 MHz. It passed at both levels in the head's
run, whose logs of it were not kept. The ``make signoff`` run on
``6b04cea`` (RTL of ``cc27c73``), which followed on the same build folder
and layout, ran it again. It passed on the tile (4 of 4 chains, 7,278
flops) and on the top (36 of 36 chains, 62,082 flops), each chain coming
out on its own ``scan_out`` bit. The SDFH has only a QN output, so a chain
inverts once for each flop. In that run the tile's chains and the top's
chains 32 and 33 come out not inverted, and chains 34 and 35 inverted.
The pattern tool must take each chain's inversion from the trace rather
than assume it.

Shift and capture
~~~~~~~~~~~~~~~~~

Both clocks shift at 100 MHz (10 ns), with ``scan_en`` at 1 and every port
budgeted at 40% of the period. The longest chain is a tile chain of 1,820
flops in the head's run, so one pattern load takes 1,820 shifts,
18.20 us. Unload overlaps the next load, so V patterns take (V + 1) x
18.20 us plus
their capture cycles (*Reducing ATE Cost in System-on-Chip Test*, Section
2, Channel Assignment). No ATPG has been run, so the pattern count and the
fault coverage are not known. Shift power with every clock gate open is not
measured, in one ring or in four.

The test controls are:

- ``scan_en``, the only test pin. It selects shift and opens every clock
  gate. Its transitions are not timed in sign-off, which holds it at 0 in
  mode func and at 1 in mode shift. The flow sizes its tree for a 6 ns path
  (the 10 ns shift cycle less the 4 ns tester budget), so the chip must
  switch it at least one shift cycle before a capture edge, with at most
  4 ns of that spent outside the ring. Launch-on-shift at the ring clock's
  period is therefore not possible, and at-speed tests must launch on
  capture, which is timed at 943 ps in mode func.
- The resets, which need no test override since every reset is
  synchronous. Their synchronizer and distribution flops are on the chains.
- TOKEN_DROP and PARITY_INJECT, two functional test controls written
  through the register port (*Altair-RS ring interface*, Register map).

The crossings between ``clk`` and ``reg_clk`` carry no hold check, so a
capture must pulse only one of the two clocks, or mask the receiving
synchronizer flops.

Modular test
~~~~~~~~~~~~

Each tile's four chains go to their own four top ports, which is the
distribution form in *Reducing ATE Cost in System-on-Chip Test*, Section 2
(Channel Assignment). A tile can therefore be shifted on its own bits, but
it is not isolated. There are no wrapper cells at the tile boundary of the
kind that *Test Planning for Mixed-Signal SOCs with Wrapped Analog Cores*,
Section 1 (Introduction) describes, so a tile's inputs come from the link
registers, the top's registers and the agent pins, and its patterns must be
generated on the whole ring. The link and control registers are on the
top's chains, so the ring is testable as a whole, but the agent ports are
primary inputs and outputs of the ring. At chip level they must be
controlled and observed by the agents' own scan flops or constrained by the
chip's test setup.

The ring holds no memories (its queues are flops on the chains), so the
memory BIST sharing of *A Memory Grouping Method for Sharing Memory BIST
Logic*, Section II does not apply.

One ring has 36 scan inputs and 36 scan outputs, so four rings have 144 of
each, plus four ``scan_en`` pins. How the chip maps them to tester channels
(in parallel, concatenated or multiplexed) is its own choice. Testing the
four rings in parallel keeps 18.20 us a pattern, while concatenating the
chains of two rings doubles it.


Known limits
------------

These items are open.

- Release 1.0 is not declared. It needs a release run, one ``make
  signoff`` of one commit from an empty build folder taken to its last
  check (release record). The head's run is not one, since it was resumed
  across commits.
- The agent inputs have thin margins. Flat setup at SS is +0.6 ps, into
  the enable of the skid head's clock gate ``u_icg_split7`` of u_stop5
  from ``agent5_in_data[258]``, where the tile's own sign-off reads
  +7.0 ps on its port budget. Flat hold at FF is +3.4 ps into
  ``u_inject/spare_data[239]`` of u_stop0, and the tile's own hold is
  +3.0 ps. A later layout that loses a few picoseconds on these inputs
  fails sign-off or flat timing (flat timing record, Slow-agent layout).
- An agent ready at random on more than half of the cycles is not served
  at every rate below its own and below half a flit per cycle. A bounce of
  a flit from the only sender leaves the agent the two buffered flits for
  a lap, so one sender gets at most about 0.38 flit per cycle to an agent
  ready on 60% of the cycles and about 0.455 on 70%, less from farther
  away. The testbench's ``served_random`` run misses the interface's
  measure in all eight of its cases, 60% to 90% ready, on the head's RTL
  (*Altair-RS ring specification*, Ejection and order). An agent that
  accepts in every second cycle is served up to half a flit per cycle,
  while more for an agent ready at random needs an ejection buffer deeper
  than the two entries of the requirements.
- ``make signoff`` has no limit on its length. r10 took 5 hours
  13 minutes whole, and on the first release run's host the stage times
  put 9 hours 42 minutes on the critical path (release record, Why the
  release run cannot run whole here). The head's run was resumed, so it
  gives no whole length. In it each round of the tile's ECO routed in one
  session, while the top's ECO route stopped twice at pins without access
  point, on nets that the ECO did not touch, and ended clean in its third
  session (top's route record on the slow-agent tile).
- The tile's routed utilization is 70.4% in the head's run, reported
  beside the 60% outline without a bar (specification, Sizes and
  floorplan). The head's RTL synthesizes to 62.7% with scan on the same
  outline. Of the routed figure, registers take 39.4 points, logic 22.2,
  the clock tree and gates 4.5, repair buffers 1.7, port buffers 1.3,
  hold buffers 0.8 and taps 0.5 (tile's route record, Stale claim,
  master's move and slow-agent RTL). In r10 the clock tree held 860
  BUFx16f, 4.4 points of its routed 68.6% (tile's route record, Where the
  routed area goes). The head's tile was not counted that way. Recovering
  the tree's buffers and the input hold buffers is area and power work
  after release 1.0.
- The tile's detailed route took 78 minutes in r10 and 2 hours 59 minutes
  in the first release run, with 16,247 violations after its first pass
  and a last pass of 56 minutes on one thread there. In the head's run it
  had 15,906 violations after its first pass and none at the end. In r6
  its long tail was M3 markers beside the rail via stacks, whose M3 pads
  end a quarter of a pitch off the track grid. That cause was not settled
  (tile's route record, Flow-through RTL (r6)).
- The shift views of the head's run were written in that run, on its
  databases (views record). A tool that times mode shift on them must
  treat the clock gates as open, as the views did, or it leaves the gated
  registers untimed. Flat timing in mode shift gives +5,437.6 ps of setup
  at SS and +3.4 ps of hold at FF in the head's run.
- In the head's run five mutants survive, one in each of the top's two
  draws and three in the tile's control draw. Each is argued in the
  mutant record to change no port under legal inputs.

Flat setup and hold are met in the head's run at both corners in both
modes (flat timing record, Slow-agent layout), so the agent budgets of the
Ports section hold across both levels, within the thin margins above.


Not measured on the head's layout
---------------------------------

These are not known from the head's run:

- insertion and skew of ``reg_clk`` over all its registers (the top's
  sign-off gives only its 62 port registers, 78.3 ps mean at SS and
  1.2 ps of skew)
- shift power, ATPG patterns and fault coverage
- the ring's drop solved as one grid, and power or drop at any corner but
  TT
- any orientation but R0.


Records
-------

The run records cited above, by the short names used in this note:

=============================  ================================================================
Short name                     Title
=============================  ================================================================
release record                 *Release 1.0*
own-scripts record             *Own sign-off scripts: first runs*
flat timing record             *Flat timing across the hierarchy*
tile's route record            *ring_stop: clock tree, routing and sign-off*
top's route record on the      *ring_top on the slow-agent tile*
slow-agent tile
top's r6 route record          *ring_top: the flow-through RTL against the r6 tile*
top's placement record         *ring_top: floorplan, placement and first clock tree*
top's IR record                *Static IR drop of the top, fed at the bumps*
tile's IR record               *Static IR drop of the routed tile*
views record                   *Hand-off views*
freeze record                  *RTL freeze*
power record                   *Power estimate of the three workloads*
mutant record                  *Mutant survivors of the first draw*
=============================  ================================================================
