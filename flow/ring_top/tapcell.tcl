set block [ord::get_db_block]

# ROWS AND TAPS
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# CHANNEL TAPS
# The rows in the channels are shorter than tapcell takes, so every row
# that is left without a tap gets one at its middle.
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} continue
  lassign [$inst getLocation] x y
  dict lappend taps $y $x
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set found 1; break }
    }
  }
  if {$found} continue
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + ([$box dx] - [$master getWidth]) / 2 / $site * $site}]
  set tap [odb::dbInst_create $block $master "TAP_CHANNEL_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus FIXED
  incr added
}
puts "tapcell.tcl: $added taps added in rows that had none"
