set mode func
set clk_period 943
source constraints/ring_stop/clocks.sdc

# SCAN ENABLE
# The views model the functional mode, with scan_en held low.
set_case_analysis 0 [get_ports scan_en]

# PORTS
# The budgets of ports.sdc without its driving cell. write_timing_model adds
# the driver of the clock port to every arc (about 25 ps), which would give
# the top too much hold margin at the tile. OpenSTA cannot remove a driving
# cell, so the command is made empty while ports.sdc is read.
# flow/ring_stop/views_ocv.tcl reads this file with views_ideal_ports set:
# it times each input from the clk port's own edge, as write_timing_model
# does, and leaves the budgets out.
if {![info exists ::views_ideal_ports]} {
  rename set_driving_cell views_set_driving_cell
  proc set_driving_cell {args} {}
  source constraints/ring_stop/ports.sdc
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}
