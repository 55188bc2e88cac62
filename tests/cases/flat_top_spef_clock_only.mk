# expect: drivers with loads have no parasitics
# The top's SPEF holds only the clk port's net, so the top's other nets are
# left without parasitics.
TOP_SPEF_SLOW := tests/cases/flat_top_spef_clock_only.spef
