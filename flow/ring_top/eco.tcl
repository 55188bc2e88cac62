source $::env(SCRIPTS_DIR)/load.tcl

# ECO ON THE ROUTED TOP
# Edits the routed database of the base variant and globally reroutes what
# they touch. The tile's flow/ring_stop/eco_route.tcl then routes the
# touched nets in detail, in a session of its own, as it does for the tile.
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

# The loads of a net as sta pins, and the centre of their cells in um.
proc eco_loads {net_name} {
  set net [get_nets -quiet $net_name]
  if {$net eq ""} { error "eco: no net $net_name" }
  set pins {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input"} { lappend pins $pin }
  }
  return $pins
}
proc eco_location {pin} {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
proc eco_centre {pins} {
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [eco_location $pin] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $pins]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# SLEW: LONG NETS IN THE COUNTERS
# Sign-off of r6b (runs/ring_top/r6_route.rst) found 7 pins over the 320 ps
# slew limit at SS and 3 at FF, all in u_counters, and 30 more lie within
# 30 ps of it at one corner or both:
# - the register port's address bit 0 reaches the counters through an INVx1
#   (u_counters/_07863_) at x = 13.7 um, whose eight loads stand at x = 60
#   to 100 um (up to 327.4 ps at SS);
# - the scan enable reaches the counter registers through repair buffers
#   whose nets span up to 100 um of the counters' rows (up to 320.5 ps at
#   FF on load_slew367's net366 and its neighbours).
# Every net with a pin over 290 ps at either corner keeps the loads near its
# driver; the loads farther than 25 um from it go, in groups of at most 12
# by x, to a BUFx4f at each group's centre, so that the driver sees one
# input at the end of each long wire. The INVx1 is also upsized. These are
# register-port and scan-enable paths with over 140 ps of setup slack.
set slew_margin_limit 290.0
set far_distance 25.0
set group_size 12

proc eco_slew_pins {corner limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name lim slew slack]} {
      lappend pins $name
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco: unparsed slew line '$line'"
    }
  }
  return $pins
}
set slew_nets {}
foreach corner {slow fast} {
  foreach name [eco_slew_pins $corner $slew_margin_limit] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "eco: no pin $name" }
    set net [get_nets -of_objects $pin]
    dict set slew_nets [get_full_name $net] 1
  }
}
# Back to the Liberty's default limit of 320 ps, which the SDC keeps.
set_max_transition 320 [current_design]
puts "eco: [dict size $slew_nets] nets with a pin over $slew_margin_limit ps: [dict keys $slew_nets]"
if {![dict exists $slew_nets u_counters/_02600_]} { error "eco: u_counters/_02600_ is not among the long nets" }

set inverter [$block findInst u_counters/_07863_]
if {$inverter eq "NULL" || [[$inverter getMaster] getName] ne "INVx1_ASAP7_75t_L"} {
  error "eco: u_counters/_07863_ is not the INVx1 of r6b"
}
replace_cell u_counters/_07863_ INVx3_ASAP7_75t_L

set count 0
dict for {net_name dummy} $slew_nets {
  set net [get_nets $net_name]
  set driver ""
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} { set driver $pin }
  }
  if {$driver eq ""} { error "eco: net $net_name has no driving cell pin" }
  lassign [eco_location $driver] dx dy
  set far {}
  foreach pin [eco_loads $net_name] {
    lassign [eco_location $pin] x y
    if {abs($x - $dx) + abs($y - $dy) > $far_distance} { lappend far [list $x $pin] }
  }
  if {![llength $far]} { error "eco: net $net_name has no load farther than $far_distance um from its driver" }
  set far [lsort -real -index 0 $far]
  set groups [expr {([llength $far] + $group_size - 1) / $group_size}]
  set per [expr {([llength $far] + $groups - 1) / $groups}]
  for {set g 0} {$g < $groups} {incr g} {
    set pins {}
    foreach item [lrange $far [expr {$g * $per}] [expr {($g + 1) * $per - 1}]] { lappend pins [lindex $item 1] }
    incr count
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net_name -load_pins $pins \
      -location [eco_centre $pins] -buffer_name eco_slew_buf_$count -net_name eco_slew_$count
    puts [format "eco: %s: %d loads from x = %.1f um go to eco_slew_buf_%d at (%.1f %.1f)" $net_name [llength $pins] \
      [lindex $far [expr {$g * $per}] 0] $count {*}[eco_centre $pins]]
  }
}
eco_figures slew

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
foreach corner {slow fast} {
  report_check_types -max_slew -violators -corner $corner
}

write_db $::env(RESULTS_DIR)/6_0_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco.sdc
