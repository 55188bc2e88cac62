RTL freeze
==========

The RTL was frozen at commit ``254a55d``. From then on an RTL change needs
a reason from a report, a review or a failing test, and its record names
it. The last changes before the freeze, and their reasons, are in
``rtl_power.rst`` (power ratios) and in the commit of the ``dst_hold``
copies (setup at the top).

Frozen RTL
----------

The first synthesis of the frozen RTL (run ``ring_stop-synth`` and
``ring_top-synth``, LVT, before the scan swap). The top's figures are its
own logic, with the eight tiles as black boxes:

===========  ===========  ========  ============  ===============
Level        Cells        Flops     Clock gates   Area (um2)
===========  ===========  ========  ============  ===============
ring_stop    20,867       7,161     36            3,496.2
ring_top     14,999       3,820     59            2,052.9
===========  ===========  ========  ============  ===============

Outline
-------

The tile outline is frozen with the RTL, so that later changes keep the
tile's LEF and the top's floorplan. The core side is a setting
(``FROZEN_CORE_SIDE`` in ``flow/ring_stop/config.mk``), and
``flow/lib/outline.tcl`` still reports the side that the synthesized area
would give.

=============================  ===================  ====================================
Figure                         Value                Derivation
=============================  ===================  ====================================
Tile core                      82.08 x 82.08 um     (3,519 + 523) um2 / 0.60 on the
                                                    0.27 um row grid, first synthesis
Tile die                       84.24 x 84.24 um     core and a 1.08 um margin
Tile die area                  7,096.4 um2
Frozen RTL at that core        59.6% with scan      3,496.2 + 522.0 um2 in 6,737.1 um2
Top die                        440 x 240 um         two rows of tiles, channels, spine
                                                    and bands on the 40 um bump grid
Top die area                   105,600 um2
=============================  ===================  ====================================

The top's die is derived in ``doc/spec.rst`` (Sizes and floorplan). Both
die areas can join the limits.
