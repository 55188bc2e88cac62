# expect: scan-shift: FAIL
# The first clock gate met on the clock path of a chain's flops has its SE
# tied low, so its flops shift only in the cycles that its enable happens to
# be set.
source [file join [file dirname [info script]] .. scan netlist.tcl]
lassign $argv input order output

read_netlist $input
set module [lindex [dict keys $modules] 0]
build_graph $module

proc clock_gate_of {module inst} {
  global drivers
  set net [pin_net $module $inst CLK]
  for {set depth 0} {$depth < 64 && [dict exists $drivers $net]} {incr depth} {
    lassign [dict get $drivers $net] driver
    set cell [cell_of $module $driver]
    if {[string match ICG* $cell]} { return $driver }
    if {![is_buffer $cell] && ![is_inverter $cell]} break
    set net [pin_net $module $driver A]
  }
  return ""
}

set file [open $order]
set gate ""
while {$gate eq "" && [gets $file line] >= 0} {
  set gate [clock_gate_of $module [lindex $line 2]]
}
close $file
if {$gate eq ""} { error "no flop on a chain is behind a clock gate" }
puts "scan_gate_enable: SE of $gate tied low"

set file [open $input]
set text [read $file]
close $file
set text [set_pin_text $text $gate SE "1'b0"]
set file [open $output w]
puts -nonewline $file $text
close $file
