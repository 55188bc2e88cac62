set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# AGENT PORTS
# Every agent pin stands on the die edge on the M5 track of the tile pin
# that it feeds: on the north edge above an upper tile, on the south edge
# below a rotated lower tile. Each net then runs straight across the band
# with its port buffer.
set agent_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match agent* $name]} continue
  set tile_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set tile_pin $iterm }
  }
  if {$tile_pin eq ""} { error "pins.tcl: $name reaches no tile" }
  set box [$tile_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[[$tile_pin getInst] getOrient] eq "R0"} {
    set y [expr {double([$die yMax]) / $dbu}]
  } else {
    set y 0
  }
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
  incr agent_pins
}
puts "pins.tcl: $agent_pins agent pins over their tiles"

# CLOCK, RESET, REGISTER PORT AND SCAN
# These stand at the middle of the spine, one every four M4 tracks, as the
# specification places them (Sizes and floorplan, Top). clk is at the
# centre of the west edge, with the register port to the north and reset
# and scan to the south.
# The scan ports of the tiles in columns 2 and 3 (stops 2 to 5) and of the
# top's chain 34, which holds the east third of its flops, stand on the east
# edge: from the west edge their wires crossed the die and missed setup in
# mode func by up to 51 ps.
set upper {}
set lower {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getOrient] eq "R0"} {
    lappend upper [[$inst getBBox] yMin]
  } else {
    lappend lower [[$inst getBBox] yMax]
  }
}
set middle [expr {([tcl::mathfunc::min {*}$upper] + [tcl::mathfunc::max {*}$lower]) / 2.0 / $dbu}]

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}
set west_scan {}
set east_scan {}
for {set bit 0} {$bit < 36} {incr bit} {
  if {($bit >= 8 && $bit < 24) || $bit == 34} {
    lappend east_scan "scan_out\[$bit\]" "scan_in\[$bit\]"
  } else {
    lappend west_scan "scan_out\[$bit\]" "scan_in\[$bit\]"
  }
}
set south [concat $west_scan scan_en rst_n]
set north [concat reg_clk reg_rst_n reg_req reg_we [bus reg_addr 0 11] [bus reg_wdata 0 31] \
  reg_ack [bus reg_rdata 0 31] reg_irq]
set step [expr {4 * double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set die_x [expr {double([$die xMax]) / $dbu}]

proc edge_pins {names x first step} {
  set block [ord::get_db_block]
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} { error "pins.tcl: no port $name" }
    place_pin -pin_name $name -layer M4 -location [list $x $first] -pin_size {0.192 0.024} -force_to_die_boundary
    set first [expr {$first + $step}]
  }
}
edge_pins [concat $south clk $north] 0 [expr {$middle - [llength $south] * $step}] $step
edge_pins $east_scan $die_x [expr {$middle - [llength $east_scan] / 2 * $step}] $step

# Every port must have a place by now.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins.tcl: [$bterm getName] has no place"
  }
}
