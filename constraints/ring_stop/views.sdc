# MODE
# views_mode is func or shift (flow/ring_stop/views.tcl), func if unset.
if {![info exists views_mode]} { set views_mode func }
set mode $views_mode
if {$mode eq "func"} {
  set clk_period 943
} elseif {$mode eq "shift"} {
  set clk_period 10000
} else {
  error "views.sdc: mode $mode is neither func nor shift"
}
source constraints/ring_stop/clocks.sdc

# SCAN ENABLE
# Low in func views, high while the chains shift.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# PORTS
# The budgets of ports.sdc without its driving cell and its load.
# write_timing_model adds the driver of the clock port to every arc (about
# 25 ps), which would give the top too much hold margin at the tile, and
# adds the ports' set_load to the input pins' capacitance (ring_in[42]:
# 5.74 fF against 0.74 fF, and the top's driver of it 11.7 ps slower than
# in flat timing; runs/flat_timing.rst, Fifth attempt). OpenSTA cannot
# remove either, and a later set_load 0 left the 5.74 fF, so both commands
# are made empty while ports.sdc is read.
# flow/ring_stop/views_ocv.tcl reads this file with views_ideal_ports set:
# it times each input from the clk port's own edge, as write_timing_model
# does, and leaves the budgets out.
if {![info exists ::views_ideal_ports]} {
  foreach command {set_driving_cell set_load} {
    rename $command views_$command
    proc $command {args} {}
  }
  source constraints/ring_stop/ports.sdc
  foreach command {set_driving_cell set_load} {
    rename $command {}
    rename views_$command $command
  }
}
