source $::env(SCRIPTS_DIR)/load.tcl

# DETAILED ROUTE OF THE ECO
# Routes the nets that flow/lib/eco.tcl left without wires. A pin that
# the router finds no access point for (DRT-1231), on a net that was not
# touched, stops it in its first pass; that net then loses its wires as
# well, and the next attempt starts in a new session, since a second
# detailed_route in the same session started from thousands of violations.
read_db $::env(RESULTS_DIR)/6_0_eco.odb
set block [ord::get_db_block]
set extra $::env(RESULTS_DIR)/eco_access_nets.txt
if {[file exists $extra]} {
  set in [open $extra]
  foreach name [split [string trim [read $in]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_route: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  close $in
}

# An ECO that changed nothing leaves the routing as it was.
set in [open $::env(RESULTS_DIR)/eco_nets.txt]
set touched [string trim [read $in]]
close $in
if {$touched eq "" && ![file exists $extra]} {
  puts "eco_route: no net was touched, detailed route is skipped"
  set failed 0
} else {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  } message]
  set log [utl::teeStringEnd]
}
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins]} { error "eco_route: detailed_route failed: $message" }
  set out [open $extra a]
  foreach {line pin} $pins {
    set term [lindex [split $pin /] end]
    set cell [string range $pin 0 end-[expr {[string length $term] + 1}]]
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} { error "eco_route: no cell $cell" }
    set net [[$inst findITerm $term] getNet]
    puts $out [$net getName]
    puts "eco_route: no access point at $pin, net [$net getName] is rerouted next"
  }
  close $out
  set marker [open $::env(RESULTS_DIR)/eco_retry w]; close $marker
  error "eco_route: stopped at pins without access point"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_0_eco.sdc $::env(RESULTS_DIR)/6_final.sdc
