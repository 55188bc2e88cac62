set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# TILES BY STOP
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ring_stop" && [regexp {^u_stop([0-7])$} [$inst getName] -> stop]} {
    dict set tiles $stop $inst
  }
}

# LINK FENCES
# Link k runs from stop k's ring_out to stop k+1's ring_in. Between tiles of
# one row its fence is the channel. A link between the rows gets a strip of
# the same width in the end column that its upstream tile's ring_out faces
# (east for the upper row, west for the rotated lower row), beside the
# downstream tile only. The header bits of ring_in feed the slot decision
# at once, while ring_out leaves a register about 135 ps after the clock,
# so the long wire between the rows goes ahead of the link register. With
# the fence over both rows, link 3 sat between them and missed
# u_stop4/ring_in[258] by 46 ps at placement. The fence keeps
# TOP_LINK_ROOM clear of the halo on each side, because clock, repair and
# hold buffers join no group and must still find sites next to the link.
# Slew repair of scan_en put BUFx24 cells (1.62 um) among the link flops,
# which detailed placement could not move into strips of 1.08 um.
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set room [expr {round($::env(TOP_LINK_ROOM) * $dbu)}]
set channel [expr {round($::env(TOP_CHANNEL_WIDTH) * $dbu)}]
set fence_width [expr {$channel - 2 * ($halo + $room)}]
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
for {set link 0} {$link < 8} {incr link} {
  set source [dict get $tiles $link]
  set from [$source getBBox]
  set to [[dict get $tiles [expr {($link + 1) % 8}]] getBBox]
  set y0 [$to yMin]
  set y1 [$to yMax]
  if {[$from yMin] == [$to yMin]} {
    set x0 [expr {min([$from xMax], [$to xMax]) + $halo + $room}]
  } elseif {[$source getOrient] eq "R0"} {
    set x0 [expr {max([$from xMax], [$to xMax]) + $halo + $room}]
  } else {
    set x0 [expr {min([$from xMin], [$to xMin]) - $halo - $room - $fence_width}]
  }
  set x1 [expr {$x0 + $fence_width}]

  # The fence edges follow the sites and rows, or cells on its border rows
  # count as outside (DPL-0008).
  set x0 [expr {$origin_x + ($x0 - $origin_x + $site_width - 1) / $site_width * $site_width}]
  set x1 [expr {$origin_x + ($x1 - $origin_x) / $site_width * $site_width}]
  set y0 [expr {$origin_y + ($y0 - $origin_y + $row_height - 1) / $row_height * $row_height}]
  set y1 [expr {$origin_y + ($y1 - $origin_y) / $row_height * $row_height}]
  set region [odb::dbRegion_create $block link$link]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region link$link]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_link$link/*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} { error "links.tcl: no cells of u_link$link" }
  puts [format "link%d: %d cells in %.2f..%.2f x %.2f..%.2f um" $link $members \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
    [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
}
