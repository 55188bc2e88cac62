set mode func
set clk_period 943
source constraints/ring_stop/clocks.sdc

# scan_en is left free in the implementation flow, so that the shift paths
# get hold repair. Sign-off holds it by case analysis in func.sdc and
# shift.sdc.

source constraints/ring_stop/ports.sdc

# SCAN ENABLE
# scan_en only switches between shift cycles of the 10 ns shift clock, and
# it is held low in functional mode, so it never has to reach its 5,300 SE
# pins within 943 ps. Its paths get the shift budget here (10 ns less the
# 4 ns tester delay), so that repair builds a tree sized for slew.
set_max_delay 6000 -from [get_ports scan_en]
