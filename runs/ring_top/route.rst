ring_top: clock trunk, route and sign-off
=========================================

The top now has a clock tree of its own design. A buffered trunk runs along
the spine from a root at its middle to the eight tile clk pins, and every
group of the top's registers hangs on a tap of that trunk, padded so that it
is clocked a tile's insertion after the tile pins. It ran against the
routed tile's views (``TILE_VIEWS=final``) at 4 threads, from the placement
described in ``placement.rst``, through the clock tree and global route,
and started detailed route, which was stopped before it ended (see below).
Timing below is from each stage's own report
(``REPORTS_DIR/STAGE_timing.txt``) at SS and FF with 5% OCV, from
``constraints/ring_top/flow.sdc``.

Clock tree
----------

``flow/ring_top/clock_trunk.tcl`` (``PRE_CTS_TCL``) finds the tiles and the
clock sinks by query and builds the trunk with odb. Column c holds upper
stop c and lower stop 7-c, whose clk pins face each other across the spine
at the same x (75.6, 171.9, 268.1 and 364.3 um).

=====================  ==================  ================================
buffer                 cell                place
=====================  ==================  ================================
clk_input              BUFx12f             beside the clk pin (west edge)
clk_repeater           BUFx16f             halfway to the root
clk_root               BUFx24              middle of the spine (220 um)
clk_fork_west, _east   BUFx24              between columns 0 and 1, 2 and 3
clk_column0 to 3       BUFx16f             spine centre under each column,
                                           driving both tile clk pins
=====================  ==================  ================================

Every tile pin is therefore four buffers and 165 um of wire from the root.
The top's registers form 20 groups, each with a BUFx4f tap at the trunk
node nearest to it:

- the spine's registers by nearest column (1,423, 118, 2 and 2 flops; the
  counters, starvation logic, register file and master all fall to
  columns 0 and 1),
- the 16 ungated header flops of each link,
- the payload clock gate of each link, with its 256 flops behind it.

The tree builder then runs with ``-clk_nets`` on the 12 register tap nets,
the 8 gated payload nets and ``reg_clk``, so it builds the trees below the
taps and leaves the trunk as drawn. ``flow/ring_top/cts.tcl`` finally pads
each group with BUFx4f cells ahead of its tap until its mean arrival at SS
lies within half a buffer (16.5 ps) of the tile pins' mean plus the tile's
insertion. The insertion is read from the tile's slow Liberty, as the mean
of its rising min and max clock tree path (258.7 and 344.8 ps, so 301.7 ps).
The routed tile's registers average 320 ps, but the lower figure leaves
room for the OCV on the padded branches, which the agent inputs pay: their
budget counts from a top register and they are captured at a tile pin.
Three passes added 281 padding buffers.

The stock tree had put the 8 tile pins and the 8 link gates on one macro
tree and the 1,673 ungated flops on another, with clusters of 30 over the
whole die. It balanced neither against the tiles' internal insertion, so
the link headers, far from the spine, came out 240 ps after the payload
flops, and the tile pins (296 to 321 ps) left no room for the tile's own
362 ps. ``-balance_levels`` changed nothing.

Clock figures
-------------

Each stage report lists the arrival of every group, and adds the tile's
own insertion (297 to 362 ps at SS, 175 to 233 ps at FF, from
``runs/ring_stop/route.rst``) to the tile pins' arrival to place the tiles'
registers. Arrivals are the mean of early and late, counted from the clk
port. The root's input sits 110 ps (SS) and 76 ps (FF) after the port.

=====================================  ===============  ===============  ===============
figure (ps, SS)                        stock tree       trunk, 4_cts     trunk, 5_1_grt
=====================================  ===============  ===============  ===============
tile clk pins                          295.6 to 321.3   285.0 to 297.8   293.3 to 311.9
top registers                          597.1 to 837.0   588.3 to 615.8   606.9 to 639.5
every register, tiles' included        597 to 837       582.0 to 659.8   590.3 to 673.9
skew over every register               more than 240    77.8             83.6
every register, from the root          not measured     470.5 to 548.3   480.5 to 564.1
=====================================  ===============  ===============  ===============

=====================================  ===============  ===============
figure (ps, FF)                        trunk, 4_cts     trunk, 5_1_grt
=====================================  ===============  ===============
tile clk pins                          192.5 to 203.2   199.0 to 216.4
top registers                          360.3 to 395.8   367.2 to 414.9
skew over every register               75.9             82.3
every register, from the root          282.0 to 357.8   290.7 to 373.0
=====================================  ===============  ===============

The insertion from the root meets the specification's 595 ps at both
corners (564.1 ps at most), and the skew its 100 ps. Counted from the clk
pin on the west edge, the latest tile register is at 673.9 ps, because the
pin sits 220 um from the root.

Timing
------

=================================  ==================  ==================  ==================
figure                             stock tree, 4_cts   trunk, 4_cts        trunk, 5_1_grt
=================================  ==================  ==================  ==================
setup WNS, TNS at SS (ps)          -188.6, -10,250.2   -6.4, -36.9         -51.3, -466.4
hold WNS at SS (ps)                +13.4               +13.7               +12.0
setup and hold WNS at FF (ps)      +84.2, +6.0         +165.3, +5.2        +126.3, +6.1
global route overflow              0                   (none)              0 on every layer
=================================  ==================  ==================  ==================

The link paths close with the trunk. u_stop4/ring_in[257], which missed by
177 ps with link 3's headers clocked 595 ps after u_stop4's pin, is no
longer among the worst paths, and hold holds at FF with 97 hold buffers.

What still misses at global route is the scan ports in mode func, which
carry 40% of the period on both sides and cross the die from the west
edge::

   377.2 1038.6 v input external delay
    44.5 1083.0 v scan_in[16] (in)
    42.6 1125.6 v wire1210/Y (BUFx16f_ASAP7_75t_L)
   125.3 1250.9 v wire6855/Y (BUFx12f_ASAP7_75t_L)
   115.3 1366.2 v u_stop4/scan_in[0] (ring_stop)
         1314.9   data required time, -51.3 slack

Chain 34 ends on u_link3 in the east column and misses at scan_out[34] by
37.8 ps in the same way. The agent inputs into the tiles miss by up to
12.3 ps (u_stop5/agent_in_data[33]), and u_stop3/dst_hold[7] by 13.9 ps.
The agent inputs pay the OCV of the padded branch that holds their
reference register (its late arrival is about 45 ps after the mean) as
well as the early derate of the tile pin.

Constraints
-----------

- rst_n and reg_rst_n are asynchronous inputs into sync_2ff. Their input
  delay of 40% counts from the register nearest the mean clock arrival,
  about 600 ps after the tree, while ``-ignore_clock_latency`` drops the
  capture side's latency. The old bound of one period could not be met by
  any placement (-188.6 ps). ``constraints/ring_top/ports.sdc`` now adds the
  mean arrival to the bound, so the wire to the first stage gets what the
  outside budget leaves of one period (566 ps on clk). The port budgets are
  unchanged.
- Bits 267 to 264 of each agent_out are driven to 0 inside the tile, so
  they have no arc. A case analysis of 0 on the 32 ports states that.
  ``signoff run signoff/ring_top.toml --early`` on the placement then
  passes every check that it runs, ``constrained`` included (it failed on
  these 32 ports before).
- The scan_out of u_stop3 that missed by 5.0 ps at placement meets once the
  tree exists, because the tile pins are clocked about 300 ps before the
  top's registers, against which the output budget counts. Long nets get
  repeaters after the tree (``repair_design -max_wire_length 100`` in
  ``cts.tcl``), which took the scan_in paths of u_stop3 from -38.2 to
  -6.4 ps at the tree stage.

Runs
----

=========================================  ============  ==========================================
run                                        WNS (ps)      outcome
=========================================  ============  ==========================================
trunk, balanced to 320 ps, no repeaters    -38.2         scan_in of u_stop3, agent_in at -12.3
trunk, balanced to the Liberty (302)       -6.4          this record
and long nets repeated
global route                               -51.3         scan ports in mode func (above)
=========================================  ============  ==========================================

Detailed route
--------------

Detailed route started from the global route above at 4 threads. Its first
pass took 16 minutes and left 7,962 violations, most of them on M2 and M3
beside the cell pins::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Recheck             10   1578      0   1101      0    291      0     50
   Short                0    589     17     86      8     54     11     74
   eolKeepOut           0   1806      0    188      0    163      0     22

The next passes brought the count to 1,020, then 43, 19 and 14, and from
the seventh pass on it stayed at 3 metal spacing violations on M3. The run
was stopped in its 17th pass, after 51 minutes, with those 3 left, so no
routed database was written.

The next route, with the scan ports moved, reached GDS and a whole
sign-off run (``first_route.rst``).
