# PARITY CLOCK SKEW (tile ECO, sourced by flow/lib/eco.tcl before its setup
# repair)
# u_slot/par_q takes the parity of a flow-through flit straight from
# agent_in: six XNOR levels behind the 440 ps input budget, then the insert
# multiplexer. In r9 these four registers alone failed setup after the ECO:
# the tile's sign-off by 3.6 ps and flat timing by 7.4 ps
# (runs/flat_timing.rst), since the ECO's repair of them, about 10 ps short
# of its estimate once routed, is the one that cannot be made up by sizing.
# Their only loads are ring_out[268..271], which keep over 600 ps of slack
# against the link's budget, and one scan input. So their clock pins get a
# buffer of their own, which clocks them later:
# - as late as the port skew limit allows, less a margin: sign-off's
#   port_skew check holds every port register within 47.15 ps of the mean
#   arrival at each corner, and r9's par_q stood 24 ps after it at SS;
# - the slowest of a few buffer sizes that keeps par_q within
#   PARITY_SKEW_LIMIT_PS of the mean at SS and FF, measured the way the
#   sign-off SDC helper measures it, and keeps hold at FF into the four
#   registers (data and scan inputs) at PARITY_SKEW_HOLD_PS or more;
# - no buffer at all when none fits, or when par_q already meets setup at
#   SS on the tree as built, which the log says.
# The arrivals are read on the routed parasitics; the buffer's own short net
# has none yet, which the margin covers.
source /opt/signoff/sdc.tcl

proc parity_skew_offsets {pins} {
  lassign [::clock_arrival::measure clk] name all means
  set worst {}
  foreach corner {slow fast} {
    set mean [dict get $means $corner]
    set latest -1
    foreach pin $pins {
      set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
      set latest [expr {max($latest, [dict get $arrival clk $corner])}]
    }
    dict set worst $corner [expr {($latest - $mean) * 1e12}]
  }
  return $worst
}

proc parity_skew_hold {pins} {
  set worst 1e9
  foreach pin $pins {
    set inst [file dirname $pin]
    foreach term {D SI} {
      set path [find_timing_paths -to [get_pins $inst/$term] -path_delay min -corner fast -group_path_count 1]
      if {[llength $path]} { set worst [expr {min($worst, [get_property [lindex $path 0] slack])}] }
    }
  }
  return $worst
}

proc parity_skew {} {
  set block [ord::get_db_block]
  set limit $::env(PARITY_SKEW_LIMIT_PS)
  set hold_floor $::env(PARITY_SKEW_HOLD_PS)

  set pins {}
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match {u_slot/par_q*} [$inst getName]]} continue
    lappend pins [$inst getName]/CLK
    set net [[$inst findITerm CLK] getNet]
    if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
  }
  if {[llength $pins] != 4} { error "parity_skew: [llength $pins] u_slot/par_q registers found, not 4" }

  # A tree that already leaves the registers their setup needs no buffer.
  set setup 1e9
  foreach pin $pins {
    set path [find_timing_paths -to [get_pins [file dirname $pin]/D] -path_delay max -corner slow -group_path_count 1]
    if {[llength $path]} { set setup [expr {min($setup, [get_property [lindex $path 0] slack])}] }
  }
  if {$setup >= 0} {
    puts [format "parity_skew: par_q meets setup at SS by %.1f ps, so no buffer is added" $setup]
    return
  }
  if {[llength $nets] != 1} { error "parity_skew: the par_q registers are on [llength $nets] clock nets" }
  set net [lindex $nets 0]
  set old_net [$net getName]

  set before [parity_skew_offsets $pins]
  set hold_before [parity_skew_hold $pins]
  puts [format "parity_skew: par_q %.1f ps after the mean at SS, %.1f ps at FF; hold at FF %.1f ps" \
          [dict get $before slow] [dict get $before fast] $hold_before]

  set loads {}
  foreach pin $pins { lappend loads {*}[get_pins $pin] }
  set x 0; set y 0
  foreach pin $pins {
    lassign [[$block findInst [file dirname $pin]] getLocation] ix iy
    incr x $ix; incr y $iy
  }
  set location [list [ord::dbu_to_microns [expr {$x / 4}]] [ord::dbu_to_microns [expr {$y / 4}]]]
  set made [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $old_net -load_pins $loads \
              -location $location -buffer_name parity_skew -net_name parity_skew_clk]
  set inst [$block findInst [get_full_name $made]]
  if {$inst eq "NULL"} { error "parity_skew: the buffer was not inserted" }
  set new [[$inst findITerm Y] getNet]
  $new setSigType CLOCK

  foreach cell {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
    replace_cell [$inst getName] $cell
    set after [parity_skew_offsets $pins]
    set hold [parity_skew_hold $pins]
    set fits [expr {[dict get $after slow] <= $limit && [dict get $after fast] <= $limit && $hold >= $hold_floor}]
    puts [format "parity_skew: %s gives %.1f ps at SS, %.1f ps at FF, hold %.1f ps: %s" $cell \
            [dict get $after slow] [dict get $after fast] $hold [expr {$fits ? "kept" : "too late"}]]
    if {$fits} { return }
  }

  # None fits: the registers go back to their net.
  foreach pin $pins {
    set iterm [[$block findInst [file dirname $pin]] findITerm CLK]
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $new
  puts "parity_skew: no buffer keeps par_q within $limit ps of the mean, so none is left"
}
parity_skew
