Runs
====

Each row is a run that decided something. Timing is at SS with ideal
clocks and placement parasitics unless a row says otherwise. Overflow and
DRC columns stay empty until global and detailed routing are run. The
records of the tile's runs are in ``ring_stop/placement.rst``.

=========================================  ==============  ========  ==========  =========  ========  =====  ===========
Run                                        Stage reached   WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC    Area (um2)
=========================================  ==============  ========  ==========  =========  ========  =====  ===========
ring_stop, first RTL, scan_en at 943 ps    placement       -422.3    -685,869                                 2,893 synth
ring_stop, first RTL, scan_en bounded      placement       -258.7    -2,487.7    -0.3                         2,893 synth
ring_stop, agent_in out of the arbiter     placement       +92.4     0           +4.9                         2,878 synth
ring_stop, QUEUE_DEPTH 2                   synthesis                                                          2,878
ring_stop, QUEUE_DEPTH 3 (current)         placement       +77.3     0           +4.7                         3,519 synth,
                                                                                                              4,175 placed
ring_top, tiles as black boxes             synthesis                                                          2,102 own
=========================================  ==============  ========  ==========  =========  ========  =====  ===========

Function checks, ``make ci-function`` on the commit named in the README:

=============  ==========  ==========  ===============  ==================  =====================
Level          Bench runs  Lines       Branches         Mutants (all)       Mutants (control)
=============  ==========  ==========  ===============  ==================  =====================
ring_top       (pending)
ring_stop      (pending)
=============  ==========  ==========  ===============  ==================  =====================
