# expect: FAIL chain 2:
# Flop 500 of chain 2 has its SE tied low, so it loads D while the chain shifts.
source [file join [file dirname [info script]] .. scan netlist.tcl]
lassign $argv input order output

set file [open $order]
while {[gets $file line] >= 0} {
  lassign $line bit position inst
  if {$bit == 2 && $position == 500} { set target $inst }
}
close $file

set file [open $input]
set text [read $file]
close $file
set text [set_pin_text $text $target SE "1'b0"]
set file [open $output w]
puts -nonewline $file $text
close $file
