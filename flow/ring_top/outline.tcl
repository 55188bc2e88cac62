read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# TILE
set tile [$db findMaster ring_stop]
if {$tile eq "NULL"} { error "outline.tcl: no ring_stop in $::env(ADDITIONAL_LEFS)" }
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]

# Channels are a whole number of M5 tracks, so that the tiles of one row
# keep their pins on the top's tracks.
set track [[ord::get_db_tech] findLayer M5]
set track_pitch [expr {double([$track getPitch]) / $dbu}]
set channel [expr {floor($::env(TOP_CHANNEL) / $track_pitch + 1e-6) * $track_pitch}]

# DIE ON THE BUMP GRID
set pitch $::env(BUMP_PITCH)
set row [expr {4 * $tile_width + 3 * $channel}]
set width [expr {ceil(($row + 2 * $::env(TOP_END_COLUMN)) / $pitch) * $pitch}]
set height [expr {ceil((2 * $tile_height + $::env(TOP_SPINE) + 2 * $::env(TOP_BAND)) / $pitch) * $pitch}]
set end_column [expr {($width - $row) / 2}]
set spine [expr {$height - 2 * $tile_height - 2 * $::env(TOP_BAND)}]
set margin $::env(TOP_CORE_MARGIN)

set summary [format "tile %.2f x %.2f um, channels %.3f um, end columns %.2f um, spine %.2f um, bands %.2f um\ndie %.2f x %.2f um (%d x %d bumps at %g um)" \
  $tile_width $tile_height $channel $end_column $spine $::env(TOP_BAND) \
  $width $height [expr {int($width / $pitch)}] [expr {int($height / $pitch)}] $pitch]
puts $summary
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report $summary
close $report

set outline [open $::env(RESULTS_DIR)/outline.mk w]
puts $outline "# Written by flow/ring_top/outline.tcl from [file tail [lindex $::env(ADDITIONAL_LEFS) 0]]"
puts $outline [format "export DIE_AREA = 0 0 %.3f %.3f" $width $height]
puts $outline [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts $outline [format "export TOP_CHANNEL_WIDTH = %.3f" $channel]
close $outline
