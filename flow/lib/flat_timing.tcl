# Limits from the specification's budgets, in ps
set insertion_limit 595.0
set skew_limit 100.0
set tile_skew_limit 80.0

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set tiles $::env(FLAT_TILES)
set failures 0
set summary [open $out/summary.txt w]

proc verdict {pass line} {
  global summary failures
  set text "[expr {$pass ? "PASS" : "FAIL"}] flat $::corner $::mode: $line"
  puts $text
  puts $summary $text
  flush $summary
  if {!$pass} { incr failures }
}

proc finish {} {
  global summary failures
  close $summary
  exit [expr {$failures ? 1 : 0}]
}

# Stops the run at a fault that leaves the timing meaningless.
proc stop {line} {
  verdict 0 $line
  finish
}

proc ps {value} { format %.1f $value }

proc names {objects} {
  set names {}
  foreach object $objects { lappend names [get_full_name $object] }
  return $names
}

# INPUTS
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF} {
  if {![file readable $::env($name)]} { stop "no such file $::env($name) ($name)" }
}
foreach lib $::env(FLAT_LIBS) {
  if {![file readable $lib]} { stop "no such Liberty file $lib" }
}
foreach file [list constraints/ring_top/$mode.sdc /opt/signoff/sdc.tcl] {
  if {![file readable $file]} { stop "no such file $file" }
}

# LIBERTY AND NETLISTS
# The tile's own Liberty is never read, so that every copy links to its
# netlist and not to its timing model.
set start [clock seconds]
foreach lib $::env(FLAT_LIBS) {
  if {[catch {read_liberty $lib} message]} { stop "cannot read $lib: $message" }
}
if {[catch {read_verilog $::env(FLAT_TILE_NETLIST)} message]} { stop "cannot read $::env(FLAT_TILE_NETLIST): $message" }
if {[catch {read_verilog $::env(FLAT_TOP_NETLIST)} message]} { stop "cannot read $::env(FLAT_TOP_NETLIST): $message" }
if {[catch {link_design -no_black_boxes ring_top} message] || ![sta::network_is_linked]} {
  stop "ring_top does not link: $message"
}
puts "flat: linked in [expr {[clock seconds] - $start}] s"

# TILE COPIES
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {$cell eq ""} { stop "no instance $tile in ring_top" }
  if {[get_property $cell ref_name] ne "ring_stop"} { stop "$tile is a [get_property $cell ref_name], not a ring_stop" }
}
set copies [lsort [names [get_cells -filter "ref_name == ring_stop" *]]]
foreach copy $copies {
  if {$copy ni $tiles} { stop "$copy is a ring_stop but no SPEF is read for it" }
}
set cells [expr {[llength [get_cells -hierarchical *]] - [llength $copies]}]
verdict 1 "linked ring_top with [llength $copies] ring_stop copies ([join $copies {, }]), $cells leaf cells"

# PARASITICS
# The top's SPEF is read ahead of the tiles' own: each tile SPEF then joins
# its port nets to the top's net at the tile pin, while a top SPEF read later
# would replace those nets and drop the tiles' side.
proc read_parasitics {} {
  global tiles
  if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} { stop "cannot read $::env(FLAT_TOP_SPEF): $message" }
  foreach tile $tiles {
    if {[catch {read_spef -path $tile $::env(FLAT_TILE_SPEF)} message]} { stop "cannot read $::env(FLAT_TILE_SPEF) for $tile: $message" }
  }
}
set start [clock seconds]
read_parasitics
puts "flat: parasitics read in [expr {[clock seconds] - $start}] s"

# ANNOTATION
# An unannotated driver with no load (a clock tree's dummy load, an unread
# input port) has no wire to annotate. Every other driver must reach all of
# its loads through the SPEF.
proc leaf_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { return -1 }
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load]} { incr count }
  }
  $pins finish
  return $count
}

set annotation $out/annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set file [open $annotation]
set lines [split [string trimright [read $file] \n] \n]
close $file
set section ""
set found [dict create unannotated -1 partial -1]
set listed [dict create unannotated {} partial {}]
set unparsed {}
foreach line $lines {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set found unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set found partial $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict lappend listed $section $name
  } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
    continue
  } else {
    lappend unparsed $line
  }
}
if {[llength $unparsed] || [dict get $found unannotated] < 0 || [dict get $found partial] < 0} {
  stop "unparsed annotation report $annotation: [lindex $unparsed 0]"
}
foreach section {unannotated partial} {
  if {[llength [dict get $listed $section]] != [dict get $found $section]} {
    stop "annotation report $annotation counts [dict get $found $section] $section drivers and lists [llength [dict get $listed $section]]"
  }
}
set floating 0
set bare {}
foreach name [dict get $listed unannotated] {
  set loads [leaf_loads $name]
  if {$loads < 0} { stop "annotation report names $name, which is no pin" }
  if {$loads == 0} { incr floating } else { lappend bare $name }
}
set partial [dict get $listed partial]
verdict [expr {![llength $bare]}] "[llength $bare] drivers with loads have no parasitics ($floating without loads left out)[expr {[llength $bare] ? ", first [lrange $bare 0 4]" : ""}]"
verdict [expr {![llength $partial]}] "[llength $partial] drivers are annotated only in part[expr {[llength $partial] ? ", first [lrange $partial 0 4]" : ""}]"
if {[llength $bare] || [llength $partial]} { finish }

# CONSTRAINTS
# The mode's SDC counts port budgets from the registers' mean clock arrival,
# which it measures once ::clock_tree_built is set.
set start [clock seconds]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift. The gates' SE pins are
# set to 0 instead, so that their clock arc is timed as an open gate, as it
# is while the chains shift. This comes ahead of the SDC, whose budgets
# count from the registers' mean clock arrival.
if {$mode eq "shift"} {
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
}

set ::clock_tree_built 1
if {[catch {source constraints/ring_top/$mode.sdc} message]} { stop "constraints/ring_top/$mode.sdc: $message" }
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SDC's set_load is timed wrongly until the SPEF is read again.
read_parasitics
puts "flat: constraints read in [expr {[clock seconds] - $start}] s"

# SETUP AND HOLD
set start [clock seconds]
set report $out/report.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report

foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { stop "no $check checks found" }
  set slacks {}
  foreach end $ends {
    lappend slacks [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
  set slacks [lsort -real -index 0 $slacks]
  set worst [lindex $slacks 0 0]
  set total 0.0
  foreach item $slacks {
    if {[lindex $item 0] < 0} { set total [expr {$total + [lindex $item 0]}] }
  }
  verdict [expr {$worst >= 0}] "$check WNS [ps $worst] ps, TNS [ps $total] ps over [llength $slacks] endpoints"
  foreach item [lrange $slacks 0 9] {
    puts $summary [format "  %s %8.1f %s" $check {*}$item]
  }
}
puts "flat: timed in [expr {[clock seconds] - $start}] s"

# LINK GATES
# The payload gate of each link is enabled by the upstream tile's ring_out
# valid bit, and its ENA setup at the gate is the gating check.
set gates {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  if {[regexp {^u_link(\d+)/u_payload_gate/} [get_full_name $cell] -> link]} {
    dict set gates $link [get_pins -of_objects $cell -filter "direction == input && lib_pin_name == ENA"]
  }
}
if {[lsort -integer [dict keys $gates]] ne {0 1 2 3 4 5 6 7}} {
  stop "link payload gates found for links [lsort -integer [dict keys $gates]], not 0 to 7"
}
set file [open $report a]
puts $file "\nlink payload gates"
close $file
foreach link [lsort -integer [dict keys $gates]] {
  set pin [dict get $gates $link]
  # Path ends are freed by the next search, so each is read at once.
  set setup [find_timing_paths -path_delay max -to $pin]
  if {![llength $setup]} { stop "no setup gating check at [get_full_name $pin]" }
  set setup_slack [get_property [lindex $setup 0] slack]
  set start_name [get_full_name [get_property [lindex $setup 0] startpoint]]
  set hold [find_timing_paths -path_delay min -to $pin]
  if {![llength $hold]} { stop "no hold gating check at [get_full_name $pin]" }
  set hold_slack [get_property [lindex $hold 0] slack]
  verdict [expr {$setup_slack >= 0 && $hold_slack >= 0}] \
    "link $link gating check at [get_full_name $pin] from $start_name: setup [ps $setup_slack] ps, hold [ps $hold_slack] ps"
  report_checks -path_delay max -to $pin -fields {slew cap} -digits 1 >> $report
}

# CLOCK INSERTION
# Each register's arrival is the mean of its early and late arrival, as
# the SDC's budgets count it. The root is the input of clk_root.
set arrivals {}
set clocked {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    dict set clocked $name 1
    if {$clock ne "clk"} continue
    if {[dict size $corners] != 1} { stop "$name has arrivals at [dict size $corners] corners" }
    dict set arrivals $name [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
}
set unclocked {}
foreach pin [names [all_registers -edge_triggered -clock_pins]] {
  if {![dict exists $clocked $pin]} { lappend unclocked $pin }
}
verdict [expr {![llength $unclocked]}] "[llength $unclocked] flops have no clock[expr {[llength $unclocked] ? ", first [lrange $unclocked 0 4]" : ""}]"

set root_pin [sta::find_pin clk_root/A]
if {$root_pin eq "NULL" || $root_pin eq ""} { stop "no clock root clk_root/A" }
set root_times [dict values [::clock_arrival::at_vertex [lindex [$root_pin vertices] 0] rise 1]]
if {[llength $root_times] != 1} { stop "clk_root/A has no single rising arrival of clk" }
set root [expr {1e12 * [lindex [dict values [lindex $root_times 0]] 0]}]
if {![dict size $arrivals]} { stop "no register is clocked by clk" }

set groups [dict create top {}]
dict for {name time} $arrivals {
  set group top
  if {[regexp {^(u_stop\d+)/} $name -> tile] && $tile in $copies} { set group $tile }
  dict lappend groups $group $time
}
puts $summary "  clock arrival from the clk port (ps): group, registers, earliest, latest, skew"
set all [dict values $arrivals]
foreach group [lsort [dict keys $groups]] {
  set times [dict get $groups $group]
  if {![llength $times]} { stop "no register of $group is clocked by clk" }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts $summary [format "  clock %-8s %6d %7.1f %7.1f %6.1f" $group [llength $times] $earliest $latest [expr {$latest - $earliest}]]
  if {$group ne "top"} {
    verdict [expr {$latest - $earliest <= $tile_skew_limit}] "skew inside $group [ps [expr {$latest - $earliest}]] ps, limit [ps $tile_skew_limit] ps"
  }
}
set earliest [tcl::mathfunc::min {*}$all]
set latest [tcl::mathfunc::max {*}$all]
verdict 1 "clock insertion from the clk port [ps $earliest] to [ps $latest] ps over [llength $all] registers"
verdict [expr {$latest - $root <= $insertion_limit}] \
  "clock insertion from the root (clk_root/A at [ps $root] ps) [ps [expr {$earliest - $root}]] to [ps [expr {$latest - $root}]] ps, limit [ps $insertion_limit] ps"
verdict [expr {$latest - $earliest <= $skew_limit}] "skew over every register [ps [expr {$latest - $earliest}]] ps, limit [ps $skew_limit] ps"

finish
