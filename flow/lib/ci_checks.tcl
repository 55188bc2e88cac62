source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Every warning while the SDC is read (an object that matches nothing above
# all) fails the check.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "sdc: $line"
  }
}

# ENDPOINTS
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode the gated registers look unclocked. check_setup runs only with
# scan_en at 0 or free.
if {$::env(CHECK_SETUP)} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  utl::teeStringBegin
  check_setup -verbose
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    lappend failures "check_setup: [lindex [split $messages \n] 0]"
  }
} else {
  puts "check_setup skipped: scan_en is held at 1 in this SDC"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: [$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set shape [$other getBBox]
    if {[$box xMin] < [$shape xMax] && [$box xMax] > [$shape xMin] && [$box yMin] < [$shape yMax] && [$box yMax] > [$shape yMin]} {
      lappend failures "macro: [$inst getName] overlaps [$other getName]"
    }
  }
}
puts "macros: [llength $macros]"

# SUPPLIES
# Cells are not legalized yet at global placement, so the grid itself is
# checked with -floorplanning and every cell's supply pins by their nets.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid: $net $message"
  }
}

# VERDICT
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "ci_checks: [llength $failures] failures in [file tail $::env(CHECK_ODB)] with [file tail $::env(CHECK_SDC)]"
  exit 1
}
puts "ci_checks: clean, [file tail $::env(CHECK_ODB)] with [file tail $::env(CHECK_SDC)]"
