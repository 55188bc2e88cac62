set mode shift
set clk_period 10000
set reg_clk_period 10000
source constraints/ring_top/clocks.sdc

# SCAN ENABLE
# Held high while the chains shift. Capture cycles run at the functional
# periods and are timed in func.sdc.
set_case_analysis 1 [get_ports scan_en]

source constraints/ring_top/ports.sdc
