source $::env(SCRIPTS_DIR)/load.tcl

# ECO ON A ROUTED DATABASE
# Edits the routed database of the base variant of either level and
# globally reroutes what the edits touch. flow/lib/eco_route.tcl then routes
# the touched nets in detail, in a session of its own. Global route's
# repair aims 15% under the slew limit (SLEW_MARGIN), so this stage finds
# nothing to do unless detailed route made a long net slower than global
# route had it.
set source $::env(ECO_SOURCE_DIR)
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}
# The extracted parasitics stay on every net that no edit touches. While
# the parasitics' source is placement, a net that an edit makes or changes
# is estimated from its placement, where it would otherwise have no wire at
# all; while it is detailed routing, a resized cell's nets keep their extracted wires.
# New nets come from the slew splits, the level's own edits and the hold
# repair, which run with the source at placement; the setup repair only
# sizes cells and swaps pins, and runs with it at detailed routing.
est::set_parasitics_src placement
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

# SLEW: LONG NETS
# Sign-off of the r6 tile found 8 slews up to 333.6 ps on one scan hop of
# 77 um from a register's QN, and that of the r6b top 10 up to 327.4 ps in
# u_counters, on an INVx1 whose eight loads stood 50 to 90 um away and on
# scan-enable nets of repair buffers that spanned up to 100 um of rows
# (runs/ring_stop/route.rst, runs/ring_top/r6_route.rst). Every net with a
# pin over 290 ps at SS or FF is mended here:
# - a driver weaker than a BUFx3 or INVx3 (a register, a gate, an x1 or x2
#   buffer) hands the loads farther than 25 um from it to a BUFx4f placed
#   beside it, so that the long wire hangs on the buffer;
# - the loads farther than 25 um from a strong driver go in groups of at
#   most 12 by x to a BUFx4f at each group's centre, and so do those of
#   that buffer when there are more than 12, so that no wire spans the
#   rows.
set slew_check_limit 290.0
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
proc eco_driver {net_name} {
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] eq "output"} { return $pin }
  }
  error "eco: net $net_name has no driving cell pin"
}
proc eco_far_loads {net_name far_distance} {
  lassign [eco_location [eco_driver $net_name]] dx dy
  set far {}
  foreach pin [eco_loads $net_name] {
    lassign [eco_location $pin] x y
    if {abs($x - $dx) + abs($y - $dy) > $far_distance} { lappend far [list $x $pin] }
  }
  return [lsort -real -index 0 $far]
}
set ::eco_buffers 0
proc eco_buffer {net_name pins location} {
  incr ::eco_buffers
  set name eco_slew_buf_$::eco_buffers
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net_name -load_pins $pins \
    -location $location -buffer_name $name -net_name eco_slew_$::eco_buffers
  # The buffer and its net take the hierarchy of the net they split, so
  # the new net is read from a load that moved to it.
  set out [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  if {$out eq "NULL" || [$out getName] eq $net_name} { error "eco: insert_buffer left [get_full_name [lindex $pins 0]] on $net_name" }
  puts [format "eco: %s: %d loads go to %s at (%.1f %.1f), net %s" $net_name [llength $pins] $name {*}$location [$out getName]]
  return [$out getName]
}

set slew_nets {}
foreach corner {slow fast} {
  foreach name [eco_slew_pins $corner $slew_check_limit] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "eco: no pin $name" }
    dict set slew_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
# Back to the Liberty's default limit of 320 ps, which the SDCs keep.
set_max_transition 320 [current_design]
puts "eco: [dict size $slew_nets] nets with a pin over $slew_check_limit ps: [dict keys $slew_nets]"

dict for {net_name dummy} $slew_nets {
  set driver [eco_driver $net_name]
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  set far [eco_far_loads $net_name $far_distance]
  if {![regexp {^(BUF|INV)x(\d+)} $cell -> kind drive] || $drive < 3} {
    set pins {}
    foreach item $far { lappend pins [lindex $item 1] }
    if {![llength $pins]} { set pins [eco_loads $net_name] }
    lassign [eco_location $driver] x y
    set net_name [eco_buffer $net_name $pins [list [expr {$x + 2.0}] $y]]
    set far [eco_far_loads $net_name $far_distance]
    set split [expr {[llength $far] > $group_size}]
  } elseif {![llength $far]} {
    # A strong driver whose loads all lie near it has no long wire to
    # split; its slew stays for sign-off to judge.
    puts "eco: $net_name of a $cell has no load farther than $far_distance um, left as it is"
    set split 0
  } else {
    set split 1
  }
  if {$split} {
    set groups [expr {([llength $far] + $group_size - 1) / $group_size}]
    set per [expr {([llength $far] + $groups - 1) / $groups}]
    for {set g 0} {$g < $groups} {incr g} {
      set pins {}
      foreach item [lrange $far [expr {$g * $per}] [expr {($g + 1) * $per - 1}]] { lappend pins [lindex $item 1] }
      eco_buffer $net_name $pins [eco_centre $pins]
    }
  }
}
eco_figures slew

# A split can leave the driver's own net long, when the groups lie far from
# it. The nets that the splits made or changed carry estimated wires by now,
# so any pin still over the check limit is found here and handed to
# repair_design, which aims 10% under the 320 ps limit.
set slew_left {}
foreach corner {slow fast} {
  foreach name [eco_slew_pins $corner $slew_check_limit] { dict set slew_left $name 1 }
}
set_max_transition 320 [current_design]
puts "eco: [dict size $slew_left] pins over $slew_check_limit ps after the splits: [dict keys $slew_left]"
if {[dict size $slew_left]} {
  repair_design -slew_margin 10
  eco_figures design
  foreach corner {slow fast} {
    puts "eco: [llength [eco_slew_pins $corner $slew_check_limit]] pins over $slew_check_limit ps at $corner after repair_design"
  }
  set_max_transition 320 [current_design]
}

# THE LEVEL'S OWN EDITS
# A level may edit its database further before the setup repair: the tile
# clocks its parity registers later (ECO_PRE_SETUP_TCL, a list of scripts).
if {[info exists ::env(ECO_PRE_SETUP_TCL)]} {
  foreach script $::env(ECO_PRE_SETUP_TCL) {
    source $script
    eco_figures own
  }
}

# SETUP
# A setup miss left after detailed route is repaired on the extracted
# parasitics, to a margin at SS of ECO_SETUP_MARGIN_PS (5 ps unless the
# level sets it); resized and new cells are then legalized and rerouted
# with the rest.
set setup_margin 5.0
if {[info exists ::env(ECO_SETUP_MARGIN_PS)] && $::env(ECO_SETUP_MARGIN_PS) ne ""} {
  set setup_margin $::env(ECO_SETUP_MARGIN_PS)
}
puts "eco: setup margin $setup_margin ps"
# Gate cloning and buffering are left out: they move part of a net's loads
# to a new net, off the wire that detailed route laid.
if {[sta::worst_slack -max -corner slow] < $setup_margin} {
  est::set_parasitics_src detailed_routing
  repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffering -verbose
  est::set_parasitics_src placement
  eco_figures setup
}

# HOLD
# Sizing for setup can speed up a short path too. A level that sets
# ECO_HOLD_MARGIN_PS has hold repaired to that margin at FF; the routed
# 7ce05f4 tile went from +8.0 to -13.0 ps in its setup repair. The hold
# repair keeps the setup margin on the paths that it lengthens.
if {[info exists ::env(ECO_HOLD_MARGIN_PS)] && $::env(ECO_HOLD_MARGIN_PS) ne ""} {
  set hold_margin $::env(ECO_HOLD_MARGIN_PS)
  puts "eco: hold margin $hold_margin ps"
  if {[sta::worst_slack -min -corner fast] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
    eco_figures hold
  }
}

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
