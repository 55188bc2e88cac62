# expect: feeds 2 links
# Flop 100 of chain 1 takes its SI from flop 98, so flop 99 is skipped.
source [file join [file dirname [info script]] .. scan netlist.tcl]
lassign $argv input order output

set file [open $order]
set flops [dict create]
while {[gets $file line] >= 0} {
  lassign $line bit position inst
  dict set flops $bit $position $inst
}
close $file

set file [open $input]
set text [read $file]
close $file
set previous [dict get $flops 1 99]
set text [set_pin_text $text [dict get $flops 1 100] SI [pin_text $text $previous SI]]
set file [open $output w]
puts -nonewline $file $text
close $file
