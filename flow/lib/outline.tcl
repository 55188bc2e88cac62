source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set utilization 0.60
set margin 1.08
set db [ord::get_db]
set block [ord::get_db_block]

# SYNTHESIZED AREA
proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set scan_growth 0.0
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
    incr flops
  } elseif {[string match ICG* $name]} {
    incr gates
  }
}

# SQUARE CORE ON THE PLACEMENT GRID
# A side that is a whole number of rows is also a whole number of sites (0.27 = 5 x 0.054).
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_target [expr {($cell_area + $scan_growth) / $utilization}]
set side [expr {ceil(sqrt($core_target) / $row_height) * $row_height}]

# FROZEN OUTLINE
# From RTL freeze on, the core side is a setting, so that the tile's LEF and
# the top's floorplan stay put while the logic changes. The derived side is
# still reported beside it.
if {[info exists ::env(FROZEN_CORE_SIDE)]} {
  puts [format "outline: derived core %.2f um, frozen at %.2f um" $side $::env(FROZEN_CORE_SIDE)]
  set side $::env(FROZEN_CORE_SIDE)
}
set die [expr {$side + 2 * $margin}]
set core_utilization [expr {100.0 * ($cell_area + $scan_growth) / ($side * $side)}]

set summary [format "cells %d, flops %d, clock gates %d\nsynthesized area %.1f um2, scan growth %.1f um2\ncore %.2f x %.2f um (%.1f%% with scan), die %.2f x %.2f um" \
  [llength [$block getInsts]] $flops $gates $cell_area $scan_growth $side $side $core_utilization $die $die]
puts $summary

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report $summary
close $report

set outline [open $::env(RESULTS_DIR)/outline.mk w]
puts $outline "# Written by flow/lib/outline.tcl from 1_synth.odb"
puts $outline [format "export DIE_AREA = 0 0 %.3f %.3f" $die $die]
puts $outline [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
close $outline
