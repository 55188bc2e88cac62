# expect: which the specification maps to bit
# Chains 0 and 1 of u_stop0 are crossed at the top, in and out, so both
# still shift but come out on each other's scan bits.
source [file join [file dirname [info script]] .. scan netlist.tcl]
lassign $argv input order output

set file [open $input]
set text [read $file]
close $file
foreach pin {scan_in scan_out} {
  set bits [split [string trim [pin_text $text u_stop0 $pin] "{}"] ","]
  if {[llength $bits] != 4} { error "u_stop0 $pin is not connected bit by bit" }
  set crossed [list [lindex $bits 0] [lindex $bits 1] [lindex $bits 3] [lindex $bits 2]]
  set text [set_pin_text $text u_stop0 $pin "\{[join $crossed ,]\}"]
}
set file [open $output w]
puts -nonewline $file $text
close $file
