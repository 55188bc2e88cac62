# CLOCK DELAY CHAINS
# The tree builder balances the free branch and the clock gates on clk
# against the branches behind two gates with chains of its largest buffer
# (48 BUFx16f, about 20 ps each), which cost 0.45 mW of the tile's 0.68 mW
# free tree when idle. Each chain keeps its last buffer, which drives the
# branch, and the others become delay cells of the kit with the chain's
# delay at SS within a few ps.
proc clock_delay_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# The chain is timed to the outputs of the cells that its last buffer
# drives, so that the slew into that buffer counts too.
proc clock_delay_ends {last} {
  set ends {}
  foreach iterm [[[$last findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set out {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set out [$inst getName]/[[$other getMTerm] getName] }
    }
    set master [[$inst getMaster] getName]
    if {$out eq "" || [string match *DFF* $master] || [string match SDF* $master]} {
      set out [$inst getName]/[[$iterm getMTerm] getName]
    }
    lappend ends $out
  }
  return $ends
}

proc clock_delay_latest {ends} {
  set latest 0.0
  foreach pin $ends { set latest [expr {max($latest, [clock_delay_arrival $pin])}] }
  return $latest
}

proc clock_delay_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match *delaybuf_* [$inst getName]]} continue
    set driver [[$inst findITerm A] getNet]
    set from_chain 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [string match *delaybuf_* [[$iterm getInst] getName]]} { set from_chain 1 }
    }
    if {$from_chain} continue
    set chain [list $inst]
    while 1 {
      set next {}
      foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match *delaybuf_* [[$iterm getInst] getName]]} { set next [$iterm getInst] }
      }
      if {$next eq ""} break
      lappend chain $next
    }
    lappend chains $chain
  }
  return $chains
}

# replace_cell drops the wire parasitics of the nets that it touches, so
# every measurement estimates them again first.
proc clock_delay_measure {first ends} {
  estimate_parasitics -placement
  return [expr {[clock_delay_latest $ends] - [clock_delay_arrival $first/A]}]
}

proc clock_delay_set {body cells} {
  foreach inst $body cell $cells { replace_cell [$inst getName] $cell }
}

proc clock_delay_replace {chain} {
  set first [[lindex $chain 0] getName]
  set ends [clock_delay_ends [lindex $chain end]]
  set target [clock_delay_measure $first $ends]
  set body [lrange $chain 0 end-1]
  set masters {}
  foreach inst $body { lappend masters [[$inst getMaster] getName] }
  set tolerance 4.0
  set small BUFx2_ASAP7_75t_L
  set fast BUFx4f_ASAP7_75t_L
  set short HB1xp67_ASAP7_75t_L
  set long HB3xp67_ASAP7_75t_L

  # Delay of small buffers alone, and what each kind of delay cell adds.
  set cells [lrepeat [llength $body] $small]
  clock_delay_set $body $cells
  set base [clock_delay_measure $first $ends]
  clock_delay_set $body [lreplace $cells 0 0 $short]
  set add_short [expr {[clock_delay_measure $first $ends] - $base}]
  clock_delay_set $body [lreplace $cells 0 0 $long]
  set add_long [expr {[clock_delay_measure $first $ends] - $base}]

  # Long cells first, short ones for the rest, then one cell at a time,
  # with faster buffers where small ones alone are too slow.
  set missing [expr {$target - $base}]
  set count_long [expr {max(0, int(floor($missing / $add_long)))}]
  set count_short [expr {max(0, int(round(($missing - $count_long * $add_long) / $add_short)))}]
  set count_long [expr {min($count_long, [llength $body])}]
  set count_short [expr {min($count_short, [llength $body] - $count_long)}]
  set cells [concat [lrepeat $count_long $long] [lrepeat $count_short $short] \
               [lrepeat [expr {[llength $body] - $count_long - $count_short}] $small]]
  clock_delay_set $body $cells
  set delay [clock_delay_measure $first $ends]
  for {set step 0} {$step < 6 && abs($delay - $target) > $tolerance} {incr step} {
    if {$delay > $target} {
      set index [lsearch -exact -all $cells $short]
      if {[llength $index]} {
        lset cells [lindex $index end] $small
      } elseif {[llength [set index [lsearch -exact -all $cells $long]]]} {
        lset cells [lindex $index end] $short
      } else {
        set index [lsearch -exact -all $cells $small]
        if {![llength $index]} break
        lset cells [lindex $index end] $fast
      }
    } else {
      set index [lsearch -exact $cells $small]
      if {$index < 0} break
      lset cells $index $short
    }
    clock_delay_set $body $cells
    set delay [clock_delay_measure $first $ends]
  }

  if {abs($delay - $target) > $tolerance} {
    clock_delay_set $body $masters
    estimate_parasitics -placement
    puts [format "clock_delay: chain from %s (%d cells) kept, %.1f ps against %.1f" $first [llength $chain] $delay $target]
    return
  }
  set kinds {}
  foreach cell $cells { dict incr kinds $cell }
  puts [format "clock_delay: chain from %s (%d cells), %.1f ps for %.1f: %s" $first [llength $chain] $delay $target $kinds]
}

estimate_parasitics -placement
foreach chain [clock_delay_chains] {
  if {[llength $chain] > 1} { clock_delay_replace $chain }
}
estimate_parasitics -placement
