source $::env(SCRIPTS_DIR)/load.tcl

# ECO ON THE ROUTED TILE
# Edits the routed database of the base variant and globally reroutes what
# they touch. flow/ring_stop/eco_route.tcl then routes the touched nets in
# detail, in a session of its own.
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

proc eco_figures {tag} {
  puts [format "eco: %-7s setup %.1f ps (TNS %.1f) at SS, hold %.1f ps at FF" $tag \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]
}
eco_figures before

set block [ord::get_db_block]
remove_fillers
foreach inst [$block getInsts] {
  set master_of([$inst getName]) [[$inst getMaster] getName]
  set status_of([$inst getName]) [$inst getPlacementStatus]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { set net_of([$inst getName]/[[$iterm getMTerm] getName]) [$net getName] }
  }
}
global_route -start_incremental

# SCAN HOP OFF THE COUNTER'S OUTPUT
# The QN pin of u_order/source_count[21] drives six gates beside it and the
# scan input of u_slot/payload_q[3], some 77 um east. That wire gave the
# register's output 329.3 ps of slew at SS and the scan input 333.6 ps,
# against 320 ps (sign-off of r6, runs/ring_stop/route.rst). A buffer
# beside the register takes the scan hop, so that the register drives only
# its six neighbours and the buffer the long wire. The shift path had 573.7
# ps of setup slack at SS, and the buffer only adds to its hold.
set driver [get_cells {u_order/source_count[21]$_SDFF_PN0_}]
set hop [get_pins {u_slot/payload_q[3]$_DFF_P_/SI}]
if {$driver eq "" || $hop eq ""} { error "eco: no source_count\[21\] register or payload_q\[3\] scan input" }
set driver_inst [sta::sta_to_db_inst $driver]
set hop_net [[[sta::sta_to_db_pin $hop] getNet] getName]
if {[[[$driver_inst findITerm QN] getNet] getName] ne $hop_net} { error "eco: the scan hop is not on the counter's QN net" }
lassign [$driver_inst getLocation] x y
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $hop_net -load_pins $hop \
  -location [list [expr {$x / 1000.0 + 2.0}] [expr {$y / 1000.0}]] \
  -buffer_name eco_scan_hop_buf -net_name eco_scan_hop
eco_figures scan_hop

# LEGALIZATION
# Only the new and resized cells move: every cell that was there before is
# locked while they are legalized.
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
check_placement
puts "eco: [llength $changed] cells added or resized"

# GLOBAL REROUTE
# Every net on a changed cell, and every net whose pins changed, loses its
# wires and gets new guides.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set key [$inst getName]/[[$iterm getMTerm] getName]
    set now [expr {$net eq "NULL" ? "" : [$net getName]}]
    set was [expr {[info exists net_of($key)] ? $net_of($key) : ""}]
    if {$now ne $was && $now ne "" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets $now $net }
  }
}
set out [open $::env(RESULTS_DIR)/eco_nets.txt w]
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $out $name
}
close $out
puts "eco: [dict size $nets] nets rerouted"
global_route -end_incremental
eco_figures placed

write_db $::env(RESULTS_DIR)/6_0_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco.sdc
