source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED DATABASE
set source $::env(ECO_SOURCE_DIR)
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
puts "eco: hold before [sta::worst_slack -min -corner fast] ps at the fast corner"

# HOLD REPAIR
# A few scan hops between leaf buffers of one gated branch miss hold at the
# fast corner once extracted. Delay cells go on those pins only, and every
# cell that was there before is locked while the new ones are legalized.
set block [ord::get_db_block]
remove_fillers
foreach inst [$block getInsts] {
  set master_of([$inst getName]) [[$inst getMaster] getName]
  set status_of([$inst getName]) [$inst getPlacementStatus]
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_of($name)] && $master_of($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[info exists status_of([$inst getName])]} {
    $inst setPlacementStatus $status_of([$inst getName])
  }
}
puts "eco: [llength $changed] cells added or resized"

# REROUTE
# The nets on the changed cells lose their wires, and so do the nets of
# their neighbours in the same and the adjacent rows: the router finds no
# access point on a neighbour's pin otherwise (DRT-1231). A pin that still
# has none is named by the router, and its net is rerouted too.
set nets {}
set reach [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 2}]
foreach inst $changed {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach} continue
    if {[$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
    }
  }
}
puts "eco: [dict size $nets] nets rerouted"

for {set attempt 1} {1} {incr attempt} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt == 3 || ![llength $pins]} { error "eco: detailed_route failed: $message" }
  set nets {}
  foreach {line pin} $pins {
    set term [lindex [split $pin /] end]
    set cell [string range $pin 0 end-[expr {[string length $term] + 1}]]
    set net [[[$block findInst $cell] findITerm $term] getNet]
    dict set nets [$net getName] $net
  }
  puts "eco: attempt $attempt stopped at [dict size $nets] pins without access, rerouting their nets"
  global_route -start_incremental
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
