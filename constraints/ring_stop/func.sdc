set mode func
set clk_period 943
source constraints/ring_stop/clocks.sdc

# SCAN ENABLE
# Held low in functional mode. Shift paths are timed in shift.sdc.
set_case_analysis 0 [get_ports scan_en]

source constraints/ring_stop/ports.sdc
