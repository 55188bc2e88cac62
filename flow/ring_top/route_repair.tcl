# ROUTE REPAIR
# The top's first detailed route settled at three M3 spacing violations
# between signal wires and the via stacks of the M2 to M7 grid connection,
# and further passes did not move them. The router is therefore stopped at
# DETAILED_ROUTE_END_ITERATION, and the signal nets named in its report are
# unrouted and routed again on their own guides.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set file [open $drc_report]
set nets {}
foreach line [split [read $file] \n] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni {VDD VSS} && $name ni $nets} { lappend nets $name }
  }
}
close $file
puts "route_repair: [llength $nets] signal nets in violations: $nets"

set block [ord::get_db_block]
for {set round 1} {$round <= 2 && [llength $nets]} {incr round} {
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route_repair: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set repair_report $::env(REPORTS_DIR)/5_route_drc_repair$round.rpt
  detailed_route -output_drc $repair_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set file [open $repair_report]
  set nets {}
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS} && $name ni $nets} { lappend nets $name }
    }
  }
  close $file
  puts "route_repair: round $round leaves [llength $nets] signal nets in violations: $nets"
}
