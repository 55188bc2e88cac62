ring_top: floorplan, placement and first clock tree
===================================================

The top holds the eight stop tiles as macros in two rows, the eight link
registers in the channels and end columns, and its own logic in the spine
between the rows. It was taken through detailed placement with
``make ring_top-place``, first against an abstract of the placed tile
(``TILE_VIEWS=abstract``, the default) and then against the routed tile's
views (``TILE_VIEWS=final``), at 4 threads, LVT only. Timing at placement is
at the slow corner (SS, 0.63 V, 100 C) with placement parasitics, ideal
clocks, 5% OCV and 28 ps of setup uncertainty, from
``constraints/ring_top/flow.sdc`` (``make ring_top-timing``). With the final
views the clock tree and global route ran too. Detailed route, GDS and
sign-off were not run.

.. image:: ring_top_placed.png
   :width: 700

The picture shows the final-view placement. Tiles are grey, link registers
blue, counters green, starvation logic orange, registers purple, the
register port brown, the ring master red and the port buffers pink. The
yellow lines are the M9 straps under the bump columns.

Floorplan
---------

``flow/ring_top/outline.tcl`` derives the die from the tile's LEF, and
``flow/ring_top/macros.tcl`` places the tiles by query with ``place_macro``,
which puts the rotated lower row half an M5 track over so that its pins lie
on the top's tracks.

=====================  ==========================================
Item                   Value (um)
=====================  ==========================================
tile                   84.24 x 84.24
channels (6)           12.000, a whole number of M5 tracks
end columns            33.50 west, 33.51 east
spine                  41.54
port-buffer bands      14.98 north, 15.00 south
die                    440 x 240, 11 x 6 bumps at 40 um
row halo               1.08 around every tile
=====================  ==========================================

- Upper row R0: u_stop0 to u_stop3 west to east. Lower row R180: u_stop4 to
  u_stop7 east to west, each under its partner.
- Agent pins stand on the die edge on the M5 track of the tile pin they
  feed, north of the upper tiles and south of the lower ones, 4,384 in all.
- The specification places no clock, reset, register port or scan pin. They
  stand on the west edge in the middle of the spine, clk at its centre,
  scan ports to the south and the register port to the north.
- Each link's cells are fenced (``flow/ring_top/links.tcl``). In a channel
  the fence is about 5.5 um wide, leaving 2.16 um of free rows on each side for
  clock, repair and hold buffers. Links 3 and 7 have a strip of the same
  width in the end column beside the downstream tile.
- Every row holds a tap. ``tapcell`` put end caps on the short channel rows
  too, so the script that adds taps to bare rows found none to add.
- Power grid: M1 and M2 rails joined straight to M7 straps (0.544 um, a pair
  every 5.4 um, at least one of each net over every channel), an M8 mesh
  (1.6 um, a pair every 10.8 um), and two 1.6 um M9 straps under each bump
  column, VDD under even and VSS under odd columns. The tiles' M6 straps are
  reached by a macro grid of M6 to M7 vias. Cut pitches are 0.078 um for
  M6-M7 and M7-M8 and 0.114 um for M8-M9. ``check_power_grid`` finds both
  nets connected.

``make check-top-floorplan`` holds the placed database to this plan (tile
orientation and order, pins on the top's tracks, channels of at most
12 um, end columns, spine, bands, the die on the bump grid, keep-outs,
link fences, taps, routing and supply layers, M9 straps under the bump
columns). It passes on both placements. ``make check-top-floorplan-cases``
runs it on two wrong settings, which fail as expected::

   tests/cases/top_floorplan_bump_pitch.mk: failed as expected with 'FAIL die: width 440.0 um is not on the 48 um bump grid'
   tests/cases/top_floorplan_channel.mk: failed as expected with 'FAIL channels: a channel is 12.0 um wide, limit 10 um'

Results
-------

=================================  ==================  ==================
Figure                             abstract views      final views
=================================  ==================  ==================
top cells (without 9,609 taps)     19,946              19,949
cell area (um2)                    2,768               2,769
port buffers                       4,497               4,497
scan flops, chains 32 to 35        3,788: 1,241,       same
                                   1,241, 1,239, 67
spine utilization                  8.1% (1,482 of      8.1% (1,481 of
                                   18,279 um2)         18,279 um2)
setup WNS, TNS (ps)                +16.9, 0            -5.0, -6.8
worst setup endpoint               scan_out[12]        scan_out[13]
hold WNS, ideal clocks (ps)        +5.2                -43.8 (fast)
link gate enable, worst arrival    216.9 ps (link7)    236.6 ps (link3)
=================================  ==================  ==================

With the final views the worst paths are scan outputs of u_stop3, which in
mode func must leave the top 377 ps before the edge (40% of the period)
and cross the die to the west edge::

   0.0    0.0 ^ u_stop3/clk (ring_stop)
 220.4  220.4 ^ u_stop3/scan_out[1] (ring_stop)
  94.3  314.7 ^ place1592/Y (BUFx5_ASAP7_75t_L)
  92.1  406.8 ^ place1591/Y (BUFx3_ASAP7_75t_L)
  84.2  491.1 ^ wire1088/Y (BUFx12f_ASAP7_75t_L)
  51.3  542.4 ^ output6277/Y (BUFx2_ASAP7_75t_L)
        542.8   data arrival time, 537.8 required, -5.0 slack

The next is dst_hold[7] into u_stop3 at +5.1 ps. The hold figure at
placement is not real: with ideal clocks OpenSTA takes the tile's clock tree
path (about 230 ps at FF) off its output arcs, so ring_out reaches the link
registers at -33 ps. After the tree, hold at FF is +6.0 ps.

The link clock gates get ring_out valid at most 236.6 ps after the clock,
within the 250 ps that the gating check needs.

Clock tree and global route, final views
----------------------------------------

=================================  ==================
Figure                             4_cts / 5_1_grt
=================================  ==================
tile clk pins, insertion (SS)      295.6 to 321.3 ps
top registers, insertion (SS)      597.1 to 837.0 ps
setup WNS, TNS, SS (ps)            -188.6, -10,250.2
hold WNS, SS (ps)                  +13.4
setup and hold WNS, FF (ps)        +84.2, +6.0
global route overflow              0 on every layer
routing usage, wirelength          8.8%, 378,664 um
=================================  ==================

The tree misses the specification on both counts. The top's registers
reach 837 ps against the 595 ps limit, and they spread over 240 ps against
a 100 ps skew limit. The late sinks are the 16 header flops of each link and
the dst_hold flops, which are far from the spine; link 3's headers are
clocked at 1,032 ps against 745 ps for its payload, which sits under the
link's gate on the macro tree. The setup misses follow from that::

   889.5  889.5   clock network delay (propagated)
          889.5 ^ u_link3/header[257]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
          991.0 v u_stop4/ring_in[257] (ring_stop)
   294.9 1237.9   clock network delay (propagated), u_stop4/clk
  -407.8  813.9   library setup time
                 -177.0   slack (VIOLATED)

The other miss, -188.6 ps into ``u_ring_rst_sync/meta``, is a constraint
conflict: rst_n has an input delay of 377 ps counted from the register at
the mean clock arrival (about 700 ps once the tree exists) and a
``set_max_delay 943 -ignore_clock_latency`` bound, which together cannot be
met by any placement.

Global route has no overflow. Its timing repair could not mend a skew
miss, ran for 1,620 iterations at -226 ps and was stopped there, so no
``5_1_grt.odb`` was written. Detailed route and GDS were not run, since
timing is not nearly met.

Runs that decided something
---------------------------

=============================================  ============  ===========================================
Run                                            WNS (ps)      Outcome
=============================================  ============  ===========================================
routability-driven global placement            (none)        GPL-0305, placement without routability
link fences with 1.08 um of room               (none)        DPL-0036, room widened to 2.16 um
fence edges off the site grid                  (none)        DPL-0008, fences snapped to sites and rows
abstract with the bare clk net as tree path    +48.1         ring_out arcs wrong, tree path removed
abstract, link 3 fence over both rows          -46.5         link 3 and 7 fences beside the downstream
                                                             tile
abstract, link fences beside ring_in           +16.9         this record
final views, placement                         -5.0          this record
final views, clock tree, stock settings        -188.6        insertion and skew missed (above)
final views, clock tree with -balance_levels   -188.6        no change, stock settings kept
=============================================  ============  ===========================================

**Routability-driven placement.** The global placer inflated the fenced
link cells around the tiles' dense ring pins and then diverged::

   [INFO GPL-1012] Total routability artificial inflation: 2097.59 (+85.41%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The top is sparse outside the fences (4.4% of the free core), so
``GPL_ROUTABILITY_DRIVEN`` is 0. Global route later found no overflow.

**Room beside the fences.** Slew repair of scan_en put BUFx24 cells
(1.62 um wide) among the link flops, and detailed placement could not move
them into the 1.08 um strips left beside the fence::

   [INFO DPL-0034] Detailed placement failed on the following 41 instances:
   [INFO DPL-0035]  load_slew346

With 2.16 um of room they fit. A second run then failed
``DPL-0008 Region placement check failed (300)``, because the fence edges
were off the site and row grid, so a cell on a border row counted as
outside. The fences are now snapped inward to sites and rows.

**Clock tree path of the abstract.** ``write_timing_model`` on the placed
tile gives clk a clock tree path of 394 to 483 ps (the delay of the bare,
unbuffered clk net) while its arcs count from an ideal clock. At the top
OpenSTA took that path off every output arc, and ring_out[256] reached the
link gate at -338 ps. ``flow/ring_top/tile_abstract.tcl`` now removes the
two timing groups, and ring_out[256] arrives at 144 ps.

**End-column links.** With link 3's fence over the whole end column, its
registers sat between the rows and drove 120 um of wire into u_stop4::

    147.2  147.2 ^ u_link3/header[258]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     81.1  228.3 ^ u_link3/place1447/Y (BUFx2_ASAP7_75t_L)
     92.5  320.8 v u_link3/_293_/Y (INVx1_ASAP7_75t_L)
     63.5  384.3 v place1130/Y (BUFx2_ASAP7_75t_L)
           384.9   data arrival time, 338.4 required, -46.5 slack

The header bits of ring_in feed the slot decision at once, while ring_out
leaves a register about 135 ps after the clock, so the long wire belongs
ahead of the link register. With the fences of links 3 and 7 beside the
downstream tile, u_stop4/ring_in[259] has +102.3 ps.

==============================  ===============  ===============
u_stop4/ring_in (abstract)      fence over both  fence beside
                                rows             ring_in
==============================  ===============  ===============
worst arrival (ps)              384.9            231.7
worst slack (ps)                -46.5            +102.3
design WNS, TNS (ps)            -46.5, -46.5     +16.9, 0
==============================  ===============  ===============

Not run or not met
------------------

- The clock tree misses the insertion limit (837 against 595 ps) and the
  skew limit (240 against 100 ps), and setup fails by 188.6 ps at SS. A tree
  that reaches the link headers and dst_hold flops from their own branches
  near the links, or a trunk built by script, is the next work.
- The rst_n constraint conflict above needs a change to
  ``constraints/ring_top/ports.sdc``, which was not made here.
- ring_in from the end-column links arrives at 231.7 ps, later than the
  120 ps that the tile's own constraints assume. The tile's Liberty covers
  it at the top, but the tile budget and the top disagree.
- With the final views, setup at placement misses by 5.0 ps on the scan
  outputs of u_stop3 (mode func, 377 ps budget).
- ``signoff run signoff/ring_top.toml --early`` on the final-view placement
  passes lock, placement (taps), exceptions and sdc, and fails constrained::

     fail endpoints/func: 32 endpoints are unconstrained: agent0_out_data[264], agent0_out_data[265], agent0_out_data[266], agent0_out_data[267], agent1_out_data[264] and 27 more

  These are own and own_id of agent_out, which the tile drives to 0, so
  its Liberty has no arc to them. The top's constraints do not cover them
  yet.
- Detailed route, GDS, the drop analysis of the top's grid and
  ``signoff run`` were not run. Every figure above rests on placement or
  global-route parasitics, and the abstract column on an abstract of the
  placed tile.

The designed clock tree, the constraint fixes, routing and sign-off that
followed are recorded in ``route.rst``.
