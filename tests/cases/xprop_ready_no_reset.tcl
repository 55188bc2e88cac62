# expect: FAIL agent_in_ready is unknown
# The flop behind agent_in_ready loads its own output instead of its reset
# logic, so it keeps its unknown start state.
source [file join [file dirname [info script]] .. scan netlist.tcl]
lassign $argv input output

read_netlist $input
set module [lindex [dict keys $modules] 0]
build_graph $module

set net agent_in_ready
set flop ""
for {set depth 0} {$depth < 16 && [dict exists $drivers $net]} {incr depth} {
  lassign [dict get $drivers $net] driver
  set cell [cell_of $module $driver]
  if {[string match SDF* $cell]} { set flop $driver; break }
  if {![is_buffer $cell] && ![is_inverter $cell]} break
  set net [pin_net $module $driver A]
}
if {$flop eq ""} { error "no flop drives agent_in_ready through buffers" }
puts "xprop_ready_no_reset: $flop loads its own QN"

set file [open $input]
set text [read $file]
close $file
set text [set_pin_text $text $flop D [pin_text $text $flop QN]]
set file [open $output w]
puts -nonewline $file $text
close $file
