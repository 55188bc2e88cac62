# expect: have no arc that
# The tile's func FF view with the timing groups of its first timed output
# removed, as a shift view had them all removed before its clock gates' SE
# were held at 0, so flow/lib/views_arcs.tcl must fail it against the func
# view.
lassign $argv input output
set file [open $input]
set lines [split [read $file] \n]
close $file

# LINES OF THE FIRST TIMED OUTPUT'S ARCS
set drop {}
set direction ""
set pin ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*(pin|bus)\(} $line]} {
    if {[llength $drop]} break
    set direction ""
  } elseif {[regexp {direction\s*:\s*(\w+)} $line -> direction]} {
  } elseif {$direction eq "output" && [regexp {^\s*timing\(\)} $line]} {
    set depth 0
    for {set end $index} {$end < [llength $lines]} {incr end} {
      set text [lindex $lines $end]
      incr depth [expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}]
      lappend drop $end
      if {$depth == 0} break
    }
    set index $end
  }
}
if {![llength $drop]} { error "arcs_output_bare: no timed output in $input" }

set out {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  if {[lsearch -exact -integer -sorted $drop $index] < 0} { lappend out [lindex $lines $index] }
}
set file [open $output w]
puts -nonewline $file [join $out \n]
close $file
