# expect: do not match the view at derate 1.0
# One hold arc of the tile's nominal fast view, the first in the file, is
# 1 ps larger than write_timing_model wrote it, so flow/lib/views_ocv.tcl
# must find it unequal to the same arc timed at derate 1.0 and leave the
# view alone.
lassign $argv input output
set file [open $input]
set lines [split [read $file] \n]
close $file
set type ""
set done 0
set out {}
foreach line $lines {
  if {[regexp {timing_type : (\S+);} $line -> type]} {
  } elseif {!$done && $type eq "hold_rising" && [regexp {^(\s*)values\("(-?[0-9.]+)"\);$} $line -> indent value]} {
    set line [format {%svalues("%.5f");} $indent [expr {$value + 1.0}]]
    set done 1
  }
  lappend out $line
}
if {!$done} { error "views_one_arc: no hold arc in $input" }
file mkdir [file dirname $output]
set file [open $output w]
puts -nonewline $file [join $out \n]
close $file
