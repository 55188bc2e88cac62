# The tile's outline is sized for 60% of the synthesized netlist with its
# scan flops (flow/lib/outline.tcl). Taps, port buffers, the clock tree and
# timing repair come after that, and timing, routing and IR sign-off judge
# them, so the routed figure is reported with its split and has no bar of
# its own. The check fails on a core other than the outline step's, on an
# outline that is not square and on a cell that is not placed.
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  puts "FAIL utilization: cannot read $::env(CHECK_ODB): $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL utilization: no design in $::env(CHECK_ODB)"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# OUTLINE STEP
set outline_report $::env(OUTLINE_REPORT)
if {![file readable $outline_report]} {
  puts "FAIL utilization: no outline report $outline_report"
  exit 1
}
set handle [open $outline_report]
set outline_text [read $handle]
close $handle
if {![regexp {core ([0-9.]+) x ([0-9.]+) um \(([0-9.]+)% with scan\)} $outline_text -> outline_x outline_y outline_percent]} {
  puts "FAIL utilization: no core line in $outline_report"
  exit 1
}

# OUTLINE
set failures 0
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
  puts "FAIL utilization: $::env(CHECK_ODB) has no core area"
  exit 1
}
if {[$die dx] != [$die dy] || [$core dx] != [$core dy]} {
  puts [format "FAIL utilization: outline is not square (die %.3f x %.3f um, core %.3f x %.3f um)" \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
  incr failures
}
# The report rounds to 10 nm.
if {abs([um [$core dx]] - $outline_x) > 0.006 || abs([um [$core dy]] - $outline_y) > 0.006} {
  puts [format "FAIL utilization: core %.3f x %.3f um, where the outline step gave %s x %s um" \
    [um [$core dx]] [um [$core dy]] $outline_x $outline_y]
  incr failures
}

# CELL AREA BY KIND
# Fill and decap cells only occupy what is left, so they are not counted.
# Taps are, like the logic, since they hold sites of their own. A cell that
# drives a clock net is part of the tree, clock gates included.
set kinds {registers logic clock port repair hold taps}
array set titles {
  registers "registers"
  logic     "logic"
  clock     "clock tree and clock gates"
  port      "port buffers (input*, output*)"
  repair    "repair buffers"
  hold      "hold buffers (hold*)"
  taps      "tap cells"
}
foreach kind $kinds { set count($kind) 0; set area($kind) 0.0 }
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $master_name]} continue
  if {![$inst isPlaced]} { incr unplaced }
  set name [$inst getName]
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set drives_clock 1 }
  }
  if {[string match TAPCELL* $master_name]} {
    set kind taps
  } elseif {$drives_clock || [string match ICG* $master_name]} {
    set kind clock
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master_name]} {
    set kind registers
  } elseif {[regexp {^hold[0-9]} $name]} {
    set kind hold
  } elseif {[regexp {^(input|output)[0-9]} $name]} {
    set kind port
  } elseif {[regexp {^(rebuffer|split|wire|load_slew|place|max_cap|max_length|eco_)[0-9_]} $name]} {
    set kind repair
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# REPORT
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cells 0
set cell_area 0.0
puts [format "%-32s %7s %10s %7s" kind cells "area um2" points]
foreach kind $kinds {
  puts [format "%-32s %7d %10.1f %7.1f" $titles($kind) $count($kind) $area($kind) [expr {100.0 * $area($kind) / $core_area}]]
  incr cells $count($kind)
  set cell_area [expr {$cell_area + $area($kind)}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "%-32s %7d %10.1f %7.1f" "all, routed" $cells $cell_area $utilization]
puts [format "utilization: [$block getName], %d cells, %.1f um2 in a core of %.2f x %.2f um (%.1f um2), %.1f%% routed, %s%% synthesized with scan against the outline's 60%%" \
  $cells $cell_area [um [$core dx]] [um [$core dy]] $core_area $utilization $outline_percent]
if {$unplaced} {
  puts "FAIL utilization: $unplaced cells are not placed"
  incr failures
}

# VERDICT
if {$failures} { exit 1 }
puts [format "PASS utilization: the outline step's %s um square core, every cell placed, %.1f%% routed" $outline_x $utilization]
