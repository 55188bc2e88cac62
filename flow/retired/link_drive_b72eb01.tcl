# LINK DRIVERS (top ECO, sourced by flow/lib/eco.tcl before its setup repair)
# Flat timing of the served-rate layout missed setup at SS on two ring_in
# header bits, each through the tile's fresh ejection test into the slot's
# payload select: source bit 262 into stop 6 by 14.3 ps and bit 260 into
# stop 2 by 5.4 ps (runs/ring_top/served_route.rst). The top's own timing
# reads the tile's nominal views and sees neither. The link registers and
# inverters that drive those bits are sized up. Each cell must still be the
# size that the routed top gave it, so the edit stops on another layout.
set link_drivers {
  {u_link5/header\[262\]$_SDFF_PN0_} SDFHx1_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  u_link5/_297_                      INVx1_ASAP7_75t_L  INVx3_ASAP7_75t_L
  u_link1/_295_                      INVx1_ASAP7_75t_L  INVx3_ASAP7_75t_L
}
foreach {name size new_size} $link_drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "link_drive: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {$master ne $size} {
    error "link_drive: $name is a $master, not a $size"
  }
  $inst swapMaster [[ord::get_db] findMaster $new_size]
  puts "link_drive: $name $size -> $new_size"
}
