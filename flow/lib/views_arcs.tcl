# OUTPUT ARCS OF A TIMING VIEW
# The output pins of a Liberty view that have no timing group, so that no
# clock reaches them in the view.
proc views_bare_outputs {path} {
  set in [open $path]
  set bare {}
  set pin ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind name]} {
      if {$pin ne "" && $direction eq "output" && !$timed} { lappend bare $pin }
      set pin [expr {$kind eq "pin" ? $name : ""}]
      set direction ""
      set timed 0
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> value]} {
      set direction $value
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set timed 1
    }
  }
  if {$pin ne "" && $direction eq "output" && !$timed} { lappend bare $pin }
  close $in
  return $bare
}

# A view of another mode may leave no more outputs bare than the func view
# of the same corner, which views.tcl writes first.
proc views_check_outputs {path reference} {
  set bare [views_bare_outputs $path]
  set allowed [views_bare_outputs $reference]
  set extra {}
  foreach pin $bare {
    if {[lsearch -exact $allowed $pin] < 0} { lappend extra $pin }
  }
  puts "views: [llength $bare] outputs without arcs in [file tail $path], [llength $allowed] in [file tail $reference]"
  if {[llength $extra]} {
    error "views: [llength $extra] outputs of [file tail $path] have no arc that [file tail $reference] has, first [lrange $extra 0 4]"
  }
}

# tclsh views_arcs.tcl VIEW REFERENCE
if {[info exists ::argv0] && [info script] eq $::argv0} {
  views_check_outputs {*}$::argv
}
