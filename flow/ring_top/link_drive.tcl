# LINK DRIVERS (top ECO, sourced by flow/lib/eco.tcl before its setup repair)
# Flat timing of the served-rate layout missed setup at SS on ring_in source
# bits, each through the tile's ejection test into the slot's payload select
# (runs/ring_top/served_route.rst). The top's own timing reads the tile's
# nominal views and does not see these paths, and sizing up only the worst
# bits left the next bit of the same link failing. Every header bit that
# reaches the slot decision (valid, dst and src, 256 to 262) is therefore
# driven by a strong inverter from a strong link register, on all eight
# links. Each bit must still be an inverter fed by its link register, so the
# edit stops on a netlist of another shape.
set link_bits {256 257 258 259 260 261 262}
set link_sizes {
  INVx1_ASAP7_75t_L  INVx3_ASAP7_75t_L
  INVx2_ASAP7_75t_L  INVx3_ASAP7_75t_L
  SDFHx1_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set link_swapped 0

proc link_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

for {set stop 0} {$stop < 8} {incr stop} {
  set tile [$block findInst u_stop$stop]
  if {$tile eq "NULL"} {
    error "link_drive: no instance u_stop$stop"
  }
  foreach bit $link_bits {
    set net [[$tile findITerm "ring_in\[$bit\]"] getNet]
    set inverter [link_driver $net]
    if {$inverter eq "" || ![string match INVx* [[$inverter getMaster] getName]]} {
      error "link_drive: u_stop$stop ring_in\[$bit\] is not driven by an inverter"
    }

    # The register is the first flop behind the inverter, past any hold buffer.
    set register ""
    set cell $inverter
    for {set depth 0} {$depth < 3 && $register eq ""} {incr depth} {
      set input ""
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input [$iterm getNet]
        }
      }
      set cell [link_driver $input]
      if {$cell eq ""} break
      if {[string match SDFH* [[$cell getMaster] getName]]} {
        set register $cell
      }
    }
    if {$register eq "" || ![string match "u_link*/header*" [$register getName]]} {
      error "link_drive: u_stop$stop ring_in\[$bit\] has no link register within three cells"
    }

    foreach inst [list $inverter $register] {
      set master [[$inst getMaster] getName]
      if {[dict exists $link_sizes $master]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $link_sizes $master]]
        puts "link_drive: [$inst getName] $master -> [dict get $link_sizes $master]"
        incr link_swapped
      }
    }
  }
}
puts "link_drive: $link_swapped cells sized up"
