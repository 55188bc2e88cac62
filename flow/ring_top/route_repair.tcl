# ROUTE REPAIR
# The top's detailed route settles at one to three M3 spacing violations
# between a signal wire and the M3 landing of a VSS via stack of the M2 to
# M7 grid connection, next to a cell pin in the spine, and further passes
# do not move them (nor did rerouting the net alone). So the router stops at
# DETAILED_ROUTE_END_ITERATION, the cells of each named net within 1 um of a
# marker move one row up or down, and their nets are routed again.
proc drc_markers {report} {
  set file [open $report]
  set markers {}
  set nets {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      set nets {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS}} { lappend nets $name }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      foreach net $nets { lappend markers [list $net $x0 $y0 $x1 $y1] }
    }
  }
  close $file
  return $markers
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= 2} {incr round} {
  set markers [drc_markers $report]
  if {![llength $markers]} break
  puts "route_repair: round $round, [llength $markers] markers on signal nets"

  set moved {}
  set nets {}
  foreach marker $markers {
    lassign $marker name x0 y0 x1 y1
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route_repair: no net $name" }
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed] || $inst in $moved} continue
      set box [$inst getBBox]
      set near [expr {1.0 * $dbu}]
      if {[$box xMax] < $x0 * $dbu - $near || [$box xMin] > $x1 * $dbu + $near} continue
      if {[$box yMax] < $y0 * $dbu - $near || [$box yMin] > $y1 * $dbu + $near} continue
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$y + ($round % 2 ? $row_height : -$row_height)}]
      lappend moved $inst
      puts "route_repair: moved [$inst getName] off the marker of $name"
    }
  }
  detailed_placement
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} { lappend nets $net }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set report $::env(REPORTS_DIR)/5_route_drc_repair$round.rpt
  detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
puts "route_repair: [llength [drc_markers $report]] markers left on signal nets"
