# Constraints of the top's timing views: the port budgets of ports.sdc
# without their driving cell (flow/ring_top/views.tcl).

# MODE
# views_mode is func or shift, func if unset.
if {![info exists views_mode]} { set views_mode func }
set mode $views_mode
if {$mode eq "func"} {
  set clk_period 943
  set reg_clk_period 5000
} elseif {$mode eq "shift"} {
  set clk_period 10000
  set reg_clk_period 10000
} else {
  error "views.sdc: mode $mode is neither func nor shift"
}
source constraints/ring_top/clocks.sdc

# SCAN ENABLE
# Low in func views, high while the chains shift.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# PORTS
# write_timing_model adds the driver of the clock port to every arc, which
# would give the level above too much hold margin. OpenSTA cannot remove a
# driving cell, so the command is made empty while ports.sdc is read.
# flow/ring_top/views_ocv.tcl reads this file with views_ideal_ports set:
# it times each input from its clock port's own edge, as write_timing_model
# does, so the port budgets are left out as well, and the exceptions and
# case analysis of ports.sdc kept.
# The ports' load is left out too: write_timing_model adds it to the input
# pins' capacitance (the tile's views had 5 fF too much on every input;
# runs/flat_timing.rst, Fifth attempt).
set views_empty {set_driving_cell set_load}
if {[info exists ::views_ideal_ports]} {
  lappend views_empty set_input_delay set_output_delay
}
foreach command $views_empty {
  rename $command views_$command
  proc $command {args} {}
}
source constraints/ring_top/ports.sdc
foreach command $views_empty {
  rename $command {}
  rename views_$command $command
}
