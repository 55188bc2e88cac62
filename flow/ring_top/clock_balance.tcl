source /opt/signoff/sdc.tcl

# Tap buffer group of a register clock pin, found by walking up the tree,
# or "tile" for a tile's clk pin.
proc clock_group {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} { return tile }
  for {set step 0} {$step < 40} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[regexp {^clk_tap_(.+)$} [$inst getName] -> group]} { return $group }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# {group {corner {ps ...}}} for every ring clock sink, tile pins as "tile".
proc clock_arrivals {} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "clk"} continue
    dict for {pin corners} $pins {
      set group [clock_group [sta::sta_to_db_pin $pin]]
      dict for {corner time} $corners { dict lappend arrivals $group $corner [expr {1e12 * $time}] }
    }
  }
  set grouped {}
  dict for {group list} $arrivals {
    set corners {}
    foreach {corner time} $list { dict lappend corners $corner $time }
    dict set grouped $group $corners
  }
  return $grouped
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# Mean of the rising min and max clock tree path of the tile's clk pin, in
# ps, as its Liberty gives them. The top is timed against exactly these arcs.
proc tile_clock_insertion {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set found {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "clock_balance.tcl: no rising ${kind}_clock_tree_path in $liberty"
    }
    lappend found $value
  }
  return [mean $found]
}

# CLOCK BALANCE
# Every group is padded with buffers ahead of its tap until its mean
# arrival at SS lies within half a buffer of the tile pins' mean plus the
# tile's own mean insertion. The buffer count comes from the measured delay
# of one buffer, measured again in each pass.
# The padding stands at the trunk node, not at the tap: the tree builder
# moves a tap to its sinks, up to 70 um off the spine, and a chain there
# hung that wire on the trunk (the routed r6 top first clocked u_stop0 and
# u_stop7 46 ps after u_stop2 at SS, and missed hold into u_stop0 at FF).
proc clock_balance {internal} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set step 0
  set chains {}
  set previous {}
  for {set pass 0} {$pass < 6} {incr pass} {
    estimate_parasitics -placement
    set arrivals [clock_arrivals]
    set target [expr {[mean [dict get $arrivals tile slow]] + $internal}]

    # The step is measured on the buffers of the pass before, against the
    # target, since the first buffers take the taps' long wires off the
    # trunk and so move the tile pins as well.
    if {[dict size $previous]} {
      set moved [expr {$target - $previous_target}]
      set steps {}
      dict for {group entry} $previous {
        lassign $entry late count
        lappend steps [expr {([mean [dict get $arrivals $group slow]] - $late - $moved) / $count}]
      }
      set step [expr {max([mean $steps], 5.0)}]
      puts [format "clock_balance: one buffer adds %.1f ps at SS, the target moved %.1f ps" $step $moved]
    }

    set previous {}
    set added 0
    dict for {group corners} $arrivals {
      if {$group eq "tile" || $group eq ""} continue
      set late [mean [dict get $corners slow]]
      if {$pass == 0} {
        set count 1
      } else {
        set count [expr {int(floor(($target - $late) / $step + 0.5))}]
      }
      if {$count <= 0} continue
      set tap [$block findInst clk_tap_$group]
      set input [$tap findITerm A]
      set net [$input getNet]
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        dict incr chains $group
        set number [dict get $chains $group]
        set buffer [odb::dbInst_create $block $master clk_delay_${group}_$number]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set out [odb::dbNet_create $block clk_delay_${group}_${number}_out]
        $out setSigType CLOCK
        $input disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        $input connect $out
        set net $out
        incr added
      }
      dict set previous $group [list $late $count]
    }
    set previous_target $target
    puts [format "clock_balance: pass %d, target %.1f ps, %d buffers added" $pass $target $added]
    if {$pass > 0 && !$added} break
  }
}

# CLOCK REPORT
# Insertion and skew at each corner for the tile pins, each register group
# and the tiles' own registers, which lie the tile's internal insertion
# (TOP_TILE_CLOCK_SLOW and _FAST, min and max) after their pin.
proc clock_report {} {
  set arrivals [clock_arrivals]
  set lines {}
  foreach corner $::env(CORNERS) {
    set internal $::env(TOP_TILE_CLOCK_[string toupper $corner])
    set all {}
    dict for {group corners} $arrivals {
      if {![dict exists $corners $corner]} continue
      set times [dict get $corners $corner]
      lappend lines [format "clock %s %-14s %4d  %6.1f to %6.1f ps, mean %6.1f" $corner $group \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
      if {$group eq "tile"} {
        lappend all [expr {[tcl::mathfunc::min {*}$times] + [lindex $internal 0]}]
        lappend all [expr {[tcl::mathfunc::max {*}$times] + [lindex $internal 1]}]
      } else {
        lappend all {*}$times
      }
    }
    set earliest [tcl::mathfunc::min {*}$all]
    set latest [tcl::mathfunc::max {*}$all]
    set root [lindex [[sta::find_pin clk_root/A] vertices] 0]
    set root [expr {1e12 * [dict get [::clock_arrival::at_vertex $root rise 1] clk $corner]}]
    lappend lines [format "clock %s every register, tiles' included: %.1f to %.1f ps, skew %.1f ps" \
      $corner $earliest $latest [expr {$latest - $earliest}]]
    lappend lines [format "clock %s every register from the root (clk_root/A at %.1f ps): %.1f to %.1f ps" \
      $corner $root [expr {$earliest - $root}] [expr {$latest - $root}]]
  }
  return $lines
}

# USEFUL SKEW AT CLOCK GATES
# A clock gate's enable is checked at the gate's own clock pin, which its
# gated tree puts about 115 ps ahead of the registers behind it. Where that
# check still fails after repair (the token events from the far tiles into
# u_master's count gate, -25.2 ps at the first r6 tree stage), the gate gets
# buffers ahead of its clock pin, one at a time, for as long as the paths
# that its registers launch keep the margin as well.
proc gated_outputs {gate} {
  set outputs {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        foreach name {Q QN} {
          set output [$inst findITerm $name]
          if {$output ne "NULL"} { lappend outputs [get_pins [$inst getName]/$name] }
        }
      } elseif {[$inst findITerm Y] ne "NULL"} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      }
    }
  }
  return $outputs
}

proc min_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc gate_skew {margin} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set index 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set name [$gate getName]
    set enable [get_pins $name/ENA]
    set outputs [gated_outputs $gate]
    set before [get_property $enable slack_max]
    if {$before >= $margin} continue
    set clock [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    set added 0
    while {$added < 6} {
      set slack [get_property $enable slack_max]
      if {$slack >= $margin || [min_slack $outputs] < 2 * $margin + 20} break
      incr index
      set buffer [odb::dbInst_create $block $master clk_skew_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [$clock getNet]
      set out [odb::dbNet_create $block clk_skew_${index}_out]
      $out setSigType CLOCK
      $clock disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $clock connect $out
      incr added
      estimate_parasitics -placement
    }
    puts [format "gate_skew: %s enable %.1f to %.1f ps with %d buffers, its registers launch with %.1f ps" \
      $name $before [get_property $enable slack_max] $added [min_slack $outputs]]
  }
}
