set block [ord::get_db_block]

# Track coordinates of a layer inside the die, in um.
proc pin_tracks {layer axis} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set edge [[$block getDieArea] xMax]
  set coords [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set inside {}
  foreach coord [lsort -integer -unique $coords] {
    if {$coord > 0 && $coord < $edge} { lappend inside [expr {double($coord) / $dbu}] }
  }
  return $inside
}

# Places the named pins on an edge, one every step tracks from track first.
proc pin_row {names layer edge tracks first step} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set side [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set index $first
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} { error "pins.tcl: no port $name" }
    set coord [lindex $tracks $index]
    if {$coord eq ""} { error "pins.tcl: $name runs off the $edge edge" }
    switch $edge {
      west  { set location [list 0 $coord];     set size {0.192 0.024} }
      east  { set location [list $side $coord]; set size {0.192 0.024} }
      south { set location [list $coord 0];     set size {0.024 0.192} }
      north { set location [list $coord $side]; set size {0.024 0.192} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index $step
  }
}

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# RING (WEST IN, EAST OUT)
# ring_in and ring_out stand at the same heights, so that the links run straight
# across the channels. The header (bits 271 to 256) sits in the middle of the
# band, next to the slot decision, with the payload halves below and above it.
set ring_order [concat [bus {} 0 127] [bus {} 256 271] [bus {} 128 255]]
set rows [pin_tracks M4 y]
set ring_step [expr {max(2, round(0.5 * [llength $rows] / 272.0))}]
set ring_first [expr {([llength $rows] - 271 * $ring_step) / 2}]
pin_row [lmap bit $ring_order {string cat ring_in $bit}] M4 west $rows $ring_first $ring_step
pin_row [lmap bit $ring_order {string cat ring_out $bit}] M4 east $rows $ring_first $ring_step

# AGENT (NORTH)
# agent_out on the west half over the ejection buffer and agent_in on the east
# half over the skid buffer, with the handshakes next to the middle.
set columns [pin_tracks M5 x]
set middle [expr {[llength $columns] / 2}]
set agent_out [concat [bus agent_out_data 0 271] agent_out_valid agent_out_ready]
set agent_in [concat agent_in_ready agent_in_valid [bus agent_in_data 0 271]]
set agent_step [expr {max(2, ($middle - 40) / [llength $agent_out])}]
set agent_span [expr {([llength $agent_out] - 1) * $agent_step}]
pin_row $agent_out M5 north $columns [expr {$middle - 20 - $agent_span}] $agent_step
pin_row $agent_in M5 north $columns [expr {$middle + 20}] $agent_step

# CLOCK AND CONTROL (SOUTH)
# clk is at the middle of the edge with the entry clock gate above it. The
# remaining ports, found by query, stand beside it: inputs to the west and
# outputs to the east, eight tracks clear of the clock.
pin_row clk M5 south $columns $middle 1
set inputs {}
set outputs {}
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $port]
  if {[$bterm getFirstPinPlacementStatus] ne "NONE" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getIoType] eq "INPUT"} { lappend inputs $port } else { lappend outputs $port }
}
set control_step 4
pin_row [lreverse $inputs] M5 south $columns [expr {$middle - 8}] -$control_step
pin_row $outputs M5 south $columns [expr {$middle + 8}] $control_step

# Every port must have a place by now.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins.tcl: [$bterm getName] has no place"
  }
}
