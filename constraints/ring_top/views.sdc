# Constraints of the top's timing views: functional mode, the port budgets
# of ports.sdc without their driving cell (flow/ring_top/views.tcl).
set mode func
set clk_period 943
set reg_clk_period 5000
source constraints/ring_top/clocks.sdc

# SCAN ENABLE
# The views model the functional mode, with scan_en held low.
set_case_analysis 0 [get_ports scan_en]

# PORTS
# write_timing_model adds the driver of the clock port to every arc, which
# would give the level above too much hold margin. OpenSTA cannot remove a
# driving cell, so the command is made empty while ports.sdc is read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source constraints/ring_top/ports.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
