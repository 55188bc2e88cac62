# CLOCK GATE SPLIT
# The skid buffer's head gate (u_inject/u_head_gate) takes its enable from
# agent_in through the flow-through test and drives 272 registers. The tree
# builder puts such a gate near the root and builds its branch below it, so
# the gate is clocked about 150 ps before the tile's mean arrival, and the
# enable must arrive that much earlier than a register's data would (r7
# trial: -1.4 ps at SS with agent_in at 440 ps, runs/flat_timing.rst). The
# gate is split here, after global placement, into copies with the same
# clock, enable and test enable, each driving one group of registers found
# by k-means on their places. A copy's branch is shallower, so the tree
# clocks it later. The function is unchanged: every register is gated by the
# same enable as before. The spare gate (u_inject/u_spare_gate) is left
# whole, since its enable comes from registers.
proc clock_gate_split_groups {points count} {
  # Start from the points spread evenly along x, then move each centre to
  # the mean of the points nearest to it. Fixed iterations, no random start,
  # so that the split repeats exactly.
  set sorted [lsort -real -index 0 $points]
  set centres {}
  set size [llength $sorted]
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lrange [lindex $sorted [expr {int(($k + 0.5) * $size / $count)}]] 0 1]
  }
  for {set step 0} {$step < 20} {incr step} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} { set best $k; set best_distance $distance }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set moved {}
    for {set k 0} {$k < $count} {incr k} {
      set group [lindex $members $k]
      if {![llength $group]} { lappend moved [lindex $centres $k]; continue }
      set sx 0; set sy 0
      foreach point $group { set sx [expr {$sx + [lindex $point 0]}]; set sy [expr {$sy + [lindex $point 1]}] }
      lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    set centres $moved
  }
  return [list $centres $members]
}

proc clock_gate_split {name count} {
  set block [ord::get_db_block]
  set gate [$block findInst $name]
  if {$gate eq "NULL"} { error "clock_gate_split: no instance $name" }
  set master [$gate getMaster]
  set out [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$out getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  if {[llength $points] < 2 * $count} { error "clock_gate_split: $name drives only [llength $points] pins" }
  lassign [clock_gate_split_groups $points $count] centres members
  set width [[$gate getBBox] getDX]
  set height [[$gate getBBox] getDY]
  set counts {}
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $centres $k] cx cy
    set x [expr {int($cx - $width / 2)}]
    set y [expr {int($cy - $height / 2)}]
    if {$k == 0} {
      # The first group stays on the original gate and its net.
      $gate setLocation $x $y
      lappend counts [llength [lindex $members $k]]
      continue
    }
    set copy [odb::dbInst_create $block $master "${name}_split$k"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$out getName]_split$k"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach point [lindex $members $k] {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend counts [llength [lindex $members $k]]
  }
  puts "clock_gate_split: $name in $count copies driving [join $counts {, }] registers"
}

foreach {name count} {u_inject/u_head_gate/u_icg 8} {
  clock_gate_split $name $count
}
global_connect
