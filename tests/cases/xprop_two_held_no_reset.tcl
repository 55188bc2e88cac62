# expect: FAIL agent_out_valid is unknown
# The ejection buffer's flag for two held entries loads its own output
# instead of its reset logic, so agent_out_valid follows it into X.
source [file join [file dirname [info script]] .. scan netlist.tcl]
lassign $argv input output

read_netlist $input
set module [lindex [dict keys $modules] 0]
set flops [lsearch -all -inline -regexp [dict keys [dict get $modules $module insts]] {^u_eject/two_held\$}]
if {[llength $flops] != 1} { error "expected one two_held flop, found [llength $flops]" }
set flop [lindex $flops 0]
puts "xprop_two_held_no_reset: $flop loads its own QN"

set file [open $input]
set text [read $file]
close $file
set text [set_pin_text $text $flop D [pin_text $text $flop QN]]
set file [open $output w]
puts -nonewline $file $text
close $file
