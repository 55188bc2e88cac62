# The tile's core is sized for 60% of the synthesized netlist with its scan
# flops. Port buffers, timing repair, the clock tree and hold buffers are
# added after the outline is fixed, so the measured figure may move by up to
# 5 points. Outside that band the outline must be derived again.
set target 60.0
set tolerance 5.0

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

# CELL AREA
# Fill and decap cells only occupy what is left, so they are not counted.
# Taps are, like the logic, since they hold sites of their own.
set cell_area 0.0
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {![$inst isPlaced]} { incr unplaced }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization: [$block getName], %d cells, %.1f um2 in a core of %.2f x %.2f um (%.1f um2), %.1f%%" \
  $cells $cell_area [um [$core dx]] [um [$core dy]] $core_area $utilization]
if {$unplaced} {
  puts "FAIL utilization: $unplaced cells are not placed"
  incr failures
}

# VERDICT
set low [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]
if {$utilization < $low || $utilization > $high} {
  puts [format "FAIL utilization: %.1f%% is outside %.0f to %.0f%% (target %.0f%%)" $utilization $low $high $target]
  incr failures
} else {
  puts [format "PASS utilization: %.1f%% is within %.0f to %.0f%% (target %.0f%%)" $utilization $low $high $target]
}
if {$failures} { exit 1 }
