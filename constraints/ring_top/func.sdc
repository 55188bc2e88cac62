set mode func
set clk_period 943
set reg_clk_period 5000
source constraints/ring_top/clocks.sdc

# SCAN ENABLE
# Held low in functional mode. Shift paths are timed in shift.sdc.
set_case_analysis 0 [get_ports scan_en]

source constraints/ring_top/ports.sdc
