# expect: FAIL vt: cannot read
# The database is cut off after its first megabyte, as an interrupted copy
# would leave it.
set input [open $::env(CASE_INPUT) rb]
set output [open $::env(CASE_OUTPUT) wb]
puts -nonewline $output [read $input 1048576]
close $input
close $output
