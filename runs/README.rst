Runs
====

Each row is a run that decided something. Timing is at SS with ideal
clocks and placement parasitics unless a row says otherwise. Overflow and
DRC columns stay empty where a run did not reach routing. The records are
in ``ring_stop/placement.rst``, ``ring_stop/route.rst``,
``ring_top/placement.rst``, ``ring_top/route.rst``,
``ring_top/first_route.rst``, ``ring_top/frozen_route.rst``, ``ring_top/r6_route.rst``,
``ring_top/served_route.rst``, ``ring_top/slow_agent_route.rst``,
``power.rst``, ``rtl_power.rst``,
``served.rst``,
``ir.rst``, ``ir_top.rst``, ``flat_timing.rst``, ``scripts.rst``,
``release-1.0.rst``,
``mutants.rst``, ``freeze.rst`` and ``model.rst``.

=========================================  ==============  ========  ==========  =========  ========  =====  ===========
Run                                        Stage reached   WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC    Area (um2)
=========================================  ==============  ========  ==========  =========  ========  =====  ===========
ring_stop, first RTL, scan_en at 943 ps    placement       -422.3    -685,869                                 2,893 synth
ring_stop, first RTL, scan_en bounded      placement       -258.7    -2,487.7    -0.3                         2,893 synth
ring_stop, agent_in out of the arbiter     placement       +92.4     0           +4.9                         2,878 synth
ring_stop, QUEUE_DEPTH 2                   synthesis                                                          2,878
ring_stop, QUEUE_DEPTH 3                   placement       +77.3     0           +4.7                         3,519 synth,
                                                                                                              4,175 placed
ring_stop, routed, hold margin 6 ps        GDS, sign-off   +5.6      0           -7.7 FF    0         0      4,659 (70%)
ring_stop, routed, hold margin 16 ps       GDS, sign-off   -0.2      -0.2        +5.0 FF    0         0      4,693 (70%)
ring_top, tiles as black boxes             synthesis                                                          2,102 own
ring_top, against the tile's abstract      placement       +16.9     0           +5.2                         spine 8.1%
ring_top, against the routed tile's views  placement       -5.0      -6.8        -43.8 FF                     spine 8.1%
ring_top, stock clock tree                 global route    -188.6    -10,250     +6.0 FF    0                stopped
ring_top, own clock trunk                  global route    -51.3     -466        +6.1 FF    0
ring_top, own clock trunk                  detailed route                                             3      stopped
ring_top r3, first route (before freeze)   GDS, sign-off   -5.5      -18.7 flow  -1.2 FF    0         1
ring_top r4, frozen RTL, earlier views     global route    -10.0                 +14.6 FF   0
ring_stop r5, frozen RTL                   GDS, sign-off   -45.4     -653.3      +9.3 FF    0         0      4,614 (68.5%)
ring_stop r5 after its ECO                 GDS, sign-off   +7.4      0           +4.4 FF    0         0      4,614 (68.5%)
ring_top r5, frozen RTL, r5 views          global route    -9.6      -149.1      +6.3 FF    0
ring_top r5, frozen RTL, r5 views          GDS, sign-off   +5.7      0           -0.5 FF    0         3      3,506 own
ring_stop, flow-through ``d76316a``         clock tree      -78.2     -487.9      +6.1 FF                      4,539 (67%)
ring_stop r6, flow-through RTL             global route    +6.6      0           +15.7 FF   0                4,596 (68%)
ring_stop r6, flow-through RTL             GDS, sign-off   +5.0      0           +5.4 FF    0         0      4,596 (68.2%)
ring_stop r6 after its ECO                 GDS, sign-off   +4.1      0           +5.9 FF    0         0      4,596 (68.2%)
ring_top r6a, r6 views, first route        GDS             +24.0     0           -17.8 FF   0         1      stopped
ring_top r6b, ECO'd r6 views               global route    -7.0      -200.3      +19.9 FF   0
ring_top r6b, ECO'd r6 views               GDS, sign-off   +9.9      0           +11.0 FF   0         0
ring_top r6b after its ECO                 GDS, sign-off   +9.7      0           +11.0 FF   0         0
ring_stop r9, 440 ps, head gate split      global route    -9.4      -26.2       +13.4 FF   0                4,620 (69%)
ring_stop r9, 440 ps, head gate split      GDS             -20.2     -1,536.3    +11.8 FF   0         0      4,620 (69%)
ring_stop r9 after its ECO                 GDS, sign-off   -3.6      -3.6        +10.7 FF   0         0      4,621 (69%)
ring_stop r9, second ECO round (trial)     GDS, slack      -0.8      -0.8        +10.8 FF   0         0      4,621 (69%)
ring_top r9, r9 views                      global route    -6.2      -20.9       +20.1 FF   0
ring_top r9, r9 views                      GDS             +4.4      0           +12.0 FF   0         1
ring_top r9 after its ECO                  GDS             +4.3      0           +12.2 FF   0         0
ring_stop r10, routed (as r9)              GDS             -20.2     -1,536.3    +11.8 FF   0         0      4,620 (69%)
ring_stop r10 after its ECO                GDS, sign-off   +7.5      0           +9.8 FF    0         0      4,621 (68.6%)
ring_top r10, r10 views                    global route    -0.3      -0.3        +19.9 FF   0
ring_top r10, r10 views                    GDS             +1.2      0           +12.9 FF   0         0
ring_top r10 after its ECO                 GDS, sign-off   +8.8      0           +13.1 FF   0         0
ring_stop, first release run (r10 flow)    GDS             -20.2     -1,536.3    +11.8 FF   0         0      4,620 (69%)
ring_stop, first release run, ECO'd        GDS, sign-off   +7.5      0           +9.8 FF    0         0      4,621 (68.6%)
ring_top, first release run                global route    +0.5      0           +20.0 FF   0
ring_top, first release run                GDS             +21.7     0           +12.0 FF   0         0
ring_top, first release run, ECO (none)    GDS, sign-off   +23.5     0           +12.0 FF   0         0      3,519 own
ring_stop t15 trial, margin 55 at GRT      global route    +1.8      0           +15.6 FF   0                4,651 (69%)
ring_stop t15 trial, no ECO                GDS, slack      -1.0      -2.9        +10.0 FF   0         0      4,651 (69%)
ring_stop 7341f17, served RTL, gap         global route    -44.7     -215.5      +11.6 FF                    4,695 (70%)
ring_stop 5ac08e4, parity pacing           placement       -79.0     -261,670.9                              4,297 (64%)
ring_stop 6eaed13, pacing by counter       global route    -8.6      -128.7      +14.8 FF                    4,687 (70%)
ring_stop 6eaed13                          GDS             -43.2     -10,200.9   +12.2 FF             0      4,687 (70%)
ring_stop dd8d2f2, isolation by enable     global route    -15.5     -489.7      +16.0 FF   0                4,651 (69%)
ring_stop dd8d2f2                          GDS             -55.7     -2,377.9    +10.5 FF   0         0      4,651 (69%)
ring_stop dd8d2f2, ECO before route        ECO             +9.7      0           +10.5 FF                    4,651 (69%)
ring_stop dd8d2f2 after its ECO            GDS             +11.4     0           +10.0 FF             0      4,651 (69%)
ring_stop dd8d2f2, register names          sign-off        +8.0      0           +12.1 FF   0         0      4,620 (69%)
ring_top on the dd8d2f2 tile               clock tree      -18.6     -18.6       +16.0 FF
ring_top on the dd8d2f2 tile               global route    +0.7      0           +20.0 FF   0
ring_top on the dd8d2f2 tile               GDS             +25.8     0           +12.6 FF   0         0
ring_top on the dd8d2f2 tile, ECO          GDS, sign-off   +19.3     0           +12.0 FF   0         0      3,518 own
same, flat timing                          flat, SS func   -14.3     -19.7       +6.9 FF
ring_stop d6058a0, held destination        clock tree      -1.6      -3.0
ring_stop d6058a0                          global route    -13.4     -166.7                 0
ring_stop d6058a0                          GDS             -26.7     -523.8
ring_stop d6058a0 after its ECO            GDS             +0.7      0           +8.5 FF              0
ring_stop d6058a0 after its ECO            sign-off        -4.0      -8.3
ring_stop 7ce05f4, even-cycle token        clock tree      -19.3     -333.3      +6.1 FF                     4,659 (69%)
ring_stop 7ce05f4                          global route    -25.5     -796.4      +14.5 FF   0                4,720 (70%)
ring_stop 7ce05f4                          GDS             -31.1     -1,143.7    +8.0 FF    0         0      4,720 (70%)
ring_stop 7ce05f4, ECO, no hold step       ECO             -7.2      -10.4       -13.0 FF                    stopped
ring_stop 7ce05f4, ECO, hold repair        ECO             -8.3      -13.1       +8.0 FF                     stopped
ring_stop da87754, tracker selects kept    clock tree      -15.3     -82.5       +6.0 FF                     4,674 (69%)
ring_stop da87754                          global route    -10.1     -67.6       +15.0 FF   0                4,729 (70%)
ring_stop edc30d0, late exit count         clock tree      +8.2      0           +6.0 FF                     4,674 (69%)
ring_stop edc30d0                          global route    -5.6      -15.5       +12.0 FF   0                4,717 (70%)
ring_stop edc30d0                          GDS             -13.1     -15.1       +9.8 FF    0         0      4,717 (70%)
ring_stop edc30d0, ECO before its route    ECO             +12.2     0           +9.8 FF                     9 cells
ring_stop 7320e67, refusal count to 11     clock tree      -9.7      -34.6       +6.1 FF                     4,687 (70%)
ring_stop 7320e67                          global route    -3.1      -6.7        +14.4 FF   0                4,740 (70%)
ring_stop cc27c73, a stall counts once     clock tree      +0.6      0           +6.1 FF                     4,695 (70%)
ring_stop cc27c73                          global route    -2.4      -3.3        +15.4 FF   0                4,739 (70%)
ring_stop cc27c73                          GDS             -2.7      -3.4        +11.2 FF   0         0      4,739 (70%)
ring_stop cc27c73, ECO before its route    ECO             +12.0     0           +8.8 FF                     19 cells
ring_stop cc27c73, ECO routed              GDS             -68.8     -850.8      +11.2 FF   0         0      4,740 (70%)
ring_stop cc27c73, ECO first round         ECO             +10.7     0           +8.7 FF                     92 cells
ring_stop cc27c73, first round routed      GDS             -0.9      -0.9        +10.8 FF   0         0      4,742 (70%)
ring_stop cc27c73, first round             sign-off        +7.9      0           +2.6 FF    0         0      4,742 (70%)
ring_stop cc27c73, ECO second round        ECO             +11.4     0           +10.8 FF                    7 cells
ring_stop cc27c73, second round routed     GDS             +0.1      0           +10.8 FF   0         0      4,742 (70%)
ring_stop cc27c73, second round            sign-off        +7.0      0           +3.0 FF    0         0      4,742 (70.4%)
ring_top on the cc27c73 tile               clock tree      -11.7     -74.1       +8.9 FF
ring_top on the cc27c73 tile               global route    +14.3     0           +20.0 FF   0
ring_top on the cc27c73 tile               GDS             +26.3     0           +9.2 FF    0         0
ring_top on the cc27c73 tile, ECO          ECO             +26.3     0           +9.2 FF                     113 cells
ring_top on the cc27c73 tile, ECO          GDS, sign-off   +25.2     0           +10.3 FF   0         0      3,497 own
same, flat timing                          flat, SS func   +0.6      0           +3.4 FF
=========================================  ==============  ========  ==========  =========  ========  =====  ===========

Function checks on the frozen RTL: ``make ci-function`` on commit
``8721ab8`` gave the mutant scores before the bench's new checks, and
``signoff run --only lock,design,bench,coverage,mutants`` on ``bf2ad26``
those after (``mutants.rst``). Coverage is 100% of lines and branches at
both levels in both.

=============  ==========  ==================  ==================  ==================  ==================
Level          Bench runs  Mutants, before     Control, before     Mutants, after      Control, after
=============  ==========  ==================  ==================  ==================  ==================
ring_top       12 of 12    29 of 30 (96.7%)    18 of 20 (90%)      29 of 30 (96.7%)    18 of 20 (90%)
ring_stop      12 of 12    27 of 30 (90%)      15 of 20 (75%)      30 of 30 (100%)     17 of 20 (85%)
=============  ==========  ==================  ==================  ==================  ==================

Before RTL freeze, ``make ci-function`` on commit ``213a59c``, and the same
figures again in a clean-clone CI run on ``8c4f688`` (mutants of the first
draw, seed 1):

=============  ==========  ==========  ===============  ==================  =====================
Level          Bench runs  Lines       Branches         Mutants (all)       Mutants (control)
=============  ==========  ==========  ===============  ==================  =====================
ring_top       12 of 12    100%        100%             29 of 30 (96.7%)    19 of 20 (95%)
ring_stop      12 of 12    100%        100%             28 of 30 (93.3%)    16 of 20 (80%)
=============  ==========  ==========  ===============  ==================  =====================

Both levels meet the bars (85% and 70%), but survivors remain and are
listed here as open:

- ring_top: ``~release_token`` inverted in ``claim_held`` (u_stop2) and
  ``~cancelled_now | stale`` stuck at 1 (u_stop6). With the single token
  carrying the claim, a stop in the cancelled state never sees a free token,
  and a claimant that loses its claim state takes it back through the stale
  path, so no port shows a difference. The cancelled state looks redundant
  with rule 8, which the specification and the RTL keep for now.
- ring_stop (the tile where it stands, u_stop0): ``own_token`` stuck at 0,
  ``held_now`` stuck at 0 in ``stale``, ``~token_regen`` inverted in
  ``held_now`` (the same reservation paths), ``occupied[2]`` of queue 6
  stuck at 0 in ``occupied_two``, ``choice_valid`` stuck at 1 in
  ``tile_active`` (the entry gate's enable, power only) and the reset of
  ``ev_parity_err`` (the counters are in reset in that cycle too). No test
  reaches these yet.
- A second draw (``--seed 2``) of the top gives 25 of 30, under the 85% bar.
  Two of its survivors are long counter bits (REGEN_COUNT bit 15 and a
  PARITY_ERRORS bit 12) that no short run reaches, and one is the power-only
  ``~bypassed`` term of a queue entry's gate.
