set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# TILES
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ring_stop"} continue
  if {![regexp {^u_stop([0-7])$} [$inst getName] -> stop]} {
    error "macros.tcl: tile [$inst getName] has no stop number"
  }
  dict set tiles $stop $inst
}
if {[dict size $tiles] != 8} {
  error "macros.tcl: found [dict size $tiles] ring_stop instances, not 8"
}
set master [[dict get $tiles 0] getMaster]
set tile_width [expr {double([$master getWidth]) / $dbu}]
set tile_height [expr {double([$master getHeight]) / $dbu}]

# ROWS
# The west end column is a whole number of M5 tracks and the band a whole
# number of M4 tracks, so that the upper row's pins lie on the top's tracks.
# place_macro moves the rotated row by half a track for the same reason.
set column_pitch [expr {double([[[ord::get_db_tech] findLayer M5] getPitch]) / $dbu}]
set row_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set channel $::env(TOP_CHANNEL_WIDTH)
set west [expr {floor(($width - 4 * $tile_width - 3 * $channel) / 2 / $column_pitch) * $column_pitch}]
set lower [expr {floor($::env(TOP_BAND) / $row_pitch) * $row_pitch}]
set upper [expr {$height - $lower - $tile_height}]

# Upper row R0, stops 0 to 3 from west to east. Lower row R180, stops 4 to 7
# from east to west, so that stop 4 sits under stop 3 and every tile's
# ring_in faces its upstream neighbour.
dict for {stop inst} $tiles {
  if {$stop < 4} {
    set column $stop
    set y $upper
    set orientation R0
  } else {
    set column [expr {7 - $stop}]
    set y $lower
    set orientation R180
  }
  set x [expr {$west + $column * ($tile_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
