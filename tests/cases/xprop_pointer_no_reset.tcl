# expect: agent_out_data of a valid flit is unknown
# The read pointer of the ejection buffer loads its own output instead of
# its reset logic, so agent_out selects an unknown entry.
source [file join [file dirname [info script]] .. scan netlist.tcl]
lassign $argv input output

read_netlist $input
set module [lindex [dict keys $modules] 0]
set flops [lsearch -all -inline -regexp [dict keys [dict get $modules $module insts]] {^u_eject/read_pointer\$}]
if {[llength $flops] != 1} { error "expected one read pointer flop, found [llength $flops]" }
set flop [lindex $flops 0]
puts "xprop_pointer_no_reset: $flop loads its own QN"

set file [open $input]
set text [read $file]
close $file
set text [set_pin_text $text $flop D [pin_text $text $flop QN]]
set file [open $output w]
puts -nonewline $file $text
close $file
